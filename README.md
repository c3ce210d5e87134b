# Puyo-DPC

Puyo-DPC is the downstream port containment and recovery unit of a 16-port
PCIe Gen6 switch. It records every peer-routed request from the four port
stations in a per-destination scoreboard, logs and counts the posted writes
in flight between each source and destination, and turns a port's
containment trigger into block vectors, Unsupported Request completions for
stranded reads and purges of stranded writes. Software recovers a contained
port over a register ring, and from release 1.1 can also contain one there.
The block is closed flat in ASAP7 on a seven-metal stack (M1 to M7), at
900 MHz and from release 1.3 at 1.0 GHz, with twelve SRAM macros. Releases
1.x hold 40 entries per destination; release 2.0, block `dpc64`, holds the
planned 64 on a larger outline.

<img src="doc/layout.png" width="330" alt="final layout of release 2.0: cells in grey, labelled SRAM macros, clock nets in green, spare islands in yellow">

**Status.** The current releases are 1.4.1 (block `dpc`, 40 entries) and
2.0 (block `dpc64`, 64 entries). 1.4.1 gives SIGNOFF PASS with `--release`
from a clean checkout (runs 025 and 030). 2.0 gives SIGNOFF PASS with
`--release` from one clean `make signoff` of 16dbf0d (run 030, 2 h 46 min),
which also signs off 1.0 and 1.4.1 (`--release`); every target of 2.0 is
met and every own check passes but the reset check of 1.0. Releases 1.1 to
1.4 are rebuilt there to their recorded checksums, their sign-off standing
on their recorded runs (`doc/releases.rst`). The benches of 1.4.1 and 2.0
gained the test `ur_order` after those runs; `make signoff` in the work
tree at 2d0029e passed both again with `--release`, and 1.0, with the same
figures (run 033).

**Open.**

- Release 1.0 is not signed off in full: the four-state reset check fails
  on its routed netlist (`signoff/pending`, `xcheck-final`); its RTL is
  frozen, and the fix lives in 1.1 and later.
- Mutant survivor 30 of the locked bench of 1.x is caught at 1.000 ns only
  by a random run; the bench of 2.0 adds a test aimed at it (`fold`).
- The locked bench (`tb/` with `eco/trigger.patch`), with which releases
  1.0 to 1.4 were signed off, does not check the order in which the UR
  engine takes destinations: an engine that starts its search below the
  destination walked last, not above it, passes every run. The benches of
  1.4.1 and 2.0 catch it with `ur_order` (run 033).
- A path from a split register to the drain timers through another
  register is not seen by the spare mapping (`doc/design_review.rst`,
  RM-5).
- Size against the first plan of about 50,000 instances: 78,467 placed
  cells in 1.4.1 and 94,297 in 2.0.
- The 12 violations of 2.0 that the router does not count are located
  (run 029): M5 supply straps drawn over the 0.3 um M5 routing keep-outs at
  the register files' pin edges, no two drawn shapes. Sign-off's DRC found
  nothing in 20 draws of windows (runs 029 and 031), but not every stretch
  of those edges was drawn; the layout tool's check saw them all. 1.0 to
  1.4.1 have none.
- The top-entry test of 2.0 assumes the lowest free entry is taken first,
  which the specification does not promise (`doc/design_review.rst`).

## Releases

| release | commit | sign-off run | what changed |
|---|---|---|---|
| 1.0 | 87b5d9d (layout), 3a5c9f1 (documents) | runs/008, runs/009 (clean checkout, also `--release`) | first release |
| 1.1 | 74a5c93 (layout, record and sign-off) | runs/012, runs/013 (clean checkout, both configurations) | register `TRIGGER` (`eco/trigger.patch`) and the free lists' clock-gate enables (`eco/purge_gate.patch`) by functional ECO, 61 cells added, 53 removed, no pin or port change |
| 1.1, first layout (superseded) | 37ab33f | runs/010, runs/011 | register `TRIGGER` alone; the reset check failed on its netlist |
| 1.2 | 80b9397 (layout of the flow of 801bafb, record and sign-off) | runs/017, runs/018 (clean checkout, three configurations, 1.2 with `--release`) | the 1.1 design laid out anew: shared tie cells, scan chains along the clock leaves, delay cells for hold, larger clock leaves, `scan_en` timed over the whole period in the flow, recovery of spare setup slack; same RTL, ports, pins, outline and macros as 1.1 |
| 1.3 | d74711d (record and sign-off; layout of the flow of f813093) | runs/020, runs/021 (clean checkout, four configurations, 1.3 with `--release`) | the 1.1 RTL synthesized and laid out at 1.000 ns by the stages of 1.2, recovery margin 20 ps; same RTL as 1.1, same ports, pins, outline and macros as 1.2; views from sign-off's parasitics |
| 1.4 | 21c5a0c (record and sign-off; layout of the flow of 469f36e) | runs/023, runs/025 (clean checkout, 1.4 with `--release`) | 1.3 laid out again with 59 islands of spare cells (29 gates and 2 flops each) for metal-only changes; same RTL, ports, pins and outline as 1.3 |
| 1.4.1 | 521320e (record; change of the flow of 6af43f4) | runs/024, runs/025 (clean checkout, `--release`) | `DRAIN_CYCLES` below 32 acts as 32 (`eco/drain_floor.patch`), made on 1.4 in the metal and via layers alone: 22 spares used, 45 nets rerouted, no cell changed |
| 2.0 (block `dpc64`) | 1167faf (record and sign-off; layout of the flow of d3e2de0) | runs/027, runs/028 (work tree, `--release`), runs/030 (clean checkout of 16dbf0d, `--release`) | 64 entries per destination (`dpc64/entries64.patch`) on its own outline, 137.808 x 205.200 um, with the tests of `dpc64/bench.patch`; same ports, pin order per edge and registers as 1.4.1 |

RTL freeze: the RTL of commit e2cea79 is frozen. The three changes since
then are listed with their reasons in `doc/plan.rst` (RTL freeze). Releases
1.1 to 1.4 apply `eco/trigger.patch` and `eco/purge_gate.patch`
(`make eco-source`), 1.4.1 adds `eco/drain_floor.patch` and its bench patch
(`make metal-source`), and 2.0 adds `dpc64/entries64.patch` and
`dpc64/bench.patch` (`make dpc64-source`). The testbench (`tb/`,
`design.json` and `eco/trigger.patch`) is locked from release 1.2 on.

## Targets and results

The targets table holds the current releases. Figures of 1.4.1 come from
run 025 on a clean checkout of 521320e; those of 2.0 from run 027 in the
work tree (layout of the flow of d3e2de0, record committed in 1167faf),
which run 030 rebuilt byte for byte from a clean checkout of 16dbf0d and
signed off with `--release`.
Where a cell names another run, the figure comes from that run. The
columns of releases 1.0 to 1.4 are in `doc/releases.rst`.

| target | limit | 1.4.1 (runs/025) | 2.0 (runs/027) |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps setup uncertainty | 1.000 ns, setup slack >= 0; 2.0: at least +10 ps kept | +11.7 ps at SS (+138 TT, +176 FF), TNS 0; the changed paths +87.4 ps | +21.0 ps at SS (+146 TT, +190 FF), TNS 0 |
| hold at every corner, 8 ps uncertainty | hold slack >= 0 | +7.1 ps at FF, +15.4 TT, +27.1 SS | +6.7 ps at FF, +14.6 TT, +27.5 SS |
| minimum period of `clk` in the SS model of the views | at most 1,000 ps | 978.8 ps | 963.9 ps |
| clock insertion delay and skew on `clk` | at most 350 ps and 80 ps | 241.5 to 287.5 ps, 46.0 ps at SS (the tree of 1.4) | 266.0 to 315.7 ps, 49.7 ps at SS (41.3 ps at FF) |
| port budgets, driver, load, derates | as specified | sdc, constrained, exceptions and clocks checks pass | the same checks pass; the pins' timing in `doc/integration.rst` |
| outline and pins | 1.4.1: those of 1.4 with its base layers and clock tree; 2.0: die at most 29,300 um², the outline of 52% starting utilization, the port list and order of 1.4.1 | unchanged (frozen check against 1.4) | 137.808 x 205.200 um, 28,278 um² (`make dpc64-check-outline`); 746 pins in the edges and order of 1.4.1 (`make dpc64-check-pins`) |
| layers | M1 to M7 only | technology and GDS checks pass; LVS passes | technology and GDS checks pass; LVS passes (metal and vias traced to the cells' pins) |
| grid straps | at most 30% of M6 and M7 tracks | grid of 1.4 (M6 29.7%, M7 29.9%) | M6 29.5%, M7 29.3% (M3 10.4%, M4 29.0%; run 026) |
| Vt mix | SLVT at most 32% of cells | 2.9% SLVT | 4.3% SLVT |
| static IR drop per rail, fed at the edges | at most 3% | 2.10% VDD, 2.12% VSS (estimate) | 2.20% VDD, 2.19% VSS (estimate) |
| DRC | no marker | 0 markers in the checked windows | 0 markers in the 59 checked windows of 294; 0 in 19 more draws of 59 (runs/029, runs/031), about 258 of the 294 windows in all |
| equivalence, own step | proved | patched RTL = its synthesis = final netlist without its free spares | RTL of 2.0 = its synthesis = final netlist without its free spares |
| ECO size | 1.4.1: no cell changed, at most 100 nets rerouted | 0 cells added, removed, moved or resized, 45 nets rerouted, 22 spares used | n/a (new layout) |
| placed standard cells | 1.4.1: at most 80,000; 2.0: at most 96,000 and 94,500 (`doc/plan.rst`) | 78,467 | 94,297, spares included |
| cell area | 1.4.1: at most 10,800 um²; 2.0: at most 12,500 and 12,400 um² | 10,389.5 um² | 12,225.8 um², spares included |
| power, workload window at 1.0 GHz | 1.4.1: at most 74.0 mW; 2.0: at most 80.0 mW | 71.61 mW (estimate) | 75.00 mW (estimate: SRAM power as the specification states it) |
| spare islands | every cell within 20 um | within 16.0 um; 22 spares used | 68 islands, within 16.6 um, none used |
| request and release rate per station | 100% | 100% and 100% | 100% and 100% |
| outstanding entries per destination | 40 (1.x), 64 (2.0) | 40 | 64: the 65th read gets `RETRY`, a 65th posted write waits (bench `test=deadlock also=full`) |
| block of a triggered port, propagation, purge pass | 4 cycles, one cycle a step, 256 cycles | as 1.3 | as 1.4.1, bench at 64 entries |
| late crossbar (28 cycles) | no read reaches its port at or after its UR | passes (`make dpc64-late-xbar`) | passes; 1.4 at `DRAIN_CYCLES` 16 fails as expected |
| coverage | 90% of lines and branches | 99.26% lines, 98.9% branches | 99.26% lines, 98.94% branches |
| mutants | 85% of all, 70% of control | 28 of 30, 17 of 20 | 28 of 30, 18 of 20 |
| four-state reset check, routed netlist | no control output unknown after reset | passes on the ECO netlist | passes |
| scan | every chain flushes | the chains of 1.4 | 8 chains with the spare flops |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks with `--release`, from one clean `make signoff` (runs/025, again in runs/030) | SIGNOFF PASS with `--release` from one clean `make signoff` (runs/030: 28 checks, lock not applicable in a clone; goals 8 of 8, record 26 of 26); in the work tree 28 checks with `--record` (runs/027) and 29 with `--release` (runs/028) |

## Using it

The test command is `make ci`. It prints `N passed, N failed` at the end; a
step listed by name in `signoff/pending` runs and counts as open. It needs the machine's installed tools: the
sign-off command `signoff`, OpenROAD, Yosys, Verilator, KLayout with its
Python module, and the synthesis, layout, simulation and equivalence tools
listed with their versions in `tools/README.rst`. A release is signed off
only when `signoff run` prints SIGNOFF PASS on its configuration and our own
checks pass.

| command | what it does |
|---|---|
| `make ci` | function sign-off checks (lock, design, bench, coverage, mutants) on the RTL and bench of 1.4.1 and of 2.0 at 1.000 ns, side by side (those of the frozen 1.0 RTL run in `make signoff`); the layout of 2.0 through its spares stage with its checks (placed design, floorplan, outline, pins, straps, Vt, spare reach and mix, exceptions, reset check and scan flush on the placed netlist, equivalence) and early sign-off on it; and the self-tests of the own checks on the placement of 1.0, of 2.0 and on small cases. The routed layouts, sign-off, views and the checks on final layouts are left to `make signoff` |
| `make dpc64` | the layout of release 2.0, from the synthesis of its RTL at 1000 ps to its GDS in `build/dpc64_layout/` (`make dpc64-grt`, `dpc64-route`: earlier stages) |
| `make metal` | the metal-only change of release 1.4.1 on the final layout of 1.4, to its GDS in `build/dpc_metal/` (`make metal-synth`: the synthesis of the patched RTL that sign-off compares it with) |
| `make base` | the layout of release 1.4: the placed database of 1.3 with spare islands, to its GDS in `build/dpc_base/` |
| `make grade` | the layout of release 1.3, from the synthesis of the 1.1 RTL at 1000 ps to its GDS in `build/dpc_grade/` |
| `make recovery` | the layout of release 1.2, from the synthesis of the 1.1 RTL to its GDS in `build/dpc_recovery/` |
| `make place` | synthesis to placed and repaired database of release 1.0 in `build/dpc/` |
| `make eco-trigger` | the ECO of release 1.1 on the final layout of 1.0, to its GDS in `build/dpc_eco/` |
| `make signoff` | every layout to GDS; the full sign-off run on 2.0 with `--release`, then on 1.0 beside 1.4.1 with `--release`; the checksums of the 1.0 to 1.4 DEFs (1.1 to 1.4 are rebuilt and compared, not signed off again); the views of 1.0, 1.4.1 and 2.0; our own checks on those three; the abstract of 2.0 in a top |
| `make views`, `make views-eco`, `make views-recovery`, `make views-grade`, `make views-base`, `make views-metal`, `make views-dpc64` | hand-off views of 1.0, 1.1, 1.2, 1.3, 1.4, 1.4.1 or 2.0 in `build/views*/`, each with the interface specification of its release, the SPEF that sign-off extracted from the same final layout (a sign-off run is started if there is none), their checks and the model comparison; `make views-dpc64-compare` compares the pins of 2.0 with 1.4.1 |
| `make dpc64-top-abstract` | the abstract of 2.0 placed in a top of its own, every signal pin routed to a top pin on M1 to M7 and checked (`top-abstract TOP_LEF=...` for another abstract) |
| `make dpc64-late-xbar` | the late-crossbar test on the RTL of 2.0 and 1.4.1 (pass) and of 1.4 at `DRAIN_CYCLES` 16 (must fail) |
| `make dpc64-deep-paths` | worst setup slack at placement into the logic that the entry count deepens, at 40 and 64 entries (a report) |
| `make grade-path-classes` | failing setup ends of `clk` at 1000 ps by path class, on the final layouts of 1.2 and 1.3 and the placement of 1.3 (a report) |
| `make metal-pictures` | `runs/025-eco.png` and `runs/025-eco-zoom.png`: the wires routed again, the spares used and the cells whose pins moved in the change of 1.4.1 |
| `make dpc64-pictures` | `runs/027-placed.png` (cells, macros, clock tree and spare islands of 2.0) and `doc/layout.png` at half its scale |
| `make base-pictures` | `runs/023-placed.png` (cells, macros, clock tree and spare islands of 1.4) |
| `make grade-pictures` | `runs/020-routed.png` and `runs/020-placed.png` (cells, macros and clock tree) |
| `make exceptions` | endpoints under each timing exception, by mode |
| `make model` | the Murphi protocol models (outside CI) |

`build/` holds every result and can be removed at any time. The block is
flat, so it needs no flat timing across a hierarchy.

Our own checks beside the sign-off command cover what it does not measure:
the scan flush through every chain (`make scan-flush`, and on final
netlists `scan-flush-final`, `metal-scan-flush`, `dpc64-scan-flush` and
the others named `*-scan-flush`), the four-state reset check (`make xcheck`
on the RTL, `xcheck-final`, `metal-xcheck`, `dpc64-xcheck` and the others
named `*-xcheck`), clock insertion and skew (`*-check-clock`), floorplan,
macros and scan targets (`*-check-floorplan`, `*-check-floorplan-tree`),
the strap share (`*-check-straps`), the Vt share (`*-check-vt`), the
seven-layer checks (`*-tech-check`), the timing exceptions
(`exceptions`, `grade-exceptions`, `dpc64-exceptions`), the spare islands
(`*-check-spares`), the equivalence chains (`equivalence*`), the rewiring
of the ECO of 1.1 (`make eco-rewire-selftest`), the spare mapping of 1.4.1
(`make metal-map-selftest`), the outline and pins of 2.0
(`dpc64-check-outline`, `dpc64-check-pins`), the late crossbar
(`dpc64-late-xbar`), the abstract in a top (`top-abstract`), the checksums
of the frozen layouts (`make check-frozen-layouts`) and the checks of the
hand-off views, which include the check that their parasitics come from a
sign-off run on the same DEF. Each has been seen to fail on a bad input
(its `*-selftest` target). `make signoff` runs those on the final layouts
that it signs off. A check listed by name in `signoff/pending` runs there
too and counts as open; today that is the reset check on the final netlist
of 1.0. Reports that judge nothing: cells and power by class and by
threshold voltage (`scripts/cell_classes.py`), the models of two releases
compared at the pins (`scripts/compare_views.py`), the hold margin of each
input port group (`make rec-port-hold`, `make grade-port-hold`), failing
ends by path class (`make grade-path-classes`) and the deepened paths of
2.0 (`make dpc64-deep-paths`).

## Documents

- `doc/plan.rst`: the design plan and specification of the inside.
- `doc/interface.rst`: ports, descriptors, registers, behaviour and resets
  of release 1.0. `eco/trigger.patch` changes it for releases 1.1 to 1.4
  (register `TRIGGER`); `eco/purge_gate.patch` changes only the RTL inside.
  Releases 1.3 and 1.4 run `clk` at 1.000 ns with the same cycle behaviour.
  `eco/drain_floor.patch` changes the drain time for release 1.4.1, and
  `dpc64/entries64.patch` gives release 2.0 its 64 entries and the table
  of the values that follow them. The views of each release carry its own
  copy as `interface.rst`.
- `doc/integration.rst`: notes for the chip integrator.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/releases.rst`: the targets and figures of releases 1.0 to 1.4.
- `runs/`: the table of runs and a record of each run that decided something.
