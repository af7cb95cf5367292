=====================================================================
Run full18: diodes at SRAM gates, late clock pads out, antenna ECO
=====================================================================

Run full18 laid the block out from an empty build with the flow of commit
c666bb9, on 8 threads: synthesis to GDS in one ``make finish``, with the
``antenna_eco`` stage added and run after the ECO stage had ended. Its
views are those of commit b6e2747.

1. Cause of the run
===================

Run full17 met the kit's antenna rule on the GDS with a diode at every SRAM
signal input, but left three weaknesses: no diode at the gates that SRAM
outputs drive, 59 diodes that design repair had moved off their pin's net
(15 SRAM inputs without one), and an lclk and tclk branch behind a
``sg13g2_buf_2`` clock pad that the ECO stage could not make faster
(insertion 2.761 ns lclk, 2.820 ns tclk against 2.7 ns). Commit 184e8b2
adds a diode at every standard-cell input that an SRAM output drives,
joins each diode to its pin's net again before the last incremental route
of the ``grt`` stage, and lets the ECO stage take such pads out, with its
limit lowered from 2.65 to 2.62 ns.

2. Stages
=========

=====================  ==========  =========================================
Stage                  Time        Result
=====================  ==========  =========================================
Synthesis              67 s
Placement              410 s       64% utilization
Clock tree             318 s       setup -0.018 ns, hold +0.074 / +0.056 ns
                                   (slow / fast), as in run full15
Global route           568 s       2,131 diodes (1,864 at SRAM inputs, 267
                                   at gates that SRAM outputs drive), 67
                                   joined to their pins' nets again;
                                   overflow 0, setup -0.718 ns, hold
                                   +0.090 / +0.077 ns
Detailed route         3,630 s     48,493, 20,300, 19,337, 702, 20, 17, 17
                                   and 0 violations; antenna rounds of 73,
                                   4, 1 and 1 diodes, one net left
ECO, first round       --          extracted setup -1.244 ns; 73 clock
(func)                             delay cells swapped and 21 clock pads
                                   taken out, none left with a sink over
                                   2.62 ns on the session's timing; 140
                                   cells new or resized, 261 nets routed
                                   again; setup -0.152 ns, hold +0.028 ns
ECO, second round      --          one more pad taken out, 16 cells new or
(func)                             resized, 34 nets routed again; setup
                                   +0.139 ns, hold +0.072 ns
ECO, third round       --          149 hold cells at the input ports in
(shift)                            shift, 300 nets routed again; 0 router
                                   markers, 0 antenna violations
ECO stage              3,652 s
Antenna ECO            13 s        nothing to size (0 violations)
Finish                 14 s        2.014 mm2 of cells (68% of the core)
=====================  ==========  =========================================

The slack figures up to global route are the flow's estimates at the slow
corner with 5% OCV and the setup uncertainty, the later ones the flow's own
extraction. Global route read -0.718 ns at ``u_mbist.address[7]``, behind a
1.1 ns hold cell on ``u_mbist.address[0]``; the ECO stage's first round
moved the counter's load off that hold cell (hold 0.577 to 0.165 ns) and
sized 13 cells. The memory test's ``mbist_fail`` registers were again the
worst setup endpoints in every round.

The net of the ``ahb_irq`` output buffer ``output32281`` at the east edge
kept a Metal2 ratio of 310 against 200 through the route stage and the
first two ECO rounds: twelve router diodes on its net stood 75 to 102 um
from the buffer, on the nearest free sites. The third round's antenna
repair cleared it. The ``antenna_eco`` stage (commit c666bb9), which sizes
such a gate up, cleared it on the second round's database in a trial and
found nothing to do on the final one.

Each ECO round that found an SRAM output over its slew limit put an
``sg13g2_buf_8`` at the macro's origin, which legalization moved up to
258 um; ``u_replay1``'s ``A_DOUT[32]`` now runs through three such buffers
(one from each round).

.. image:: full18.png

3. Clock tree
=============

The project's clock script on ``final.odb`` (slow corner, maximum RC, late
derate) failed on insertion; skew passed.

=======  ===================  ===================
Clock    Insertion (ns)       Skew (ns)
         full17 / full18      full17 / full18
=======  ===================  ===================
lclk     2.761 / 2.822        0.440 / 0.531
cclk     2.641 / 2.618        0.396 / 0.382
sclk     2.599 / 2.614        0.284 / 0.311
tclk     2.820 / 2.851        0.566 / 0.640
=======  ===================  ===================

The latest sinks are the 128 flops of ``u_replay_buffer.replay_tlp_data``
(up to 2.822 ns on lclk and 2.851 ns on tclk), which hold the replay SRAMs'
read data along the south row from x = 230 to 1,660 um. Their clock gate
``u_replay_buffer.u_read_gate`` stands at (970, 197) um and its root buffer
``clock_registers_root36325`` 240 um away at (1,176, 163) um: the gate,
``sg13g2_slgcp_1``, drives that wire alone, its output slews at 0.54 ns,
and gate and root buffer take 0.89 ns together (1.367 ns at the gate's
clock pin, 2.257 ns at the root's output). No clock pad lies on this
branch, so the ECO stage's pad trim does not reach it. Every other clock
gate's root buffer or pad stands within 61 um of its gate. The next latest
tclk sinks are the flops of ``u_tx_fetch.fetch_data`` at 2.701 ns (2.672 ns
on lclk), behind the branch whose ``sg13g2_buf_2`` pad the first ECO round
took out.

The ECO stage's own reading of a branch after a pad is taken out has no
wire to the moved pins, so it read the pads' sinks at 2.33 to 2.59 ns
where the extraction after the route reads them higher; the second round,
on fresh parasitics, found one more pad over 2.62 ns.

4. Antennas on the GDS
======================

``make own-antenna`` on ``final.gds`` (4 threads) passed: 26 markers in 13 groups, all at a metal ratio of at most 220; three standard-cell gate pairs at 201.1, 201.7 and 203.4 near (98.6, 1178.4), (103.9, 1163.2) and (109.6, 1187.9) um, beside hold cells of the ECO stage's shift round. No marker at an SRAM pin. The sign-off's ``antenna`` check passed.

5. Sign-off
===========

``make signoff-tool SIGNOFF_FLAGS=--record`` at commit b6e2747 on 8 cores: ``electrical`` failed (19 of 28: capacitance of ``u_replay1.u_macro/A_DOUT[32]`` 125.6 fF and ``A_DOUT[29]`` 83.87 fF against 64 fF); lock, rebuilt, design, size, structure, equiv, antenna, grid, crossings, lvs, placement, power, bench (18 of 18), coverage, parasitics, corners, slack (63 of 63), routing, macros, gatesim (24 of 24), ir, mutants (survivor 31 as before), clocks, exceptions, constrained, sdc, rtl (7 of 7, 8990 s), drc (3 of 3) and goals passed; ``faults`` and ``record`` had not ended when this record was written. ``make signoff-own``: scan shift (11,274 flops), reset, floorplan (47) and antenna passed, clock failed on insertion; hold share 2.33% (2,020 cells) measured alone.
