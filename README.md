# Puyo-DPC

Puyo-DPC is the downstream port containment and recovery unit of a 16-port
PCIe Gen6 switch. It records every peer-routed request from the four port
stations in a per-destination scoreboard, logs and counts the posted writes
in flight between each source and destination, and turns a port's
containment trigger into block vectors, Unsupported Request completions for
stranded reads and purges of stranded writes. Software recovers a contained
port over a register ring, and from release 1.1 can also contain one there. The block is closed flat in ASAP7 on a
seven-metal stack (M1 to M7) at 900 MHz, and from release 1.3 at 1.0 GHz, with twelve SRAM macros.

![floorplan: macros, station bands, pins and straps](doc/floorplan.png)

**Status.** Release 1.3 is the current release. It is the design of 1.1
closed at a core clock of 1.000 ns, pin-compatible with 1.2: same RTL as
1.1, same ports, pins, outline and macros as 1.2, synthesized at the new
period and laid out by the stages of 1.2 (setup +12.0 ps at SS, 75,780
placed cells, 10,149.9 um² and 71.61 mW in the workload at 1.0 GHz).
`signoff/dpc_grade.toml` prints SIGNOFF PASS on it with every target of
the release met (run 020, work tree, figures recorded), and the own checks
on its layout pass. One `make signoff` on a clean checkout of d74711d (run 021) then passed all
four configurations, 1.3 with `--release`, rebuilt the layouts of 1.0, 1.1
and 1.2 to the recorded checksums and that of 1.3 byte for byte, wrote the
views of every release and passed every own check but the reset check of
the frozen 1.0. The hand-off views of every release now
carry the parasitics that sign-off extracted from the same layout (run
019): the layout tool's own second extraction held 15% more wire
capacitance, which had given the views of 1.2 a minimum period of
1117.7 ps; from sign-off's parasitics they give 1069.8 ps, and those of 1.3
give 979.4 ps. Release 1.2 (run 017) is the design of 1.1 laid out anew
for area and power at 900 MHz. Releases 1.0, 1.1 and 1.2 still rebuild
from their own scripts, and `make signoff` compares their final DEFs with
the checksums in `runs/frozen-layouts.sha256`. Release 1.1 added the
software containment trigger (register `TRIGGER`) and made the free lists'
clock gates open for a purge pass only on a live log record, as a
functional ECO on the routed layout of release 1.0. Release 1.0 is not
signed off in full: the four-state reset check fails on its routed netlist
(`cpl_valid` turns unknown when a purge pass reads log words that were
never written), and its RTL is frozen, so the fix lives in 1.1 and later
only. That row stands in `signoff/pending` with the cause. The IR and
power figures rest on the SRAM power that the specification gives and are
estimates. Still open besides that row: mutant survivor 30 of the locked
bench (`runs/004-mutants.rst`), the size against the first plan of about
50,000 instances (75,780 placed in 1.3), and the abstract, which has not
been tried at a top.

| release | commit | sign-off run | what changed |
|---|---|---|---|
| 1.0 | 87b5d9d (layout), 3a5c9f1 (documents) | runs/008, runs/009 (clean checkout, also `--release`) | first release |
| 1.1 | 74a5c93 (layout, record and sign-off) | runs/012, runs/013 (clean checkout, both configurations) | register `TRIGGER` (`eco/trigger.patch`) and the free lists' clock-gate enables (`eco/purge_gate.patch`) by functional ECO, 61 cells added, 53 removed, no pin or port change |
| 1.1, first layout (superseded) | 37ab33f | runs/010, runs/011 | register `TRIGGER` alone; the reset check failed on its netlist |
| 1.2 | 80b9397 (layout of the flow of 801bafb, record and sign-off) | runs/017, runs/018 (clean checkout, three configurations, 1.2 with `--release`) | the 1.1 design laid out anew: shared tie cells, scan chains along the clock leaves, delay cells for hold, larger clock leaves, `scan_en` timed over the whole period in the flow, recovery of spare setup slack; same RTL, ports, pins, outline and macros as 1.1 |
| 1.3 | d74711d (record and sign-off; layout of the flow of f813093) | runs/020, runs/021 (clean checkout, four configurations, 1.3 with `--release`) | the 1.1 RTL synthesized and laid out at 1.000 ns by the stages of 1.2, recovery margin 20 ps; same RTL as 1.1, same ports, pins, outline and macros as 1.2; views from sign-off's parasitics |

RTL freeze: the RTL of commit e2cea79 is frozen. The three changes since
then are listed with their reasons in `doc/plan.rst` (RTL freeze). The RTL
of releases 1.1, 1.2 and 1.3 is that RTL with `eco/trigger.patch` and
`eco/purge_gate.patch` applied, which `make eco-source` writes to
`build/eco/src`. From release 1.2 on, the testbench (`tb/`, `design.json`
and `eco/trigger.patch`) is locked.

## Targets and results

Figures of release 1.0 come from run 008 (commit df7296a), which run 009
matched exactly. Figures of release 1.1 come from run 012 in the work tree
(flow of commit 4d10093, record committed in 74a5c93), and run 013
repeated every recorded figure from a clean checkout of commit 74a5c93.
Figures of release 1.2 come from run 017 in the work tree (flow of commit
801bafb, record committed in 80b9397). Figures of release 1.3 come from run
020 in the work tree (flow of commit f813093, record committed in d74711d).
Where a cell names another run, the figure comes from that run.

| target | limit | 1.0 (runs/008) | 1.1 (runs/012) | 1.2 (runs/017) | 1.3 (runs/020) |
|---|---|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps setup uncertainty | setup slack >= 0; 1.2: at least +20 ps kept; 1.3: at 1.000 ns | +56.7 ps at SS (+230 TT, +305 FF), TNS 0 | +49.0 ps at SS (+231 TT, +305 FF), TNS 0 | +42.3 ps at SS (+209 TT, +298 FF), TNS 0 | 1.000 ns: +12.0 ps at SS (+149 TT, +192 FF), TNS 0 |
| hold at every corner, 8 ps uncertainty | hold slack >= 0 | +7.5 ps at FF, +11.9 TT, +18.2 SS | +4.3 ps at FF, +8.1 TT, +11.1 SS | +7.6 ps at FF, +15.2 TT, +22.5 SS | +5.9 ps at FF, +13.8 TT, +24.9 SS |
| minimum period of `clk` in the SS model of the views | 1.3: at most 1,000 ps; no other release above its period | 1054.9 ps (runs/021) | 1062.6 ps (runs/021) | 1069.8 ps from sign-off's parasitics (runs/019; 1117.7 ps from the second extraction of run 017) | 979.4 ps |
| clock insertion delay on `clk` | at most 350 ps | 229.9 to 289.9 ps at SS | 230.7 to 291.1 ps at SS, tree unchanged (frozen check) | 229.6 to 288.9 ps at SS, new tree with leaves of up to 64 registers | 234.6 to 280.0 ps at SS |
| clock skew on `clk` | at most 80 ps | 60.0 ps at SS, 44.7 ps at FF | 60.4 ps at SS, 45.1 ps at FF | 59.3 ps at SS, 41.6 ps at FF | 45.4 ps at SS, 37.2 ps at FF |
| port budgets, driver, load, derates | as specified | sdc, constrained, exceptions and clocks checks pass | the same checks pass | the same checks pass; timing at the pins changed (`doc/integration.rst`) | the same checks pass at 1.000 ns, budgets unchanged in absolute time (`doc/integration.rst`) |
| timing exceptions in mode func | none over a timed functional path | 83 excepted endpoints, all at the synchronizers, crossings and scan ports (`make exceptions`, runs/007) | constraints unchanged; 20,424 excepted endpoints in sign-off, as in 1.0 | constraints unchanged; 20,396 excepted endpoints in sign-off | the same constraints at 1000 ps; 20,382 excepted endpoints in sign-off |
| outline and pins | die at most 25,400 um²; 1.2 and 1.3: pins, pin order and outline of the release before | 130.464 x 194.400 um, 25,362 um² | unchanged (frozen check) | unchanged (frozen check against the final layout of 1.1) | unchanged (frozen check against the final layout of 1.2) |
| layers | M1 to M7 only, nothing above M7 in the GDS | technology and GDS checks pass; LVS passes (metal and vias traced to the cells' pins: the kit has no LVS deck) | LVS passes | technology and GDS checks pass; LVS passes (metal and vias traced to the cells' pins: the kit has no LVS deck) | technology and GDS checks pass; LVS passes |
| grid straps | at most 30% of M6 and M7 tracks | M6 29.7%, M7 29.9% (M3 10.4%, M4 29.6%) | grid unchanged | same grid script, strap check passes | same grid script, strap check passes |
| Vt mix | SLVT at most 32% of cells | 1.6% SLVT | 1.6% SLVT | 1.1% SLVT | 3.0% SLVT |
| static IR drop per rail, fed at the edges | at most 3% | 2.06% VDD, 1.98% VSS (estimate) | 2.06% VDD, 1.98% VSS (estimate) | 1.96% VDD, 1.95% VSS (estimate) | 2.20% (estimate) |
| DRC | no marker | 0 markers in the checked windows | 0 markers in the checked windows | 0 markers in the checked windows | 0 markers in the checked windows |
| equivalence, own step | proved | RTL = synthesis = placed netlist, 33 s | patched RTL = its synthesis = ECO netlist (runs/012, runs/013) | RTL of 1.1 = its synthesis = final netlist of 1.2, with `scan_en` at 0 and `scan_out` left out, 42 s | RTL of 1.1 = its synthesis at 1000 ps = final netlist of 1.3, 41 s |
| ECO size | at most 160 cells added, 1,200 nets rerouted (`doc/plan.rst`) | n/a | 61 cells added, 53 removed, 0 moved, 788 nets rerouted | n/a (new layout) | n/a (new layout) |
| placed standard cells | 1.2: at most 77,000; 1.3: at most 80,000 (`doc/plan.rst`) | 80,987 | 80,995 | 76,712 | 75,780 |
| cell area | 1.2: at most 10,300 um²; 1.3: at most 10,800 um² | 10,631 um² | 10,631.7 um² | 10,151.8 um² | 10,149.9 um² |
| power, workload window | 1.2: at most 66.0 mW; 1.3: at most 74.0 mW at 1.0 GHz | 67.4 mW | 67.43 mW | 65.90 mW (estimate: SRAM power as the specification states it) | 71.61 mW at 1.0 GHz (estimate) |
| request and release rate per station | 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% at 1.000 ns |
| block of a triggered port | within 4 cycles | 2 cycles (bench `test=contain`) | 2 cycles from the pin, 1 cycle from the `TRIGGER` write (bench `test=ring,trigger`) | as 1.1 (same RTL and locked bench) | as 1.1, bench at 1.000 ns |
| propagation | one cycle per step | one cycle per step over a 15-step chain | also from a `TRIGGER` write, over an 8-step chain | as 1.1 | as 1.1, bench at 1.000 ns |
| full purge pass | 256 cycles | 256 cycles | 256 cycles | 256 cycles | 256 cycles |
| size | about 50,000 placed instances in the first plan; corrected estimate at 40 entries about 70,000 synthesized and 81,000 placed | 69,532 synthesized, 80,987 placed: meets the corrected estimate, misses the first plan by 62% | 69,438 synthesized (the patched RTL), 80,995 placed | 69,438 synthesized, 76,712 placed: misses the first plan by 53% | 68,539 synthesized, 75,780 placed |
| coverage | 90% of lines and branches | 99.26% lines, 98.9% branches | 99.26% lines, 98.9% branches | 99.26% lines, 98.9% branches | 99.26% lines, 98.9% branches |
| mutants | 85% of all, 70% of control | 28 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 28 of 30, 17 of 20 |
| four-state reset check, routed netlist | no control output unknown after reset | fails: `cpl_valid` unknown from cycle 382 (open, since the RTL of 1.0 is frozen; runs/011, runs/013) | passes: no control output unknown in 627 cycles (runs/012, runs/013) | passes: no control output unknown in 627 cycles | passes |
| scan | every chain flushes | 8 chains | the chains of 1.0 | 8 chains, stitched along the clock leaves, balanced (1,461 or 1,462 registers on clk) | 8 chains, stitched along the clock leaves |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; from a clean checkout 29 checks, also with `--release` | SIGNOFF PASS, 29 checks (runs/012), and from the same clean `make signoff` that passed 1.0 again (runs/013); 30 checks with `--release` on the layout of run 012 | SIGNOFF PASS, 29 checks (runs/017), and from one clean `make signoff` with `--release`, beside 1.0 and 1.1 (runs/018) | SIGNOFF PASS, 29 checks (runs/020), and from one clean `make signoff` with `--release`, beside 1.0, 1.1 and 1.2 (runs/021) |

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
| `make ci` | function sign-off checks (lock, design, bench, coverage, mutants) on the RTL of 1.1 with the bench at the period of 1.3 (those of the frozen 1.0 RTL run in `make signoff`), the layout of 1.3 through placement with its checks (placed design, floorplan, straps, Vt, exceptions, reset check and scan flush on the placed netlist, equivalence), early sign-off on it, and the self-tests of the own checks on the placement of 1.0 |
| `make grade` | the layout of release 1.3, from the synthesis of the 1.1 RTL at 1000 ps to its GDS in `build/dpc_grade/` |
| `make recovery` | the layout of release 1.2, from the synthesis of the 1.1 RTL to its GDS in `build/dpc_recovery/` |
| `make place` | synthesis to placed and repaired database of release 1.0 in `build/dpc/` |
| `make eco-trigger` | the ECO of release 1.1 on the final layout of 1.0, to its GDS in `build/dpc_eco/` |
| `make signoff` | the four layouts to GDS, the full sign-off run on the four configurations (1.0 beside 1.1, then 1.2 beside 1.3, 1.3 with `--release`), the checksums of the 1.0, 1.1 and 1.2 DEFs, the views of every release, and our own checks on all four |
| `make views`, `make views-eco`, `make views-recovery`, `make views-grade` | hand-off views of 1.0, 1.1, 1.2 or 1.3 in `build/views/`, `build/views_eco/`, `build/views_recovery/` or `build/views_grade/`, each with the interface specification of its release, the SPEF that sign-off extracted from the same final layout (a sign-off run is started if there is none), their checks and the model comparison |
| `make grade-path-classes` | failing setup ends of `clk` at 1000 ps by path class, on the final layouts of 1.2 and 1.3 and the placement of 1.3 (a report) |
| `make grade-pictures` | `runs/020-routed.png` and `runs/020-placed.png` (cells, macros and clock tree) |
| `make exceptions` | endpoints under each timing exception, by mode |
| `make model` | the Murphi protocol models (outside CI) |

`build/` holds every result and can be removed at any time. The block is
flat, so it needs no flat timing across a hierarchy.

Our own checks beside the sign-off command: the scan flush through every
chain (`make scan-flush`, and on the final netlists `scan-flush-final`,
`eco-scan-flush`, `rec-scan-flush` and `grade-scan-flush`), the four-state
reset check on the RTL (`make xcheck`) and on the final netlists
(`xcheck-final`, `eco-xcheck`, `rec-xcheck`, `grade-xcheck`), clock
insertion and skew (`make check-clock-routed`, `eco-check-clock`,
`rec-check-clock`, `grade-check-clock`), the floorplan and scan targets
(`make check-floorplan`, `rec-check-floorplan`, `grade-check-floorplan`,
and on the chains stitched again after the tree `rec-check-floorplan-tree`
and `grade-check-floorplan-tree`), the strap share (`make check-straps`,
`rec-check-straps`, `grade-check-straps`), the Vt share (`make check-vt`,
`check-vt-final`, `eco-check-vt`, `rec-check-vt`, `grade-check-vt`), the
seven-layer checks (`make tech-check`, `eco-tech-check`, `rec-tech-check`,
`grade-tech-check`), the timing exceptions (`make exceptions`,
`rec-exceptions`, `grade-exceptions`), the equivalence chains (`make
equivalence`, `equivalence-eco`, `equivalence-recovery`,
`equivalence-grade`), the rewiring of the ECO (`make eco-rewire-selftest`),
the checksums of the frozen layouts of 1.0, 1.1 and 1.2 (`make
check-frozen-layouts`) and the checks of the hand-off views, which include
the check that their parasitics come from a sign-off run on the same DEF.
Each has been seen to fail on a bad input. `make signoff` runs those on the
final layouts. A check listed by name in `signoff/pending` runs there too
and counts as open; today that is the reset check on the final netlist of
1.0. Reports that judge nothing: cells and power by class and by threshold
voltage (`scripts/cell_classes.py`), the models of two releases compared at
the pins (`scripts/compare_views.py`), the hold margin of each input port
group (`make rec-port-hold`, `make grade-port-hold`) and failing ends by
path class (`make grade-path-classes`, whose self-test is
`grade-path-classes-selftest`).

## Documents

- `doc/plan.rst`: the design plan and specification of the inside.
- `doc/interface.rst`: ports, descriptors, registers, behaviour and resets
  of release 1.0. `eco/trigger.patch` changes it for releases 1.1 to 1.3
  (register `TRIGGER`); `eco/purge_gate.patch` changes only the RTL inside.
  Release 1.3 runs `clk` at 1.000 ns with the same cycle behaviour.
  The views of each release carry its own copy as `interface.rst`.
- `doc/integration.rst`: notes for the chip integrator.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
