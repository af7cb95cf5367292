# ---------------------------------------------------------------
# cts.tcl  Clock trunks, domain trees, SRAM lead and repair
# ---------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $common(threads)

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : $common(build)}]
set reports $build/reports
file mkdir $reports
read_db $build/place.odb
set corner_names {slow fast}
source flow/read_corners.tcl
source flow/layer_rc.tcl
set block [ord::get_db_block]
set start [clock seconds]
proc step {name} {
    puts [format "cts: %-28s at %5d s" $name [expr {[clock seconds] - $::start}]]
}
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

source flow/read_constraints.tcl
set_dont_use [concat $synth(dont_use) $place(repair_dont_use)]

# ---------------------------------------------------------------
# Sample port buffers
# ---------------------------------------------------------------
# Each sample register has a slot east of it for its port buffer. Placement
# fills the slots with other cells and puts the buffers outside the spine,
# so that every sample bit leaves the spine and comes back, which overflowed
# global route at both spine ends. The slots are cleared here and each
# buffer is held in the slot of its register, as the register is held.
set slot_pairs {}
foreach bterm [$block getBTerms] {
    if {![string match sample_* [$bterm getName]]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        set inner [$buffer findITerm [expr {[$iterm isInputSignal] ? "X" : "A"}]]
        foreach sink [[$inner getNet] getITerms] {
            if {[[$sink getInst] getPlacementStatus] eq "FIRM" && [[$sink getMTerm] getName] in {D Q}} {
                lappend slot_pairs [list $buffer [$sink getInst]]
            }
        }
    }
}
set slots [dict create]
set slot_buffers [dict create]
set array_x0 [[$block getDieArea] xMax]
set array_x1 0
foreach pair $slot_pairs {
    lassign $pair buffer register
    set box [$register getBBox]
    dict lappend slots [$box yMin] [list [$box xMax] [expr {[$box xMax] + [dbu $floorplan(sample_slot)]}]]
    dict set slot_buffers [$buffer getName] 1
    set array_x0 [expr {min($array_x0, [$box xMin])}]
    set array_x1 [expr {max($array_x1, [$box xMax])}]
}
set array_middle [expr {($array_x0 + $array_x1) / 2}]
set evicted 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $slots [$box yMin]]
        || [dict exists $slot_buffers [$inst getName]]} {
        continue
    }
    foreach span [dict get $slots [$box yMin]] {
        lassign $span x0 x1
        if {[$box xMax] > $x0 && [$box xMin] < $x1} {
            set x [expr {[$box xMin] < $array_middle ? $array_x0 - [dbu 20.0] : $array_x1 + [dbu 20.0]}]
            $inst setLocation $x [$box yMin]
            incr evicted
            break
        }
    }
}
foreach pair $slot_pairs {
    lassign $pair buffer register
    set box [$register getBBox]
    $buffer setOrient [$register getOrient]
    $buffer setLocation [expr {[$box xMax] + [dbu [expr {2 * $common(site_width)}]]}] [$box yMin]
    $buffer setPlacementStatus FIRM
}
set_placement_padding -global -left 1 -right 1
detailed_placement
puts "sample port buffers [llength $slot_pairs] put in their slots, $evicted other cells moved out"

# ---------------------------------------------------------------
# Clock muxes and sources
# ---------------------------------------------------------------
proc net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "cts: [$inst getName]/$pin is unconnected"
    }
    return $net
}

# Nets of a port and of the buffers behind it
proc buffered_nets {port} {
    set found {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found [$net getId]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return $found
}

# The clock mux of a port is the first mux behind it, through port buffers,
# that test_mode selects through its own port buffers
proc find_clock_mux {port} {
    set block [ord::get_db_block]
    set selects [buffered_nets test_mode]
    set pending [list [[$block findBTerm $port] getNet]]
    set found {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] eq "A0"
                && [[[$inst findITerm S] getNet] getId] in $selects} {
                lappend found $inst
            } elseif {[string match sg13g2_buf_* $master] && [$iterm isInputSignal]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "cts: [llength $found] clock muxes behind $port"
    }
    return [lindex $found 0]
}
set domains {lclk cclk sclk}
foreach clock $domains {
    set mux($clock) [find_clock_mux $clock]
    puts "clock mux $clock [$mux($clock) getName]"
}
proc sta_pin {inst pin} {
    return [get_pins "[$inst getName]/$pin"]
}

# insert_buffer appends a number to the names it is given, so the made
# instance is taken from its result
set tree_cells {}
proc new_buffer {cell net pins location name} {
    set options [list -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net]
    if {[llength $pins] > 1} {
        set net_name [expr {$net eq "" ? [get_full_name [get_nets -of_objects [lindex $pins 0]]] : [$net getName]}]
        lappend options -net $net_name
    }
    set made [insert_buffer {*}$options]
    set inst [[ord::get_db_block] findInst [get_full_name $made]]
    if {$inst eq "NULL"} {
        error "cts: buffer $name was not made"
    }
    lappend ::tree_cells $inst
    return $inst
}

proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins {*}[sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

# Location of what drives a net, a port or a cell output, in um
proc driver_location {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set box [$bterm getBBox]
            return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            return [list [um $x] [um $y]]
        }
    }
    error "cts: net [$net getName] has no driver"
}
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ---------------------------------------------------------------
# Trunk map
# ---------------------------------------------------------------
# A coarse grid over the die. Macros with their halo are closed. Placement
# blockages (the spine) are open to wires at a higher cost but take no
# buffer, so that trunks keep to the bands and leave the spine to the
# sample bus.
set grid_step $cts(trunk_grid)
set die [$block getDieArea]
set grid_nx [expr {int(ceil([um [$die xMax]] / $grid_step))}]
set grid_ny [expr {int(ceil([um [$die yMax]] / $grid_step))}]
proc mark_box {box value array_name} {
    upvar #0 $array_name cells
    set step $::grid_step
    lassign $box x0 y0 x1 y1
    for {set i [expr {max(0, int(ceil($x0 / $step - 0.5)))}]} {$i < $::grid_nx && ($i + 0.5) * $step <= $x1} {incr i} {
        for {set j [expr {max(0, int(ceil($y0 / $step - 0.5)))}]} {$j < $::grid_ny && ($j + 0.5) * $step <= $y1} {incr j} {
            set cells($i,$j) $value
        }
    }
}
array set closed {}
array set dear {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo $floorplan(halo)
        mark_box [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
                       [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]] 1 closed
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    mark_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] 1 dear
}
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

proc cell_of {x y} {
    set i [expr {min($::grid_nx - 1, max(0, int($x / $::grid_step)))}]
    set j [expr {min($::grid_ny - 1, max(0, int($y / $::grid_step)))}]
    return [list $i $j]
}
proc placeable {i j} {
    lassign $::core_box x0 y0 x1 y1
    set x [expr {($i + 0.5) * $::grid_step}]
    set y [expr {($j + 0.5) * $::grid_step}]
    return [expr {![info exists ::closed($i,$j)] && ![info exists ::dear($i,$j)] \
                  && $x > $x0 + $::grid_step && $x < $x1 - $::grid_step && $y > $y0 + $::grid_step && $y < $y1 - $::grid_step}]
}

# Cheapest grid path between two points, one unit a step, four in the
# spine, three more for each bend
proc trunk_path {from to} {
    lassign [cell_of {*}$from] si sj
    lassign [cell_of {*}$to] gi gj
    set moves {{1 0} {-1 0} {0 1} {0 -1}}
    array set cost {}
    array set came {}
    array set bucket {}
    for {set d 0} {$d < 4} {incr d} {
        set cost($si,$sj,$d) 0
        lappend bucket(0) [list $si $sj $d]
    }
    set level 0
    set top 0
    set found {}
    while {$found eq "" && $level <= $top} {
        if {![info exists bucket($level)]} {
            incr level
            continue
        }
        set states $bucket($level)
        unset bucket($level)
        foreach state $states {
            lassign $state i j d
            if {$cost($i,$j,$d) != $level} {
                continue
            }
            if {$i == $gi && $j == $gj} {
                set found $state
                break
            }
            for {set n 0} {$n < 4} {incr n} {
                lassign [lindex $moves $n] di dj
                set ni [expr {$i + $di}]
                set nj [expr {$j + $dj}]
                if {$ni < 0 || $nj < 0 || $ni >= $::grid_nx || $nj >= $::grid_ny} {
                    continue
                }
                if {[info exists ::closed($ni,$nj)] && !($ni == $gi && $nj == $gj)} {
                    continue
                }
                set next [expr {$level + ([info exists ::dear($ni,$nj)] ? 4 : 1) + ($n == $d ? 0 : 3)}]
                if {![info exists cost($ni,$nj,$n)] || $next < $cost($ni,$nj,$n)} {
                    set cost($ni,$nj,$n) $next
                    set came($ni,$nj,$n) $state
                    lappend bucket($next) [list $ni $nj $n]
                    set top [expr {max($top, $next)}]
                }
            }
        }
        incr level
    }
    if {$found eq ""} {
        error "cts: no trunk path from $from to $to"
    }
    set path {}
    set state $found
    while {1} {
        lassign $state i j d
        set path [linsert $path 0 [list $i $j]]
        if {![info exists came($i,$j,$d)]} {
            break
        }
        set state $came($i,$j,$d)
    }
    return $path
}

# Buffered trunk along the path from a net's driver to the given loads.
# The last buffer sits at the last placeable point before the loads and
# drives them alone. A port gets a buffer at the first placeable point
# beside it, a port buffer that placement made becomes a trunk buffer, and
# the other buffers share the path between evenly.
proc build_trunk {name net loads target} {
    global cts
    set path [trunk_path [driver_location $net] $target]
    set first -1
    set last -1
    for {set k 0} {$k < [llength $path]} {incr k} {
        if {[placeable {*}[lindex $path $k]]} {
            set last $k
            if {$first < 0} {
                set first $k
            }
        }
    }
    if {$last < 0} {
        error "cts: trunk $name has no place for a buffer"
    }
    set from_port [expr {[llength [$net getBTerms]] > 0}]
    if {!$from_port} {
        set first 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] swapMaster [[ord::get_db] findMaster $cts(trunk_buffer)]
            }
        }
    }
    set count [expr {max(0, int(ceil(($last - $first) * $::grid_step / $cts(trunk_spacing))) - 1)}]
    set spots [list $last]
    for {set b $count} {$b >= 1} {incr b -1} {
        set wanted [expr {$first + round(($last - $first) * $b / double($count + 1))}]
        for {set offset 0} {$offset < [llength $path]} {incr offset} {
            if {$wanted - $offset > $first && [placeable {*}[lindex $path [expr {$wanted - $offset}]]]} {
                lappend spots [expr {$wanted - $offset}]
                break
            }
            if {$wanted + $offset < $last && [placeable {*}[lindex $path [expr {$wanted + $offset}]]]} {
                lappend spots [expr {$wanted + $offset}]
                break
            }
        }
    }
    if {$from_port && $first < $last} {
        lappend spots $first
    }
    set index [llength $spots]
    set pins $loads
    set buffers {}
    foreach spot $spots {
        lassign [lindex $path $spot] i j
        set location [list [expr {($i + 0.5) * $::grid_step}] [expr {($j + 0.5) * $::grid_step}]]
        set inst [new_buffer $cts(trunk_buffer) $net $pins $location ${name}_trunk_$index]
        lappend buffers $inst
        set pins [sta_pin $inst A]
        incr index -1
    }
    puts [format "trunk %-5s %3d buffers, %6.0f um of path" $name [llength $buffers] [expr {[llength $path] * $::grid_step}]]
    return $buffers
}

# ---------------------------------------------------------------
# Trunks
# ---------------------------------------------------------------
set trunk_buffers {}
foreach clock $domains {
    set inst $mux($clock)
    lappend trunk_buffers {*}[build_trunk $clock [net_of $inst A0] [sta_pin $inst A0] [inst_centre $inst]]
}

# tclk reaches the three muxes from one buffer on branches of nearly equal length
set test_pins {}
set sum_x 0.0
set sum_y 0.0
foreach clock $domains {
    lappend test_pins {*}[sta_pin $mux($clock) A1]
    lassign [inst_centre $mux($clock)] x y
    set sum_x [expr {$sum_x + $x / 3.0}]
    set sum_y [expr {$sum_y + $y / 3.0}]
}
lappend trunk_buffers {*}[build_trunk tclk [net_of $mux(lclk) A1] $test_pins [list $sum_x $sum_y]]
step "trunks"

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}
proc nearest_placeable {point} {
    lassign [cell_of {*}$point] i0 j0
    for {set radius 0} {$radius < 100} {incr radius} {
        for {set i [expr {$i0 - $radius}]} {$i <= $i0 + $radius} {incr i} {
            foreach j [list [expr {$j0 - $radius + abs($i - $i0)}] [expr {$j0 + $radius - abs($i - $i0)}]] {
                if {[placeable $i $j]} {
                    return [list [expr {($i + 0.5) * $::grid_step}] [expr {($j + 0.5) * $::grid_step}]]
                }
            }
        }
    }
    error "cts: nothing placeable near $point"
}

# ---------------------------------------------------------------
# Domain clock nets
# ---------------------------------------------------------------
# Each domain's clock runs from its mux through clock gates to the
# registers. SRAM clock pins leave their nets here and rejoin the tree once
# it is built, at the point that gives them their lead. A port's BIST clock
# pin on the net of its functional clock pin stays with that pin on one
# buffer, so that it gets no arrival of its own.
proc is_gate {inst} {
    return [string match sg13g2_*gcp* [[$inst getMaster] getName]]
}
set tree_nets {}
set macro_pins [dict create]
foreach clock $domains {
    set gates($clock) {}
    set pending [list [net_of $mux($clock) X]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend tree_nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                set pin [[$iterm getMTerm] getName]
                dict lappend macro_pins [list $clock $inst [$net getName] [string index $pin 0]] $pin
                $iterm disconnect
            } elseif {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend gates($clock) $inst
                lappend pending [net_of $inst GCLK]
            }
        }
    }
    set count 0
    dict for {key pins} $macro_pins {
        incr count [expr {[lindex $key 0] eq $clock ? [llength $pins] : 0}]
    }
    puts [format "domain %-5s %3d clock gates, %2d SRAM clock pins" $clock [llength $gates($clock)] $count]
}
# The functional clock pin comes first, and its arrival stands for the group
set sram_pins {}
dict for {key pins} $macro_pins {
    lassign $key clock inst net_name
    set pins [concat [lsearch -all -inline -not $pins *_BIST_*] [lsearch -all -inline $pins *_BIST_*]]
    lappend sram_pins [list $clock $inst $pins $net_name]
}

# A clock gate moves to the middle of what it clocks. Placement puts it
# near its enable logic, which can leave its whole tree at the far end of
# a long wire, while the enable path has most of a cycle to spare.
foreach clock $domains {
    foreach gate $gates($clock) {
        set xs {}
        set ys {}
        foreach iterm [[net_of $gate GCLK] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend xs [um $x]
                lappend ys [um $y]
            }
        }
        if {[llength $xs] > 0} {
            lassign [nearest_placeable [list [mean $xs] [mean $ys]]] x y
            $gate setLocation [dbu $x] [dbu $y]
        }
    }
}

# ---------------------------------------------------------------
# Trees
# ---------------------------------------------------------------
# Each clock net gets a tree of buffers by recursive bisection. The sinks
# are cut along the longer side of their spread, at a gap wider than
# cts(split_gap) if there is one and in halves otherwise, until each group
# holds at most cts(cluster_size). A buffer goes to the middle of each
# group, or to the nearest free place outside the spine and the macros, and
# the buffers are grouped the same way until the driver has at most that
# many loads. From the third level up the groups hold at most
# cts(top_cluster_size), because those buffers sit hundreds of microns apart
# and a driver with fewer of them has less wire to charge. A root buffer
# beside the mux or the gate drives the top of each tree. Registers and
# clock gates get separate trees, so that delay added ahead of the registers
# never reaches a gated tree, and the few buffers of a gate tree are all of
# the largest size, since every gated branch waits for it. Gates that clock
# more than cts(large_gate) registers get a tree of their own, because their
# deeper trees would otherwise wait behind the many small gates and set the
# insertion of every branch.
#
# The tree builder of the tool was tried first, and on this floorplan it
# made about twice the buffers, moved its buffers to the core's top row with
# its obstruction handling on, and left 1.2 ns of skew after legalization.

# A point's region is its side of the spine and the number of macros
# straight above it. Points of one region share a band or a gap, so the
# two lowest levels, which stay inside one, never wire around a macro. The
# upper levels keep to one side of the spine, because a group across it had
# its buffer pushed to the spine's west edge, up to 320 um from its loads.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set spine_middle [lindex [inst_centre $mux(sclk)] 0]
proc region_of {x y} {
    set above 0
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y0 >= $y} {
            incr above
        }
    }
    return [expr {$x < $::spine_middle ? "west" : "east"}]$above
}

proc side_of {x y} {
    return [expr {$x < $::spine_middle ? "west" : "east"}]
}

# Groups of at most size items, first by region_of or side_of
proc split_groups {items size key} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set regions [lsort -unique [lmap item $items {$key [lindex $item 0] [lindex $item 1]}]]
    if {[llength $regions] > 1} {
        set groups {}
        foreach region $regions {
            set part [lmap item $items {expr {[$key [lindex $item 0] [lindex $item 1]] eq $region ? $item : [continue]}}]
            lappend groups {*}[split_groups $part $size $key]
        }
        return $groups
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set first [expr {$size * int(ceil([llength $sorted] / (2.0 * $size)))}]
    set widest 0.0
    for {set k 1} {$k < [llength $sorted]} {incr k} {
        set gap [expr {[lindex $sorted $k $axis] - [lindex $sorted [expr {$k - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set at $k
        }
    }
    if {$widest > $::cts(split_gap)} {
        set first $at
    }
    return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $size $key] \
                   [split_groups [lrange $sorted $first end] $size $key]]
}

# The root buffers of each mux stand in the spine rows above and below the
# muxes, which are free. Outside the spine they stood 100 um away, and the
# mux2_2 took 0.34 ns to drive the three of them.
set taken_slots {}
proc place_beside_mux {inst mux} {
    set block [ord::get_db_block]
    set mux_box [$mux getBBox]
    set width [[$inst getMaster] getWidth]
    set height [dbu $::common(row_height)]
    set site [dbu $::common(site_width)]
    set core_x0 [[$block getCoreArea] xMin]
    set centre [expr {([$mux_box xMin] + [$mux_box xMax]) / 2}]
    set best ""
    foreach row {1 -1 2 -2 3 -3} {
        set y [expr {[$mux_box yMin] + $row * $height}]
        for {set step -6} {$step <= 6} {incr step} {
            set x [expr {$core_x0 + round(($centre - $width / 2 + $step * ($width + 2 * $site) / 2 - $core_x0) / double($site)) * $site}]
            set free 1
            foreach slot $::taken_slots {
                lassign $slot sx sy sw
                if {$sy == $y && $x < $sx + $sw + 2 * $site && $sx < $x + $width + 2 * $site} {
                    set free 0
                    break
                }
            }
            set distance [expr {abs($x + $width / 2 - $centre) + abs($row) * $height}]
            if {$free && ($best eq "" || $distance < [lindex $best 2])} {
                set best [list $x $y $distance]
            }
        }
    }
    lassign $best x y
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            $inst setOrient [$row getOrient]
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::taken_slots [list $x $y $width]
    open_blockage [expr {$x - $site}] $y [expr {$x + $width + $site}] [expr {$y + $height}]
}

# The spine blockages lose exactly the box of a root buffer, so that the
# buffer counts as placed in a row and no other cell fits beside it
proc open_blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
        if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
            continue
        }
        odb::dbBlockage_destroy $blockage
        set left [expr {max($bx0, $x0)}]
        set right [expr {min($bx1, $x1)}]
        foreach piece [list [list $bx0 $by0 $left $by1] [list $right $by0 $bx1 $by1] \
                            [list $left $by0 $right [expr {max($by0, $y0)}]] [list $left [expr {min($by1, $y1)}] $right $by1]] {
            lassign $piece px0 py0 px1 py1
            if {$px1 > $px0 && $py1 > $py0} {
                odb::dbBlockage_create $block $px0 $py0 $px1 $py1
            }
        }
    }
}

proc sinks_of {inst pin} {
    set count 0
    foreach iterm [[net_of $inst $pin] getITerms] {
        incr count [$iterm isInputSignal]
    }
    return $count
}
proc cluster_tree {net name} {
    global cts
    set classes [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set inst [$iterm getInst]
            set class registers
            if {[is_gate $inst]} {
                set class [expr {[sinks_of $inst GCLK] > $cts(large_gate) ? "hubs" : "gates"}]
            }
            dict lappend classes $class [list [um $x] [um $y] [sta_pin $inst [[$iterm getMTerm] getName]]]
        }
    }
    set made 0
    dict for {class items} $classes {
        set level 0
        while {[llength $items] > [expr {$level < 2 ? $cts(cluster_size) : $cts(top_cluster_size)}]} {
            set cell [lindex $cts(level_buffers) [expr {min($level, [llength $cts(level_buffers)] - 1)}]]
            if {$class ne "registers"} {
                set cell $cts(root_buffer)
            }
            set next {}
            set size [expr {$level < 2 ? $cts(cluster_size) : $cts(top_cluster_size)}]
            foreach group [split_groups $items $size [expr {$level < 2 ? "region_of" : "side_of"}]] {
                set x [expr {[tcl::mathop::+ 0.0 {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
                set y [expr {[tcl::mathop::+ 0.0 {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
                set buffer [new_buffer $cell $net [lmap item $group {lindex $item 2}] [nearest_placeable [list $x $y]] \
                    ${name}_${class}_$level]
                lappend next [list $x $y [sta_pin $buffer A]]
                incr made
            }
            set items $next
            incr level
        }
        set spot [nearest_placeable [driver_location $net]]
        set root [new_buffer $cts(root_buffer) $net [lmap item $items {lindex $item 2}] $spot ${name}_${class}_root]
        set driver [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
        if {[lsearch -exact [lmap clock $::domains {set ::mux($clock)}] $driver] >= 0} {
            place_beside_mux $root $driver
        }
        incr made
    }
    return $made
}
set made 0
foreach net $tree_nets {
    incr made [cluster_tree $net clock]
}
puts "clock tree buffers $made"
step "clock trees"

# ---------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------
# The tree buffers land in the spine and over macros as well. They are
# legalized before the branches are balanced, since legalizing moves some
# of them far and spoils a balance made before.
set_placement_padding -global -left 1 -right 1
detailed_placement
step "legalization"

# A clock gate stands at the middle of what it clocks and its root buffer
# goes to the same spot, so legalization moves one of the two. Where the
# registers lie on both sides of the spine, that spot is at the spine's
# edge, and the root buffer can land across the spine: the replay read
# gate then drove 229 um of wire to its root buffer alone, at 0.54 ns of
# slew, and its 128 registers set lclk's insertion (run full18). Legalized
# alone beside the gate, with every other cell held, that root buffer still
# found its nearest free site 76 um away, since the rows at the spine's edge
# are full. So each root buffer further than cts(root_distance) from its
# gate is fixed on the first free spot beside the gate in the gate's row,
# clear of macros with their halo, blockages and fixed cells, and the
# cells that it covers are legalized around it.
proc box_free {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin] || $y1 > [$core yMax]} {
        return 0
    }
    set halo [dbu $::floorplan(halo)]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            return 0
        }
    }
    foreach inst [$block getInsts] {
        set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && $margin == 0} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] - $margin < $x1 && $x0 < [$box xMax] + $margin &&
            [$box yMin] - $margin < $y1 && $y0 < [$box yMax] + $margin} {
            return 0
        }
    }
    return 1
}
set tree_names [dict create]
foreach inst $tree_cells {
    dict set tree_names [$inst getName] 1
}
set far_roots {}
foreach clock $domains {
    foreach gate $gates($clock) {
        foreach iterm [[net_of $gate GCLK] getITerms] {
            set root [$iterm getInst]
            if {![$iterm isInputSignal] || ![dict exists $tree_names [$root getName]]} {
                continue
            }
            lassign [$gate getLocation] gate_x gate_y
            lassign [$root getLocation] root_x root_y
            set far [um [expr {abs($gate_x - $root_x) + abs($gate_y - $root_y)}]]
            if {$far > $cts(root_distance)} {
                lappend far_roots [list $root $gate $far]
            }
        }
    }
}
set site [dbu $common(site_width)]
set core_x0 [[$block getCoreArea] xMin]
foreach entry $far_roots {
    lassign $entry root gate
    set box [$gate getBBox]
    set width [[$root getMaster] getWidth]
    set height [[$root getMaster] getHeight]
    set y [$box yMin]
    set placed 0
    for {set step 2} {$step <= 40 && !$placed} {incr step 2} {
        foreach x [list [expr {[$box xMax] + $step * $site}] [expr {[$box xMin] - $width - $step * $site}]] {
            set x [expr {$core_x0 + (($x - $core_x0) / $site) * $site}]
            if {[box_free [expr {$x - $site}] $y [expr {$x + $width + $site}] [expr {$y + $height}]]} {
                $root setOrient [$gate getOrient]
                $root setLocation $x $y
                $root setPlacementStatus FIRM
                set placed 1
                break
            }
        }
    }
    if {!$placed} {
        error "cts: no free spot beside [$gate getName] for its root buffer [$root getName]"
    }
}
if {[llength $far_roots] > 0} {
    detailed_placement
}
foreach entry $far_roots {
    lassign $entry root gate far
    lassign [$gate getLocation] gate_x gate_y
    lassign [$root getLocation] root_x root_y
    puts [format "root buffer %s moved to its gate %s: %.1f -> %.1f um" [$root getName] [$gate getName] \
        $far [um [expr {abs($gate_x - $root_x) + abs($gate_y - $root_y)}]]]
}
puts "root buffers moved to their gates: [llength $far_roots]"
step "root buffers"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max > /dev/null

# ---------------------------------------------------------------
# Branch balance
# ---------------------------------------------------------------
# The trees are cut into branches of at most cts(branch_size) registers,
# the largest subtrees below a mux or a gate that stay within that size.
# Every branch in all three domains is brought to the insertion of the
# slowest one, measured from its own mux, so that the offsets between the
# trees do not add to the skew on tclk either.
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]
}

# Registers below a net, through buffers, up to the next clock gate
proc registers_below {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend pending [net_of $inst X]
            } elseif {![is_gate $inst] && ![[$inst getMaster] isBlock]} {
                lappend pins {*}[sta_pin $inst [[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# Largest buffered subtrees within the size, found from the top down
proc find_branches {clock net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer $inst]} {
            continue
        }
        set pins [registers_below [net_of $inst X]]
        if {[llength $pins] == 0} {
            continue
        }
        if {[llength $pins] <= $::cts(branch_size)} {
            lappend found [list $clock $inst $pins]
        } else {
            lappend found {*}[find_branches $clock [net_of $inst X]]
        }
    }
    return $found
}
set branches {}
foreach clock $domains {
    lappend branches {*}[find_branches $clock [net_of $mux($clock) X]]
    foreach gate $gates($clock) {
        lappend branches {*}[find_branches $clock [net_of $gate GCLK]]
    }
}
proc branch_insertion {clock pins} {
    return [expr {[mean [lmap pin $pins {arrival $pin}]] - [arrival [sta_pin $::mux($clock) X]]}]
}
set target 0.0
foreach branch $branches {
    lassign $branch clock buffer pins
    set target [expr {max($target, [branch_insertion $clock $pins])}]
}

# ---------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------
# Each SRAM clock pin leads the mean register arrival of its domain by
# cts(sram_lead). A buffer beside the pin hangs on the net of the SRAM's
# own clock, gated or not, or on a register net of the tree below it,
# whichever fits best in time near the pin, and delay cells added with
# those of the branches make up what is left. Only nets above the
# branches serve, because the delay cells of a branch would move an SRAM
# below them, and a gate tree net would carry its load to every gated
# branch.
proc tree_below {net} {
    set found [list $net]
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
                lappend found [net_of $inst X]
                lappend pending [net_of $inst X]
            }
        }
    }
    return $found
}
proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [arrival [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]]
        }
    }
    return ""
}
proc register_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
        if {![get_property [get_cells -of_objects $pin] is_memory]} {
            lappend arrivals [arrival $pin]
        }
    }
    return $arrivals
}
proc pin_arrival {inst pin} {
    return [arrival [sta_pin $inst $pin]]
}

set sram_hung {}
foreach entry $sram_pins {
    lassign $entry clock inst pins net_name
    set pin [lindex $pins 0]
    set wanted [expr {[arrival [sta_pin $mux($clock) X]] + $target - $cts(sram_lead)}]
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    lassign [inst_centre $inst] centre_x centre_y
    set offset [expr {([um $y] < $centre_y ? -1 : 1) * ($floorplan(halo) + 4.0)}]
    set here [list [um $x] [expr {[um $y] + $offset}]]

    set candidates {}
    foreach net [tree_below [$block findNet $net_name]] {
        set time [net_arrival $net]
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {$time eq "" || $driver eq "" || ![string match *_registers_* [$driver getName]]} {
            continue
        }
        set upper [expr {[llength [registers_below $net]] > $cts(branch_size)}]
        lassign [driver_location $net] net_x net_y
        lappend candidates [list $net $time [expr {abs($net_x - [lindex $here 0]) + abs($net_y - [lindex $here 1])}] $upper]
    }

    # A small gated tree has no net above its branches, and then any of its nets serves
    set chosen ""
    foreach {need reach} {1 300 1 600 1 1200 1 5000 0 5000} {
        set best ""
        foreach candidate $candidates {
            lassign $candidate net time distance upper
            # About 0.2 ns for the buffer and 0.1 ns per 500 um of wire at the slow corner
            set estimate [expr {$time + 0.2 + $distance / 5000.0}]
            if {$upper >= $need && $distance <= $reach && $estimate <= $wanted + $cts(pad_tolerance)
                && ($best eq "" || $estimate > [lindex $best 1])} {
                set best [list $net $estimate]
            }
        }
        if {$best ne ""} {
            set chosen [lindex $best 0]
            break
        }
    }
    if {$chosen eq ""} {
        error "cts: no tree net early enough for [$inst getName]/$pin"
    }
    set driver [lindex [lmap term [$chosen getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    foreach name $pins {
        connect_pin [get_nets -of_objects [sta_pin [$driver getInst] [[$driver getMTerm] getName]]] [sta_pin $inst $name]
    }
    lappend sram_hung [list $clock $inst $pins $here [$chosen getName]]
}

# Buffers and delay cells go in once every pin is connected, because the
# parasitic estimate must be brought up to date after connect_pin
estimate_parasitics -placement
proc group_pins {inst pins} {
    return [concat {*}[lmap pin $pins {sta_pin $inst $pin}]]
}
foreach entry $sram_hung {
    lassign $entry clock inst pins here net_name
    new_buffer $cts(sram_buffer) [$block findNet $net_name] [group_pins $inst $pins] $here sram_clock
}
step "SRAM clock pins"

# ---------------------------------------------------------------
# Delay cells
# ---------------------------------------------------------------
# Delay cells go in ahead of each early branch and each early SRAM pin,
# planned from the slow-corner delays of cts(pad_cells) and never past the
# shortfall. Timing after insert_buffer was seen to drift from a fresh
# estimate by up to 0.6 ns on long clock wires, so each pass starts from a
# full estimate and only adds what is still missing. A branch that ends up
# late has delay cells swapped for faster ones, because a delay cell slows
# the buffer that it drives as well and the plan cannot see that.
proc plan_pads {shortfall} {
    set cells {}
    foreach cell $::cts(pad_cells) delay $::cts(pad_delays) {
        while {$delay <= $shortfall + $::cts(pad_tolerance)} {
            lappend cells $cell
            set shortfall [expr {$shortfall - $delay}]
        }
    }
    return $cells
}
set pads_of [dict create]
proc add_pads {key pin location name shortfall} {
    set count 0
    foreach cell [plan_pads $shortfall] {
        dict lappend ::pads_of $key [new_buffer $cell {} $pin $location $name]
        incr count
    }
    return $count
}

# Faster cells for the pads of a late branch, the largest saving that does
# not overshoot first
proc speed_up {key excess} {
    if {![dict exists $::pads_of $key]} {
        return 0
    }
    set cells $::cts(pad_cells)
    set delays $::cts(pad_delays)
    set count 0
    while {$excess > $::cts(pad_tolerance)} {
        set best ""
        foreach inst [dict get $::pads_of $key] {
            set index [lsearch -exact $cells [[$inst getMaster] getName]]
            for {set faster [expr {$index + 1}]} {$index >= 0 && $faster < [llength $cells]} {incr faster} {
                set saving [expr {[lindex $delays $index] - [lindex $delays $faster]}]
                if {$saving <= $excess + $::cts(pad_tolerance) && ($best eq "" || $saving > [lindex $best 2])} {
                    set best [list $inst [lindex $cells $faster] $saving]
                }
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best inst cell saving
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set excess [expr {$excess - $saving}]
        incr count
    }
    return $count
}

set pad_count 0
for {set pass 1} {$pass <= $cts(pad_passes)} {incr pass} {
    estimate_parasitics -placement
    set added 0
    set swapped 0
    foreach branch $branches {
        lassign $branch clock buffer pins
        set shortfall [expr {$target - [branch_insertion $clock $pins]}]
        if {$shortfall > $cts(pad_tolerance)} {
            incr added [add_pads [$buffer getName] [sta_pin $buffer A] [inst_centre $buffer] ${clock}_pad $shortfall]
        } elseif {$shortfall < -$cts(pad_tolerance)} {
            incr swapped [speed_up [$buffer getName] [expr {-$shortfall}]]
        }
    }
    foreach entry $sram_hung {
        lassign $entry clock inst pins here
        set key [$inst getName]/[lindex $pins 0]
        set shortfall [expr {[mean [register_arrivals $clock]] - $cts(sram_lead) - [pin_arrival $inst [lindex $pins 0]]}]
        if {$shortfall > $cts(pad_tolerance)} {
            incr added [add_pads $key [group_pins $inst $pins] $here sram_clock_delay $shortfall]
        } elseif {$shortfall < -$cts(pad_tolerance)} {
            incr swapped [speed_up $key [expr {-$shortfall}]]
        }
    }
    puts [format "delay cells, pass %d: %d added, %d swapped for faster cells" $pass $added $swapped]
    incr pad_count $added
    if {$added == 0 && $swapped == 0} {
        break
    }

    # Delay cells go in on top of the buffer that they feed. Near the
    # sample arrays legalization moved them up to 110 um away, which added
    # 0.2 ns of wire after the last pass, so each pass sees them legalized.
    detailed_placement
}
estimate_parasitics -placement

set spread [lmap branch $branches {branch_insertion [lindex $branch 0] [lindex $branch 2]}]
puts [format "branches %d, insertion from the muxes %.3f to %.3f ns, target %.3f ns, %d delay cells" \
    [llength $branches] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $target $pad_count]
set sram_report {}
foreach entry $sram_hung {
    lassign $entry clock inst pins here net_name
    set wanted [expr {[mean [register_arrivals $clock]] - $cts(sram_lead)}]
    set time [pin_arrival $inst [lindex $pins 0]]
    lappend sram_report [format "%-28s %-18s %-6s %8.3f %8.3f %8.3f  %s" [$inst getName] [join $pins +] $clock \
        $wanted $time [expr {$time - $wanted}] $net_name]
}
step "delay cells"

# ---------------------------------------------------------------
# Constraints with the tree
# ---------------------------------------------------------------
# The port budgets count from the mean register arrival, so the SDC is
# read again once the tree exists
set ::clock_tree_built 1
source flow/read_constraints.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------
# Every tree buffer and delay cell stays where it is from here on. Run full3
# let the legalization after repair move them, and the register spread grew
# from 0.28 to 0.45 ns on lclk and from 0.30 to 0.50 ns on cclk.
detailed_placement
foreach inst $tree_cells {
    $inst setPlacementStatus FIRM
}
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $cts(slew_margin) -cap_margin $cts(cap_margin)
set_case_analysis 0 [get_ports scan_en]
step "repair_design"

# Setup repair only sizes, swaps and clones here, because buffering on a
# path that cannot be met strings long rebuffer chains on its side branches.
# It keeps the buffers of design repair, whose removal left slew misses of
# up to 1.8 ns on the routed design of run full2.
repair_timing -setup -setup_margin $cts(setup_margin) -max_passes $cts(setup_passes) \
    -skip_buffering -skip_buffer_removal
step "repair_timing setup"

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
# A hold repair that runs out of buffers stops with an error, and the
# database is still written so that the misses can be seen
if {[catch {repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(max_buffer_percent)} message]} {
    puts "WARNING: hold repair stopped: $message"
}
set hold_file [open $reports/hold_cells_cts.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $hold_file [$inst getName]
    }
}
close $hold_file
step "repair_timing hold"

detailed_placement
optimize_mirroring
check_placement -verbose
foreach inst $trunk_buffers {
    $inst setPlacementStatus FIRM
}
step "detailed placement"

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
estimate_parasitics -placement
set summary [open $reports/cts_summary.txt w]
puts $summary [format "%-6s %12s %12s %10s" clock "mean (ns)" "spread (ns)" registers]
foreach clock $domains {
    set arrivals [register_arrivals $clock]
    puts $summary [format "%-6s %12.3f %12.3f %10d" $clock [mean $arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength $arrivals]]
}
puts $summary ""
puts $summary [format "%-28s %-18s %-6s %8s %8s %8s  %s" SRAM pins clock wanted arrival error "tree net"]
puts $summary [join $sram_report \n]
puts $summary ""
foreach corner_name $corner_names {
    foreach {side check} {max setup min hold} {
        set paths [find_timing_paths -scenes $corner_name -path_delay $side -group_path_count 1 -sort_by_slack]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        puts $summary [format "%-5s %-6s worst slack %8.3f ns" $corner_name $check $slack]
    }
}
close $summary
puts [exec cat $reports/cts_summary.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area

write_db $build/cts.odb
