=================================================
Run cts6: memory test to global route
=================================================

Run cts6 took the same RTL and synthesis as run cts5 with the flow of
commit e684b6f, which buffers ``test_mode``, from placement to global route
on 8 threads. On this RTL the flow reached global route in the state of
release 1.0, which is run full9, whose placement and clock tree are those
of run full4. The RTL of commit b05e1a9 followed in run cts7.

===================================  =====================  =====================  =====================
Figure                               full9                  cts5                   cts6
===================================  =====================  =====================  =====================
Starting utilization                 52.0%                  52.2%                  52.2%
Cells after placement                70,661                 70,687                 70,689
Flip-flops                           11,095                 11,157                 11,157
Placement WNS lclk / cclk (ns)       +0.498 / +0.172        +0.276 / +0.166        +0.276 / +0.166
Placement pins over a limit          8                      10                     4
Placement area (um2)                 1,886,227 (63%)        1,889,132 (63%)        1,889,192 (63%)
Clock tree setup, slow (ns)          -0.031                 -0.548                 -0.136
Clock tree hold, slow / fast (ns)    +0.089 / +0.066        +0.102 / -0.092        +0.126 / +0.072
Clock tree hold cells                832                    841                    825
Spread lclk / cclk / sclk (ns)       0.265 / 0.228 / 0.145  0.271 / 0.327 / 0.270  0.271 / 0.327 / 0.195
Global route overflow                0                      0                      0
Global route setup, slow (ns)        -0.565                 -0.512                 -0.519
Global route TNS (ns)                -6.06                  -2.33                  -2.58
Global route hold, slow / fast (ns)  +0.234 / +0.059        +0.124 / +0.048        +0.132 / +0.048
Global route hold cells              724                    441                    459
Global route pins over slew limit    5                      18                     0
Cells after global route             74,782                 74,620                 74,656
Area after global route (um2)        1,975,293 (66%)        1,975,204 (66%)        1,975,599 (66%)
===================================  =====================  =====================  =====================

The worst setup path after global route is the AHB-Lite read path that
the ECO stage closed in run full9 (-0.359 to -0.042 ns there, +0.179 ns at
sign-off)::

    slow  setup  worst slack   -0.519 ns
    u_ahb_regs.ahb_hrdata[4]_reg/D

The memory test adds 62 flip-flops, all on lclk, and the four lclk chains
hold 1,949 or 1,950 registers each (1,934 in release 1.0). The lclk tree
has 18 SRAM clock pins in 11 groups. Every port's BIST clock pin hangs on
its functional clock pin's buffer, and the four staging A_BIST_CLK pins have
buffers of their own. On placement estimates the 15 SRAM groups came within
-0.055 to +0.057 ns of the wanted 0.20 ns lead. The cclk spread grew from
0.228 to 0.327 ns on one gated branch of ``g_desc[0].u_tx_desc_fifo``,
whose delay cells overshot the insertion target by about 0.24 ns; the
specification allows 0.6 ns, and the clock script judges it on the routed
design.

The checks below ran on this run's databases. The sign-off command ran only
the groups named, and nothing after global route was run.

=========================================  ==================================
Check                                      Result
=========================================  ==================================
Floorplan rules, ``place.odb``,            47 of 47 passed each
``grt.odb``
Own selftest cases floorplan-outline,      each failed as expected
floorplan-pin, floorplan-bist-clock
Scan shift simulation, netlist of          pass, 11,157 flops in 8 chains,
``grt.odb``                                3,900 shift cycles
Reset simulation, ``synth.v``              pass, 4 of 4 phases, with
                                           ``mbist_done`` and ``mbist_fail``
                                           checked
``signoff --early`` on ``place.odb``       sdc 32, constrained 26,
                                           exceptions 3 items passed
``signoff --only crossings,structure``     crossings 20 of 20, structure 7
on ``grt.odb``                             of 7 passed
=========================================  ==================================

Not run: detailed route, the ECO stage, fill, the views and the whole
sign-off, so slack on extracted parasitics, slew after routing, DRC, LVS
and the clock and hold-cell figures of the project's clock script are not
known for release 1.1.
