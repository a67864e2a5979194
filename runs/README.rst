Runs
====

Each row is one run of the flow, in order. Outline is the wide die of
release 1.0, the compact one, or the low-power spin (spin) in the compact die. Runs of the wide outline start from a clean
synthesis; runs of the compact outline start from release 1.0's synthesized
netlist, unchanged; runs of the spin start from its own synthesis of
interface version 2. Timing is at SS for setup and FF for hold, with 5% OCV
and the specification's uncertainty, from the flow's own report of the last
stage reached (n/r where the record kept no flow figure: runs 40 to 46
were judged on sign-off's figures and the arrival check, which their record
gives; ideal clocks at placement, the tree and the routes' estimates
at global route, the tree and extracted wires at GDS). Overflow is of the
trial or real global route, in gcell edges over the reserve; stage "fix"
is the metal-only fix on a routed base, whose route is incremental. DRC is the
detailed router's count. Area is the standard-cell area of the synthesized
netlist. The records beside this file explain the runs that decided
something.

=== ======= ========================================= ========= ========== ========== ========== ======== ===== ==========
Run Outline What changed                              Stage     Setup WNS  Setup TNS  Hold WNS   Overflow DRC   Area (um2)
=== ======= ========================================= ========= ========== ========== ========== ======== ===== ==========
1   wide    First synthesis, C = 4 (3 to 6 swept)     synthesis n/a        n/a        n/a        n/a      n/a   5,147
2   wide    C = 6, as first written                   placement -24.5 ps   -138.9 ps  -10.8 ps   1        n/a
3   wide    New word registered in the smoother       placement -23.9 ps   -65.3 ps   -10.9 ps
4   wide    Port count copied for each lane           placement +28.1 ps   0          -10.4 ps
5   wide    Smoother word flags reset                 placement -40.4 ps   -95.9 ps   -11.5 ps
6   wide    Port select in a stage of its own         placement -16.8 ps   -31.0 ps   -9.8 ps
7   wide    Smoother shift in a state of its own      placement +16.1 ps   0          -10.5 ps   1        n/a   6,254
8   wide    Clock trees, routing, ECO, fill, GDS      GDS       +9.2 ps    0          +5.7 ps    0        0     6,254
9   wide    Macro supply stacks of four columns       GDS       +15.8 ps   0          +5.5 ps    1        0     6,254
10  wide    Hold margin 20 ps, not kept               GDS       +2.1 ps    0          +12.3 ps   1        0     6,254
11  wide    Constraints read after the parasitics     GDS       +17.6 ps   0          +6.5 ps    0        0     6,254
12  wide    Hold margin at the west inputs, not kept  GDS       +12.1 ps   0          +3.6 ps    1        0     6,254
13  wide    Release 1.0, from a clean clone           GDS       +17.6 ps   0          +6.5 ps    0        0     6,254
14  compact Trial A, the plan's rows as drawn         gl. route +15.3 ps   0          +9.9 ps    0        n/a   6,254
15  compact Trial B, west channel 40 um, not kept     gl. route +14.5 ps   0          +10.0 ps   0        n/a   6,254
16  compact Trial C, residual pair east, not kept     gl. route +15.3 ps   0          +10.0 ps   0        n/a   6,254
17  compact A to GDS on the wide die's grid           GDS       +14.2 ps   0          +5.3 ps    0        0     6,254
18  compact Straps at the row ends, ECO hold aim      GDS       +14.1 ps   0          +10.7 ps   0        0     6,254
19  wide    Release 1.1, from a clean clone           GDS       +17.6 ps   0          +6.5 ps    0        0     6,254
19  compact Release 1.1, from a clean clone           GDS       +14.1 ps   0          +10.7 ps   0        0     6,254
20  wide    Release 1.1 rebuilt, first drop map       GDS       +17.6 ps   0          +6.5 ps    0        0     6,254
21  wide    Spare cells on release 1.1's grid         gl. route +15.7 ps   0          +10.0 ps   3        n/a   6,254
22  compact Spare cells, ECO hold aim 11 ps           GDS       +17.5 ps   0          +11.1 ps   0        0     6,254
23  wide    Row-end straps, spares, ECO hold aim      GDS       +5.2 ps    0          +11.1 ps   0        0     6,254
24  wide    Spares reach each kind, setup floor       gl. route +4.7 ps    0          +10.0 ps   3        n/a   6,254
24  compact Spares reach each kind, setup floor       GDS       +17.5 ps   0          +11.0 ps   0        0     6,254
25  wide    Soft blockage at closed channel ends      gl. route +12.3 ps   0          +10.0 ps   0        n/a   6,254
26  wide    Tie nets renamed, signed off              GDS       +17.1 ps   0          +11.8 ps   0        0     6,254
26  compact Tie nets renamed, signed off              GDS       +17.5 ps   0          +11.0 ps   0        0     6,254
27  wide    Release 1.2, from a clean clone           GDS       +17.1 ps   0          +11.8 ps   0        0     6,254
27  compact Release 1.2, from a clean clone           GDS       +17.5 ps   0          +11.0 ps   0        0     6,254
28  wide    Base rebuilt, equal to 1.2's checksums    GDS       +17.1 ps   0          +11.8 ps   0        0     6,254
28  compact Base rebuilt, equal to 1.2's checksums    GDS       +17.5 ps   0          +11.0 ps   0        0     6,254
29  wide    Register fix, stopped at the first pin     fix       n/a        n/a        n/a        n/a      n/a   6,254
30  wide    Register fix in metal only, signed off     GDS       +17.1 ps   0          +11.8 ps   n/a      0     6,254
30  compact Register fix in metal only, signed off     GDS       +17.5 ps   0          +11.0 ps   n/a      0     6,254
31  wide    Fix routed on M1 to M5, not kept           fix       n/a        n/a        n/a        n/a      n/a   6,254
32  wide    Release 1.3, from a clean clone           GDS       +17.1 ps   0          +11.8 ps   0        0     6,254
32  compact Release 1.3, from a clean clone           GDS       +17.5 ps   0          +11.0 ps   0        0     6,254
33  spin    329 inferred gates, stock tree buffers    GDS       +11.9 ps   0          +11.9 ps   0        0     6,064
34  spin    Gates ICGx3, large banks split            GDS       +6.6 ps    0          +11.0 ps   0        0     6,064
35  spin    47 gates of 8 to 64 bits, BUFx4f tree     GDS       +25.2 ps   0          +12.6 ps   1        0     6,063
36  spin    Balance to 316.4 ps, stopped              CTS       n/a        n/a        n/a        n/a      n/a   6,063
37  spin    Balance to 318.4 ps, pins moved           GDS       +24.1 ps   0          +11.4 ps   0        0     6,063
38  spin    Pins from release 1.3, sign-off open      GDS       +22.6 ps   0          +11.6 ps   0        0     6,063
39  spin    Release 2.0, from a clean clone           GDS       +22.6 ps   0          +11.6 ps   0        0     6,063
40  spin    SRAM gates hung as 2.0's SRAM buffers     CTS       n/a        n/a        n/a        n/a      n/a   n/r
41  spin    Gate clock pins aimed by trial at SS      GDS       n/r        n/r        n/r        n/r      n/r   n/r
42  spin    Joint SS and FF aim of the gates          GDS       n/r        n/r        n/r        n/r      n/r   n/r
43  spin    Tree choice, aim 315.5 ps                 GDS       n/r        n/r        n/r        n/r      n/r   n/r
44  spin    Gates aimed 4 ps early, second search     GDS       n/r        n/r        n/r        n/r      n/r   n/r
45  spin    Tree choice aware of FF                   GDS       n/r        n/r        n/r        n/r      n/r   n/r
46  spin    Root cell trim on the routed database     GDS       n/r        n/r        n/r        n/r      0     n/r
47  spin    Port nets held to their buffers           GDS       +13.7 ps   0          +11.5 ps   1        0     6,073
48  spin    SRAM gates alone, for the power figure    GDS       +23.4 ps   0          +11.3 ps   1        0     6,027
49  spin    Release 2.1, from a clean clone           GDS       +13.7 ps   0          +11.5 ps   1        0     6,073
50  spin    New layout with the start and status fix  GDS       +17.3 ps   0          +11.5 ps   1        0     6,029
51  spin    Tree no more than 10 ps under its aim     CTS       n/r        n/r        n/r        n/a      n/a   6,029
52  spin    Fix on release 2.1's spares alone         fix       -27.0 ps   -70.7 ps   +11.5 ps   n/a      0     6,073
53  wide    Fix on release 1.3's spares alone         fix       -367.7 ps  -941.1 ps  +11.8 ps   n/a      0     6,254
54  compact Fix on release 1.3's spares alone         fix       -289.8 ps  -800.7 ps  +11.0 ps   n/a      0     6,254
55  spin    Fix as cells beside the registers         GDS       +13.6 ps   0          +11.5 ps   n/a      0     6,073
56  wide    Fix as cells beside the registers         GDS       +17.1 ps   0          +11.8 ps   n/a      0     6,254
57  compact Fix as cells beside the registers         GDS       +9.8 ps    0          +11.0 ps   n/a      0     6,254
58  spin    Both paths parked with flags              GDS       +13.6 ps   0          +11.5 ps   n/a      0     6,073
59  wide    Both paths parked with flags              GDS       +17.1 ps   0          +11.8 ps   n/a      0     6,254
60  compact Both paths parked with flags              GDS       +10.5 ps   0          +11.0 ps   n/a      0     6,254
61  compact Stream inputs buffered, SLVT last cells   GDS       +17.5 ps   0          +11.0 ps   n/a      0     6,254
62  spin    Stream inputs buffered, SLVT last cells   GDS       +13.6 ps   0          +11.5 ps   n/a      0     6,073
63  wide    Stream inputs buffered, SLVT last cells   GDS       +17.1 ps   0          +11.8 ps   n/a      0     6,254
64  compact The same as run 61, for sign-off          GDS       +17.5 ps   0          +11.0 ps   n/a      0     6,254
65  spin    Releases 2.2 and 1.4, from a clean clone  GDS       +13.6 ps   0          +11.5 ps   n/a      0     6,073
66  spin    Busy status fix on release 2.2            GDS       +13.6 ps   0          +11.5 ps   n/a      0     6,073
67  wide    Busy status fix on release 1.4            GDS       +17.0 ps   0          +11.9 ps   n/a      0     6,254
68  compact Busy status fix on release 1.4            GDS       +17.5 ps   0          +11.0 ps   n/a      0     6,254
69  spin    Release 2.3, from a clean clone           GDS       +13.6 ps   0          +11.5 ps   n/a      0     6,073
70  wide    Release 1.5, from the same clone          GDS       +17.0 ps   0          +11.9 ps   n/a      0     6,254
=== ======= ========================================= ========= ========== ========== ========== ======== ===== ==========

Records:

- ``01_first_synthesis.rst``: cell counts for C = 3 to 6 and the choice of C
- ``02_placement_timing.rst``: placement timing and the four RTL cuts
- ``03_first_signoff.rst``: layout to GDS, the whole sign-off of runs 8 and 9,
  the larger hold margin of run 10, and a test of the ECO stage
- ``04_input_hold.rst``: the hold margin at the estimator inputs, the
  constraints read after the parasitics (run 11, signed off), the west-only
  margin of run 12, and the ECO stage's branch on each layout
- ``05_release.rst``: the release run (run 13), its sign-off and release
  verdicts, the worst-slack report of the final database and the own checks
- ``06_compact_floorplan.rst``: the compact outline's die, its three
  floorplan trials (runs 14 to 16) with their congestion maps and
  placements, and the first compact layout (run 17)
- ``07_compact_grid.rst``: the compact grid designed from run 17's drop map,
  and its drop in run 18
- ``08_compact_signoff.rst``: the whole sign-off of run 18 and its own checks
- ``09_release_1_1.rst``: release 1.1 (run 19), both outlines from a clean
  clone, their sign-off and release verdicts, and the failed first attempt
- ``10_respin.rst``: the integration re-spin (runs 20 to 26): the wide
  outline's first and final drop maps and its row-end straps, the spare
  cells and their report, the hold repair on the routed wires and its cost,
  the runs that stopped, and the views check's corners
- ``11_release_1_2.rst``: release 1.2 (run 27), both outlines from a clean
  clone, equal to run 26, their sign-off and release verdicts, and further
  DRC draws
- ``12_register_fix.rst``: the register fix in metal only (runs 28 to 31):
  the base held to release 1.2 by checksums, the gate mapping onto spares,
  the spares used and left, hold on the new paths, the masks changed, the
  frozen check, the whole sign-offs of both fixed layouts and the runs that
  stopped or were not kept
- ``13_release_1_3.rst``: release 1.3 (run 32), both fixed layouts from a
  clean clone, the compact fix's missing sign-off rows found by the first
  part, and the sign-off and release verdicts

- ``14_low_power_spin.rst``: the low-power spin (runs 33 to 38): the
  inferred gates, the gate cells and the tree's arrival, the smaller tree
  buffers, the clock balance, the pins found moved by the frozen check,
  the power by part before and after each lever, and the misses

- ``15_release_2_0.rst``: release 2.0 (run 39), the spin from a clean
  clone, equal to run 38, its sign-off and release verdicts, and the check
  of releases 1.2 and 1.3 on the same clone
- ``16_gated_sram_clocks.rst``: the gated SRAM clocks of release 2.1 (runs
  40 to 48): the gates' hanging and aim, the tree choice, the trim on the
  routed database, run 46's failed sign-off, the port buffer held in run
  47 and its whole sign-off, the SRAM clock pins against release 2.0's,
  the power by part and unit of runs 38, 48 and 47, and the DRC draws
- ``17_release_2_1.rst``: release 2.1 (run 49), the spin from a clean
  clone, equal to run 47, its sign-off and release verdicts, the check of
  releases 1.2 and 1.3 on the same clone, and CI's time
- ``18_start_fix.rst``: the start and status fix (runs 50 to 64): the new
  layout that lost the SRAM clock pins, the ECO on spares, the cells beside
  the registers, the state code that equivalence refused, the buffered
  stream inputs, the whole sign-offs of releases 2.2 and 1.4 and their own
  checks, and the second mutant survivor's proof
- ``19_release_2_2.rst``: releases 2.2 and 1.4 from a clean clone (run 65)
- ``20_busy_fix.rst``: the busy status fix (runs 66 to 70): the bench
  sweep that fails on releases 1.4 and 2.2, the ECO and the reset that the
  patterns could not tell apart, the whole sign-offs of releases 2.3 and
  1.5, release 2.3 and the wide release 1.5 from a clean clone

``signoff.csv`` holds the main figures of the whole sign-off of run 26 in
both outlines: the ``chest`` rows from ``signoff run signoff/chest.toml
--record`` and the ``chest_compact`` rows from ``signoff run
signoff/chest_compact.toml --record``. The ``chest_eco`` rows come from
``signoff run signoff/chest_eco.toml --record`` on run 30, and the
``chest_compact_eco`` rows from ``signoff run signoff/chest_compact_eco.toml
--record`` on the build of run 32's first part, and the ``chest_lp`` rows from
``signoff run signoff/chest_lp.toml --record`` on run 47 (run 38's until
then). Each later sign-off compares its
figures with them. ``layout.png`` and ``layout_compact.png`` are the final
layouts of run 26, drawn by ``flow/image.py``; the release build of run 27
is equal to them, and the fixed layouts of run 30 draw the same pictures
byte for byte, since the picture shows cells and clock wires and the fix
moves neither. ``wide/`` holds the wide
outline's drop maps (run 20 first, run 26 final) and ``compact/`` the
pictures of the compact outline's records. ``layout_lp.png`` is the low-power
spin's final layout of run 47. ``lp/`` holds run 38's congestion map
(``congestion.png``, ``make congestion-map``) and drop maps
(``final_vdd_drop.png``, ``final_vss_drop.png``, ``make drop-map`` on the
whole sign-off's ir check), each drop map with a bar from no drop to 3% of
the supply, and run 47's (``congestion_run47.png``, with a bar from empty
to full tracks, a block for over full and one for macros;
``vdd_drop_run47.png``, ``vss_drop_run47.png``), beside the excerpts of
the sign-offs and own checks of runs 46 and 47, and of runs 50, 62 and 65.
The ``chest_lp_fix``, ``chest_fix`` and ``chest_compact_fix`` rows of
``signoff.csv`` come from the whole sign-offs of runs 62, 63 and 64 with
``--record``, and the ``chest_lp_busy``, ``chest_busy`` and
``chest_compact_busy`` rows from those of runs 66, 67 and 68. Since run 66,
``layout_lp.png``, ``layout.png`` and ``layout_compact.png`` are the final
layouts of runs 66, 67 and 68, which differ from the bases' pictures only by
the fixes' cells. ``lp/`` also holds the excerpts of run 69, and ``wide/`` those of run 70.
