===========================
Nooksack-DLL verification
===========================

The RTL of Nooksack-DLL is tested at its ports by one self-checking testbench,
``nooksack_dll_tb``, written from the interface specification. The testbench
places the RTL of ``nooksack_dll`` and the kit's SRAM models between models of
the block's neighbours: the link partner on the PIPE, the transaction layer on
both streams, an AHB-Lite master and the sample bus. A reference model of the
block serves as scoreboard. The ``signoff`` command builds the testbench in
Verilator, judges its twelve runs and measures line and branch coverage and
mutant detection on them. The project's own checks cover what the command does
not measure, and each of them has been made to fail on a damaged input.

Unless a figure names another run, it comes from run full4, which ran the
whole sign-off configuration at commit 8e0b497 on the RTL of commit 7a3f91c,
the frozen RTL, and on its layout. The bench is that of commit 84e0b72, and
the earlier run so_fn4 of that commit (bench, coverage and mutants only)
gave the same bench, coverage and mutant figures. Run so_verif ran the
lock, design, bench, coverage and mutant checks of sign-off at commit 67688e8
on the same RTL, with the bench changes of sections 1.3 and 1.5 (digest TLPs
and InitFC intervals in ``errors``, table reads in ``vcswitch``), and the
bench and coverage figures of sections 2.1 and 2.2 are its own. Run so_all
ran the bench, coverage, mutant, goal and fault checks at commit 8433eb2, on
the RTL of release 1.1 (commit b05e1a9), and sections 1.6 and 1.7 and the
release 1.1 figures of sections 2 and 3 come from it. The earlier runs
so_bench_cov2 (bench, coverage and mutants) and so_faults (bench, goals and
faults), on the RTL of commit 527b42d with the bench of commit 88ad717, gave
the same results apart from the coverage counts. Bench runs are named by
their ``+test=`` argument.

1. Testbench
============

1.1 Parts
---------

The testbench is made of the parts below. Each neighbour model checks the
rules of its own interface, and the reference model checks what passes
through the block.

.. list-table::
   :header-rows: 1
   :widths: 16 18 34 32

   * - Part
     - File
     - Function
     - Checks
   * - Top level
     - ``tb/nooksack_dll_tb.sv``
     - clocks started at random phases, resets, register setup, the twelve
       runs
     - room flag never low for 60 cclk cycles on an empty queue of a VC that
       is up, room flags low until ``tl_tx_ready`` returns after a cclk reset,
       ``scan_out`` never unknown in ``func``, ``mbist_done`` and
       ``mbist_fail`` low once ``mbist_run`` has been low for 16 link cycles
   * - Link partner
     - ``tb/pipe_partner.sv``
     - the data link layer of the other end, with its own sequence numbers,
       replay buffer and timer, Ack and Nak, InitFC and UpdateFC and SKP
       ordered sets, error injection in both directions, and an Ack or Nak
       in an exact cycle
     - framing, LCRC-32 and CRC-16 of every packet from the block, sequence
       order and go-back-N replay, replay only after a Nak or a timeout, no
       credit overrun, InitFC values against ``RX_CREDITn``, no UpdateFC
       ahead of the credits returned on ``tl_fc``, Ack latency, one Nak per
       error, SKP format and interval, one-cycle ``pipe_retrain`` pulse
   * - Transmit driver
     - ``tb/tl_tx_driver.sv``
     - presents queued TLPs on ``tl_tx`` in turn over the queues whose room
       flag is set
     - ``tl_tx_ready`` never low for three cycles in a row while the link is
       up, outside a reset or a drain
   * - Receive sink
     - ``tb/tl_rx_sink.sv``
     - takes ``tl_rx`` with ready always high, random, with periodic gaps or
       stopped, and returns credits on ``tl_fc`` after a delay or holds them
     - beats held until taken, framing, length against the header, the
       closing beat and beat budget after an lclk reset
   * - AHB-Lite master
     - ``tb/ahb_master.sv``
     - single and pipelined transfers with random ``ahb_hburst`` and
       ``ahb_hprot``
     - two-cycle ERROR response, no wait state in the address phase, no
       transfer longer than 400 cycles
   * - Sample checker
     - ``tb/sample_checker.sv``
     - a random word on ``sample_in`` in every sclk cycle
     - ``sample_out`` against the input of two cycles before, in every cycle
       after reset
   * - Reference model
     - ``tb/dll_model_pkg.sv``
     - scoreboard of both directions and mirror of the phase table
     - every TLP on the link was accepted, carries its content and leaves in
       queue order and by the ordering rule, replays equal the first
       transmission, grants follow the table or alternate, at most seven
       staged TLPs after a cclk reset, every received TLP delivered once, in
       order, with its content and VC
   * - Formats
     - ``tb/pcie_tlp_pkg.sv``
     - TLP and DLLP formats, LCRC-32, CRC-16, check counters
     -

1.2 Verdict and time limits
---------------------------

A failed check prints a ``MISMATCH`` line with a label that names the rule,
mostly by its section of the interface specification or its case of the
design review (for example ``7.2 lclk reset`` or ``R7 drain``). Each label
prints its first twelve mismatches and counts the rest. At the end of a run
the model checks that no accepted TLP was left unsent and that no TLP of the
link partner was left undelivered, except where a reset allows the loss. Most
runs then wait until every finite credit of the block has come back to the
link partner. A run passes when its last line is ``BENCH PASS``.

Every run has a watchdog of 600 us of simulated time, after which it prints
``BENCH FAIL``. Each wait for traffic has its own limit in link cycles and
fails with the backlog of every queue, and an AHB-Lite transfer fails after
400 wait cycles. The bench section of ``design.json`` lists the twelve runs
and allows 40 s for all of them together.

The bench is run by either command below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Output
   * - ``signoff run signoff/nooksack_dll.toml --only design,bench``
     - one item per run, the figures and ``report.json``
   * - ``tests/bench/run.sh``
     - one line per run with its result, time and figures, logs in
       ``build/bench/``

1.3 Runs
--------

The twelve runs are listed below with what each applies and what it checks
beyond the checks of section 1.1.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Stimulus
     - Checked
   * - ``workload``
     - 160 posted writes of 256 bytes in each direction, three quarters of
       the transmitted and two thirds of the received ones on VC1, link
       partner credits of 24 headers and 384 data on VC0 posted, UpdateFC
       every 64 link cycles, Acks after 48, register polling every 150 cclk
       cycles
     - no Nak, replay or discard, ``RX_CUT_COUNT``, ``RX_ERROR_COUNT`` and
       ``IRQ_STATUS[4:1]`` zero, ``STATUS`` 0xF, Ack within ``ACK_LATENCY``
       plus 60 link cycles, SKP count, both rates at most 18 link cycles per
       TLP, all credits back
   * - ``replay``
     - a Nak against a new TLP presented at each of 21 offsets, a replay
       timeout of 200 cycles with every copy of one TLP dropped, a TLP dropped
       three times, a Nak that also acknowledges, an Ack and a Nak during a
       replay, two Acks in one beat, ``CONTROL.RETRAIN``, then the replay
       timer cases of section 1.10
     - replay start at most 12 link cycles after the last Nak beat, a TLP
       granted during the Nak's decoding out within 6 cycles of it, first
       timeout replay 190 to 240 cycles after the TLP, ``pipe_retrain`` on
       the fourth replay and not after three replays that follow an Ack,
       ``REPLAY_COUNT``, ``ROLLOVER_COUNT`` and its clear on read,
       ``IRQ_STATUS`` bits 3 and 4, replay from the lost TLP only, no
       acknowledged TLP replayed later than 30 cycles after the Ack, restart
       at the same sequence number, no replay with Ack pairs, one
       ``pipe_retrain`` pulse per write, and the checks of section 1.10
   * - ``vcswitch``
     - a 256-entry table alternating the VCs with weights 1, 2 and 0, table
       on, infinite credits, 360 one-beat TLPs on alternating VCs with a
       table read every 1 to 12 cclk cycles until the traffic ends, then
       2,000 one-beat TLPs on alternating VCs with table reads and writes
       aimed at the end of their deferral (section 1.7), then 120 TLPs with
       four Naks, then the table off with 240 TLPs and ten Naks, then a
       table of weight-1 entries on alternating VCs, turned on while the link
       is down, with TLPs of 3 to 12 doublewords on both VCs and random table
       reads back to back for 20,000 link cycles (section 1.8)
     - every grant against the table phase, no idle link cycle between TLPs
       on different VCs in the first, second and last parts, more than 100
       and more than 1,000 VC changes, at least 150 aimed table accesses,
       table read-back, at most 16 wait cycles for each table access in
       traffic, ``REPLAY_COUNT``, alternation across cancelled grants without
       the table and with the weight-1 table
   * - ``errors``
     - link partner starting 900 link cycles late and held 700 cycles in
       FC_INIT1, the largest and smallest TLP with a digest of each queue
       type in both directions (section 1.5), with the first one each way
       lost once, LCRC, receive-status, invalid-lane and framing errors, lost,
       duplicated and EDB-nullified TLPs, DLLPs with a bad CRC (Ack, Nak and
       an UpdateFC that would open credits), Acks outside the window, Naks,
       seven overlong TLPs each followed by a good one, stray beats on both
       VCs, ``pipe_phy_link_up`` falling while a 17-beat TLP is accepted
     - no link up without InitFC, InitFC1 and InitFC2 sets 263 or 264 link
       cycles apart (section 1.5), every digest TLP on the link and on
       ``tl_rx``, ``RX_ERROR_COUNT`` at least 13 and cleared on read,
       ``IRQ_STATUS`` bit 2, no replay on a bad Nak, no overrun after a bad
       UpdateFC, overlong TLPs accepted and never on the link, stray beats
       accepted and dropped, ``tl_dl_up``
       and ``tl_vc_up`` low within 20 cclk cycles, the started TLP accepted
       to its last beat, room flags and ``tl_tx_ready`` low while the link is
       down, recovery
   * - ``rxflow``
     - 160 packed TLPs of 32 bytes or more, 200 shorter packed TLPs, 256-byte
       TLPs with ``tl_rx_ready`` gaps of 2 cycles every 19 and of 40 cycles
       every 90, a stopped receiver with held credits and stale duplicates,
       an lclk reset with more than 2048 credit units held, an lclk reset
       with a TLP partly delivered
     - no cut or discard of the packed TLPs of 32 bytes or more, every short
       TLP delivered exactly once, cuts with 40-cycle gaps and no more
       discards than ``RX_CUT_COUNT``, ``IRQ_STATUS`` bit 1, link held down
       until the held credits return, the closing beat after the lclk reset
   * - ``credits``
     - VC0 posted credits withheld after two headers while 30 VC1 writes and
       six 256-byte VC0 writes wait, posted writes behind a blocked VC0 read,
       a full VC0 non-posted queue without credits while posted, completion
       and VC1 TLPs flow, ignored credit returns, then 4,200 one-doubleword
       VC1 writes back to back, through a whole wrap of the sequence number
     - all 30 VC1 writes and exactly two VC0 posted writes sent,
       ``tl_tx_room[0]`` and ``tl_tx_room[1]`` fall, one read and three
       writes sent past the blocked reads, 30 TLPs sent past the full
       non-posted queue, all 4,200 writes sent with the LCRC of their
       sequence number
   * - ``nakgrant``
     - a full VC0 non-posted region without credits, then at 14 offsets one
       credit granted and a Nak 0 to 13 cycles later
     - ``tl_tx_room[1]`` falls, every TLP on the link once with its own
       content, every replay equal to the first transmission
   * - ``cclkreset``
     - a cclk reset at 20 points 12 ns apart after a 256-byte VC1 write and a
       VC0 write were accepted, a second cclk reset at 12 points of the first
       one's drain, cclk resets with a full receive FIFO, while 256-byte TLPs
       arrive, and with credits held in every queue, then ``VC1_TC_MAP``
       0x80 written before a link-up and a 100 ns cclk reset between TLPs
       with TC 0 to 6 (section 1.9), then each timer written in cycle 1,
       2, 3, 4, 7 and 16 after a cclk reset (section 1.11)
     - the drain ends no earlier than 16 link cycles before the end of a TLP
       that was on the link, room flags low until then, at most seven staged
       TLPs sent after the reset, every advertised credit back and usable
       after the reset, the cut TLP replayed, ``tl_rx_vc`` and the credit
       limits of both VCs from the map taken at link-up, the written timer
       values in use
   * - ``table``
     - register reset values and access types, halfword and byte accesses, a
       read right after a write, table accesses with lclk running, in reset,
       stopped, and reset during the wait states at six points with lclk
       stopped and four with it running, then the link with the table on and
       entry 0 of weight 0
     - reset values, ERROR for wrong sizes, at most 16 wait cycles per table
       access, ERROR within two cycles while lclk is in reset, ``STATUS``
       bit 4, ``IRQ_STATUS`` bit 5 and ``ahb_irq``, ERROR after 60 to 70
       cycles with lclk stopped, ERROR within 8 cycles of a cutting reset,
       table contents kept, traffic delivered
   * - ``resets``
     - seed 3, 28 resets of cclk, lclk, sclk and all three in turn at their
       minimum length in random traffic, each aligned to the end of a
       ``tl_tx`` TLP, a ``tl_fc`` return or an AHB table access and delayed
       by 0 to 6 cclk cycles and 0 to 6 ns, some lclk resets with credits
       held, then the memory test requests of section 1.6: three refused,
       two run to the end, one stopped, one cut by an lclk reset, each
       followed by traffic
     - an AHB read in the first cycle after each cclk reset, no link up and
       no InitFC before held credits return (S2), the receive stream's lclk
       reset window (S4), the drain rules, no loss beyond what the reset
       allows, the memory test outcomes of section 1.6
   * - ``testmode``
     - ``capture`` with every clock on ``tclk`` and the reset synchronizers
       bypassed, AHB and table accesses, twelve 256-byte TLPs and ten random
       TLPs in each direction, an sclk reset
     - the same scoreboard and port checks as in ``func``, both sample
       stages
   * - ``datacredits``
     - 40 data credits per queue with updates withheld, one-credit atomics
       and completions, then posted writes of four credits, then three
       header credits per queue in a new flow-control epoch after the link
       has dropped, then ``RX_CREDIT0``, ``VC1_TC_MAP`` and ``CONTROL``
       written during flow-control initialization, and on each VC a link
       partner whose InitFC2 DLLPs arrive with a bad CRC (section 1.9)
     - each queue holds exactly the TLPs that its credits leave unsent,
       delivery after release, every InitFC and UpdateFC against the values
       taken at link-up, the written values at the next link-up, VC up on
       the first TLP of the VC

On each VC the ``errors`` run sends two stray beats (beats without
``tl_tx_sop`` while no TLP is open) after a posted write, the first with
``tl_tx_eop`` and the second without, and then TLPs on all three queues of
that VC. Each stray beat must be accepted and must leave the link traffic,
room flags and credits unchanged, and since one leaked beat of staging space
would lower no flag, the run also stages 14 beats on VC0 posted with no
credit left, where ``tl_tx_room[0]`` must stay high and fall after one more
beat.

1.4 Figures
-----------

Four runs print the figures below on ``FIGURE`` lines, and sign-off holds
them to the specification's limits. Every run also prints ``FIGURE cycles``,
its count of link cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 10 44 10 14

   * - Figure
     - Run
     - Measured as
     - Limit
     - full4
   * - ``tx_cycles_per_tlp``
     - ``workload``
     - link cycles between the starts of 256-byte TLPs at the link partner,
       from the 20th TLP to the tenth from last, DLLPs and SKP ordered sets
       included
     - 18
     - 18.00
   * - ``rx_cycles_per_tlp``
     - ``workload``
     - link periods between the first beats of 256-byte TLPs on ``tl_rx``,
       over the same span
     - 18
     - 17.68
   * - ``replay_start_cycles``
     - ``replay``
     - largest count of link cycles from the last Nak beat at the PIPE input
       to the first replayed beat, over the offsets at which no new TLP left
       first
     - 12
     - 9
   * - ``vc_switch_idle_cycles``
     - ``vcswitch``
     - largest count of idle link cycles between consecutive new TLPs on
       different VCs, from the 20th TLP to the tenth from last of the first
       part, of the part with aimed table accesses and of the part with
       table reads back to back
     - 0
     - 0
   * - ``mbist_cycles``
     - ``resets``
     - rising lclk edges from the rise of ``mbist_run`` to the first edge
       after which ``mbist_done`` is high, on good memories with cclk in
       reset and the link down
     - 5129 exactly
     - --

The transmit rate meets its limit with no margin. The link itself needs
17.81 cycles per TLP, but ``tx_lcrc`` takes one staged beat a cycle plus one
cycle for the extra framed beat, which is 18 cycles exactly (specification,
section 4.1).

1.5 InitFC interval and digest TLPs
-----------------------------------

The interface specification (section 4.4) starts an InitFC set 263 link
cycles after the previous one, and the reference model holds the same figure
(``INITFC_SET_CYCLES`` in ``tb/dll_model_pkg.sv``). The specification gave
256 cycles until the interval was counted in the RTL: the resend timer of
``dl_control`` runs 256 cycles, and the request register, the choice register
of ``tx_dllp``, the two-cycle spacing of the three DLLPs and the sent pulse
add seven. The ``errors`` run measures the interval at the link partner, from
the first DLLP of one set to the first of the next, for InitFC1 while the
partner is silent and for InitFC2 while it stays in FC_INIT1. Nothing else is
sent then except SKP ordered sets. A SKP ordered set that falls due while a
set waits delays it by one cycle, and SKP ordered sets are at least 295 cycles
apart, so at most one falls in an interval and the run accepts 263 or 264
cycles. A copy of the bench in the build folder with the model's figure set
to 256 failed the run on every interval, with lines such as
``[4.4 initfc] InitFC1 set repeated after 263 link cycles, 256 or one more
expected``. The PCI Express Base Specification (section Flow Control
Initialization State Machine Rules) asks for a set at least every 34 us,
which is 4250 link cycles.

The ``errors`` run sends the TLPs with a digest (TD set) listed below, after
its first traffic and before any error is injected. The digest is four random
bytes, which the block carries as data.

=========  ======  =============================================  ===  =====
Direction  VC      TLP                                            DW   Beats
=========  ======  =============================================  ===  =====
transmit   0, 1    memory write, 32-bit address, 256 bytes        68   17
transmit   0       completion with 256 bytes                      68   17
transmit   1       compare-and-swap, 32-bit address, 16 bytes     8    2
transmit   1       memory write, 32-bit address, 4 bytes          5    2
transmit   0       memory read, 32-bit address                    4    1
transmit   1       completion without data                        4    1
receive    0       memory write, 64-bit address, 256 bytes        69   18
receive    1       completion with 256 bytes                      68   17
receive    1       compare-and-swap, 32-bit address, 16 bytes     8    2
receive    0       memory read, 32-bit address                    4    1
receive    0       completion without data                        4    1
=========  ======  =============================================  ===  =====

The transmitted TLPs are the largest and smallest of each queue type that the
interface specification allows with a digest (section 2.2). The received
memory write of 69 doublewords (276 bytes) and the TLPs of 4 doublewords are
the largest and smallest TLPs with a digest that section 3.2 names. The
69-doubleword TLP is received only, because it does not fit a transmit
staging region. The scoreboard compares every byte, digest included, and the link partner and
the receive sink hold each TLP's length to its header with the digest
counted. The first digest TLP to reach the link partner is dropped once and
answered with a Nak, so it is replayed with those behind it, and the first one
that the partner sends has a bad LCRC, so the block discards it and the
partner replays it. A copy of the RTL in the build folder without the digest
term of ``new_dwords`` in ``tx_ingress`` failed the run: every transmitted
digest TLP was framed one doubleword short or long (``[tx frame] TLP seq 20
has 268 bytes, its header gives 272``) and none was accepted by the link
partner.

1.6 Memory test
---------------

The ``resets`` run ends with the memory test cases below, which reach the
block through ``mbist_run``, ``mbist_done`` and ``mbist_fail``, the resets and
the link alone. ``mbist_run`` changes at a random point of an lclk cycle, at
least 0.5 ns from an edge. The length of a test is counted in rising lclk
edges from the rise of ``mbist_run`` to the first edge after which
``mbist_done`` is high, and it must be 5129 with one cycle of tolerance for
the asynchronous input. A refusal must show on ``mbist_done`` within 8 link
cycles of the rise of ``mbist_run``, and ``mbist_done`` and ``mbist_fail``
must clear together within 8 link cycles of its fall. The fail bits are
sticky, so on good memories they must stay low all through a test. Every run
also holds both outputs low once ``mbist_run`` has been low for 16 link
cycles. ``mbist_run`` is seen through a two-stage synchronizer, so a fall
after cycle 5126 (three cycles before the end) may come too late to stop the
test, and the bench stops none later.

The cases follow in the order of the run. Each one that reaches the link is
followed by random traffic in both directions with one Nak, so that the
staging, replay and table SRAMs are used again in function.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Case
     - Conditions
     - Checked
   * - refused, link up
     - cclk running and the link up, 30 random TLPs each way in flight,
       ``mbist_run`` held for 400 link cycles
     - ``mbist_done`` with ``mbist_fail`` 0x7F until ``mbist_run`` falls,
       during it ``STATUS`` bit 4 low, a table write read back within 16
       wait cycles and ``ID`` read, no new InitFC from the block, every TLP
       delivered once and all credits back
   * - refused, link down
     - cclk running, ``pipe_phy_link_up`` low
     - the same refusal and AHB-Lite accesses
   * - refused, PHY up
     - cclk in reset, ``pipe_phy_link_up`` high with the link partner silent
     - the same refusal
   * - test
     - cclk in reset and the link down throughout
     - ``mbist_done`` after 5129 cycles (figure ``mbist_cycles``), every fail
       bit low and both held for 40 cycles, cleared when ``mbist_run``
       falls; after the cclk reset every table entry reads the checkerboard
       of the last March write (0x0AA at even and 0x155 at odd entries, as the
       interface specification, section 8.5, states),
       then the table programmed again, turned on and followed by 80 TLPs on
       alternating VCs with a Nak, every grant checked against it
   * - stopped
     - ``mbist_run`` falls after cycle 1 of a test, after cycle 5125 and
       after cycle 5126 of two more, and at a random point of a fourth
     - ``mbist_done`` and every fail bit low until 40 cycles past the end of
       a whole test, in the fourth while cclk leaves reset and the link
       comes up and carries traffic
   * - lclk reset
     - a 64 ns lclk reset at a random point of the test (cycle 654) with
       ``mbist_run`` held high
     - both outputs low in the reset, then a whole new test that ends 5128
       to 5133 cycles after the release (5131, two of them for the reset
       synchronizer) with every fail bit low
   * - hold
     - cclk in reset and the link down at the start; 300 to 1500 cycles into
       the test cclk leaves reset, the registers are written, 12 TLPs wait
       on ``tl_tx`` and 12 at the link partner, and 200 cycles later the link
       comes up
     - until ``mbist_run`` falls, ``tl_tx_ready``, ``tl_tx_room``,
       ``tl_dl_up``, ``tl_vc_up`` and ``tl_rx_valid`` low in every cclk
       cycle, ``STATUS`` bit 4 high, a table read and write each ERROR
       within two wait cycles, no InitFC from the block and no TLP taken;
       the test length and fail bits as in ``test``, then the link up and
       the waiting TLPs delivered

The refusal and release bounds of 8 cycles and the idle bound of 16 cycles
are the bench's own, since the specification gives no figure for them. The
RTL refuses in 3 link cycles. The sign-off configuration holds
``bench_mbist_cycles`` at 5129 and plants a fault from
``tests/faults/replay_read_stuck.patch``, which ties read-data bit 37 of both
replay SRAM wrappers to 1 and must fail the ``resets`` run. In run so_all
the goal held and the fault failed that run, first with ``[mbist test]
mbist_fail 30 265 link cycles into a test on good memories``. The replays of
``replay``, ``vcswitch``, ``errors`` and ``nakgrant`` failed on it as well. A
copy of the configuration in the build folder with the goal at 5130 failed the
goals check with ``bench_mbist_cycles/min: 5129 (at least 5130)``.

A copy of the RTL of commit 527b42d in the build folder, with defects switched
on by plusargs, showed that each memory test check fails on a bad design. The ``resets`` run
without a defect passed on the copy. The first mismatch of each defect
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Defect in the copy
     - First mismatch of the ``resets`` run
   * - read-data bit 37 of both replay wrappers stuck at 1
     - ``[mbist test] mbist_fail 30 265 link cycles into a test on good
       memories``
   * - a test started whatever the state of cclk and the link
     - ``[mbist refused link up] write of 414 ended in ERROR``, and no
       refusal in all three refused cases
   * - ``func_hold`` left out of ``lclk_func_reset_n``
     - ``[mbist hold] read of 008 gives 00000000, expected 00000010``, then
       table accesses with OKAY and ``tl_dl_up`` high during the test
   * - a stop ignored in the march and the drain
     - ``[mbist stopped] mbist_done 1, mbist_fail 00 5130 link cycles into a
       test stopped after cycle 5125``
   * - a stop in the march that still raises ``mbist_done``
     - ``[mbist stopped] mbist_done 1, mbist_fail 00 5130 link cycles into a
       test stopped after cycle 5126``
   * - ``mbist_done`` kept after ``mbist_run`` falls
     - ``[mbist idle] mbist_done 1, mbist_fail 00 with mbist_run low for 17
       link cycles``
   * - two more synchronizer stages on ``mbist_run``
     - ``[mbist test] mbist_done 5131 link cycles after mbist_run rose, 5129
       expected``
   * - the controller kept out of the lclk reset
     - ``[mbist lclk reset] mbist_done 4467 link cycles after the lclk reset
       ended, 5128 to 5133 expected``

An earlier version of the copy, in which the slower synchronizer also
refused every request, failed the table read-back after the test with
``[mbist table data] PHASE[0] reads 00000000 after the test, 0aa expected``.

1.7 Table accesses at the end of their deferral
-----------------------------------------------

Case R2 of the design review lets a phase-table access from AHB-Lite wait for
at most two lclk cycles while the arbiter wants to read ahead (section 4.3).
An access that waits out both cycles takes the read-ahead's SRAM slot, and
the grant of a following phase of weight 1 can come one cycle later. The
second part of the ``vcswitch`` run checks at the PIPE that this never costs
an idle link cycle. It sends 2,000 one-beat posted writes on alternating VCs
with the table of the first part and infinite credits. Each time a TLP ends
at the link partner, a table access starts 0 to 15 cclk cycles later, the
delay advancing by one every second access, reads and writes in turn. A
write stores the value that the entry already holds. No port shows whether
an access was deferred, so the accesses are spread over 16 cclk offsets from
the TLP stream instead, which drift against the two-cycle grant pattern
because cclk and lclk are not related (206 accesses over 1721 VC changes).
From the 20th TLP of the part to the tenth from last, every VC change must
come without an idle link cycle, and a failure names the TLP, its link cycle
and the last table access before it. The worst count joins
``vc_switch_idle_cycles``.

The same copy showed that the check fails when the deferral is shorter than
designed. With the access never deferred the run
found 70 VC changes with one idle link cycle, and with a deferral of one
cycle it found 13, for example ``[R2 deferral] 1 idle link cycles before TLP
01e2 on VC1 at link cycle 3655 (29248.7 ns); last table read of PHASE[6]
started 7 cclk cycles after a TLP end``. The first part of the run, with its
table reads every 1 to 12 cclk cycles, found one idle cycle in each copy.

1.8 Table reads at weight-1 VC changes
--------------------------------------

The last part of the ``vcswitch`` run holds requirement 9 against table
reads from software (interface specification, sections 4.5 and 5.3). Every
entry of the table has weight 1 and the entries alternate the VCs, so every
grant ends a phase and needs the entry after next read ahead. The table is
written while it is off and turned on while the link is down. For 20,000 link
cycles both VCs are kept loaded with memory reads, completions without data,
and memory writes and completions with 1 to 8 doublewords of data, which is 3
to 12 doublewords a TLP, with infinite credits at the link partner. The
AHB-Lite master meanwhile reads random ``PHASE`` entries back to back. From
the 20th TLP of the part to the tenth from last, every VC change must come
without an idle link beat between the END of one TLP and the STP of the next,
every table read must end within 16 wait cycles, and the reference model
checks that the grants alternate. The worst count joins
``vc_switch_idle_cycles``.

On the RTL of commit de76be7 the part found 18 VC changes with one idle link
cycle among 8,242, with 1,673 table reads of at most 12 wait cycles. The
first mismatch was ``[req 9 table reads] 1 idle link cycles between TLP 0b6c
(VC1, 6 DW) ending at link cycle 11623 and TLP 0b5d (VC0, 3 DW) starting at
11625``. A copy of the bench in the build folder without the table reads
found no idle cycle among 8,357 VC changes on the same RTL.

1.9 Flow-control initialization and values taken at link-up
-----------------------------------------------------------

Three parts check the values that the lclk side takes when the data link
leaves DL_Inactive and how FC_INIT2 ends (interface specification, sections
3.1, 3.3, 4.4, 5.2 and 7.2, and the PCI Express Base Specification 2.0,
section 3.3.1). They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 12 38 36

   * - Part
     - Run
     - Stimulus
     - Checked
   * - values taken at link-up
     - ``datacredits``
     - the PHY comes up with the link partner silent; after the block's
       first InitFC1 set, ``RX_CREDIT0`` is written 0x00560026 (38 headers,
       86 data), ``VC1_TC_MAP`` 0x00 and ``CONTROL`` 0x0; the partner
       answers after the second set; 52 TLPs from the partner, among them
       40 posted writes on VC0 that need more than the 16 header and 128
       data credits, and 24 from the block; then the link falls and comes
       up again with 50 posted writes from the partner and 10 from the
       block, all on VC0
     - every InitFC1 and InitFC2 of the first link-up carries the values of
       ``RX_CREDITn`` before the writes, every UpdateFC those values plus at
       most the credits returned on ``tl_fc`` until then, and the last one
       all of them; ``tl_rx_vc`` from map 0xFE and both VCs up; at the next
       link-up 38/86, map 0x00 and VC1 down (``STATUS`` 0x7)
   * - FC_INIT2 ended by a TLP
     - ``datacredits``
     - on VC1 and then on VC0, the link partner advertises infinite credits
       for every type of the VC and its InitFC2 DLLPs of the VC arrive with a
       bad CRC; it finishes on the block's InitFC2 and 600 link cycles later
       sends six TLPs of the VC while six more wait on ``tl_tx``
     - the VC down until the first TLP, then ``tl_vc_up`` and ``tl_dl_up``
       high within 32 link cycles of its last beat at the PIPE input, the
       waiting TLPs sent, every TLP of the partner delivered once
   * - map through a cclk reset
     - ``cclkreset``
     - ``VC1_TC_MAP`` 0x80 written before link-up, 21 TLPs with TC 0 to 6
       (one of each queue type per TC), a 100 ns cclk reset with the link
       up, 42 more such TLPs with TC 1 first, then a link-up with the
       firmware values and TLPs with TC 0 to 7
     - ``tl_rx_vc`` of every TLP from the map taken at link-up,
       ``VC1_TC_MAP`` reading 0xFE after the reset, each VC0 limit moved by
       exactly the credits returned (14 headers a queue), the VC1 limits
       unmoved, map 0xFE after the next link-up

The bound of 32 link cycles is the bench's own, since the specification
gives none. It covers the receive pipeline, an InitFC set that is already
requested and the synchronizer of ``tl_vc_up``. The specification (section
4.7) lets the block drop a TLP received in FC_INIT2, so the run accepts the
TLP that ends FC_INIT2 either delivered at once or dropped and replayed by
the link partner, and requires only that it is delivered once. A register
write needs a few link cycles to cross into lclk, so the runs leave 10 link
cycles between the last write and the rise of ``pipe_phy_link_up``.

On the RTL of commit de76be7 all three parts fail, with the first mismatches
below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - First mismatches
   * - values taken at link-up
     - ``[initfc] InitFC of queue 0 advertises 38/86, RX_CREDIT0 gives
       16/128``, ``[3.1 tl_rx_vc] TLP 802a with TC 6 delivered with
       tl_rx_vc 0, VC1_TC_MAP fe taken at link-up gives VC1`` and ``[5.2
       taken at link-up] InitFC1 of queue 0 at link cycle 2931 advertises
       38/86, 16/128 were taken at link-up``
   * - FC_INIT2 ended by a TLP
     - ``[4.4 fi2 tlp vc1] tl_vc_up[1] 0, tl_dl_up 1 at 87247.9 ns, the first
       VC1 TLP ended at the PIPE input at 65456.7 ns`` and ``[4.4 fi2 tlp
       vc0] tl_vc_up[0] 0, tl_dl_up 0 at 116314.1 ns, the first VC0 TLP
       ended at the PIPE input at 94528.7 ns``
   * - map through a cclk reset
     - ``[3.1 tl_rx_vc] TLP 8070 with TC 1 delivered with tl_rx_vc 1,
       VC1_TC_MAP 80 taken at link-up gives VC0``, then ``[credit advertise]
       queue 3 advertises 2 header credits beyond the 0 received`` and ``[7.2
       tc map credits] queue 0 limit moved by 2/4 after the cclk reset, 14/28
       returned on it``

A copy of the RTL in the build folder that takes the three fields while
``pipe_phy_link_up`` is low and sets FI2 on a good TLP of the VC showed no
mismatch in any of the three parts. VC1 came up 8.9 and VC0 9.5 link cycles
after the last beat of the first TLP, and the VC0 TLP was dropped and
replayed.

1.10 Replay timer cases
-----------------------

The ``replay`` run ends with 71 cases in which an Ack, a Nak or a replay pass
meets the expiry of the replay timer. They are judged at the ports, by the
link partner's count of link cycles. The bench records the first and last
beat of every TLP on ``pipe_tx_data``, each cycle in which ``pipe_retrain`` is
high, and the last Ack or Nak on ``pipe_rx_data`` by the cycle of its last
symbol. The link partner can place an Ack or Nak in an exact cycle, and it
sends only idle data in the two cycles before it. A case after which the
transmitter hangs fails. The bench then sets ``REPLAY_TIMEOUT`` back to its
reset value and takes the link down, so that the next case starts clean.

The bounds follow two rules. The PCI Express Base Specification 2.0 (section
3.5.2.1) starts the timer with the last symbol of a TLP, restarts it with the
last symbol of the first TLP of each replay and holds it while no TLP is
unacknowledged, so no replay may leave earlier than ``REPLAY_TIMEOUT`` after
the last beat of the TLP that started the timer. Once the expiry is
registered, the replay must leave within the 12 link cycles of the replay
start bound (interface specification, section 4.5), which also covers a Nak
decoding that a timeout does not need. A restart during a pass waits for
the next TLP boundary (model document, rule G8), so it is allowed 31 cycles:
the 12 cycles, one for the registered expiry and 18 for the rest of a
256-byte TLP that is being read.

The cases are listed below in the order of the run.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Cases
     - Stimulus
     - Checked
   * - Ack at the expiry (15)
     - ``REPLAY_TIMEOUT`` 490, a TLP of 4 doublewords and its Ack from 3
       cycles before to 6 cycles after ``REPLAY_TIMEOUT`` past its first
       beat, then the next TLP, staged 30 cycles after the Ack (ten cases) or
       560 cycles after it (five cases, Ack 0 to 4 cycles after), lost once
       without a Nak
     - the lost TLP replayed once, 490 to 502 cycles after its last beat, the
       acknowledged TLP replayed at most once and then in the same window,
       ``REPLAY_COUNT`` equal to the replays on the link, or one more where
       the acknowledged TLP was not replayed
   * - timeout in a pass (15)
     - ``REPLAY_TIMEOUT`` 119 to 123 with eight, 101 to 105 with seven and 83
       to 87 with six 256-byte posted writes on VC1, no Ack or Nak, two more
       writes staged during the first pass, and after the fourth pass
       ``REPLAY_TIMEOUT`` set back to its reset value and one Ack for all
     - each pass starts with the oldest TLP, ``REPLAY_TIMEOUT`` to
       ``REPLAY_TIMEOUT`` + 31 cycles after the last beat of the TLP that
       started the timer, the staged TLPs sent, ``REPLAY_COUNT`` equal to the
       replays on the link, or one more for a restart that the Ack purged
   * - short timeout in a pass (30)
     - ``REPLAY_TIMEOUT`` 1, 2 and 5, each with a TLP of 1 doubleword and one
       of 4 to 40 doublewords in steps of 4, otherwise as above
     - as above
   * - short timeout in mixed traffic (3)
     - ``REPLAY_TIMEOUT`` 1, 2 and 5, each with 60 random TLPs of every kind
       on both VCs and 40 from the link partner, Acks after 4 cycles
     - the staged TLPs sent, every TLP delivered
   * - Nak at the expiry (8)
     - ``REPLAY_TIMEOUT`` 205, a TLP of 4 doublewords that the link partner
       drops without a Nak until the fourth replay, and a Nak naming the TLP
       before it from 3 cycles before to 4 cycles after ``REPLAY_TIMEOUT``
       past its first beat
     - first replay within 12 cycles of the Nak or of the expiry, whichever
       comes first, a second replay right behind it only where the Nak found
       the replay already reading, every later replay 205 to 217 cycles after
       the last beat of the one before, one ``pipe_retrain`` pulse, from 12
       cycles before the fourth replay to its last beat, ``ROLLOVER_COUNT`` 0
       and ``IRQ_STATUS`` bit 4 clear 100 cycles after the third replay, 1
       and set 40 cycles after the fourth, ``REPLAY_COUNT`` 5

The timeouts of 121, 103 and 85 cycles make the expiry meet the last read of
a pass, and each is swept by two cycles either way. With a short timeout the
expiry follows the first TLP of a pass by a few cycles, so the length of the
second TLP decides whether the expiry meets its last read. The sweep covers
3 to 12 beats.

In the pass cases and the mixed traffic the bench also holds rule G1 from
the other side. Once the last Ack or Nak on ``pipe_rx_data`` names the newest
TLP sent, a TLP that was accepted at least 400 ns before must start on
``pipe_tx_data`` within 40 link cycles. The limit is the bench's own, since
the specification gives no latency for a new TLP. It allows 4 cycles to
decode the Ack, 18 for the rest of a replayed TLP that is being read, 12 from
grant to PIPE output as for a replay start, and 6 for DLLPs and a SKP ordered
set that go first.

On the RTL of commit de76be7 the run fails with 73 errors, in every group of
cases. Ten cases leave the transmitter hung: the Ack 1 cycle before, at and 6
cycles after the expiry with the next TLP staged at once, the Ack at the
expiry with it staged late, the timeouts of 121, 103 and 85 cycles, the pairs
with a second TLP of 16 doublewords at a timeout of 1 cycle and of 20 at 2,
and the mixed traffic at 2. The first mismatches of each group follow.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cases
     - Mismatches on the RTL of commit de76be7
   * - Ack at the expiry
     - ``[G6 ack at expiry] Ack -1 cycles from the expiry (REPLAY_TIMEOUT
       490): seq 126, lost at cycle 11028, not replayed in 691 cycles``, and
       with the Ack 1 to 5 cycles later ``the lost seq 1 replayed 461 cycles
       after its last beat, 490 to 502 expected`` (457 to 461 cycles, and 4
       cycles where the TLP was staged late)
   * - timeout in a pass
     - ``[G8 timeout in replay] 8 TLPs, the last of 64 DW, REPLAY_TIMEOUT
       121: no replay of seq 28 from cycle 27938 to 27969, after pass 1``,
       then ``[G1 staged after ack] 2 staged TLPs not sent 40 link cycles
       after the Ack of seq 35 (cycle 27993) acknowledged every TLP sent``,
       and the same at 103 and 85 cycles
   * - short timeout in a pass
     - ``[G8 timeout in replay] 2 TLPs, the last of 4 DW, REPLAY_TIMEOUT 1:
       REPLAY_COUNT 9 with 5 replays on the link``, and the same in the
       other cases at 1 cycle
   * - short timeout in mixed traffic
     - ``[G1 staged after ack] 20 staged TLPs not sent 40 link cycles after
       the Ack of seq 108 (cycle 39779) acknowledged every TLP sent``
   * - Nak at the expiry
     - ``[7.1 nak at expiry] Nak 0 cycles from the expiry: ROLLOVER_COUNT 1
       after the third replay``, ``pipe_retrain at cycle 44766, replays at
       44344, 44558, 44772 and 44986`` and ``REPLAY_COUNT 6 for 5 replays``

The pass cases also fail on the timer hold of rule G6. A pass that follows a
restart served at the end of the pass before it starts one 256-byte TLP
early, as if the last TLP of the old pass, which is still sent after the
restart, had restarted the timer: ``[G6 timer in replay] 8 TLPs, the last of
64 DW, REPLAY_TIMEOUT 119: pass 3 starts 110 cycles after the last beat of the
TLP that started the timer``. The first Nak case, 3 cycles before the expiry,
fails because the short timeouts before it leave the timer running with
nothing outstanding, so its TLP is replayed 24 cycles before the expiry. The
Ack cases 2 and 3 cycles before the expiry pass, with the lost TLP replayed
498 cycles after its last beat. So do the other Nak cases. With the Nak 2 and
1 cycles before the expiry the first replay follows 9 and 11 cycles after it
and the next ones every 214 cycles, and with the Nak after the expiry it
restarts the replay right behind the first. Where the transmitter does not hang, staged TLPs leave
at most 25 link cycles after the Ack of every TLP sent.

In the pass cases ``REPLAY_TIMEOUT`` is set back to its reset value before
the final Ack and to the case's value after the count is read, so the staged
TLPs that follow are not replayed themselves and ``REPLAY_COUNT`` holds only
the replays of the case's TLPs. With the short timeout kept through the
final Ack, a trace of the 32-doubleword case at ``REPLAY_TIMEOUT`` 1 had
seven counted starts against four go-backs to the oldest TLP: one restart
that the final Ack purged, one replay of the staged TLPs and one restart
that the Ack of a staged TLP purged, all as interface specification section
4.6 allows. The same trace showed a fault of the mended replay logic, which
the earlier form of the check had found: a timeout merged into a pending replay left the timer at its
limit and started a counted replay of its own when the pending period ended
(16 doublewords at ``REPLAY_TIMEOUT`` 5). The timer now stops and is held on a
merged timeout as on a replay start. On that RTL (commit f51bc96) all twelve
runs pass, built with ``BENCH_OPT=-O0``. The present form of the check was
not run against the RTL before that mend.

1.11 Timer writes after a cclk reset
------------------------------------

The ``cclkreset`` run ends with twelve writes of a timer register, each
made after a cclk reset of 64 ns with the link up. The write's address phase
is sampled in cclk cycle 1, 2, 3, 4, 7 or 16 after the domain leaves reset,
cycle 1 being the third rising edge after ``cclk_rst_n`` rises, and the bench
checks that edge. Each case reads the value back and then measures it at the
ports. For ``REPLAY_TIMEOUT`` the link partner drops one TLP of 4
doublewords without an Ack or a Nak, and its replay must leave
``REPLAY_TIMEOUT`` plus 8 link cycles after its last beat (interface
specification, section 4.6), or one cycle later behind a SKP ordered set.
For ``ACK_LATENCY`` the partner sends one TLP, and the block's Ack must
follow by ``ACK_LATENCY`` plus the offset measured at the start of the
run with two writes made without a reset, within one cycle. That offset is
9 link cycles.

On the RTL of commit 33c81a4 the run fails the two cases of cycle 1 and
passes the others: ``ACK_LATENCY 112 written in cycle 1 after a cclk reset:
Ack 73 link cycles after the END of the TLP, 121 expected`` and
``REPLAY_TIMEOUT 216 written in cycle 1 after a cclk reset: replay 392 link
cycles after the END of the lost TLP, 224 expected``. The lclk side kept the
reset values, which the reset's own hand-over had sent. On the mended RTL
(commit 6d0f964) the run passes, also with seeds 2 to 7 and cclk periods of
6.4, 7.0 and 8.0 ns, and all twelve runs pass.

2. Results
==========

2.1 Bench
---------

Runs full4 and so_verif passed the bench check with 18 of 18 items: the
twelve runs and the items for the instance, the four clock periods and the
reset. The runs of so_verif gave the counts below. Only ``vcswitch`` and
``errors`` differ from full4, which gave 2116 checks in 4415 cycles and 1294
checks in 9604 cycles for them.

==================  ======  ===========  ================================================
Run                 Checks  Link cycles  Notes
==================  ======  ===========  ================================================
``workload``        1585    3236         160 TLPs each way, 10 SKP ordered sets
``replay``          759     8346         35 replays, first timeout replay after 208 cycles
``vcswitch``        2340    4422         288 VC changes, 360 grants checked against the
                                         table, 239 VC changes without it, 43 table
                                         reads in traffic, longest 12 wait cycles
``errors``          1343    9816         6 discarded deliveries, 4 replays, 4 InitFC1
                                         and 3 InitFC2 sets, each 263 link cycles
                                         apart, 12 digest TLPs
``rxflow``          5080    10522        607 TLPs delivered, 27 discarded, no cut with
                                         two-cycle gaps
``credits``         280     2851
``nakgrant``        269     2543         14 replays
``cclkreset``       1437    8404         14 received TLPs lost to resets, as allowed
``table``           306     657
``resets``          1779    9424         3 received TLPs lost to resets, as allowed
``testmode``        239     488          cycles of ``tclk``
``datacredits``     702     2579
==================  ======  ===========  ================================================

On the RTL of release 1.1, run so_all passed the bench check with 18 of 18
items. Ten runs gave the counts of so_verif. ``vcswitch`` made 7092
checks in 8440 link cycles, with 1721 VC changes and 206 aimed table
accesses in its second part, and ``resets`` made 4005 checks in 53,456 link
cycles, 428 us of simulated time, with the memory test cases of section 1.6.
The twelve runs took 2.8 s together (figure ``rtl_simulation_s``) against
the 40 s allowed.

Run so_stray, at commit 086e4ef with the stray beats of section 1.3, passed
the bench check with 18 of 18 items. ``errors`` made 1456 checks in 10,345
link cycles, with 7 discarded deliveries and 1 TLP lost to a reset, and the
other eleven runs took the link cycles of so_all. Coverage in so_stray was
98.76% of lines (3110 of 3149) and 96.99% of branches (1062 of 1095).

2.2 Coverage
------------

Coverage is measured by sign-off over all twelve runs, with a bar of 90% for
lines and for branches. Points in constant functions and in code that
constants switch off (47 in full4 and so_verif) are not counted, and no
exclusion is configured.

==========  ======================  ======================  ======================  ======================  =====
Measure     so_all (1.1)            so_verif                full4                   1247a2c                 Bar
==========  ======================  ======================  ======================  ======================  =====
Lines       98.76% (3104 of 3143)   98.73% (2958 of 2996)   98.60% (2954 of 2996)   98.52%                  90%
Branches    96.99% (1064 of 1097)   96.92% (1006 of 1038)   96.82% (1005 of 1038)   96.71%                  90%
==========  ======================  ======================  ======================  ======================  =====

The 33 branches not reached in full4 include a grant cancelled in the cycle
of a commit (``tx_desc_fifo``), the paths of the ``tx_mux`` packet store that
pop two entries, the link falling inside a TLP in ``tx_mux`` and the
saturation of the Ack timer in ``rx_tlp_check``. In ``mbist_control`` only
the default arm of the state decoder is not reached in so_all.

2.3 Gate-level simulation and power
-----------------------------------

Sign-off ran the twelve runs on the synthesized netlist and on the final
netlist of run full4, each from three random register states and from all
ones, without cell delays. All 96 runs passed. The project's own runs of
``replay`` and ``vcswitch`` on the final netlists of runs full6 and full9
gave the RTL's figures for requirement 9 (section 4.4). Sign-off of run
full9 ran the gate-level simulation again and passed all 24 items.

The power of the routed design was computed at the typical corner with the
switching activity of the ``workload`` run (25.9 us) on the parasitics
extracted from the route, with every one of the 250,070 pins annotated. The
activity comes from a simulation without cell delays, so glitch power is left
out and the figures below are an estimate.

======================  ==========
Part                    Power (mW)
======================  ==========
Clock network           25.2
Registers               52.7
Combinational logic     25.0
SRAMs                   34.4
Total                   137.3
======================  ==========

Internal power accounts for 104.7 mW, switching power for 32.6 mW and
leakage for 0.02 mW. The static IR drop computed from the same currents is
given in the implementation flow document (section 13.2).

3. Mutants
==========

Sign-off draws the mutants and judges them. The draw comes from the text of
each expression, so a change elsewhere in the RTL seldom moves it. A mutant
that sign-off proves equivalent, or sets aside under its rule for RAM pins,
is replaced by a new draw. Run full4 gave the results below.

=========  ======  ======  ======  =====  =========
Draw       Judged  Caught  Score   Bar    Survivors
=========  ======  ======  ======  =====  =========
all        30      29      96.7%   85%    30
control    20      18      90.0%   70%    99, 100
=========  ======  ======  ======  =====  =========

Sign-off proved mutants 0, 93, 102 and 103 equivalent, set mutants 24 and 25
(SRAM enable pins) aside under its rule for SRAM pins without a proof, and
drew a new mutant for each. Run so_verif gave the same scores and
survivors.

On the RTL of release 1.1 the draw moved. Runs so_bench_cov2 and so_all, on
the RTL of commit b05e1a9, gave the same scores as below, with survivors 0
(all) and 99, 100 and 104 (control), numbered by their own draw. Both runs
of the release run at 76dae6b (``runs/release12.rst``) and those of the
first release run at 8bf08d0, on the final RTL of release 1.1 (with the
``mbist_control`` change of commit 3e416b6), drew and judged the mutants
below.

=========  ======  ======  ======  =====  ===============
Draw       Judged  Caught  Score   Bar    Survivors
=========  ======  ======  ======  =====  ===============
all        30      29      96.7%   85%    31
control    20      17      85.0%   70%    99, 100, 103
=========  ======  ======  ======  =====  ===============

The release run proved mutants 0, 93 and 104 equivalent and set mutant 26
(the read enable of a replay SRAM) aside under its rule, without a proof.
Mutant 31 is mutant 30 of full4, mutant 103 is mutant 102 of 1247a2c and
mutant 104 is mutant 103 of 1247a2c, each at the same place. Mutant 100
survived because interface specification section 2.2 left a beat without
``tl_tx_sop`` outside a TLP unspecified. The section now requires such a
beat to be accepted and dropped, and the ``errors`` run sends stray beats
since commit 086e4ef (section 1.3). Run so_stray, the bench, coverage and
mutant checks of sign-off at that commit, caught mutant 100 in the
``errors`` run and gave the control draw 18 of 20, 90.0%, with survivors 99
and 103. The whole draw was unchanged.

On the mended RTL of commit f51bc96 the draw moved again. The sign-off's
bench, coverage and mutant checks at commit 0719118 (run so_mends, ``make
ci-function`` on 4 cores, 8,156 s) drew and judged the mutants below, with
98.79% of lines and 97.09% of branches covered and every bench item passing.

=========  ======  ======  ======  =====  =========
Draw       Judged  Caught  Score   Bar    Survivors
=========  ======  ======  ======  =====  =========
all        30      29      96.7%   85%    0
control    20      19      95.0%   70%    100
=========  ======  ======  ======  =====  =========

It proved mutants 93 and 105 equivalent and set mutants 26 (the read enable
of a replay SRAM) and 104 (``u_tx_ingress.in_ready`` never reset) aside
under its rule, without a proof. Survivor 0 is the ``window_end`` mutant of
release 1.1's draw, which the release run proved equivalent and so_mends
did not, and survivor 100 is mutant 99 of release 1.1's draw. Both are
explained in the table below. The whole sign-off run of run full14 judges
the same draw.

In so_all, sign-off had proved mutant 93 equivalent and set mutants 26 (an
SRAM enable pin) and 103 aside under its rule, without a proof. Mutant 5
(``u_mbist.mbist_fail[0]`` inverted in its own feedback ``mbist_fail |
mismatch``) survived the first run on this RTL, so_bench_cov at commit
f159e91, because the bench read ``mbist_fail`` only with ``mbist_done``
high. The bench now holds the fail bits low through every
test on good memories (section 1.6), and both later runs caught the mutant
in the ``resets`` run.

On the RTL of commit 6d0f964 the draw moved once more. The sign-off run
of run full15 (``runs/full15.rst``) drew and judged the mutants below.

=========  ======  ======  ======  =====  =========
Draw       Judged  Caught  Score   Bar    Survivors
=========  ======  ======  ======  =====  =========
all        30      29      96.7%   85%    31
control    20      19      95.0%   70%    100
=========  ======  ======  ======  =====  =========

It proved mutants 0 (``window_end`` never reset), 93 and 105 equivalent and
set mutants 26 and 104 aside under its rule, as in so_mends. Survivor 31 is
the survivor of the release run, and survivor 100 that of so_mends, both
explained in the table below. The ``credits`` run then gained 4,200
back-to-back writes through a whole wrap of the sequence number.
With that bench, the whole sign-off run of run full16 (commit 8632de3,
``runs/full16.rst``) passed bench 18 of 18, coverage 3 of 3 and mutants 2
of 2, with the same draw and verdicts as above: 29 of 30 and 19 of 20
caught, survivors 31 and 100. The sequence wrap did not catch survivor 31,
as the explanation below expects.

Mutant 96 (``'open_queue == 3'(q)'`` inverted in the logic of
``u_tx_ingress.overlong``) is caught by the overlong TLPs of the ``errors``
run, added at commit 84e0b72. It survived every run before them.

The survivors and the mutants that survived an earlier draw are explained
below. An explanation by reasoning is not a proof.

.. list-table::
   :header-rows: 1
   :widths: 8 30 48 14

   * - Mutant
     - Change
     - Why no port sees it
     - Basis
   * - 31 (30 in full4)
     - ``'not'`` stuck at 1 in the logic of ``u_tx_lcrc.sequence_part_next``
       (RTL of 7a3f91c, of the release run and of 6d0f964)
     - ``sequence_part_next`` is selected only for a start of TLP taken in
       the cycle right after a commit. ``tx_lcrc`` never takes one there. A
       single-beat TLP has at least three doublewords, so the wide-end rule
       blocks a commit in the next cycle, and the next beat of a longer TLP
       is not a start.
     - reasoning
   * - 0
     - ``u_replay_buffer.window_end`` never reset
       (``rtl/replay_buffer.sv:535`` in release 1.1, line 579 on f51bc96)
     - While ``link_up_sequence`` is low, which it is from the reset until
       the data link is up, ``window_end`` is loaded with 0x3F in every
       cycle. Only the Ack and Nak window compare reads it, and in the first
       cycle after a reset no DLLP has been received, so no ``acknak_valid``
       is set.
     - reasoning on b05e1a9 and on f51bc96 (survivor of so_mends),
       sign-off proof in the release run
   * - 99 (100 in so_mends)
     - ``g_desc[4].u_tx_desc_fifo.head_binary`` never reset
       (``rtl/tx_desc_fifo.sv:155``)
     - ``read_clear`` in ``tx_fetch`` resets to 1 with the same lclk reset
       and clears ``head_binary`` at the first lclk edge. In ``func`` the
       reset synchronizer holds the domain in reset for at least two edges.
       In the test modes the old value is seen for one cycle, while
       ``head_valid`` is 0 and grants are stopped.
     - reasoning
   * - 100
     - ``u_tx_ingress.open`` stuck at 1 in ``accepted & ~in_sop & open``
       (``rtl/tx_ingress.sv:272``)
     - The mutant differs only for a beat without ``tl_tx_sop`` outside a
       TLP, which it writes into the staging region. Interface specification
       section 2.2 left such a beat unspecified until commit 68415c2 and now
       requires it to be dropped.
     - caught by the stray beats of ``errors`` in so_stray
   * - 103 (102 on 1247a2c)
     - ``u_tx_ingress.in_ready`` never reset (``rtl/tx_ingress.sv:72``),
       survivor on 1247a2c and in the release run
     - ``in_ready`` is used only together with ``in_valid``, which has the
       same reset, and during the reset it takes ``tl_tx_ready``, which is 0.
     - reasoning on 1247a2c and the release run, sign-off proof in so_fn4
       and full4
   * - 104 (103 on 1247a2c)
     - ``'!fifo_write_ready'`` inverted at ``rtl/rx_tlp_check.sv:575``,
       survivor on 1247a2c
     - The mutant lies in a dead branch, because ``tlp_class ==
       CLASS_FORWARD`` always implies ``head_valid``. This was proved with
       SBY (abc pdr, 3 s) on ``rx_align`` with ``rx_tlp_check``. A
       deliberately false property failed by BMC at step 8, so the proof
       setup can fail. The proof files are not in the repository.
     - SBY proof on 1247a2c, sign-off proof in so_fn4, full4 and the
       release run

4. Project checks
=================

4.1 Checks
----------

The project's own checks measure the targets that sign-off does not. What
each one passes on is given in the implementation flow document (section
12.2). They run on the inputs below.

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - Check
     - Script
     - Input, run by
   * - Clock skew and insertion
     - ``tests/clock/skew.tcl``
     - ``final.odb``, ``make signoff`` (``own-clock``)
   * - Hold-cell share
     - ``tests/clock/hold_share.tcl``
     - ``final.odb`` and the hold lists of its build, ``make signoff``
       (``own-clock``)
   * - Scan shift
     - ``tests/scan_shift/run.sh``
     - ``final.v``, ``make signoff`` (``own-scan-shift``)
   * - Four-state reset
     - ``tests/reset_xcheck/run.sh``
     - ``synth.v`` in CI, ``final.v`` in ``make signoff``
   * - Phase-table deferral (design review, R2)
     - ``tests/formal/deferral.sby``
     - RTL of ``tx_arbiter``, ``make formal`` outside CI
   * - Requirement 9 on a netlist
     - ``tests/gatesim/run.sh``
     - the netlist given as ``NETLIST``, ``make gatesim`` outside CI
   * - Floorplan and scan rules
     - ``tests/floorplan/check.tcl``
     - ``place.odb`` in CI, ``final.odb`` in ``make signoff``
   * - Antenna ratios on the GDS
     - ``tests/antenna/run.sh``
     - ``final.gds``, ``make signoff`` (``own-antenna``)

4.2 Self-tests
--------------

``make own-selftest`` runs each check on a damaged copy of a finished build's
files (``SELFTEST_BUILD``), two cases at a time (``SELFTEST_JOBS``), and
writes only under ``build/selftest``. ``tests/selftest/case.sh`` makes the
damaged copy, with ``tests/selftest/netlist_edit.py`` for a netlist and
``tests/selftest/move_macro.tcl`` for a database, or sets a limit, and then
calls the check as ``signoff.mk`` calls it. A case counts as failed as
expected only when the check exits non-zero within 3600 s, prints every
expected line and no unexpected one, and shows no sign of a crash. A case
that ends without a result counts as a miss, and the target fails unless
every case failed as expected.

On the build of run route2, all 12 cases failed as expected in 12 min 49 s
with two jobs. The cases and their times in that run follow. The case
``antenna-plate``, the last row, came later: it ran alone on the GDS of run
full16 with three KLayout threads and failed as expected in 1,311 s.

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 22 8

   * - Case
     - Check
     - Damage
     - Expected failure
     - Time (s)
   * - ``clock-limits``
     - skew
     - each limit set 5 ps below the largest insertion, functional skew and
       ``tclk`` skew that the script measured, or below the specification's
       limit if that is lower
     - one insertion, one functional skew and one ``tclk`` skew failure
     - 769
   * - ``scan-enable``
     - scan shift
     - SCE of the middle flop of chain 5 tied low in the netlist
     - chain 5 fails, no other chain does
     - 273
   * - ``scan-input``
     - scan shift
     - the middle flop of chain 2 loses its scan input
     - chain 2 trace ends, registers on no chain
     - 7
   * - ``reset-tied``
     - reset X check
     - reset of ``u_ahb_regs.table_state[0]_reg`` tied off in ``synth.v``
     - ``ahb_hreadyout`` unknown after all resets
     - 17
   * - ``hold-limit``
     - hold share
     - limit set 0.01% below the share that the script measured
     - share reported against the lowered limit
     - 4
   * - ``hold-loose``
     - hold share
     - ``HOLD_SHARE_LIMIT`` 8.5%
     - limit above the specification refused
     - 1
   * - ``hold-list``
     - hold share
     - the database without the hold lists of its build
     - no hold list found
     - 0
   * - ``hold-database``
     - hold share
     - no database
     - no database found
     - 0
   * - ``clock-loose``
     - skew
     - ``CLOCK_TEST_SKEW_LIMIT`` 0.9 ns
     - limit above the specification refused
     - 0
   * - ``clock-database``
     - skew
     - no database
     - no database found
     - 0
   * - ``floorplan-flip``
     - floorplan
     - ``u_stage2`` turned to R0 in a copy of ``final.odb``
     - ``u_stage2`` is R0, planned MX
     - 17
   * - ``floorplan-row``
     - floorplan
     - ``u_phase_table`` moved to the row of ``u_stage1`` in a copy of
       ``place.odb``
     - macro row order
     - 7
   * - ``antenna-plate``
     - antenna
     - one ``sg13g2_inv_1`` outside the die whose input alone carries a
       40 um square Metal1 plate, in a copy of ``final.gds``
       (``tests/antenna/plate.py``)
     - ``Ant.b_Metal1`` on its two gates
     - 1,311

4.3 Deferral proof
------------------

The fix of R2 in the design review lets a phase-table access from AHB-Lite
wait for at most two lclk cycles while the arbiter wants to read ahead
(interface specification, section 5.3). ``make formal`` proves this on the
RTL of ``tx_arbiter`` with SBY (``tests/formal/deferral.sby``). The
properties in ``tests/formal/tx_arbiter_deferral.sv`` count lclk cycles from
the toggle of ``table_request`` at the unit's port, which reaches the
arbiter through two synchronizer stages. They state that:

* the table SRAM access of the request starts at most two cycles after the
  request reaches the arbiter,
* it waits only in a cycle where the read-ahead is wanted (table in use,
  current and next entries valid, weight at its last grant),
* it carries the requested address, direction and write data,
* the answer toggles only for a request whose access was made, two cycles
  after a write access and three after a read, so every access is answered
  within seven lclk cycles of its request.

The environment toggles the request only after the previous answer and holds
the access words while the request is open, as ``ahb_regs`` does. Every
other input is free. The clock gates are replaced by a stand-in that passes
every edge, so the gated registers (the prefetched entry and the read
answer) take a free value in every cycle, which includes every value that
the real gates let through. The proof starts from one reset and covers no
later reset. It reads four internal signals of ``tx_arbiter`` (``access``,
``current_valid``, ``next_valid`` and ``weight_left``), which the script
makes ports with the ``expose`` command, so the RTL file is read unchanged.

The target runs three tasks, which take about 4 s together. The proof (abc
pdr) passes in 1 s. The same properties with a bound of one cycle must fail,
and they do, by BMC (smtbmc with z3) at step 8 on the bound assertion. A
copy of ``tx_arbiter`` in the build folder with the deferral limit raised to
three cycles (``ahb_deferred == 2'd3``) also failed the proof on that
assertion. A further property states that the next entry is valid two cycles after
every phase change, unless a cancel, the table switched off or a second
phase change comes in between, whatever took the table slot in the cycle of
the change. On the RTL of release 1.1 it failed at step 13. The third task
reaches three cover traces: an access at the end of its bound, such an access
in a cycle that advances the phase, and two cycles after it a phase of
weight 1 whose next entry is valid, so that the arbiter can grant there as it
would without the access. The ``vcswitch`` run checks the link side at the
PIPE (sections 1.7 and 1.8).

4.4 Requirement 9 on a netlist
------------------------------

``make gatesim NETLIST=FILE`` (``tests/gatesim/run.sh``, with
``build/nooksack_dll/final.v`` as the default) runs ``replay`` and
``vcswitch`` on a gate netlist and prints ``replay_start_cycles`` and
``vc_switch_idle_cycles`` as the RTL runs do. Yosys first flattens the
netlist and takes every cell from its function in the kit's typical Liberty
file, because Verilator does not clock the edge-triggered primitives of the
kit's Verilog cell models. The clock gate has no Liberty function and keeps
its kit model, whose latch Verilator simulates. Verilator then builds the
testbench on the flat netlist and the kit's SRAM models. Cells have no delay
and every register starts at zero, so the figures are counts of clock cycles,
which cell delays do not change while the netlist meets timing. The script
fails when the netlist is missing, when the flattening or the build fails,
and when a run does not end with ``BENCH PASS`` or prints no figure. Its
first version read the kit's Verilog cell models, and it failed both runs on
the final netlist: ``sample_out`` differed from its input from the first
cycles and the link never came up. A scan flip-flop of those models,
simulated alone in Verilator, never changed its output.

On the final netlist of run full6 the script gave the results below. It took
18 min with four jobs, of which the flattening took 20 s, the C++ compilation
17 min and the two runs about 1 s each.

================  ======  ===========================  =========  ==========  =====
Run               Result  Figure                       Netlist    RTL         Limit
================  ======  ===========================  =========  ==========  =====
``replay``        pass    ``replay_start_cycles``      9          9           12
``vcswitch``      pass    ``vc_switch_idle_cycles``    0          0           0
================  ======  ===========================  =========  ==========  =====

The netlist runs made the same number of checks as the RTL runs of so_verif
(759 and 2340), with the same 35 replays and 288 VC changes.

On the final netlist of run full9, the signed-off layout, both runs passed
again with a replay start of 9 link cycles and 0 idle cycles at a VC switch.

5. Checks not run
=================

The Murphi models of the go-back-N protocol and the grant pipeline run
outside CI (``make model``) and are described in the protocol models
document. The gate-level runs are built with Verilator and use no cell
delays, so no simulation checks timing. Each bench run uses one seed.

6. Known weaknesses
===================

6.1 Testbench
-------------

* The overlong non-posted TLP is a memory read padded with extra beats. This
  is allowed because the beat count is taken from ``tl_tx_eop``, but no
  overlong non-posted TLP has a header that asks for the extra length.
* The InitFC interval is measured for VC0 only, on a link without traffic.
  The VC1 sets, which TLPs on VC0 go ahead of, are not measured.
* The link partner counts an Ack outside the window of sent TLPs as an error.
  The interface specification does not state this.
* Protocol violations on ``tl_tx`` other than overlong TLPs and stray beats
  are unspecified and untested.
* Stray beats are sent only right after a posted write, on that write's VC
  and without idle cycles. None follow a non-posted, completion or overlong
  TLP, or come while a VC is down or around a reset. The exact staging and
  credit checks after them cover VC0 posted alone, and since the completion
  queues have unlimited credits in that run, a credit taken by a stray beat
  there would not show.
* No check can see an unknown ``scan_out``. The bench checks it in ``func``,
  but Verilator is a two-state simulator, and the four-state reset check
  leaves ``scan_out`` out because it carries each chain's last flop.
* The room-flag lower bound of two largest TLPs (design review, case S1) is
  measured only on VC0 posted, by the stray beats of ``errors``.
* The deferral bound of R2 is proved on ``tx_arbiter`` alone (section 4.3).
  No port shows whether a table access of the ``vcswitch`` run was deferred,
  so its bound of 16 cclk cycles is measured on accesses that may or may not
  have met a deferral. The accesses of sections 1.7 and 1.8 are random or
  spread over the grant pattern rather than aimed at a seen deferral, so the
  absence of an idle cycle rests on their number and on one seed.
* The memory test is run only on good memories in the sign-off bench, so a
  fail bit is seen set only by the fault of ``tests/faults`` (both replay
  SRAMs) and by refusals. Faults in the staging and table SRAMs, and
  coupling faults that need the March order, are not tested by it. After a
  test only the table contents can be read at the ports, and the staging and
  replay contents are not checked.
* No run requests a test in ``capture`` mode on ``tclk``, and no test is cut
  by a cclk or sclk reset.
* The ``rxflow`` run only notes the cuts with two-cycle ``tl_rx_ready`` gaps
  (none in full4), although the interface specification (section 3.2) says
  that such gaps cut no TLP.
* The packed part of ``rxflow`` requires no cut for TLPs of 32 bytes or more.
  That includes sizes of 4m + 1 doublewords, which the interface
  specification (section 3.2) allows to be cut, so the check is stricter than
  the specification.
* The ``replay`` figure covers only the offsets at which no new TLP left
  before the replay (11 of 21 in full4). At the other offsets the replay
  started up to 11 cycles after the Nak and is held to no limit.
* The ``resets`` run meets 28 of the 96 combinations of reset, crossing
  transfer and offset, with one seed, and offset 7 is never reached. Its
  traffic stays well below the bound of seven TLPs after a cclk reset, so a
  drain that started a few cycles late would still pass.
* Every RTL run starts its registers at zero, as Verilator does by default.
  A reset from a random register state is tested only by the gate-level runs
  of sign-off, from three random states and from all ones.
* The outcome of a table access cut by an lclk reset with lclk running is
  noted and not checked.
* No run clears ``CONTROL.VC1_ENABLE`` or changes ``VC1_TC_MAP``, and no run
  pauses ``tl_tx_valid`` inside a TLP. The link partner's random idle
  insertion, its strict order and its mode in the block's role are used by no
  run.
* The branch at ``rtl/rx_tlp_check.sv:575`` is dead, as the proof of mutant
  103 shows, and is still in the RTL.
* ``tests/bench/run.sh`` takes about 13 minutes to build the bench, because
  Verilator writes one large C++ file, compiled at ``-Os`` with three jobs
  (up to 40 minutes on a busy machine). ``BENCH_OPT=-O0`` builds it in about
  6 minutes, and the runs then take about ten times longer.
  The replay timer cases of section 1.10 make the main function of that file
  8% longer.
* The sweeps of section 1.10 are placed by the cycle counts of the RTL of
  commit de76be7: the Ack over 10 cycles around the expiry, the Nak over 8
  and each pass timeout over 5. A change of more than 3 cycles in the path
  of an Ack, a Nak or a replay read would move an exact coincidence out of
  its sweep.
* The mixed traffic of section 1.10 uses one seed and meets the expiry at
  the last read of a pass by chance. On the RTL of commit de76be7 it hangs
  at a timeout of 2 cycles only, and no case hangs at 5 cycles.
* The limit of 40 link cycles for a staged TLP after the last Ack is the
  bench's own.

6.2 Project checks
------------------

* ``hold_share.tcl`` ignores names in the hold lists that are not in the
  database, so a stale list would understate the share.
* ``tests/reset_xcheck/run.sh`` given a missing netlist exits 1 without a
  ``FAIL`` line.
* The reset X check sees only a missing reset that leaves a control output
  unknown. A configuration register without reset passes, because the test
  reads no register. It holds every reset for 200 ns, not for the minimum
  length of the interface specification (section 1.3).
* The self-tests call the scripts directly, so the tests for missing files
  in the ``own-*`` targets of ``signoff.mk`` are not exercised. The
  ``reset-tied`` case damages ``synth.v`` only.
