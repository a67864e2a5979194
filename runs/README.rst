Runs
====

Each row is one run of the flow from a clean synthesis, in order. Timing is at
SS for setup and FF for hold, with 5% OCV and the specification's
uncertainty, from the flow's own report of the last stage reached (ideal
clocks at placement, the tree and extracted wires at GDS). Overflow is of the
trial or real global route, in gcell edges over the reserve. DRC is the
detailed router's count. Area is the standard-cell area of the synthesized
netlist. The records beside
this file explain the runs that decided something.

=== ========================================= ========= ========== ========== ========== ======== ===== ==========
Run What changed                              Stage     Setup WNS  Setup TNS  Hold WNS   Overflow DRC   Area (um2)
=== ========================================= ========= ========== ========== ========== ======== ===== ==========
1   First synthesis, C = 4 (3 to 6 swept)     synthesis n/a        n/a        n/a        n/a      n/a   5,147
2   C = 6, as first written                   placement -24.5 ps   -138.9 ps  -10.8 ps   1        n/a
3   New word registered in the smoother       placement -23.9 ps   -65.3 ps   -10.9 ps
4   Port count copied for each lane           placement +28.1 ps   0          -10.4 ps
5   Smoother word flags reset                 placement -40.4 ps   -95.9 ps   -11.5 ps
6   Port select in a stage of its own         placement -16.8 ps   -31.0 ps   -9.8 ps
7   Smoother shift in a state of its own      placement +16.1 ps   0          -10.5 ps   1        n/a   6,254
8   Clock trees, routing, ECO, fill, GDS      GDS       +9.2 ps    0          +5.7 ps    0        0     6,254
9   Macro supply stacks of four columns       GDS       +15.8 ps   0          +5.5 ps    1        0     6,254
10  Hold margin 20 ps, not kept               GDS       +2.1 ps    0          +12.3 ps   1        0     6,254
11  Constraints read after the parasitics     GDS       +17.6 ps   0          +6.5 ps    0        0     6,254
12  Hold margin at the west inputs, not kept  GDS       +12.1 ps   0          +3.6 ps    1        0     6,254
13  Release 1.0, from a clean clone           GDS       +17.6 ps   0          +6.5 ps    0        0     6,254
=== ========================================= ========= ========== ========== ========== ======== ===== ==========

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

``signoff.csv`` holds the main figures of the whole sign-off of run 11. It
is written by ``signoff run signoff/chest.toml --record``, and each later
sign-off compares its figures with it. ``layout.png`` is the final layout of
run 11, drawn by ``flow/image.py``.
