=====================================================================
Run full21: root buffers beside their gates, ECO buffers at their pins
=====================================================================

Run full21 laid the block out from an empty build on 12 threads, synthesis
to GDS in ``make finish``. The stages up to the detailed route ran with the
flow of commit d342a26; ``flow/eco.tcl`` was changed (commits 48dd5cf and
c2c5f7c) while the route ran, and ``make`` was stopped once the route stage
had its stamp and started again, so the ECO stage ran with commit c2c5f7c.
The ``antenna_eco`` stage stopped on a legalization check and ran again with
the change of commit c1e6e7d. The stages' stamps, which hash their inputs'
content, match commit c1e6e7d, so that commit rebuilds this layout. Its
views are those of commit 73586fc.

1. Cause of the run
===================

Run full18's layout failed the sign-off's ``electrical`` check (five SRAM
output pins over their capacitance limit, 125.6 fF at
``u_replay1.u_macro/A_DOUT[32]`` against 64 fF) and the project's clock
script (insertion 2.822 ns on lclk, 2.851 ns on tclk against 2.7 ns). The
causes, as read on run full18's databases:

- The ECO stage judged a driver without a stronger twin by its cell. For an
  SRAM it buffered only the macro's first output pin, once a round, and put
  the buffer at the macro's origin, from where legalization moved it; in
  run full18's final database that buffer stands 572 um from
  ``A_DOUT[32]``, with two more buffers behind it from the later rounds.
- The clock stage centres each clock gate on its registers and puts its
  root buffer on the same spot. The replay read gate's registers lie on both
  sides of the spine, so the spot is at the spine's west edge, whose rows
  are full, and legalization moved the root buffer 229 um across the spine.
  The gate then drove that wire alone, and the branch balance brought every
  other branch to that late branch (target 1.677 ns from the muxes, 456
  delay cells).

Commit d342a26 fixes each root buffer more than 50 um from its gate beside
it, before the branches are balanced. Commits 48dd5cf and c2c5f7c judge each
violating net by its driving pin, insert the buffer at that pin, do not
buffer a pin that already drives an ECO buffer again, and give the clock pad
trim a limit per clock (lclk 2.58 ns, cclk and sclk 2.62 ns).

2. Trials before the run
========================

On run full18's placement (``cts.tcl`` of commit d342a26 in a build folder
of its own, 12 threads): the replay read gate's root buffer went from 228.6
to 13.0 um from its gate, two receive FIFO roots from about 51 to 10 um, and
the balance target fell from 1.677 to 1.528 ns with 355 delay cells. The
same placement, legalized with the root buffers alone and every other cell
held, left the replay root 75.7 um away, which is why the root is fixed on a
spot beside the gate instead.

On run full18's route, the first ECO round (3 threads, stopped after
legalization or after its route):

=================================  ==========================================
Placement of the pin buffers       Distance from the driving pin
=================================  ==========================================
at the pin, legalized alone        92 to 136 um (SRAM outputs 96 to 136 um)
fixed on a free row spot beside    2.0 to 17.6 um; the 20 locked cells under
the pin, cells under it moved      the spots moved up to 127 um (placement
aside                              and hold buffers)
the same, with the locked cells    129 cells freed, one moved 122 um
10 um around each spot freed too
=================================  ==========================================

The second and third kinds were dropped (commit c2c5f7c), since they move
logic that is timed and routed for the sake of a buffer. The first kind
already cut ``A_DOUT[32]``'s wire from 572 um, and a wire of up to 136 um is
under the SRAM output's 64 fF limit on the kit's wire capacitance (an
estimate; section 5 gives the sign-off's figure). The trials also showed
that the stage now buffers every violating SRAM output pin (four of
``u_replay1`` in the first round) where it buffered one a round before.

3. Stages
=========

=====================  ==========  =========================================
Stage                  Time        Result
=====================  ==========  =========================================
Synthesis              66 s
Placement              400 s       64% utilization, setup met on the
                                   placement estimate
Clock tree             246 s       3 root buffers fixed beside their gates
                                   (228.6 -> 13.0, 51.7 -> 10.5 and
                                   50.9 -> 9.1 um); target 1.528 ns from
                                   the muxes, 359 delay cells; mean arrival
                                   2.286 lclk, 2.349 cclk, 2.169 ns sclk
                                   (run full18: 2.457, 2.461, 2.355); setup
                                   -0.004 ns, hold +0.075 / +0.063 ns
Global route           573 s       2,131 SRAM diodes, 55 joined to their
                                   pins' nets again; overflow 0; setup
                                   -0.252 ns (run full18: -0.718), hold
                                   +0.137 / +0.060 ns
Detailed route         2,685 s     48,773 violations after the first
                                   iteration, 0 after the eighth; antenna
                                   rounds of 107, 4, 1 and 1 diodes, one
                                   net left (``output32281``)
ECO, first round       --          extracted setup -0.870 ns, hold
(func)                             +0.145 ns; 2 clock delay cells swapped,
                                   no pad taken out; 11 pins buffered (one
                                   SRAM output, eight hold cells, two
                                   gates), 24.0 to 126.5 um from their pins
                                   after legalization; 8 cells sized, 1
                                   hold cell; 21 cells new or resized, 41
                                   nets routed again; setup +0.156 ns, hold
                                   +0.234 ns
ECO, second round      --          nothing to change
(func)
ECO, third round       --          nothing to change (no input-port hold
(shift)                            miss at a 0.08 ns margin); 0 router
                                   markers, 1 antenna violation
ECO stage              1,313 s
Antenna ECO            174 s       ``output32281`` (``ahb_irq``'s output
                                   buffer) sized from ``sg13g2_buf_2`` to
                                   ``sg13g2_buf_8``, 2 nets routed again, 0
                                   markers, 0 antenna violations
Finish                 13 s        2.002 mm2 of cells (67% of the core),
                                   118,701 fill cells, 405 GDS cells
=====================  ==========  =========================================

The slack figures up to global route are the flow's estimates at the slow
corner with 5% OCV and the setup uncertainty, the later ones the flow's own
extraction. The first run of the antenna ECO stage stopped with DPL-0033:
the second and third ECO rounds had no change and left every cell locked,
so the legalizer kept the wider buffer where it stood, overhanging its row.
Commit c1e6e7d legalizes a sized cell whatever its status; ``make finish``
then reran only that stage and the finish. The ECO stage leaving the
database locked after a round without change is listed in the README.

.. image:: full21.png

4. Clock tree
=============

``make signoff-own`` ran the project's clock script on ``final.odb`` (slow
corner, maximum RC, late derate, from the clock port): pass.

=======  ===================  ===================
Clock    Insertion (ns)       Skew (ns)
         full18 / full21      full18 / full21
=======  ===================  ===================
lclk     2.822 / 2.576        0.531 / 0.480
cclk     2.618 / 2.595        0.382 / 0.428
sclk     2.614 / 2.381        0.311 / 0.171
tclk     2.851 / 2.606        0.640 / 0.480
=======  ===================  ===================

The hold-cell share is 1.64% (1,410 cells, 23,050 um2 of 1,402,245 um2).

5. Antennas on the GDS
======================

``make own-antenna`` on ``final.gds`` (4 threads) passed: 10 markers in 5
groups, all one gate pair at a cumulative ratio of 200.8 on Metal3 to
TopMetal2, near (1,824.7, 994.9) um, the input of the global route's hold
cell ``hold38099`` (``sg13g2_dlygate4sd3_1``); it stands under the check's
220. No marker at an SRAM pin. The other own scripts passed as well: scan
shift (11,274 flops in 8 chains, 3,920 shift cycles), the four-state reset
simulation and the 47 floorplan and scan rules, so ``make signoff-own``
passed 5 of 5.

6. Sign-off
===========

The first whole run, ``make signoff-tool SIGNOFF_FLAGS=--record
SIGNOFF_CORES=11`` at commit 73586fc, still had the pending rows of run
full18's misses. In 5,826 s every check that ended passed but
``electrical``, which failed on its pending row alone (28 of 29 items:
"nothing fails under the pending row nooksack_dll:electrical: remove the
row")::

    PASS  antenna      1 of 1 items passed, 82 s
    PASS  placement    3 of 3 items passed, 2346 s
    PASS  equiv        6 of 6 items passed, 2395 s
    PASS  crossings    23 of 23 items passed, 2406 s
    PASS  bench        18 of 18 items passed, 4598 s
    PASS  coverage     3 of 3 items passed, 4863 s
    PASS  lvs          12 of 12 items passed, 4971 s
    FAIL  electrical   28 of 29 items passed, 5026 s
    PASS  slack        63 of 63 items passed, 5029 s
    PASS  gatesim      24 of 24 items passed, 5083 s
    PASS  mutants      2 of 2 items passed, 5482 s
    PASS  drc          3 of 3 items passed, 5801 s
    PASS  rtl          7 of 7 items passed, 5826 s
    PASS  goals        7 of 7 items passed, 0 s

lock, rebuilt, design, size, structure, grid, parasitics, corners,
routing, macros, power, exceptions, clocks, constrained, sdc and ir passed
too. It was stopped while ``faults`` ran, the rows were removed (commit
3a0cb0d), and the whole run was started again on 14 cores.

The second whole run, ``make signoff-tool SIGNOFF_FLAGS=--record
SIGNOFF_CORES=14`` at commit 3a0cb0d with ``signoff/pending`` empty, ran
2 hours 6 minutes and passed::

    PASS  equiv        6 of 6 items passed, 215 s
    PASS  electrical   28 of 28 (worst capacitance u_replay1.u_macro/A_DOUT[22]
                       60.68 fF against 64 fF, slow corner)
    PASS  lvs          12 of 12 items passed, 2327 s
    PASS  drc          3 of 3 items passed, 3537 s
    PASS  mutants      2 of 2 items passed, 3869 s
    PASS  rtl          7 of 7 items passed, 4325 s
    PASS  gatesim      24 of 24 items passed, 4576 s
    PASS  power        6 of 6 items passed, 5058 s
    PASS  ir           2 of 2 items passed, 5345 s
    PASS  faults       1 of 1 items passed, 2222 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nooksack_dll: 31 passed; not applicable: frozen, levels, record

Its figures: setup +0.280 ns (func, slow, ``ahb_haddr[9]`` to
``u_ahb_regs.ahb_hrdata[4]``), hold +0.059 ns (fast corner, func and test
modes; +0.278 ns func slow), static IR drop 0.169% on VSS and 0.147% on VDD,
power 138.7 mW on the ``workload`` run at the typical corner (an estimate
without glitch power), cell area 1.402 mm2, wire 5.76 m. The ``record``
check wrote them to ``runs/signoff.csv``. ``rtl`` left 9 of 36,587 compare
points to random runs, bits of ``u_tx_lcrc.sequence_part``.
