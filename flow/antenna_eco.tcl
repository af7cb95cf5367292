# ---------------------------------------------------------------
# antenna_eco.tcl  Gate sizing for antenna violations left after the ECO
# ---------------------------------------------------------------
# The router repairs antennas with diodes that detailed placement puts on
# free sites, and where none is free near the gate, each round's diode
# lands too far from the gate to protect its wire. Such a gate, still over
# the ratio after the ECO stage's rounds, is sized up here instead: the
# ratio is the metal area over the gate area, so the smallest stronger
# cell of the same function whose input gate area brings the worst ratio of
# the pin 10% under its limit replaces it. Only the sized cells move; their
# nets are routed again.
source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $common(threads)

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : $common(build)}]
set reports $build/reports
read_db $build/eco.odb
source flow/read_libs.tcl
set block [ord::get_db_block]

# Gate pins over a ratio, each with the largest factor of its ratio over
# the limit, from check_antennas' report. A report line that the parser
# does not know stops the stage.
proc violating_gates {report} {
    set nets [check_antennas -report_file $report]
    set gates [dict create]
    set pin ""
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*$} $line] || [regexp {^\s*Layer:} $line] || [regexp {^Net:} $line]} {
            continue
        }
        if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
            continue
        }
        if {[regexp {^\s*(Partial|Cumulative) (side )?area ratio:\s+([\d.]+)} $line -> kind side ratio]} {
            continue
        }
        if {[regexp {^\s*Required ratio:\s+([\d.]+)\s+\([^)]*\)\s*(\(VIOLATED\))?\s*$} $line -> limit violated]} {
            if {$violated ne ""} {
                if {$pin eq "" || $limit <= 0} {
                    error "antenna_eco: a violation without a pin or a limit in $report"
                }
                set factor [expr {$ratio / $limit}]
                if {![dict exists $gates $pin] || [dict get $gates $pin] < $factor} {
                    dict set gates $pin $factor
                }
            }
            continue
        }
        error "antenna_eco: unread line in $report: $line"
    }
    close $handle
    if {($nets > 0) != ([dict size $gates] > 0)} {
        error "antenna_eco: check_antennas counts $nets nets over a ratio, and $report gives [dict size $gates] gate pins"
    }
    return $gates
}

# Input gate area of a master's pin, from the cell LEF's antenna model
set lef_handle [open $common(stdcell_dir)/lef/sg13g2_stdcell.lef]
set lef_lines [split [read $lef_handle] \n]
close $lef_handle
proc gate_area {master_name pin_name} {
    set in_macro 0
    set in_pin 0
    set area 0.0
    set found 0
    foreach line $::lef_lines {
        if {[regexp "^MACRO $master_name\\s*$" $line]} {
            set in_macro 1
        } elseif {$in_macro && [regexp "^END $master_name\\s*$" $line]} {
            break
        } elseif {$in_macro && [regexp "^\\s*PIN $pin_name\\s*$" $line]} {
            set in_pin 1
        } elseif {$in_pin && [regexp "^\\s*END $pin_name\\s*$" $line]} {
            set in_pin 0
        } elseif {$in_pin && [regexp {ANTENNAGATEAREA\s+([\d.]+)} $line -> value]} {
            set area [expr {$area + $value}]
            set found 1
        }
    }
    if {!$found} {
        error "antenna_eco: no gate area for $master_name/$pin_name in the cell LEF"
    }
    return $area
}

set gates [violating_gates $reports/antenna_eco_before.txt]
puts "antenna_eco: [dict size $gates] gate pins over a ratio"
set changed {}
dict for {pin factor} $gates {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
        error "antenna_eco: cannot split pin $pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "antenna_eco: no instance $inst_name"
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_(\d+)$} $master -> base drive]} {
        error "antenna_eco: $master of $inst_name has no drive strength to size"
    }
    set area [gate_area $master $pin_name]
    set chosen ""
    foreach size {2 4 8 16} {
        set twin ${base}_$size
        if {$size <= $drive || [[ord::get_db] findMaster $twin] eq "NULL" || $twin in $synth(dont_use)} {
            continue
        }
        if {[gate_area $twin $pin_name] >= $area * $factor / 0.9} {
            set chosen $twin
            break
        }
    }
    if {$chosen eq ""} {
        error "antenna_eco: no twin of $master brings $pin (ratio [format %.2f $factor] times the limit) under it"
    }
    puts [format "antenna_eco: sizes %s from %s to %s (ratio %.2f times the limit, gate area %.4f -> %.4f um2)" \
        $inst_name $master $chosen $factor $area [gate_area $chosen $pin_name]]
    replace_cell $inst_name $chosen
    lappend changed $inst
}

if {[llength $changed] > 0} {
    global_route -start_incremental
    foreach inst [$block getInsts] {
        if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    # A sized cell may be locked or fixed (an ECO round without changes
    # leaves every cell locked), and the legalizer leaves such a cell where
    # it is even when its wider master overhangs the row (run full21:
    # output32281 at the east edge, DPL-0033). It is legalized like the
    # others, and a FIRM one is fixed again after.
    set fixed {}
    foreach inst $changed {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            lappend fixed [list $inst FIRM]
        }
        $inst setPlacementStatus PLACED
    }
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach entry $fixed {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    check_placement -verbose
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set_routing_layers -signal $grt(signal_layers) -clock $grt(clock_layers)
    detailed_route -droute_end_iter $route(end_iteration) -output_drc $reports/antenna_eco_drc.rpt -verbose 1
    puts "antenna_eco: [dict size $nets] nets routed again"
}

set left [dict size [violating_gates $reports/antenna_eco_after.txt]]
set markers 0
if {[file exists $reports/antenna_eco_drc.rpt]} {
    set handle [open $reports/antenna_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
set summary [open $reports/antenna_eco_summary.txt w]
puts $summary [format "%-24s %8d" "gates sized" [llength $changed]]
puts $summary [format "%-24s %8d" "router markers" $markers]
puts $summary [format "%-24s %8d" "antenna violations" $left]
close $summary
puts [exec cat $reports/antenna_eco_summary.txt]
write_db $build/antenna_eco.odb
if {![design_is_routed]} {
    error "antenna_eco: unrouted nets remain"
}
