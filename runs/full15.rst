================================================
Run full15: the layout of the timer-write mend
================================================

Run full15 lays out the RTL of commit 6d0f964, which keeps a timer write
made in the first cclk cycle after a cclk reset, together with every RTL
mend after release 1.1. It ran ``make finish`` from an empty build in a
clean checkout of that commit on 8 threads, with the clock stage of
``runs/cts8.rst`` and the ECO stage of commit ee5ed4d, so no script of the
layout changed since run full14. The machine also built and ran the
testbench on 3 to 4 cores during the run.

1. Cause of the run
===================

``timer_default`` in ``ahb_regs`` marks that no write has come since the
last cclk reset, and it selects the reset value for the first hand-over of
a timer word to lclk. It was set again in every cycle of the startup count,
so a write whose data phase fell in the first cycle out of reset cleared it
for one cycle only, and the first hand-over after the count sent the reset
value (the ``cclkreset`` bench run, verification document section
1.11). The flag is now set only up to the first clock edge after the reset.
The change touches two flip-flops' next-state logic, but a new synthesis
moves the whole placement, so the run starts from an empty build.

2. Stages
=========

=====================  ==========  =========================================
Stage                  Time        Result
=====================  ==========  =========================================
Synthesis              70 s
Placement              383 s       WNS +0.162 ns cclk, +0.603 ns lclk,
                                   64% utilization
Clock tree             253 s       setup -0.018 ns, hold +0.074 / +0.056 ns
                                   (slow / fast)
Global route           302 s       overflow 0, setup -0.601 ns, hold
                                   +0.187 / +0.064 ns
Detailed route         2,375 s     47,472, 19,958, 18,401, 389, 3 and 0
                                   violations after iterations 0 to 6;
                                   extracted setup -1.123 ns, hold
                                   +0.074 ns, 10 pins over a limit
ECO, first round       --          32 clock delay cells swapped, 10 cells
                       (func)      sized, one net buffered, 36 hold cells,
                                   156 nets routed again; setup +0.086 ns,
                                   hold +0.049 ns, 3 pins over a limit
ECO, second round      --          one clock delay cell swapped, 2 hold
                       (func)      cells, 6 nets routed again; no change of
                                   slack
ECO, third round       --          no change
                       (shift)
ECO stage              1,249 s     0 router markers, 0 antenna violations
Finish                 16 s
=====================  ==========  =========================================

The slack figures up to global route are the flow's estimates at the slow
corner with 5% OCV and the setup uncertainty, the later ones the flow's own
extraction. Global route read -0.601 ns against -2.188 ns in run full13,
whose hold repair had put a 1 ns delay cell on the memory test's address
counter. Here 941 hold cells stood after global route (894 after the clock
tree), and the ECO stage found none of them on a failing setup path.

The routed miss of -1.123 ns ended at ``u_mbist.mbist_fail[6]_reg/D``. The
clock delay cells swapped first took it to -1.057 ns, and setup repair on
the extracted parasitics met it with 10 upsized cells. The three pins over
a limit after the ECO stage are buffers with 15, 9 and 9 loads against the
Liberty fanout of 8. Of those loads 9, 1 and 1 are antenna diodes, and
without them each buffer drives at most 8 loads.

.. image:: full15.png

3. Clock tree
=============

The project's clock script on ``final.odb`` (slow corner, maximum RC, late
derate) gave the figures below, against run full14's.

=======  ===================  ===================  ==========
Clock    Insertion (ns)       Skew (ns)            Limit
         full14 / full15      full14 / full15      skew (ns)
=======  ===================  ===================  ==========
lclk     2.663 / 2.645        0.417 / 0.353        0.6
cclk     2.648 / 2.646        0.391 / 0.325        0.6
sclk     2.558 / 2.622        0.193 / 0.240        0.6
tclk     2.672 / 2.677        0.462 / 0.377        0.8
=======  ===================  ===================  ==========

Every clock meets 2.7 ns of insertion and its skew limit. The hold cells
take 2.19% of the standard-cell area.

A second ``make views`` on the same database wrote the slow model with the
two timing groups of ``cclk_rst_n`` (one to each clock) in the other order,
and the sign-off's ``rebuilt`` check failed on it::

    FAIL  rebuilt      8 of 9 items passed, 2 s
      fail views/nooksack_dll_slow.lib: 2 entries differ from
        build/nooksack_dll/views/nooksack_dll_slow.lib:
        nooksack_dll/cclk_rst_n/timing/(its groups), ...

That sign-off run was stopped. ``flow/views.tcl`` now sorts the timing
groups of each pin (commit 6e4191c), both writings sort to identical files,
and the views committed at 88cb164 are written that way.

4. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran in the same checkout at commit
88cb164, with the views of this run committed. It wrote the views once
more, then ran the sign-off command on 8 cores for 3 hours 4 minutes::

    PASS  rebuilt      9 of 9 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 2486 s
    PASS  lvs          12 of 12 items passed, 3342 s
    PASS  bench        18 of 18 items passed, 5755 s
    PASS  crossings    23 of 23 items passed, 6992 s
    PASS  electrical   28 of 28 items passed, 7062 s
    PASS  slack        63 of 63 items passed, 7063 s
    PASS  power        6 of 6 items passed, 7541 s
    PASS  coverage     3 of 3 items passed, 7759 s
    PASS  drc          3 of 3 items passed, 7954 s
    PASS  gatesim      24 of 24 items passed, 8149 s
    PASS  mutants      2 of 2 items passed, 8261 s
    PASS  ir           2 of 2 items passed, 8279 s
    PASS  rtl          7 of 7 items passed, 8594 s
      note: nothing fails under the pending row nooksack_dll:rtl in
        signoff 1.6d: remove the row if its fault is mended
    PASS  faults       1 of 1 items passed, 2103 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nooksack_dll: 31 passed; not applicable: frozen, levels, record

The ``rtl`` check kept the written reading of the RTL in this whole run,
unlike the whole runs on runs full10, full11 and full14, and its pending
row is removed. Its folder shows the written reading at the start of the
run, a second reading by ``read_verilog`` 49 minutes later that stopped
on the first SystemVerilog package, and the ABC step 2 hours 4 minutes
after the start, while alone on the same build (``--only rtl -j 4``, 600 s,
7 of 7) it reached that step within 5 minutes. What holds the check back
in a whole run is not stated by its output. Both runs left the same 8
of 36,587 compare points, bits of ``u_tx_lcrc.sequence_part`` and
``sequence_part_next``, to the 64 random runs.

The run gave the figures below, against run full14's.

==========================================  ===============  ===============
Figure                                      Run full14       Run full15
==========================================  ===============  ===============
Setup, func, slow / typical / fast          +0.257 / +1.561  +0.187 / +1.554
                                            / +2.242 ns      / +2.240 ns
Setup, shift and capture, slow              +16.04 ns        +15.97 ns
Hold, slow / typical / fast, every mode     +0.135 / +0.095  +0.169 / +0.096
                                            / +0.046 ns      / +0.048 ns
Static IR drop, VSS / VDD                   0.182 / 0.107%   0.177 / 0.100%
Power, workload, typical                    138.8 mW         138.9 mW
Cells, buffers and ties aside               54,260           54,262
Coverage, lines / branches                  98.79 / 97.09%   98.79 / 97.09%
Mutants, all / control                      96.7 / 95.0%     96.7 / 95.0%
Transmit / receive cycles per TLP           18.00 / 17.69    18.00 / 17.69
==========================================  ===============  ===============

The own scripts of ``make signoff`` then passed 4 of 4 on the same build:
the clock figures of section 3 and a hold-cell share of 2.19% (1,873
cells), the scan shift through 11,274 flip-flops in 8 chains, the
four-state reset simulation of the final netlist and the floorplan and
scan rules, 47 of 47.

The mutant draw follows the RTL, so it changed with commit 6d0f964. Its
survivors are 31 of the whole draw, an inverter stuck at 1 in the logic of
``u_tx_lcrc.sequence_part_next``, which also survived release 1.1's release
run, and 100 of the control draw, the missing reset of ``head_binary`` in
one ``tx_desc_fifo``. Both are explained by reasoning in the verification
document, section 3. Mutant 0 (``window_end`` never reset), a survivor of
the draw on f51bc96, was proved equivalent this time. The ``credits`` run
now also ends with 4,200 back-to-back TLPs through a whole wrap of the
sequence number, which no run had reached. On that bench the sign-off's
bench and coverage checks passed (``--only bench,coverage,mutants``, 18 of
18 and 3 of 3); its mutant check had not ended when this record was
written. The whole sign-off run of run full16, on the same RTL and bench,
passed the mutant check with the same survivors (``full16.rst``).
