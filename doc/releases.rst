Earlier releases
================

The figures of releases 1.0 to 1.4 against their targets, moved here from the README, which keeps the
current releases. Each column names the run that gave its figures; where a cell names another run, the
figure comes from that run. Figures of release 1.0 come from run 008 (commit df7296a), which run 009
matched exactly. Those of 1.1 come from run 012 in the work tree (flow of commit 4d10093, record
committed in 74a5c93), repeated by run 013 from a clean checkout of 74a5c93. Those of 1.2 come from run
017 (flow of 801bafb, record in 80b9397), those of 1.3 from run 020 (flow of f813093, record in d74711d)
and those of 1.4 from run 023 (flow of 469f36e, record in 21c5a0c), each in the work tree.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.0 (runs/008)
     - 1.1 (runs/012)
     - 1.2 (runs/017)
     - 1.3 (runs/020)
     - 1.4 (runs/023)
   * - core clock at SS, 5% OCV, 30 ps setup uncertainty
     - setup slack >= 0; 1.2: at least +20 ps kept; 1.3 to 1.4.1: at 1.000 ns; 1.4: at least +10 ps
     - +56.7 ps at SS (+230 TT, +305 FF), TNS 0
     - +49.0 ps at SS (+231 TT, +305 FF), TNS 0
     - +42.3 ps at SS (+209 TT, +298 FF), TNS 0
     - 1.000 ns: +12.0 ps at SS (+149 TT, +192 FF), TNS 0
     - 1.000 ns: +11.7 ps at SS (+138 TT, +176 FF), TNS 0; at least +10 ps kept for metal-only changes
   * - hold at every corner, 8 ps uncertainty
     - hold slack >= 0
     - +7.5 ps at FF, +11.9 TT, +18.2 SS
     - +4.3 ps at FF, +8.1 TT, +11.1 SS
     - +7.6 ps at FF, +15.2 TT, +22.5 SS
     - +5.9 ps at FF, +13.8 TT, +24.9 SS
     - +7.1 ps at FF, +15.4 TT, +27.1 SS
   * - minimum period of ``clk`` in the SS model of the views
     - 1.3 to 1.4.1: at most 1,000 ps; no other release above its period
     - 1054.9 ps (runs/021)
     - 1062.6 ps (runs/021)
     - 1069.8 ps from sign-off's parasitics (runs/019; 1117.7 ps from the second extraction of run 017)
     - 979.4 ps
     - 978.8 ps
   * - clock insertion delay on ``clk``
     - at most 350 ps
     - 229.9 to 289.9 ps at SS
     - 230.7 to 291.1 ps at SS, tree unchanged (frozen check)
     - 229.6 to 288.9 ps at SS, new tree with leaves of up to 64 registers
     - 234.6 to 280.0 ps at SS
     - 241.5 to 287.5 ps at SS, spare flops on the tree
   * - clock skew on ``clk``
     - at most 80 ps
     - 60.0 ps at SS, 44.7 ps at FF
     - 60.4 ps at SS, 45.1 ps at FF
     - 59.3 ps at SS, 41.6 ps at FF
     - 45.4 ps at SS, 37.2 ps at FF
     - 46.0 ps at SS, 41.1 ps at FF
   * - port budgets, driver, load, derates
     - as specified
     - sdc, constrained, exceptions and clocks checks pass
     - the same checks pass
     - the same checks pass; timing at the pins changed (``doc/integration.rst``)
     - the same checks pass at 1.000 ns, budgets unchanged in absolute time (``doc/integration.rst``)
     - the same checks pass at 1.000 ns; the pins unchanged against 1.3 (``doc/integration.rst``)
   * - timing exceptions in mode func
     - none over a timed functional path
     - 83 excepted endpoints, all at the synchronizers, crossings and scan ports (``make exceptions``, runs/007)
     - constraints unchanged; 20,424 excepted endpoints in sign-off, as in 1.0
     - constraints unchanged; 20,396 excepted endpoints in sign-off
     - the same constraints at 1000 ps; 20,382 excepted endpoints in sign-off
     - the constraints of 1.3; 20,382 excepted endpoints in sign-off
   * - outline and pins
     - die at most 25,400 um²; 1.2 to 1.4: pins, pin order and outline of the release before; 1.4.1: also base layers and clock tree
     - 130.464 x 194.400 um, 25,362 um²
     - unchanged (frozen check)
     - unchanged (frozen check against the final layout of 1.1)
     - unchanged (frozen check against the final layout of 1.2)
     - unchanged (frozen check against the final layout of 1.3)
   * - layers
     - M1 to M7 only, nothing above M7 in the GDS
     - technology and GDS checks pass; LVS passes (metal and vias traced to the cells' pins: the kit has no LVS deck)
     - LVS passes
     - technology and GDS checks pass; LVS passes (metal and vias traced to the cells' pins: the kit has no LVS deck)
     - technology and GDS checks pass; LVS passes
     - technology and GDS checks pass; LVS passes
   * - grid straps
     - at most 30% of M6 and M7 tracks
     - M6 29.7%, M7 29.9% (M3 10.4%, M4 29.6%)
     - grid unchanged
     - same grid script, strap check passes
     - same grid script, strap check passes
     - grid of 1.3 (same placed database)
   * - Vt mix
     - SLVT at most 32% of cells
     - 1.6% SLVT
     - 1.6% SLVT
     - 1.1% SLVT
     - 3.0% SLVT
     - 2.9% SLVT
   * - static IR drop per rail, fed at the edges
     - at most 3%
     - 2.06% VDD, 1.98% VSS (estimate)
     - 2.06% VDD, 1.98% VSS (estimate)
     - 1.96% VDD, 1.95% VSS (estimate)
     - 2.20% VDD, 2.09% VSS (estimate)
     - 2.10% VDD, 2.12% VSS (estimate)
   * - DRC
     - no marker
     - 0 markers in the checked windows
     - 0 markers in the checked windows
     - 0 markers in the checked windows
     - 0 markers in the checked windows
     - 0 markers in the checked windows
   * - equivalence, own step
     - proved
     - RTL = synthesis = placed netlist, 33 s
     - patched RTL = its synthesis = ECO netlist (runs/012, runs/013)
     - RTL of 1.1 = its synthesis = final netlist of 1.2, with ``scan_en`` at 0 and ``scan_out`` left out, 42 s
     - RTL of 1.1 = its synthesis at 1000 ps = final netlist of 1.3, 41 s
     - RTL of 1.1 = its synthesis at 1000 ps = final netlist of 1.4 without its free spares
   * - ECO size
     - at most 160 cells added, 1,200 nets rerouted (``doc/plan.rst``); 1.4.1: no cell changed, at most 100 nets rerouted
     - n/a
     - 61 cells added, 53 removed, 0 moved, 788 nets rerouted
     - n/a (new layout)
     - n/a (new layout)
     - n/a (new layout)
   * - placed standard cells
     - 1.2: at most 77,000; 1.3 to 1.4.1: at most 80,000 (``doc/plan.rst``)
     - 80,987
     - 80,995
     - 76,712
     - 75,780
     - 78,467, spares included
   * - cell area
     - 1.2: at most 10,300 um²; 1.3 to 1.4.1: at most 10,800 um²
     - 10,631 um²
     - 10,631.7 um²
     - 10,151.8 um²
     - 10,149.9 um²
     - 10,389.5 um², spares included
   * - power, workload window
     - 1.2: at most 66.0 mW; 1.3 to 1.4.1: at most 74.0 mW at 1.0 GHz
     - 67.4 mW
     - 67.43 mW
     - 65.90 mW (estimate: SRAM power as the specification states it)
     - 71.61 mW at 1.0 GHz (estimate)
     - 71.61 mW at 1.0 GHz (estimate)
   * - request and release rate per station
     - 100%
     - 100% and 100%
     - 100% and 100%
     - 100% and 100%
     - 100% and 100% at 1.000 ns
     - 100% and 100% at 1.000 ns
   * - block of a triggered port
     - within 4 cycles
     - 2 cycles (bench ``test=contain``)
     - 2 cycles from the pin, 1 cycle from the ``TRIGGER`` write (bench ``test=ring,trigger``)
     - as 1.1 (same RTL and locked bench)
     - as 1.1, bench at 1.000 ns
     - as 1.3
   * - propagation
     - one cycle per step
     - one cycle per step over a 15-step chain
     - also from a ``TRIGGER`` write, over an 8-step chain
     - as 1.1
     - as 1.1, bench at 1.000 ns
     - as 1.3
   * - full purge pass
     - 256 cycles
     - 256 cycles
     - 256 cycles
     - 256 cycles
     - 256 cycles
     - 256 cycles
   * - size
     - about 50,000 placed instances in the first plan; corrected estimate at 40 entries about 70,000 synthesized and 81,000 placed
     - 69,532 synthesized, 80,987 placed: meets the corrected estimate, misses the first plan by 62%
     - 69,438 synthesized (the patched RTL), 80,995 placed
     - 69,438 synthesized, 76,712 placed: misses the first plan by 53%
     - 68,539 synthesized, 75,780 placed
     - 68,539 synthesized, 78,467 placed with 2,065 spare cells and ties
   * - coverage
     - 90% of lines and branches
     - 99.26% lines, 98.9% branches
     - 99.26% lines, 98.9% branches
     - 99.26% lines, 98.9% branches
     - 99.26% lines, 98.9% branches
     - 99.26% lines, 98.9% branches
   * - mutants
     - 85% of all, 70% of control
     - 28 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - four-state reset check, routed netlist
     - no control output unknown after reset
     - fails: ``cpl_valid`` unknown from cycle 382 (open, since the RTL of 1.0 is frozen; runs/011, runs/013)
     - passes: no control output unknown in 627 cycles (runs/012, runs/013)
     - passes: no control output unknown in 627 cycles
     - passes
     - passes
   * - scan
     - every chain flushes
     - 8 chains
     - the chains of 1.0
     - 8 chains, stitched along the clock leaves, balanced (1,461 or 1,462 registers on clk)
     - 8 chains, stitched along the clock leaves
     - 8 chains with the 118 spare flops, stitched along the clock leaves, balanced (1,477 or 1,478 registers on clk)
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks; from a clean checkout 29 checks, also with ``--release``
     - SIGNOFF PASS, 29 checks (runs/012), and from the same clean ``make signoff`` that passed 1.0 again (runs/013); 30 checks with ``--release`` on the layout of run 012
     - SIGNOFF PASS, 29 checks (runs/017), and from one clean ``make signoff`` with ``--release``, beside 1.0 and 1.1 (runs/018)
     - SIGNOFF PASS, 29 checks (runs/020), and from one clean ``make signoff`` with ``--release``, beside 1.0, 1.1 and 1.2 (runs/021)
     - SIGNOFF PASS, 29 checks (runs/023), and from one clean ``make signoff`` with ``--release``, beside 1.0, 1.1 and 1.4.1 (runs/025)
