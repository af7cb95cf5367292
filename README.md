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

![Routed layout, run full9](runs/full9_small.png)

The picture shows the routed block of run full9: the staging SRAMs in the
north row and the upper middle row, the phase table below the east one, the
replay SRAMs in the south row, the sample spine down the centre with its
register arrays at the north and south edges, and the logic bands between the
rows.

**The design is signed off.** Run full9 took it from a clean checkout to a
routed, filled GDS, and `make signoff` gave `SIGNOFF PASS nooksack_dll: 30
passed` (the checks frozen, levels, faults and record do not apply to this
run), with the project's four own scripts passing on the same layout. The
pending list `signoff/pending` is empty.

## Status

The figures below come from run full9 unless the table names another run. Run
full9 was built from a clean checkout of commit e277279 with an empty build
folder; after detailed route the ECO stage changed (commits 3590ddf to
ff573ac) and make ran again from that stage, and the sign-off ran at commit
19ce027 with `--record` (`runs/full9.rst`, figures in
`runs/signoff.csv`).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, func, slow corner (1.08 V, 125 C) | 0 ns | +0.179 ns | full9 | met |
| Setup, func, typical corner | 0 ns | +1.473 ns | full9 | met |
| Setup and recovery, shift and capture, slow corner | 0 ns | +19.17 ns | full9 | met |
| Hold, every mode, fast corner | 0 ns | +0.065 ns | full9 | met |
| Hold, func, slow and typical corners | 0 ns | +0.217 / +0.136 ns | full9 | met |
| Slew, slow corner | 1 ns | 0.969 ns worst, 0 pins over | full9 | met |
| Capacitance, fanout | Liberty and SDC limits | 0 pins over | full9 | met |
| DRC, LVS, antenna | clean | 0 markers, pass, 0 nets | full9 | met |
| Static IR drop per rail | under 3% | VSS 0.143%, VDD 0.085% | full9 | met |
| Power, workload, typical corner | -- | 137.8 mW | full9 | estimate (no glitch power) |
| Insertion delay, slow corner | under 2.7 ns | 2.516 ns (lclk) | full9, own script | met |
| Skew per functional domain | 0.6 ns | 0.427 ns | full9, own script | met |
| Skew on tclk | 0.8 ns | 0.427 ns | full9, own script | met |
| Hold-cell share | under 8% | 1.86% | full9, own script | met |
| Scan shift, eight chains, final netlist | pass | pass | full9, own script | met |
| Control outputs after reset, four-state | no X | none | full9, own script | met |
| Floorplan and scan rules | 34 rules | 34 pass | full9, own script | met |
| Transmit cycles per 256-byte TLP | 18 | 18.00 | bench `workload`, full9 sign-off | met, no margin |
| Receive cycles per 256-byte TLP | 18 | 17.68 | bench `workload`, full9 sign-off | met |
| Replay start, RTL / final netlist | 12 link cycles | 9 / 9 | bench `replay`; `make gatesim` on full9's `final.v` | met |
| Idle cycles at a VC switch, RTL / final netlist | 0 | 0 / 0 | bench `vcswitch`; `make gatesim` on full9's `final.v` | met |
| Bench runs | all pass | 12 of 12 (18 of 18 items) | full9 sign-off | met |
| Coverage, lines / branches | 90% / 90% | 98.73% / 96.92% | full9 sign-off | met |
| Mutants, all / control | 85% / 70% | 96.7% / 90% | full9 sign-off | met; survivors in `doc/verification.rst` |
| Die area (outline goal) | at most 3,060,000 um2 | 3,059,389 um2 (2135.52 x 1432.62 um) | full9 | met |
| Cells, buffers and ties aside | about 32,000 estimated; sign-off bar 96,000 | 53,635 | full9 synthesis (same netlist as full6) | 68% above the estimate, reasons by unit in `doc/specification.rst` section 10 |
| Utilization | 52% at the start | 66% routed | full9 | as planned |

## Closed and open

Closed: the specification and interface documents with the size by unit and
the units' placement, the plan review table with the cases of verification,
the two Murphi models (`make model`), the full RTL, the proof of the
deferral bound (`make formal`), the three-mode constraints, the flow from
synthesis to GDS with the ECO stage on extracted parasitics, the hand-off
views with their integration notes, the bench with its figures on the RTL
and on the final netlist, mutants and coverage in CI, the project's own
scripts with their self-tests (`make own-selftest`), and a sign-off from a
clean checkout that passes (run full9). The slew miss of run full6 was
closed at its cause, the Metal5 and via estimates, and by the ECO stage;
the closure and the misses on the way are in `runs/closure.rst`.

Open, and listed as weaknesses rather than misses:

- Run full9's ECO stage was changed after its detailed route, and make ran
  again from that stage in the same checkout, because no earlier stage's
  inputs had changed. Placement and the clock tree of full9 are identical
  to those of runs full4 and full6.
- Hold repair in OpenROAD does not keep the setup slack of other paths
  through the pin that it delays (run full8, -1.43 ns). The flow relies on
  a clock tree on which the crossings between cclk and lclk need little
  hold repair, and on setup repair in the ECO stage.
- The fitted Metal5 and via estimates serve global route and later only;
  placement and the clock tree keep the platform's values.
- The four-state reset simulation runs on netlists only, because Icarus 13
  cannot compile several constructs of the RTL.
- Weaknesses of the bench, the proof and the own checks are listed in
  `doc/verification.rst`, open review cases in `doc/design_review.rst`, and
  open points of the flow in `doc/flow.rst` section 14.

Every open sign-off item stands in `signoff/pending`, sign-off items under
their `nooksack_dll:` key and the project's own figures under keys without
a colon.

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

## Hand-off views

`make views` writes the hand-off views of the routed block into
`build/nooksack_dll/views/`: the GDS, the LEF abstract, the netlist without
fill cells, SPEF at maximum, nominal and minimum RC, Liberty timing models at
the slow, typical and fast corners (each written in a session with that corner
alone and without the clock ports' driving cell), the SDC of the three modes,
and the pin order. The text views are kept under `views/`, each with a header
naming its generator, and every sign-off run compares them with the ones just
built (`[[rebuilt]]` in `signoff/nooksack_dll.toml`). The committed views come
from run full9. `doc/integration.rst` gives the integration notes.

## Tools

The project's sign-off is the installed `signoff` command (version 1.6d),
which the project needs and never wraps or copies; only its verdict SIGNOFF
PASS counts as signed off. The flow needs Yosys with `read_slang`, OpenROAD,
OpenSTA, KLayout, Verilator, Icarus Verilog, SymbiYosys with ABC (for
`make formal`) and rumur (for `make model` only), and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Use

| Command | Effect |
|---|---|
| `make ci` | the CI test command: sign-off lock, design, bench, mutants and coverage, the flow through placement, the early sign-off run, the floorplan and scan rules and the four-state reset simulation |
| `make place` | synthesis, floorplan, scan, grid and placement into `build/nooksack_dll/` |
| `make finish` | the clock tree, global route, detailed route, the ECO stage, fill and GDS after placement |
| `make eco` | extraction of the routed block, repair on the extracted parasitics and incremental route (`flow/extract.tcl`, `flow/eco.tcl`) |
| `make views` | the hand-off views |
| `make signoff` | the views, the whole `signoff run` and the project's own scripts |
| `make signoff-own` | the project's own scripts alone: scan shift, four-state reset simulation, clock skew, insertion and hold-cell share, floorplan rules |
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
