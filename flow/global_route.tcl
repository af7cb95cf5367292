# ---------------------------------------------------------------
# global_route.tcl  Global route, timing repair and antennas
# ---------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $common(threads)

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : $common(build)}]
set reports $build/reports
read_db $build/cts.odb
set corner_names {slow fast}
source flow/read_corners.tcl
set fitted_estimates 1
source flow/layer_rc.tcl
set block [ord::get_db_block]
set start [clock seconds]
proc step {name} {
    puts [format "grt: %-28s at %5d s" $name [expr {[clock seconds] - $::start}]]
}

set ::clock_tree_built 1
source flow/read_constraints.tcl
set_dont_use [concat $synth(dont_use) $place(repair_dont_use)]

# ---------------------------------------------------------------
# Diodes at the SRAM inputs
# ---------------------------------------------------------------
# Placed before the first route, so that every route already joins them
# (flow/macro_diodes.tcl gives the reason)
source flow/macro_diodes.tcl
set macro_diodes [place_macro_diodes $grt(antenna_cell) $floorplan(halo)]
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
puts "macro diodes $macro_diodes"
step "macro diodes"

# ---------------------------------------------------------------
# Global route
# ---------------------------------------------------------------
# Metal2 and Metal3 carry most pin access, so they are held back more
# than the upper layers, but only lightly. Adjustments of 0.65, 0.5 and
# 0.15 still overflowed after 15 extra rounds on this floorplan. Clock nets
# keep to Metal4 and Metal5, which the clock estimate assumes.
set_routing_layers -signal $grt(signal_layers) -clock $grt(clock_layers)
foreach {layer adjustment} $grt(layer_adjust) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow is read from the router's congestion table, whose last column
# on the Total row is the overflow count. An incremental route prints no
# table, and then only the congestion report, which the router writes
# when congestion is left, tells.
proc routed {arguments report} {
    file delete -force $report
    tee -variable log [list global_route {*}$arguments -congestion_report_file $report]
    if {[regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow]} {
        return $overflow
    }
    return [expr {[file exists $report] && [file size $report] > 0 ? 1 : 0}]
}
set overflow [routed [list -congestion_iterations $grt(congestion_rounds) -allow_congestion -verbose] \
    $reports/grt_congestion.rpt]
puts "global route overflow $overflow"
step "global_route"

# Repair on a congested route costs most of an hour and settles nothing,
# so the stage stops here and keeps the result for diagnosis
if {$overflow > 0} {
    write_db $build/grt_congested.odb
    error "grt: $overflow overflow after global route, see $reports/grt_congestion.rpt"
}

# ---------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------
# scan_en is freed during design repair so that its net to every scan flop
# is buffered too, as in placement
proc repair_electrical {} {
    estimate_parasitics -global_routing
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::grt(slew_margin) -cap_margin $::grt(cap_margin)
    set_case_analysis 0 [get_ports scan_en]
}

set_placement_padding -global -left 1 -right 1
repair_electrical
global_route -start_incremental
detailed_placement
set overflow [routed -end_incremental $reports/grt_congestion_design.rpt]
step "repair_design"

# Setup repair only sizes, swaps and clones, as after the tree
estimate_parasitics -global_routing
repair_timing -setup -max_passes $grt(setup_passes) -skip_buffering -skip_buffer_removal
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
# Crossings between cclk and lclk carry no hold check in func, but tclk
# clocks both sides in shift and capture, where run full4 missed hold by up
# to 0.061 ns on 20 of them. For this repair alone they are held to a
# minimum delay of zero with their clock latencies, which times them as
# one clock would, and the hold exceptions of func.sdc are set again after.
foreach {from to} {cclk lclk lclk cclk} {
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    set_min_delay 0.0 -from [get_clocks $from] -to [get_clocks $to]
}
if {[catch {repair_timing -hold -hold_margin $grt(hold_margin) -max_buffer_percent $cts(max_buffer_percent)} message]} {
    puts "WARNING: hold repair stopped: $message"
}
foreach {from to} {cclk lclk lclk cclk} {
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
set hold_file [open $reports/hold_cells_grt.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $hold_file [$inst getName]
    }
}
close $hold_file
global_route -start_incremental
detailed_placement
set overflow [routed -end_incremental $reports/grt_congestion_timing.rpt]
step "repair_timing"

# Sizing and hold buffers load some nets again, so design repair runs once
# more on the repaired route
repair_electrical
global_route -start_incremental
set rejoined_diodes [rejoin_macro_diodes]
puts "macro diodes joined to their pins' nets again $rejoined_diodes"
detailed_placement
set overflow [routed -end_incremental $reports/grt_congestion_final.rpt]
step "repair_design again"

# ---------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------
repair_antennas $grt(antenna_cell) -iterations $grt(antenna_rounds) -ratio_margin $grt(antenna_margin)
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.txt
step "repair_antennas"

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
estimate_parasitics -global_routing
set summary [open $reports/grt_summary.txt w]
puts $summary [format "overflow %d" $overflow]
puts $summary [format "macro diodes %d" $macro_diodes]
puts $summary [format "macro diodes joined again %d" $rejoined_diodes]
foreach corner_name $corner_names {
    foreach {side check} {max setup min hold} {
        set paths [find_timing_paths -scenes $corner_name -path_delay $side -group_path_count 1 -sort_by_slack]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        puts $summary [format "%-5s %-6s worst slack %8.3f ns" $corner_name $check $slack]
    }
}
close $summary
puts [exec cat $reports/grt_summary.txt]
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
report_design_area

if {$overflow > 0} {
    write_db $build/grt_congested.odb
    error "grt: $overflow overflow after repair, see the congestion reports"
}
write_db $build/grt.odb
