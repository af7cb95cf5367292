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
