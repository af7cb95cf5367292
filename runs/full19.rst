==================================================================
Runs full19 and full20: clock ECO trials on run full18's route
==================================================================

Runs full19 and full20 ran the ECO stage, the ``antenna_eco`` stage and
finish again on run full18's routed database (``route.odb``, whose stage
digests they share), in a checkout and build of their own on 8 threads,
while run full18's whole sign-off run used 8 cores beside them. They try
the insertion mend of the ECO stage that commit a68dd42 holds (run full19)
and a lower limit (run full20). The
sign-off was not run on either layout; the figures below are the flow's
own extraction and the project's clock script.

1. Cause
========

Run full18 missed the 2.7 ns insertion target on lclk (2.822 ns) and tclk
(2.851 ns) at the replay read-data flops. Their clock gate
``u_replay_buffer.u_read_gate`` (``sg13g2_slgcp_1``, the only size) drives
its root buffer ``clock_registers_root36325`` 240 um away alone; its
output slews at 0.54 ns, and gate and root buffer take 0.89 ns together.
Every other clock gate's root buffer or pad stands within 61 um of its
gate (``runs/full18.rst``, section 3).

2. Run full19: root buffer beside its gate
==========================================

In each ``func`` round, after the pad trim, a root buffer more than 100 um
from its clock gate whose latest sink lies over the trim limit (2.62 ns) is
moved beside the gate, legalized with every other cell locked, and its
nets are routed again (``move_gate_roots``). The first round moved
``clock_registers_root36325`` (latest sink 2.792 ns on the session's
reading after the pad trim); the rest of the stage ran as in run full18.

==================  =====================  =====================
Figure              Run full18             Run full19
==================  =====================  =====================
ECO rounds, setup   -0.152, +0.139,        -0.085, +0.051,
(flow extraction)   +0.139 ns              +0.051 ns
ECO rounds, hold    +0.028, +0.072,        +0.029, +0.063,
(slow)              +0.072 ns              +0.063 ns
Insertion, lclk     2.822 ns               2.672 ns
Insertion, cclk     2.618 ns               2.618 ns
Insertion, sclk     2.614 ns               2.614 ns
Insertion, tclk     2.851 ns               2.702 ns
Skew lclk / tclk    0.531 / 0.640 ns       0.381 / 0.490 ns
==================  =====================  =====================

lclk met the target; tclk missed it by 2 ps at the flops of
``u_tx_fetch.fetch_data``. Their leaf buffers hang off
``clock_registers_136116``, behind the pad ``lclk_pad37138``
(``sg13g2_buf_2``, 0.25 ns), which the ECO session had read under
2.62 ns in both ``func`` rounds; after the third round's 149 hold cells
and 300 rerouted nets, the clock script read that branch at 2.672 ns on
lclk and 2.702 ns on tclk.

3. Run full20: limit 2.58 ns
============================

Run full20 ran the flow of run full19 with both limits of the ``func``
rounds (pad trim and root-buffer move) at 2.58 ns in place of 2.62 ns in
``flow/eco.tcl``; that edit is not committed.

==================  =====================  =====================
Figure              Run full19             Run full20
==================  =====================  =====================
First round         73 pads swapped, 21    109 pads swapped, 38
                    taken out, root        taken out, root
                    buffer moved           buffer moved
Second round        one pad taken out      4 pads swapped, one
                                           taken out
ECO rounds, setup   -0.085, +0.051,        -0.414, -0.274,
(flow extraction)   +0.051 ns              -0.274 ns
ECO rounds, hold    +0.029, +0.063,        +0.058, +0.103,
(slow)              +0.063 ns              +0.103 ns
Insertion, lclk     2.672 ns               2.579 ns
Insertion, cclk     2.618 ns               2.580 ns
Insertion, sclk     2.614 ns               2.580 ns
Insertion, tclk     2.702 ns               2.609 ns
Skew, functional    0.381 / 0.382 /        0.284 / 0.344 /
(lclk / cclk /      0.311 ns               0.279 ns
sclk)
Skew, tclk          0.490 ns               0.397 ns
Hold-cell share     --                     2.18%
==================  =====================  =====================

Run full20 met the insertion target on every clock with its skew, but the
flow's extraction read setup at -0.274 ns, at ``u_ahb_regs.ahb_hresp`` and
the AHB read-data registers on cclk, whose branches lost more pads at the
lower limit; the test round, which repairs hold only, followed. The
sign-off's extraction read 0.1 ns better than the flow's in run full17,
which would not close this. Run full19's hold-cell share was not measured
(its build was reused for run full20).

4. Next step
============

A limit that follows the clock: lclk's register trees need the margin of
run full20 (the fetch data branch, 2.702 ns on tclk in run full19), while
cclk and sclk met the target in run full19 with the limit at 2.62 ns. A
func round after the test round, or setup repair in it, would also see
what the test round's reroutes cost.
