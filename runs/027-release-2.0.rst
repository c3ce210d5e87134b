027: release 2.0, first routed layout and sign-off
==================================================

The layout of 2.0 in the work tree (commits up to 1167faf), after the
review of its plan and bench (``doc/design_review.rst``, R20-1 to R20-15):
the placement of run 026 with the pins scaled about the core, the tree with
the new tap balancing, routing, fill, the final stage on sign-off's
parasitics, and ``signoff run signoff/dpc64.toml -j 4 --record``
(55 minutes, 4 threads). The layout stages took about 8 minutes at
8 threads, besides the slack run of sign-off on the filled database.

Final stage, two attempts
-------------------------

The first final stage (recovery beyond 25 ps, as 1.4) ended at +8.7 ps of
setup at SS in sign-off's slack run, under the 10 ps that 2.0 keeps for
metal-only changes; the filled database had +10.8 ps. Every end under
+15 ps was a station input port::

  0.0087 st1_rel_valid   g_station[1].u_station.rel_slot[0][4]
  0.0096 st3_req_desc[6] g_station[3].u_station.req_refuse[1]
  0.0103 st2_req_desc[2] g_station[2].u_station.req_refuse[1]

The layout tool read the same path at +26.5 ps on the same parasitics.
The port budgets count from the register nearest the mean clock arrival;
with both corners loaded the flow took ``g_bank[1].u_bank.rdata[38]``
(294.3 ps at SS), and sign-off, one corner at a time,
``u_regs.refused_count[2][14]`` (311.0 ps), so the flow read every input
budget 16.7 ps early (1.4: about 9 ps). The final stage of 2.0 now
repairs setup to 30 ps on its own reading (``FINAL_SETUP_MARGIN``) and
recovers power beyond 35 ps. The final layouts of 1.2, 1.3 and 1.4, which
leave the margin unset, rebuilt to the same DEFs.

=================================== ============= ============= ==================
figure                              first final   second final  target
=================================== ============= ============= ==================
setup at SS, sign-off               +8.7 ps       +21.0 ps      at least +10 ps
hold at FF, sign-off                +6.7 ps       +6.7 ps       at least 0
layout tool, setup at SS after      +25.3 ps      +33.2 ps
recovery
=================================== ============= ============= ==================

Sign-off
--------

SIGNOFF PASS, 28 checks, with frozen, antenna, rebuilt, levels, faults and
record not applicable (the record was written, not compared)::

  SIGNOFF PASS dpc64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ================== ===================================
figure                              2.0                target
=================================== ================== ===================================
setup at SS (TT, FF)                +21.0 ps (+146.3,  at least +10 ps
                                    +190.2)
hold at FF (TT, SS)                 +6.7 ps (+14.6,    at least 0
                                    +27.5)
die area                            28,278.2 um²       at most 29,300 and 28,278 (plan)
placed standard cells               94,297             at most 94,500 (plan), 96,000
cell area                           12,225.8 um²       at most 12,400 (plan), 12,500
power, workload at 1.0 GHz          75.00 mW           at most 80.0 (plan estimate 75.4 to 76.7)
SLVT share                          4.3%               at most 32%
clock insertion and skew at SS      266.0 to 315.7 ps, at most 350 ps and 80 ps
                                    49.7 ps
IR drop, VDD and VSS                2.20%, 2.19%       at most 3% (plan estimate 2.3 to 2.4%)
DRC                                 0 in 59 of 294     no marker
                                    windows
request and release rate            100%, 100%         100%
coverage, lines and branches        99.26%, 98.94%     90%
mutants, all and control            28 of 30, 18 of 20 85%, 70%
=================================== ================== ===================================

The power is 44.70 mW of macros and 30.29 mW of standard cells, 1.12
times the cells' 26.93 mW in 1.4. Clock insertion and skew come from
``make dpc64-check-clock`` on sign-off's parasitics (41.3 ps of skew at FF);
the rest from the report.

Own checks on the final layout, all passed: ``dpc64-check-vt``,
``dpc64-tech-check``, ``dpc64-scan-flush`` (8 chains),
``dpc64-xcheck``, ``equivalence-dpc64`` (RTL of 2.0 = its synthesis =
final netlist without its free spares, 53 s), ``dpc64-check-spares``
(68 islands, no spare in use, every cell within 16.6 um),
``dpc64-check-outline``, ``dpc64-check-pins`` (746 pins against the final
layout of 1.4.1, same edges, order, layers and shapes),
``dpc64-check-floorplan-tree``, ``dpc64-check-clock``,
``dpc64-deep-paths``, ``dpc64-late-xbar`` (2.0 and 1.4.1 pass, 1.4 at
``DRAIN_CYCLES`` 16 fails with 10 reads forwarded at or after their UR
completion) and its self-test.

The router left 0 violations, with 12 more among cells or supplies that
it does not count (the first a short on M5). Sign-off's LVS passed and
its DRC found nothing in the windows it ran. The 12 were not located: a
DRC listing of the whole die in OpenROAD grew past 25 GB and was stopped.

Not run here: the clean checkout. Run 028 repeated this sign-off with
``--release``.
