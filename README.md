# Puyo-DPC

Puyo-DPC is the downstream port containment and recovery unit of a 16-port
PCIe Gen6 switch. It records every peer-routed request from the four port
stations in a per-destination scoreboard, logs and counts the posted writes
in flight between each source and destination, and turns a port's
containment trigger into block vectors, Unsupported Request completions for
stranded reads and purges of stranded writes. Software recovers a contained
port over a register ring. The block is closed flat in ASAP7 on a
seven-metal stack (M1 to M7) at 900 MHz, with twelve SRAM macros.

![layout](doc/dpc.png)

**Status: not signed off.** The open items are listed in `signoff/pending`
and marked open in the table below. The figures come from the commits of
the runs named, recorded in `runs/`.

RTL freeze: the RTL of commit e2cea79 is frozen. Later RTL changes need a
reason from a report, a review or a failing test, and coverage is part of
`make ci` from this freeze on.

## Targets and results

Each figure names the run that gave it; `runs/` has the records.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps setup uncertainty | setup slack >= 0 | +61.8 ps at SS, TNS 0 | runs/006 |
| hold at FF (and SS), 8 ps uncertainty | hold slack >= 0 | +18.0 ps at FF, +40.3 ps at SS | runs/006 |
| clock insertion delay on `clk` | at most 350 ps | 268.6 to 312.8 ps at SS | runs/006 |
| clock skew on `clk` | at most 80 ps | 44.1 ps at SS | runs/006 |
| port budgets, driver, load, derates | as specified | sdc, constrained, exceptions and clocks checks pass | runs/006 |
| floorplan | 3:2 at 52% starting utilization | 126.1 x 190.1 um core at 51.9%, `make check-floorplan` passes | runs/006 |
| layers | M1 to M7 only, nothing above M7 in the GDS | technology and GDS check pass; LVS passes | runs/006 |
| grid straps | at most 30% of M6 and M7 tracks | M6 29.7%, M7 29.9% | runs/006 |
| Vt mix | SLVT at most 32% of cells | 1.8% SLVT | runs/005 |
| static IR drop per rail, fed at the edges | at most 3% | 3.69% VDD, 3.61% VSS (open) | runs/006 |
| request and release rate per station | 100% | 100% and 100% | bench `test=workload`, runs/004 |
| block of a triggered port | within 4 cycles | 2 cycles | bench `test=contain` |
| propagation | one cycle per step | one cycle per step over a 15-step chain | bench `test=contain` |
| full purge pass | 256 cycles | 256 cycles | bench `test=purge` |
| size | about 50,000 instances | 68,360 cells synthesized, 87,896 placed, at 40 entries (open) | runs/002 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | runs/004 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL before the pending list: 25 checks pass, crossings, ir and drc fail (open) | runs/006 |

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
| `make views` | hand-off views in `build/views/` |
| `make model` | the Murphi protocol models (outside CI) |

`build/` holds every result and can be removed at any time. The block is
flat, so it needs no flat timing across a hierarchy.

Our own checks beside the sign-off command: the scan flush through every
chain (`make scan-flush`), the four-state reset check (`make xcheck`), clock
insertion and skew (`make check-clock-routed`), the floorplan and scan
targets (`make check-floorplan`), the strap share (`make check-straps`), the
Vt share (`make check-vt`) and the seven-layer checks (`make tech-check`).
Each has been seen to fail on a bad input.

## Documents

- `doc/plan.rst`: the design plan and specification of the inside.
- `doc/interface.rst`: ports, descriptors, registers, behaviour and resets.
- `doc/integration.rst`: notes for the chip integrator.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
