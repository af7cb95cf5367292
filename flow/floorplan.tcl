# ---------------------------------------------------------------
# floorplan.tcl  Outline, macro rows, spine and pins
# ---------------------------------------------------------------
source flow/settings.tcl
source flow/pin_order.tcl
set_thread_count $common(threads)

set build $common(build)
set std_dir $common(stdcell_dir)
read_lef $std_dir/lef/sg13g2_tech.lef
read_lef $std_dir/lef/sg13g2_stdcell.lef
foreach master $common(sram_masters) {
    read_lef $common(sram_dir)/lef/$master.lef
}
source flow/read_libs.tcl
read_verilog $build/synth.v
link_design $common(design)

set block [ord::get_db_block]
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}
file mkdir $build/reports
set report [open $build/reports/floorplan.txt w]
proc note {text} {
    puts $text
    puts $::report $text
}

# ---------------------------------------------------------------
# ABC buffers
# ---------------------------------------------------------------
# The delay script of synthesis buffers every large fanout. Placement and
# repair_design buffer again from real distances, so the ABC buffers go.
set buffers_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_buf_*]]
remove_buffers
set buffers_after [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_buf_*]]
note [format "%-34s %10d -> %d" "buffers removed" $buffers_before $buffers_after]

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------
set std_area 0.0
set sram_area 0.0
set std_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set std_area [expr {$std_area + $area}]
        incr std_count
    }
}
lassign $floorplan(die) die_x0 die_y0 die_x1 die_y1
lassign $floorplan(core) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area [expr {$core_width * $core_height}]

note [format "%-34s %10d" "standard cells" $std_count]
note [format "%-34s %10.0f um2" "standard-cell area" $std_area]
note [format "%-34s %10.0f um2" "SRAM area" $sram_area]
note [format "%-34s %10.2f x %.2f um" "die" $die_x1 $die_y1]
note [format "%-34s %10.2f x %.2f um at %.2f %.2f" "core" $core_width $core_height $core_x0 $core_y0]
note [format "%-34s %10.1f%%" "starting utilization" [expr {100.0 * ($std_area + $sram_area) / $core_area}]]

initialize_floorplan -site $common(site) \
    -die_area $floorplan(die) \
    -core_area $floorplan(core)

# ---------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------
# The cells' grid is 0.48 um across and 0.42 um up on every routing layer
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# ---------------------------------------------------------------
# Macro rows
# ---------------------------------------------------------------
# slot            master                            row     part
set macro_plan {
    u_stage0        RM_IHPSG13_2P_256x32_c2_bm_bist   north   west
    u_stage1        RM_IHPSG13_2P_256x32_c2_bm_bist   north   east
    u_stage2        RM_IHPSG13_2P_256x32_c2_bm_bist   upper   west
    u_stage3        RM_IHPSG13_2P_256x32_c2_bm_bist   upper   east
    u_phase_table   RM_IHPSG13_1P_256x16_c2_bm_bist   lower   east
    u_replay0       RM_IHPSG13_1P_256x64_c2_bm_bist   south   west
    u_replay1       RM_IHPSG13_1P_256x64_c2_bm_bist   south   east
}
# Pins face the logic bands: north and lower rows down, upper and south rows up
set row_orient {north R0 upper MX lower R0 south MX}

set claimed {}
foreach {slot master row part} $macro_plan {
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $master && [regexp "(^|\\.)${slot}(\\.|$)" $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $slot"
    }
    set macro($slot) [lindex $found 0]
    set width($slot) [um [[$macro($slot) getMaster] getWidth]]
    set height($slot) [um [[$macro($slot) getMaster] getHeight]]
    lappend claimed [$macro($slot) getName]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $claimed} {
        error "floorplan: macro [$inst getName] has no slot in the plan"
    }
}

set halo $floorplan(halo)
set west_width [expr {max($width(u_stage0), $width(u_stage2), $width(u_replay0))}]
set east_width [expr {max($width(u_stage1), $width(u_stage3), $width(u_phase_table), $width(u_replay1))}]
# The spine stands on the core's centre line unless the west gap would then
# fall below its minimum
set spine_x0 [expr {max($floorplan(west_gap_min) + $west_width + $halo, ($core_width - $floorplan(spine_width)) / 2.0)}]
set spine_x0 [expr {$core_x0 + [snap $spine_x0 $common(site_width)]}]
set spine_x1 [expr {$spine_x0 + $floorplan(spine_width)}]
if {$spine_x1 + $halo + $east_width > $core_x1} {
    error [format "floorplan: the macro rows need a core of %.1f um, the cell area gives %.1f um" \
        [expr {$spine_x1 + $halo + $east_width - $core_x0}] $core_width]
}

# Row heights from the east column, which holds four rows
set free_height [expr {$core_height - $height(u_stage1) - $height(u_stage3) - $height(u_phase_table) - $height(u_replay1)}]
set north_band [snap [expr {$free_height * $floorplan(north_band_share)}] $common(row_height)]
set row_y(north) [expr {$core_y0 + [snap [expr {$core_height - $height(u_stage1)}] $common(row_height)]}]
set row_y(upper) [expr {$core_y0 + [snap [expr {$row_y(north) - $core_y0 - $north_band - $height(u_stage3)}] $common(row_height)]}]
# The phase table stays one row below the staging SRAM above it, because the
# two macros' upright Metal4 supply pins would otherwise touch at the shared
# edge and short VDD to VSS
set row_y(lower) [expr {$row_y(upper) - $height(u_phase_table) - $common(row_height)}]
set row_y(south) $core_y0

note [format "%-34s %10.2f um" "free height, east column" $free_height]
note [format "%-34s %10.2f um" "north band" [expr {$row_y(north) - $row_y(upper) - $height(u_stage3)}]]
note [format "%-34s %10.2f um" "south band, east" [expr {$row_y(lower) - $row_y(south) - $height(u_replay1)}]]
note [format "%-34s %10.2f um" "south band, west" [expr {$row_y(upper) - $row_y(south) - $height(u_replay0)}]]
note [format "%-34s %10.2f to %.2f um" "spine x" $spine_x0 $spine_x1]
note [format "%-34s %10.2f um" "spine centre from core centre" [expr {($spine_x0 + $spine_x1) / 2.0 - ($core_x0 + $core_x1) / 2.0}]]
note [format "%-34s %10.2f um" "west gap, widest west macro" [expr {$spine_x0 - $halo - $west_width - $core_x0}]]

foreach {slot master row part} $macro_plan {
    if {$part eq "west"} {
        set x [expr {$spine_x0 - $halo - $width($slot)}]
        set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $common(site_width)]}]
    } else {
        set x [expr {$core_x0 + [snap [expr {$spine_x1 + $halo - $core_x0 + $common(site_width) - 1e-3}] $common(site_width)]}]
    }
    set orient [dict get $row_orient $row]
    # The SRAM pins share no pitch with the tracks, so the macro stays on the site grid
    place_macro -macro_name [$macro($slot) getName] -location [list $x $row_y($row)] -orientation $orient -exact
    $macro($slot) setPlacementStatus FIRM
    set box [$macro($slot) getBBox]
    note [format "%-14s %-6s %-3s x %8.2f to %8.2f  y %8.2f to %8.2f  %s" $slot $row $orient \
        [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] [$macro($slot) getName]]
}

# No rows under the macros or their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Synthesis leaves one tie cell of each kind for the whole block, which then
# drives every SRAM tie-off and every unused reset pin. Each load gets its own.
repair_tie_fanout [lindex $synth(tie_low) 0]/[lindex $synth(tie_low) 1]
repair_tie_fanout [lindex $synth(tie_high) 0]/[lindex $synth(tie_high) 1]

# The new ties sit off the rows beside their loads until global placement
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
    }
}

# ---------------------------------------------------------------
# Spine
# ---------------------------------------------------------------
# The two sample stages are placed by bit in arrays at the north and south
# ends of the spine, the clock muxes at its centre, and the rest of the spine
# is blocked so that no band logic lands in it. Fences are not used, because
# global placement counts every blockage of the die into a fence's own area.
proc port_register {name input} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set found {}
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_*df* [[$inst getMaster] getName]] && ($input || [$iterm isOutputSignal])} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] registers on $name"
    }
    return [lindex $found 0]
}
proc scan_width {inst} {
    set master [$inst getMaster]
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    return [um [$master getWidth]]
}
proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == [dbu $y]} {
            return [$row getOrient]
        }
    }
    error "floorplan: no row at y $y"
}
set spine_cells {}
proc fix_at {inst x y} {
    lappend ::spine_cells $inst
    $inst setOrient [row_orient $y]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# Bit i sits in column i / rows, so each column lies under the pins of its
# bits. The slot east of each register stays free for its port buffer.
set sample_bits [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^sample_in\[}]]
set sample_width [scan_width [port_register {sample_in[0]} 1]]
set column_pitch [expr {ceil(($sample_width + $floorplan(sample_slot)) / $common(site_width)) * $common(site_width)}]
set columns [expr {int(($spine_x1 - $spine_x0) / $column_pitch)}]
set rows [expr {int(ceil($sample_bits / double($columns)))}]
set array_x0 [expr {$core_x0 + [snap [expr {($spine_x0 + $spine_x1 - $columns * $column_pitch) / 2.0 + $common(site_width) - $core_x0}] $common(site_width)]}]
for {set i 0} {$i < $sample_bits} {incr i} {
    set x [expr {$array_x0 + ($i / $rows) * $column_pitch}]
    set row [expr {$i % $rows}]
    fix_at [port_register "sample_in\[$i\]" 1] $x [expr {$core_y1 - ($row + 1) * $common(row_height)}]
    fix_at [port_register "sample_out\[$i\]" 0] $x [expr {$core_y0 + $row * $common(row_height)}]
}
note [format "%-34s %10d x %d at %.2f um pitch, %.2f um deep" "sample register arrays" $columns $rows $column_pitch [expr {$rows * $common(row_height)}]]

# Clock muxes, the mux cells with a clock port on one input and tclk on the other, west to east
set mux_order {lclk sclk cclk}
set muxes {}
set test_net [[$block findBTerm tclk] getNet]
foreach clock $mux_order {
    set found {}
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [lsearch -exact [lmap term [$inst getITerms] {$term getNet}] $test_net] >= 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] clock muxes between $clock and tclk"
    }
    lappend muxes [lindex $found 0]
}
set centre_y [expr {$core_y0 + [snap [expr {($core_y1 - $core_y0) / 2.0}] $common(row_height)]}]
set mux_width [um [[[lindex $muxes 0] getMaster] getWidth]]
set mux_pitch [expr {$mux_width + 4 * $common(site_width)}]
set mux_x [expr {$core_x0 + [snap [expr {($spine_x0 + $spine_x1) / 2.0 - 1.5 * $mux_pitch - $core_x0}] $common(site_width)]}]
foreach inst $muxes clock $mux_order {
    fix_at $inst $mux_x $centre_y
    note [format "%-34s %10.2f %.2f  %s" "clock mux $clock" $mux_x $centre_y [$inst getName]]
    set mux_x [expr {$mux_x + $mux_pitch}]
}

# Blockages cover every free site of the spine but none of its fixed cells,
# which the legalizer would otherwise count as placed outside the rows. The
# registers are measured as the scan flops that they become, with one site
# west for the placement padding and the buffer slot east.
set taken [dict create]
foreach inst $spine_cells {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - [dbu $common(site_width)]}]
    set right [expr {[$box xMin] + [dbu [expr {[scan_width $inst] + $floorplan(sample_slot)}]]}]
    dict lappend taken [$box yMin] [list $left $right]
}
set empty_from {}
set blockages 0
for {set row 0} {$row * $common(row_height) < $core_height - 1e-6} {incr row} {
    set y0 [dbu [expr {$core_y0 + $row * $common(row_height)}]]
    set y1 [dbu [expr {$core_y0 + ($row + 1) * $common(row_height)}]]
    if {![dict exists $taken $y0]} {
        if {$empty_from eq ""} {
            set empty_from $y0
        }
        continue
    }
    if {$empty_from ne ""} {
        odb::dbBlockage_create $block [dbu $spine_x0] $empty_from [dbu $spine_x1] $y0
        incr blockages
        set empty_from {}
    }
    set x [dbu $spine_x0]
    foreach span [lsort -integer -index 0 [dict get $taken $y0]] {
        lassign $span left right
        if {$left > $x} {
            odb::dbBlockage_create $block $x $y0 $left $y1
            incr blockages
        }
        set x [expr {max($x, $right)}]
    }
    if {$x < [dbu $spine_x1]} {
        odb::dbBlockage_create $block $x $y0 [dbu $spine_x1] $y1
        incr blockages
    }
}
if {$empty_from ne ""} {
    odb::dbBlockage_create $block [dbu $spine_x0] $empty_from [dbu $spine_x1] [dbu $core_y1]
    incr blockages
}
note [format "%-34s %10d" "spine blockages" $blockages]

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
set upper_top [expr {$row_y(upper) + $height(u_stage3)}]
set segment(west,north_band) [list [expr {$upper_top + $halo}] [expr {$row_y(north) - $halo}]]
set segment(west,middle)     [list $row_y(upper) $upper_top]
set segment(west,south_band) [list [expr {$row_y(south) + $height(u_replay0) + $halo}] [expr {$row_y(upper) - $halo}]]
set segment(east,north_band) $segment(west,north_band)
set segment(east,middle)     [list $row_y(lower) $upper_top]
set segment(east,south_band) [list [expr {$row_y(south) + $height(u_replay1) + $halo}] [expr {$row_y(lower) - $halo}]]

proc bus_bits {base} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend bits [list -1 $bterm]
        } elseif {[regexp "^${base}\\\[(\\d+)\\\]$" $name - index]} {
            lappend bits [list $index $bterm]
        }
    }
    if {[llength $bits] == 0} {
        error "floorplan: no port named $base"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
proc place_one {bterm layer x y side} {
    if {$side in {west east}} {
        set size {0.8 0.2}
    } else {
        set size {0.2 0.8}
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
proc place_along {bterm layer position side} {
    lassign $::floorplan(die) x0 y0 x1 y1
    switch $side {
        west  { place_one $bterm $layer [expr {$x0 + 0.4}] $position $side }
        east  { place_one $bterm $layer [expr {$x1 - 0.4}] $position $side }
        north { place_one $bterm $layer $position [expr {$y1 - 0.4}] $side }
        south { place_one $bterm $layer $position [expr {$y0 + 0.4}] $side }
    }
}

# Sample bus at the sample pitch from the spine's west edge, bit i at the same x on both edges
set sample_x0 [expr {ceil(($spine_x0 + 2.0) / 0.48) * 0.48}]
set layers [list $floorplan(pin_layer_ns) $floorplan(pin_layer_ns_alt)]
foreach {side base} {north sample_in south sample_out} {
    set y [expr {$side eq "north" ? $die_y1 - 0.4 : 0.4}]
    set i 0
    foreach bterm [bus_bits $base] {
        place_one $bterm [lindex $layers [expr {$i % 2}]] [expr {$sample_x0 + $i * $floorplan(sample_pitch)}] $y $side
        incr i
    }
    set sample_end [expr {$sample_x0 + $i * $floorplan(sample_pitch)}]
}
set segment(north,spine_east) [list [expr {$sample_end + 4.0}] [expr {$spine_x1 - 2.0}]]
set segment(south,spine_east) $segment(north,spine_east)

# Added ports may run on into the halo beside the spine, never over a macro
foreach key [array names segment] {
    set reach($key) [lindex $segment($key) 1]
}
set reach(north,spine_east) [expr {$spine_x1 + $halo}]
set reach(south,spine_east) $reach(north,spine_east)

# Every other segment spreads its ports evenly on tracks
set placed {sample_in sample_out}
foreach {side name bases} $pin_order {
    if {$name eq "spine"} {
        continue
    }
    set bterms {}
    foreach base $bases {
        if {$base in $placed} {
            error "floorplan: port $base stands twice in the pin order"
        }
        lappend bterms {*}[bus_bits $base]
        lappend placed $base
    }
    lassign $segment($side,$name) from to
    if {$side in {west east}} {
        set layer $floorplan(pin_layer_ew)
        set track 0.42
        set min_pitch $floorplan(pin_pitch_ew)
    } else {
        set layer $floorplan(pin_layer_ns)
        set track 0.48
        set min_pitch $floorplan(pin_pitch_ns)
    }
    set count [llength $bterms]
    set pitch [expr {max($min_pitch, [snap [expr {($to - $from) / ($count + 1)}] $track])}]
    if {$pitch * ($count - 1) > $to - $from} {
        error "floorplan: $count pins do not fit on $side $name ([format %.1f [expr {$to - $from}]] um)"
    }
    set start [expr {ceil((($from + $to) / 2.0 - $pitch * ($count - 1) / 2.0) / $track) * $track}]
    note [format "%-34s %10d pins, pitch %.2f um, from %.2f" "$side $name" $count $pitch $start]
    set i 0
    foreach bterm $bterms {
        set position [expr {$start + $i * $pitch}]
        place_along $bterm $layer $position $side
        incr i
    }
    set last($side,$name) [list $layer [expr {$start + ($count - 1) * $pitch}] $min_pitch]
}

# Ports added after release 1.0 follow the last port of their segment at the
# least pitch, so that every pin of release 1.0 keeps its place
foreach {side name bases} $pin_added {
    if {![info exists last($side,$name)]} {
        error "floorplan: added ports on $side $name, a segment that holds no port"
    }
    lassign $last($side,$name) layer position pitch
    set bterms {}
    foreach base $bases {
        if {$base in $placed} {
            error "floorplan: port $base stands twice in the pin order"
        }
        lappend bterms {*}[bus_bits $base]
        lappend placed $base
    }
    set end [expr {$position + [llength $bterms] * $pitch}]
    if {$end > $reach($side,$name)} {
        error [format "floorplan: %d added pins on %s %s reach %.2f um, beyond %.2f um" \
            [llength $bterms] $side $name $end $reach($side,$name)]
    }
    note [format "%-34s %10d pins, pitch %.2f um, from %.2f" "$side $name, added" [llength $bterms] $pitch [expr {$position + $pitch}]]
    foreach bterm $bterms {
        set position [expr {$position + $pitch}]
        place_along $bterm $layer $position $side
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place in the pin order"
    }
}

close $report
write_db $build/floorplan.odb
