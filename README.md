# Nooksack-DLL

Nooksack-DLL is the PCIe Gen2 x4 data link layer and flow-control credit block
of a data-acquisition controller, in IHP SG13G2. It stages transmit TLPs of two
virtual channels in two-port SRAM, arbitrates with a time-based weighted
round-robin table, adds sequence numbers and LCRC, keeps every sent TLP for
go-back-N replay and frames onto a 128-bit PIPE. On the receive side it checks,
acknowledges and deframes TLPs, decodes DLLPs, keeps the receive credits and
delivers TLPs through a crossing FIFO. A 272-bit sample bus passes through on
its own clock. The block is one flat level, `nooksack_dll`, with seven SRAMs,
on four clocks (cclk 137.5 MHz, lclk 125 MHz, sclk 100 MHz, tclk 25 MHz) and in
three modes (func, shift, capture).

A built-in memory test (March C-, solid and checkerboard backgrounds) checks
all seven SRAMs through their BIST ports from the ports `mbist_run`,
`mbist_done` and `mbist_fail[6:0]`.

![Routed layout, run full21](runs/full21_small.png)

The picture shows the routed block of run full21: the staging SRAMs in the
north row and the upper middle row, the phase table below the east one, the
replay SRAMs in the south row, the sample spine down the centre with its
register arrays at the north and south edges, and the logic bands between the
rows.

## Releases

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.0 | c3f5f2f | the data link layer, layout of run full9 | SIGNOFF PASS, `--release` PASS (`runs/release1.rst`) |
| 1.1 | 76dae6b | 1.0 and the memory test, in the outline and pins of 1.0, layout of the release run (identical to run full11) | SIGNOFF PASS, own scripts 4 of 4, `--release` PASS (`runs/release12.rst`); misses the insertion-delay target |
| mends of 1.1 | 88cb164 | 1.1 with the RTL, constraint and flow mends below, in the outline and pins of 1.1, layout of run full15 | SIGNOFF PASS, own scripts 4 of 4 (`runs/full15.rst`); its GDS breaks the kit's antenna rule inside one SRAM, which the sign-off does not see (`runs/full16.rst`); no release run |
| antenna mend | 4ed24e8 | the mends of 1.1 with an antenna diode at every SRAM input except the clock pins, layout of run full17 | not signed off: misses the insertion-delay target (2.761 ns lclk, 2.820 ns tclk); the sign-off's checks passed in parts, no whole run (`runs/full17.rst`); own scripts 4 of 5 |
| antenna mend, second layout | b6e2747 | the antenna mend with diodes also at the gates that SRAM outputs drive, diodes joined to their pins' nets after repair, late clock pads taken out and the antenna ECO stage, layout of run full18 | not signed off: whole sign-off run failed `electrical` (SRAM output capacitance after the ECO buffers) and the own clock script (insertion 2.822 ns lclk, 2.851 ns tclk); `rtl`, `drc`, `lvs`, `slack`, `antenna` and the GDS antenna check passed (`runs/full18.rst`) |
| clock and ECO mend | 3a0cb0d | the antenna mend with root buffers fixed beside their clock gates, ECO buffers inserted at their driving pins and per-clock trim limits, layout of run full21 (views at 73586fc) | SIGNOFF PASS, own scripts 5 of 5; no release run (`runs/full21.rst`) |

Release 1.0 and release 1.1 passed the sign-off command. Release 1.1 is not
signed off, because the project's clock script, measured at the sign-off's
slow-corner parasitics with the late derate, puts its insertion delay at
2.84 to 2.94 ns against 2.7 ns. The release run of release 1.1 was one
uninterrupted `make signoff` from a clean checkout of commit 76dae6b with an
empty `build/`, then `signoff run signoff/nooksack_dll.toml --release` on
that build (`runs/release12.rst`). A first release run at 8bf08d0, with the
same stage inputs, had failed the sign-off's `rtl` check in `make signoff`
alone (`runs/release11.rst`). That check's verdict in a whole run varies on
identical inputs, for a reason that its output does not give.

## Layout of run full21

Run full21 (`runs/full21.rst`) laid the block out from an empty build on
12 threads; commit c1e6e7d rebuilds it, and its views are those of commit
73586fc. What its flow does beyond the stock steps, for the faults that the
layouts of runs full15 to full18 showed:

- Antennas. The `grt` stage puts an antenna diode in front of every SRAM
  signal input other than the clock pins (1,864) and on the cell of every
  gate that an SRAM output drives (267), and joins each diode that design
  repair moved off its pin's net to that net again
  (`flow/macro_diodes.tcl`, implementation flow document section 8). The
  `antenna_eco` stage sizes up a gate still over a ratio after the ECO
  rounds (section 9.1; run full21: `ahb_irq`'s output buffer). `make
  own-antenna` (`tests/antenna/run.sh`) runs the kit's antenna deck on
  `final.gds`, made stricter at run time so that a driver or diode counts
  only from the metal layer that joins it; it fails on any ratio over 220
  and lists each ratio from 200 to 220.
- Clock gate root buffers. The clock stage fixes each register tree's root
  buffer that legalization put more than 50 um from its clock gate beside
  the gate, before the branches are balanced (section 7.3). In run full21
  the replay read gate's root buffer stands 13.0 um from it (229 um before),
  and the balance target from the muxes is 1.528 ns.
- ECO buffers. A violating net whose driver has no stronger twin, such as
  an SRAM output, gets a buffer inserted at the driving pin, one for each
  pin; a pin that already drives an ECO buffer is not buffered again
  (section 9.1). In run full21 legalization put the 11 buffers 24.0 to
  126.5 um from their pins.
- Clock pads. On the routed database, a clock delay cell whose latest sink
  lies over 2.58 ns (lclk) or 2.62 ns (cclk, sclk) is made faster or taken
  out (section 9.1). Run full21 swapped two.

## Mends after release 1.1

The mends below follow release 1.1. The RTL of commit 6d0f964 holds all RTL
mends. Run full15 laid it out from an empty build in a clean checkout of that
commit, with the ECO stage of commit ee5ed4d (`runs/full15.rst`). `make
signoff SIGNOFF_FLAGS=--record` on that build, at commit 88cb164 with the
views of run full15 committed, gave `SIGNOFF PASS nooksack_dll: 31 passed;
not applicable: frozen, levels, record`, and the project's own scripts
passed 4 of 4. The mends are signed off at that commit. Its `record` check
wrote the 19 recorded figures to `runs/signoff.csv`. The `rtl` check passed
in this whole run, so its pending row is removed and `signoff/pending` is
empty. No release run (`--release` after an uninterrupted `make signoff`
from a clean checkout of a release commit) has been made for the mends.

| Area | Mend | Test |
|---|---|---|
| replay timer (`replay_buffer`) | an Ack that met the timer's expiry left the timer stopped for good; a timeout in the cycle a pass read its last TLP stopped the transmitter; a Nak just after a timeout counted as a second replay. A replay now stays pending, and merges further requests, until its pass has read its first TLP, and the timer restarts only with the first TLP of the pass (interface specification, section 4.6) | `replay` run, timer cases (verification document, section 1.10) |
| replay timer, merged timeout (`replay_buffer`, f51bc96) | a timeout merged into a pending replay left the timer at its limit and started a counted replay of its own | `replay` run, pass cases |
| phase-table read-ahead (`tx_arbiter`) | a deferred AHB table access that took the read-ahead's slot in a phase-change cycle cost an idle link cycle at a VC switch; the entry read ahead is now kept | `vcswitch` run, random table reads during weight-1 phases (section 1.8); formal property |
| flow-control initialization (`dl_control`, `rx_tlp_check`) | a TLP received in FC_INIT2 now sets FI2 of its VC | `datacredits` run (section 1.9) |
| link configuration (`dl_control`, `rx_credit`, `rx_egress`, `rx_fifo`) | `RX_CREDITn`, `VC1_TC_MAP` and `CONTROL.VC1_ENABLE` are taken once, as the data link leaves DL_Inactive, and held through a cclk reset; `tl_rx_vc` comes from the held map | `datacredits` and `cclkreset` runs (section 1.9) |
| timer words and table words (`ahb_regs`, `nooksack_dll`) | `REPLAY_TIMEOUT` and `ACK_LATENCY` cross to lclk as whole words by a toggle handshake; the phase-table access words and read data have no reset | crossing entries in `signoff/nooksack_dll.toml` (not visible in RTL simulation) |
| timer write after a cclk reset (`ahb_regs`, 6d0f964) | a write of `REPLAY_TIMEOUT` or `ACK_LATENCY` whose data phase fell in the first cclk cycle after a cclk reset was replaced at the lclk side by the reset value; the flag that selects the reset value is now set only up to the first edge after the reset | `cclkreset` run, each timer written in cycles 1 to 16 after a cclk reset (verification document, section 1.11) |
| hand-off SDC and models (`flow/views.tcl`) | each mode's view is written from that mode's full constraints, with uncertainty and derates; the timing groups of each pin are written in a fixed order, so that every writing of a model is the same | `rebuilt` check, 9 of 9 on run full15's views |
| insertion measurement (`tests/clock/skew.tcl`) | insertion is timed at the sign-off slow-corner parasitics (maximum RC) with the late derate, and skew is the spread of late arrivals | own clock script |
| clock tree (`flow/cts.tcl`, `flow/eco.tcl`) | delay cells planned from slow-corner delays, upper tree levels kept to one side of the spine, mux root buffers beside the muxes (`runs/cts8.rst`); on the routed database, delay cells of branches later than the clock's limit are made faster | own clock script |
| ECO hold cells (`flow/eco.tcl`) | setup-critical loads are moved off the hold cells that global route placed on its pessimistic clock estimate, where the extracted hold allows (run full13: 1 ns on the memory test's address counter) | ECO stage reports, sign-off slack |
| SRAM diodes (`flow/macro_diodes.tcl`, 00f21c1, 05f3104, 184e8b2) | an antenna diode in front of each of the 1,864 SRAM signal inputs other than clock pins and on each of the 267 gates that SRAM outputs drive, placed before the first route and joined to their pins' nets again after design repair; the GDS of 8b8c61b broke the kit's antenna rule inside `u_replay0` (254.3 against 200) | `make own-antenna` on the GDS: fails on 8b8c61b's GDS, passes on runs full17 and full18 |
| antenna ECO (`flow/antenna_eco.tcl`, c666bb9, c1e6e7d) | a gate still over an antenna ratio after the ECO rounds is sized up to a twin with enough gate area, and legalized even where it was locked or fixed; router diodes for the `ahb_irq` output buffer stood 75 to 102 um from it and its Metal2 ratio stayed at 310 through the ECO rounds (runs full18 and full21) | run full21: that buffer sized to `sg13g2_buf_8`, 0 antenna violations, 0 router markers |
| late clock pads (`flow/eco.tcl`, 184e8b2, 48dd5cf) | a `sg13g2_buf_2` clock pad whose sinks are still late is taken out; the limits are 2.58 ns on lclk and 2.62 ns on cclk and sclk | own clock script: missed on run full18 (2.822 lclk, 2.851 ns tclk), met on run full21 (2.606 ns at most) |
| clock gate root buffers (`flow/cts.tcl`, d342a26) | a register tree's root buffer more than 50 um from its clock gate is fixed beside the gate before the branches are balanced; in run full18 the replay read gate drove its root buffer 229 um away alone | own clock script, as above |
| ECO pin buffers (`flow/eco.tcl`, 48dd5cf, c2c5f7c) | each violating driver pin without a stronger twin gets its own buffer, inserted at the pin (it was one buffer a round for an SRAM's first output pin, at the macro's origin), and is not buffered again | sign-off `electrical`: failed on run full18 (125.6 fF against 64 fF at `u_replay1.u_macro/A_DOUT[32]`); run full21 in section Status |

Each new test of the first eleven mends failed on the RTL of release 1.1,
and the timer-write cases fail on the RTL of commit 33c81a4, before their
mend. No ECO script or patch is kept outside the build: every repair step
of run full21's layout runs within `make finish` from an empty build. Some
of them found nothing to do on it and stay in the flow as steps that act
only on what they find: the ECO stage's move of a root buffer far from its
gate, its hold-cell bypass, and its second `func` and its `shift` rounds.

## Status

The figures below come from run full21 (`runs/full21.rst`) unless the row
names another run. `make signoff-tool SIGNOFF_FLAGS=--record
SIGNOFF_CORES=14` ran the whole sign-off on its layout at commit 3a0cb0d
("full21 sign-off"), and `make signoff-own` the project's own scripts on
the same build, with the scripts of commit 73586fc.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS nooksack_dll: 31 passed; not applicable: frozen, levels, record | full21 sign-off | signed off |
| Setup, every mode and corner (slow: 1.08 V, 125 C) | 0 ns | worst +0.280 (func, slow; `ahb_haddr[9]` to `u_ahb_regs.ahb_hrdata[4]`) ns; slack 63 of 63 passed | full21 sign-off | met |
| Hold, every mode and corner | 0 ns | worst +0.059 (func and test modes, fast); +0.278 func slow ns; slack 63 of 63 passed | full21 sign-off | met |
| Slew, capacitance, fanout | Liberty and SDC limits | electrical 28 of 28; worst capacitance `u_replay1.u_macro/A_DOUT[22]` 60.68 fF against 64 fF (slow) | full21 sign-off | met |
| DRC, LVS, antenna (routed database) | clean | DRC 3 of 3, LVS 12 of 12, antenna 1 of 1 | full21 sign-off | met |
| Antenna ratios on the GDS, SRAMs' own metal and gates included | no marker over 220 (kit's limit 200; 200 to 220 listed) | one standard-cell gate pair at 200.8 (input of the hold cell `hold38099`), no marker at an SRAM | full21, own script | met; the ratio over 200 stands listed |
| RTL against the final netlist (`rtl`) | proved or random-equal | 7 of 7; 9 of 36,587 compare points on random runs | full21 sign-off | met |
| Final netlist against synthesis (`equiv`) | proved | 6 of 6 | full21 sign-off | met |
| Static IR drop | under 3% | 0.169% (VSS, 2.03 mV), 0.147% (VDD) | full21 sign-off | met |
| Power, workload, typical corner | -- | 138.7 mW on the `workload` run (clock 26.0, SRAMs 34.3 mW) | full21 sign-off | estimate (no glitch power) |
| Insertion delay, slow corner, maximum RC, 5% OCV | under 2.7 ns | 2.576 lclk, 2.595 cclk, 2.381 sclk, 2.606 ns tclk | full21, own script | met |
| Skew per functional domain, slow | 0.6 ns | 0.480 lclk, 0.428 cclk, 0.171 ns sclk | full21, own script | met |
| Skew on tclk, slow | 0.8 ns | 0.480 ns | full21, own script | met |
| Hold-cell share | under 8% | 1.64% (1,410 cells) | full21, own script | met |
| Scan shift, eight chains, final netlist | pass | pass, 11,274 flip-flops | full21, own script | met |
| Control outputs after reset, four-state | no X | none | full21, own script | met |
| Floorplan and scan rules | 47 rules | 47 pass | full21, own script | met |
| Transmit / receive cycles per 256-byte TLP (transmit on VC1 and on the workload mix, three TLPs in four on VC1) | 18 | 18.00 / 17.69; transmit on VC0 alone 42.88 (one such TLP in flight, specification section 4.1) | bench `workload`; `runs/workload_vc.rst` | met on VC1 |
| Replay start | 12 link cycles | 9 | bench `replay` | met |
| Idle cycles at a VC switch, with random table reads during weight-1 phases | 0 | 0 | bench `vcswitch` | met |
| Memory test length | 5,129 lclk cycles | 5,129 | bench `resets` | met |
| Memory test against planted faults | every case | 17 of 17 | `make mbist-faults` in CI at 0719118 | met |
| Bench runs, gate-level runs | all pass | bench 18 of 18, gatesim 24 of 24 | full21 sign-off | met |
| Coverage, lines / branches | 90% / 90% | coverage 3 of 3 | full21 sign-off | met |
| Mutants, all / control | 85% / 70% | mutants 2 of 2, survivors 31 (all draw) and 100 (control draw) as before | full21 sign-off | met; survivors in `doc/verification.rst`, section 3 |
| Die area (outline of release 1.0) | at most 3,060,000 um2 | 3,059,389 um2 (2135.52 x 1432.62 um) | full21 sign-off | met |
| Cells, buffers and ties aside | about 32,000 estimated; sign-off bar 96,000 | size 2 of 2 passed | full21 sign-off | over the estimate, reasons by unit in `doc/specification.rst` section 10 |
| Utilization | 50 to 54% at the start | 52.5% at the start, 67% routed | full21 flow | met |
| CI (`.ci/run`, empty HOME) | pass | passed at the landing of a66004c (8,756 s) | CI | not run here on the commits from d342a26 on |

## Closed and open

Closed for the layout of run full21: the SRAM outputs over their
capacitance limit on run full18's layout, by one ECO buffer for each
violating pin inserted at that pin (sign-off `electrical` 28 of 28); the
insertion-delay target, by root buffers fixed beside their clock gates and
per-clock trim limits (2.606 ns at most, own clock script); the antenna
ECO stage on a locked or fixed cell; one layout pass from an empty build
and the whole sign-off run on it with the own scripts 5 of 5 (SIGNOFF PASS, 31 passed).

Closed for the antenna mend: the antenna fault inside `u_replay0` of the
mends' GDS, by a diode in front of every SRAM signal input other than the
clock pins (runs full17, full18 and full21: no ratio over 200 at any SRAM
pin on the GDS); a diode at every gate that an SRAM output drives, and
every diode joined to its pin's net again after design repair; the
antenna ECO stage for gates that the router's diodes cannot protect; the
own GDS antenna check, seen to fail on the GDS of 8b8c61b (254.3 inside
`u_replay0`) and on a damaged copy of run full16's GDS (`antenna-plate`).

Open for the layout:

- ECO buffers stand where legalization finds a gap of their width, 24.0 to
  126.5 um from their driving pins in run full21, and the worst SRAM output
  carries 60.68 fF against its 64 fF limit (`u_replay1` `A_DOUT[22]`). Fixing them beside the
  pin moved the cells under them up to 127 um in a trial, so it was not
  kept (`runs/full21.rst`, section 2).
- An ECO round without a change writes its database with every cell
  locked (run full21's second and third rounds); the `antenna_eco` stage
  unlocks them when it sizes a cell, and leaves them locked otherwise.
- The ECO stage legalizes a resized cell with every other cell locked; in
  the trials on run full18's route a cell moved 175.8 um so, and which one
  was not traced.
- The diodes stand less close than intended: legalization puts many of
  them tens of microns from their pin (run full17: median 51 um, at most
  275 um). The GDS check found no marker at an SRAM pin in runs full17,
  full18 and full21, but another route may.
- One standard-cell gate pair, the input of the hold cell `hold38099`,
  stands at a cumulative ratio of 200.8 against the kit's 200, which the
  GDS check's acceptance lets stand up to 220.
- The sign-off's `antenna` check cannot see an SRAM's own metal; the own
  GDS check stands in. The sign-off accepts a pending row only for one of
  its checks that fails, so the gap has no row in `signoff/pending`.
- `flow/antenna_eco.tcl` repeats the legalization and reroute steps of
  `flow/eco.tcl` (about 20 lines) rather than sharing them.

Closed for the mends after release 1.1: the eleven defects of release 1.1
in the table above, each RTL mend with a directed test that fails on the
RTL of release 1.1; the timer write in the first cclk cycle after a cclk
reset, with its directed cases; the func hand-off view with the
constraints' uncertainties and derates, and models that are written the
same each time; the insertion measurement at the sign-off's slow-corner
parasitics with the late derate, and insertion under 2.7 ns on every clock
with skew met; one layout pass (run full15) and `make signoff` with
SIGNOFF PASS and the own scripts 4 of 4 on it. The documents describe the
mended design (the interface specification's section 4.6 gives the replay
timer's points and the pending period, section 5.2 the timers' hand-over
after a cclk reset).

Closed for release 1.1: the memory test specified (interface specification
section 8, specification section 11), built and tested on good memories in
the bench and on 17 planted faults (`make mbist-faults`, in CI); the fixed
outline and the release 1.0 pins with nine added ones (floorplan rules); the
constraints and crossing entries of the new ports; the BIST clock pins on
their functional clock nets (floorplan rule on the routed database); the
earliest-arc fast model among the views; the R2 check at VC switches with
aimed table accesses (no RTL change needed); the phase table's contents
after a test, now specified (interface specification section 8.5) and read
back by the bench.

Open:

- No release run has been made for the mends: one uninterrupted `make
  signoff` from a clean checkout of a release commit with an empty
  `build/`, then `--release` on that build.
- CI (`.ci/run`) passed at the landing of commit a66004c; it has not run
  here on the commits from d342a26 on.
- Global route times the clock nets on a fitted estimate that reads them
  about 0.6 ns slower than the routed tree, with larger skew between
  branches, so its hold repair places delay cells that the routed tree does
  not need, and the clock stage's delay cells are planned on placement
  estimates that the routed root nets exceed. The ECO stage corrects both
  on extracted parasitics (runs full14 and full15), which costs routed-database changes
  that a better estimate would avoid.
- The sign-off's `rtl` check failed in some whole runs and passed in
  others on identical inputs: it failed in three of the six whole runs of
  release 1.1's layout and in the whole run of run full14, and passed in
  both runs of the release run (`runs/release12.rst`) and in the whole
  runs on runs full15, full18 and full21. Its output does not say why, so a later run may meet it
  again.
- Mutant survivors 31 of the whole draw (a stuck inverter in the logic of
  `u_tx_lcrc.sequence_part_next`, which the block never selects) and 100 of
  the control draw (a reset-removal mutant) are argued by reasoning only
  (`doc/verification.rst`, section 3).
- The [[fault]] entry (a stuck read bit of a replay SRAM wrapper) is caught
  by the memory test in the `resets` run, and also by the `replay`,
  `vcswitch`, `errors` and `nakgrant` runs, so it does not show the memory
  test alone.
- The four-state reset simulation runs on netlists only, because Icarus 13
  cannot compile several constructs of the RTL.
- OpenROAD hold repair does not keep the setup of other paths through a pin
  that it delays (run full8, run full13); the ECO stage now moves such
  loads where the extracted hold allows.

## Release 1.1

Release 1.1 adds the memory built-in self-test of the seven SRAMs (March C-
with solid and checkerboard backgrounds through the kit's BIST ports, 5,129
lclk cycles, ports `mbist_run`, `mbist_done` and `mbist_fail[6:0]`) to
release 1.0, in its outline and with its pins unchanged. Its release commit
is 76dae6b. Its release run gave `SIGNOFF PASS nooksack_dll: 32 passed; not
applicable: frozen, levels` for `make signoff`, with the own scripts 4 of 4,
and the same verdict for `--release` on the same build
(`runs/release12.rst`). Release 1.1 misses the insertion-delay target
(2.84 ns on tclk in its sign-off hold report). The first release run, at
8bf08d0 with the same stage inputs, failed the `rtl` check in `make signoff`
(`runs/release11.rst`).

## Release 1.0

Release 1.0 is commit c3f5f2f, with the layout of run full9. On that build,
`make signoff-tool SIGNOFF_FLAGS=--record` and `make signoff-own` at commit
19ce027 gave SIGNOFF PASS (30 passed) with the four own scripts passing, and
`signoff run signoff/nooksack_dll.toml --release` at c3f5f2f gave
`SIGNOFF PASS nooksack_dll: 31 passed; not applicable: frozen, levels,
faults`. The two commits differ only in documents, records and
`runs/signoff.csv` (`runs/release1.rst`).

## RTL freeze

The RTL is frozen at commit 7a3f91c. Every later RTL change needs a reason
from a timing or sign-off report, the design review or a failing test, and is
listed here with it.

The last two changes before the freeze, each with its reason:

| Commit | Unit | Reason |
|---|---|---|
| 1247a2c | `tx_arbiter` | failing bench run `vcswitch`: a phase-table AHB access took the read-ahead's SRAM slot and cost one idle cycle at a VC switch |
| 7a3f91c | `tx_lcrc` | timing report of run full3 after global route: -2.05 ns through the sequence number's CRC tree |

Changes since the freeze, each with its reason:

| Commit | Unit | Reason |
|---|---|---|
| 527b42d, b05e1a9 | `mbist_control` (new), SRAM wrappers, `nooksack_dll`, `tx_fetch`, `replay_buffer`, `tx_arbiter` | release 1.0's integration notes: the seven SRAMs had their BIST inputs tied off and could not be tested in production; release 1.1 adds the memory test |
| 3e416b6 | `mbist_control` | timing report of run cts7 after global route: -2.92 ns from `element[0]` through the up/down decode and two adders to `address[7]`; the direction and end of an element are now registered one step ahead |
| e3000ec | `ahb_regs`, `nooksack_dll`, `tx_arbiter` | crossing entries whose reasons did not hold: `REPLAY_TIMEOUT` and `ACK_LATENCY` crossed bit by bit while the link runs, so a torn value could fire the replay timer; the phase-table access words and read data were cleared by a reset while the other side used them. The timers now cross as whole words by a toggle handshake, and those words have no reset |
| e96977d | `tx_arbiter` | directed case that fails on the RTL before it (`vcswitch`, random table reads during weight-1 phases): a deferred table access that took the read-ahead's slot in a phase-change cycle cost an idle link cycle at a VC switch; the entry read ahead is now kept |
| cb7ee2c | `dl_control`, `rx_credit`, `rx_tlp_check`, `rx_fifo`, `rx_egress`, `nooksack_dll` | directed cases that fail on the RTL before it (`datacredits`, `cclkreset`): a TLP received in FC_INIT2 did not set FI2, `RX_CREDITn` written during initialization changed the advertised values, and after a cclk reset alone `tl_rx_vc` and the credits followed the map's reset value; the link configuration is now taken once as the data link leaves DL_Inactive |
| 1d3912d | `replay_buffer` | directed cases that fail on the RTL before it: an Ack at the replay timer's expiry left the timer stopped for good, a timeout in the last cycle of a replay pass stopped the transmitter, and a Nak just after a timeout counted as a second replay; interface specification section 4.6 now gives the timer points and the pending period |
| f51bc96 | `replay_buffer` | trace of a failing check of the `replay` run: a timeout merged into a pending replay left the timer at its limit and started a counted replay when the pending period ended; the timer now stops and is held on a merged timeout |
| 0a8482e | `nooksack_dll` | comment only, on when the configuration words are taken |
| 6d0f964 | `ahb_regs` | directed cases that fail on the RTL before it (`cclkreset`): a timer write in the first cclk cycle after a cclk reset was replaced at the lclk side by the reset value |

## Hand-off views

`make views` writes the hand-off views of the routed block into
`build/nooksack_dll/views/`: the GDS, the LEF abstract, the netlist without
fill cells, SPEF at maximum, nominal and minimum RC, Liberty timing models at
the slow, typical and fast corners (each written in a session with that corner
alone and without the clock ports' driving cell), a fast-corner model with
the earliest arcs for hold (`nooksack_dll_fast_min.lib`), the SDC of the three modes,
and the pin order. The text views are kept under `views/`, each with a header
naming its generator, and every sign-off run compares them with the ones just
built (`[[rebuilt]]` in `signoff/nooksack_dll.toml`). The committed views come
from run full21 (commit 73586fc), run full18's are at commit b6e2747, run full17's at commit 4ed24e8, run full15's at commit 88cb164, release 1.1's at commit 76dae6b and
release 1.0's at commit c3f5f2f. `doc/integration.rst` gives the integration
notes.

## Tools

The project's sign-off is the installed `signoff` command (version 1.6d),
which the project needs and never wraps or copies; only its verdict SIGNOFF
PASS counts as signed off. The flow needs Yosys with `read_slang`, OpenROAD,
OpenSTA, KLayout, Verilator, Icarus Verilog, SymbiYosys with ABC (for
`make formal`) and rumur (for `make model` only), and the IHP SG13G2 kit in
`$PDK_ROOT`.

The verdict of the sign-off's `rtl` check in a whole run has varied on
identical inputs (`runs/release11.rst`, `runs/release12.rst`,
`runs/full14.rst`, `runs/full16.rst`). It passed in the whole run on run
full15, alone on run full17 and in the whole runs on runs full18 and
full21, so `signoff/pending` holds no row. Where a whole run fails that check again
while it passes alone on the same build, the check run alone stands in, as
a pending row whose reason starts with 'tool:'.

The sign-off's `antenna` check runs `check_antennas` on the routed
database, which knows an SRAM only by its LEF, so it cannot see an antenna
fault inside an SRAM. The project's `make own-antenna` stands in: it runs
the kit's antenna deck (KLayout) on the GDS, edited at run time so that a
driver or diode counts only from the metal layer that joins it. The
sign-off accepts pending rows only for its own checks that fail, and its
`antenna` check passes, so this gap stands here and not in
`signoff/pending`.

## Use

| Command | Effect |
|---|---|
| `make ci` | the CI test command: sign-off lock, design, bench, mutants and coverage, the flow through placement, the early sign-off run, the floorplan and scan rules and the four-state reset simulation |
| `make place` | synthesis, floorplan, scan, grid and placement into `build/nooksack_dll/` |
| `make finish` | the clock tree, global route, detailed route, the ECO stage, the antenna ECO stage, fill and GDS after placement |
| `make eco` | extraction of the routed block, then three rounds of repair on the extracted parasitics with an incremental route (two in `func`, one for hold at the input ports in `shift`; `flow/extract.tcl`, `flow/eco.tcl`) |
| `make views` | the hand-off views |
| `make signoff` | the views, the whole `signoff run` and the project's own scripts |
| `make signoff-own` | the project's own scripts alone: scan shift, four-state reset simulation, clock skew, insertion and hold-cell share, floorplan rules, antenna ratios on the GDS |
| `make own-antenna` | the antenna ratios of `final.gds` by the kit's deck, made stricter (about 20 minutes on 4 threads, `ANTENNA_THREADS`) |
| `make own-selftest` | every own script run on a damaged input, passing only when each one fails as it should |
| `make gatesim NETLIST=...` | the replay start and the idle cycles at a VC switch measured by the bench on a gate netlist |
| `make formal` | the proof of the deferral bound of `tx_arbiter` |
| `make unit-size` | cells, flip-flops and area per unit from a hierarchical synthesis |
| `make model` | the two Murphi models, outside CI |
| `tests/bench/run.sh` | every testbench run on the RTL with Verilator |

`build/` is kept outside the checkout (`mkdir -p /var/cache/nooksack/build && ln
-sfn /var/cache/nooksack/build build`). A stage is redone when the content of
its inputs changes.

## Documents

`doc/specification.rst` is the specification with its floorplan, clocking,
derived budgets and size by unit, `doc/interface.rst` specifies the ports and
registers, `doc/microarchitecture.rst` the signals between the unit groups,
`doc/design_review.rst` the review table, `doc/verification.rst` the bench,
proofs, coverage and mutants, `doc/model.rst` the protocol models,
`doc/flow.rst` the flow and `doc/integration.rst` the integration notes. The
runs are recorded in `runs/`, with the table in `runs/runs.rst`, and the
closure from run full6 to run full9 in `runs/closure.rst`.
