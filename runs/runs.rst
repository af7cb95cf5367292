==================
Nooksack-DLL runs
==================

Every run of the flow that decided something is listed below, failed ones
too. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and the setup
uncertainty, with parasitics estimated from placement, in mode ``func``.
Figures with a dash were not measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS lclk / cclk (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - ``place1``
     - working tree at 01:32
     - placement
     - -11.24 / -3.55
     - -7868
     - --
     - --
     - --
     - 1.73 (61%)
   * - ``place4``
     - working tree at 02:38
     - placement
     - -8.09 / -2.95
     - -5350
     - --
     - --
     - --
     - 1.80 (62%)
   * - ``cts3``
     - working tree at 01:46
     - clock tree, global route
     - -2.57 (all clocks)
     - --
     - +0.069 slow, +0.034 fast
     - 4,639
     - --
     - 1.24 without SRAMs
   * - ``place5``
     - 71540c6
     - placement
     - -2.125 / -1.314
     - -548.7
     - --
     - --
     - --
     - 1.80 (62%)

   * - ``place6``
     - f48203f (RTL of 5e745f0)
     - placement
     - -4.317 / -0.467
     - -129.6
     - --
     - --
     - --
     - 1.80 (62%)

   * - ``place7``
     - working tree at 05:42 (RTL of 9870a6d)
     - placement
     - -2.830 / -0.166
     - -294.2
     - --
     - --
     - --
     - 1.83 (63%)
   * - ``place8``
     - working tree at 06:05
     - placement
     - -2.974 / -0.014
     - -458.1
     - --
     - --
     - --
     - 1.83 (62%)
   * - ``place9``
     - working tree at 06:25
     - placement
     - -0.295 / -0.311
     - -1.66
     - --
     - --
     - --
     - 1.84 (62%)
   * - ``place10``
     - working tree at 06:40 with the RTL of 9870a6d
     - placement
     - -1.300 / +0.010
     - -35.9
     - --
     - --
     - --
     - 1.83 (63%)
   * - ``place11``
     - f390814
     - placement
     - -0.322 / +0.005
     - -3.52
     - --
     - --
     - --
     - 1.84 (62%)
   * - ``place12``
     - f390814 with the first RTL changes of ``place12.rst``
     - placement
     - -0.018 / 0.000
     - -0.03
     - --
     - --
     - --
     - 1.84 (62%)
   * - ``place13``
     - f390814 with the RTL changes of ``place13.rst``
     - placement
     - -0.001 / +0.001
     - -0.00
     - --
     - --
     - --
     - 1.84 (62%)
   * - ``place14``
     - as ``place13``, setup repair margin 0.15 ns
     - placement
     - +0.040 / +0.155
     - 0.00
     - --
     - --
     - --
     - 1.84 (62%)
   * - ``cts4``
     - working tree at 06:36 (RTL of 9870a6d)
     - clock tree
     - -8.892 / -1.417
     - -1388.6
     - +0.048 slow, +0.027 fast
     - --
     - --
     - 1.91 (65%)
   * - ``route1``
     - working tree at 07:00 (RTL of 9870a6d)
     - GDS
     - -8.411 / -1.485 (global route)
     - -127.1
     - +0.095 slow, +0.016 fast
     - 0
     - 0
     - 1.92 (66%)

   * - ``full1``
     - cae1705
     - GDS and sign-off
     - -0.322 / +0.005 (placement); -2.011 sign-off setup
     - --
     - -0.053 fast (sign-off)
     - 0
     - 1
     - -- (64.6%)
   * - ``full2``
     - e667a3d (floorplan of f8f1a48)
     - GDS and sign-off
     - -0.005 / +0.164 (placement); -1.995 sign-off setup
     - -122.9 (sign-off)
     - +0.0057 fast (sign-off)
     - 0
     - 0
     - 1.914 (64.8%)
   * - ``route2``
     - f8f1a48 with scaled wire capacitance
     - GDS, sign-off slack and electrical only
     - -0.382 / +0.163 (placement); -1.169 sign-off setup
     - -13.49 (sign-off)
     - -0.0157 fast, shift (sign-off)
     - 0
     - --
     - 1.93 (65%)
   * - ``full3``
     - 1247a2c and 7a3f91c
     - global route, then clock tree; stopped
     - -0.197 / -0.405 and -1.389 / -0.434 (placement)
     - --
     - -0.017 slow (global route)
     - 0
     - --
     - --
   * - ``place15``
     - 7a3f91c, ``sg13g2_buf_1`` allowed in repair
     - placement
     - -2.229 / -0.644
     - --
     - --
     - --
     - --
     - --
   * - ``place16``
     - 94f008a, timing-driven global placement
     - placement
     - +0.498 / +0.172
     - 0.00
     - --
     - --
     - --
     - 1.886 (63%)
   * - ``full4``
     - 0e5056f (RTL of 7a3f91c), sign-off at 8e0b497
     - GDS and sign-off
     - +0.498 / +0.172 (placement); +0.162 sign-off setup
     - 0.00 (sign-off setup)
     - -0.061 fast, shift and capture (sign-off)
     - 0
     - 0
     - 1.968 (66%)
   * - ``full5``
     - 4b4a737 (clock tree of full4)
     - global route; stopped
     - -0.668 setup (global route)
     - --
     - -0.397 fast (global route)
     - 0
     - --
     - --
   * - ``full6``
     - 15feed0 (clock tree of full4), sign-off at 8bd07c0
     - GDS and sign-off
     - +0.124 sign-off setup
     - 0.00 (sign-off setup)
     - +0.020 fast (sign-off)
     - 0
     - 0
     - 1.971 (66%)
   * - ``eco6``
     - 1320079 on the routed database of full6
     - ECO, fill, sign-off slack and electrical
     - +0.124 sign-off setup
     - 0.00 (sign-off setup)
     - +0.020 fast (sign-off)
     - 0
     - --
     - 1.971 (66%)
   * - ``full7``
     - 1320079 (placement on), sign-off at 3a5804f
     - GDS and sign-off
     - -0.245 setup (global route); +0.108 sign-off setup after the ECO
       trial of d6061fb
     - --
     - -0.025 slow, shift and capture (sign-off); +0.044 after the trial
     - 0
     - --
     - 1.978 (66%)
   * - ``full8``
     - d6061fb, clean checkout
     - global route; stopped in detailed route
     - -1.433 setup (global route)
     - -24.2 (global route)
     - +0.059 fast (global route)
     - 0
     - --
     - --
   * - ``full9``
     - e277279 clean checkout, ECO stage of ff573ac, sign-off at 19ce027
     - GDS and sign-off, SIGNOFF PASS
     - -0.565 setup (global route); +0.179 sign-off setup
     - 0.00 (sign-off setup)
     - +0.065 fast, every mode (sign-off)
     - 0
     - 0
     - 1.977 (66%)
   * - ``cts5``
     - c41c43a (RTL of 527b42d, memory test)
     - global route
     - +0.276 / +0.166 (placement); -0.512 setup (global route)
     - -2.33 (global route)
     - +0.048 fast (global route)
     - 0
     - --
     - 1.975 (66%)
   * - ``cts6``
     - e684b6f (RTL of 527b42d)
     - global route
     - +0.276 / +0.166 (placement); -0.519 setup (global route)
     - -2.58 (global route)
     - +0.048 fast (global route)
     - 0
     - --
     - 1.976 (66%)
   * - ``cts7``
     - 95da7bc (RTL of b05e1a9, rows kept apart)
     - global route
     - +0.523 / +0.283 (placement); -2.921 setup (global route)
     - -10.95 (global route)
     - -0.144 fast (global route)
     - 0
     - --
     - 1.988 (67%)
   * - ``full10``
     - 3e416b6 clean checkout, two-round ECO stage of 4315f2e
     - GDS and sign-off, SIGNOFF FAIL (hold in test modes, rtl pairing)
     - +0.258 / +0.198 (placement); -0.368 setup (global route); +0.352
       sign-off setup
     - 0.00 (sign-off setup)
     - -0.011 slow, shift and capture (sign-off); +0.052 fast
     - 0
     - 0
     - 1.987 (67%)
   * - ``full11``
     - full10's route, three-round ECO stage of 631acc7
     - GDS, views and two partial sign-off runs covering every check
     - +0.352 sign-off setup
     - 0.00 (sign-off setup)
     - +0.033 slow, shift and capture; +0.052 fast (sign-off)
     - 0
     - 0
     - 1.988 (67%)
   * - ``release11``
     - 8bf08d0 clean checkout, empty build, ``make signoff`` then
       ``--release``
     - GDS and sign-off: SIGNOFF FAIL (rtl alone), then ``--release``
       SIGNOFF PASS; layout byte-identical to full11
     - +0.352 sign-off setup
     - 0.00 (sign-off setup)
     - +0.033 slow, shift and capture; +0.052 fast (sign-off)
     - 0
     - 0
     - 1.988 (67%)
   * - ``release12``
     - 76dae6b clean checkout, empty build, ``make signoff`` then
       ``--release``
     - GDS and sign-off: SIGNOFF PASS, own scripts 4 of 4, then
       ``--release`` SIGNOFF PASS; layout byte-identical to full11
     - +0.352 sign-off setup
     - 0.00 (sign-off setup)
     - +0.033 slow, shift and capture; +0.052 fast (sign-off)
     - 0
     - 0
     - 1.988 (67%)
   * - ``cts8``
     - de76be7 placement, clock stage of ``cts8.rst``
     - detailed route, before the ECO stage
     - -0.324 setup (clock tree); -0.347 (global route); -0.513
       (routed, extracted)
     - -1.70 (global route); -2.57 (routed)
     - +0.084 slow, +0.061 fast (global route); -0.024 slow in ``shift``
       (routed)
     - 0
     - 0 router markers
     - 1.988 (67%)
   * - ``full12``
     - cf75a04 RTL (mends after release 1.1, without f51bc96), clock stage
       of ``cts8.rst``, empty build
     - global route; detailed route stopped in its third iteration
     - -0.467 setup (clock tree); -0.315 (global route)
     - -3.60 (global route)
     - +0.256 slow, +0.070 fast (global route)
     - 0
     - --
     - 1.988 (67%)

   * - ``full13``
     - 0719118 (RTL of f51bc96, clock stage of ``cts8.rst``), empty build;
       ECO stage of add9a38
     - GDS; sign-off stopped after 84 minutes
     - -0.043 setup (clock tree); -2.188 (global route); -2.434 (routed,
       extracted); +0.073 (ECO)
     - --
     - +0.235 slow, +0.054 fast (global route); +0.151 slow (ECO)
     - 0
     - 0 router markers
     - 2.000 (67%)
   * - ``full14``
     - ee5ed4d, run full13's route
     - GDS, views, sign-off
     - +0.073 (ECO, extracted)
     - --
     - +0.109 slow (ECO, extracted)
     - 0
     - 0 markers, pass
     - 2.000 (67%)
   * - ``full15``
     - 6d0f964 (RTL with the timer-write mend), empty build; ECO stage of
       ee5ed4d
     - GDS, views, ``make signoff``: SIGNOFF PASS, own scripts 4 of 4
     - -0.018 setup (clock tree); -0.601 (global route); -1.123 (routed,
       extracted); +0.086 (ECO); +0.187 (sign-off)
     - -4.37 (global route)
     - +0.187 slow, +0.064 fast (global route); +0.049 slow (ECO);
       +0.048 fast (sign-off)
     - 0
     - 0 markers, pass
     - 1.998 (67%)
   * - ``full16``
     - 00f21c1 (a diode at every SRAM input), placement and clock tree of
       a baseline build of 8b8c61b
     - GDS, views, ``make signoff-tool``: see ``full16.rst``; own clock
       script failed (insertion 2.763 lclk, 2.785 tclk)
     - -0.536 (global route); -1.050 (routed, extracted); +0.083 (ECO)
     - --
     - -0.259 slow, -0.070 fast (global route); +0.063 slow (ECO)
     - 0
     - 0 markers, pass
     - 2.012 (67%)
   * - ``full17``
     - 05f3104 (no diode on clock nets), placement and clock tree as
       ``full16``
     - GDS, views, sign-off checks in parts: see ``full17.rst``; own
       scripts 4 of 5 (insertion 2.761 lclk, 2.820 tclk)
     - -0.189 (global route); -0.542 (routed, extracted); -0.099 (ECO);
       +0.0006 (sign-off)
     - --
     - +0.156 slow, +0.010 fast (global route); +0.171 slow (ECO);
       +0.050 fast (sign-off)
     - 0
     - 0 markers, pass
     - 2.007 (67%)
   * - ``full18``
     - c666bb9 (diodes at SRAM gates, diodes joined again, late clock pads
       taken out, antenna ECO), from an empty build
     - GDS, views, ``make signoff-tool``: electrical failed, 30 other checks passed by 8990 s, faults and record not ended; own scripts 4 of
       5 (insertion 2.822 lclk, 2.851 tclk)
     - -0.718 (global route); -1.244 (routed, extracted); +0.139 (ECO);
       slack passed (sign-off)
     - --
     - +0.090 slow, +0.077 fast (global route); +0.072 slow (ECO);
       slack passed fast (sign-off)
     - 0
     - 0 markers, pass
     - 2.014 (68%)
   * - ``full19``
     - a68dd42 (root buffer beside its clock gate), ECO stage on
       ``full18``'s route
     - GDS; own clock script: insertion 2.672 lclk, 2.702 tclk; no
       sign-off (``full19.rst``)
     - +0.051 (ECO)
     - --
     - +0.063 slow (ECO)
     - 0
     - 0 markers (router)
     - --
   * - ``full20``
     - a68dd42 with the ECO limits at 2.58 ns (not committed), ECO stage
       on ``full18``'s route
     - GDS; own clock script: every clock met (2.579 lclk, 2.609 tclk);
       no sign-off (``full19.rst``)
     - -0.274 (ECO)
     - --
     - +0.103 slow (ECO)
     - 0
     - 0 markers (router)
     - 2.011 (67%)
   * - trials of 2026-12-28
     - d342a26 clock stage on ``full18``'s placement; first ECO round of
       48dd5cf and variants on ``full18``'s route
     - clock tree; ECO legalization or first round (``full21.rst``,
       section 2)
     - --
     - --
     - --
     - --
     - 0 markers (router, one ECO round)
     - --
   * - ``full21``
     - d342a26 to route, c2c5f7c ECO, c1e6e7d antenna ECO (root buffers
       beside their gates, ECO buffers at their pins, per-clock trim
       limits), from an empty build on 12 threads
     - GDS, views, ``make signoff-tool``: SIGNOFF PASS (31 passed); own scripts 5 of
       5 (insertion 2.606 ns at most)
     - -0.252 (global route); -0.870 (routed, extracted); +0.156 (ECO);
       +0.280 (sign-off)
     - --
     - +0.137 slow, +0.060 fast (global route); +0.234 slow (ECO);
       +0.059 fast (sign-off)
     - 0
     - 0 (drc 3 of 3)
     - 2.002 (67%)

Records of the runs follow in ``place1.rst``, ``cts3.rst``,
``place5.rst`` to ``place14.rst``, ``cts4.rst``, ``route1.rst``, ``full1.rst``,
``full2.rst``, ``route2.rst``, ``full3.rst``, ``place15.rst``,
``place16.rst``, ``full4.rst``, ``full5.rst``, ``full6.rst``, ``eco6.rst``,
``full7.rst``, ``full8.rst``, ``full9.rst``, ``closure.rst``, ``cts5.rst``,
``cts6.rst``, ``cts7.rst``, ``full10.rst``, ``full11.rst``, ``release11.rst``,
``release12.rst``, ``cts8.rst``, ``full12.rst``, ``full13.rst``,
``full14.rst``, ``full15.rst``, ``full16.rst``, ``full17.rst``, ``full18.rst``,
``full19.rst`` (runs full19 and full20) and ``full21.rst`` (with the trials
before it), and the bench
measurement of ``workload_vc.rst``. For the full runs the DRC column counts
sign-off DRC markers. The cell area includes the seven SRAMs (0.600 mm2) unless
stated, and the percentage is of the core.
