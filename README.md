# Puyo-DPC

Puyo-DPC is the downstream port containment and recovery unit of a 16-port
PCIe Gen6 switch. It records every peer-routed request from the four port
stations in a per-destination scoreboard, logs and counts the posted writes
in flight between each source and destination, and turns a port's
containment trigger into block vectors, Unsupported Request completions for
stranded reads and purges of stranded writes. Software recovers a contained
port over a register ring, and from release 1.1 can also contain one there. The block is closed flat in ASAP7 on a
seven-metal stack (M1 to M7) at 900 MHz, and from release 1.3 at 1.0 GHz, with twelve SRAM macros.

<img src="doc/layout.png" width="330" alt="final layout of release 1.4: cells in grey, labelled SRAM macros, clock nets in green, spare islands in yellow">

**Status.** Release 1.4.1 is the current release. It is release 1.4 with
one change made in the metal and via layers alone: values of `DRAIN_CYCLES`
below 32 act as 32 (before, below 16 acted as 16), because the crossbar of
the 1.0 GHz switch needs up to 28 cycles to stop forwarding a blocked
port's queued requests. The change rewires 22 spare gates and the loads of six
register bits on the routed database of 1.4 and routes 45 nets again; no
cell is added, removed, moved or resized, and sign-off's frozen check holds
the base layers and the clock tree (runs 024 and 025). Release 1.4 is the design of
1.3 laid out again with 59 islands of spare cells (1,829 cells and 236
ties), so that every standard cell lies within 16.0 um of an island, at
1.000 ns with setup +11.7 ps at SS, 78,467 placed cells, 10,389.5 um² and
71.61 mW (run 023). Both give SIGNOFF PASS with every target met, and the
own checks on their layouts pass. One `make signoff` on a clean checkout
(run 025) signs off 1.0, 1.1, 1.4 and 1.4.1, 1.4 and 1.4.1 with
`--release`, writes their views and runs the own checks. It rebuilds 1.2
and 1.3, which 1.4 supersedes, and only compares their final DEFs with the
checksums in `runs/frozen-layouts.sha256`: their sign-off stands on runs
017, 018, 020 and 021, since a third pair of sign-off runs would take the
whole run past three hours. Release 1.3 (run 020) closed the design of 1.1
at 1.0 GHz, 1.2 (run 017) laid it out anew for area and power at 900 MHz,
and 1.1 added the software containment trigger (register `TRIGGER`) and
qualified the free lists' clock-gate enables by a functional ECO on 1.0.
Release 1.0 is not signed off in full: the four-state reset check fails on
its routed netlist (`cpl_valid` turns unknown when a purge pass reads log
words that were never written), and its RTL is frozen, so the fix lives in
1.1 and later only. That row stands in `signoff/pending` with the cause.
The IR and power figures rest on the SRAM power that the specification
gives and are estimates. Still open besides that row: mutant survivor 30
of the locked bench (`runs/004-mutants.rst`; at 1.000 ns a random run
catches it by chance), a switch whose crossbar stops forwarding 28 cycles
after the block, which the bench's switch model does not simulate
(`doc/design_review.rst`, RM-1), a path from a split register to the
drain timers through another register, which the spare mapping cannot see
(RM-5), the size against the first plan of about 50,000 instances (78,467
placed in 1.4), and the abstract, which has not been tried at a top. The
floorplan diagram is in `doc/plan.rst` (`doc/floorplan.png`).

| release | commit | sign-off run | what changed |
|---|---|---|---|
| 1.0 | 87b5d9d (layout), 3a5c9f1 (documents) | runs/008, runs/009 (clean checkout, also `--release`) | first release |
| 1.1 | 74a5c93 (layout, record and sign-off) | runs/012, runs/013 (clean checkout, both configurations) | register `TRIGGER` (`eco/trigger.patch`) and the free lists' clock-gate enables (`eco/purge_gate.patch`) by functional ECO, 61 cells added, 53 removed, no pin or port change |
| 1.1, first layout (superseded) | 37ab33f | runs/010, runs/011 | register `TRIGGER` alone; the reset check failed on its netlist |
| 1.2 | 80b9397 (layout of the flow of 801bafb, record and sign-off) | runs/017, runs/018 (clean checkout, three configurations, 1.2 with `--release`) | the 1.1 design laid out anew: shared tie cells, scan chains along the clock leaves, delay cells for hold, larger clock leaves, `scan_en` timed over the whole period in the flow, recovery of spare setup slack; same RTL, ports, pins, outline and macros as 1.1 |
| 1.3 | d74711d (record and sign-off; layout of the flow of f813093) | runs/020, runs/021 (clean checkout, four configurations, 1.3 with `--release`) | the 1.1 RTL synthesized and laid out at 1.000 ns by the stages of 1.2, recovery margin 20 ps; same RTL as 1.1, same ports, pins, outline and macros as 1.2; views from sign-off's parasitics |
| 1.4 | 21c5a0c (record and sign-off; layout of the flow of 469f36e) | runs/023, runs/025 (clean checkout, 1.4 with `--release`) | 1.3 laid out again with 59 islands of spare cells (29 gates and 2 flops each) for metal-only changes; same RTL, ports, pins and outline as 1.3 |
| 1.4.1 | 521320e (record; change of the flow of 6af43f4) | runs/024, runs/025 (clean checkout, `--release`) | `DRAIN_CYCLES` below 32 acts as 32 (`eco/drain_floor.patch`), made on 1.4 in the metal and via layers alone: 22 spares used, 45 nets rerouted, no cell changed |

RTL freeze: the RTL of commit e2cea79 is frozen. The three changes since
then are listed with their reasons in `doc/plan.rst` (RTL freeze). The RTL
of releases 1.1 to 1.4 is that RTL with `eco/trigger.patch` and
`eco/purge_gate.patch` applied, which `make eco-source` writes to
`build/eco/src`. Release 1.4.1 adds `eco/drain_floor.patch` and the bench
patch `eco/drain_floor_bench.patch`, which `make metal-source` applies in
`build/metal/src`. From release 1.2 on, the testbench (`tb/`, `design.json`
and `eco/trigger.patch`) is locked.

## Targets and results

Figures of release 1.0 come from run 008 (commit df7296a), which run 009
matched exactly. Figures of release 1.1 come from run 012 in the work tree
(flow of commit 4d10093, record committed in 74a5c93), and run 013
repeated every recorded figure from a clean checkout of commit 74a5c93.
Figures of release 1.2 come from run 017 in the work tree (flow of commit
801bafb, record committed in 80b9397). Figures of release 1.3 come from run
020 in the work tree (flow of commit f813093, record committed in d74711d).
Figures of release 1.4 come from run 023 in the work tree (flow of commit
469f36e, record committed in 21c5a0c). Those of release 1.4.1 come from run
025 on a clean checkout of 521320e, whose record check matched the figures
that run 024 wrote in the work tree (flow of commit 6af43f4, record
committed in 521320e); the report of run 024 was lost with its machine. Where a cell names another run, the figure comes from that run.

| target | limit | 1.0 (runs/008) | 1.1 (runs/012) | 1.2 (runs/017) | 1.3 (runs/020) | 1.4 (runs/023) | 1.4.1 (runs/025) |
|---|---|---|---|---|---| --- | --- |
| core clock at SS, 5% OCV, 30 ps setup uncertainty | setup slack >= 0; 1.2: at least +20 ps kept; 1.3 to 1.4.1: at 1.000 ns; 1.4: at least +10 ps | +56.7 ps at SS (+230 TT, +305 FF), TNS 0 | +49.0 ps at SS (+231 TT, +305 FF), TNS 0 | +42.3 ps at SS (+209 TT, +298 FF), TNS 0 | 1.000 ns: +12.0 ps at SS (+149 TT, +192 FF), TNS 0 | 1.000 ns: +11.7 ps at SS (+138 TT, +176 FF), TNS 0; at least +10 ps kept for metal-only changes | 1.000 ns: +11.7 ps at SS (+138 TT, +176 FF), TNS 0; the changed paths +87.4 ps at SS |
| hold at every corner, 8 ps uncertainty | hold slack >= 0 | +7.5 ps at FF, +11.9 TT, +18.2 SS | +4.3 ps at FF, +8.1 TT, +11.1 SS | +7.6 ps at FF, +15.2 TT, +22.5 SS | +5.9 ps at FF, +13.8 TT, +24.9 SS | +7.1 ps at FF, +15.4 TT, +27.1 SS | +7.1 ps at FF, +15.4 TT, +27.1 SS |
| minimum period of `clk` in the SS model of the views | 1.3 to 1.4.1: at most 1,000 ps; no other release above its period | 1054.9 ps (runs/021) | 1062.6 ps (runs/021) | 1069.8 ps from sign-off's parasitics (runs/019; 1117.7 ps from the second extraction of run 017) | 979.4 ps | 978.8 ps | 978.8 ps |
| clock insertion delay on `clk` | at most 350 ps | 229.9 to 289.9 ps at SS | 230.7 to 291.1 ps at SS, tree unchanged (frozen check) | 229.6 to 288.9 ps at SS, new tree with leaves of up to 64 registers | 234.6 to 280.0 ps at SS | 241.5 to 287.5 ps at SS, spare flops on the tree | 241.5 to 287.5 ps at SS, the tree of 1.4 (frozen check) |
| clock skew on `clk` | at most 80 ps | 60.0 ps at SS, 44.7 ps at FF | 60.4 ps at SS, 45.1 ps at FF | 59.3 ps at SS, 41.6 ps at FF | 45.4 ps at SS, 37.2 ps at FF | 46.0 ps at SS, 41.1 ps at FF | 46.0 ps at SS, 41.1 ps at FF |
| port budgets, driver, load, derates | as specified | sdc, constrained, exceptions and clocks checks pass | the same checks pass | the same checks pass; timing at the pins changed (`doc/integration.rst`) | the same checks pass at 1.000 ns, budgets unchanged in absolute time (`doc/integration.rst`) | the same checks pass at 1.000 ns; the pins unchanged against 1.3 (`doc/integration.rst`) | the same checks pass |
| timing exceptions in mode func | none over a timed functional path | 83 excepted endpoints, all at the synchronizers, crossings and scan ports (`make exceptions`, runs/007) | constraints unchanged; 20,424 excepted endpoints in sign-off, as in 1.0 | constraints unchanged; 20,396 excepted endpoints in sign-off | the same constraints at 1000 ps; 20,382 excepted endpoints in sign-off | the constraints of 1.3; 20,382 excepted endpoints in sign-off | the constraints of 1.3; 20,382 excepted endpoints in sign-off |
| outline and pins | die at most 25,400 um²; 1.2 to 1.4: pins, pin order and outline of the release before; 1.4.1: also base layers and clock tree | 130.464 x 194.400 um, 25,362 um² | unchanged (frozen check) | unchanged (frozen check against the final layout of 1.1) | unchanged (frozen check against the final layout of 1.2) | unchanged (frozen check against the final layout of 1.3) | unchanged, base layers and clock tree too (frozen check against the final layout of 1.4) |
| layers | M1 to M7 only, nothing above M7 in the GDS | technology and GDS checks pass; LVS passes (metal and vias traced to the cells' pins: the kit has no LVS deck) | LVS passes | technology and GDS checks pass; LVS passes (metal and vias traced to the cells' pins: the kit has no LVS deck) | technology and GDS checks pass; LVS passes | technology and GDS checks pass; LVS passes | technology and GDS checks pass; LVS passes |
| grid straps | at most 30% of M6 and M7 tracks | M6 29.7%, M7 29.9% (M3 10.4%, M4 29.6%) | grid unchanged | same grid script, strap check passes | same grid script, strap check passes | grid of 1.3 (same placed database) | grid of 1.4 |
| Vt mix | SLVT at most 32% of cells | 1.6% SLVT | 1.6% SLVT | 1.1% SLVT | 3.0% SLVT | 2.9% SLVT | 2.9% SLVT |
| static IR drop per rail, fed at the edges | at most 3% | 2.06% VDD, 1.98% VSS (estimate) | 2.06% VDD, 1.98% VSS (estimate) | 1.96% VDD, 1.95% VSS (estimate) | 2.20% VDD, 2.09% VSS (estimate) | 2.10% VDD, 2.12% VSS (estimate) | 2.10% VDD, 2.12% VSS (estimate) |
| DRC | no marker | 0 markers in the checked windows | 0 markers in the checked windows | 0 markers in the checked windows | 0 markers in the checked windows | 0 markers in the checked windows | 0 markers in the checked windows |
| equivalence, own step | proved | RTL = synthesis = placed netlist, 33 s | patched RTL = its synthesis = ECO netlist (runs/012, runs/013) | RTL of 1.1 = its synthesis = final netlist of 1.2, with `scan_en` at 0 and `scan_out` left out, 42 s | RTL of 1.1 = its synthesis at 1000 ps = final netlist of 1.3, 41 s | RTL of 1.1 = its synthesis at 1000 ps = final netlist of 1.4 without its free spares | patched RTL = its synthesis = final netlist of 1.4.1 without its free spares |
| ECO size | at most 160 cells added, 1,200 nets rerouted (`doc/plan.rst`); 1.4.1: no cell changed, at most 100 nets rerouted | n/a | 61 cells added, 53 removed, 0 moved, 788 nets rerouted | n/a (new layout) | n/a (new layout) | n/a (new layout) | metal only: 0 cells added, removed, moved or resized, 45 nets rerouted (at most 100), 22 spares used |
| placed standard cells | 1.2: at most 77,000; 1.3 to 1.4.1: at most 80,000 (`doc/plan.rst`) | 80,987 | 80,995 | 76,712 | 75,780 | 78,467, spares included | 78,467 |
| cell area | 1.2: at most 10,300 um²; 1.3 to 1.4.1: at most 10,800 um² | 10,631 um² | 10,631.7 um² | 10,151.8 um² | 10,149.9 um² | 10,389.5 um², spares included | 10,389.5 um² |
| power, workload window | 1.2: at most 66.0 mW; 1.3 to 1.4.1: at most 74.0 mW at 1.0 GHz | 67.4 mW | 67.43 mW | 65.90 mW (estimate: SRAM power as the specification states it) | 71.61 mW at 1.0 GHz (estimate) | 71.61 mW at 1.0 GHz (estimate) | 71.61 mW at 1.0 GHz (estimate) |
| request and release rate per station | 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% at 1.000 ns | 100% and 100% at 1.000 ns | 100% and 100% at 1.000 ns, with the new test `test=ur,drain_floor` |
| block of a triggered port | within 4 cycles | 2 cycles (bench `test=contain`) | 2 cycles from the pin, 1 cycle from the `TRIGGER` write (bench `test=ring,trigger`) | as 1.1 (same RTL and locked bench) | as 1.1, bench at 1.000 ns | as 1.3 | as 1.3 |
| propagation | one cycle per step | one cycle per step over a 15-step chain | also from a `TRIGGER` write, over an 8-step chain | as 1.1 | as 1.1, bench at 1.000 ns | as 1.3 | as 1.3 |
| full purge pass | 256 cycles | 256 cycles | 256 cycles | 256 cycles | 256 cycles | 256 cycles | 256 cycles |
| size | about 50,000 placed instances in the first plan; corrected estimate at 40 entries about 70,000 synthesized and 81,000 placed | 69,532 synthesized, 80,987 placed: meets the corrected estimate, misses the first plan by 62% | 69,438 synthesized (the patched RTL), 80,995 placed | 69,438 synthesized, 76,712 placed: misses the first plan by 53% | 68,539 synthesized, 75,780 placed | 68,539 synthesized, 78,467 placed with 2,065 spare cells and ties | as 1.4 |
| coverage | 90% of lines and branches | 99.26% lines, 98.9% branches | 99.26% lines, 98.9% branches | 99.26% lines, 98.9% branches | 99.26% lines, 98.9% branches | 99.26% lines, 98.9% branches | 99.26% lines, 98.9% branches |
| mutants | 85% of all, 70% of control | 28 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 |
| four-state reset check, routed netlist | no control output unknown after reset | fails: `cpl_valid` unknown from cycle 382 (open, since the RTL of 1.0 is frozen; runs/011, runs/013) | passes: no control output unknown in 627 cycles (runs/012, runs/013) | passes: no control output unknown in 627 cycles | passes | passes | passes on the ECO netlist |
| scan | every chain flushes | 8 chains | the chains of 1.0 | 8 chains, stitched along the clock leaves, balanced (1,461 or 1,462 registers on clk) | 8 chains, stitched along the clock leaves | 8 chains with the 118 spare flops, stitched along the clock leaves, balanced (1,477 or 1,478 registers on clk) | the chains of 1.4; flush passes on the ECO netlist |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; from a clean checkout 29 checks, also with `--release` | SIGNOFF PASS, 29 checks (runs/012), and from the same clean `make signoff` that passed 1.0 again (runs/013); 30 checks with `--release` on the layout of run 012 | SIGNOFF PASS, 29 checks (runs/017), and from one clean `make signoff` with `--release`, beside 1.0 and 1.1 (runs/018) | SIGNOFF PASS, 29 checks (runs/020), and from one clean `make signoff` with `--release`, beside 1.0, 1.1 and 1.2 (runs/021) | SIGNOFF PASS, 29 checks (runs/023), and from one clean `make signoff` with `--release`, beside 1.0, 1.1 and 1.4.1 (runs/025) | SIGNOFF PASS, 29 checks with `--release`, from one clean `make signoff` beside 1.0, 1.1 and 1.4 (runs/025), matching the record of run 024 |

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
| `make ci` | function sign-off checks (lock, design, bench, coverage, mutants) on the RTL and bench of 1.4.1 at 1.000 ns (those of the frozen 1.0 RTL run in `make signoff`), the layout of 1.4 through its spares stage with its checks (placed design, floorplan, straps, Vt, spare reach and mix, exceptions, reset check and scan flush on the placed netlist, equivalence), early sign-off on it, and the self-tests of the own checks on the placement of 1.0 and on small cases |
| `make metal` | the metal-only change of release 1.4.1 on the final layout of 1.4, to its GDS in `build/dpc_metal/` (`make metal-synth`: the synthesis of the patched RTL that sign-off compares it with) |
| `make base` | the layout of release 1.4: the placed database of 1.3 with spare islands, to its GDS in `build/dpc_base/` |
| `make grade` | the layout of release 1.3, from the synthesis of the 1.1 RTL at 1000 ps to its GDS in `build/dpc_grade/` |
| `make recovery` | the layout of release 1.2, from the synthesis of the 1.1 RTL to its GDS in `build/dpc_recovery/` |
| `make place` | synthesis to placed and repaired database of release 1.0 in `build/dpc/` |
| `make eco-trigger` | the ECO of release 1.1 on the final layout of 1.0, to its GDS in `build/dpc_eco/` |
| `make signoff` | every layout to GDS; the full sign-off run on 1.0 beside 1.1, then 1.4 beside 1.4.1, both with `--release`; the checksums of the 1.0 to 1.3 DEFs (1.2 and 1.3 are rebuilt and compared, not signed off again); the views of 1.0, 1.1, 1.4 and 1.4.1; and our own checks on those four |
| `make views`, `make views-eco`, `make views-recovery`, `make views-grade`, `make views-base`, `make views-metal` | hand-off views of 1.0, 1.1, 1.2, 1.3, 1.4 or 1.4.1 in `build/views*/`, each with the interface specification of its release, the SPEF that sign-off extracted from the same final layout (a sign-off run is started if there is none), their checks and the model comparison; `make views-base-compare` and `views-metal-compare` compare the pins with 1.3 |
| `make grade-path-classes` | failing setup ends of `clk` at 1000 ps by path class, on the final layouts of 1.2 and 1.3 and the placement of 1.3 (a report) |
| `make metal-pictures` | `runs/025-eco.png` and `runs/025-eco-zoom.png`: the wires routed again, the spares used and the cells whose pins moved in the change of 1.4.1 |
| `make base-pictures` | `runs/023-placed.png` (cells, macros, clock tree and spare islands of 1.4) and `doc/layout.png` at half its scale |
| `make grade-pictures` | `runs/020-routed.png` and `runs/020-placed.png` (cells, macros and clock tree) |
| `make exceptions` | endpoints under each timing exception, by mode |
| `make model` | the Murphi protocol models (outside CI) |

`build/` holds every result and can be removed at any time. The block is
flat, so it needs no flat timing across a hierarchy.

Our own checks beside the sign-off command: the scan flush through every
chain (`make scan-flush`, and on the final netlists `scan-flush-final`,
`eco-scan-flush`, `rec-scan-flush`, `grade-scan-flush`, `base-scan-flush`
and `metal-scan-flush`), the four-state reset check on the RTL (`make
xcheck`) and on the final netlists (`xcheck-final`, `eco-xcheck`,
`rec-xcheck`, `grade-xcheck`, `base-xcheck`, `metal-xcheck`), clock
insertion and skew (`make check-clock-routed`, `eco-check-clock`,
`rec-check-clock`, `grade-check-clock`, `base-check-clock`,
`metal-check-clock`), the floorplan and scan targets (`make
check-floorplan`, `rec-check-floorplan`, `grade-check-floorplan`,
`base-check-floorplan`, and on the chains stitched again after the tree
`rec-check-floorplan-tree`, `grade-check-floorplan-tree` and
`base-check-floorplan-tree`), the strap share (`make check-straps`,
`rec-check-straps`, `grade-check-straps`), the Vt share (`make check-vt`,
`check-vt-final`, `eco-check-vt`, `rec-check-vt`, `grade-check-vt`,
`base-check-vt`, `metal-check-vt`), the seven-layer checks (`make
tech-check`, `eco-tech-check`, `rec-tech-check`, `grade-tech-check`,
`base-tech-check`, `metal-tech-check`), the timing exceptions (`make
exceptions`, `rec-exceptions`, `grade-exceptions`), the spare islands'
reach of 20 um, mix and use (`make base-check-spares`,
`base-check-spares-placed`, `metal-check-spares`), the equivalence chains
(`make equivalence`, `equivalence-eco`, `equivalence-recovery`,
`equivalence-grade`, `equivalence-base`, `equivalence-metal`), the
rewiring of the ECO of 1.1 (`make eco-rewire-selftest`), the spare mapping
of 1.4.1 (`make metal-map-selftest`), the checksums of the frozen layouts
of 1.0 to 1.3 (`make check-frozen-layouts`) and the checks of the hand-off
views, which include the check that their parasitics come from a sign-off
run on the same DEF. Each has been seen to fail on a bad input. `make
signoff` runs those on the final layouts that it signs off. A check listed
by name in `signoff/pending` runs there too and counts as open; today that
is the reset check on the final netlist of 1.0. Reports that judge
nothing: cells and power by class and by threshold voltage
(`scripts/cell_classes.py`), the models of two releases compared at the
pins (`scripts/compare_views.py`), the hold margin of each input port
group (`make rec-port-hold`, `make grade-port-hold`) and failing ends by
path class (`make grade-path-classes`, whose self-test is
`grade-path-classes-selftest`).

## Documents

- `doc/plan.rst`: the design plan and specification of the inside.
- `doc/interface.rst`: ports, descriptors, registers, behaviour and resets
  of release 1.0. `eco/trigger.patch` changes it for releases 1.1 to 1.4
  (register `TRIGGER`); `eco/purge_gate.patch` changes only the RTL inside.
  Releases 1.3 and 1.4 run `clk` at 1.000 ns with the same cycle behaviour.
  `eco/drain_floor.patch` changes the drain time for release 1.4.1.
  The views of each release carry its own copy as `interface.rst`.
- `doc/integration.rst`: notes for the chip integrator.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
