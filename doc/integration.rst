==================================
Nooksack-DLL integration notes
==================================

Nooksack-DLL is delivered as one hard block, ``nooksack_dll``, placed by the
chip with the PHY on its west side, the fabric on its east side, the
acquisition block to the north and the DMA block to the south. The block is
handed off as GDS, LEF abstract, netlist without fill cells, SPEF at maximum,
nominal and minimum RC, Liberty timing models at the slow, typical and fast
corners, the constraints of its three modes and the pin order, all written by
``make views`` into ``build/nooksack_dll/views/``. The text views are also
kept under ``views/``, and every sign-off run compares them with the ones just
built.

Every figure below names the run that measured it. The committed views come
from run full21 (``runs/full21.rst``), the layout of the RTL mends after
release 1.1 with an antenna diode at every SRAM input other than the clock
pins and at every gate that an SRAM output drives, whose LEF abstract and
pin list are identical to those of run full11, the layout of release 1.1
(``runs/full11.rst``). Section 3.2 was measured on run full21. The other
figures come from run full11 and were not measured again on runs full15 to
full21.

1. Outline and pins
===================

1.1 Outline
-----------

The block is a rectangle with its origin at the lower left corner. The LEF
abstract and the pin list of run full11 differ from those of release 1.0
(run full9) only by the nine memory-test pins that release 1.1 adds, so the
outline, the keep-outs and the position of every release 1.0 pin are
unchanged. The sizes of run full11 are given below.

===========================  ======================  =========================
Figure                       Run full11              Source
===========================  ======================  =========================
Die                          2135.52 x 1432.62 um    sign-off report
Core                         2115.36 x 1409.94 um    sign-off report
Core margin                  10.08 um (x), 11.34 um  flow settings
                             (y)
Die area                     3,059,389 um2           sign-off report
Signal routing layers        Metal1 to Metal5        floorplan rules, 0 above
Supply layer                 TopMetal1               floorplan rules
===========================  ======================  =========================

1.2 Keep-outs
-------------

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole die, so
the chip may route across the block on TopMetal2 only. TopMetal2 carries no
shape of the block. Every signal pin is a rectangle of 0.2 um by 0.8 um
reaching inwards from the die edge, so the chip connects from outside the
outline. The abstract carries no antenna figures (section 7).

1.3 Pin order
-------------

Each bus runs in increasing index along its edge, bottom to top on the west
and east edges and west to east on the north and south edges, which is the
bit order of the PHY, the fabric, the acquisition block and the DMA block.
Positions are pin centres in um along the edge, from ``views/nooksack_dll_pins.txt``
of run full11, which has one line per pin. The west edge holds the PIPE, as
follows.

========================  ====  ========  ========  =======  =======
Pins                      Bits  First     Last      Pitch    Layer
========================  ====  ========  ========  =======  =======
``pipe_tx_data[127:0]``   128   163.38    643.44    3.78     Metal3
``pipe_tx_datak[15:0]``   16    647.22    703.92    3.78     Metal3
``pipe_retrain``          1     707.70                       Metal3
``lclk_rst_n``            1     787.08                       Metal3
``lclk``                  1     832.44                       Metal3
``pipe_phy_link_up``      1     911.82                       Metal3
``pipe_rx_status[11:0]``  12    913.92    937.02    2.10     Metal3
``pipe_rx_valid[3:0]``    4     939.12    945.42    2.10     Metal3
``pipe_rx_datak[15:0]``   16    947.52    979.02    2.10     Metal3
``pipe_rx_data[127:0]``   128   981.12    1247.82   2.10     Metal3
========================  ====  ========  ========  =======  =======

The east edge holds AHB-Lite and the credit return below the cclk pins and
the transaction stream above them.

========================================  ====  ========  ========  =======  =======
Pins                                      Bits  First     Last      Pitch    Layer
========================================  ====  ========  ========  =======  =======
``ahb_hsel``                              1     160.44                       Metal3
``ahb_haddr[11:0]``                       12    164.64    210.84    4.20     Metal3
``ahb_htrans[1:0]``                       2     215.04    219.24    4.20     Metal3
``ahb_hwrite``                            1     223.44                       Metal3
``ahb_hsize[2:0]``                        3     227.64    236.04    4.20     Metal3
``ahb_hburst[2:0]``                       3     240.24    248.64    4.20     Metal3
``ahb_hprot[3:0]``                        4     252.84    265.44    4.20     Metal3
``ahb_hready``                            1     269.64                       Metal3
``ahb_hwdata[31:0]``                      32    273.84    404.04    4.20     Metal3
``ahb_hrdata[31:0]``                      32    408.24    538.44    4.20     Metal3
``ahb_hreadyout`` to ``ahb_irq``          3     542.64    551.04    4.20     Metal3
``tl_fc_valid`` to ``tl_fc_data[4:0]``    9     555.24    588.84    4.20     Metal3
``cclk_rst_n``                            1     705.18                       Metal3
``cclk``                                  1     791.28                       Metal3
``tl_dl_up``, ``tl_vc_up[1:0]``           3     906.78    909.30    1.26     Metal3
``tl_rx_valid`` to ``tl_rx_discard``      6     910.56    916.86    1.26     Metal3
``tl_rx_data[127:0]``                     128   918.12    1078.14   1.26     Metal3
``tl_tx_valid`` to ``tl_tx_room[5:0]``    8     1079.40   1088.22   1.26     Metal3
``tl_tx_sop`` to ``tl_tx_vc``             3     1089.48   1092.00   1.26     Metal3
``tl_tx_data[127:0]``                     128   1093.26   1253.28   1.26     Metal3
========================================  ====  ========  ========  =======  =======

The sample bus crosses the block from north to south. ``sample_in[i]`` and
``sample_out[i]`` lie at the same x, 980.16 + 0.48 i um, with even bits on
Metal2 and odd bits on Metal4, so the acquisition block and the DMA block
connect in their own bit order with straight wires. The test pins sit east of
``sample_out`` on the south edge. The nine memory-test pins of release 1.1
follow the scan ports there, at 0.96 um pitch.

==============================  ====  ========  ========  =======  ==============
Pins                            Bits  First     Last      Pitch    Layer
==============================  ====  ========  ========  =======  ==============
``sample_in[271:0]``, north     272   980.16    1110.24   0.48     Metal2, Metal4
``sclk_rst_n``, north           1     1128.96                      Metal2
``sclk``, north                 1     1142.40                      Metal2
``sample_out[271:0]``, south    272   980.16    1110.24   0.48     Metal2, Metal4
``tclk``, south                 1     1118.40                      Metal2
``test_mode``, south            1     1120.32                      Metal2
``scan_en``, south              1     1122.24                      Metal2
``scan_in[7:0]``, south         8     1124.16   1137.60   1.92     Metal2
``scan_out[7:0]``, south        8     1139.52   1152.96   1.92     Metal2
``mbist_run``, south            1     1153.92                      Metal2
``mbist_done``, south           1     1154.88                      Metal2
``mbist_fail[6:0]``, south      7     1155.84   1161.60   0.96     Metal2
==============================  ====  ========  ========  =======  ==============

2. Supply
=========

The supply pins are vertical TopMetal1 straps over the whole height of the
block, 5 um wide, with VSS and VDD alternating every 37.8 um, so each net
has one strap every 75.6 um (28 straps per net). The first VSS strap is
centred at x = 28.08 um and the first VDD strap at x = 65.88 um. Below
TopMetal1 the block has Metal5 straps of 2 um every 60.48 um, the Metal1
rails, and Metal5 stripes of 2 um every 15 um over each SRAM.

The chip is expected to run horizontal TopMetal2 straps across the block, at
100 um per net with VDD first at y = 25 um and VSS first at y = 75 um, and
to join each of them to every TopMetal1 strap of its net that it crosses.
That gives 14 rows of 28 crossings, 392 feed points per net, and the static
IR-drop figures below assume exactly those feed points. A chip grid with a
wider TopMetal2 pitch or fewer crossings must be analysed again.

The specification allots the block a static drop of 3% of the supply per
rail, which is its share of the chip's budget, and the chip adds its own drop
to the crossings on top. The figures of run full11 were measured by the
sign-off command at the typical corner, on the power of the workload run.
The power is an estimate, because the workload's activity comes from a
simulation without cell delays and leaves out glitch power.

==================================  ==========  ===========  ===============
Figure                              Run full11  Block limit  Share used
==================================  ==========  ===========  ===============
Static drop, VSS                    0.152%      3%           5%
Static drop, VDD                    0.113%      3%           4%
Power, workload, typical corner     139.4 mW    none
Clock power of that figure          26.2 mW     none
==================================  ==========  ===========  ===============

3. Clocks
=========

3.1 Structure
-------------

Each functional clock enters at its domain's edge (``lclk`` west, ``cclk``
east, ``sclk`` north) and runs on a trunk of ``sg13g2_buf_16`` buffers to a
clock mux near the centre of the block, ``u_lclk_mux``, ``u_cclk_mux`` and
``u_sclk_mux``, each one ``sg13g2_mux2_2``. ``test_mode`` selects ``tclk``
from the south edge in all three muxes at once, so in ``shift`` and
``capture`` every register runs on ``tclk``. The three functional clocks are
asynchronous to each other, and ``test_mode`` must be static while any clock
runs.

3.2 Insertion delay and skew
----------------------------

The project's clock script (``tests/clock/skew.tcl``) measures the arrivals
in one session for each mode and corner. On a routed database the
parasitics are extracted as the sign-off command extracts them, with the
kit's via resistances and the capacitance scaled by 1.12 at the slow corner
(maximum RC) and by 0.88 at the fast one. Each sink is taken at its late
arrival from the clock port, with the 5% derates of the constraints on every
cell and net. Insertion is the latest arrival at a register or SRAM clock
pin, skew is the spread of the late arrivals, and the SRAM lead is the mean
register arrival less the mean arrival at the SRAM clock pins. Skew is
taken from late arrivals alone because every path check removes the derate
of the shared part of the tree (clock reconvergence pessimism removal), so
a late arrival against an early one would count that derate as skew.

The table below was measured this way on run full21. Every clock meets
the specification's 2.7 ns of insertion at the slow corner (2.606 ns at
most, on ``tclk``) and its skew limit (0.6 ns on the functional clocks,
0.8 ns on ``tclk``). The figures follow, in ns.

======================  =======  =====  =========  =====  =====  =========  =====  =========
Mode                    Corner   Clock  Registers  SRAMs  Mean   Insertion  Skew   SRAM lead
======================  =======  =====  =========  =====  =====  =========  =====  =========
``func``                slow     lclk   7,839      7      2.404  2.576      0.480  0.202
``func``                slow     cclk   2,889      4      2.467  2.595      0.428  0.289
``func``                slow     sclk   546        0      2.303  2.381      0.171  none
``func``                typical  lclk   7,839      7      1.556  1.685      0.325  0.119
``func``                typical  cclk   2,889      4      1.603  1.694      0.289  0.174
``func``                typical  sclk   546        0      1.467  1.510      0.094  none
``func``                fast     lclk   7,839      7      1.071  1.172      0.231  0.070
``func``                fast     cclk   2,889      4      1.105  1.191      0.219  0.106
``func``                fast     sclk   546        0      0.995  1.021      0.057  none
``shift``, ``capture``  slow     tclk   11,274     11     2.427  2.606      0.480  0.227
``shift``, ``capture``  typical  tclk   11,274     11     1.561  1.695      0.329  0.134
``shift``, ``capture``  fast     tclk   11,274     11     1.065  1.170      0.237  0.079
======================  =======  =====  =========  =====  =====  =========  =====  =========

Release 1.1's layout (run full11) missed the insertion target: its sign-off
hold report has ``tclk`` at ``u_sample_pipe.stage_north[76]`` at 2.840 ns
in ``shift`` and ``capture`` at the slow corner.

The sign-off command of run full11 measured the port registers of each domain
within 0.276 ns of their domain's mean arrival in ``func`` (limit 0.5 ns) and
within 0.374 ns on ``tclk`` (limit 1.2 ns), both at the slow corner at
``u_sample_pipe.stage_north[95]``.

Port A of each staging macro has a second clock pin, ``A_BIST_CLK``, which
the memory test uses. It is an lclk sink in ``func`` and a tclk sink in the
test modes, on a net of its own, while ``A_CLK`` of the same port is on
cclk in ``func``. The clock script does not list the BIST clock pins, so
their arrivals were measured on the same database of run full11 in one
OpenROAD session for each mode and corner, with the same parasitics,
constraints and midpoint rule. The other BIST clock pins share the net of
their port's functional clock pin and arrive within 1 ps of it. The
arrivals at the four ``A_BIST_CLK`` pins follow, in ns, with the lead
counted from the mean register arrival of their clock in the table above.

======================  =======  =====  ========  ======  =====
Mode                    Corner   Clock  Earliest  Latest  Lead
======================  =======  =====  ========  ======  =====
``func``                slow     lclk   2.119     2.238   0.086
``func``                typical  lclk   1.375     1.511   0.052
``func``                fast     lclk   0.956     1.095   0.026
``shift``, ``capture``  slow     tclk   2.118     2.236   0.095
``shift``, ``capture``  typical  tclk   1.377     1.513   0.059
``shift``, ``capture``  fast     tclk   0.954     1.092   0.032
======================  =======  =====  ========  ======  =====

Each of them lies inside the spread of its clock in the table above, so they
change neither the insertion nor the skew.

The timing models count the insertion into every arc (section 4.3), so the
chip does not balance its own tree against the block's registers. It must
still deliver each clock to the block's pin at the time that its neighbours
assume (section 7).

4. Port timing
==============

4.1 Budgets
-----------

The constraints of each mode are the hand-off views
``views/nooksack_dll_func.sdc``, ``nooksack_dll_shift.sdc`` and
``nooksack_dll_capture.sdc``, written from ``constraints/`` on the routed
database. The port budgets below count from the mean clock arrival at the
block's registers, which the written constraints express with
``-reference_pin`` on one register near that mean. Every input is driven by
``sg13g2_buf_4`` and every output loaded with 20 fF. The budgets by interface
and mode follow, in ns.

=====================================  ========  ===============  ================
Interface                              Clock     Input max/min    Output max/min
=====================================  ========  ===============  ================
PIPE                                   ``lclk``  3.6 / 0.3        3.6 / -0.2
Transaction stream                     ``cclk``  2.9 / 0.3        2.9 / 0.0
AHB-Lite                               ``cclk``  3.6 / 0.0        3.6 / 0.0
Sample bus                             ``sclk``  4.0 / 0.3        4.0 / 0.0
Every port, ``shift`` and ``capture``  ``tclk``  16.0 / 0.3       16.0 / 0.0
=====================================  ========  ===============  ================

In ``func`` the scan ports are only bounded by one cclk period (7.2727 ns)
without clock latency, and ``test_mode`` and ``scan_en`` are held by case
analysis, so they get no budget. Each reset input is bounded by one period
of its own clock, and its hold is not checked because the synchronizer
retimes the release. The memory-test ports are bounded by one lclk period
(8 ns) without clock latency in ``func``, and their hold is not checked,
because ``mbist_run`` is asynchronous and ``mbist_done`` and ``mbist_fail``
are static while the chip reads them.

4.2 Registers behind the ports
------------------------------

Every output except the tied-low ``ahb_hrdata[28]``, ``[29]`` and ``[31]``
has one buffer (``sg13g2_buf_2``) at its pin, and so do most inputs. In run
full11 the exceptions are the clock inputs, which enter their
``sg13g2_buf_16`` trunks. Forty-six inputs have a larger buffer
(``sg13g2_buf_4`` to ``_16``), on 37 bits of ``tl_tx_data``, 3 bits of
``ahb_haddr``, 4 bits of ``scan_in``, ``pipe_phy_link_up`` and ``test_mode``.
``ahb_hwdata[3]``, ``[4]`` and ``[5]`` have two buffers. ``ahb_hburst``,
``ahb_hprot``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:28]`` connect to no cell.
An antenna diode (``sg13g2_antennanp``) sits on the pin net of 61 inputs
(39 bits of ``sample_in``, 16 bits of ``tl_tx_data``, ``tl_tx_vc``, 2 bits of
``scan_in``, ``scan_en``, ``sclk_rst_n`` and ``mbist_run``).

Hold repair placed a delay cell ahead of the pin buffer on 106 inputs: 61
bits of ``sample_in``, 24 bits of ``ahb_hwdata``, ``ahb_hwrite``,
``ahb_hsize[2]`` and 19 bits of the PIPE receive inputs. Each is one
``sg13g2_dlygate4sd3_1``, except ``sg13g2_dlygate4sd2_1`` on
``ahb_hwdata[1]`` and ``[6]`` and ``sg13g2_dlygate4sd1_1`` on
``ahb_hsize[2]``. On 242 outputs one ``sg13g2_dlygate4sd3_1`` lies between
the register and the pin buffer. The register or delay cell behind each group
was read from the routed database of run full11 and is listed below. All
registers are scan flip-flops (``sg13g2_sdfrbpq_1`` or ``_2``).

======================================  ====================================================
Pins                                    Behind the pin buffer
======================================  ====================================================
``pipe_rx_*``, ``pipe_phy_link_up``     ``u_rx_align`` input registers (``pipe_data_q``,
                                        ``pipe_datak_q``, ``pipe_status_q``,
                                        ``pipe_valid_q``, ``pipe_link_up_q``), with a
                                        delay cell ahead of the buffer on 19 bits
                                        (8 of ``pipe_rx_data``, 1 of ``pipe_rx_datak``,
                                        8 of ``pipe_rx_status``, 2 of ``pipe_rx_valid``),
                                        and for ``pipe_phy_link_up`` also the first stage
                                        of ``u_mbist.u_link_sync``
``pipe_tx_data``, ``pipe_tx_datak``     ``u_tx_mux`` output registers, then one
                                        ``sg13g2_dlygate4sd3_1`` on each of the 144 bits for
                                        the PHY's hold
``pipe_retrain``                        ``u_dl_control.pipe_retrain_reg`` through three
                                        buffers, no delay cell
``tl_tx_*`` inputs                      ``u_tx_ingress`` input registers (``in_data``,
                                        ``in_valid``)
``tl_rx_ready``                         enable of the ``u_rx_egress`` output and skid
                                        registers
``tl_rx_*`` outputs                     ``u_rx_egress`` output registers, then one
                                        ``sg13g2_dlygate4sd3_1`` on 80 bits of
                                        ``tl_rx_data``
``tl_tx_ready``, ``tl_tx_room``         ``u_tx_ingress`` registers
``tl_fc_*``                             ``u_credit_return`` input registers
``tl_dl_up``, ``tl_vc_up``              second stage of a ``sync_2ff`` (level outputs)
``ahb_*`` inputs                        ``u_ahb_regs`` address phase and data registers
``ahb_*`` outputs                       ``u_ahb_regs`` output registers, then one
                                        ``sg13g2_dlygate4sd3_1`` on 18 bits of
                                        ``ahb_hrdata``
``sample_in``                           ``u_sample_pipe.stage_north``, with a delay cell
                                        ahead of the buffer on 61 bits for hold in the
                                        test modes
``sample_out``                          ``u_sample_pipe.stage_south``
``cclk_rst_n``, ``lclk_rst_n``,         the domain's reset synchronizer (``u_cclk_reset``,
``sclk_rst_n``                          ``u_lclk_reset``, ``u_sclk_reset``), and for
                                        ``cclk_rst_n`` also the first stage of
                                        ``u_mbist.u_cclk_reset_sync``
``scan_in[i]``, ``scan_out[i]``         first and last register of chain i (section 6)
``mbist_run``                           first stage of ``u_mbist.u_run_sync``
``mbist_done``, ``mbist_fail``          ``u_mbist`` output registers (``mbist_done``,
                                        ``mbist_fail``)
======================================  ====================================================

4.3 Timing models
-----------------

The Liberty models ``views/nooksack_dll_slow.lib``, ``_typ.lib`` and
``_fast.lib`` cover mode ``func``. Each was written in an OpenROAD session
with only its corner loaded, on the SPEF of that corner's RC, and from the
constraints without the input driving cell and without the output load,
because ``write_timing_model`` would otherwise count both into every arc. An
input carries a setup and a hold value against its clock, counted from the
clock edge at the clock pin, and an output carries one clock-to-output table
over its load. The model holds no derate and no clock uncertainty, so the
chip applies its own.

``views/nooksack_dll_fast_min.lib`` holds the earliest arcs of the fast
corner. ``write_timing_model`` has no option for them, because it takes every
clock-to-output from the late analysis, which loads each cell pin with the
top of its Liberty capacitance range. The earliest-arc model is therefore
written in a session of its own from a run-time copy of the fast cell
Liberty with every capacitance range at its least value. Its clock-to-output
tables are the earliest arcs, and its setup and hold values are copied from
``nooksack_dll_fast.lib``, because the least capacitances would also shorten
the clock inside the block and make hold look easier. Written on run full11
without that copy, its hold values lay 0.029 to 0.043 ns below those of the
fast model. The chip reads it for the early analysis only, beside the fast
model for the late one::

    read_liberty -corner fast -max nooksack_dll_fast.lib
    read_liberty -corner fast -min nooksack_dll_fast_min.lib

``make views`` sets each model beside STA of the routed design with the same
parasitics and the full constraints, and splits the difference into the
derates, the clock uncertainty, the driving cell and the rest
(``build/nooksack_dll/reports/views_ports_CORNER.txt``). For a few ports of
each interface the figures of run full11 follow, in ns, with the model's
clock-to-output read at 20 fF plus the pin's own capacitance, as the chip
counts it. The earliest clock-to-output at the fast corner is read from the
earliest-arc model.

=======================  ==============  =======  ======  =======  ======  =========
Port                     Figure          Corner   Model   STA      Rest    Delay
                                                                           cells
=======================  ==============  =======  ======  =======  ======  =========
``pipe_rx_data[0]``      setup           slow     -1.686  -1.360   0.000   0
``pipe_rx_data[0]``      hold            fast     0.826   0.944    0.000   0
``pipe_tx_data[0]``      clk-to-out      slow     3.510   3.767    0.000   1
``pipe_tx_data[0]``      clk-to-out min  fast     1.442   1.393    0.000   1
``tl_tx_valid``          setup           slow     -1.885  -1.535   0.000   0
``tl_tx_valid``          hold            fast     0.955   1.073    0.000   0
``tl_rx_data[0]``        clk-to-out      slow     3.937   4.225    0.001   1
``tl_rx_data[0]``        clk-to-out min  fast     1.646   1.588    0.000   1
``ahb_haddr[0]``         setup           slow     0.014   0.388    0.000   0
``ahb_haddr[0]``         hold            fast     0.710   0.848    0.000   0
``ahb_hrdata[0]``        clk-to-out      slow     3.694   3.969    0.000   1
``sample_in[0]``         setup           slow     -2.072  -1.709   0.000   0
``sample_in[0]``         hold            fast     0.954   1.087    0.000   0
``sample_out[0]``        clk-to-out      slow     3.091   3.365    0.001   0
``sample_out[0]``        clk-to-out min  fast     1.276   1.243    0.000   0
``scan_out[0]``          clk-to-out      slow     3.592   3.855    0.002   0
=======================  ==============  =======  ======  =======  ======  =========

Setup, hold and the latest clock-to-output agree with STA within 3 ps once
the derates (0.12 to 0.24 ns at the slow corner, 0.05 to 0.10 ns at the fast
corner), the uncertainty (3% of the period for setup, 50 ps for hold) and the
``sg13g2_buf_4`` driver on clock and data pins (-0.07 to +0.11 ns) are set
aside. The earliest clock-to-output is the exception at the slow and typical
corners, whose models have one table, the latest. There STA without derates
gives 0.04 to 0.16 ns less than the model. At the fast corner the
earliest-arc model closes that gap. On run full11 it matched STA without
derates within 1 ps at every compared output, where the latest model lay
0.033 to 0.073 ns above it. The scan inputs differ by 1.7 to 5.0 ns because
``func`` bounds them by 7.2727 ns without clock latency, while the model turns
that bound into a setup value against the clock.

5. Resets
=========

Each domain has its own asynchronous, active-low reset, released through a
two-stage synchronizer of its own clock in ``func``. In ``shift`` and
``capture`` the synchronizers are bypassed and each reset input acts directly
on its registers, timed against ``tclk`` by the 16 ns budgets. The minimum
lengths are derived in the interface specification (section 1.3).

================  ========================  =================================
Reset             Minimum asserted length   Domain
================  ========================  =================================
``cclk_rst_n``    64 ns                     transaction side, AHB-Lite
``lclk_rst_n``    64 ns                     link layer
``sclk_rst_n``    20 ns                     sample pass-through
================  ========================  =================================

A domain leaves reset on the second rising edge of its clock after the input
rises. A reset of one domain alone clears every crossing structure from both
sides, and the other side holds its port not ready until both sides have left
reset. A cclk reset alone lets the committed TLPs finish on the PIPE (at most
seven) and discards the rest of the staged traffic. An lclk reset alone makes
the data link inactive, drops ``tl_dl_up`` and ``tl_vc_up`` and closes an
open receive TLP with a discard beat. An sclk reset clears the two sample
stages and nothing else. The full outcomes are in the interface
specification (section 7.2).

6. Test
=======

The mode is set by two static inputs.

===========  =============  ===========  =====================================
Mode         ``test_mode``  ``scan_en``  Behaviour
===========  =============  ===========  =====================================
``func``     0              0            normal operation
``shift``    1              1            scan chains shift on ``tclk``
``capture``  1              0            functional logic captures on ``tclk``
===========  =============  ===========  =====================================

Every flip-flop is scanned, in eight chains kept inside their domains, so no
chain needs a lockup latch. The chains of run full11, counted on its final
netlist by the project's scan shift simulation, follow.

=======  ======  ==========  ================  =================
Chain    Clock   Registers   Input             Output
=======  ======  ==========  ================  =================
0        lclk    1,957       ``scan_in[0]``    ``scan_out[0]``
1        lclk    1,958       ``scan_in[1]``    ``scan_out[1]``
2        lclk    1,957       ``scan_in[2]``    ``scan_out[2]``
3        lclk    1,958       ``scan_in[3]``    ``scan_out[3]``
4        cclk    937         ``scan_in[4]``    ``scan_out[4]``
5, 6     cclk    938 each    ``scan_in[5:6]``  ``scan_out[5:6]``
7        sclk    546         ``scan_in[7]``    ``scan_out[7]``
=======  ======  ==========  ================  =================

``scan_out`` shows the last register of each chain in every mode. The shift
simulation passed on the final netlist of run full11. It shifts for 3,916
``tclk`` cycles, twice the longest chain, and every one of the 11,189
flip-flops held its bit, with no wrong or unknown bit at any ``scan_out``.
The floorplan rules counted the same chains on the final database. The
SRAMs' delay pins ``A_DLY`` and ``B_DLY`` are tied to 1, as the kit's
datasheet asks.

6.1 Memory test
---------------

The seven SRAMs are tested by a built-in March C- test through the kit's own
BIST ports, started from the ports ``mbist_run``, ``mbist_done`` and
``mbist_fail[6:0]`` on the south edge. The interface specification (section
8) gives the full behaviour. A test needs the block out of service, and the
procedure below serves a tester and the chip alike.

1. Hold ``cclk_rst_n`` low and keep the link down (``pipe_phy_link_up``
   low). Keep lclk running with ``lclk_rst_n`` high, in ``func``, or hold
   ``test_mode`` high with ``scan_en`` low to run the test on ``tclk``.
2. Raise ``mbist_run`` and hold it high.
3. Wait for ``mbist_done``, which rises after 5,129 clock cycles, or one
   more when the synchronizer of ``mbist_run`` resolves late. That is
   41.0 us on lclk at 125 MHz and 205.2 us on ``tclk`` at 25 MHz.
4. Read ``mbist_fail`` while ``mbist_done`` is high.
5. Drop ``mbist_run``. The link layer leaves its held reset, the result
   clears, and the block behaves as after a release of ``lclk_rst_n``.
6. Release ``cclk_rst_n``, program the phase table again and set its valid
   bit before the link comes up, because the test leaves test data in it.

The result is encoded as follows.

============================================  =====================================
``mbist_done``, ``mbist_fail``                Meaning
============================================  =====================================
1, ``7'h00``, after 5,129 cycles              every macro passed
1, any bit set, after 5,129 cycles            the macros whose bits are set failed
                                              (bit 0 to 3 ``u_stage0`` to 3,
                                              bit 4 and 5 ``u_replay0`` and 1,
                                              bit 6 ``u_phase_table``)
1, ``7'h7F``, within four cycles              the request was refused: ``cclk_rst_n``
                                              was high or the link was up
0                                             the test is running, or ``mbist_run``
                                              is low
============================================  =====================================

The test finds stuck-at, transition and address-decoder faults, coupling
between the words of a bit line, and coupling between neighbouring bits of a
word. Bits 15:9 of the phase table carry nothing and are not compared. A fall
of ``mbist_run`` during a test stops it without a result, and an
``lclk_rst_n`` assertion ends it. ``mbist_run`` is asynchronous to every
clock. ``mbist_done`` and ``mbist_fail`` come from lclk registers that are
stable from the rise of ``mbist_done`` until ``mbist_run`` falls, so the chip
samples ``mbist_done`` through a synchronizer of its own and reads
``mbist_fail`` after it.

7. Checks left to the chip
==========================

The following are assumed by the block and must be checked at the chip
level.

* Hold at the PIPE outputs against the PHY. The block meets the PHY's 0.2 ns
  hold in its own constraints, with one delay cell on each data and K bit.
  The sign-off command of run full11 measured the worst hold slack at the
  PIPE outputs in ``func`` at the fast corner as 0.160 ns (at
  ``pipe_tx_data[30]``), and 0.111 ns over all outputs (at
  ``sample_out[269]``). At the fast corner the chip times hold from the
  earliest-arc model (section 4.3). The slow and typical models have only
  the latest clock-to-output, so a chip that times hold from them reads the
  compared PIPE data and K outputs up to 0.092 ns later than they can be at
  the slow corner, before derates, and ``pipe_retrain`` 0.128 ns later. At
  those corners time PIPE hold flat from the netlist and SPEF, or subtract
  that margin.
* ``pipe_retrain`` has no delay cell. Its earliest clock-to-output of run
  full11 is 1.477 ns at the fast corner, from the clock pin.
* The sample bus between its neighbours. The block holds exactly two register
  stages. The acquisition block must meet 4.0 ns and 0.3 ns at
  ``sample_in`` and the DMA block must accept ``sample_out`` 4.0 ns into the
  sclk period, both counted from the block's mean sclk arrival, with
  ``sclk`` delivered to all three blocks from one tree.
* Clock arrival. The budgets count from the block's mean register arrival,
  which was 2.265 (lclk), 2.320 (cclk) and 2.423 ns (sclk) after the clock
  pins at the slow corner in run full11 (section 3.2). The chip's trees to
  the PHY, the fabric and the sample neighbours must account for it.
* Supply. TopMetal2 straps at 100 um per net, joined to every crossed
  TopMetal1 strap, as in section 2, and the sum of the chip's drop and the
  block's within the chip's budget.
* Antennas. The abstract carries no antenna figures, so nets that cross the
  block edge can break the antenna rule in the chip's GDS while the chip's
  router sees none. Add diodes beside the block's inputs and the gates that
  its outputs drive, or check the chip's GDS with a deck that counts them.
* Modes. ``test_mode`` and ``scan_en`` must be static in ``func``, and the
  resets must meet their minimum lengths.
* Memory test. The chip must hold ``cclk_rst_n`` low and the link down
  while it raises ``mbist_run``, sample ``mbist_done`` through a
  synchronizer, and program the phase table again after a test. The models
  time the ``mbist_`` ports only by the 8 ns bounds of the constraints, since
  the input is asynchronous and the outputs are static while they are read.
* Test modes. The timing models cover ``func`` only. ``shift`` and
  ``capture`` are timed from the netlist, the SPEF and the written
  constraints.
