=======================================
Nooksack-DLL interface specification
=======================================

Nooksack-DLL is the PCIe Gen2 x4 data link layer of the data-acquisition
controller. This document specifies what is seen at its ports and registers,
fully enough to verify the block from. Virtual channel 0 (VC0) carries control
and register traffic and VC1 carries the isochronous sample stream.

1. Clocks, resets and modes
===========================

1.1 Clocks
----------

The block has four clock inputs. The three functional clocks are asynchronous
to each other.

=========  ==========  ==========  =============================================
Clock      Frequency   Period      Ports timed on it
=========  ==========  ==========  =============================================
``cclk``   137.5 MHz   7.2727 ns   ``tl_*``, ``ahb_*``
``lclk``   125 MHz     8.000 ns    ``pipe_*``
``sclk``   100 MHz     10.000 ns   ``sample_*``
``tclk``   25 MHz      40.000 ns   every port in ``shift`` and ``capture``
=========  ==========  ==========  =============================================

1.2 Modes
---------

The mode is set by two static inputs.

===========  =============  ===========  =====================================
Mode         ``test_mode``  ``scan_en``  Behaviour
===========  =============  ===========  =====================================
``func``     0              0            normal operation
``shift``    1              1            scan chains shift on ``tclk``
``capture``  1              0            functional logic captures on ``tclk``
===========  =============  ===========  =====================================

In ``shift`` and ``capture`` every domain runs on ``tclk`` and the reset
synchronizers are bypassed, so each reset input acts directly. Eight scan
chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 3 hold lclk
flip-flops, chains 4 to 6 cclk flip-flops and chain 7 sclk flip-flops.
``scan_out`` carries the last flip-flop of each chain in every mode.

1.3 Resets
----------

Each domain has its own active-low reset. Assertion is asynchronous. Release
is synchronized to the domain's clock by a two-stage synchronizer, so the
domain leaves reset on the second rising clock edge after the input rises.

==============  =======================  ====================================
Reset           Minimum asserted length  Domain
==============  =======================  ====================================
``cclk_rst_n``  64 ns                    transaction side, AHB-Lite registers
``lclk_rst_n``  64 ns                    link layer
``sclk_rst_n``  20 ns                    sample pass-through
==============  =======================  ====================================

The minimum length of ``cclk_rst_n`` and ``lclk_rst_n`` is eight periods of
the slower of the two clocks (lclk). The other domain sees each of these resets
through a two-stage synchronizer, which needs the level for at most three of
its own periods, and the remainder is margin. The clock of the reset domain
need not run during the reset. ``sclk_rst_n`` reaches only the sample stages
and needs two sclk periods.

In ``shift`` and ``capture`` every domain runs on ``tclk``, so the minimum
lengths are eight ``tclk`` periods (320 ns) for ``cclk_rst_n`` and
``lclk_rst_n`` and two (80 ns) for ``sclk_rst_n``.

A crossing structure (staging memory and descriptor FIFOs, receive FIFO,
credit return, phase-table handshake) is cleared when either of its two
domains is reset. Its other side holds its own port not ready and restarts only
when both sides have left reset. The effect of each reset alone is given in
section 7.

All registers are cleared by reset, the AHB-Lite registers to the reset values
in section 5.2. SRAM contents are not cleared.

2. Transmit transaction stream
==============================

2.1 Ports
---------

The transmit stream carries TLPs from the transaction layer on cclk.

=================  =====  ======================================================
Port               Dir    Function
=================  =====  ======================================================
``tl_tx_data``     in     128 bits, doubleword 0 of the beat in bits 31:0
``tl_tx_valid``    in     beat valid
``tl_tx_ready``    out    beat accepted when valid and ready are both high
``tl_tx_sop``      in     first beat of a TLP
``tl_tx_eop``      in     last beat of a TLP
``tl_tx_vc``       in     virtual channel of the TLP, held for the whole TLP
``tl_tx_room``     out    one room flag per queue, index 3 * vc + type
=================  =====  ======================================================

2.2 Format
----------

A TLP is sent as contiguous doublewords, header first, four doublewords a beat,
and always starts in a new beat. Byte 0 of the header (Fmt and Type) is in bits
7:0. The unused doublewords of the last beat are ignored. The block does not
add or check ECRC, and a TLP digest, where present, is carried as data. The
largest payload is 256 bytes, and the staging regions hold 17 beats, so the
largest TLP is 17 beats on the posted and completion queues and 2 beats on
the non-posted queues, digest included. A TLP with more beats than its
queue's largest size is accepted and dropped, and never reaches the link.
This excludes two legal TLP forms: a 256-byte memory write with a 64-bit
address and a digest (18 beats), and an atomic compare-and-swap of 9 or more
doublewords (3 beats). The transaction layer must not send them. The beat
count is taken from ``tl_tx_eop``; credits are taken from the header. A
beat without ``tl_tx_sop`` outside a TLP breaks the protocol. It is accepted
like any other beat and dropped, with or without ``tl_tx_eop``. It never
reaches the link, takes no credits and no staging space, and the TLPs before
and after it are sent unchanged.

The queue type follows from Fmt and Type.

==============  ========================================================  =====
Type            TLPs                                                      Index
==============  ========================================================  =====
posted          memory write, message (with or without data)              0
non-posted      memory read and read-locked, I/O, configuration, atomic   1
completion      completion, completion with data, locked completion       2
==============  ========================================================  =====

Header credits are one per TLP. Data credits are the payload length in
doublewords divided by four and rounded up, and zero for a TLP without data.

2.3 Room flags
--------------

``tl_tx_room[3 * vc + type]`` is high while that queue's staging region can
take two TLPs of the queue's largest size and its descriptor FIFO has three
free entries, counting every TLP whose first beat has been accepted. The largest sizes are
17 beats for posted and completion queues and 2 beats for non-posted queues.
The transaction layer may start a TLP on a queue in cycle n only if that
queue's flag was high in cycle n - 1 or in cycle n. Two TLPs are counted because
the flag leaves the block late in the cycle (2.9 ns output budget), so the
transaction layer registers it and can start one more TLP after the flag falls.
A full queue therefore never blocks another queue or the other VC, and a posted
request can always pass a blocked non-posted request.

The room flags are low while the queue's VC is not up (``tl_vc_up``), during
any reset that clears the staging crossing, and until the drain after a cclk
reset has been acknowledged. ``tl_tx_ready`` is low in the same conditions and
high otherwise. A TLP that has been started is accepted to its last beat,
including when its VC goes down; the lclk side then discards it.

2.4 Regions
-----------

The staging memory holds 256 beats, divided into six fixed regions.

=====  ============  =====  =====
Index  Queue         Base   Beats
=====  ============  =====  =====
0      VC0 posted    0      48
1      VC0 non-post  48     12
2      VC0 compl.    60     48
3      VC1 posted    108    96
4      VC1 non-post  204    12
5      VC1 compl.    216    40
=====  ============  =====  =====

Each region and queue has an 8-entry descriptor FIFO. Space is returned to the
cclk side only after the TLP has committed (its first beat has entered the LCRC
stage) and its last beat has been read, so a cancelled grant reads its TLP
again intact.

2.5 Order on the link
---------------------

Within a queue, TLPs leave in the order accepted. Between queues of one VC a
posted TLP may pass non-posted TLPs and completions accepted before it, and no
TLP passes a posted TLP accepted before it. Non-posted TLPs and completions may
pass each other. Between VCs the order is set by the arbitration table
(section 5.4). Replayed TLPs leave in their original order.

3. Receive transaction stream
=============================

3.1 Ports
---------

The receive stream delivers TLPs to the transaction layer on cclk. All outputs
are registered.

==================  =====  =====================================================
Port                Dir    Function
==================  =====  =====================================================
``tl_rx_data``      out    128 bits, doubleword 0 of the beat in bits 31:0
``tl_rx_valid``     out    beat valid
``tl_rx_ready``     in     beat taken when valid and ready are both high
``tl_rx_sop``       out    first beat of a TLP
``tl_rx_eop``       out    last beat of a TLP
``tl_rx_vc``        out    virtual channel of the TLP, from ``VC1_TC_MAP``
``tl_rx_discard``   out    with ``tl_rx_eop``: the TLP must be dropped
==================  =====  =====================================================

3.2 Behaviour
-------------

TLPs are forwarded before their LCRC is known. ``tl_rx_discard`` on the last
beat marks a TLP whose LCRC failed, which ended with EDB, which had a receive
error, or which was cut because the receive FIFO had no room. A duplicate TLP
(sequence number already received) is dropped before the receive FIFO, is never
presented, and is acknowledged. A TLP with a sequence number ahead of the
expected one is dropped before the FIFO and a Nak is scheduled.

Once presented, the outputs hold until taken. A TLP that was started is always
finished, with ``tl_rx_eop``, including across an lclk reset (section 7.2).

The FIFO holds ``RX_FIFO_DEPTH`` beats (8). The PIPE never stalls, so a TLP
that arrives while the FIFO is full is cut. Its beats already in the FIFO are
delivered, the last one with ``tl_rx_eop`` and ``tl_rx_discard``. It is not
acknowledged, so the link partner replays it, and ``RX_CUT_COUNT`` counts it.
The FIFO takes one beat per link cycle, while one link beat can end one TLP
and start the next. TLPs of 4m + 1 doublewords (20, 36, 52 and up to 276 bytes)
sent back to back with nothing between them can therefore outrun the FIFO and
be cut even with ``tl_rx_ready`` always high. Once two such TLPs, or TLPs
ended early by a framing error, have gone back to back, a TLP of any size that
follows them with nothing between can be cut. A TLP that follows a DLLP, SKP
ordered set or idle symbol is never cut while ``tl_rx_ready`` is high. While 256-byte posted TLPs arrive back to back, a gap
in ``tl_rx_ready`` of up to two cclk cycles cuts no TLP.

3.3 Credit return
-----------------

The transaction layer returns receive-buffer space on ``tl_fc``, which has no
ready.

=================  =====  ======================================================
Port               Dir    Function
=================  =====  ======================================================
``tl_fc_valid``    in     one TLP's space is freed, one return per cycle at most
``tl_fc_vc``       in     its VC
``tl_fc_type``     in     0 posted, 1 non-posted, 2 completion, 3 ignored
``tl_fc_data``     in     data credits freed, 0 to 16; one header credit implied
=================  =====  ======================================================

The transaction layer returns the space of every TLP that it received without
``tl_rx_discard``, and never of a discarded one. Returns are added up per VC
and type and reach the advertised credit limits through UpdateFC DLLPs.

3.4 Link status
---------------

``tl_dl_up`` is high while the data link is active (DL_Active), and
``tl_vc_up[v]`` while VC v has finished flow-control initialization. Both are
registered on cclk and follow the lclk state with a synchronizer delay of two
to three cclk cycles.

4. PIPE
=======

4.1 Ports
---------

The PIPE carries four lanes of 32 bits each, four symbols a lane a cycle. Lane
L is in bits 32L+31:32L with its earliest symbol in the low byte. Stream byte
4k+L is symbol k of lane L, so the four lane-0 positions of a beat are stream
bytes 0, 4, 8 and 12. ``pipe_*_datak`` bit 4L+k marks symbol k of lane L as a
control symbol.

======================  =====  =================================================
Port                    Dir    Function
======================  =====  =================================================
``pipe_rx_data``        in     received symbols
``pipe_rx_datak``       in     control flags of the received symbols
``pipe_rx_valid``       in     per lane, the lane's symbols are valid
``pipe_rx_status``      in     per lane, 3-bit PIPE RxStatus (bits 3L+2:3L)
``pipe_phy_link_up``    in     the physical layer is in L0
``pipe_tx_data``        out    transmitted symbols, registered
``pipe_tx_datak``       out    control flags of the transmitted symbols
``pipe_retrain``        out    request to retrain the link, one cycle pulse
                               (two cycles when a ``CONTROL.RETRAIN`` write
                               and a REPLAY_NUM rollover are one cycle apart)
======================  =====  =================================================

4.2 Transmit
------------

Every TLP is sent as STP, a 16-bit field holding the 12-bit sequence number,
the TLP, the LCRC-32 and END, which is 4n + 8 bytes for a TLP of n
doublewords. Every DLLP is sent as SDP, four bytes, CRC-16 and END. A SKP
ordered set is COM followed by three SKP on every lane, which is 16 stream
bytes. Each packet and ordered set starts at the first free lane-0 position,
so packets are sent back to back. With nothing to send, the link carries
logical idle (data 00h).

The sequence field is sent as byte {4'h0, seq[11:8]} followed by byte
seq[7:0]. LCRC-32 is the IEEE 802.3 frame check sequence (reflected CRC-32,
polynomial 04C11DB7h, initial value FFFFFFFFh, result complemented) over the
two sequence bytes and the TLP bytes in stream order, sent least significant
byte first, which is the value of the common ``crc32`` library function. The
DLLP CRC-16 uses polynomial 100Bh in the same reflected form (initial value
FFFFh, result complemented) over the four DLLP bytes, and is sent least
significant byte first. Ack and Nak carry the sequence number in bytes 2 and 3
as {4'h0, seq[11:8]} and seq[7:0]. Flow-control DLLPs carry HdrFC[7:2] in
byte 1 bits 5:0, HdrFC[1:0] in byte 2 bits 7:6, DataFC[11:8] in byte 2 bits
3:0 and DataFC[7:0] in byte 3.

A SKP ordered set is sent between packets every 295 to 384 link cycles (1180 to
1538 symbol times). Transmit priority at each packet boundary is: a due SKP
ordered set, Nak, an Ack due on its timer, a replayed TLP, a new TLP, an
UpdateFC or InitFC, and other Acks.

4.3 Receive
-----------

The receiver accepts TLPs and DLLPs starting at any lane-0 position, and at
most one TLP end, one TLP start and two DLLPs in one beat. SKP ordered sets and
idle data are dropped. A symbol with a receive error, or a framing error,
discards the TLP in progress. ``pipe_rx_valid`` low on any lane makes the beat
count as a receive error.

4.4 Link states
---------------

``pipe_phy_link_up`` low holds the data link inactive. When it rises, VC0
flow control is initialized with InitFC1 and InitFC2 DLLPs, and ``tl_dl_up``
and ``tl_vc_up[0]`` rise when that completes. VC1 is then initialized in the
same way if ``CONTROL.VC1_ENABLE`` is set. When ``pipe_phy_link_up`` falls, the
data link becomes inactive: the replay buffer is purged, sequence numbers and
credits are cleared, staged TLPs are discarded and the receive side stops
forwarding at the next TLP boundary. After a link loss, as after an lclk
reset, initialization starts only once every credit held by the transaction
layer has been returned, and those returns are not added to the new totals.

A VC leaves FC_INIT2 once the block has sent one InitFC2 set of the VC and has
received an InitFC2 or UpdateFC DLLP of the VC, or a TLP with a good LCRC whose
traffic class maps to the VC. Any of these that arrives while the VC is still
in FC_INIT1 counts as well. A TLP that arrives before the data link is
active (DL_Active) is dropped without an Ack or Nak, even the one that
completes VC0, and the link partner replays it.

During initialization the set of three InitFC DLLPs of the current phase is
repeated, and a set starts 263 link cycles after the previous one. A resend
timer of 256 cycles starts in the cycle after the last DLLP of a set has been
sent, and requesting and sending the next set take seven more cycles, since
the three DLLPs leave two cycles apart. Anything that goes ahead of the set
(section 4.2) delays it by the cycles it takes, for example one cycle for a
SKP ordered set.

The replay timer and REPLAY_NUM follow the PCIe rules. The fourth replay of
the same TLP (REPLAY_NUM rollover) pulses ``pipe_retrain`` and counts in
``ROLLOVER_COUNT``. Setting ``CONTROL.RETRAIN`` also pulses ``pipe_retrain``.

4.5 Fixed latencies
-------------------

With the transmitter idle (no TLP committed or on the link), the first beat of
a replay leaves on ``pipe_tx_data`` at most 12 link cycles after the last beat
of the Nak is at ``pipe_rx_data``. TLPs on different VCs leave back to back,
with no idle link cycle between them, when both are ready and have credits.

4.6 Replay timer and replay requests
------------------------------------

A replay sends every unacknowledged TLP again, oldest first, in one pass. It
is started by a Nak that leaves TLPs unacknowledged after its Ack part, or by
a replay timeout. The timer counts link cycles and times out in the cycle in
which its count reaches ``REPLAY_TIMEOUT``. Cycle numbers below name the
cycle in which a beat is at the port.

The timer changes at the points listed in the following table.

==============================  ==================================================
Event                           Replay timer
==============================  ==================================================
New TLP sent                    starts if it is stopped and not held, with count 0
                                in the cycle in which the TLP's END is at
                                ``pipe_tx_data``
Forward progress, TLPs left     restarts, with count 0 in the fourth cycle after
                                the last beat of the Ack or Nak at
                                ``pipe_rx_data``
Every TLP acknowledged          stops in the fourth cycle after the last beat of
                                the Ack or Nak at ``pipe_rx_data``, and a hold
                                ends
Replay start or merged timeout  stops and is held
First TLP of the pass sent      restarts, with count 0 in the cycle in which that
                                TLP's END is at ``pipe_tx_data``, and the hold
                                ends
==============================  ==================================================

While the timer is held, replayed TLPs of a pass that a Nak or timeout has
interrupted may still leave, and they do not restart it. A replayed TLP that
an Ack has purged does not start a stopped timer. With the transmitter idle,
the first beat of a replay started by a timeout is at ``pipe_tx_data`` 8
cycles after the timeout, so a lost TLP is replayed ``REPLAY_TIMEOUT`` plus
8 cycles after its END.

A replay is pending from its start until the cycle in which the pass reads
the last beat of its first TLP from the replay memory, and that beat is at
``pipe_tx_data`` 6 cycles later at the earliest. A Nak or timeout while a
replay is pending is merged into it. It starts no replay of its own, and
``REPLAY_COUNT``, REPLAY_NUM and ``IRQ_STATUS`` bit 3 count the replay once.
A merged Nak with forward progress sets REPLAY_NUM to 1, as a Nak that
starts a replay does. A Nak or timeout after the pending period counts as a
new replay, which restarts a running pass from the oldest unacknowledged TLP
at its next TLP boundary.

With the transmitter idle, the pending period ends at the cycles given in
the following table. The first TLP takes n beats of the replay memory, where
n is (4d + 8) / 16 rounded up for a TLP of d doublewords, so 2 for the
shortest TLP and 18 for a 256-byte write. Cycle 0 is the cycle of the Nak's
last beat at ``pipe_rx_data`` or the cycle of the timeout.

==================  =================  ==========================  ====================
Replay started by   First replayed     Last merged Nak, last beat  Last merged timeout
                    beat               at ``pipe_rx_data``
==================  =================  ==========================  ====================
Nak in cycle 0      9                  n - 1                       n + 2
timeout in cycle 0  8                  n - 2                       n + 1
==================  =================  ==========================  ====================

A merged Nak whose last beat is at ``pipe_rx_data`` in cycle -2 or -1 of a
replay started by a timeout holds back the first read by one or two cycles,
and the first replayed beat and the end of the pending period move by as
much.

5. AHB-Lite
===========

5.1 Ports and protocol
----------------------

The slave follows AMBA 3 AHB-Lite on cclk. A transfer starts when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high. Only word transfers
(``ahb_hsize`` = 2) to word-aligned addresses are supported; any other size
gets an ERROR response. ``ahb_hburst`` and ``ahb_hprot`` are ignored. Register
accesses take no wait state. Unmapped addresses read as zero and ignore writes,
with an OKAY response. An ERROR response is two cycles long, ``ahb_hresp``
high in both and ``ahb_hreadyout`` low in the first. All outputs are
registered. ``ahb_irq`` is high while any bit is set in both ``IRQ_STATUS``
and ``IRQ_ENABLE``.

5.2 Registers
-------------

The register map follows. Offsets are byte addresses.

======  ==================  ======  ============  ===================================
Offset  Name                Access  Reset         Fields
======  ==================  ======  ============  ===================================
0x000   ``ID``              RO      0x4E4B0100    block identifier
0x004   ``CONTROL``         RW      0x00000001    [0] VC1_ENABLE, [1] RETRAIN (reads 0,
                                                  writing 1 pulses ``pipe_retrain``),
                                                  [2] TABLE_VALID
0x008   ``STATUS``          RO      --            [0] phy link up, [1] DL up,
                                                  [3:2] VC up, [4] lclk side in reset
0x00C   ``IRQ_STATUS``      W1C     0             events, see below
0x010   ``IRQ_ENABLE``      RW      0             mask of ``IRQ_STATUS``
0x014   ``VC1_TC_MAP``      RW      0x000000FE    [7:0] bit t set: TC t maps to VC1,
                                                  bit 0 must be 0
0x018   ``ACK_LATENCY``     RW      0x00000040    [15:0] Ack timer, link cycles
0x01C   ``REPLAY_TIMEOUT``  RW      0x00000180    [15:0] replay timer, link cycles
0x020   ``RX_CREDIT0``      RW      0x00800010    VC0 posted: [7:0] header, [27:16] data
0x024   ``RX_CREDIT1``      RW      0x00080008    VC0 non-posted
0x028   ``RX_CREDIT2``      RW      0x00000000    VC0 completion
0x02C   ``RX_CREDIT3``      RW      0x00800010    VC1 posted
0x030   ``RX_CREDIT4``      RW      0x00080008    VC1 non-posted
0x034   ``RX_CREDIT5``      RW      0x00000000    VC1 completion
0x040   ``RX_CUT_COUNT``    RC      0             [15:0] receive TLPs cut, FIFO full
0x044   ``RX_ERROR_COUNT``  RC      0             [15:0] receive errors (see below)
0x048   ``REPLAY_COUNT``    RC      0             [15:0] replays started
0x04C   ``ROLLOVER_COUNT``  RC      0             [15:0] REPLAY_NUM rollovers
0x400   ``PHASE[0..255]``   RW      --            phase table, one word each to 0x7FC
======  ==================  ======  ============  ===================================

RO is read-only, RW read-write, W1C write one to clear and RC read-only and
cleared by the read. Counters stop at 0xFFFF. A credit value of zero advertises
infinite credits. ``ACK_LATENCY`` and ``REPLAY_TIMEOUT`` take effect within
four link cycles of a write when neither the previous write to the same
register nor the end of a cclk reset was less than 15 cclk cycles earlier,
and otherwise within eleven link cycles,
because each value is handed to the lclk side whole, only after it has taken
the one before. A later write replaces a value that is still waiting.

The lclk side takes ``RX_CREDITn``, ``VC1_TC_MAP`` and ``CONTROL.VC1_ENABLE``
together in one link cycle, when the data link leaves DL_Inactive (section
4.4), a few link cycles before the first InitFC1 DLLP. It holds them until the
data link next leaves DL_Inactive, also through a cclk reset. The InitFC and
UpdateFC DLLPs, the credit accounts and ``tl_rx_vc`` of one link-up therefore
use one set of values, and a write made while the data link is initializing
or active takes effect at the next link-up. The data link leaves DL_Inactive
no sooner than the fourth lclk edge after ``pipe_phy_link_up`` rises, so a
write that ends before it rises is always taken whole. Each bit reaches lclk
through its own synchronizer, so a write that ends within three link cycles of
the point at which the values are taken can be taken partly old and partly
new.

``STATUS[0]`` is ``pipe_phy_link_up`` as the lclk side sees it, and reads 0
while the lclk side is in reset or held by a memory test. TC0 always maps to
VC0, so ``VC1_TC_MAP[0]`` must be 0. The map applies whatever
``CONTROL.VC1_ENABLE`` is, so software clears it while VC1 is disabled.

``RX_ERROR_COUNT`` counts a TLP with an LCRC failure, a TLP with a receive
error or a good LCRC under EDB, a TLP ahead in sequence, a framing error (a
TLP cut by a K symbol adds one or two), a DLLP with a bad CRC and an Ack or
Nak outside the window. Duplicate TLPs, nullified TLPs and SKP changes are not
counted.

``IRQ_STATUS`` bits are set by events: [0] ``tl_dl_up`` changed, [1] a
receive TLP was cut, [2] a receive error, [3] a replay started, [4] a REPLAY_NUM
rollover, [5] a phase-table access ended in ERROR. An event counts once if it
is at least two link cycles from the previous one of its kind. Events closer
together may count as one.

5.3 Phase-table window
----------------------

``PHASE[i]`` at 0x400 + 4i holds entry i of the 256-entry arbitration table:
[8] the VC of the phase, [7:0] its weight. Reads return [8:0] and zero above.
An access to the window waits for a handshake into lclk and an access to the
table SRAM, with ``ahb_hreadyout`` low. It takes at most 16 cclk cycles while
lclk runs. It ends in ERROR at once while the lclk side is in reset, when an
lclk reset cuts it short, and after 64 cclk cycles without an answer, so the
bus never hangs on a stopped link clock. A write that ends in ERROR may or may
not have reached the table. The table access and the arbiter's prefetch never
collide. In a cycle where the arbiter wants to read ahead (the table in use,
the current and next entries valid and the current weight at its last grant)
the table access waits, for at most two lclk cycles; otherwise it goes first
and the arbiter's read waits one cycle, which costs it no grant because it
prefetches one entry ahead.

5.4 Arbitration
---------------

While ``CONTROL.TABLE_VALID`` is 0 the arbiter alternates between VCs with a
candidate. While it is 1 the table is used: a phase lasts ``weight`` grants
(weight 0 counts as 1), whichever VC receives them, and the arbiter grants the
candidate of the phase's VC, or else the other VC's candidate. Phases run from
0 to 255 and wrap. Within a VC the oldest candidate head goes first, by acceptance
order, so a posted TLP passes an older non-posted TLP or completion only while
that one cannot go. A TLP is a candidate when it is at the head of its queue, the ordering
rule of 2.5 allows it, and its header and data credits fit the link partner's
limits. A grant that a Nak or replay timeout cancels restores the phase and
weight count, and the TLP is granted again later in table order.

6. Sample pass-through
======================

``sample_in[271:0]`` reaches ``sample_out[271:0]`` through exactly two register
stages on sclk, bit i to bit i, so the output in cycle n + 2 equals the input
in cycle n. Both stages are cleared by ``sclk_rst_n``. The bus enters on the
north edge and leaves on the south edge with bit i at the same x position.

7. Contention and reset outcomes
================================

7.1 Requests that meet
----------------------

The outcomes where requests meet on one address or resource follow.

=============================================  ==================================================
Case                                           Outcome
=============================================  ==================================================
Staging write and read on one address          never happens: space is freed only after the
                                               read of its last beat
Phase-table AHB access and arbiter prefetch    AHB access first, prefetch in the next cycle,
                                               except that the access waits up to two lclk
                                               cycles while a read-ahead at a phase change
                                               is wanted
Phase-table write to the entry in use          the arbiter uses the value it prefetched, and
                                               the write takes effect on the entry's next use
UpdateFC and grant in one cycle                the grant uses the old limit, the new limit
                                               counts from the next cycle
Ack and Nak in one beat                        processed in their order on the link
Ack during replay                              purges acknowledged TLPs not yet replayed;
                                               they are skipped
Nak during replay                              the replay restarts at the next TLP boundary,
                                               unless the replay is still pending (section 4.6)
Replay timeout and Nak together                one replay, counted once in REPLAY_NUM, when
                                               the later one comes while the replay is
                                               pending (section 4.6)
Two DLLPs of one kind in one beat              processed in order; the later one wins
Credit return and credit advertisement         the return counts in the next UpdateFC
=============================================  ==================================================

7.2 Reset of one domain alone
-----------------------------

A cclk reset alone does not cut a TLP on the link. The reset raises the
drain request of the staging crossing at once, and the lclk side sees it
through a two-stage synchronizer. The lclk side then stops granting, cancels
uncommitted grants, finishes the committed TLP, clears its side of the staging
crossing and acknowledges, and ``tl_tx_ready`` and ``tl_tx_room`` stay low
until that acknowledgment.

A grant made before the request is seen can still commit. Counting lclk edges
from the assertion of ``cclk_rst_n``, the synchronized request is high after
the second edge, or after the third when the first stage resolves late. Grants
stop at the next edge, and the last commit is taken in the cycle after that, at
the fourth or fifth edge. Commits are at least two lclk cycles apart, so at
most three TLPs commit after the assertion. The TLPs that committed before it
are sent as well. A TLP commits only while at most three framed beats wait
behind the head of the transmit queue, and every framed TLP has at least two
beats, so at most four committed TLPs are unfinished at the assertion: one
leaving the PIPE output register, one at the head of the queue, one waiting
behind it and the one just committed. At most seven new TLPs, replays not
counted, therefore end on ``pipe_tx_data`` after ``cclk_rst_n`` is asserted.
Every other staged TLP is discarded.

The cclk reset also empties the receive side of the transaction layer, so the
lclk side counts the whole receive buffer as free and schedules UpdateFC DLLPs
for the freed credits. TLPs that were acknowledged but not yet taken from the
receive FIFO are lost. The AHB-Lite registers return to their reset values,
but the lclk side keeps the link configuration that it took at link-up
(section 5.2), so ``tl_rx_vc`` and the credit accounts do not change.
``CONTROL.TABLE_VALID``, ``ACK_LATENCY`` and ``REPLAY_TIMEOUT`` follow their
registers. After a cclk reset alone the arbiter therefore alternates between
the VCs, and the lclk side keeps its two timer values while ``cclk_rst_n`` is
low. It takes their reset values within ten link cycles after the rise, or
instead the values of a write made in the first three cclk cycles after the
domain leaves reset.

An lclk reset alone makes the data link inactive. ``tl_dl_up`` and
``tl_vc_up`` fall, the room flags and ``tl_tx_ready`` fall, and staged TLPs
are discarded. The cclk side keeps count of the receive credits that the
transaction layer holds, and after an lclk reset the link starts flow-control
initialization only once every held credit has been returned. Those returns
are not added to the new credit totals. Phase-table accesses end in ERROR
while the lclk side is in reset.

The receive stream sees an lclk reset through a two-stage synchronizer, after
the second cclk edge that follows the assertion, or after the third when the
first stage resolves late. Until then it reads the receive FIFO as usual, so a
TLP whose last beat is read in that time still ends normally, and the next TLP
can start. Once the reset is seen, the beats left in the FIFO are discarded,
so TLPs that were acknowledged but not yet started on the stream are lost. If a
TLP is open at that point, which means that its first beat has left the FIFO
and its last beat has not, the receive stream presents the beats already in
its output and skid registers and then one closing beat. The closing beat
has ``tl_rx_eop`` and ``tl_rx_discard`` set, zero data and the TLP's
``tl_rx_vc``, and it is held until taken. No beat of a later TLP is presented
before it.

Counted from the assertion, the transaction layer takes at most three beats
that were read before the reset was seen, or four when the first stage
resolves late, before any closing beat. A TLP that was partly taken at the
assertion, or that starts before the reset is seen, therefore ends within four
beats of the assertion (five when the first stage resolves late). It ends
either with its own last beat, which carries ``tl_rx_discard`` only for the
reasons in section 3.2, or with the closing beat. A TLP that ends with its own
last beat is delivered whole. Its space is returned as for any TLP received
without ``tl_rx_discard``, and flow-control initialization waits for that
return.

An sclk reset clears the two sample stages and nothing else.

Both resets together clear everything. The first access after each reset
ends, on any port, is handled normally.

8. Memory test
==============

The block tests its seven SRAMs with a built-in March C- test, run by the chip
or a tester while the block is out of service. The test uses the kit's own
BIST ports of each macro, so the functional paths to the macros are unchanged.

8.1 Ports
---------

The ports stand on the south edge beside the test ports.

===================  =====  ===================================================
Port                 Dir    Function
===================  =====  ===================================================
``mbist_run``        in     held high to run one test, asynchronous; low
                            returns the block to functional use and clears
                            the result
``mbist_done``       out    high from the end of the test, or from a refusal,
                            until ``mbist_run`` falls
``mbist_fail[6:0]``  out    one sticky bit per macro, valid while
                            ``mbist_done`` is high
===================  =====  ===================================================

The bits of ``mbist_fail`` are assigned as follows.

=====  ===================  ===================================
Bit    Macro                Macro type
=====  ===================  ===================================
0 - 3  ``u_stage0`` to 3    RM_IHPSG13_2P_256x32_c2_bm_bist
4      ``u_replay0``        RM_IHPSG13_1P_256x64_c2_bm_bist
5      ``u_replay1``        RM_IHPSG13_1P_256x64_c2_bm_bist
6      ``u_phase_table``    RM_IHPSG13_1P_256x16_c2_bm_bist
=====  ===================  ===================================

Both outputs come from lclk registers. A bit of ``mbist_fail`` can rise
during a test, before ``mbist_done``, and both outputs are stable from the rise
of ``mbist_done`` until ``mbist_run`` falls, so they can be read at any time in
between.

8.2 Starting a test
-------------------

``mbist_run`` reaches lclk through a two-stage synchronizer. The test runs on
lclk, or on ``tclk`` when ``test_mode`` is high, and lclk must run and
``lclk_rst_n`` must be high throughout. When the synchronized ``mbist_run``
is first seen high, the block samples two start conditions, each through its
own synchronizer:

- ``cclk_rst_n`` is low, so the transaction side and the AHB-Lite registers
  are in reset, and
- ``pipe_phy_link_up`` is low, so the link is down.

If both hold, the test starts. Otherwise the request is refused. A refusal
raises ``mbist_done`` with every bit of ``mbist_fail`` high, within four lclk
cycles of the rise of ``mbist_run``, and touches neither the functional logic
nor the memories. The refusal stands until ``mbist_run`` falls. A tester tells
a refusal from a test in which every macro failed by the time of
``mbist_done``.

The conditions are sampled only at the start. A test that has started runs to
its end even if ``cclk_rst_n`` rises or the link comes up in the meantime.

8.3 Sequence and time
---------------------

During a test the lclk side of the data link layer is held in reset, exactly
as by ``lclk_rst_n``, so ``tl_dl_up`` and ``tl_vc_up`` are low, the room flags
and ``tl_tx_ready`` stay low, ``pipe_tx_data`` carries no TLP or DLLP, and
phase-table accesses end in ERROR. The memory test itself runs from a
controller that only ``lclk_rst_n`` resets.

Every macro is tested in parallel with the March C- algorithm, which makes ten
operations on each word: ⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0);
⇕(r0). It runs twice, first with a solid background, in which 0 and 1 are the
all-zero and all-one words, and then with a checkerboard background, in which
bit b of the word at address a is the March value XOR b[0] XOR a[0]. The two
elements marked ⇕ run upward. Writes go through port A of the staging macros
and reads through port B, and both go through the single port of the others.
Bits 15:9 of the phase table are written but not compared, because they hold
nothing in function.

``mbist_done`` is high after the 5,129th rising lclk edge, counting as the
first the edge at which ``mbist_run`` is first high with its setup time met,
or after the 5,130th when the synchronizer resolves late. The cycles are two
for the synchronizer, two to hold the lclk side and select the BIST ports,
5,120 operations, four for the last comparisons and one to return the ports.
The test time follows from the clock.

==========================================  ============  ==============
Clock of the test                           Cycles        Test time
==========================================  ============  ==============
lclk, 125 MHz (``test_mode`` low)           5,129         41.0 us
``tclk``, 25 MHz (``test_mode`` high)       5,129         205.2 us
==========================================  ============  ==============

8.4 Result
----------

A bit of ``mbist_fail`` is set when any compared bit of any read of its macro
differs from the value expected. The test finds the following faults in a
macro's cells, address decoder and bit lines.

==============================  ============================================
Fault class                     Found by
==============================  ============================================
Stuck-at 0 or 1 of a cell       r0 and r1 of every cell, both backgrounds
Transition up or down           w1 after r0 and w0 after r1, read next
Address decoder                 rising and falling address order with
                                alternating values (unique addressing)
Coupling between cells of one   March C- order (inversion, idempotent and
bit line                        state coupling between words)
Coupling between neighbouring   checkerboard background, in which every
bits of one word                neighbour holds the opposite value
==============================  ============================================

8.5 Ending a test
-----------------

A fall of ``mbist_run`` returns the block to functional use. After
``mbist_done`` it clears ``mbist_done`` and ``mbist_fail`` and releases the
lclk side of the link layer, which then behaves as after a release of
``lclk_rst_n``. During a test it stops the test after the current operation,
turns the memories back to their functional ports, releases the lclk side and
clears the result; ``mbist_done`` does not rise. In both cases the lclk side
is released only after every BIST enable of the macros has fallen.

After a test that has run to ``mbist_done`` on a good phase table, entry a of
the table holds the last write of the checkerboard pass in bits 8:0: 0x0AA
for an even a and 0x155 for an odd a, which a read returns until software
writes the entry again. This lets software see that the test reached the
table. The contents of the staging and replay macros, and of the table after
a test that was stopped or failed, are undefined. The phase table's valid bit
is a cclk register, which the cclk reset that every test needs has cleared,
so software must program the table again before it sets the valid bit
(section 5.3).

An ``lclk_rst_n`` assertion during a test ends it at once and clears the
result, and the memory contents are undefined. ``sclk_rst_n`` has no effect on
the test.
