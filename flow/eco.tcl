# ---------------------------------------------------------------
# eco.tcl  Repair on extracted parasitics after detailed route
# ---------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $common(threads)

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : $common(build)}]
set reports $build/reports

# A round reads a routed database with its extracted parasitics and writes
# the next one. The second round repairs what the first one's placement and
# incremental route cost, since both move wires that the first round timed.
set round_from $::env(ECO_FROM)
set round_to   $::env(ECO_TO)

# A round times mode func, or with ECO_MODE=test mode shift, whose tclk
# reaches every register through the three clock muxes. Only hold is
# repaired in the test round: in func the sample bus is timed against the
# mean sclk arrival, in shift and capture against the mean tclk arrival
# of all registers, and run full10 missed hold in both test modes by up to
# 0.011 ns at the slow corner at the north sample array, whose sclk branch
# arrives 0.6 ns after that mean. Shift times the D pins too, so its hold
# repair covers capture as well.
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
# The test round loads the slow corner alone: with both corners, tclk's
# latency up to the clock muxes mixes them, and a trial on run full10's
# layout then read -0.115 ns where sign-off reads -0.011 ns, and put 64
# delay cells on paths that pass, some of them into SRAM data pins that
# are timed in func.
set corner_names {slow fast}
if {$eco_mode eq "test"} {
    set ::env(FUNC_SDC) constraints/shift.sdc
    set corner_names {slow}
} elseif {$eco_mode ne "func"} {
    error "eco: ECO_MODE is func or test, not $eco_mode"
}
read_db $build/$round_from.odb
source flow/read_corners.tcl
set fitted_estimates 1
source flow/layer_rc.tcl
set block [ord::get_db_block]
set start [clock seconds]
proc step {name} {
    puts [format "eco: %-28s at %5d s" $name [expr {[clock seconds] - $::start}]]
}

set ::clock_tree_built 1
source flow/read_constraints.tcl
set_dont_use [concat $synth(dont_use) $place(repair_dont_use)]

# Parasitics that flow/extract.tcl took from this database in a session of
# its own. With both corners in one session the clock latency up to the
# clock muxes mixes the corners, so the fast corner shows hold up to
# 0.03 ns worse than sign-off does, which costs a few extra hold cells.
foreach corner_name $corner_names {
    read_spef -corner $corner_name $build/${round_from}_$corner_name.spef
}

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Pins over their slew or capacitance limit on the extracted parasitics,
# which the slow corner sets
proc violating_pins {} {
    set file $::reports/${::round_to}_violators.txt
    report_check_types -max_slew -max_capacitance -violators > $file
    set handle [open $file]
    set pins {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)$} $line -> name]} {
            lappend pins $name
        }
    }
    close $handle
    return [lsort -unique $pins]
}

# The pin that drives the net, with the net's extracted wire kept
proc driver_of {pin_name} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    error "eco: no driver on the net of $pin_name"
}

# The next stronger cell of the same function, or none
proc stronger {master_name} {
    if {![regexp {^(.*)_(\d+)$} $master_name -> base drive]} {
        return ""
    }
    foreach size {2 4 8 16} {
        if {$size > $drive && [[ord::get_db] findMaster ${base}_$size] ne "NULL"} {
            return ${base}_$size
        }
    }
    return ""
}

# Delay cells of the clock tree on branches that the routed tree makes
# late. The clock stage pads early branches from placement estimates, but
# routed, the root nets of the register trees take detours around the SRAMs
# and through the logic bands, and in run full13 the padded branches under
# the root's north-east and south-east arms reached 2.834 ns, over the
# specification's 2.7 ns insertion target. Each delay cell of the register
# trees whose latest sink, on the extracted parasitics at the slow corner
# with the late derate, lies over the limit is swapped one step at a time
# for the next faster cell of the list, which is no wider, until that sink
# is at the limit or the cell is a buffer. A 2x buffer, the clock stage's
# fastest pad, whose latest sink still lies over the limit is taken out:
# its loads move to its input net, which is routed again. The SRAM clock
# delay cells, which set the SRAMs' lead, are left as they are. Returns the
# nets whose wires must be routed again.
proc clock_sinks {inst} {
    set sinks {}
    set queue [list $inst]
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set next [$load getInst]
                set master [[$next getMaster] getName]
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
                    [string match sg13g2_*lgcp_* $master]} {
                    lappend queue $next
                } else {
                    set pin [get_pins -quiet "[$next getName]/[[$load getMTerm] getName]"]
                    if {$pin eq ""} {
                        error "eco: no timing pin for [$next getName]/[[$load getMTerm] getName]"
                    }
                    lappend sinks $pin
                }
            }
        }
    }
    return $sinks
}
proc latest {pins} {
    set worst 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e6 && $arrival > $worst} {
            set worst $arrival
        }
    }
    return $worst
}
proc trim_clock_pads {limits} {
    set faster {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
    set swapped 0
    set removed 0
    set late 0
    set rerouted {}
    set pads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^[lcs]clk_pad\d+$} [$inst getName]]} {
            lappend pads $inst
        }
    }
    foreach inst $pads {
        set name [$inst getName]
        set limit [dict get $limits [string range $name 0 3]]
        set sinks [clock_sinks $inst]
        set before [latest $sinks]
        if {$before <= $limit} {
            continue
        }
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $faster $master]
        if {$master eq "sg13g2_buf_2"} {
            set in_net [[$inst findITerm A] getNet]
            set out_net [[$inst findITerm X] getNet]
            if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
                error "eco: clock pad $name is not a buffer between two internal nets"
            }
            foreach iterm [$out_net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    $iterm disconnect
                    $iterm connect $in_net
                }
            }
            foreach iterm [$inst getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $inst
            # A pad further down the branch, taken out before, may have left
            # its loads on this net
            set rerouted [lsearch -all -inline -not -exact $rerouted $out_net]
            odb::dbNet_destroy $out_net
            lappend rerouted $in_net
            incr removed
            # The moved pins have no extracted wire in this session, so the
            # figure after is an estimate until the next extraction
            set worst [latest $sinks]
            puts [format "eco: removes clock pad %s (%s, %d sinks, latest %.3f -> %.3f ns before routing)" \
                $name $master [llength $sinks] $before $worst]
            if {$worst > $limit} {
                incr late
            }
            continue
        }
        if {$index < 0} {
            error "eco: clock delay cell $name is a $master, which is not in the list"
        }
        set worst $before
        while {$worst > $limit && $index < [llength $faster] - 1} {
            incr index
            replace_cell $name [lindex $faster $index]
            set worst [latest $sinks]
        }
        if {[lindex $faster $index] ne $master} {
            incr swapped
            puts [format "eco: swaps clock delay cell %s from %s to %s (%d sinks, latest %.3f -> %.3f ns)" \
                $name $master [lindex $faster $index] [llength $sinks] $before $worst]
        }
        if {$worst > $limit} {
            incr late
        }
    }
    puts "eco: $swapped clock delay cells made faster, $removed removed, $late still with a sink over its limit ($limits ns)"
    return $rerouted
}

# Root buffers of gated register trees that stand far from their clock
# gate. The gate (sg13g2_slgcp_1, the only size) then drives the wire up to
# its root buffer alone and slews slowly. The clock stage fixes each root
# buffer beside its gate; this catches one that a later legalization moved.
# A root buffer more than the given distance from its gate, whose latest
# sink lies over the limit, is moved to the gate's output pin, legalization
# puts it on the nearest free site, and its nets are routed again.
# Returns pairs of the moved buffer and the gate's output pin location.
proc move_gate_roots {limit distance} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set moved {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads [$iterm getInst]
            }
        }
        set buffer [lindex $loads 0]
        if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] gate_x gate_y
        lassign [$buffer getLocation] buffer_x buffer_y
        set far [expr {(abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y)) / double($units)}]
        set worst [latest [clock_sinks $buffer]]
        if {$far < $distance || $worst <= $limit} {
            continue
        }
        # The clock stage's cells are FIRM; the caller makes it FIRM again
        # after legalization
        $buffer setPlacementStatus PLACED
        lassign [[$inst findITerm GCLK] getAvgXY] found pin_x pin_y
        lappend moved [list $buffer $pin_x $pin_y]
        puts [format "eco: moves clock buffer %s %.1f um to its gate %s (latest sink %.3f ns)" \
            [$buffer getName] $far [$inst getName] $worst]
    }
    return $moved
}

# Loads moved off hold cells. Global route repairs hold on its own clock
# estimate, which reads the clock nets about 0.6 ns slower than the routed
# tree and the skew between branches up to 0.3 ns larger (runs/cts8.rst),
# so some of its delay cells are not needed on the routed tree, and one
# that drives a hold-critical pin and a setup-critical one delays both
# (run full13: 1 ns on the mbist address counter). For each hold cell on a
# failing setup path, the path's next input pin is moved to the hold
# cell's input net, or else the next one through further buffers, up to
# the first cell that is not a buffer; where no move holds, the hold cell
# is swapped for a faster delay cell or a buffer. A change stands only if the hold
# slack on the extracted parasitics, with the crossings between cclk and
# lclk timed as in the hold repair below, stays at least the margin. A moved
# pin's net has no extracted wire to it in this session, so the hold that
# is judged is no better than the routed one. A hold cell left without
# loads is removed. Returns the nets whose wires must be routed again.
proc bypass_hold_cells {margin} {
    set block [ord::get_db_block]
    foreach {from to} {cclk lclk lclk cclk} {
        unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
        set_min_delay 0.0 -from [get_clocks $from] -to [get_clocks $to]
    }
    set pairs [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        set names {}
        foreach point [get_property $path points] {
            lappend names [get_full_name [get_property $point pin]]
        }
        # Candidates after each hold cell: the next input pin on the path,
        # then those after it through further buffers, up to the first
        # input pin of a cell that is not a buffer
        for {set i 0} {$i < [llength $names] - 1} {incr i} {
            if {![regexp {^(hold\d+)/X$} [lindex $names $i] -> cell]} {
                continue
            }
            set candidates {}
            for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j 2} {
                set pin_name [lindex $names $j]
                set pin [get_pins -quiet $pin_name]
                if {$pin eq ""} {
                    break
                }
                lappend candidates $pin_name
                set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
                if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} {
                    break
                }
            }
            if {![dict exists $pairs $cell]} {
                dict set pairs $cell [list [get_property $path slack] $candidates]
            }
        }
    }
    set rerouted [dict create]
    set moved 0
    set swapped 0
    set kept 0
    dict for {cell entry} $pairs {
        lassign $entry slack candidates
        set inst [$block findInst $cell]
        set in_net [[$inst findITerm A] getNet]
        set done 0
        foreach load $candidates {
            set iterm [sta::sta_to_db_pin [get_pins $load]]
            if {$iterm eq "NULL"} {
                error "eco: $load is not an instance pin"
            }
            set old_net [$iterm getNet]
            set before [get_property [get_pins $load] slack_min]
            $iterm disconnect
            $iterm connect $in_net
            set after [get_property [get_pins $load] slack_min]
            if {$after >= $margin} {
                incr moved
                puts [format "eco: moves %s before %s (setup %.3f ns; hold %.3f -> %.3f ns)" \
                    $load $cell $slack $before $after]
                dict set rerouted [$in_net getName] $in_net
                dict set rerouted [$old_net getName] $old_net
                set done 1
                break
            }
            $iterm disconnect
            $iterm connect $old_net
            puts [format "eco: keeps %s behind %s (hold %.3f ns if moved)" $load $cell $after]
        }
        # Else the hold cell itself becomes the fastest cell of the list that
        # keeps every path through it at the margin
        if {!$done} {
            set master [[$inst getMaster] getName]
            set out_pin [get_pins $cell/X]
            set before [get_property $out_pin slack_min]
            foreach faster {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
                if {$faster eq $master} {
                    break
                }
                replace_cell $cell $faster
                set after [get_property $out_pin slack_min]
                if {$after >= $margin} {
                    puts [format "eco: swaps %s from %s to %s (setup %.3f ns; hold %.3f -> %.3f ns)" \
                        $cell $master $faster $slack $before $after]
                    set done 1
                    incr swapped
                    break
                }
                puts [format "eco: keeps %s as %s (hold %.3f ns as %s)" $cell $master $after $faster]
                replace_cell $cell $master
            }
        }
        if {!$done} {
            incr kept
        }
    }
    # Hold cells without loads
    set removed 0
    foreach cell [dict keys $pairs] {
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
            continue
        }
        set out_net [[$inst findITerm X] getNet]
        if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 1 && [llength [$out_net getBTerms]] == 0} {
            dict unset rerouted [$out_net getName]
            foreach iterm [$inst getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
            incr removed
        }
    }
    foreach {from to} {cclk lclk lclk cclk} {
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
    puts "eco: [dict size $pairs] hold cells on failing setup paths, $moved loads moved, $swapped hold cells made faster, $kept kept as they were, $removed removed"
    return [dict values $rerouted]
}

global_route -start_incremental

# First, so that the repairs below see the tree as it will be. The limits
# lie under the 2.7 ns target by what this session does not see: tclk,
# which this mode does not time, reaches the same sinks through the clock
# muxes up to 0.06 ns after lclk (0.059 ns at the transmit path's fetch
# data flops in run full17), and the changed cells' nets are routed again
# after this reading. lclk's limit is lower by 0.04 ns, since a branch
# that this session read under 2.62 ns left the stage at 2.672 ns on lclk
# and 2.702 ns on tclk (run full19); cclk and sclk keep 2.62 ns, since
# trimming their pads to 2.58 ns took 0.27 ns of setup from the register
# interface (run full20).
set clock_nets {}
set moved_cells [dict create]
set pin_buffers [dict create]
if {$eco_mode eq "func"} {
    set clock_nets [trim_clock_pads $eco(clock_limits)]
    foreach entry [move_gate_roots [dict get $eco(clock_limits) lclk] 100.0] {
        lassign $entry buffer pin_x pin_y
        $buffer setLocation $pin_x $pin_y
        dict set moved_cells [$buffer getName] 1
        dict set pin_buffers [$buffer getName] [list $pin_x $pin_y]
    }
}

# Design repair would judge each net on its own wire estimate again, so
# the drivers of the violating nets are sized up instead, one drive step
# a round, until no pin of their nets is over its limit. The extracted
# wire of a net stays valid while only its driver changes. The test round
# sizes too, since it reads the parasitics after the last func round's
# repairs, which can load a net past its limit (six pins at 1.01 ns in the
# first try of run full14).
set unfixed {}
set sizing_rounds 4
set eco_buffer sg13g2_buf_8
set buffered [dict create]
for {set round 1} {$round <= $sizing_rounds} {incr round} {
    set pins [violating_pins]
    if {[llength $pins] == 0} {
        break
    }
    set drivers [dict create]
    foreach pin_name $pins {
        set driver [driver_of $pin_name]
        dict set drivers [get_full_name $driver] $driver
    }
    set unfixed {}
    dict for {name driver} $drivers {
        set cell [get_cells -of_objects $driver]
        set cell_name [get_full_name $cell]
        set master_name [get_property $cell ref_name]
        set bigger [stronger $master_name]
        if {$bigger ne "" && $bigger ni $synth(dont_use)} {
            puts "eco: round $round sizes $cell_name from $master_name to $bigger"
            replace_cell $cell_name $bigger
            continue
        }

        # A driver without a stronger twin, an SRAM output among them, gets
        # a buffer at its pin, which drives the net's loads. The pin's
        # location, not the cell's: at an SRAM's origin, legalization put
        # such buffers up to 258 um from the output pin, whose wire then
        # stayed long (run full18, 125.6 fF at an output limited to 64 fF).
        # The extracted wire stays on the driver's side of the new buffer in
        # this session, so a pin is buffered once a session and judged again
        # only by the extraction after the route.
        if {[dict exists $buffered $name]} {
            lappend unfixed $name
            continue
        }
        dict set buffered $name 1
        set iterm [sta::sta_to_db_pin $driver]
        if {$iterm eq "NULL"} {
            error "eco: $name is not an instance pin"
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            error "eco: $name has no shape to place a buffer at"
        }
        set net [$iterm getNet]
        # A pin that an earlier round buffered drives that buffer alone.
        # It is not buffered again: the buffer goes back to the pin.
        set loads [lmap load [$net getITerms] {expr {[$load getInst] eq [$iterm getInst] ? [continue] : [$load getInst]}}]
        if {[llength $loads] == 1 && [regexp {^eco\d*_buffer_\d+$} [[lindex $loads 0] getName]]} {
            set buffer [lindex $loads 0]
            lassign [$buffer getLocation] buffer_x buffer_y
            set far [expr {(abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)) / double([$block getDbUnitsPerMicron])}]
            if {$far > $eco(buffer_distance)} {
                puts [format "eco: round %d moves buffer %s %.1f um back to %s" $round [$buffer getName] $far $name]
                $buffer setPlacementStatus PLACED
                dict set moved_cells [$buffer getName] 1
                $buffer setLocation $pin_x $pin_y
                dict set pin_buffers [$buffer getName] [list $pin_x $pin_y]
            } else {
                lappend unfixed $name
            }
            continue
        }
        puts "eco: round $round buffers the net of $name ($master_name) with $eco_buffer at its pin"
        set index [dict size $buffered]
        set made [insert_buffer -buffer_cell $eco_buffer -net [$net getName] \
            -location [list [expr {$pin_x / double([$block getDbUnitsPerMicron])}] [expr {$pin_y / double([$block getDbUnitsPerMicron])}]] \
            -buffer_name ${round_to}_buffer_$index -net_name ${round_to}_net_$index]
        dict set pin_buffers [get_full_name $made] [list $pin_x $pin_y]
    }
    if {[llength $unfixed] == [dict size $drivers]} {
        break
    }
}
set left [violating_pins]
puts "eco: [llength $left] pins over their limits after sizing"

if {$eco_mode eq "func"} {
    # Before setup repair, so that sizing sees the paths without the delay
    # cells that they no longer need. The margin lies 0.02 ns above the hold
    # repair's, since the moved pins' wires are routed again.
    set bypass_nets [bypass_hold_cells [expr {$eco(hold_margin) + 0.02}]]

    # Setup by sizing, pin swaps and cloning only, on the extracted parasitics.
    # This session reads setup up to 0.2 ns worse than sign-off, so a small
    # margin is enough.
    repair_timing -setup -skip_buffering -skip_buffer_removal -setup_margin 0.05 -max_passes 10

    # Hold, with the crossings between cclk and lclk timed as at global route,
    # since tclk clocks both sides in shift and capture. Run full7 missed hold
    # there by 0.025 ns at the phase table's data pins, which global route had
    # seen as met on its estimates.
    foreach {from to} {cclk lclk lclk cclk} {
        unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
        set_min_delay 0.0 -from [get_clocks $from] -to [get_clocks $to]
    }
    repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent 1
    foreach {from to} {cclk lclk lclk cclk} {
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
} else {
    set bypass_nets {}
    # Test round: the input ports only. Register-to-register hold in shift
    # and capture rests on the same tree as in func and passed at sign-off
    # in run full10; the ports are timed against another reference there.
    # On run full10's layout this session read +0.026 ns where sign-off
    # read -0.011 ns at the same endpoint, so the margin is 0.08 ns, and
    # the paths that it takes are the north sample array's (64 below
    # 0.15 ns), whose func setup has over 5 ns to spare.
    set_false_path -hold -from [all_registers]
    repair_timing -hold -hold_margin 0.08 -max_buffer_percent 1
}
step "repair"

# ---------------------------------------------------------------
# Placement of new and resized cells
# ---------------------------------------------------------------
# Every other cell is locked during legalization, so that only the cells
# of this stage move and the rest keep their wires
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] ||
        [dict exists $moved_cells $name]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

set removed 0
dict for {name master} $masters {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set change_file [open $reports/${round_to}_changes.txt w]
puts $change_file [format "%-24s %s" "new or resized cells" [llength $changed]]
puts $change_file [format "%-24s %s" "removed cells" $removed]
foreach inst $changed {
    set name [$inst getName]
    set old [expr {[dict exists $masters $name] ? [dict get $masters $name] : "new"}]
    puts $change_file [format "  %-28s %-22s -> %s" $name $old [[$inst getMaster] getName]]
}

if {[llength $changed] > 0 || $removed > 0 || [llength $bypass_nets] > 0 || [llength $clock_nets] > 0} {
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach name [dict keys $moved_cells] {
        [$block findInst $name] setPlacementStatus FIRM
    }
    # How far legalization put each buffer from its pin
    set farthest 0.0
    dict for {name point} $pin_buffers {
        lassign $point pin_x pin_y
        lassign [[$block findInst $name] getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([$block getDbUnitsPerMicron])}]
        set farthest [expr {max($farthest, $distance)}]
        puts [format "eco: buffer %s stands %.1f um from its pin" $name $distance]
    }
    puts [format "eco: %d buffers at pins, %.1f um from the pin at most" [dict size $pin_buffers] $farthest]
    check_placement -verbose

    # Nets of the changed cells lose their wires and are routed again
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [concat $bypass_nets $clock_nets] {
        dict set nets [$net getName] $net
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts $change_file [format "%-24s %s" "nets routed again" [dict size $nets]]
    close $change_file
    global_route -end_incremental
    step "legalization"

    # ---------------------------------------------------------------
    # Incremental detailed route
    # ---------------------------------------------------------------
    set_routing_layers -signal $grt(signal_layers) -clock $grt(clock_layers)
    set options [list -droute_end_iter $route(end_iteration) -output_drc $reports/${round_to}_drc.rpt -verbose 1]
    detailed_route {*}$options
    for {set round 1} {$round <= $route(antenna_rounds) && [check_antennas]} {incr round} {
        repair_antennas $grt(antenna_cell) -ratio_margin $grt(antenna_margin)
        detailed_route {*}$options
    }
    step "detailed route"
} else {
    puts $change_file [format "%-24s %s" "nets routed again" 0]
    close $change_file
}
puts [exec cat $reports/${round_to}_changes.txt]

# ---------------------------------------------------------------
# Route checks
# ---------------------------------------------------------------
check_antennas -report_file $reports/${round_to}_antennas.txt
set markers 0
if {[file exists $reports/${round_to}_drc.rpt]} {
    set handle [open $reports/${round_to}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
set antennas [check_antennas]
set summary [open $reports/${round_to}_summary.txt w]
puts $summary [format "%-24s %8d" "router markers" $markers]
puts $summary [format "%-24s %8d" "antenna violations" $antennas]
close $summary
puts [exec cat $reports/${round_to}_summary.txt]
report_design_area

write_db $build/$round_to.odb
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}
