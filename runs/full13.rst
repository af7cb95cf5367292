=============================================
Run full13: the layout pass of the mended RTL
=============================================

Run full13 is the layout of every RTL mend after release 1.1, from an empty
build in a clean checkout of commit 0719118 (RTL of f51bc96 with the comment
change of 0a8482e, clock stage of ``runs/cts8.rst``), on 8 threads. Its ECO
stage is that of commit add9a38, which was written during the run, after
global route had shown the miss described below. The ECO stage of run
full14 is written on this run's routed database.

1. Stages
=========

The stages ran on a machine shared with a sign-off bench and mutant run on
4 cores.

======================  ==========  ==========================================
Stage                   Time        Result
======================  ==========  ==========================================
Synthesis               139 s
Placement               814 s       WNS +0.191 ns cclk, +0.229 ns lclk,
                                    64% utilization
Clock tree              322 s       setup -0.043 ns, hold +0.093 / +0.070 ns
                                    (slow / fast)
Global route            771 s       overflow 0, setup -2.188 ns,
                                    hold +0.235 / +0.054 ns, 1,133 hold cells
Detailed route          3,978 s     46,595, 20,180, 111 and 0 violations
                                    after iterations 0 to 3; extracted setup
                                    -2.434 ns, hold +0.022 ns, 23 pins over
                                    an electrical limit
ECO, first round        --          one load moved off a hold cell, one hold
                                    cell made faster, 13 cells sized or
                                    added; setup -0.010 ns, hold +0.151 ns
ECO, second round       --          2 cells; setup +0.073 ns, hold
                                    +0.151 ns, 6 fanout pins
ECO, third round        --          no change
ECO stage               1,550 s     0 router markers, 0 antenna violations
Finish                  18 s
======================  ==========  ==========================================

The slack figures up to global route are the flow's estimates at the slow
corner with 5% OCV and the setup uncertainty. The later ones are on the
flow's own extraction.

2. Cause and fix
================

Global route's hold repair inserted 1,133 delay cells, against 672 in run
full12 on nearly the same RTL, and setup fell from -0.336 ns after its
setup repair to -2.188 ns, all of it on the memory test's address counter::

    0.505    3.161 ^ u_mbist.address[0]_reg/Q (sg13g2_sdfrbpq_2)
    1.099    4.260 ^ hold38544/X (sg13g2_dlygate4sd3_1)
    0.689    4.950 ^ fanout32863/X (sg13g2_buf_2)
    ...
   12.251   data arrival time at u_mbist.address[7]_reg/D
   -2.188   slack (VIOLATED)

The delay cell served the hold of ``u_mbist.stage_bist_address[0]``, whose
clock the global-route estimate put 0.8 ns after that of the counter, and
it drove the counter's own logic as well. That estimate reads the root net
of the lclk register tree with 0.728 pF of wire where the placement
estimate reads 0.443 pF, because its route detours around the SRAMs and
through Metal2 and Metal3 at the centre, and it times the branch below it
0.52 ns slower (``runs/cts8.rst`` reports the same bias of about 0.6 ns).
On the extracted parasitics after detailed route the cell was not needed on
the counter's side: the ECO stage of add9a38 moved ``fanout32863/A`` to the
delay cell's input, with 0.132 ns of hold left at its paths, and swapped one
more hold cell on a failing path for a faster one. Setup was then met after
the second round.

3. Clock tree
=============

The project's clock script on ``final.odb`` (slow corner, maximum RC, late
derate) gave:

=======  ==========  =======  ===========  =========  ========
Clock    Insertion   Skew     Skew limit   SRAM lead  Verdict
=======  ==========  =======  ===========  =========  ========
lclk     2.834 ns    0.588    0.6          0.176      fail
cclk     2.659 ns    0.401    0.6          0.239      pass
sclk     2.558 ns    0.193    0.6          --         pass
tclk     2.844 ns    0.634    0.8          0.199      fail
=======  ==========  =======  ===========  =========  ========

Skew is met on every clock, and insertion misses 2.7 ns on lclk and on tclk,
which reaches the same trees through the clock muxes. Of the 2,008 register
clock pins later than 2.65 ns, 1,955 lie under delay cells that the clock
stage put on branches that were early on placement estimates. Routed, the
root net's detours make those branches the late ones, and the latest
(``u_rx_tlp_check.queue[211]``, 2.834 ns) is reached through a 0.564 ns
stage from the root and a 0.338 ns delay cell. Run full14 takes those delay
cells out on the routed database.

.. image:: full13.png

4. Sign-off
===========

``make signoff-tool SIGNOFF_FLAGS=--record`` started on this layout with the
views of commit 3f2f402 and was stopped after 84 minutes, when run full14
replaced the layout. By then it had passed ``lock``, ``rebuilt`` (9 of 9,
so the views written from each mode's full constraints rebuild exactly),
``design``, ``size``, ``structure``, ``placement`` and ``antenna``. Its
other checks did not finish. The project's own scripts (``make
signoff-own``) gave scan shift pass (11,274 flip-flops in 8 chains), the
four-state reset simulation pass, the floorplan rules 47 of 47, and the
clock script fail on insertion as in section 3.

5. What was not run
===================

The sign-off run did not finish, so this layout has no sign-off verdict,
and its insertion miss was mended only in run full14, whose figures the
README gives.
