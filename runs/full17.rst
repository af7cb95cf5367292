===================================================
Run full17: a diode at every SRAM data input
===================================================

Run full17 lays out the block with one antenna diode in front of every
SRAM signal input except the clock pins (flow of commit 05f3104). It took
the placement and clock tree of the baseline build of commit 8b8c61b
(``full16.rst``, section 1), whose stage digests it shares, and ran global
route, detailed route, the ECO stage and finish on 8 threads in a checkout
of its own, while the sign-off of run full16 ran beside it on 8 cores.

1. Cause of the run
===================

The GDS of commit 8b8c61b broke the kit's antenna rule inside
``u_replay0`` at its input ``A_BIST_ADDR[5]`` (cumulative metal ratio
254.3 on Metal4 against 200), which the sign-off's ``antenna`` check,
reading the routed database, could not see (``full16.rst``). Run full16
put a diode at every SRAM input and met the rule on the GDS, but the
diodes on the SRAM clock nets raised lclk and tclk insertion over 2.7 ns.
This run leaves the clock nets out.

2. Stages
=========

=====================  ==========  =========================================
Stage                  Time        Result
=====================  ==========  =========================================
Global route           592 s       1,864 SRAM diodes; overflow 0, setup
                                   -0.189 ns, hold +0.156 / +0.010 ns
                                   (slow / fast); 802 hold cells
Detailed route         2,725 s     48,332, 20,414, 18,874, 584, 10, 3, 3
                                   and 0 violations; two antenna rounds
                                   (59 and 5 nets, 85 and 8 diodes);
                                   extracted setup -0.542 ns, hold
                                   +0.093 ns
ECO, first round       --          55 clock delay cells swapped, 7 cells
(func)                             sized, 4 nets buffered, 20 hold cells,
                                   one hold cell removed, 141 nets routed
                                   again; setup -0.103 ns, hold +0.173 ns
ECO, second round      --          2 cells sized, 5 nets routed again;
(func)                             setup -0.099 ns, hold +0.171 ns
ECO, third round       --          no change
(shift)
ECO stage              1,771 s     0 router markers, 0 antenna violations
Finish                 22 s        2.007 mm2 of cells (67.3% of the core),
                                   2,046 antenna diodes (1,864 at SRAM
                                   inputs)
=====================  ==========  =========================================

The slack figures up to global route are the flow's estimates at the slow
corner with 5% OCV and the setup uncertainty, the later ones the flow's own
extraction. Global route read -0.189 ns against -0.601 ns in run full15 and
-0.536 ns in run full16. The ECO stage ended at -0.099 ns on the flow's
extraction, at three ``u_mbist.mbist_fail`` registers (-0.099, -0.057 and
-0.031 ns), whose paths run 7.1 ns through the memory test's state decode;
its repair read +0.074 ns before the incremental route and -0.103 ns after.
The sign-off's own extraction gave +0.0006 ns (section 5).

The five pins over a limit after the ECO stage are buffers with 9 to 11
loads against the Liberty fanout of 8, each counting antenna diodes; the
sign-off's ``electrical`` check passed 28 of 28.

Of the 1,864 SRAM diodes, the nearest diode on each input's net lies a
median 51 um from the pin (Manhattan), over 100 um for 477 inputs and at
most 275 um. Design repair in the ``grt`` stage split some of their nets
with buffers after the diodes were placed: 59 diodes are no longer on the
net of the pin they were placed for, and 15 inputs have no diode on their
net.

.. image:: full17.png

3. Clock tree
=============

The project's clock script on ``final.odb`` (slow corner, maximum RC, late
derate) failed on insertion; skew, the hold-cell share and the other own
scripts passed.

=======  ===================  ===================  ===================
Clock    Insertion (ns)       Skew (ns)            SRAM lead (ns)
         full15 / full17      full15 / full17      full15 / full17
=======  ===================  ===================  ===================
lclk     2.645 / 2.761        0.353 / 0.440        0.198 / 0.113
cclk     2.646 / 2.641        0.325 / 0.396        0.261 / 0.294
sclk     2.622 / 2.599        0.240 / 0.284        none
tclk     2.677 / 2.820        0.377 / 0.566        0.219 / 0.179
=======  ===================  ===================  ===================

The latest lclk sinks are the 16 flops of ``u_tx_fetch.fetch_data``
(2.745 to 2.762 ns), and tclk reaches the same flops through its mux. Their
branch leaves the data clock gate ``u_tx_fetch.u_data_gate`` in front of
``u_stage3``'s pins and runs through ``clock_registers_root36122``, the
delay cell ``lclk_pad37139`` (``sg13g2_buf_2``, already the fastest cell
that the ECO stage swaps to), ``clock_registers_236121`` at (825, 726) um,
a 1.2 mm net to ``clock_registers_136118`` at (645, 1142) um past
``u_stage2``, and ``clock_registers_036107``. Its cells stand where they
stood in run full15. Timed the same way on both databases, the net
``clock_registers_2_net35835`` took 0.157 ns with a slew of 0.318 ns at
the far buffer in run full17, against 0.079 ns and 0.189 ns in the
baseline (run full15's layout), and the far buffer 0.252 against
0.206 ns; the gate's output came 0.029 ns later as well. The net's length
barely changed (1,187 against 1,171 um), but more of it runs on Metal4
(670 against 544 um) and less on Metal5 (509 against 627 um). The hold-cell
share is 1.99% (1,715 cells).

Not tried in this run: keeping that net on Metal5 or buffering it once
more, and bypassing or enlarging ``lclk_pad37139`` on the routed
database, each with a new timing check of the flops that the branch
clocks.

4. Antennas on the GDS
======================

``make own-antenna`` on this run's ``final.gds`` (4 threads, about 20
minutes) passed::

    antenna: Ant.b_Metal4 ratio 200.1 against 200, 2 gate(s) near (868.48, 507.68) um, stands (at most 220)
    antenna: Ant.b_Metal5 ratio 200.1 against 200, 2 gate(s) near (868.48, 507.68) um, stands (at most 220)
    antenna: Ant.b_TopMetal1 ratio 200.1 against 200, 2 gate(s) near (868.48, 507.68) um, stands (at most 220)
    antenna: Ant.b_TopMetal2 ratio 200.1 against 200, 2 gate(s) near (868.48, 507.68) um, stands (at most 220)
    antenna: 18 rules read, 8 marker(s) in 4 group(s), 8 of them at a metal ratio of at most 220
    antenna: PASS

The two gates are those of ``_159125_`` (``sg13g2_nor2_1``), a standard
cell; no gate inside an SRAM and no via rule has a marker. The ratio of
that net lies 0.05% over the kit's 200 and stands, listed, under the
check's acceptance of 220.

5. Sign-off
===========

The sign-off ran on this layout in parts, at commit 4ed24e8 with this
run's views committed, in a checkout of its own, while run full16's whole
sign-off run used 8 cores beside it:

* ``--only slack -j 4``: 63 of 63 in 293 s.
* ``--only rtl -j 2``: 7 of 7 in 564 s; 8 of 36,587 compare points (bits
  of ``u_tx_lcrc.sequence_part``) rest on 20,000 random cycles.
* ``--only`` every check but bench, coverage, mutants, rtl, goals, faults
  and record, ``-j 6``, 5,683 s::

      PASS  lvs          12 of 12 items passed, 2493 s
      PASS  power        6 of 6 items passed, 3878 s
      PASS  routing      6 of 6 items passed, 4730 s
      PASS  macros       15 of 15 items passed, 4783 s
      PASS  gatesim      24 of 24 items passed, 4804 s
      PASS  ir           2 of 2 items passed, 4820 s
      PASS  drc          3 of 3 items passed, 5683 s
      SIGNOFF PARTIAL nooksack_dll (not signed off): 25 passed; not applicable: frozen, levels;
        not run: bench, coverage, mutants, rtl, goals, faults, record

  Lock, rebuilt, design, placement, size, structure, antenna, crossings,
  equiv, grid, parasitics, electrical, corners, slack, exceptions, clocks,
  constrained and sdc passed too.

The figures: setup +0.0006 / +1.497 / +2.201 ns (func, slow / typical /
fast), +15.83 ns in shift and capture at the slow corner, hold +0.206 /
+0.108 / +0.050 ns, static IR drop 0.172% (2.07 mV), power 139.0 mW,
54,262 cells without buffers and ties (77,516 placed), die 3,059,389 um2.
The worst setup path ends at ``u_mbist.mbist_fail`` as in the flow's
extraction (section 2), with 0.6 ps to spare.

The bench, coverage, mutant and fault checks read the RTL and the bench
alone, which run full17 shares with run full16, and passed in run full16's
whole sign-off run (``full16.rst``). No whole run, and so no ``goals`` or
``record`` check, has been made on this layout; the own scripts passed 4
of 5, the clock script failing on insertion (section 3).
