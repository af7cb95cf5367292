=================================================
Run full11: test-mode hold at the sample inputs
=================================================

Run full11 is a closure run. It took a copy of run full10's build up to the
routed database and ran make at commit 631acc7 in a clean checkout, so every
stage up to detailed routing was up to date and only the ECO stage, the
finish and the views ran again, on 8 threads. It fixes the one timing miss of
run full10 and gives the views and recorded figures that the release run of
release 1.1 is compared with.

1. Cause and fix
================

Run full10 missed hold in ``shift`` and ``capture`` at the slow corner at
eight ``sample_in`` ports of the north sample array::

    0.3000    2.5296 v input external delay
    0.1091    2.6637 v input31351/X (sg13g2_buf_2)
              2.6640 v u_sample_pipe.stage_north[97]_reg/D (sg13g2_sdfrbpq_2)
    0.4417    1.8381 ^ sclk_pad36650/X (sg13g2_dlygate4sd2_1)
    0.5763    2.4144 ^ sclk_pad36651/X (sg13g2_dlygate4sd2_1)
              2.8458 ^ u_sample_pipe.stage_north[97]_reg/CLK (sg13g2_sdfrbpq_2)
             -0.0109   slack (VIOLATED)

In the test modes the tester's inputs are timed from the mean ``tclk``
arrival of all registers (2.230 ns), while the north array's sclk branch,
padded by the tree to meet its skew target, arrives at 2.846 ns. In ``func``
the same ports are timed from the mean sclk arrival and passed. The ECO stage
repaired hold in ``func`` only.

The ECO stage now has a third round (``ECO_MODE=test``) that reads the shift
constraints with the slow corner alone and repairs hold at the input ports
only, by setting register-launched paths false for hold in that session. With
both corners loaded, tclk's latency up to the clock muxes mixes them: a trial
on run full10's database then read -0.115 ns and placed 64 delay cells, some
on SRAM data pins. With the slow corner alone it read +0.026 ns where sign-off
read -0.011 ns, so the round's margin is 0.08 ns. Shift times the D pins as
well as the scan inputs, so its repair also covers ``capture``.

2. Stages
=========

The two ``func`` rounds gave exactly run full10's results, and the test round
added delay cells on the sample inputs only.

=================================  ==========================================
Stage                              Result
=================================  ==========================================
Extraction after route             setup -0.865 ns, hold +0.073 ns (slow),
                                   13 pins over a limit
ECO, first round (func)            126 cells new or resized, 259 nets routed
                                   again; setup -0.231 ns after extraction
ECO, second round (func)           5 cells, 10 nets; setup +0.236 ns, hold
                                   +0.072 ns, 4 fanout pins
ECO, third round (shift, inputs)   61 delay cells on ``sample_in`` to
                                   ``stage_north``, 122 nets; setup
                                   +0.236 ns, hold +0.071 ns (func, slow)
ECO stage, three rounds            1,623 s, 0 router markers, 0 antenna
                                   violations
Finish, views                      14 s, 9 view sessions
=================================  ==========================================

.. image:: full11.png

3. Sign-off
===========

The checks that give the recorded figures ran with ``--record`` and wrote
``runs/signoff.csv``::

    signoff run signoff/nooksack_dll.toml --only bench,size,placement,routing,
        power,slack,constrained,exceptions,rebuilt,goals,record --record -j 12
    SIGNOFF PARTIAL nooksack_dll (not signed off): 10 passed;
    not applicable: record

The other checks ran in a second partial run on the same build, with the
configuration of commit 8bf08d0 (time-outs three times the default)::

    signoff run signoff/nooksack_dll.toml --only lock,design,coverage,mutants,
        gatesim,equiv,rtl,structure,crossings,frozen,macros,grid,antenna,ir,drc,
        lvs,corners,parasitics,clocks,electrical,sdc,levels,faults -j 6
    SIGNOFF FAIL nooksack_dll (not signed off): 20 passed; failed: rtl;
    not applicable: frozen, levels

Together the two runs cover every check of the sign-off. They are two
partial runs and not one sign-off, so the release run stands for the verdict
(``runs/release11.rst``). The project's own scripts passed 4 of 4 on the
same layout.

The ``rtl`` check failed as in run full10::

    FAIL  rtl          4 of 6 items passed, 3575 s
      fail outputs: 5 of 603 outputs differ from the RTL: tl_dl_up,
        ahb_hrdata[28], ahb_hrdata[29], ahb_hrdata[31], pipe_tx_datak[7]
      fail registers: 2271 of 11189 registers' next states differ from the RTL

Its folder shows that it read the RTL as written, worked 42 minutes on that
reading and then judged a reduced reading (``read_slang-optimised``, which
merges equal registers), whose register pairs do not match the netlist's. No
counterexample was written. The same check alone on the same build passed
in 453 s, and again together with ``equiv`` in 479 s::

    signoff run signoff/nooksack_dll.toml --only rtl -j 4
    PASS  rtl          7 of 7 items passed, 453 s
      pass registers: 11279 of 11283 registers' next states proved equal to the RTL
      pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

In the partial run the machine also carried the release run's ECO stage on
8 threads, and ``equiv`` took 857 s there against 29 s alone. The time-outs
were three times the default (``patience = 3``), against one in run full10,
and the reduced reading still came after 42 minutes instead of 34, so the
change of reading does not follow the time-outs that the configuration
sets. What makes the check change readings is not stated by its output.

The figures of both runs follow, beside run full10's.

=====================================  =====================  =====================
Figure                                 Run full10             Run full11
=====================================  =====================  =====================
Setup, func, slow / typical / fast     +0.352 / +1.614 /      +0.352 / +1.613 /
                                       +2.285 ns              +2.285 ns
Hold, func, slow / typical / fast      +0.078 / +0.090 /      +0.118 / +0.089 /
                                       +0.052 ns              +0.052 ns
Hold, shift and capture, slow          -0.011 ns              +0.033 ns
Hold, shift and capture, typ / fast    +0.090 / +0.052 ns     +0.090 / +0.052 ns
Power, workload, typical corner        139.1 mW               139.4 mW (estimate,
                                                              no glitch power)
Placed cells, wire length              75,072, 5.66 m         75,196, 5.70 m
Hold-cell share (own script)           1.98%                  2.05%
Insertion, slow corner (own script)    2.663 ns (sclk)        2.672 ns (sclk)
Skew, func slow / tclk slow            0.547 / 0.572 ns       0.552 (cclk) /
                                                              0.582 ns
Scan shift (own script)                11,189 flip-flops      11,189 flip-flops,
                                                              eight chains
Floorplan and scan rules               47 of 47               47 of 47
IR drop, VSS                           0.152%                 0.152%
DRC, LVS, antenna                      pass                   pass
=====================================  =====================  =====================

The worst setup and hold path of each mode and corner follow, printed by
``flow/worst_paths.py`` from the recording run's timing reports. Launch and
capture are the clock arrivals at the two registers in ns (capture counted
with the period), and data is the data path delay.

=======  ======  =====  ========  ======  ======  =======  ==========================================================
Mode     Corner  Check  Slack     Launch  Data    Capture  Startpoint -> endpoint
=======  ======  =====  ========  ======  ======  =======  ==========================================================
func     slow    setup  +0.3523   2.564   6.878   10.275   u_mbist.state[3]_reg -> u_mbist.mbist_fail[0]_reg
func     typ     setup  +1.6128   1.621   5.083   8.748    ahb_haddr[9] -> u_ahb_regs.ahb_hrdata[7]_reg
func     fast    setup  +2.2846   1.113   4.542   8.298    ahb_haddr[9] -> u_ahb_regs.ahb_hrdata[7]_reg
shift    slow    setup  +16.5536  2.465   21.827  42.422   sclk_rst_n -> u_sample_pipe.stage_north[7]_reg
shift    typ     setup  +19.0771  1.580   19.463  41.527   sclk_rst_n -> u_sample_pipe.stage_north[7]_reg
shift    fast    setup  +20.5104  1.071   18.108  41.015   sclk_rst_n -> u_sample_pipe.stage_north[7]_reg
capture  slow    setup  +16.5536  2.465   21.827  42.422   sclk_rst_n -> u_sample_pipe.stage_north[7]_reg
capture  typ     setup  +19.0771  1.580   19.463  41.527   sclk_rst_n -> u_sample_pipe.stage_north[7]_reg
capture  fast    setup  +20.5104  1.071   18.108  41.015   sclk_rst_n -> u_sample_pipe.stage_north[7]_reg
func     slow    hold   +0.1177   2.178   1.151   2.315    u_tx_framer.frame_data[127]_reg -> u_replay1.u_macro
func     typ     hold   +0.0894   1.405   0.719   1.484    u_tx_framer.frame_data[127]_reg -> u_replay1.u_macro
func     fast    hold   +0.0521   1.028   0.424   1.117    u_tx_ingress.stage_write_address[4]_reg -> u_stage0.u_macro
shift    slow    hold   +0.0334   2.230   0.466   2.840    sample_in[76] -> u_sample_pipe.stage_north[76]_reg
shift    typ     hold   +0.0895   1.406   0.719   1.485    u_tx_framer.frame_data[127]_reg -> u_replay1.u_macro
shift    fast    hold   +0.0521   1.000   0.424   1.086    u_tx_ingress.stage_write_address[4]_reg -> u_stage0.u_macro
capture  slow    hold   +0.0334   2.230   0.466   2.840    sample_in[76] -> u_sample_pipe.stage_north[76]_reg
capture  typ     hold   +0.0894   1.406   0.719   1.485    u_tx_framer.frame_data[127]_reg -> u_replay1.u_macro
capture  fast    hold   +0.0521   1.000   0.424   1.086    u_tx_ingress.stage_write_address[4]_reg -> u_stage0.u_macro
=======  ======  =====  ========  ======  ======  =======  ==========================================================

Setup in ``func`` at the slow corner is led by the memory test's result
register ``mbist_fail[0]``, whose compare logic takes 6.878 ns of the 8 ns
lclk period. The faster corners are led by the AHB-Lite read multiplexer from
the address port, and the test modes by the sample stages' reset recovery on
``tclk``. Every hold path is short, so the clock arrivals decide it. The
worst one in the test modes is still at the north sample array, now +0.033 ns
at ``sample_in[76]``, which the test round read at 0.082 ns, just above its
margin, and left without a cell. In ``func`` the test round's cells moved the
worst slow-corner hold path from the sample inputs (+0.078 ns) to the replay
SRAM's data input (+0.118 ns).
