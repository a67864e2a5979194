Compact outline: floorplan trials
=================================

Runs 14 to 16 of the runs table. Each trial took the synthesized netlist of
release 1.0 (``build/synth/chest.v``, unchanged) through the floorplan,
placement, the clock tree and global routing of the layout flow at its pinned
thread count, in a build folder of its own (``make global-route
OUTLINE=NAME``). The aim, from the plan's section "Compact outline" and
finding 13 of the design review: at most two gcell edges over the router's
10% reserve, and placed setup at SS within 40 ps of zero with scan, clock
gates, 5% OCV and the 25 ps uncertainty in.

The die is the same in every trial. The floorplan script keeps the wide die's
height, which the west column of macros sets (221.40 um of core), and takes
the widest core whose die stays within the specification's 52,600 um2:
4,074 sites, a 219.996 um core and a 228.636 x 230.040 um die (52,595.4 um2,
aspect 0.994). Cells and macros cover 65.1% of the core, against 53.6% in
the wide die.

Trials
------

======= ============================================ ============ ============ ============ ============= =========
Trial   Arrangement                                  Placed setup Overflow     Setup at     M6 tracks     Kept
                                                     (ideal)      (reserve)    global route over column
======= ============================================ ============ ============ ============ ============= =========
A (14)  Both rows from the west end, 20 um channels, +5.9 ps      0 (13.5%)    +9.1 ps      1,042         yes
        residual pair at the west end, 40.4 um
        east strip (the plan's drawing)
B (15)  As A with the west channels (A0/A1, R0/R1,   -3.7 ps      0 (14.0%)    +8.8 ps      1,204         no
        S0/S1) widened to 40 um, 20.4 um east strip
C (16)  As A with the residual pair moved east so    -176.2 ps    0 (13.6%)    +12.3 ps     1,136         no
        its channel lines up with the A2/A3 and
        S2/S3 channels, the west channels open into
        the band
======= ============================================ ============ ============ ============ ============= =========

Placed setup is the flow's report after placement with ideal clocks.
Overflow is of the global route after the clock tree, with 10% of each of M2
to M7 kept back, and the share of the tracks that it used. Setup at global
route is before that stage's repairs. The last column counts the M6 guides
that cross the vertical line through the macro column east of the west
channel (x = 74.2 um in A and C, 94.2 um in B), out of 3,234 M6 tracks after
the reserve; ``make congestion-map`` counted them.

What decided it
---------------

Finding 13 expected 2,200 to 2,350 nets to leave the closed west channel
eastward over A1, R1 and S1 on M6, about 3,300 if lanes 0 and 1 were drawn in
the east. The trial global route of A shows 1,042. The timing-driven placer
kept much of the west channel's traffic local. ``scripts/unit_regions.py``
sorted A's placed registers by region (only cells that keep their unit's
name, 3,300 of the 7,300 um2 of placed cells; the combinational cells have
numbered names):

- interpolator lanes 0 and 1: 62% and 58% of their area in the west channel,
  beside A0 and A1, the rest in the A2/A3 channel, the east strip and the band;
  lanes 2 and 3 in the east channels (54% and 27%) and the east strip;
- anchor store and residual buffer: 85% in the west channel;
- covariance lanes: 64% in the band east of R1, the rest in the east channel
  and the east strip;
- smoother: none in the west channel; 44% in the A2/A3 and S2/S3 channels and
  54% in the east strip, so the S0/S1 read data crosses S1 on M6;
- both output stages: all in the east strip.

The fullest tiles are M6 over R0 at 93% to 96% of the tracks after the
reserve, where the residual inputs from the west pins cross R0 to its
channel; no layer has a tile over its tracks (``compact/trial_a_congestion.png``,
the fullest layer of each 5 um tile, white empty, yellow half, red full; the
map counts demand and leaves out macro obstructions and supply wires, so the
router's own overflow is the figure that decides).

- A was kept. It met both aims with the best figures: no overflow, +5.9 ps
  placed and +9.1 ps at global route, the least wire (608,077 um) and the
  fewest M6 tracks over the macro column.
- B gave the west channel 20 um more. Its extra room took more logic into the
  west channel, which then sent more wires over the macro column (1,204), and
  placed setup fell to -3.7 ps (the shorter east strip moved the output stage
  away from the east pins). It is within the aims but worse than A on every
  figure, so it was not kept.
- C opened the west channels into the band, but put the residual pair in the
  middle of it. The band's logic then had only the east strip left, and the
  placer crowded the covariance lanes, the interpolator lanes, the matrix
  pipeline and both output stages there (``compact/trial_c_placement.png``).
  Half of the 128 matrix output data registers ended over 40 um from the
  east edge, the farthest at x = 88.5 um, 140 um from their pins, and placed
  setup was -176.2 ps (TNS -1,928 ps) on m_matrix_tdata. The tree stage's
  repair brought it back to +12.3 ps before the global route, but the
  arrangement misses the placed-setup aim by 136 ps, so it was not kept.

The compact outline's setup (``flow/outlines/compact.tcl``) is arrangement A.
B and C stay buildable as ``flow/outlines/compact_trial_b.tcl`` and
``compact_trial_c.tcl``. Their grids are the wide die's, as in these trials.

The first compact layout
------------------------

Arrangement A, on the wide die's grid, was taken on through detailed routing,
the ECO stage and the GDS (``make finish OUTLINE=compact``): setup +14.2 ps
at SS, hold +5.3 ps at FF (the flow's extraction), no routing violation, and
nothing for the ECO stage to repair. Its drop map is the subject of
``07_compact_grid.rst``.
