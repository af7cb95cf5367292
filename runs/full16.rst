=====================================================
Run full16: a diode at every SRAM input, clocks too
=====================================================

Run full16 is the first layout with an antenna diode in front of the SRAM
inputs (commit 00f21c1). It took the placement and clock tree of the
baseline build below and ran global route, detailed route, the ECO stage
and finish on 8 threads. It met the antenna rule on the GDS at every SRAM
input but missed the insertion target on lclk and tclk, because the
diodes on the SRAM clock nets slowed those nets. Run full17
(``full17.rst``) is the same run without diodes on clock nets.

1. Cause of the run
===================

The sign-off's ``antenna`` check runs ``check_antennas`` on the routed
database, which knows an SRAM only by its LEF: one gate area and a partial
metal area on Metal2 for each input. The GDS also holds the macro's own
wire, which the LEF puts at up to 82.4 of the allowed cumulative ratio of
200 (``ANTENNAMAXAREACAR``), and the kit's rule counts a driver only from
the metal layer that joins it to the gate.

A baseline build of commit 8b8c61b from an empty build on 8 threads
reproduced run full15 to the figure (route violations 47,472 to 0, ECO
setup +0.086 ns, hold +0.049 ns). The project's GDS antenna check
(``tests/antenna/run.sh``, implementation flow document section 12.2)
found on its ``final.gds``:

=================  =================================  ==============  ===========
Gates near (um)    Cell                               Worst ratio     Verdict
=================  =================================  ==============  ===========
578.69, 86.50      ``u_replay0.u_macro`` (SRAM)       254.3, Metal4   fails
1215.80, 623.89    ``u_phase_table.u_macro`` (SRAM)   205.2, Metal4   stands
1445.49, 452.59    ``hold38689`` (delay cell)         203.9, Metal3   stands
819.09, 1106.74    ``hold39541`` (delay cell)         203.3, Metal4   stands
891.46, 1288.80    ``u_stage0.u_macro`` (SRAM)        202.2, Metal4   stands
947.25, 1115.90    ``hold39153`` (delay cell)         201.7, Metal3   stands
2111.05, 896.82    ``stage_write_data[122]`` flop     200.9, Metal4   stands
1228.24, 904.47    ``stage_write_data[89]`` flop      200.6, Metal2   stands
1767.12, 180.22    ``u_status_sync`` first stage      200.2, Metal4   stands
=================  =================================  ==============  ===========

A ratio fails above 220 and stands, listed, from 200 to 220 (the
acceptance of the check, implementation flow document section 12.2). The
failing gates lie inside ``u_replay0`` under its pin ``A_BIST_ADDR[5]``
(pin at x = 579.99 um, net ``net31296``). Two more SRAM inputs, of
``u_phase_table`` and ``u_stage0``, lie 2.6% and 1.1% over 200, and six
standard-cell gates 0.1% to 2.0% over it (the flops are
``u_tx_ingress.stage_write_data[122]_reg``, ``[89]_reg`` and
``u_ahb_regs.u_status_sync.first_stage[2]_reg``).
No via rule (``Ant.d``) and no other antenna rule has a marker.

2. Change
=========

``flow/macro_diodes.tcl`` places one ``sg13g2_antennanp`` in front of each
signal input of the seven SRAMs, joined to the pin's net, at the start of
the ``grt`` stage, and detailed placement legalises them. In this run all
1,886 inputs got one, the 22 clock pins included.

3. Stages
=========

=====================  ==========  =========================================
Stage                  Time        Result
=====================  ==========  =========================================
Global route           532 s       1,886 SRAM diodes; overflow 0, setup
                                   -0.536 ns, hold -0.259 / -0.070 ns
                                   (slow / fast), at 10 and 14 inputs of
                                   ``u_replay1``
Detailed route         2,441 s     49,046, 20,929, 19,039, 557, 1 and 0
                                   violations; 56 antenna nets, 94 diodes;
                                   extracted setup -1.050 ns, hold
                                   -0.250 ns
ECO stage              1,848 s     93 + 7 clock delay cells swapped, 68
                                   hold cells in func and 126 in shift;
                                   setup +0.083 ns, hold +0.063 ns
Finish                 17 s        2.012 mm2 of cells (67.4% of the core)
=====================  ==========  =========================================

The slack figures are the flow's, at the slow corner, estimated up to
global route and extracted after. The hold misses at global route ended at
``u_replay1``'s inputs, whose clock pin ``A_BIST_CLK`` arrived at 3.109 ns.

4. Clock tree
=============

The project's clock script on ``final.odb`` (slow corner, maximum RC,
late derate) failed:

=======  ===================  ===================  ===================
Clock    Insertion (ns)       Skew (ns)            SRAM lead (ns)
         full15 / full16      full15 / full16      full15 / full16
=======  ===================  ===================  ===================
lclk     2.645 / 2.763        0.353 / 0.408        0.198 / 0.005
cclk     2.646 / 2.643        0.325 / 0.409        0.261 / 0.173
sclk     2.622 / 2.612        0.240 / 0.282        none
tclk     2.677 / 2.785        0.377 / 0.573        0.219 / 0.062
=======  ===================  ===================  ===================

The SRAM lead is the mean register arrival less the mean SRAM clock
arrival, so the lclk SRAM clock pins came 0.19 ns later than in run
full15. Each SRAM clock net is a short leaf net from the clock stage's own
delay cell or buffer, 15 to 20 um in front of the pin; with the diodes it
gained branches to diodes that legalisation had put up to 220 um away
(``u_replay1``: 1774.56 um against a pin at 1554.24 um; ``u_stage0``
``A_BIST_CLK``: 457.44 um against 628.93 um), and the ECO stage buffered
``u_replay1``'s clock net with a ``sg13g2_buf_8``. In the baseline GDS no
SRAM clock pin had an antenna marker, and its driver joins the pin on
Metal2 or Metal3 (the DEF of the baseline routes ``u_replay0``'s clock net
on Metal2 and Metal3 only). Commit 05f3104 therefore leaves clock nets
out.

The floorplan rules (47 of 47), the scan shift (11,274 flip-flops, 8
chains) and the four-state reset simulation passed on this build.

5. Antennas on the GDS
======================

``make own-antenna`` on this run's ``final.gds`` passed, with two nets
listed between 200 and 220 and no other marker:

=================  =================================  ==============  ===========
Gates near (um)    Cell                               Worst ratio     Verdict
=================  =================================  ==============  ===========
453.03, 863.88     ``u_stage2.u_macro`` (SRAM)        210.9, Metal2   stands
106.77, 1214.18    ``hold39691`` (delay cell)         204.7, Metal3   stands
=================  =================================  ==============  ===========

The ``u_stage2`` gates lie under its pin ``A_BIST_DIN[10]``, whose net
also reaches ``A_BIST_DIN[0]``, ``[2]`` and ``[4]`` and carries their
three diodes, 100 to 200 um away; the diode placed for ``A_BIST_DIN[10]``
had been moved to another net when design repair buffered this one. The
first run of the check on this GDS could not write its report (KLayout
took the relative report path from the layout's folder) and failed, as a
check without a report must; the run above is the second, at commit
7166842.

6. Sign-off
===========

``make views`` wrote this run's views (commit 8632de3), and ``make
signoff-tool SIGNOFF_FLAGS=--record`` ran the whole sign-off on 8 cores
for 2 hours 42 minutes, beside run full17's flow on 8 threads. It ended::

    SIGNOFF FAIL nooksack_dll (not signed off): 30 passed; failed: rtl;
      not applicable: frozen, levels, record

Every other check passed: setup +0.185 / +1.527 / +2.225 ns (func, slow
/ typical / fast), +15.71 ns in shift and capture, hold +0.101 / +0.060 /
+0.048 ns, electrical 28 of 28, the routed database's ``antenna``, DRC 3 of
3, LVS 12 of 12, static IR drop 0.185% (2.22 mV), power 139.5 mW, bench
18 of 18, gatesim 24 of 24, coverage 98.79 / 97.09% and mutants 96.7 /
95.0% with survivors 31 and 100, the same draw and verdicts as in run
full15's sign-off. The bench is that of commit 5ae5a44, with the
sequence-number wrap in the ``credits`` run.

The ``rtl`` check failed as in the whole runs of runs full10, full11 and
full14::

    FAIL  rtl          4 of 6 items passed, 7550 s
      fail outputs: 2 of 603 outputs differ from the RTL: tl_dl_up, pipe_tx_datak[7]
      fail registers: 2694 of 11184 registers' next states differ from the RTL: ...

On run full17, with the same RTL and synthesis, it passed alone (7 of 7,
564 s). The ``record`` check wrote run full16's figures to
``runs/signoff.csv``; that file was not committed, since run full16's
layout was not kept.
