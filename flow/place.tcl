# ---------------------------------------------------------------
# place.tcl  Placement, scan stitching and design repair
# ---------------------------------------------------------------
source flow/settings.tcl
source flow/scan_chains.tcl
set_thread_count $common(threads)

set build $common(build)
set reports $build/reports
read_db $build/pdn.odb
source flow/read_libs.tcl
set block [ord::get_db_block]
set start [clock seconds]
proc step {name} {
    puts [format "place: %-24s at %5d s" $name [expr {[clock seconds] - $::start}]]
}

# ---------------------------------------------------------------
# Constraints and parasitic estimates
# ---------------------------------------------------------------
source flow/read_constraints.tcl
set_timing_derate -early $place(derate_early) -cell_delay
set_timing_derate -late $place(derate_late) -cell_delay
set_timing_derate -early $place(derate_early) -net_delay
set_timing_derate -late $place(derate_late) -net_delay

source flow/layer_rc.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 $place(layer_adjust)
set_dont_use [concat $synth(dont_use) $place(repair_dont_use)]

# ---------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------
# Timing-driven placement keeps the cells of long lclk paths together
set options [list -density $place(density) -pad_left 1 -pad_right 1]
if {$place(timing_driven)} {
    lappend options -timing_driven
}
if {$place(routability)} {
    lappend options -routability_driven
}
global_placement {*}$options
step "global placement"

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------
stitch_chains $reports/scan_chains.txt $reports/scan_chain_order.txt
puts [exec cat $reports/scan_chains.txt]
step "scan stitching"

# ---------------------------------------------------------------
# Design repair
# ---------------------------------------------------------------
# scan_en and test_mode stay free here, so that the port gets a buffer and
# repair buffers its net, to every scan flop and to the clock muxes and reset
# logic. A net under case analysis is left alone, and func.sdc ties both to 0.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
set_case_analysis 0 [get_ports {scan_en test_mode}]
step "repair_design"

# Setup repair at the slow corner sizes the fanout trees that repair_design
# builds of weak buffers, which otherwise cost about 0.6 ns a stage
repair_timing -setup -setup_margin $place(setup_margin) \
    -repair_tns $place(repair_tns) -max_passes $place(repair_passes)
step "repair_timing"

# Setup repair strings rebuffer cells in series on paths that it then fails
# to close. Every rebuffer cell that drives a single pin of another one, or is
# driven by one through a two-pin net, is removed, and repair runs again
# without buffering. remove_buffers strips every buffer of the design when
# its list is empty, so it is called only with names.
set chained {}
foreach inst [get_cells -quiet rebuffer*] {
    set name [get_full_name $inst]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]
    set input_pins [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/A]]]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == output"]
    if {[llength $loads] == 1 && [string match rebuffer* [get_full_name [get_cells -of_objects $loads]]]} {
        lappend chained $name
    } elseif {[llength $input_pins] == 2 && [llength $driver] == 1
              && [string match rebuffer* [get_full_name [get_cells -of_objects $driver]]]} {
        lappend chained $name
    }
}
puts "place: removing [llength $chained] of [llength [get_cells -quiet rebuffer*]] rebuffer cells, those in chains"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -skip_buffering -setup_margin $place(setup_margin) \
    -repair_tns $place(repair_tns) -max_passes $place(repair_passes)
step "rebuffer chains"
global_connect

# ---------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
step "detailed placement"

# Legalization moves the cells that repair has sized up out of crowded rows
# and costs about 0.6 ns on the worst lclk paths, so sizing runs once more
# on the legal placement
estimate_parasitics -placement
repair_timing -setup -skip_buffering -setup_margin $place(setup_margin) \
    -repair_tns $place(repair_tns) -max_passes $place(repair_passes)
detailed_placement
optimize_mirroring
check_placement -verbose
step "repair after legalization"

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------
estimate_parasitics -placement
tee -file $reports/place_area.txt {report_design_area}
report_tns > $reports/place_timing.txt
report_wns >> $reports/place_timing.txt
set summary [open $reports/place_summary.txt w]
puts $summary [format "%-6s %10s  %s" clock "WNS (ns)" "worst endpoint"]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -path_delay max -sort_by_slack -group_path_count 1]
    if {[llength $paths] > 0} {
        set path [lindex $paths 0]
        puts $summary [format "%-6s %10.3f  %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    report_checks -path_delay max -path_group $name -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/place_$name.txt
}
close $summary
puts [exec cat $reports/place_summary.txt]
report_clock_min_period > $reports/place_min_period.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_db $build/place.odb
write_verilog $build/place.v
