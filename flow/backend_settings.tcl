# ---------------------------------------------------------------
# backend_settings.tcl  Settings of clock tree, routing and finishing
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Corners
# ---------------------------------------------------------------
# name                cells             SRAMs
set corner(slow)      {slow_1p08V_125C  slow_1p08V_125C}
set corner(typ)       {typ_1p20V_25C    typ_1p20V_25C}
set corner(fast)      {fast_1p32V_m40C  fast_1p32V_m55C}
set rcx_rules         $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
set cts(trunk_buffer)       sg13g2_buf_16
set cts(trunk_spacing)      600.0
set cts(trunk_grid)         10.0
set cts(root_buffer)        sg13g2_buf_16
set cts(level_buffers)      {sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
set cts(branch_size)        64
set cts(cluster_size)       8
set cts(top_cluster_size)   4
set cts(large_gate)         32
set cts(root_distance)      50.0
set cts(split_gap)          150.0
set cts(pad_cells)          {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
# Delays at the slow corner with the late derate, driving a tree buffer
set cts(pad_delays)         {0.72                 0.40                 0.30                 0.17}
set cts(pad_tolerance)      0.04
set cts(pad_passes)         6
set cts(sram_buffer)        sg13g2_buf_4
set cts(sram_lead)          0.20
set cts(setup_margin)       0.0
set cts(setup_passes)       10
set cts(hold_margin)        0.08
set cts(slew_margin)        20
set cts(cap_margin)         20
set cts(max_buffer_percent) 20

# ---------------------------------------------------------------
# Global route
# ---------------------------------------------------------------
set grt(signal_layers)      Metal2-Metal5
set grt(clock_layers)       Metal4-Metal5
set grt(layer_adjust)       {Metal2 0.2 Metal3 0.2 Metal4 0.05 Metal5 0.05}
set grt(congestion_rounds)  50
set grt(antenna_cell)       sg13g2_antennanp
set grt(antenna_rounds)     5
set grt(antenna_margin)     10
set grt(setup_passes)       10
set grt(hold_margin)        0.08
set grt(slew_margin)        20
set grt(cap_margin)         20

# ---------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------
set route(end_iteration)    64
set route(antenna_rounds)   4
set route(fill_cells)       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------
# Repair after detailed route
# ---------------------------------------------------------------
# Extraction as at sign-off, with the kit's via resistances (ohm) and the
# capacitance scale of each corner
set eco(rcx_rules)          $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set eco(via_resistance)     {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set eco(cap_scale,slow)     1.12
set eco(cap_scale,fast)     0.88
set eco(hold_margin)        0.03
set eco(buffer_distance)    30.0
set eco(clock_limits)       {lclk 2.58 cclk 2.62 sclk 2.62}

# ---------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------
set finish(stream_script)   flow/stream_gds.py
set finish(technology)      $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
set finish(layer_map)       $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
set finish(cell_gds)        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set finish(sram_gds_dir)    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
