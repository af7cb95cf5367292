=================================================
Run full10: release 1.1 with the memory test
=================================================

Run full10 started from a clean checkout of commit 3e416b6 with an empty
build folder and 8 threads. It holds the memory test of release 1.1 (RTL of
commits 527b42d, b05e1a9 and 3e416b6), the fixed release 1.0 outline, the
nine added pins and the flow changes of runs cts5 to cts7. The first ECO stage
ended at -0.231 ns of setup on the extracted route (section 2), so the
sign-off that had started was stopped, the ECO stage gained a second round
(commit 4315f2e) and make ran again from that stage in the same checkout.
Every stage before the ECO stage was up to date and was not run again.

1. Stages
=========

The stages gave the following results.

=================================  ==========================================
Stage                              Result
=================================  ==========================================
Synthesis                          54,027 cells without buffers and ties,
                                   11,189 flip-flops, 69 s
Floorplan                          starting utilization 52.2% in the fixed
                                   outline
Placement                          WNS lclk +0.258, cclk +0.198 ns
                                   (estimates), 361 s
Clock tree                         register spread lclk 0.314, cclk 0.340,
                                   sclk 0.351 ns (estimates), 242 s
Global route                       overflow 0, setup -0.368 ns, hold
                                   +0.083 / +0.060 ns (estimates), 767 hold
                                   cells, 300 s
Detailed route                     0 router markers, 0 antenna nets, 2,587 s
Extraction after route             setup -0.865 ns (``u_mbist``
                                   ``mbist_fail[0]``), 13 pins over a limit
ECO, first round                   10 cells sized or buffered, 116 hold
                                   cells, 259 nets routed again
Extraction after the first round   setup -0.231 ns, hold +0.072 ns (slow),
                                   6 pins over a limit (2 slew, 4 fanout)
ECO, second round                  1 driver buffered, 4 hold cells, 10 nets
                                   routed again
Extraction after the second round  setup +0.236 ns, hold +0.072 ns (slow),
                                   4 fanout pins, no slew or capacitance pin
ECO stage, both rounds             923 s, 0 router markers
=================================  ==========================================

.. image:: full10.png

2. The second ECO round
=======================

After the first round the worst setup path on the extracted route ran from
``u_tx_ingress.in_data[24]_reg`` to ``u_tx_ingress.desc_data[16]_reg`` on
cclk, at -0.231 ns::

    1    0.100    1.002    0.991    7.302 ^ _137102_/Y (sg13g2_nor3_2)
    5    0.102    0.627    0.887    8.189 v _137106_/Y (sg13g2_nand2_2)
    2    0.046    0.739    0.876    9.065 ^ _137787_/Y (sg13g2_o21ai_1)
                                    -0.231   slack (VIOLATED)

The first round had timed this path at +0.143 ns or better before its
placement and incremental route. Its 116 hold cells and 10 sized cells were
legalized with every other cell locked, and 259 nets were routed again. The
net of ``_137102_`` came out with 0.1 pF and a 1.0 ns slew, so the path lost
about 0.37 ns that the round could not see. The stage now runs twice: the
second round reads the first round's database and the parasitics extracted
from it, and repairs in the same way. On this run it buffered the net of
``_137102_`` (an ``sg13g2_nor3_2`` without a stronger twin) and added four
hold cells, and the extraction then read +0.236 ns. The same second round,
tried first by hand on a copy of the first round's database, gave the same
figure, and so did make.

3. Sign-off
===========

The sign-off ran with the views of this run not yet committed, and with
the fault entry of commit 4315f2e. It gave::

    SIGNOFF FAIL nooksack_dll (not signed off): 27 passed;
    failed: rtl, slack, rebuilt, faults, record

The project's own scripts passed 4 of 4: scan shift (11,189 flip-flops in
eight chains, 3,916 shift cycles), the four-state reset simulation, clock
skew and insertion, with the hold-cell share at 1.98%, and 47 floorplan rules.
After the views were committed (commit a0ab646) and the fault entry was
corrected, ``signoff run --only rebuilt,faults,goals`` on the same build gave
rebuilt 9 of 9. The failed items are these.

- ``slack``: hold in ``shift`` and ``capture`` at the slow corner, -0.011 ns
  at ``sample_in[97]`` to ``u_sample_pipe.stage_north[97]_reg``, 8 endpoints
  of the north sample array. The tester's input is timed from the mean
  ``tclk`` arrival (2.230 ns), and that register array's clock arrives
  0.62 ns later (2.846 ns). The clock tree spreads ``tclk`` over 0.572 ns at
  the slow corner, against 0.427 ns in run full9, because the sclk tree
  spread grew from 0.145 to 0.351 ns at the clock-tree stage. The ECO stage
  repairs hold in ``func`` only, so it did not see this.
- ``rtl``: the comparison of the final netlist with the RTL paired 11,092
  registers, against 11,186 in run full9. 219 registers of the RTL and 137 of
  the netlist found no partner (among them ``u_rx_align`` beat registers and
  ``tx_desc_fifo`` pointers), 2,716 registers' next states and the outputs
  ``tl_dl_up`` and ``pipe_tx_datak[7]`` were left unproved, and no random
  stage was reported. No counterexample was written (``abc.cases`` is empty),
  and the bench passed on both netlists from random and all-ones starts
  (``gatesim`` 24 of 24), but the cause has not been traced.
- ``rebuilt``: the committed views were those of release 1.0; passed once
  the views of this run were committed.
- ``faults``: the entry named the run without the ``run/`` key that the
  sign-off expects, so the planted fault was matched against no item.
  The entry is corrected in the bench commits; its rerun on this build was
  not finished when this record was written.
- ``record``: ``runs/signoff.csv`` holds release 1.0's figures, and this run
  was not made with ``--record``.

The figures below come from the same sign-off run.

=====================================  ======================================
Figure                                 Run full10
=====================================  ======================================
Setup, func, slow / typical / fast     +0.352 / +1.614 / +2.285 ns
Hold, func, slow / typical / fast      +0.078 / +0.090 / +0.052 ns
Hold, shift and capture, slow          -0.011 ns (8 endpoints)
IR drop                                0.152% (1.83 mV)
Power, workload, typical corner        139.1 mW (estimate, no glitch power)
Logic cells (size check)               54,015
Placed cells, wire length              75,072, 5.66 m
Insertion, slow corner                 2.663 ns (sclk), 2.639 ns (cclk)
Skew, func slow / tclk slow            0.547 ns (cclk) / 0.572 ns
Bench, coverage, mutants               18 of 18, 98.76% / 96.99%,
                                       96.7% / 85.0%
Memory test cycles (bench)             5,129
=====================================  ======================================

The worst setup and hold path of each mode and corner follow, printed by
``flow/worst_paths.py`` from the sign-off's timing reports. Launch and
capture are the clock arrivals at the two registers in ns (capture counted
with the period), and data is the data path delay.

=======  ======  =====  ========  ======  ======  =======  ==========================================================
Mode     Corner  Check  Slack     Launch  Data    Capture  Startpoint -> endpoint
=======  ======  =====  ========  ======  ======  =======  ==========================================================
func     slow    setup  +0.3523   2.564   6.878   10.275   u_mbist.state[3]_reg -> u_mbist.mbist_fail[0]_reg
func     typ     setup  +1.6140   1.620   5.083   8.748    ahb_haddr[9] -> u_ahb_regs.ahb_hrdata[7]_reg
func     fast    setup  +2.2853   1.113   4.542   8.298    ahb_haddr[9] -> u_ahb_regs.ahb_hrdata[7]_reg
shift    slow    setup  +16.5719  2.465   21.796  42.412   sclk_rst_n -> u_sample_pipe.stage_north[7]_reg
shift    typ     setup  +19.0874  1.579   19.446  41.521   sclk_rst_n -> u_sample_pipe.stage_north[7]_reg
shift    fast    setup  +20.5160  1.071   18.098  41.011   sclk_rst_n -> u_sample_pipe.stage_north[7]_reg
capture  slow    setup  +16.5719  2.465   21.796  42.412   sclk_rst_n -> u_sample_pipe.stage_north[7]_reg
capture  typ     setup  +19.0874  1.579   19.446  41.521   sclk_rst_n -> u_sample_pipe.stage_north[7]_reg
capture  fast    setup  +20.5160  1.071   18.098  41.011   sclk_rst_n -> u_sample_pipe.stage_north[7]_reg
func     slow    hold   +0.0779   2.381   0.434   2.908    sample_in[97] -> u_sample_pipe.stage_north[97]_reg
func     typ     hold   +0.0897   1.405   0.719   1.483    u_tx_framer.frame_data[127]_reg -> u_replay1.u_macro
func     fast    hold   +0.0521   1.028   0.424   1.117    u_tx_ingress.stage_write_address[4]_reg -> u_stage0.u_macro
shift    slow    hold   -0.0109   2.230   0.434   2.846    sample_in[97] -> u_sample_pipe.stage_north[97]_reg
shift    typ     hold   +0.0898   1.406   0.719   1.485    u_tx_framer.frame_data[127]_reg -> u_replay1.u_macro
shift    fast    hold   +0.0521   1.000   0.424   1.086    u_tx_ingress.stage_write_address[4]_reg -> u_stage0.u_macro
capture  slow    hold   -0.0109   2.230   0.434   2.846    sample_in[97] -> u_sample_pipe.stage_north[97]_reg
capture  typ     hold   +0.0897   1.406   0.719   1.485    u_tx_framer.frame_data[127]_reg -> u_replay1.u_macro
capture  fast    hold   +0.0521   1.000   0.424   1.086    u_tx_ingress.stage_write_address[4]_reg -> u_stage0.u_macro
=======  ======  =====  ========  ======  ======  =======  ==========================================================

In ``func`` at the slow corner the memory test's result register
``mbist_fail[0]`` is the worst setup endpoint, on a path from the
controller's state register, with 6.878 ns of data delay in 8 ns. Its cells
were not read in detail for this record. The faster corners and the test modes are
led by the AHB-Lite read multiplexer and the sample stages' reset recovery on
``tclk``. Every hold path is short, so the clock arrivals decide it: the
staging write address into ``u_stage0`` at the fast corner, and the sample
input ports at the slow corner as described above.

4. Next steps
=============

The two failed items that remain need a fix before the release run: hold
of the north sample array in the test modes (balance the sclk tree as in run
full9, or let the ECO stage repair hold in the test modes as well), and the
register pairing of the ``rtl`` check. The release run follows from a clean
checkout once both pass.
