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

![Routed layout, run full11](runs/full11_small.png)

The picture shows the routed block of run full11: the staging SRAMs in the
north row and the upper middle row, the phase table below the east one, the
replay SRAMs in the south row, the sample spine down the centre with its
register arrays at the north and south edges, and the logic bands between the
rows.

## Releases

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.0 | c3f5f2f | the data link layer, layout of run full9 | SIGNOFF PASS, `--release` PASS (`runs/release1.rst`) |
| 1.1 | not yet released | 1.0 and the memory test, in the outline and pins of 1.0 | not signed off: run full10 fails two sign-off items (below), and the release run from a clean checkout has not been made |

**Release 1.0 is signed off; release 1.1 is not.** Run full10 took the
design with the memory test from a clean checkout of commit 3e416b6 to a
routed, filled GDS. Its ECO stage was run again in the same checkout after the
stage gained a second round (commit 4315f2e), so it is a closure run and not a
release run. Its sign-off gave `SIGNOFF FAIL nooksack_dll: 27 passed; failed:
rtl, slack, rebuilt, faults, record`. Rebuilt passed once the views of the
run were committed (commit a0ab646), the fault entry is corrected, and
`record` waits for a run with `--record`. Two misses remain: hold in the test
modes at the north sample array (-0.011 ns, slow corner) and the register
pairing of the `rtl` comparison (`runs/full10.rst`). The project's four own
scripts passed on the same layout.

## Status

The figures below come from run full10 (commits 3e416b6 and 4315f2e, record
`runs/full10.rst`) unless the table names another run.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, func, slow corner (1.08 V, 125 C) | 0 ns | +0.352 ns | full10 | met |
| Setup, func, typical / fast corner | 0 ns | +1.614 / +2.285 ns | full10 | met |
| Setup and recovery, shift and capture, slow corner | 0 ns | +16.57 ns | full10 | met |
| Hold, func, slow / typical / fast | 0 ns | +0.078 / +0.090 / +0.052 ns | full10 | met |
| Hold, shift and capture, slow corner | 0 ns | -0.011 ns (8 endpoints, `sample_in` to the north sample array) | full10 | missed |
| Hold, shift and capture, typical / fast | 0 ns | +0.090 / +0.052 ns | full10 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (electrical 28 of 28) | full10 | met |
| DRC, LVS, antenna | clean | pass, pass, pass | full10 | met |
| RTL against the final netlist (`rtl`) | proved or random-equal | 2,716 registers and 2 outputs unproved, 356 registers unpaired | full10 | missed, cause not traced |
| Static IR drop | under 3% | 0.152% | full10 | met |
| Power, workload, typical corner | -- | 139.1 mW | full10 | estimate (no glitch power) |
| Insertion delay, slow corner | under 2.7 ns | 2.663 ns (sclk) | full10, own script | met |
| Skew per functional domain, slow | 0.6 ns | 0.547 ns (cclk) | full10, own script | met |
| Skew on tclk, slow | 0.8 ns | 0.572 ns | full10, own script | met |
| Hold-cell share | under 8% | 1.98% | full10, own script | met |
| Scan shift, eight chains, final netlist | pass | pass, 11,189 flip-flops | full10, own script | met |
| Control outputs after reset, four-state | no X | none | full10, own script | met |
| Floorplan and scan rules | 47 rules | 47 pass | full10, own script | met |
| Transmit / receive cycles per 256-byte TLP | 18 | 18.00 / 17.68 | bench `workload`, full10 sign-off | met |
| Replay start | 12 link cycles | 9 | bench `replay`, full10 sign-off | met |
| Idle cycles at a VC switch, with table accesses aimed at the deferral end | 0 | 0 | bench `vcswitch`, full10 sign-off | met |
| Memory test length | 5,129 lclk cycles | 5,129 | bench `resets`, full10 sign-off | met |
| Memory test against planted faults | every case | 17 of 17 | `make mbist-faults` | met |
| Bench runs, gate-level runs | all pass | 12 of 12 (18 items), gatesim 24 of 24 | full10 sign-off | met |
| Coverage, lines / branches | 90% / 90% | 98.76% / 96.99% | full10 sign-off | met |
| Mutants, all / control | 85% / 70% | 96.7% / 85.0% | full10 sign-off | met; survivors in `doc/verification.rst` |
| Die area (outline of release 1.0) | at most 3,060,000 um2 | 3,059,389 um2 (2135.52 x 1432.62 um) | full10 | met |
| Cells, buffers and ties aside | about 32,000 estimated; sign-off bar 96,000 | 54,015 | full10 sign-off size check | 69% above the estimate, reasons by unit in `doc/specification.rst` section 10 |
| Utilization | 50 to 54% at the start | 52.2% at the start, 67% routed | full10 | met |
| CI (`.ci/run`, empty HOME) | pass | 6 passed, 0 failed | clean clone at 4315f2e | met |

## Closed and open

Closed for release 1.1: the memory test specified (interface specification
section 8, specification section 11), built and tested on good memories in
the bench and on 17 planted faults (`make mbist-faults`, in CI); the fixed
outline and the release 1.0 pins with nine added ones (floorplan rules); the
constraints and crossing entries of the new ports; the BIST clock pins on
their functional clock nets (floorplan rule on the routed database); the
earliest-arc fast model among the views; the R2 check at VC switches with
aimed table accesses (no RTL change needed); the ECO stage in two rounds.

Open:

- Hold in `shift` and `capture` at the slow corner, -0.011 ns at eight
  `sample_in` ports of the north sample array, because the sclk tree's spread
  grew from 0.145 to 0.351 ns in this run's clock tree and the ECO stage
  repairs hold in `func` only.
- The sign-off's `rtl` comparison left 2,716 registers and two outputs
  unproved with 356 registers unpaired; no counterexample was written and
  the gate-level bench runs pass, but the cause has not been traced.
- `runs/signoff.csv` still holds release 1.0's figures; the next full run
  records them.
- The release run of release 1.1 (one uninterrupted `make signoff` from a
  clean checkout, then `--release`) has not been made. A full run takes about
  three and a half hours on eight threads (run full10: 45 minutes to global
  route, 43 minutes of detailed route, 15 of ECO, 20 of views, 90 of
  sign-off).
- Mutant survivors 99, 100 and 104 of the control draw are argued by
  reasoning only (`doc/verification.rst`).
- The four-state reset simulation runs on netlists only, because Icarus 13
  cannot compile several constructs of the RTL.
- OpenROAD hold repair does not keep the setup of other paths through a pin
  that it delays (run full8); the flow relies on a tree that needs little
  crossing hold repair.

`signoff/pending` is empty: the two misses above fail the sign-off
outright rather than standing as open items, because each has a fix to try
before the release run.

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
alone and without the clock ports' driving cell), a fast-corner model with
the earliest arcs for hold (`nooksack_dll_fast_min.lib`), the SDC of the three modes,
and the pin order. The text views are kept under `views/`, each with a header
naming its generator, and every sign-off run compares them with the ones just
built (`[[rebuilt]]` in `signoff/nooksack_dll.toml`). The committed views come
from run full11 (commit 8bf08d0); release 1.0's are at commit c3f5f2f. `doc/integration.rst` gives the integration notes.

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
| `make eco` | extraction of the routed block, then three rounds of repair on the extracted parasitics with an incremental route (two in `func`, one for hold at the input ports in `shift`; `flow/extract.tcl`, `flow/eco.tcl`) |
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
