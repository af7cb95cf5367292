# ---------------------------------------------------------------
# check.tcl  Floorplan and scan rules on the placed design
# ---------------------------------------------------------------
# Run from the repository root:
#   openroad -no_splash -exit tests/floorplan/check.tcl
# PLACED_ODB names another database, for example a damaged copy.
source flow/settings.tcl
if {[file exists flow/backend_settings.tcl]} {
    source flow/backend_settings.tcl
}

set build $common(build)
set odb   [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build/place.odb"}]
set passed 0
set failed 0

proc rule {name ok detail} {
    if {$ok} {
        incr ::passed
        puts [format "PASS  %-24s %s" $name $detail]
    } else {
        incr ::failed
        puts [format "FAIL  %-24s %s" $name $detail]
    }
}

proc finish {} {
    puts "floorplan: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0 || $::passed == 0}]
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc some {names} {
    set count [llength $names]
    set shown [join [lrange $names 0 2] ", "]
    return [expr {$count > 3 ? "$shown and [expr {$count - 3}] more" : $shown}]
}

if {![file exists $odb]} {
    rule database 0 "$odb does not exist"
    finish
}
read_db $odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area   [expr {$core_width * $core_height}]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ---------------------------------------------------------------
# Outline, utilization and shape
# ---------------------------------------------------------------
# The die and core of release 1.0 belong to the chip, in um, lower left and
# upper right corner. The settings and the database must both give them.
set outline(die)  {0.00  0.00  2135.52 1432.62}
set outline(core) {10.08 11.34 2125.44 1421.28}
foreach part {die core} {
    set box [expr {$part eq "die" ? $die : $core}]
    set found [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set same 1
    foreach value $found setting $floorplan($part) wanted $outline($part) {
        if {abs($value - $wanted) > 0.0005 || abs($setting - $wanted) > 0.0005} {
            set same 0
        }
    }
    set shown [lmap values [list $found $floorplan($part)] {join [lmap value $values {format %.2f $value}]}]
    rule outline_$part $same [format "%s %s um in the database, %s in the settings, planned %s" \
        $part {*}$shown [join $outline($part)]]
}

# The starting utilization is taken from the synthesized cell area without
# the ABC buffers, as the floorplan stage reads it, over this core. The band
# is 50 to 54% around the planned 52%.
set start_low  0.50
set start_high 0.54

set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set synth_area {}
set synth_report [file dirname $odb]/reports/synth_area.txt
if {[file exists $synth_report]} {
    set file [open $synth_report]
    regexp -line {^\s+without buffers \(um2\)\s+([\d.]+)} [read $file] - synth_area
    close $file
}
if {$synth_area eq ""} {
    rule utilization_start 0 "no cell area without buffers in $synth_report"
} else {
    set start [expr {($synth_area + $macro_area) / $core_area}]
    rule utilization_start [expr {$start >= $start_low && $start <= $start_high}] \
        [format "%.1f%% at the start (band %.0f to %.0f%%)" [expr {100 * $start}] [expr {100 * $start_low}] [expr {100 * $start_high}]]
}
puts [format "      %-24s %.1f%% with scan and placement buffers" "" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

set aspect [expr {$core_width / $core_height}]
rule aspect [expr {$aspect >= 1.4 && $aspect <= 1.6}] \
    [format "core %.1f x %.1f um, %.2f:1 (about 3:2)" $core_width $core_height $aspect]

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
# slot            row     part   orient
set macro_plan {
    u_stage0        north   west   R0
    u_stage1        north   east   R0
    u_stage2        upper   west   MX
    u_stage3        upper   east   MX
    u_phase_table   lower   east   R0
    u_replay0       south   west   MX
    u_replay1       south   east   MX
}

set found_slots {}
foreach {slot row part orient} $macro_plan {
    set found {}
    foreach inst $macros {
        if {[regexp "(^|\\.)${slot}(\\.|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        rule macro/$slot 0 "[llength $found] macros match $slot"
        continue
    }
    set inst [lindex $found 0]
    set slot_inst($slot) $inst
    set slot_row($slot) $row
    set slot_part($slot) $part
    lappend found_slots $slot
    rule macro/$slot [expr {[$inst getOrient] eq $orient}] \
        "[$inst getName] [$inst getOrient], planned $orient ($row row)"
}
rule macro_count [expr {[llength $macros] == 7}] "[llength $macros] macros, planned 7"

# Rows stand north to south, with no overlap between them
set row_span {}
foreach slot $found_slots {
    set box [$slot_inst($slot) getBBox]
    dict lappend row_span $slot_row($slot) [list [um [$box yMin]] [um [$box yMax]]]
}
set order_ok 1
set previous_bottom {}
foreach row {north upper lower south} {
    if {![dict exists $row_span $row]} {
        set order_ok 0
        continue
    }
    set top    [tcl::mathfunc::max {*}[lmap span [dict get $row_span $row] {lindex $span 1}]]
    set bottom [tcl::mathfunc::min {*}[lmap span [dict get $row_span $row] {lindex $span 0}]]
    if {$previous_bottom ne "" && $top > $previous_bottom + 1e-3} {
        set order_ok 0
    }
    set previous_bottom $bottom
}
rule macro_rows $order_ok "rows north, middle upper, middle lower and south run top to bottom"

# The spine lies between the west and the east macros of every row
set west_edge $core_x0
set east_edge $core_x1
foreach slot $found_slots {
    set box [$slot_inst($slot) getBBox]
    if {$slot_part($slot) eq "west"} {
        set west_edge [expr {max($west_edge, [um [$box xMax]])}]
    } else {
        set east_edge [expr {min($east_edge, [um [$box xMin]])}]
    }
}
set spine_gap [expr {$east_edge - $west_edge}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
rule spine_free [expr {$spine_gap >= $floorplan(spine_width)}] \
    [format "no SRAM from x %.1f to %.1f um (%.1f um, spine %.0f um)" $west_edge $east_edge $spine_gap $floorplan(spine_width)]
rule spine_centre [expr {$centre_x > $west_edge && $centre_x < $east_edge}] \
    [format "core centre line at x %.1f um lies in the spine" $centre_x]

# No standard cell inside a macro or its halo
set halo $floorplan(halo)
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[um [$box xMin]] - $halo}]
    set y0 [expr {[um [$box yMin]] - $halo}]
    set x1 [expr {[um [$box xMax]] + $halo}]
    set y1 [expr {[um [$box yMax]] + $halo}]
    foreach cell $cells {
        if {![$cell isPlaced]} {
            continue
        }
        set other [$cell getBBox]
        if {[um [$other xMax]] > $x0 + 1e-3 && [um [$other xMin]] < $x1 - 1e-3 &&
            [um [$other yMax]] > $y0 + 1e-3 && [um [$other yMin]] < $y1 - 1e-3} {
            lappend intruders "[$cell getName] at [$inst getName]"
        }
    }
}
rule keep_out [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside a macro or its $halo um halo [some $intruders]"

set unplaced {}
foreach cell $cells {
    if {![$cell isPlaced]} {
        lappend unplaced [$cell getName]
    }
}
rule placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] cells unplaced [some $unplaced]"

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
# pattern           side
set pin_plan {
    pipe_*          west
    lclk            west
    lclk_rst_n      west
    tl_*            east
    ahb_*           east
    cclk            east
    cclk_rst_n      east
    sample_in*      north
    sclk            north
    sclk_rst_n      north
    sample_out*     south
    tclk            south
    test_mode       south
    scan_en         south
    scan_in*        south
    scan_out*       south
    mbist_*         south
}

set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set misplaced {}
set unplanned {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $bterm
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set pin_x($name) $x
    set pin_y($name) $y
    set distance [dict create west $x east [expr {$die_x1 - $x}] south $y north [expr {$die_y1 - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distance] 0]
    set wanted {}
    foreach {pattern planned} $pin_plan {
        if {[string match $pattern $name]} {
            set wanted $planned
            break
        }
    }
    if {$wanted eq ""} {
        lappend unplanned $name
    } elseif {$side ne $wanted} {
        lappend misplaced "$name on $side"
    }
}
rule pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their planned edge [some $misplaced]"
rule pin_plan [expr {[llength $unplanned] == 0}] "[llength $unplanned] ports with no planned edge [some $unplanned]"

# sample_out[i] leaves at the x where sample_in[i] enters
set skewed {}
for {set i 0} {$i < 272} {incr i} {
    set in "sample_in\[$i\]"
    set out "sample_out\[$i\]"
    if {![info exists pin_x($in)] || ![info exists pin_x($out)] || abs($pin_x($in) - $pin_x($out)) > 0.005} {
        lappend skewed $i
    }
}
rule sample_order [expr {[llength $skewed] == 0}] "[llength $skewed] of 272 sample bits change x [some $skewed]"

# Receive pins face the north band, transmit pins the south band
proc mean_y {pattern} {
    set values {}
    foreach name [array names ::pin_y $pattern] {
        lappend values $::pin_y($name)
    }
    return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0}]
}
rule pin_bands [expr {[mean_y pipe_rx_*] > [mean_y pipe_tx_*] && [mean_y tl_*] > [mean_y ahb_*]}] \
    "PIPE receive above transmit on the west edge, transaction stream above AHB-Lite on the east edge"

# The committed pin order may only gain lines: every pin in it keeps its
# edge, position, layer and width, in the same order
source flow/pin_list.tcl
set pin_file views/nooksack_dll_pins.txt
if {![file exists $pin_file]} {
    rule pin_order 0 "no committed pin order $pin_file"
} else {
    set file [open $pin_file]
    set committed [lsearch -all -inline -not -regexp [split [string trim [read $file]] \n] {^#}]
    close $file
    set built [pin_lines]
    set at 0
    set lost {}
    foreach line $committed {
        set found [lsearch -exact -start $at $built $line]
        if {$found < 0} {
            lappend lost [lindex $line 0]
        } else {
            set at [expr {$found + 1}]
        }
    }
    set kept_names [lmap line $committed {lindex $line 0}]
    set added [lmap line $built {expr {[lindex $line 0] in $kept_names ? [continue] : [lindex $line 0]}}]
    rule pin_order [expr {[llength $committed] > 0 && [llength $lost] == 0}] \
        "[expr {[llength $committed] - [llength $lost]}] of [llength $committed] committed pins kept, [llength $lost] moved or lost [some $lost], [llength $added] added [some $added]"
}

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------
# The functional clock of a register is found by walking its clock pin back
# through buffers and clock gates to the A0 input of its clock mux.
proc clock_of {net} {
    set path {}
    while {1} {
        if {[dict exists $::clock_cache $net]} {
            set found [dict get $::clock_cache $net]
            break
        }
        lappend path $net
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set found [[lindex $bterms 0] getName]
            break
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set found undriven
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_mux2_* $master]} {
            set pin A0
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set pin CLK
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set pin A
        } else {
            set found "$master [$inst getName]"
            break
        }
        set next [[$inst findITerm $pin] getNet]
        if {$next eq "NULL"} {
            set found "open $pin of [$inst getName]"
            break
        }
        set net $next
    }
    foreach seen $path {
        dict set ::clock_cache $seen $found
    }
    return $found
}
set clock_cache [dict create]

# Next scan flop or scan_out port after a net, through buffers and inverters
proc scan_next {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# chain  clock
set chain_plan {
    0      lclk
    1      lclk
    2      lclk
    3      lclk
    4      cclk
    5      cclk
    6      cclk
    7      sclk
}
rule chain_setting [expr {$scan(chains) eq {lclk 4 cclk 3 sclk 1} && $scan(first_in) eq {lclk 0 cclk 4 sclk 7}}] \
    "scan(chains) = $scan(chains), scan(first_in) = $scan(first_in)"

set on_chain [dict create]
for {set number 0} {$number < 8} {incr number} {
    set wanted [expr {[dict exists $chain_plan $number] ? [dict get $chain_plan $number] : "none"}]
    set bterm [$block findBTerm "scan_in\[$number\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        rule chain/$number 0 "scan_in\[$number\] is missing or unconnected"
        continue
    }
    set flops {}
    set problem {}
    set end {}
    set net [$bterm getNet]
    while {$problem eq "" && $end eq ""} {
        set next [scan_next $net]
        if {[llength $next] != 1} {
            set problem "[llength $next] successors after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in"}]"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        if {[dict exists $on_chain $item]} {
            set problem "[$item getName] is on two chains or a loop"
            break
        }
        dict set on_chain $item $number
        lappend flops $item
        set net [[$item findITerm Q] getNet]
        if {$net eq "NULL"} {
            set problem "[$item getName] has no Q net"
        }
    }
    if {$problem eq "" && $end ne "scan_out\[$number\]"} {
        set problem "ends on $end"
    }
    if {$problem eq "" && [llength $flops] == 0} {
        set problem "holds no register"
    }
    if {$problem ne ""} {
        rule chain/$number 0 $problem
        continue
    }
    set mixed {}
    foreach flop $flops {
        set clock [clock_of [[$flop findITerm CLK] getNet]]
        if {$clock ne $wanted} {
            lappend mixed "[$flop getName] ($clock)"
        }
    }
    set last [[lindex $flops end] getName]
    set ends_on_sync [string match *first_stage* $last]
    set ok [expr {[llength $mixed] == 0 && !$ends_on_sync}]
    set detail "[llength $flops] $wanted registers, last $last"
    if {[llength $mixed] > 0} {
        append detail ", [llength $mixed] of another domain [some $mixed]"
    }
    if {$ends_on_sync} {
        append detail ", which is a synchronizer first stage"
    }
    rule chain/$number $ok $detail
}

set unscanned {}
foreach inst $cells {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
        lappend unscanned [$inst getName]
    }
}
rule every_flop [expr {[llength $unscanned] == 0}] "[llength $unscanned] flip-flops on no chain [some $unscanned]"

# ---------------------------------------------------------------
# SRAM BIST clocks
# ---------------------------------------------------------------
# A port whose functional clock is lclk has its BIST clock on the same net,
# so that the Liberty's output arcs from the functional clock pin are the
# true ones in a test. Staging port A works on cclk and takes lclk on its
# own BIST clock pin.
# slot            port   BIST clock
set bist_plan {
    u_stage0        A      lclk
    u_stage0        B      shared
    u_stage1        A      lclk
    u_stage1        B      shared
    u_stage2        A      lclk
    u_stage2        B      shared
    u_stage3        A      lclk
    u_stage3        B      shared
    u_replay0       A      shared
    u_replay1       A      shared
    u_phase_table   A      shared
}
foreach {slot port plan} $bist_plan {
    if {![info exists slot_inst($slot)]} {
        rule bist_clock/$slot/$port 0 "no macro in slot $slot"
        continue
    }
    set inst $slot_inst($slot)
    set nets {}
    foreach pin [list ${port}_CLK ${port}_BIST_CLK] {
        set iterm [$inst findITerm $pin]
        lappend nets [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    lassign $nets clock_net bist_net
    if {$clock_net eq "NULL" || $bist_net eq "NULL"} {
        rule bist_clock/$slot/$port 0 "[$inst getName] ${port}_CLK or ${port}_BIST_CLK is unconnected"
        continue
    }
    set bist_clock [clock_of $bist_net]
    if {$plan eq "shared"} {
        set ok [expr {[$bist_net getId] == [$clock_net getId] && $bist_clock eq "lclk"}]
        set detail "${port}_BIST_CLK on [$bist_net getName] ($bist_clock), ${port}_CLK on [$clock_net getName]"
    } else {
        set ok [expr {$bist_clock eq "lclk" && [$bist_net getId] != [$clock_net getId]}]
        set detail "${port}_BIST_CLK on [$bist_net getName] ($bist_clock), planned an lclk net of its own"
    }
    rule bist_clock/$slot/$port $ok $detail
}

# ---------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------
# Signals and clocks stay on Metal1 to Metal5, the grid on Metal1, Metal5
# and TopMetal1, and nothing of the block lies on TopMetal2.
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set top_supply [[$tech findLayer TopMetal1] getRoutingLevel]

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
                lappend high_pins "[$bterm getName] on [$layer getName]"
            }
        }
    }
}
rule pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above Metal5 [some $high_pins]"

set stray_supply {}
foreach bterm $supply_pins {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "TopMetal1"} {
                lappend stray_supply "[$bterm getName] on [expr {$layer eq "NULL" ? "no layer" : [$layer getName]}]"
            }
        }
    }
}
rule supply_pins [expr {[llength $supply_pins] > 0 && [llength $stray_supply] == 0}] \
    "[llength $supply_pins] supply ports, [llength $stray_supply] shapes off TopMetal1 [some [lsort -unique $stray_supply]]"

set high_supply {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_supply} {
                lappend high_supply "[$net getName] on [$layer getName]"
            }
        }
    }
}
rule supply_layers [expr {[llength $high_supply] == 0}] \
    "[llength $high_supply] supply shapes above TopMetal1 [some [lsort -unique $high_supply]]"

# The flow's own routing layer settings
set settings {}
foreach script [glob -nocomplain flow/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*set_routing_layers\s+(.*)$} $line - words]} {
            lappend settings [list $script $words]
        }
    }
    close $file
}
set wrong {}
foreach setting $settings {
    lassign $setting script words
    if {[catch {subst -nocommands $words} words]} {
        lappend wrong "$script: $words"
        continue
    }
    foreach {flag range} $words {
        if {$flag in {-signal -clock} && ![regexp {^Metal[1-5]-Metal[1-5]$} $range]} {
            lappend wrong "$script $flag $range"
        }
    }
}
rule route_layers [expr {[llength $settings] > 0 && [llength $wrong] == 0}] \
    [expr {[llength $settings] == 0 ? "no set_routing_layers in flow/" : "[llength $settings] settings, [llength $wrong] reach above Metal5 [some $wrong]"}]

finish
