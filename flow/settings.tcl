# ---------------------------------------------------------------
# settings.tcl  Flow settings of nooksack_dll, by stage
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Common
# ---------------------------------------------------------------
set common(design)             nooksack_dll
set common(threads)            12
set common(build)              build/nooksack_dll
set common(stdcell_dir)        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set common(sram_dir)           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set common(corner)             slow_1p08V_125C
set common(sram_masters)       {RM_IHPSG13_2P_256x32_c2_bm_bist
                                RM_IHPSG13_1P_256x64_c2_bm_bist
                                RM_IHPSG13_1P_256x16_c2_bm_bist}
set common(site)               CoreSite
set common(site_width)         0.48
set common(row_height)         3.78
set common(mfg_grid)           0.005

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------
set synth(abc_script)          flow/abc_delay.script
set synth(abc_period_ps)       7000
set synth(abc_driver)          sg13g2_buf_4
set synth(abc_load_ff)         6.0
set synth(dont_use)            {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set synth(tie_high)            {sg13g2_tiehi L_HI}
set synth(tie_low)             {sg13g2_tielo L_LO}

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------
# Outline of release 1.0, which the chip fixes (um, lower left, upper right)
set floorplan(die)             {0.00  0.00  2135.52 1432.62}
set floorplan(core)            {10.08 11.34 2125.44 1421.28}
set floorplan(spine_width)     180.0
set floorplan(sample_slot)     5.76
set floorplan(west_gap_min)    90.0
set floorplan(halo)            10.0
set floorplan(north_band_share) 0.45
set floorplan(pin_layer_ns)    Metal2
set floorplan(pin_layer_ns_alt) Metal4
set floorplan(pin_layer_ew)    Metal3
set floorplan(pin_pitch_ew)    0.84
set floorplan(pin_pitch_ns)    0.96
set floorplan(sample_pitch)    0.48

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
set scan(chains)               {lclk 4 cclk 3 sclk 1}
set scan(first_in)             {lclk 0 cclk 4 sclk 7}
set scan(sync_pattern)         *first_stage*
set scan(strip_height)         60.0

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------
set pdn(rail_width)            0.44
set pdn(m5_width)              2.0
set pdn(m5_pitch)              60.48
set pdn(m5_offset)             17.01
set pdn(tm1_width)             5.0
set pdn(tm1_pitch)             75.6
set pdn(tm1_offset)            18.0
set pdn(sram_m5_width)         2.0
set pdn(sram_m5_pitch)         15.0
set pdn(sram_m5_offset)        5.0

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
set place(density)             0.70
set place(timing_driven)       1
set place(routability)         1
set place(sdc_func)            constraints/func.sdc
set place(derate_early)        0.95
set place(derate_late)         1.05
set place(layer_adjust)        0.3
set place(repair_tns)          100
set place(repair_passes)       10
# Setup repair aims this far above zero (ns), to leave room for the clock
# tree latency and the routed parasitics
set place(setup_margin)        0.15
# Design repair aims this far inside the slew and capacitance limits (%),
# because the routed nets of run full2 came out longer than estimated
set place(slew_margin)         20
# Repair builds fanout trees without the weakest buffer, which cost 0.4 to
# 0.5 ns a level at the slow corner on the framer paths of run full3
set place(repair_dont_use)     {sg13g2_buf_1}
set place(cap_margin)          20

# ---------------------------------------------------------------
# IR-drop feed points
# ---------------------------------------------------------------
set power(nets)                {VDD VSS}
set power(chip_layer)          TopMetal2
set power(chip_pitch)          100.0
set power(chip_offset)         25.0
set power(sources_file)        signoff/nooksack_dll.power.toml
