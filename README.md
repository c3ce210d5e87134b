# Puyo-DPC

Puyo-DPC is the downstream port containment and recovery unit of a 16-port
PCIe Gen6 switch. It records every peer-routed request from the four port
stations in a per-destination scoreboard, logs and counts the posted writes
in flight between each source and destination, and turns a port's
containment trigger into block vectors, Unsupported Request completions for
stranded reads and purges of stranded writes. Software recovers a contained
port over a register ring. The block is closed flat in ASAP7 on a
seven-metal stack (M1 to M7) at 900 MHz, with twelve SRAM macros.

![floorplan: macros, station bands, pins and straps](doc/floorplan.png)

**Status: signed off, release 1.0.** `signoff run signoff/dpc.toml`
printed SIGNOFF PASS for level `dpc` in run 008 (commit df7296a), and again
from a clean checkout of commit 87b5d9d in run 009, both with `make signoff`
and with `--release`, with every own check passing and nothing left in
`signoff/pending`. Tag `v1.0` marks the release. The figures below come
from run 008 (`runs/008-drc-ir-equivalence.rst`), which run 009 matched
exactly, unless another run is named. The IR figures rest on the SRAM power
that the specification gives and are estimates.

RTL freeze: the RTL of commit e2cea79 is frozen. The three changes since
then are listed with their reasons in `doc/plan.rst` (RTL freeze).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 | +56.7 ps at SS (+230 TT, +305 FF), TNS 0 | runs/008 |
| hold at every corner, 8 ps uncertainty | hold slack >= 0 | +7.5 ps at FF, +11.9 ps at TT, +18.2 ps at SS | runs/008 |
| clock insertion delay on `clk` | at most 350 ps | 229.9 to 289.9 ps at SS | runs/008 |
| clock skew on `clk` | at most 80 ps | 60.0 ps at SS, 44.7 ps at FF | runs/008 |
| port budgets, driver, load, derates | as specified | sdc, constrained, exceptions and clocks checks pass | runs/008 |
| timing exceptions in mode func | none over a timed functional path | 83 excepted endpoints, all at the synchronizers, crossings and scan ports (`make exceptions`) | runs/007, runs/008 |
| outline | die at most 25,400 um² | 130.464 x 194.400 um, 25,362 um² | runs/008 |
| layers | M1 to M7 only, nothing above M7 in the GDS | technology and GDS checks pass; LVS passes | runs/008 |
| grid straps | at most 30% of M6 and M7 tracks | M6 29.7%, M7 29.9% (M3 10.4%, M4 29.6%) | runs/008 |
| Vt mix | SLVT at most 32% of cells | 1.6% SLVT | runs/008 |
| static IR drop per rail, fed at the edges | at most 3% | 2.06% VDD, 1.98% VSS (estimate) | runs/008 |
| DRC | no marker | 0 markers in the checked windows | runs/008 |
| equivalence, own step | proved | RTL = synthesis = placed netlist, 33 s | runs/008 |
| request and release rate per station | 100% | 100% and 100% | bench `test=workload`, runs/008 |
| block of a triggered port | within 4 cycles | 2 cycles | bench `test=contain`, runs/008 |
| propagation | one cycle per step | one cycle per step over a 15-step chain | bench `test=contain`, runs/008 |
| full purge pass | 256 cycles | 256 cycles | bench `test=purge` (bench_purge_pass_cycles), runs/008 |
| size | about 50,000 placed instances in the first plan; corrected estimate at 40 entries about 70,000 synthesized and 81,000 placed | 69,532 synthesized, 80,987 placed: meets the corrected estimate, misses the first plan by 62% | runs/008, `doc/plan.rst` (Size) |
| coverage | 90% of lines and branches | 99.26% lines, 98.9% branches | runs/008 |
| mutants | 85% of all, 70% of control | 28 of 30, 17 of 20 | runs/008 |
| power, workload window | none | 67.4 mW | runs/008 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; from a clean checkout 29 checks, also with `--release` | runs/008, runs/009 |

## Using it

The test command is `make ci`. It prints `N passed, N failed` at the end; a
step listed by name in `signoff/pending` runs and counts as open. It needs the machine's installed tools: the
sign-off command `signoff`, OpenROAD, Yosys, Verilator, KLayout with its
Python module, and the synthesis, layout, simulation and equivalence tools
listed with their versions in `tools/README.rst`. The block is signed off only
when `signoff run signoff/dpc.toml` prints SIGNOFF PASS.

| command | what it does |
|---|---|
| `make ci` | function sign-off checks (lock, design, bench, coverage, mutants), synthesis, flow through placement with its checks, equivalence of the placed netlist, early sign-off, floorplan, strap and Vt checks, the four-state reset check and the scan flush |
| `make place` | synthesis to placed and repaired database in `build/dpc/` |
| `make signoff` | the whole flow to GDS and the full sign-off run with our own checks |
| `make views` | hand-off views in `build/views/`, with their checks and the model comparison (after `make signoff`) |
| `make exceptions` | endpoints under each timing exception, by mode |
| `make model` | the Murphi protocol models (outside CI) |

`build/` holds every result and can be removed at any time. The block is
flat, so it needs no flat timing across a hierarchy.

Our own checks beside the sign-off command: the scan flush through every
chain (`make scan-flush`), the four-state reset check (`make xcheck`), clock
insertion and skew (`make check-clock-routed`), the floorplan and scan
targets (`make check-floorplan`), the strap share (`make check-straps`), the
Vt share (`make check-vt`), the seven-layer checks (`make tech-check`), the
timing exceptions (`make exceptions`), the equivalence chain (`make
equivalence`) and the checks of the hand-off views (`make views`). Each has
been seen to fail on a bad input.

## Documents

- `doc/plan.rst`: the design plan and specification of the inside.
- `doc/interface.rst`: ports, descriptors, registers, behaviour and resets.
- `doc/integration.rst`: notes for the chip integrator.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
