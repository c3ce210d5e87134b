023: release 1.4 signed off
===========================

Release 1.4 is 1.3 laid out again with spare cells (``doc/plan.rst``,
Release 1.4). From the flow of commit 469f36e in the work tree: the spares
stage on the placed database of 1.3, the later stages of 1.3 in
``build/dpc_base`` with a recovery margin of 25 ps, then ``signoff run
signoff/dpc_base.toml -j 4 --record``. It met every target in this first
layout with the spare flops stitched in the spares stage; run 022 was the
trial before it.

Spares
------

``flow/spares.tcl`` placed 59 islands by its greedy cover (every bin of
logic within 17 um at placement), 1,829 spare cells and 236 ties, and
stitched the 118 spare flops into the chains of ``clk``, which then held
1,477 or 1,478 registers. Legalization moved cells by 5.4 um at most.
``make base-check-spares`` on the final layout::

  SPARE islands 59 of 31 cells: 2 AOI21x1, 1 AOI22x1, 2 BUFx4, 8 INVx2, 6 NAND2x1, 6 NOR2x1, 2 OAI21x1,
        1 OAI22x1, 2 SDFHx1, 1 XOR2x1
  SPARE reach: farthest of 76402 cells 16.0 um from an island (_077973_), at most 20; 2 islands (58 gates)
        within 27.7 um, 4 islands (116 gates) within 43.1 um, 6 islands (174 gates) within 53.5 um of every cell
  SPARE gates in use: 0

Flow
----

Setup and hold at SS and FF as each stage reports them (ps)::

  stage                           1.3 SS setup  1.4 SS setup  1.4 FF hold
  tree, repaired (7_cts)          +34.2         +26.2         +5.3
  global route, repaired          -0.2          +7.1          +6.1
  sign-off slack run, 10_fill     +13.7         +13.9         +5.7
  final, sign-off                 +12.0 (020)   +11.7         +7.1

The final stage found no setup beyond its 25 ps margin to recover on the
critical paths, needed no hold repair and routed 8,726 touched nets with no
violation left.

Sign-off
--------

SIGNOFF PASS, 29 checks, goals 8 of 8 (``build/signoff/base_full``)::

  figure                        1.3 (run 020)     1.4 (run 023)    target for 1.4
  period_ns of clk              1.000             1.000            at most 1.000
  setup slack, SS func          +12.0 ps          +11.7 ps         at least +10 ps
  setup slack, TT / FF          +148.7 / +192.4   +138.0 / +176.2
  hold slack, FF / TT / SS      +5.9 / +13.8 / +24.9  +7.1 / +15.4 / +27.1   at least 0
  power_mw (TT, workload)       71.61             71.61            at most 74.0
  placed cells                  75,780            78,467           at most 80,000
  cell_area_um2                 10,149.9          10,389.5         at most 10,800
  IR drop VDD / VSS             2.20 / 2.09%      2.10 / 2.12%     at most 3%
  mutants, all / control        28/30, 17/20      28/30, 17/20

The worst setup end is again a port path, ``st2_req_desc[7]`` to
``g_station[2].u_station.req_refuse[1]``, and the worst hold end a ring
input, ``ring_in_frame[33]`` to ``u_ring.cross_addr[1]`` at FF. The layout
holds 2,687 more cells and 239.6 um² more than 1.3, of which the spares
and their ties are 2,065 cells. Power equals that of 1.3 to within
0.01 mW. Sign-off gives 6.96 mW of clock power here against 7.39 mW in
the trial of run 022, whose tree differed, and the spare gates do not
switch.

Own checks on the final layout, all passed: ``base-check-clock``
(insertion 241.5 to 287.5 ps, skew 46.0 ps at SS), ``base-check-vt``
(SLVT 2.9%), ``base-check-floorplan-tree``, ``base-tech-check``,
``base-scan-flush`` (8 chains, 1,734 shift cycles), ``base-xcheck``,
``equivalence-base`` (RTL = synthesis of 1.3 = final netlist of 1.4 without
its free spares, strict), ``base-check-spares`` and its self-test.
``make check-frozen-layouts`` matched the final DEFs of 1.0, 1.1, 1.2 and
1.3 to ``runs/frozen-layouts.sha256``.

Mutants
-------

The mutants give 28 of 30, as for 1.3 (run 020) and against 27 of 30 for
1.2 (run 017) on the same RTL and locked bench. The three runs drew the
same 30 mutants and ran the bench with the same seeds. Mutant 30, bit 49 of
the pending-write fold (source 3 to destination 1), survived at 1.111 ns
and is caught at 1.000 ns by ``test=random,seed=2``. ``ring_clk`` stays at
10 ns while ``clk`` shortens, so the ring's events fall on other core
cycles in the random runs, and that run happens to write the fold's bit.
It is caught by chance, so survivor 30 stays listed as a weakness of the
locked bench.

Views
-----

``make views-base`` wrote the views from this run's parasitics; the model
comparison passed. Against 1.3 (``make views-base-compare``) the same 746
pins and 1,430 arcs stand, and the SS model's minimum period of ``clk`` is
978.8 ps (1.3: 979.4 ps). ``doc/integration.rst`` gives the changes at the
pins.

Not run here: the clean checkout, which run 025 covers.
