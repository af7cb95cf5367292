==========================================
Nooksack-DLL implementation flow
==========================================

The block is implemented flat as ``nooksack_dll`` in IHP SG13G2 by the
project's own Yosys and OpenROAD scripts in ``flow/``, one script per stage,
driven by the ``Makefile``. Every stage reads the checkpoint of the stage
before it and writes its own under ``build/nooksack_dll/``. The flow runs from
the RTL to GDS and the hand-off views, and ``make signoff`` ends it with the
sign-off command and the project's checks. Figures in this document come from
the run named with each table.

1. Stages
=========

The stages and their checkpoints are listed below. The scripts up to
placement take their values from ``flow/settings.tcl``, and the later stages
also from ``flow/backend_settings.tcl``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Checkpoint
     - Work
   * - ``synth``
     - ``synth.tcl``
     - ``synth.v``
     - read_slang, flat synthesis, ABC delay script, slow-corner mapping
   * - ``floorplan``
     - ``floorplan.tcl``, ``pin_order.tcl``
     - ``floorplan.odb``
     - ABC buffers removed, outline, macro rows, spine, pins, tracks
   * - ``scan``
     - ``scan.tcl``
     - ``scan.odb``
     - scan flip-flop replacement, clock domains
   * - ``pdn``
     - ``pdn.tcl``
     - ``pdn.odb``
     - global connections, standard-cell and SRAM grids, grid check
   * - ``place``
     - ``place.tcl``, ``check_place.tcl``
     - ``place.odb``, ``place.v``
     - global placement, chain stitching, design repair, setup repair,
       detailed placement, timing reports, placement checks
   * - ``cts``
     - ``cts.tcl``
     - ``cts.odb``
     - sample port buffers, clock trunks, domain trees, branch balance, SRAM
       lead, design, setup and hold repair
   * - ``grt``
     - ``global_route.tcl``, ``macro_diodes.tcl``
     - ``grt.odb``
     - a diode at every SRAM input and at every gate that an SRAM output
       drives, global route, design, setup and hold repair with incremental
       routes, diodes joined to their pins' nets again, antenna repair
   * - ``route``
     - ``route.tcl``
     - ``route.odb``
     - detailed route, antenna rounds
   * - ``eco``
     - ``extract.tcl``, ``eco.tcl``
     - ``eco.odb``
     - extraction in a session of its own, driver sizing on extracted
       parasitics, incremental detailed route, extraction again
   * - ``antenna_eco``
     - ``antenna_eco.tcl``
     - ``antenna_eco.odb``
     - gates still over an antenna ratio sized up, incremental detailed
       route
   * - ``finish``
     - ``finish.tcl``, ``stream_gds.py``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``
     - fill, final netlist, GDS
   * - ``views``
     - ``views.tcl``
     - ``views/``
     - extraction, timing models, constraints, abstract, netlist and GDS for
       hand-off
   * - ``signoff``
     - ``signoff.mk``
     - ``build/signoff/full/``, ``build/own/``
     - the sign-off command and the four project checks

``make finish`` runs every stage up to GDS that is out of date. A stage is out
of date when the SHA-256 digest of its input files, its group of settings, its
command and the digest of the stage before it differs from the stamp in
``build/nooksack_dll/stamps/``, so only content counts and file dates never
do. The input files of the stages after placement include
``flow/backend_settings.tcl``, ``flow/layer_rc.tcl`` and the constraints.
``flow/stage.sh`` computes the digest, runs the stage with its log in
``build/nooksack_dll/logs/``, records time and peak memory, and writes the
stamp only when the stage succeeds. The ``views`` and ``signoff`` targets
carry no stamp and run again on every call.

The other targets are listed below.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``check``
     - the placement checks alone (section 6)
   * - ``image``
     - picture of the placed design in ``reports/place.png``
   * - ``power-sources``
     - IR-drop feed points under the chip's straps, written to
       ``signoff/nooksack_dll.power.toml``
   * - ``clock-check``
     - clock skew and hold-cell share on the final database (section 12.2)
   * - ``scan-shift``
     - scan shift simulation of ``NETLIST`` (section 12.2)
   * - ``own-selftest``
     - every project check run on a damaged input, which passes only when
       each check fails as it should
   * - ``ci``
     - the CI steps of ``ci.mk``, which run the flow through placement only
   * - ``model``
     - the two Murphi models, outside CI

The RTL file list is the ``files`` list of ``design.json``, and the
variable ``RTL_FILES`` overrides it on the make command line.

2. Settings
===========

The settings that are not stock values are listed below by stage, with their
reasons.

2.1 Synthesis to placement
--------------------------

The values of ``flow/settings.tcl`` that steer the first five stages
follow, together with one option of ``flow/synth.tcl``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``synth(abc_script)``
     - ``abc_delay.script``
     - maps for delay (``map -B 0.9``, sizing), because the area-flow script
       gives slow logic on this kit
   * - ``synth -nofsm``
     - state machines keep their RTL encoding
     - the sign-off comparison with the RTL (``rtl``) could not pair the
       one-hot codes that synthesis gave ``u_tx_dllp.send`` and
       ``u_rx_tlp_check.tlp_class``, and it failed 2 outputs and 4,043
       registers behind them in runs full1 and full2. It passed in run
       full4.
   * - ``synth(dont_use)``
     - lgcp_1, sighold, slgcp_1, dfrbp_2
     - clock gates come only from the ``clock_gate`` wrapper
   * - ``floorplan(die)``, ``floorplan(core)``
     - die 2135.52 x 1432.62 um, core 10.08, 11.34 to 2125.44, 1421.28 um
     - the outline of release 1.0, which the chip fixes (section 3.1)
   * - ``floorplan(halo)``
     - 10 um
     - rows are cut this far around each SRAM
   * - ``floorplan(west_gap_min)``
     - 90 um
     - least channel between the west edge and the west SRAMs
   * - ``pdn(m5_offset)``
     - 17.01 um
     - puts each Metal5 strap in the middle of a row, clear of the rails
   * - ``place(density)``
     - 0.70
     - scan replacement raises the cells' share of the free area
       above the starting 52%
   * - ``place(timing_driven)``
     - 1
     - met every clock at placement (run place16: lclk +0.498 ns, cclk
       +0.172 ns), where the two wirelength-driven placements before it
       missed lclk by 1.389 and 2.229 ns through long-wire buffer chains
       of up to 13 cells (runs full3 and place15)
   * - ``place(layer_adjust)``
     - 0.3
     - global-route capacity reduction on Metal2 to Metal5 with the
       0.48 um by 0.42 um tracks
   * - ``place(setup_margin)``
     - 0.15 ns
     - setup repair aims above zero to leave room for the clock tree
       latency and the routed parasitics
   * - ``place(slew_margin)``, ``place(cap_margin)``
     - 20%
     - design repair aims inside the slew and capacitance limits, because
       the routed nets of run full2 came out longer than estimated and left
       888 pins over the 1 ns slew limit. The clock tree and global route
       use the same margin, and run full4 ended with no pin over a limit.
   * - ``place(repair_dont_use)``
     - sg13g2_buf_1
     - repair at placement, clock tree and global route builds its fanout
       trees without the weakest buffer, whose levels cost 0.4 to 0.5 ns
       each on the framer paths of run full3. Run place15, with the buffer
       allowed again, placed worse (lclk -2.229 ns against -1.389 ns), so
       the exclusion stayed.

Every routing layer from Metal1 to Metal5 gets tracks at 0.48 um across and
0.42 um up, which is the cells' own grid. TopMetal2 carries no track, wire
or pin of the block.

2.2 Parasitic estimates
-----------------------

Placement, clock tree and global route estimate wire parasitics from
``flow/layer_rc.tcl``. It takes the platform's resistance and capacitance per
layer and scales the capacitance at each corner as listed below.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``wire_cap_scale``
     - 1.25 slow, 1.12 typical, 0.99 fast
     - run full2 extracted 1,181 pF of wire at the slow corner, 1,054 pF at
       the typical and 928 pF at the fast corner, against 937 pF from the
       platform values, and sign-off scales the kit's nominal extraction by
       1.12 at the slow and 0.88 at the fast corner
   * - Metal5 capacitance
     - 0.154 fF/um before scaling, 0.193 fF/um at the slow corner
     - the platform gives 0.086 fF/um, and a fit of the extracted capacitance
       of all routed nets of run full6 against their length per layer
       (``flow/layer_cap_fit.py``) gave 0.193 fF/um on Metal5 and 0.196 to
       0.207 fF/um on Metal2 to Metal4 at the slow corner, so nets mostly on
       Metal5 reached up to 2.3 times their estimated slew (``runs/eco6.rst``)
   * - via resistance
     - 20 ohm for Via1 to Via4
     - the kit's technology LEF value, which sign-off's extraction uses, in
       place of the platform's 2 ohm
   * - clock wire
     - 0.66 ohm/um, 0.126 fF/um before scaling
     - clock nets are routed on Metal4 and Metal5 only, so their estimate is
       the mean of the platform's values of those two layers, and the
       platform's clock value (2.49 ohm/um) made a third of the insertion
       delay wire in run cts4. The tree's padding follows this estimate. It
       came within 0.10 ns of the extracted mean insertion in run full6; the
       mean with the fitted Metal5 value was 0.31 ns high in run full7, whose
       extra delay cells took the insertion to 2.79 ns (``runs/full7.rst``)

A session without named corners, such as placement, uses the slow scale.
With the scale, the sign-off setup miss fell from -1.995 ns (run full2) to
-1.169 ns (run route2) on the same RTL.

2.3 Clock tree
--------------

The clock tree settings follow. Most are values of
``flow/backend_settings.tcl``, and the two rows without a variable are
fixed in ``flow/cts.tcl``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``cts(trunk_buffer)``, ``cts(trunk_spacing)``
     - sg13g2_buf_16 every 600 um
     - run cts4 missed 2.7 ns of insertion with a buffer every 400 um
   * - ``cts(trunk_grid)``
     - 10 um
     - cell size of the trunk path search
   * - ``cts(level_buffers)``
     - buf_8, buf_16, buf_16 from the leaves up
     - a buf_4 leaf alone took 0.37 ns in run cts4
   * - ``cts(root_buffer)``
     - sg13g2_buf_16
     - root of each tree and every buffer of the clock gate trees
   * - ``cts(cluster_size)``, ``cts(top_cluster_size)``
     - 8, and 4 from the third level up
     - upper buffers sit hundreds of microns apart, and a driver with fewer
       of them has less wire to charge
   * - ``cts(split_gap)``
     - 150 um
     - a wider gap between sinks splits a group before its halves do
   * - ``cts(large_gate)``
     - 32 registers
     - larger gates get their own tree, so that they do not wait behind the
       small gates (run cts4)
   * - ``cts(branch_size)``
     - 64 registers
     - largest subtree that is balanced as one branch
   * - ``cts(pad_cells)``
     - dlygate4sd3_1, dlygate4sd2_1, dlygate4sd1_1, buf_2 (0.72, 0.40,
       0.30, 0.17 ns)
     - delay cells for branch balance and SRAM lead, with their delays at
       the slow corner with the late derate when they drive a tree buffer.
       The nominal delays (0.70, 0.30, 0.19, 0.10 ns) made the padding
       overshoot by up to 0.33 ns on the baseline placement of de76be7
   * - ``cts(pad_tolerance)``, ``cts(pad_passes)``
     - 0.04 ns, 6 passes
     - a shortfall or excess below the tolerance is left as it is
   * - ``cts(sram_buffer)``, ``cts(sram_lead)``
     - sg13g2_buf_4, 0.20 ns
     - SRAM clock pins lead the mean register arrival of their domain
       (specification, section 6.2)
   * - tree buffers and delay cells
     - FIRM before repair
     - in run full3 the legalization after repair moved them by up to
       381 um, and the register spread grew from 0.28 to 0.45 ns on lclk and
       from 0.30 to 0.50 ns on cclk. Run full4 kept 0.265 ns and 0.228 ns.
   * - ``scan_en`` during design repair, and ``test_mode`` at placement
     - case analysis lifted
     - a net under case analysis is not buffered. ``scan_en`` reaches every
       scan flop, and ``test_mode`` without a port buffer or repair reached
       1.48 ns of slew at global route in run cts5
   * - ``cts(setup_margin)``, ``cts(setup_passes)``
     - 0 ns, 10 passes
     - setup repair by sizing, pin swaps and cloning only, keeping the
       buffers of design repair, whose removal left slew misses of up to
       1.8 ns on the routed design of run full2
   * - ``cts(hold_margin)``
     - 0.08 ns
     - with 0.05 ns, run route2 missed hold by up to 0.0157 ns at the phase
       table's data inputs in ``shift`` and ``capture``, where the clock
       stage does not time. Run full4 met hold with it at the slow and
       typical corners in every mode (section 13.2).
   * - ``cts(slew_margin)``, ``cts(cap_margin)``
     - 20%
     - as at placement
   * - ``cts(max_buffer_percent)``
     - 20
     - bound of hold repair, also used at global route

2.4 Global route
----------------

The global route settings follow. The last row, which has no variable, is
fixed in ``flow/global_route.tcl``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``grt(signal_layers)``, ``grt(clock_layers)``
     - Metal2 to Metal5, clocks Metal4 and Metal5
     - the clock estimate assumes Metal4 and Metal5
   * - ``grt(layer_adjust)``
     - Metal2 0.2, Metal3 0.2, Metal4 0.05, Metal5 0.05
     - Metal2 and Metal3 carry most pin access and are held back lightly,
       because 0.65, 0.5, 0.15 and 0.15 still overflowed after 15 extra
       rounds (run route1)
   * - ``grt(congestion_rounds)``
     - 50
     - rounds before the router gives up with congestion left
   * - ``grt(antenna_cell)``, ``grt(antenna_rounds)``, ``grt(antenna_margin)``
     - sg13g2_antennanp, 5 rounds, 10%
     - diodes and jumpers aim 10% inside the antenna ratios
   * - ``grt(setup_passes)``
     - 10 passes, no margin
     - setup repair by sizing, pin swaps and cloning only, as at the clock
       tree
   * - ``grt(hold_margin)``
     - 0.08 ns
     - as at the clock tree
   * - ``grt(slew_margin)``, ``grt(cap_margin)``
     - 20%
     - as at placement
   * - design repair after hold repair
     - once more
     - in run route2 setup repair removed 23 buffers and hold repair added
       191 cells after design repair, and the global route report then
       listed 162 slew and capacitance misses

2.5 Detailed route and finishing
--------------------------------

The last two stages use the settings below.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``route(end_iteration)``
     - 64
     - upper bound of router iterations, well above the 15 that run route1
       needed
   * - ``route(antenna_rounds)``
     - 4
     - runs full2 and route2 went from 61 to 5 to 1 antenna net in two
       rounds and kept that net. Each round reroutes only the nets that got
       a diode, so it is short. Run full4 needed three rounds.
   * - ``route(fill_cells)``
     - sg13g2_fill_8, fill_4, fill_2, fill_1
     - the kit's decap cells break rule M1.b
   * - ``finish(technology)``, ``finish(layer_map)``
     - the kit's KLayout technology and layer map
     - reader options of the GDS stream

2.6 Corners
-----------

The clock tree and global route time the slow and fast corners, and the
views and sign-off also the typical corner. The Liberty files of each corner
are listed below.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
   * - typical
     - typ_1p20V_25C
     - typ_1p20V_25C
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C, the kit's only fast SRAM corner

Extraction uses the platform's ``rcx_patterns.rules``, which are nominal.

3. Floorplan
============

3.1 Outline
-----------

The die and core are those of release 1.0 and are given as numbers in
``flow/settings.tcl``, because the chip has placed the block. Release 1.0
sized its core from its own synthesis at 52% starting utilization, with a
3:2 aspect ratio and margins of 10.08 um on the west and east sides and
11.34 um on the north and south sides, and the memory test must fit in that
outline. The floorplan stage reports the starting utilization, the cell and
SRAM area after the ABC buffers are removed over the core area, and the
floorplan rules hold it to 50 to 54% (section 12.2). The figures of release
1.0 (run full4) and of the memory test (run cts7, RTL of commit b05e1a9)
follow, taken from
``reports/synth_area.txt`` and ``reports/floorplan.txt``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - full4
     - cts7
   * - Synthesized cells
     - 110,764, of which 57,109 ABC buffers and 11,095 flip-flops
     - 111,010, of which 57,243 ABC buffers and 11,187 flip-flops
   * - Standard cells after the ABC buffers are removed
     - 53,637 cells, 952,096 um2
     - 53,758 cells, 956,085 um2
   * - SRAM area
     - 599,555 um2
     - 599,555 um2
   * - Core
     - 2115.36 um x 1409.94 um (2.983 mm2)
     - the same
   * - Die
     - 2135.52 um x 1432.62 um
     - the same
   * - Starting utilization
     - 52.0%
     - 52.2%

The memory test adds 121 cells and 92 flip-flops, so the outline holds it
with room to spare. The measured outline and utilization of the routed
design are given in the specification (section 9).

3.2 Macro rows
--------------

The SRAMs stand in four rows, and every pin edge faces a logic band. The
macros are found by master name and by their slot name as a component of the
instance path (for example ``u_stage0.u_macro``), and a macro without a slot
stops the floorplan.

.. list-table::
   :header-rows: 1

   * - Row
     - Orientation
     - West part
     - East part
     - Placement in y
   * - North edge
     - R0, pins down
     - ``u_stage0``
     - ``u_stage1``
     - top edge at the core's top, on the row grid
   * - Middle, upper
     - MX, pins up
     - ``u_stage2``
     - ``u_stage3``
     - north band below the north row
   * - Middle, lower
     - R0, pins down
     - none
     - ``u_phase_table``
     - one row below ``u_stage3``
   * - South edge
     - MX, pins up
     - ``u_replay0``
     - ``u_replay1``
     - bottom edge at the core's bottom

The east column holds four macro rows. Its free height is split 45% to the
north band and 55% to the south band, because the south band holds the
larger share of the logic. West macros end at the spine's west edge less the
halo, and east macros start at its east edge plus the halo, both on the site
grid. The SRAM pins share no pitch with the tracks, so no macro offset
aligns them and the macros stay on the site grid.

The phase table stands one row below ``u_stage3`` and not against it. In run
full1 the upright Metal4 supply pins of the two macros touched at the common
edge, VDD of one on VSS of the other, which gave a routing short, an LVS short
and a DRC marker (NW.b1).

Synthesis leaves a single tie cell of each kind, which would drive every SRAM
tie-off and every unused reset pin. The floorplan gives each of those loads
its own tie cell with ``repair_tie_fanout``, and global placement places
them.

3.3 Spine
---------

The spine is 180 um wide. It stands on the core's centre line unless the
west gap would then fall below 90 um. The two sample register stages are
placed by script as arrays of fixed cells: ``sample_in[i]`` feeds the register
in column i / r and row i mod r of the north array, where r is the number of
rows, and ``sample_out[i]`` is driven from the same position in the south
array. A slot east of each register stays free for its port buffer, which
the clock stage fills (section 7.1). The three clock muxes, found as the mux
cells between a clock port and ``tclk``, are fixed at the centre of the spine
in the order lclk, sclk, cclk from west to east. Placement blockages cover
every other site of the spine, so no band logic lands in it.

3.4 Pins
--------

The pin order is written in ``flow/pin_order.tcl``. The sides follow the
specification's interfaces.

.. list-table::
   :header-rows: 1

   * - Edge
     - Segment
     - Ports
     - Layer
   * - West
     - beside the north band
     - ``pipe_rx_*``, ``pipe_phy_link_up``
     - Metal3
   * - West
     - beside the middle rows
     - ``lclk``, ``lclk_rst_n``
     - Metal3
   * - West
     - beside the south band
     - ``pipe_tx_*``, ``pipe_retrain``
     - Metal3
   * - East
     - beside the north band
     - transaction stream (``tl_*`` except ``tl_fc_*``)
     - Metal3
   * - East
     - beside the middle rows
     - ``cclk``, ``cclk_rst_n``
     - Metal3
   * - East
     - beside the south band
     - ``ahb_*``, ``tl_fc_*``
     - Metal3
   * - North
     - spine
     - ``sample_in[271:0]``, then ``sclk_rst_n``, ``sclk``
     - Metal2 and Metal4
   * - South
     - spine
     - ``sample_out[271:0]``, then ``tclk``, ``test_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``, then ``mbist_run``,
       ``mbist_done``, ``mbist_fail[6:0]``
     - Metal2 and Metal4

Bit i of the sample bus lies 0.48 um times i east of the first bit on both
edges, on Metal2 for even bits and Metal4 for odd bits, so each layer carries
a pin on every other track. Every other segment spreads its pins evenly on
the tracks, at least 0.84 um apart on the west and east edges and 0.96 um on
the north and south edges.

Every pin of release 1.0 keeps its edge, position, layer and width. Ports
added since are listed apart in ``flow/pin_order.tcl`` and continue their
segment past its last pin of release 1.0 at the least pitch, so that the
even spread of the older pins is not recomputed. The nine memory-test pins
follow ``scan_out[7]`` (x 1152.96 um) at 0.96 um from x 1153.92 to
1161.60 um on Metal2, in the halo between the spine and ``u_replay1``. The
stage stops if added pins would reach a macro.

4. Power grid
=============

The grid consists of Metal1 rails, Metal5 straps and TopMetal1 straps, which
are the block's supply pins. Its dimensions are listed below.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Note
   * - Metal1
     - horizontal
     - 0.44
     - 7.56
     - rails on the row edges
   * - Metal5
     - horizontal
     - 2.0
     - 60.48
     - centred in a row, 3.3% of the layer
   * - TopMetal1
     - vertical
     - 5.0
     - 75.6
     - block pins, 13% of the layer
   * - Metal5 over SRAMs
     - horizontal
     - 2.0
     - 15.0
     - crosses every Metal4 supply pin (VDD!, VDDARRAY!, VSS!)

At an estimated 30 mA/mm2, a rail fed from TopMetal1 at both ends of a
75.6 um span drops about 0.25 mV, so the TopMetal1 pitch is set by the
chip's TopMetal2 straps, not by the rails. A Metal5 strap that lies over a
rail of the other net blocks that rail's via stack to TopMetal1, and pdngen
then stops with PDN-0179. The straps are therefore offset by half a row.
VDD! and VDDARRAY! join VDD and VSS! joins VSS. ``check_power_grid`` must
pass for both nets.

5. Scan
=======

Every flip-flop is replaced by its scan twin (``sg13g2_dfrbpq_1`` by
``sg13g2_sdfrbpq_1``) with ``scan_replace`` after the floorplan, since
``scan_replace`` fails once the grid exists. The stage stops if any
register is left without a twin. The clock domain of each scan flop is
traced from the output of its clock mux through buffers, inverters and clock
gates, and a scan flop on no functional clock stops the stage.

After global placement ``flow/scan_chains.tcl`` orders each domain's flops
in 60 um strips across the die, alternating direction, and cuts the order
into equal chains. ``execute_dft_plan`` is not used because it mixes clocks
within a chain. No chain starts or ends on a synchronizer's first stage
(named ``*first_stage*``, or taking its data from another domain) or on a
register that drives a port. The chains are assigned as follows.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Scan ports
   * - 4
     - lclk
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - 3
     - cclk
     - ``scan_in[6:4]``, ``scan_out[6:4]``
   * - 1
     - sclk
     - ``scan_in[7]``, ``scan_out[7]``

``reports/scan_chains.txt`` gives each chain's length and its first and
last flop, and ``reports/scan_chain_order.txt`` gives every flop in shift
order.

6. Placement and checks
=======================

Placement reads ``constraints/func.sdc`` with 5% early and late derates on
cells and nets and the wire estimates of ``flow/layer_rc.tcl`` at the slow
scale. Global placement is timing-driven and routability-driven at a target
density of 0.70. It runs before the scan chains are stitched, which did not
disturb the timing-driven placement of run place16. The chains are then
stitched, the ports are buffered, ``repair_design`` fixes slew, capacitance
and fanout with a 20% margin without ``sg13g2_buf_1``, and ``repair_timing``
repairs setup over every violating endpoint with a 0.15 ns margin. The case
analysis on ``scan_en`` and ``test_mode`` is lifted while the ports are
buffered and during ``repair_design``, because a net under case analysis is
not buffered. ``scan_en`` reaches every scan flop, and ``test_mode`` reaches
the three clock muxes and the reset logic of the three domains.

Setup repair can string dozens of ``rebuffer`` cells in series on a path
that it then fails to close, and legalization spreads such a chain far apart.
Every ``rebuffer`` cell that drives a single pin of another one, or is driven
by one through a two-pin net, is therefore removed, and setup repair runs
again without buffering. Detailed placement follows with one site of padding
on each side of every cell. Legalization moves the cells that repair has
sized up and cost 0.6 ns on the worst lclk paths in run ``place7`` and 1.0 ns
in run ``place10``, so a sizing-only repair and a second legalization close
the stage. Setup timing is reported per clock at the
slow corner (1.08 V, 125 C) with ideal clocks in ``reports/place_*.txt``.

``flow/check_place.tcl`` then fails the stage on any of the following:

* a warning from OpenSTA while the SDC is read, which includes every
  object that a command does not match
* a finding of ``check_setup``, which includes unconstrained endpoints
* a macro that is not fixed, lies outside the core, is off the 0.005 um
  grid or overlaps another macro, or a failure of ``check_placement``
* a supply pin that is not on VDD or VSS, or a failure of
  ``check_power_grid`` on either net

Each of the four checks was seen to fail on a damaged input.

7. Clock tree
=============

The clock stage builds the structure of the specification (section 6) by
script: a buffered trunk from each clock pin to its mux at the centre of the
spine, one tree per domain from its mux, every branch of the three domains
brought to one insertion target, and the SRAM clock pins ahead of their
registers. It times the slow and fast corners in mode ``func``. The tool's
tree builder was tried first, and on this floorplan it made about twice
the buffers, moved its buffers to the core's top row with its obstruction
handling on, and left 1.2 ns of skew after legalization.

7.1 Sample port buffers
-----------------------

Placement fills the slots beside the sample registers with other cells and
puts many sample port buffers outside the spine. Every such bit then runs
from its pin through the register array to its buffer and back, which
overflowed global route at both ends of the spine in run route1 (5,040
overflow). The stage first moves the other cells out of the slots and holds
each sample port buffer in the slot of its register. In run full4 it placed
544 port buffers and moved 245 other cells.

7.2 Trunks and muxes
--------------------

The clock mux of each functional clock is the first ``sg13g2_mux2`` behind
its port, through port buffers, whose select is ``test_mode`` through its
port buffer. A path from
the clock pin to the mux is searched on a 10 um grid over the die. Macros
with their halo are closed, the spine is open to wires at four times the
cost but takes no buffer, and every bend costs three steps, so the trunks
keep to the bands and the west gap. An sg13g2_buf_16 goes beside the port,
one before the mux, and others every 600 um between them. ``tclk`` runs on
one trunk from its south pin to a last buffer near the centroid of the three
muxes, which stand 7.2 um apart, so its three branches are of nearly equal length.
The trunk buffers are fixed at the end of the stage.

Run full4 built the trunks below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Trunk buffers
     - Path length (um)
   * - ``lclk``
     - 3
     - 1180
   * - ``cclk``
     - 3
     - 1370
   * - ``sclk``
     - 3
     - 850
   * - ``tclk``
     - 1
     - 610

7.3 Domain trees
----------------

Each domain's clock net is traced from its mux through the clock gates. Each
clock gate is moved to the middle of the registers that it clocks, because
placement puts it near its enable logic, which can leave its whole tree at
the far end of a long wire while the enable path has most of a cycle to
spare.

Each clock net gets a tree by recursive bisection. The sinks are cut along
the longer side of their spread, at a gap wider than 150 um if there is one
and in halves otherwise, until a group holds at most 8 sinks, or 4 from the
third level up. The two lowest levels never mix sinks of different regions,
where a region is a side of the spine and the number of macros above the
point, so that they never wire around a macro. A buffer goes to the middle
of each group, or to the nearest free place outside the spine and the
macros, and a root buffer beside the mux or the gate drives the top.
From the third level up the groups keep to one side of the spine, because a
group across it had its buffer pushed to the spine's west edge, up to
320 um from the loads on the east side. The root buffers of the three muxes
stand in the spine rows directly above and below the muxes, each in a
window cut out of the spine blockage to its own size. Outside the spine
they stood about 100 um from the muxes, whose sg13g2_mux2_2 then took
0.34 ns to drive them.
Registers and clock gates get separate trees, so that delay added ahead of
the registers never reaches a gated tree. Gate trees use sg13g2_buf_16
throughout, since every gated branch waits for them, and gates that clock
more than 32 registers get a tree of their own. The buffers are legalized
before the branches are balanced, because legalization moves some of them
far. Run full4 traced 85 lclk and 60 cclk gates and built 1,813 tree
buffers.

A clock gate and its root buffer start on the same spot, so legalization
moves one of them. The clock gate, ``sg13g2_slgcp_1``, has no larger size,
and driving a long wire it slews slowly: where a gate's registers lie on
both sides of the spine, its spot is at the spine's edge, whose rows are
full, and its root buffer landed 229 um away across the spine, where gate
and root buffer took 0.89 ns (run full18). Legalized alone with every other
cell held, it still found its nearest free site 76 um away. After the first
legalization, each root buffer more than 50 um from its gate is therefore
fixed on the first free spot beside the gate in the gate's row, clear of the
macros with their halo, blockages and fixed cells, and the cells that it
covers are legalized around it. On run full18's placement this took the
replay read gate's root buffer from 228.6 to 13.0 um and two others from
about 51 to 10 um, and the balance target from the muxes fell from 1.677 to
1.528 ns, with 355 delay cells instead of 456.

7.4 Insertion target and padding
--------------------------------

The trees are cut into branches, the largest buffered subtrees below a mux
or a gate that hold at most 64 registers. The insertion target is that of
the slowest branch of all three domains, measured from its own mux, so that
the offsets between the trees do not add to the skew on ``tclk`` in
``shift`` and ``capture``. Every earlier branch gets delay cells ahead of it,
planned from the slow-corner delays of section 2.3 and never past the shortfall,
because a cell too many cannot be taken out cheaply. Timing after
``insert_buffer`` drifted from a fresh estimate by up to 0.6 ns on long clock
wires, so each of up to six passes starts from a full estimate and adds
only what is still missing. A branch that has come out more than 0.04 ns
late has its delay cells swapped for faster ones, the largest saving that
does not overshoot first, because a delay cell also slows the buffer that
it drives. The delay cells are legalized at the end of every pass. They go
in on top of the buffer that they feed, and near the sample arrays the
legalization after the last pass had moved them up to 110 um away, which
added about 0.2 ns to those branches. The small sclk tree is brought to the target in
the same way, by delay cells ahead of its branches, rather than by one pad at
its root.

In run full4 the 303 branches reached 1.469 to 1.684 ns after their muxes
against a target of 1.528 ns, with 436 delay cells, on placement estimates.

7.5 SRAM lead
-------------

SRAM clock pins leave their nets before the trees are built. Each then gets
an sg13g2_buf_4 beside the pin, hung on the register tree net of its domain
that arrives latest while still early enough near the pin, estimated as
0.2 ns for the buffer and 0.1 ns per 500 um of wire. Only nets above the
branches serve, because the delay cells of a branch would move an SRAM
below them, and a gate tree net would carry its load to every gated branch.
Delay cells then make up the rest of the wanted arrival, which is the mean
register arrival of the domain less 0.20 ns. In run full4 the eleven SRAM
clock pins came within -0.051 to +0.053 ns of their wanted arrival on
placement estimates.

Since release 1.1 the BIST clock pin of every port whose functional clock
is lclk (staging port B, both replay macros and the phase table) is on the
net of its functional clock pin. The pins of one port on one net form a
group that shares the buffer and the delay cells of its functional clock
pin, whose arrival stands for the group, so the BIST clock pin gets no
arrival of its own. Staging port A works on cclk, and its BIST clock pin
on lclk is a sink of its own with its own buffer and the same lead, so the
lclk tree has four more SRAM sinks than in release 1.0.

7.6 Repair
----------

The port budgets count from the mean register arrival, so the constraints
are read again once the tree exists. The cells are legalized, and every tree
buffer and delay cell is then fixed in place (FIRM), so that the
legalization after repair cannot move them and widen the spread. Repair then
runs in three steps without ``sg13g2_buf_1``:

1. design repair with the 20% margin and ``scan_en`` freed
2. setup repair by sizing, pin swaps and cloning only, which keeps the
   buffers of design repair
3. hold repair with the 0.08 ns margin and at most 20% added buffers

Buffering on a path that cannot be met strings long rebuffer chains on its
side branches (run cts4), and removing the buffers of design repair left
slew misses of up to 1.8 ns on the routed design of run full2. A hold repair
that runs out of buffers stops with an error, and the database is still
written so that the misses can be seen. The hold cells are listed in
``reports/hold_cells_cts.txt`` for the hold-cell share (section 12.2).
Detailed placement and mirroring follow, and the trunk buffers are fixed. The
stage writes ``reports/cts_summary.txt`` with the mean and spread of each
clock, the SRAM arrivals and the worst slacks, and
``reports/cts_electrical.txt``.

In run full4 design repair added 81 buffers on 65 nets and resized 72 cells,
and setup repair resized 9 cells. Hold repair found 868 endpoints, the worst
at -0.631 ns on ``u_stage0`` data input A_DIN[17], and added 832 cells. The
stage ended at -0.031 ns setup at the slow corner and +0.066 ns hold at the
fast corner, with
register spreads of 0.265 ns on lclk, 0.228 ns on cclk and 0.145 ns on sclk.

8. Global route
===============

Before the first route, ``flow/macro_diodes.tcl`` places one
``sg13g2_antennanp`` in front of every signal input of the seven SRAMs
except the clock pins, joined to the pin's net, and one on the cell of
every standard-cell input that an SRAM output drives, and detailed
placement legalises them with the usual padding (run full18: 2,131 diodes, 1,864 at SRAM inputs and 267 at gates). The router's antenna check knows an
SRAM only by its LEF, which gives each input a gate area and a partial
metal area on Metal2, while in the GDS the input also carries the macro's
own wire (up to 82.4 of the allowed ratio of 200 by the LEF's
``ANTENNAMAXAREACAR``), and the kit's rule counts a driver only from the
metal layer that joins it. A net that climbs above its driver's metal and
comes down to an SRAM pin can thus break the rule in the GDS while the
router's check passes; the GDS of commit 8b8c61b did so on
``u_replay0.u_macro/A_BIST_ADDR[5]`` (``runs/full16.rst``). A diode beside the pin
joins the pin's side of the net on the lowest metal. An SRAM output's
driver lies inside the macro and joins its net only at the output pin on
Metal2, so a gate on that net is protected by the driver only where the
route joins them below the gate's higher layers; the router's repair holds
this for the route that it saw, and a later route, such as the ECO
stage's, can move a fault to another net. The diode beside each such gate
holds whatever the route, for about 1.1 fF on the SRAM output each
(slow-corner Liberty). The stage writes the number of these diodes to
``reports/grt_summary.txt``.

Clock nets get no diode. Each SRAM clock pin is driven by the clock stage's
own delay cell or buffer 15 to 20 um in front of it, and in run full17
those fifteen nets used no layer above Metal4, so at every layer step the
pin's side of the net either joins its driver or holds only its own short
stubs besides the macro's wire; the GDS check found no marker at an SRAM
clock pin. With diodes on those nets too (run full16), legalisation put
some of them up to 220 um from their pins, and lclk and tclk insertion
rose to 2.763 and 2.785 ns, over the 2.7 ns target.

Design and timing repair in this stage split some nets with buffers after
the diodes were placed (run full17: 59 diodes no longer on their pin's
net, 15 SRAM inputs without a diode). Before the last incremental route of
the stage, each such diode is joined to its pin's net again and put back
at its first location, and detailed placement legalises it
(``rejoin_macro_diodes``; 67 diodes in run full18, the count is in
``reports/grt_summary.txt``).

Legalisation leaves the diodes less close than the name says. In run full17 the
nearest diode on an input's net lay a median 51 um from the pin
(Manhattan), over 100 um for 477 of the 1,864 inputs and at most 275 um.
The own antenna check on the GDS (section 12.2) judges the result.

Global route runs with 50 congestion rounds on the layers and adjustments of
section 2.4. The overflow is read from the router's congestion table, whose
last column on the Total row is the overflow count. An incremental route
prints no table, and then only the congestion report, which the router
writes when congestion is left, tells. A route with overflow is written to
``grt_congested.odb`` and the stage stops, because repair on a congested
route costs most of an hour and settles nothing.

Repair then runs in three steps without ``sg13g2_buf_1``, each followed by
an incremental global route and detailed placement with one site of padding
on each side of every cell:

1. design repair with the 20% margin and ``scan_en`` freed
2. setup repair by sizing, pin swaps and cloning only, with no margin, then
   hold repair with the 0.08 ns margin, whose cells are listed in
   ``reports/hold_cells_grt.txt``. During the hold repair the crossings
   between cclk and lclk are held to a minimum delay of zero with their
   clock latencies, so that they are repaired as tclk times them in
   ``shift`` and ``capture``, and the ``func`` hold exceptions are set again
   after it (since run full6)
3. design repair once more, because sizing and hold buffers load some nets
   again

Antennas are repaired last with sg13g2_antennanp diodes and layer jumpers,
in up to five rounds with a 10% ratio margin. The stage reports the worst
slacks at the slow and fast corners in ``reports/grt_summary.txt`` and stops
when overflow is left after repair.

Run full4 routed with no overflow. Design repair added 73 buffers on 46 nets
and resized 20 cells, setup repair resized 74 cells, and hold repair found
299 endpoints and added 278 cells. The second design repair added 6 buffers
on 7 nets. The first antenna check found 220 violations, and 184 jumpers and
107 diodes in five rounds left one net, which detailed route cleared. The
stage ended at -0.291 ns setup at the slow corner (TNS -1.37 ns) and
+0.077 ns hold at the fast corner on estimated parasitics.

9. Detailed route
=================

Detailed route follows the layers and guides of the global route, up to 64
iterations, and writes the router's markers to ``reports/route_drc.rpt``.
Each antenna round then adds diodes and reroutes only the nets that got one,
for at most four rounds. The stage reports the router markers and antenna
violations in ``reports/route_summary.txt`` and fails when unrouted nets
remain. Neither markers nor antenna violations stop it, and sign-off judges
both.

In run full4 the router reached zero markers in seven iterations (45,153
after the first). The antenna check then found 60 nets, and three rounds
with 86, 3 and 1 diodes left none. The router warns that the SRAM pins lie
off its grid (DRT-0418), which has not caused a marker.

9.1 Repair on extracted parasitics
----------------------------------

The ``eco`` stage repairs what the estimates missed. ``flow/extract.tcl``
extracts the routed database with the kit's extraction rules and via
resistances, as sign-off does, writes the parasitics with the slow corner's
capacitance scale and reports slack and electrical violations at the slow
corner (``reports/route_extracted.txt``, ``reports/route_electrical.txt``).
It runs in a session of its own and never writes the database, because the
extraction rewrites the wires it reads and the detailed router then stops
with DRT-1010 on them.

``flow/eco.tcl`` reads those parasitics and sizes up the driver of every net
with a pin over its slew or capacitance limit, one drive step a round for at
most four rounds. The extracted wire of a net stays valid while only its
driver changes, so each round is judged on extracted parasitics. Design
repair is not used here, because it judges each net on its own wire estimate
again. A driving pin without a stronger twin, an SRAM output or a delay
cell, gets an ``sg13g2_buf_8`` inserted at the pin's own location, which
then drives the net's loads, so that the pin itself drives only the wire up
to the buffer. Legalization, with every other cell locked, puts the buffer
on the nearest gap of its width: beside the SRAMs' output pins and in the
logic bands that was 92 to 136 um from the pin in a trial on run full18's
route, where buffers inserted at the macro's origin had stood up to 258 um
from an SRAM output pin that then drove 125.6 fF against its 64 fF limit.
Fixing the buffer on a spot beside the pin and moving the cells under it
aside was tried as well; the legalizer then moved those cells, placement
and hold buffers among them, up to 127 um, so it was not kept. The stage
prints each such buffer's distance from its pin. A pin is buffered once a
round. In a later round a pin that already drives an ECO buffer alone is
not buffered again; that buffer goes back to the pin if it stands more than
30 um away.

Each ``func`` round first checks the insertion delay of the register trees
on the extracted parasitics at the slow corner with the late derate. The
clock stage pads early branches with delay cells planned from placement
estimates, but routed, the root nets of the register trees detour around
the SRAMs, and padded branches become the late ones. A delay cell whose
latest sink lies over its clock's limit is swapped one step at a time for
the next faster cell that is no wider (``sg13g2_dlygate4sd3_1``, ``sd2_1``,
``sd1_1``, then ``sg13g2_buf_4``) until that sink is at the limit. A pad
that is already a ``sg13g2_buf_2``, the clock stage's fastest pad, and
still has a sink over the limit is taken out: its loads move to its input
net, which is routed again. The limits are 2.58 ns on ``lclk`` and 2.62 ns
on ``cclk`` and ``sclk``, under the specification's 2.7 ns by what the
round does not see: ``tclk`` reaches the same sinks through the clock muxes
up to 0.06 ns after the functional clock, the changed nets are routed
after the reading, and a branch whose pad was taken out has no wire to the
moved pins until the next extraction. An ``lclk`` branch read under
2.62 ns left the stage at 2.672 ns on ``lclk`` and 2.702 ns on ``tclk``
(run full19); a limit of 2.58 ns on every clock met the target but took
0.27 ns of setup from the register interface on ``cclk`` (run full20). The
SRAM clock delay cells, which set the SRAMs' lead, are left alone.

After the pads, a root buffer of a gated register tree that stands more
than 100 um from its clock gate, and whose latest sink lies over the
``lclk`` limit, is moved to the gate's output pin and legalized there, and
its nets are routed again. The clock stage already fixes each root buffer beside its
gate (section 7.3); this step catches one that a later legalization moved.

Global route repairs hold on its own estimate of the clock nets, which
reads them about 0.6 ns slower than the routed tree, with up to 0.3 ns more
skew between branches (``runs/cts8.rst``). Some of its delay cells are
therefore not needed on the routed tree, and a delay cell that drives a
hold-critical pin and a setup-critical one delays both: in run full13 a
1 ns delay cell after bit 0 of the memory test's address counter fed the
counter too, and global route read -2.19 ns of setup on it. Before setup
repair, each ``func`` round therefore takes every hold cell on a failing
setup path and moves the path's next input pin to the cell's input net, or
else the next one past further buffers up to the first cell that is not a
buffer. Where no move keeps hold, the hold cell becomes the fastest of a
2x buffer and the two smaller delay cells that does. A change stands only
if the hold slack on the extracted parasitics, with the crossings between
cclk and lclk timed as below, stays at least 0.05 ns; a moved pin has no
extracted wire in that session, so its hold is read no better than routed.
A hold cell left without loads is removed. Setup is then repaired by
sizing, pin swaps and cloning only, with a 0.05 ns margin.

Hold is then repaired with a 0.03 ns margin at both corners, with the
crossings between cclk and lclk held to a minimum delay of zero as at global
route, because tclk clocks both sides in ``shift`` and ``capture``. Run full7
missed hold there by 0.025 ns at the phase table's data pins, whose SRAM
needs 0.65 ns of hold at the slow corner, after global route had seen the
paths as met on its estimates. The changed cells are legalized with every
other cell locked, their nets lose their wires, and an incremental global
and detailed route with the route stage's antenna rounds connects them
again. The stage lists every change
in ``reports/eco_changes.txt`` (it may be none), writes the router markers and
antenna violations to ``reports/eco_summary.txt`` and extracts the result
again (``reports/eco_extracted.txt``). With both corners in one session
the latency up to the clock muxes mixes the corners, so the fast corner
reads hold up to 0.03 ns worse than sign-off does, which costs a few extra
hold cells.

The stage runs three rounds, each on the database and parasitics of the one
before (``eco1``, ``eco2``, ``eco``). Every round, the test round included,
sizes the drivers of nets over their slew or capacitance limit first, since
the repairs of the last ``func`` round can load a net that its own sizing had
passed (six pins at 1.01 ns in a first try of run full14). The second ``func`` round repairs what
the first round's legalization and incremental route cost, which the first
round cannot see. In run full10 one net rerouted by the first round came out
with a 1.0 ns slew, and setup fell from +0.143 to -0.231 ns. The third round
(``ECO_MODE=test``) reads the constraints of ``shift`` with the slow corner
alone and repairs hold at the input ports only, with a 0.08 ns margin. In the
test modes the tester's inputs are timed from the mean ``tclk`` arrival of
all registers, and the north sample array's branch arrives about 0.6 ns
later, so run full10 missed hold there by 0.011 ns. With both corners
loaded, tclk's latency up to the clock muxes mixes the corners and the round
read -0.115 ns. With the slow corner alone it read 0.037 ns better than
sign-off, which sets the margin (``runs/full11.rst``).

On run full6 the stage sized one buffer and cleared the five pins over the
slew limit (``runs/eco6.rst``). The three rounds of run full11 are in
``runs/full11.rst``.

The ``antenna_eco`` stage (``flow/antenna_eco.tcl``) takes the gates that
are still over an antenna ratio after the ECO rounds. The router repairs
antennas with diodes on free sites, and where none is free near the gate,
each round's diode lands too far from the gate to protect its wire: in run
full18, twelve diodes on the net of the output buffer ``output32281`` at
the east edge stood 75 to 102 um from it, and the Metal2 ratio stayed at
310 against 200 through every round. Since the ratio is the metal area over
the gate area, the stage replaces each such cell with the smallest
stronger cell of the same function whose input gate area brings the pin's
worst ratio 10% under its limit (``sg13g2_buf_2`` to ``sg13g2_buf_8``
there), legalizes it with every other cell locked, and routes its nets
again. The sized cell is legalized whatever its status, since an ECO round
without a change leaves every cell locked and the legalizer keeps a locked
cell where it stands even when its wider master overhangs the row; a FIRM
cell is fixed again after. In run full21 the stage sized the same buffer
and left no antenna violation. It reads the pins from ``check_antennas``' report and stops on a
line that it does not know, or where the report and the command's count
of violating nets disagree, and writes ``reports/antenna_eco_summary.txt``.

10. Fill and GDS
================

Fill uses plain fill cells only, because the kit's decap cells break rule
M1.b. The stage writes ``final.odb``, ``final.def`` and ``final.v``, the
netlist without fill cells. ``flow/stream_gds.py`` then streams the GDS with
KLayout. It reads the DEF with the kit's LEF files and layer map given by
absolute path, because the kit's technology file names them relative to the
file being read and a DEF from elsewhere would silently lose its vias. It
empties the LEF abstracts of the library cells, reads the kit's GDS of the
standard cells and SRAMs, and writes only the cells that the top uses. A
library cell without layout, or a cell that is not placed, fails the stage.
Run full4 placed 118,814 fill cells and wrote 403 cells to the GDS.

11. Hand-off views
==================

``make views`` writes the hand-off views of the routed block to
``build/nooksack_dll/views/`` after the ``finish`` stage. It starts one
OpenROAD session for each corner and part, because with several corners loaded
the fast timing model gets the slow clock-to-output times. Each session reads
``final.odb`` and the Liberty of its corner. The sessions and their views are
listed below.

.. list-table::
   :header-rows: 1

   * - Corner and part
     - Views
   * - slow, typical, fast: ``model``
     - ``nooksack_dll_rcmax.spef``, ``_rcnom.spef``, ``_rcmin.spef`` and
       ``nooksack_dll_slow.lib``, ``_typ.lib``, ``_fast.lib``; the slow
       session also ``nooksack_dll.lef``, ``nooksack_dll.v``,
       ``nooksack_dll.gds`` and ``nooksack_dll_pins.txt``
   * - fast: ``min``
     - ``nooksack_dll_fast_min.lib``, the earliest arcs of the fast corner
   * - slow, typical, fast: ``func``
     - STA figures of the compared ports; the slow session also
       ``nooksack_dll_func.sdc``
   * - slow: ``shift``, ``capture``
     - ``nooksack_dll_shift.sdc``, ``nooksack_dll_capture.sdc``

A ``model`` session extracts the parasitics with the kit's rules and scales
their capacitance by 1.12 (slow, maximum RC) or 0.88 (fast, minimum RC), as
sign-off does, writes the SPEF and reads it back, because OpenROAD's
extraction alone does not annotate the timer. The timing model is written from
``constraints/func.sdc`` without the input driving cell and, after the SPEF is
read again, without the output load, since ``write_timing_model`` would
otherwise count both into every arc. The timing groups of each pin are then
sorted by related pin and type, because ``write_timing_model`` orders the groups of
a pin with two clocks differently from one session to the next, and the
sign-off's ``rebuilt`` check compares them in order. The SDC views are written by
``write_sdc`` with the driving cell and loads, as sign-off reads the
constraints. The abstract is written with its occupied layers bloated, the
netlist leaves out the fill cells, the GDS is a copy of ``final.gds``, and the
pin order lists every signal pin with its edge, position, layer and width.
The text views carry a header that names ``flow/views.tcl``.

``write_timing_model`` has no option for the earliest arcs. It takes every
clock-to-output from the late analysis, while the early analysis loads each
cell pin with the bottom of the Liberty's capacitance range, and the
earliest clock-to-output of run full9 was 0.03 to 0.07 ns below the model at
the fast corner. The ``min`` session therefore reads a run-time copy of the
fast cell Liberty in ``build/nooksack_dll/views_min/`` with every
capacitance range at its least value, so that the late analysis equals the
early one, and writes the model again from the fast SPEF of the ``model``
session. Its clock-to-output tables are the earliest arcs. The least
capacitances also shorten the clock to the registers behind the inputs,
which made its hold values up to 0.046 ns smaller than those of
``nooksack_dll_fast.lib`` on the routed database of run full9, so the
session replaces every setup and hold value by the fast model's, matched by
pin, clock, check and edge, and stops if the two models differ in their
arcs. The chip reads it for the early analysis only
(``read_liberty -min``). On the routed database of run full9 its earliest
clock-to-output matched STA without derates within 1 ps at every compared
output, against 31 to 72 ps with the latest model.

Each ``model`` session also times the compared ports of every interface under
the model's own conditions, and each ``func`` session times them under the
full constraints, then without derates, then also without uncertainty.
``reports/views_ports_CORNER.txt`` sets the model beside STA and splits the
difference. The integration notes (section 4.3) give the figures.

Copies of the LEF, the four Liberty models, the three SDC views and the pin
order are kept under ``views/``, and the ``[[rebuilt]]`` entries of
``signoff/nooksack_dll.toml`` make every sign-off run compare them with the
views just built. GDS, netlist and SPEF are built, never committed.

12. Sign-off run
================

12.1 make signoff
-----------------

``make signoff`` builds the views, and with them every stage up to GDS, then
runs the two parts below. Each part runs whatever the other gave, and the
target fails when either failed.

.. list-table::
   :header-rows: 1

   * - Target
     - Command
     - Output
   * - ``signoff-tool``
     - ``signoff run signoff/nooksack_dll.toml -j 8 --out build/signoff/full``
     - ``build/signoff/full.log``, last 60 lines shown
   * - ``signoff-own``
     - the five project checks of section 12.2, each through its make
       target
     - ``build/own/CHECK.log``, one line per check

The configuration ``signoff/nooksack_dll.toml`` includes the locked limits
and the IR-drop feed points of ``signoff/nooksack_dll.power.toml``.
``SIGNOFF_CORES`` sets the thread count and ``SIGNOFF_FLAGS`` adds options,
for example ``--record``, without which the ``record`` check fails.

12.2 Project checks
-------------------

The checks below cover what the sign-off command does not measure. Each
reads the final database or netlist, and a missing input fails it. The
limits are the specification's, and an environment variable can lower a
limit but never raise it.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Passes when
   * - ``own-clock``
     - ``tests/clock/skew.tcl``, ``tests/clock/hold_share.tcl``
     - insertion delay is under 2.7 ns and skew under 0.6 ns in each
       functional domain and 0.8 ns on ``tclk``, in every mode at every
       corner, and hold cells stay under 8% of the standard-cell area
   * - ``own-scan-shift``
     - ``tests/scan_shift/run.sh``
     - a pattern shifted through every chain of ``final.v`` on ``tclk``
       arrives intact at every flop and at its ``scan_out``, with no unknown
       bit
   * - ``own-reset-xcheck``
     - ``tests/reset_xcheck/run.sh``
     - no control output of ``final.v`` is unknown after all resets and after
       each reset alone
   * - ``own-floorplan``
     - ``tests/floorplan/check.tcl``
     - the routed design keeps the floorplan and scan rules (outline of
       release 1.0, utilization, aspect, macro rows and orientation, spine,
       keep-outs, pin sides and order, the committed pin order kept, chains,
       SRAM BIST clock nets, routing and supply layers)
   * - ``own-antenna``
     - ``tests/antenna/run.sh``, ``tests/antenna/summary.py``
     - the kit's antenna deck, made stricter at run time, finds no marker in
       ``final.gds``, with the SRAMs' own metal and gates

The clock script extracts the routed database once, as sign-off does, with
the kit's via resistances and the capacitance of each corner (1.12 times at
the slow corner, 0.88 at the fast one), and starts one session for each mode
and corner. It takes each sink at its late arrival with the constraints'
5% derates. It fails when a session fails, when a session's parasitics or
result are missing, when a mode leaves out one of its clocks or when a
register clock pin is unclocked. A database with global routes only is
timed on the global-route estimate and a placed one on the placement
estimate, and the script says which. The hold-cell share counts the cells listed by the
clock tree and global route stages and any cell that still carries the hold
repair's name prefix. The scan shift simulation traces the chains through
the netlist with OpenROAD and runs Icarus with the kit's cell models, whose
flop outputs get 100 ps of delay in a copy, because the kit's models switch
Q in the same time step as the clock. The reset simulation runs on a netlist,
because Icarus cannot read several constructs of the RTL. CI runs the
floorplan check on ``place.odb`` and the reset simulation on ``synth.v``.

The antenna check stands in where the sign-off's ``antenna`` check cannot
see: that check runs ``check_antennas`` on the routed database, which reads
an SRAM only through its LEF. The own check reads the GDS with the kit's
antenna deck, edited at run time in three places so that a driver or diode
protects a gate only from the metal layer that joins it, and a net is held
to the ratio without a diode (200 for the cumulative metal, 20 for the
cumulative vias): the diode flag of the whole net is set to 0, each layer's
ratio also collects the diffusion on its net, and a layer's ratio is 0 where
diffusion of more than 0.16 um2 is joined up to that layer. The script
checks that each edit took once, runs KLayout on ``ANTENNA_THREADS``
threads (4 unless set), and ``tests/antenna/summary.py`` lists every
marker with its cumulative ratio and the nearest point of its gates. It
fails on any via or other marker, on a cumulative metal ratio above 220, on
a rule missing from the report, on a value it cannot read, on a log that
does not reach the deck's last rule and on an error line of KLayout. A
cumulative metal ratio from 200 to 220 stands, listed, as the acceptance of
this check allows: it is not a pass of the kit's rule of 200, and each such
ratio is named in the run record. The sign-off accepts a
pending row only for one of its own checks that fails, and its ``antenna``
check passes, so the gap has no row in ``signoff/pending``.

The clock script measured the insertion misses of run cts3, and the reset
simulation failed on the final netlist of run full2 until ``scan_out`` was
left out of its list, since it carries the last flop of each chain.
``make own-selftest`` runs every check on a damaged input, and on the build
of run route2 each of them failed as it should (verification document,
section 4.2).

The floorplan rules of release 1.1 (outline, committed pin order, SRAM BIST
clock nets) have cases of their own in ``make own-selftest``
(``floorplan-outline``, ``floorplan-pin``, ``floorplan-bist-clock``). Each
failed as it should on a damaged copy of the placed or globally routed
database of run cts6, and the BIST clock rule also failed on every port of
the routed database of run full9, whose BIST clocks are tied low.

13. Results
===========

The figures below come from run full4, which took the RTL of commit 7a3f91c
with the flow of commit 0e5056f from synthesis to GDS on 8 threads, and ran
the whole sign-off configuration of commit 8e0b497 on it with ``--record``,
together with the project checks. Its placement is run place16. The run
record is ``runs/full4.rst``. Run full9 has the same placement and clock
tree. Its figures, from global route to sign-off, are in ``runs/full9.rst``,
and the closure from run full6 to run full9 in ``runs/closure.rst``.

13.1 Stage figures
------------------

The stage figures of run full4 are listed below. Slack is at the slow corner
with 5% derates on parasitics estimated from placement (placement and clock
tree) or from global route, except where the fast corner is named.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - full4
   * - Placement
     - setup WNS, lclk / cclk / sclk (ns)
     - +0.498 / +0.172 / +4.557
   * - Placement
     - pins over a slew or capacitance limit
     - 8
   * - Placement
     - design area with SRAMs (um2)
     - 1,886,227 (63%)
   * - Clock tree
     - setup WNS (ns)
     - -0.031
   * - Clock tree
     - hold WNS, slow / fast (ns)
     - +0.089 / +0.066
   * - Clock tree
     - hold cells
     - 832
   * - Global route
     - overflow
     - 0
   * - Global route
     - setup WNS (ns), TNS (ns)
     - -0.291, -1.37
   * - Global route
     - hold WNS, slow / fast (ns)
     - +0.190 / +0.077
   * - Global route
     - hold cells
     - 278
   * - Detailed route
     - router markers
     - 0
   * - Detailed route
     - antenna nets
     - 0
   * - Fill
     - fill cells
     - 118,814
   * - Finish
     - design area with SRAMs (um2)
     - 1,967,890 (66.0%)

13.2 Sign-off figures
---------------------

The sign-off command timed the routed design on parasitics extracted at the
three corners, in every mode. Its figures follow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - full4
   * - Setup WNS, ``func``, slow / typical / fast (ns)
     - 0
     - +0.162 / +1.495 / +2.215
   * - Setup WNS, ``shift`` and ``capture``, slow (ns)
     - 0
     - +19.557
   * - Recovery / removal WNS, every mode and corner (ns)
     - 0
     - +2.842 (``func``, slow) / +0.170 (``shift`` and ``capture``, fast)
   * - Hold WNS, ``func``, slow / typical / fast (ns)
     - 0
     - +0.121 / +0.106 / -0.038
   * - Hold WNS, ``shift`` and ``capture``, slow / typical / fast (ns)
     - 0
     - +0.121 / +0.029 / -0.061
   * - Endpoints missing hold, fast
     - 0
     - 2 of 22,454 in ``func`` (0.069 ns in all), 20 of 22,708 in
       ``shift`` and in ``capture`` (0.431 ns in all)
   * - Output hold WNS, every mode (ns)
     - 0
     - +0.071 (``sample_out[127]``, ``shift`` and ``capture``, fast)
   * - Worst slew, slow (ns)
     - 1.0
     - 0.970, no pin over
   * - Worst SRAM output load, slow (fF)
     - 64
     - 56.4 (``u_stage2`` B_DOUT[31])
   * - Worst fanout
     - 8
     - 5
   * - Antenna nets
     - 0
     - 0
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Static IR drop, VSS / VDD
     - under 3%
     - 0.145% (1.74 mV) / 0.085% (1.01 mV)
   * - Equivalence with the synthesized netlist
     - every point
     - pass, 11,095 registers and 595 outputs
   * - Comparison with the RTL (``rtl``)
     - every point
     - pass, with 3 of 36,042 points resting on 20,000 random cycles
       (bits of ``u_tx_lcrc.sequence_part`` and ``sequence_part_next``)

The worst setup path in ``func`` runs from ``ahb_haddr[8]`` to
``u_ahb_regs.ahb_hrdata[3]``. Both hold misses lie at the fast corner. In
``func`` they are two cclk write-data inputs of ``u_stage3`` (worst from
``u_tx_ingress.stage_write_data[99]``), and in ``shift`` and ``capture``
they are crossings between lclk and cclk, the worst from
``u_rx_fifo.write_gray[0]`` into its synchronizer. The verdict was::

    SIGNOFF FAIL nooksack_dll (not signed off): 22 passed; failed: gatesim,
    rtl, antenna, power, ir, slack, electrical

Only ``slack`` failed on the layout. The other six checks failed because the
pending list still named items from run full2 under which nothing failed any
more, and the command asks for such rows to be removed. The IR drop was
computed with the 392 feed points of ``signoff/nooksack_dll.power.toml`` as
ideal supplies. The clock figures of the command are given in the
specification (section 6.4), and the gate-level simulations and the power
figure in the verification document (section 2.3). The slowest check, DRC,
ended 2,610 s after the start.

13.3 Project checks
-------------------

The project checks of section 12.2 ran on the final database and netlist of
run full4 with the results below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock skew
     - pass, largest insertion 2.627 ns (cclk, slow), largest functional
       skew 0.440 ns (cclk, slow), ``tclk`` skew 0.482 ns (slow)
   * - Hold-cell share
     - pass, 1.32% (1,110 cells, 18,128 um2 of 1,368,335 um2)
   * - Scan shift
     - pass, 11,095 flops in 8 chains, 3,868 shift cycles
   * - Reset simulation
     - pass, 4 of 4 cases, with ``scan_out`` left out of the checked outputs
   * - Floorplan and scan rules
     - pass, 34 of 34 rules

The clock figures per mode, corner and clock are given in the specification
(section 6.4).

13.4 Earlier runs
-----------------

Runs full2 and route2 took the RTL of commit e667a3d to GDS with
wirelength-driven placement and without the settings that run full3 brought
in (section 2). Run full2 used the platform's wire capacitance and ran the
whole sign-off, and run route2 used the per-corner scale and ran only the
``slack`` and ``electrical`` checks. Their main figures follow.

.. list-table::
   :header-rows: 1

   * - Figure
     - full2
     - route2
   * - Placement setup WNS, lclk / cclk (ns)
     - -0.005 / +0.164
     - -0.382 / +0.163
   * - Global route setup WNS (ns)
     - -0.198
     - -0.498
   * - Sign-off setup WNS, ``func``, slow (ns)
     - -1.995 (443 endpoints)
     - -1.169 (34 endpoints)
   * - Sign-off hold WNS, every mode and corner (ns)
     - +0.0057
     - -0.0157 (``shift`` and ``capture``, fast)
   * - Pins over the 1 ns slew limit, slow
     - 888
     - 284
   * - Antenna nets
     - 1
     - not checked

13.5 Run time
-------------

The run time and peak memory of each stage of run full4 are listed below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Memory (MB)
   * - synth
     - 64
     - 1,045
   * - floorplan
     - 7
     - 387
   * - scan
     - 1
     - 229
   * - pdn
     - 9
     - 368
   * - place, with its checks
     - 403
     - 1,099
   * - cts
     - 259
     - 1,169
   * - grt
     - 299
     - 1,856
   * - route
     - 3,158
     - 5,307
   * - finish
     - 18
     - 467

14. Open points
===============

The following is open:

* Hold repair does not keep the setup slack of other paths through the pin
  that it delays. On the tree of run full8 it cost 1.8 ns of setup on the
  receive FIFO's read paths (``runs/full8.rst``), so the flow depends on a
  tree on which the crossings between cclk and lclk need little hold repair.
* The fitted Metal5 and via estimates serve global route and later only.
  With them in the clock estimate, the tree's padding aimed 0.31 ns high
  and run full7 missed the insertion target, so the clock estimate keeps the
  platform's values.
* The clock budgets of the specification (section 6.2) that run full4
  missed while meeting the targets, listed in the specification (section
  6.4).
* The sample port buffers, which the clock stage puts into their slots,
  although placement is the stage that should keep them there.
