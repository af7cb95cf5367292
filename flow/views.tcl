# ---------------------------------------------------------------
# views.tcl  Hand-off views of the routed block
# ---------------------------------------------------------------
# One session for each corner and part, because with several corners loaded
# the fast timing model gets the slow clock-to-output times. Part min runs
# after part model of its corner and reads its parasitics.
source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : $common(threads)}]

set design $common(design)
set build $common(build)
set views $build/views
set reports $build/reports
set corner_name $::env(VIEW_CORNER)
set part $::env(VIEW_PART)
file mkdir $views $reports

# ---------------------------------------------------------------
# Extraction corners
# ---------------------------------------------------------------
# Sign-off scales the kit's extraction by 1.12 in capacitance for maximum RC
# and by 0.88 for minimum RC, so the views do the same.
# corner  RC    capacitance
set extraction(slow) {max 1.12}
set extraction(typ)  {nom 1.00}
set extraction(fast) {min 0.88}
lassign $extraction($corner_name) rc_name cap_scale
set spef $views/${design}_rc$rc_name.spef

# ---------------------------------------------------------------
# Ports compared between timing model and STA
# ---------------------------------------------------------------
# interface    inputs                                         outputs
set compared_ports {
    PIPE       {pipe_rx_data[0] pipe_rx_data[127] pipe_rx_valid[0] pipe_phy_link_up}
               {pipe_tx_data[0] pipe_tx_data[127] pipe_tx_datak[0] pipe_retrain}
    stream     {tl_tx_data[0] tl_tx_valid tl_rx_ready tl_fc_valid}
               {tl_tx_ready tl_rx_data[0] tl_rx_valid tl_dl_up}
    AHB-Lite   {ahb_hsel ahb_haddr[0] ahb_hwdata[0] ahb_hready}
               {ahb_hrdata[0] ahb_hreadyout}
    sample     {sample_in[0] sample_in[271]}
               {sample_out[0] sample_out[271]}
    test       {scan_in[0] scan_in[7] scan_en test_mode}
               {scan_out[0] scan_out[7]}
}
# Load of environment.sdc, at which the model's output tables are read
set output_load 0.020

# Worst setup and hold at an input, counted from the clock edge at its clock
# port, and the latest and earliest clock-to-output at an output, in ns
proc port_figures {port direction} {
    set figures {}
    foreach side {max min} {
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        set worst ""
        foreach end [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1] {
            set points [get_property $end points]
            if {$direction eq "input"} {
                set clock [get_property $end endpoint_clock]
                set port_arrival [get_property [lindex $points 0] arrival]
                set slack [get_property $end slack]
                set value [expr {$side eq "max" ? [get_property $clock period] - $slack - $port_arrival : $port_arrival - $slack}]
                set register [get_property [lindex $points end] pin]
            } else {
                set clock [get_property $end startpoint_clock]
                set value [get_property [lindex $points end] arrival]
                set register [get_property [lindex $points 0] pin]
            }
            set delay_cells 0
            foreach point $points {
                set pin [get_property $point pin]
                if {[string match sg13g2_dlygate* [get_property [$pin instance] ref_name]] && [get_property $pin direction] eq "output"} {
                    incr delay_cells
                }
            }
            if {$worst eq "" || ($side eq "max" ? $value > [lindex $worst 0] : ($direction eq "input" ? $value > [lindex $worst 0] : $value < [lindex $worst 0]))} {
                set instance [$register instance]
                set worst [list $value [get_name $clock] [get_full_name $instance] [get_property $instance ref_name] $delay_cells]
            }
        }
        lappend figures $side $worst
    }
    return $figures
}

proc write_port_figures {file label} {
    set handle [open $file a]
    foreach {interface inputs outputs} $::compared_ports {
        foreach port $inputs {
            puts $handle [list $label $interface $port input {*}[port_figures $port input]]
        }
        foreach port $outputs {
            puts $handle [list $label $interface $port output {*}[port_figures $port output]]
        }
    }
    close $handle
}

# Setup and hold of a port in a written model, and its latest and earliest
# clock-to-output at the output load plus the pin's own capacitance, as the
# chip counts it. Setup, hold and latest are the worst of rise and fall.
proc model_figures {text port} {
    set start [string first "pin(\"$port\")" $text]
    set block [string range $text $start [string first "pin(" $text [expr {$start + 5}]]]
    set figures [dict create setup {} hold {} latest {} earliest {}]
    regexp {capacitance : ([0-9.]+);} $block -> pin_capacitance
    set load [expr {$::output_load + $pin_capacitance}]
    foreach timing [lrange [split [string map {timing() \x01} $block] \x01] 1 end] {
        regexp {related_pin : "([^"]+)"} $timing -> clock
        regexp {timing_type : (\w+)} $timing -> type
        set values {}
        foreach {-> value} [regexp -all -inline {_constraint\(scalar\) \{\s*values\("([^"]+)"\)} $timing] {
            lappend values $value
        }
        foreach {-> axis table} [regexp -all -inline {cell_(?:rise|fall)\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)} $timing] {
            set axis [split [string map {" " ""} $axis] ,]
            set table [split [string map {" " ""} $table] ,]
            for {set i 1} {$i < [llength $axis] - 1 && [lindex $axis $i] < $load} {incr i} {}
            set x0 [lindex $axis [expr {$i - 1}]]
            set x1 [lindex $axis $i]
            set y0 [lindex $table [expr {$i - 1}]]
            set y1 [lindex $table $i]
            lappend values [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
        }
        if {[llength $values] == 0} {
            continue
        }
        set worst [list [tcl::mathfunc::max {*}$values] $clock]
        switch $type {
            setup_rising {dict set figures setup $worst}
            hold_rising  {dict set figures hold $worst}
            rising_edge  {
                dict set figures latest $worst
                dict set figures earliest [list [tcl::mathfunc::min {*}$values] $clock]
            }
        }
    }
    return $figures
}

# Setup and hold values of a written model, as indices into its text, by
# pin, clock, check and edge
proc check_values {text} {
    set group {related_pin : "([^"]+)";\s*timing_type : ((?:setup|hold)_rising);((?:\s*(?:rise|fall)_constraint\(scalar\) \{\s*values\("[^"]+"\);\s*\})+)}
    set values [dict create]
    foreach start [regexp -all -indices -inline {pin\("[^"]+"\)} $text] {
        lassign $start from to
        set pin [string range $text [expr {$from + 5}] [expr {$to - 2}]]
        set end [string first "pin(" $text [expr {$to + 1}]]
        set block [string range $text $to [expr {$end < 0 ? "end" : $end - 1}]]
        foreach {whole clock type constraints} [regexp -all -indices -inline $group $block] {
            set part [string range $block {*}$constraints]
            foreach {whole edge value} [regexp -all -indices -inline {(rise|fall)_constraint\(scalar\) \{\s*values\("([^"]+)"\)} $part] {
                set offset [expr {$to + [lindex $constraints 0]}]
                dict set values [list $pin [string range $block {*}$clock] [string range $block {*}$type] [string range $part {*}$edge]] \
                    [lmap index $value {expr {$index + $offset}}]
            }
        }
    }
    return $values
}

# Timing groups of each pin in a fixed order, by related pin, type and text.
# write_timing_model lists the groups of a pin with two clocks in an order
# that changes from session to session, which the rebuilt check reads as a
# difference.
proc sort_timing_groups {text} {
    set lines {}
    set groups {}
    set group {}
    set depth 0
    foreach line [split $text \n] {
        if {[llength $group] == 0 && [regexp {^\s*timing\(\) \{\s*$} $line]} {
            set group [list $line]
            set depth 1
            continue
        }
        if {[llength $group]} {
            lappend group $line
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth == 0} {
                set related ""
                set type ""
                regexp {related_pin : "([^"]+)"} [join $group \n] -> related
                regexp {timing_type : ([a-z_]+)} [join $group \n] -> type
                lappend groups [list "$related $type" [join $group \n]]
                set group {}
            }
            continue
        }
        foreach entry [lsort -index 0 [lsort -index 1 $groups]] {
            lappend lines [lindex $entry 1]
        }
        set groups {}
        lappend lines $line
    }
    if {[llength $group] || [llength $groups]} {
        error "views: a timing group of the model does not close"
    }
    return [join $lines \n]
}

# ---------------------------------------------------------------
# Database, Liberty and parasitics
# ---------------------------------------------------------------
read_db $build/final.odb
set corner_names [list $corner_name]
if {$part eq "min"} {
    # write_timing_model takes every clock-to-output from the late analysis,
    # which loads each cell pin with the top of its capacitance range. A
    # run-time copy of the cell Liberty with every range at its least value
    # makes the late analysis give the earliest arcs.
    lassign $corner($corner_name) cell_corner sram_corner
    set handle [open $common(stdcell_dir)/lib/sg13g2_stdcell_$cell_corner.lib]
    set text [read $handle]
    close $handle
    set ranges [regsub -all {(capacitance_range\s*\(\s*)([-+0-9.eE]+)\s*,\s*[-+0-9.eE]+\s*\)} $text {\1\2, \2)} text]
    if {$ranges == 0} {
        error "views: no capacitance range in the $cell_corner cell Liberty"
    }
    set least_lib $build/views_min/sg13g2_stdcell_${cell_corner}_least.lib
    file mkdir [file dirname $least_lib]
    set handle [open $least_lib w]
    puts -nonewline $handle $text
    close $handle
    puts "views: $ranges capacitance ranges set to their least value in $least_lib"
    define_corners $corner_name
    read_liberty -corner $corner_name $least_lib
    foreach master $common(sram_masters) {
        read_liberty -corner $corner_name $common(sram_dir)/lib/${master}_$sram_corner.lib
    }
    if {![file exists $spef]} {
        error "views: no $spef, which part model of the $corner_name corner writes"
    }
} else {
    source flow/read_corners.tcl
}

if {$part eq "model"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    adjust_rc -res_factor 1.0 -cc_factor $cap_scale -gndc_factor $cap_scale
    write_spef $spef
}
read_spef $spef

# The timing model is written without the driving cell, which write_timing_model
# would otherwise count into every arc. The SDC views and the STA figures keep it.
set ::clock_tree_built 1
set ::timing_model [expr {$part in {model min}}]
set mode [expr {$part in {model min} ? "func" : $part}]
read_sdc constraints/$mode.sdc

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------
# Written straight after reading, because the port comparison below takes
# the derates and uncertainties off in this same session
if {$part in {func shift capture} && $corner_name eq "slow"} {
    set constraints $views/${design}_$mode.sdc
    write_sdc -no_timestamp $constraints.raw
    set handle [open $constraints.raw]
    set text [read $handle]
    close $handle
    file delete $constraints.raw
    set handle [open $constraints w]
    puts $handle "# [file tail $constraints]  Constraints of $design, mode $mode"
    puts $handle "# Generated by flow/views.tcl (make views) from constraints/$mode.sdc on the"
    puts $handle "# routed database, where each exception gives its reason; do not edit"
    puts -nonewline $handle $text
    close $handle
}

# ---------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------
if {$part in {model min}} {
    # The SDC's output load stays in the port nets' reduced parasitics until
    # the SPEF is read again, and the model would then count it into every
    # clock-to-output table on top of the chip's own load.
    set_load 0.0 [all_outputs]
    read_spef $spef

    set name ${design}_$corner_name[expr {$part eq "min" ? "_min" : ""}]
    set library $views/$name.lib
    write_timing_model -scene $corner_name -library_name $name $library.raw
    set handle [open $library.raw]
    set text [sort_timing_groups [read $handle]]
    close $handle
    file delete $library.raw

    # The least capacitances also shorten the clock to the registers behind
    # the inputs and made the hold values up to 0.046 ns too small, so every
    # setup and hold value comes from the model of this corner
    if {$part eq "min"} {
        set handle [open $views/${design}_$corner_name.lib]
        set latest_text [read $handle]
        close $handle
        set latest [check_values $latest_text]
        set earliest [check_values $text]
        if {[lsort [dict keys $earliest]] ne [lsort [dict keys $latest]]} {
            error "views: the earliest-arc model and ${design}_$corner_name.lib differ in their setup and hold arcs"
        }
        set edits {}
        dict for {key spot} $earliest {
            lappend edits [list {*}$spot [string range $latest_text {*}[dict get $latest $key]]]
        }
        foreach edit [lsort -integer -decreasing -index 0 $edits] {
            lassign $edit from to value
            set text [string replace $text $from $to $value]
        }
        puts "views: [llength $edits] setup and hold values taken from ${design}_$corner_name.lib"
    }

    set handle [open $library w]
    if {$part eq "min"} {
        puts $handle "/* [file tail $library]  Earliest arcs of $design, $corner_name corner, mode func, for hold */"
    } else {
        puts $handle "/* [file tail $library]  Timing model of $design, $corner_name corner, mode func */"
    }
    puts $handle "/* Generated by flow/views.tcl (make views) from the routed database; do not edit */"
    puts -nonewline $handle $text
    close $handle

    set figures $reports/views_model_$corner_name[expr {$part eq "min" ? "_min" : ""}].txt
    set handle [open $figures w]
    foreach {interface inputs outputs} $compared_ports {
        foreach port [concat $inputs $outputs] {
            set found [model_figures $text $port]
            set output [dict get $found [expr {$part eq "min" ? "earliest" : "latest"}]]
            puts $handle [list $part $interface $port [dict get $found setup] [dict get $found hold] $output]
        }
    }
    close $handle
}

if {$part eq "model"} {
    # The same figures from STA under the model's conditions: the output
    # load again, but no derates, no uncertainty and no driving cell
    source constraints/environment.sdc
    read_spef $spef
    set_timing_derate -early -cell_delay 1.0
    set_timing_derate -late  -cell_delay 1.0
    set_timing_derate -early -net_delay  1.0
    set_timing_derate -late  -net_delay  1.0
    set_clock_uncertainty -setup 0.0 [all_clocks]
    set_clock_uncertainty -hold  0.0 [all_clocks]
    write_port_figures $figures bare
}

# ---------------------------------------------------------------
# Port figures under the sign-off constraints
# ---------------------------------------------------------------
# Full constraints first, then without derates, then also without
# uncertainty, so that the report can split each difference to the model.
if {$part eq "func"} {
    set figures $reports/views_sta_$corner_name.txt
    file delete $figures
    write_port_figures $figures signoff
    set_timing_derate -early -cell_delay 1.0
    set_timing_derate -late  -cell_delay 1.0
    set_timing_derate -early -net_delay  1.0
    set_timing_derate -late  -net_delay  1.0
    write_port_figures $figures underated
    set_clock_uncertainty -setup 0.0 [all_clocks]
    set_clock_uncertainty -hold  0.0 [all_clocks]
    write_port_figures $figures driven

    # Model against STA, with the difference split into derates, uncertainty,
    # the driving cell and the rest
    set earliest $reports/views_model_${corner_name}_min.txt
    set lines {}
    foreach file [list $reports/views_model_$corner_name.txt $figures {*}[expr {[file exists $earliest] ? $earliest : ""}]] {
        set handle [open $file]
        lappend lines {*}[split [string trim [read $handle]] \n]
        close $handle
    }
    foreach line $lines {
        set label [lindex $line 0]
        set port [lindex $line 2]
        if {$label eq "model"} {
            lassign $line label interface port setup hold output
            set model($port,setup) $setup
            set model($port,hold) $hold
            set model($port,max) $output
            set model($port,min) $output
            set interface_of($port) $interface
        } elseif {$label eq "min"} {
            lassign $line label interface port setup hold output
            set model($port,min) $output
        } else {
            lassign $line label interface port direction - max - min
            set direction_of($port) $direction
            if {$direction eq "input"} {
                set sta($label,$port,setup) $max
                set sta($label,$port,hold) $min
            } else {
                set sta($label,$port,max) $max
                set sta($label,$port,min) $min
            }
        }
    }
    set handle [open $reports/views_ports_$corner_name.txt w]
    puts $handle "Timing model against STA with extracted parasitics, $corner_name corner, rc$rc_name, mode func (ns)"
    puts $handle "setup and hold from the clock edge at the clock port; model clk-to-out at [expr {$output_load * 1000}] fF plus the pin capacitance"
    if {[file exists $earliest]} {
        puts $handle "difference = derates + uncertainty + driving cell + rest; clk-to-out min from the earliest-arc model ${design}_${corner_name}_min.lib"
    } else {
        puts $handle "difference = derates + uncertainty + driving cell + rest; model has one clock-to-output table for max and min"
    }
    puts $handle ""
    puts $handle [format "%-9s %-18s %-5s %-11s %8s %8s %8s %8s %8s %8s %8s  %s" \
        interface port clock figure model STA difference derates uncert driver rest "register, delay cells"]
    foreach {interface inputs outputs} $compared_ports {
        foreach port [concat $inputs $outputs] {
            set figures_of_port [expr {$port in $inputs ? {setup hold} : {max min}}]
            foreach figure $figures_of_port {
                set name [dict get {setup setup hold hold max clk-to-out min "clk-to-out min"} $figure]
                lassign $sta(signoff,$port,$figure) signoff clock register cell delay_cells
                lassign $model($port,$figure) model_value model_clock
                if {$signoff eq "" && $model_value eq ""} {
                    puts $handle [format "%-9s %-18s %-5s %-11s %8s %8s" $interface $port - $name none none]
                    continue
                }
                if {$signoff eq "" || $model_value eq ""} {
                    puts $handle [format "%-9s %-18s %-5s %-11s %8s %8s" $interface $port $clock$model_clock $name \
                        [expr {$model_value eq "" ? "none" : [format %.3f $model_value]}] \
                        [expr {$signoff eq "" ? "none" : [format %.3f $signoff]}]]
                    continue
                }
                set underated [lindex $sta(underated,$port,$figure) 0]
                set driven [lindex $sta(driven,$port,$figure) 0]
                set bare [lindex $sta(bare,$port,$figure) 0]
                puts $handle [format "%-9s %-18s %-5s %-11s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s %s, %d" \
                    $interface $port $clock $name $model_value $signoff [expr {$signoff - $model_value}] \
                    [expr {$signoff - $underated}] [expr {$underated - $driven}] [expr {$driven - $bare}] \
                    [expr {$bare - $model_value}] $register $cell $delay_cells]
            }
        }
    }
    close $handle
}

# ---------------------------------------------------------------
# Abstract, netlist, GDS and pin order
# ---------------------------------------------------------------
if {$part eq "model" && $corner_name eq "slow"} {
    set abstract $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $abstract.raw
    set handle [open $abstract.raw]
    set text [read $handle]
    close $handle
    file delete $abstract.raw
    set handle [open $abstract w]
    puts $handle "# [file tail $abstract]  Abstract of $design"
    puts $handle "# Generated by flow/views.tcl (make views) from the routed database; do not edit"
    puts -nonewline $handle $text
    close $handle

    write_verilog -remove_cells $route(fill_cells) $views/$design.v
    file copy -force $build/final.gds $views/$design.gds

    source flow/pin_list.tcl
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set pin_order $views/${design}_pins.txt
    set handle [open $pin_order w]
    puts $handle "# [file tail $pin_order]  Pin order of $design by edge"
    puts $handle "# Generated by flow/views.tcl (make views) from the routed database; do not edit"
    puts $handle [format "# die %.3f x %.3f um, origin at the lower left corner; position is the pin centre in um" \
        [expr {[$die dx] / $unit}] [expr {[$die dy] / $unit}]]
    puts $handle [format "# %-22s %-6s %10s %-10s %6s" pin edge position layer width]
    puts $handle [join [pin_lines] \n]
    close $handle
}
