=====================================================
Run cts7: memory-test rows kept apart, setup missed
=====================================================

Run cts7 took commit 95da7bc, the RTL of commit b05e1a9, in which each SRAM
row has its own copy of the memory test's row registers, with the flow of
commit e684b6f, from synthesis to global route on 8 threads. Placement met every clock with
more room than run cts6, but the clock tree and global route lost up to
4.5 ns on the memory test's address counter, and global route ended at
-2.921 ns of setup.

===================================  ======================  ======================
Figure                               cts6 (RTL 527b42d)      cts7 (RTL b05e1a9)
===================================  ======================  ======================
Cells after ABC buffer removal       53,974                  53,758
Flip-flops                           11,157                  11,187
Starting utilization                 52.2%                   52.2%
lclk chains                          1,949 or 1,950          1,957 each
Placement WNS lclk / cclk (ns)       +0.276 / +0.166         +0.523 / +0.283
Placement area (um2)                 1,889,192 (63%)         1,890,912 (63%)
Clock tree setup, slow (ns)          -0.136                  -0.875
Clock tree hold, slow / fast (ns)    +0.126 / +0.072         +0.096 / +0.073
Clock tree hold cells                825                     922
Spread lclk / cclk / sclk (ns)       0.271 / 0.327 / 0.195   0.282 / 0.267 / 0.220
Global route setup, slow (ns)        -0.519                  -2.921
Global route TNS (ns)                -2.58                   -10.95
Global route hold, slow / fast (ns)  +0.132 / +0.048         +0.078 / -0.144
Global route hold cells              459                     985
Global route pins over slew limit    0                       3 (1.02 ns)
Cells after global route             74,656                  75,013
Area after global route (um2)        1,975,599 (66%)         1,987,596 (67%)
===================================  ======================  ======================

The worst path after global route, on placement estimates of ``grt.odb``,
runs from the March element register through the direction decode and the
address incrementer and decrementer to the top address bit::

    u_mbist.element[0]_reg/Q   3.210
    ... 19 gates, most of them sg13g2_a21oi_1, nor2 and o21ai_1 ...
    u_mbist.address[7]_reg/D  11.787   required 9.760   slack -2.027

On placement the same 20 gates took 4.88 ns (+2.478 ns). Their cells lie
east of the spine just above ``u_replay1``, beside the memory-test and scan
pins, and a probe in the clock stage showed them moved 40 to 130 um by the
legalization of the tree buffers and again by the legalization after hold
repair, with 100 hold cells added to that corner at the clock tree and 194
by global route (the corner's cell area went from 63% to 76%). Their loads
grew from 0.004 to 0.05 pF on single-drive gates, and the setup repair of
both stages only sizes cells. Setup repair at global route had reached
-0.413 ns before hold repair, whose legalization spread the path again.

The miss is the counter's depth in a crowded corner, not the row copies
themselves, and it calls for a shallower address counter in the RTL, for
example a registered direction and end-of-element flag ahead of a single
increment by +1 or -1. Locking the placed logic while new buffers are
legalized would keep the path together, but it changes the clock tree that
the crossings' hold repair relies on (``full8.rst``), so it was not tried.

Hold at the fast corner missed by 0.144 ns after repair, the last endpoint
being ``u_mbist.replay_bist_address[4]_reg/SCD``. The floorplan rules passed
(47 of 47 on ``grt.odb``), and the scan shift simulation passed on the
netlist of ``grt.odb`` (11,187 flops in 8 chains, 3,914 shift cycles).
Nothing after global route was run.
