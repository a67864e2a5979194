Tubesnout-CHEST plan
====================

Tubesnout-CHEST is the channel interpolation and covariance unit of a 5G NR
uplink receiver. One instance serves one 80 MHz carrier at 30 kHz spacing
(217 resource blocks, eight receive ports, four layers), and the baseband SoC
holds four instances, one per carrier. It is closed as one flat ASAP7 macro
named ``chest``, at 1228.8 MHz. What is seen at its ports and registers is
specified in the interface document (Tubesnout-CHEST interface). This document
gives the units, memories, clocks, floorplan and budgets, and derives the main
sizes.

Units
-----

Two independent paths run from the west edge to the east edge. The
interpolation path fills the north half of the die and the covariance path the
south half.

================ ===================== ==================================================
Unit             Module                Work
================ ===================== ==================================================
Anchor store     ``anchor_store``      Writes anchor beats into A0 to A3, serves one read
                                       per SRAM per RB during a pass
Interpolator     ``interp``,           Lane l computes layer l of port c in beat c of a
                 4 x ``interp_lane``   subcarrier
Residual buffer  ``resid_buffer``      Ping-pong R0 and R1, one group each
Covariance lanes ``cov_engine``,       Each lane accumulates one of the 36 unique entries
                 C x ``cov_lane``      over a group's residuals
Smoother         ``smoother``          Gathers the results into 256-bit words and does the
                                       read-modify-write on S0 to S3
Stream outputs   ``axis_out`` (x2)     Output register and skid entry at the east edge
Control          ``core_ctrl``         Start handshake and configuration of each path
Registers        ``apb_regs``          K, RB_COUNT, CTRL, STATUS in the APB domain
Wrappers         ``sram_256x256``,     The only modules that name kit cells or macros
                 ``sram_64x256``,
                 ``clock_gate``,
                 ``sync_cell``,
                 ``reset_sync``
================ ===================== ==================================================

Interpolation
~~~~~~~~~~~~~

Anchor beat b of RB r is layer b of the RB, so it is written to SRAM A(b) at
address r, and lane l only reads SRAM l. Each lane keeps the two anchors that it
interpolates between (RBs L and R) in a left and a right hold register, 512
bits a lane. The pair changes once per RB, in the middle of the RB, because
subcarriers 6 to 11 of RB n and 0 to 5 of RB n + 1 use the same two anchors
with the twelve weights (2j + 1) / 24. The left word takes the old right word
and the right word loads straight from the SRAM output. Read data is valid only
in the cycle after a read, so the next RB is read in the cycle before the
change, and the read is repeated with the same address for as long as a stall
delays the change. The hold registers are clock gated and change once every 96
cycles.

A lane is pipelined as select and subtract (17 bits), a two-stage 17 x 10
multiply by the weight, and round, add and saturate. It produces I and Q of one
entry per cycle.

Covariance
~~~~~~~~~~

A pass reads the group's 24 residual words once, in order, and broadcasts each
192-bit word to all lanes. Lane i of pass q owns entry u = qC + i. It selects its
two ports, forms the conjugate product in a two-stage multiplier, and adds it
into 32-bit I and Q accumulators in a loop of one cycle
(``acc <= first ? product : acc + product``). Consecutive residuals update the
same accumulator on back-to-back cycles, so this add and its select can't be
pipelined. The testbench run ``accumulate`` is the completion test of this
loop, and fails unless the residuals of its two groups go in on consecutive
cycles and the groups finish 24 ceil(36 / C) cycles apart. On the pass's last
product the sum also loads the lane's result register with a valid bit, so the
result of a pass is delivered even when no pass follows it. For the
12-residual last group of an odd RB count the pass still reads 24 words, and
the products of words 12 to 23 are forced to zero.

The smoother keeps word w of group g in SRAM S(w mod 4) at address
2g + (w div 4). It handles one word at a time: it reads the stored estimate,
computes the new one and writes it back, so a cycle never carries a read and a
write to the same SRAM. A pass starts only when the gather and the output stage
have room for its results, so back-pressure on the covariance stream stalls the
lanes between passes and never inside the accumulate loop.

Lane count
~~~~~~~~~~

The lane count C is the sizing parameter. A group takes 24 ceil(36 / C)
cycles, and a symbol of 109 groups must finish in the 35.7 us of a DMRS
symbol (43,868 cycles):

=== ================ ============ ==========
C   Cycles per group Symbol       Time
=== ================ ============ ==========
3   288              31,392       25.5 us
4   216              23,544       19.2 us
5   192              20,928       17.0 us
6   144              15,696       12.8 us
=== ================ ============ ==========

Every value fits. C is set to the value whose synthesized cell count is
nearest the planned 49,000 cells, which is 6. A covariance lane is about
2,200 cells, and C = 6 gives about 40,000 cells, so no value in the allowed
range comes near 49,000 and the planned size is corrected to the measured
count. The run records give the counts for every value.

Throughput of the interpolation path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot of N RBs is stored in 4N cycles and sent in 96N cycles. At N = 217 this
is 21,700 cycles, 17.7 us, against the 25 us budget (30,720 cycles). Anchors
of the next slot wait while a pass runs.

Memories
--------

========= ================ ============== ================================ ==========
Instance  Macro            Size (um)      Use                              Address
========= ================ ============== ================================ ==========
A0 to A3  fakeram7_256x256 33.25 x 84.0   Anchors of layer s               RB
R0, R1    fakeram7_64x256  33.25 x 46.8   Residuals of one group each      0 to 23
S0 to S3  fakeram7_256x256 33.25 x 84.0   Stored estimates, 8 reals a word 2g + w div 4
========= ================ ============== ================================ ==========

The ten macros cover 8 x 2,793.0 + 2 x 1,556.1 = 25,456 um2. The kit ships no
model for fakeram7_64x256, and its 256x256 model ORs each write into the old
word. The project therefore has its own model of both sizes (``sim/``), in
which a write replaces the word, read data is registered and valid only in the
cycle after a read, and the output is unknown after a cycle with ``ce_in``
low. The macros have only a typical timing view, so timing derates them by
10%: the read clock-to-output of 218 ps becomes 240 ps. Timing figures that
rest on this view are estimates.

Clocks, resets and modes
------------------------

======== ======== ============================================ ===============================
Clock    Port     Frequency                                    Use
======== ======== ============================================ ===============================
``clk``  clk      1228.8 MHz (813.8 ps) in func, 100 MHz in    Core and all macros
                  shift
``pclk`` pclk     100 MHz in both modes                        APB registers
======== ======== ============================================ ===============================

The clocks are asynchronous. Every signal between them crosses through a
two-flop synchronizer (``sync_cell``), except the configuration, which is held
stable while the start request is up and is sampled by the core only after
the synchronized request. Each crossing is bounded in the constraints by a
maximum delay of one period of the faster clock, with the hold check removed.

Each reset pin feeds a synchronizer (``reset_sync``) in its own domain: two
DFFASRHQNx1 stages that assert at once and release after two edges, then two
plain flops, so that the reset reaches the logic and the handshake outputs only
at a clock edge. The rest of the logic is reset synchronously, so every other
flop can be a scan flop (no ASAP7 scan flop has an asynchronous reset). A third
synchronizer brings ``rst_n`` into the ``pclk`` domain, where it clears a
pending start. In scan mode the pins drive the resets directly, and the
DFFASRHQNx1 stages stay off the scan chains.

There are two modes. In ``func``, ``scan_en`` and ``scan_mode`` are held at 0.
In ``shift`` they are 1, and both clocks run at 100 MHz. The chains never mix
clock domains (16 chains on ``clk`` and one on ``pclk``), so no lockup latch is
needed. Clock gates are ASAP7 ICG cells behind ``clock_gate``, with their test
enable driven by ``scan_en``.

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C) with 5% OCV, 25 ps setup uncertainty on
``clk`` and 300 ps on ``pclk``. Hold is checked at SS and FF with 10 ps.

=================== ========================================== =============================================
Path                Budget                                     Plan
=================== ========================================== =============================================
East output         813.8 - 530 - 25 = 258.8 ps                Output flops at the east pins, clock-to-output
                                                               and wire only
East TREADY in      258.8 ps                                   TREADY drives only the output stage's hold
                                                               enable and skid load
West input          813.8 - 366 - 25 = 422.8 ps                First flops at the west pins
West TREADY out     422.8 ps                                   From a flop
SRAM read           813.8 - 25 - 240 = 548.8 ps                rd_out straight into a flop in the channel
Accumulate loop     813.8 - 25 = 788.8 ps, less flop overhead  32-bit add and select, lane kept compact
APB input to output 10,000 - 4,000 - 4,000 - 300 = 1,700 ps    Register decode
=================== ========================================== =============================================

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty, must
be within 5% of the period (40 ps) before routing starts. Long paths are cut in
the RTL.

Floorplan
---------

The core holds the standard cells and the ten macros at a starting utilization
of 54%, in a rectangle 1.2 times as wide as tall. With the planned 49,000 cells
at 0.13 um2 each (6,370 um2) and 25,456 um2 of macros, the core is
(6,370 + 25,456) / 0.54 = 58,940 um2, about 266 x 222 um. The layout script
computes it again from the synthesized cell area.

The netlist at C = 6 has about 6,280 um2 of cells, which at 54% gives a core
220.49 um tall. The west column of macros needs more: the anchor row, the
residual pair and the smoother row with their halos take 221.28 um. The
floorplan script therefore lets the macros set the core at 267.408 x
221.400 um (die 276.048 x 230.040 um with a 4.32 um margin, aspect 1.2000),
and the starting utilization is 53.6%.

.. code-block:: text

        north: APB, clk, pclk, resets, scan (east part of the edge)
   +------------------------------------------------------------+
   | [A0>|<A1][A2>|<A3]                  APB regs, control      |
   |  anchor row, hold registers in the channels                |
 W | [R0>|<R1]  interp lanes  ->  matrix output stage ->         | E
   | cov lanes  [S0>|<S1][S2>|<S3]  smoother logic above  cov out|
   +------------------------------------------------------------+

The 84 um macros sit in two rows against the north and south edges, in facing
pairs. The left macro of a pair is mirrored and the right one is not, so both
pin edges face one channel of about 20 um, which holds the pins' first flops.
A pair is 2 x 33.25 + 20 = 86.5 um wide, so a row holds two pairs, about
183 um with the gap between them. Three pairs and their halos would not fit in
the 266 um core. The two rows leave a middle band of 222 - 2 x 84 = 54 um.

- The anchor row starts at the west end.
- R0 and R1 are 46.8 um tall and sit in the middle band at the west end as a
  facing pair. The covariance lanes are left to the placer, which puts them in
  the middle band just east of the pair, so the residual broadcast never goes
  round an 84 um macro. Held in the south-west corner instead, the lanes gave
  a placed setup slack of -255.7 ps and crowded the routing there.
- The smoother row starts about 55 um from the west end and leaves an east
  strip of about 30 um, below the matrix pins, for the covariance output stage.
- The east edge is free of macros along its whole length.

All fakeram pins are on the left edge on M4, so no macro is turned by 90
degrees. West and east pins are on M4 and M6, north pins on M5 and M7. Macros
get a halo, and the channel mouths get soft blockages. The floorplan script
checks every row's width, halos included, against the core.

Power grid
----------

M1 and M2 carry the rails. M8 (horizontal) and M9 (vertical) carry the straps,
with via stacks down to the rails and to the macros' M4 supply pins. M1 to M7
are signal layers. The M9 straps are the block's supply pins. The limit is 3%
static drop per rail at the typical corner (21 mV of 0.7 V), with 4 mW added
for each 256x256 macro and 1.5 mW for each 64x256, 35 mW in all. The block
aims for at most 2.0% of its own, and both outlines add an M9 strap of each
net near every row end for it (section Integration re-spin).

Clock tree
----------

One tree is built from the ``clk`` pin with BUFx12f and BUFx16f buffers, its
wires priced on M5, and trunks on M5 to M7 at double spacing. The trunks keep
the least width, because M5 to M7 have no wire of twice that width and the
router narrows such wires again. The registers at the ports must lie within
30 ps of the mean arrival. The SRAM clock pins are taken off the clock before
the register tree is built, and each is then hung on a buffer of its own, fed
from a tree buffer near the SRAM whose arrival lies ahead of the registers'
mean. That gives the SRAM inputs hold margin at the cost of their setup time,
and gives the read path the same time. A small separate tree serves ``pclk`` near the APB registers.

Routing
-------

Signals are routed on M2 to M7 and reach the cells' M1 pins from M2. The
clock nets are routed on M5 to M7. The global router keeps a tenth of each
layer's tracks for the detailed router, and detailed routing starts only with
at most two gcell edges over that reserve and setup within 40 ps of zero.
In the wide outline a soft blockage 10.8 um deep keeps the placer off the
closed ends of the macro channels, where the SRAM pins of both sides meet.
After routing, the ECO stage extracts the wires and repairs any slew, load
or setup miss that the estimates hid, and hold under 11 ps. The kit has no antenna rules, so no
antenna repair runs. Every gap in the rows is filled with LVT or SLVT filler
cells, which carry no metal.

Frozen outline
--------------

The wide outline is frozen with the RTL, and every later layout of it keeps
it (the compact outline has a frozen die of its own, section Compact
outline):

=================== ===================================
Item                Value
=================== ===================================
Die                 276.048 x 230.040 um (63,502.1 um2)
Core                267.408 x 221.400 um (59,204.1 um2)
Core margin         4.32 um on every side
Aspect              1.2000
=================== ===================================

The outline came from a starting utilization of 54% at the 1.2 aspect,
raised to the height that the west column of macros needs, which leaves a
starting utilization of 53.6% (the synthesized cells and the macros over the
core). Scan, the clock trees and timing repair brought it to 57.5% in the
routed layout. The sign-off configuration holds the die's width and height
to these values, and the specification's limits hold its area to 63,500 to
63,504 um2.

Compact outline
---------------

The same block, from the same RTL and the same synthesized netlist, is laid
out a second time in a smaller die, so that the SoC's four instances take
less area. The specification holds the compact die to at most 52,600 um2
inside the wide die (at most 276.048 um wide and 230.040 um tall). Its setup
is ``flow/outlines/compact.tcl``, its build folder ``build/compact`` and its
sign-off configuration ``signoff/chest_compact.toml``; the wide outline keeps
``flow/outlines/wide.tcl``, and both build from one main (``make
OUTLINE=compact``).

Derivation
~~~~~~~~~~

The wide die's height is set by the west column of macros (the anchor row,
the residual pair and the smoother row with their halos and one macro step,
221.28 um), not by the cells, so the compact die keeps the 221.40 um core
height. At a 230.040 um die height, 52,600 um2 allows a die 228.657 um wide,
so the floorplan script takes the widest whole number of sites under it:
4,074 sites, a 219.996 um core and a 228.636 x 230.040 um die (52,595.4 um2,
aspect 0.9939). Cells and macros cover 65.1% of the core at the start,
against 53.6% in the wide die. The aspect and the starting utilization follow
from the area cap and the macros, so the setup file holds them only as the
centres of the floorplan check's bands: 62% to 73% of utilization (scan,
the trees and repair raise it, 67.3% after placement) and an aspect of 0.95
to 1.03.

.. code-block:: text

        north: APB, clk, pclk, resets, scan
   +---------------------------------------------+
   | [A0>|<A1][A2>|<A3]          APB regs, ctrl  |
 W | [R0>|<R1]  cov lanes, interp lanes  ->      | E  matrix out, cov out
   | [S0>|<S1][S2>|<S3]          east strip      |
   +---------------------------------------------+

- Both macro rows start at the west end of the core in the wide die's facing
  pairs, with 20 um channels, and end 179.59 um into the core with their
  halos. The residual pair stays at the west end of the middle band. The east
  strip beside both rows is 40.41 um wide.
- The channels of A0/A1, R0/R1 and S0/S1 line up into one channel 220 um
  tall, closed at both ends, whose only way east is M6 over A1, R1 and S1.
  Three arrangements were taken to a trial global route (``runs/06``): this
  one, the west channel widened to 40 um with the spare width, and the
  residual pair moved east so that every channel opens into the band. This
  one had no gcell edge over the reserve, the best placed setup (+5.9 ps) and
  the fewest M6 tracks over the macro column (1,042 of 3,234). The placer put
  most of the registers of interpolator lanes 0 and 1, which read only A0
  and A1, and of the anchor and residual input stages in the west channel,
  the covariance lanes in the band east of R1, the smoother logic in the
  A2/A3 and S2/S3 channels and the east strip, and both output stages in the
  east strip, beside their pins. Widening the west channel drew more logic
  into it and more wires over the macro column; moving the residual pair
  left the band's logic only the east strip, and the matrix output registers
  were placed up to 140 um from their pins.
- The west and east edges keep their height and their pins (520 west, 392
  east, on M4 and M6). The north edge is 47.4 um shorter and holds the 88 APB
  pins and the 40 clock, reset and scan pins at the same fractions of its
  length.
- The rows, which are the placeable area, cover 19,473 um2 against
  29,703 um2 in the wide die, so the mean density of the placed cells and
  taps (about 7,500 um2 after placement) rises from 25% to 38%.

Power grid of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps its layers (rails on M1 and M2, straps on M8 over the SRAMs
and on M9) and the wide die's straps: 0.8 um on M9 at a 10.8 um pitch, VDD
and VSS alternating. It was designed from the drop map of the first compact
layout at the workload's power (``runs/07``): the worst pins, up to 2.03% on
VSS, were at the row ends beside the macros' halos and at the core's east
edge, which a 10.8 um pitch can leave up to 6 um from the nearest stack of a
net, so those rows were fed from one side only, and the SRAM clock buffers
sit there. The grid script therefore adds a 0.4 um M9 strap of a net wherever
a row end has no stack of that net within 3.0 um, 0.7 um clear of any other
strap, and stops if any end is left unserved. That added ten straps. Macro
stacks stay at four columns. The compact layout then read 1.08% (VDD) and
1.11% (VSS) in sign-off, under the aim of 2.0% that leaves a third of the 3%
for the SoC's grid.

Frozen compact die
~~~~~~~~~~~~~~~~~~

=================== ===================================
Item                Value
=================== ===================================
Die                 228.636 x 230.040 um (52,595.4 um2)
Core                219.996 x 221.400 um (48,707.1 um2)
Core margin         4.32 um on every side
Aspect              0.9939
=================== ===================================

The compact sign-off configuration holds the die's width and height to
these values, and the specification's compact limits hold its area to at
most 52,600 um2 inside the wide die.

Closure of the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree, the SRAM clock taps, the scan chains (stitched by location),
the port-register skew and the hand-off views follow the wide die's scripts,
which find their objects by query. In release 1.1 the compact outline also
kept a hold margin through the ECO stage (repair below 8 ps, up to 9 ps),
because its first layout ended at +5.3 ps at FF. Release 1.2 gives both
outlines one hold aim (section Integration re-spin).

Integration re-spin (release 1.2)
---------------------------------

Release 1.2 lays out both outlines again from the same synthesized netlist,
with the same dies, pins, constraints, clocks and modes, and changes three
things that the SoC needs: the block's share of the static drop, its hold
margin at FF, and spare cells in the base layers. The runs are in
``runs/10_respin.rst``.

Drop
~~~~

The specification allows 3% of static drop per rail, from the SoC's bumps
to the cells. The block aims for at most 2.0% of its own, measured with the
M9 pin shapes held at the ideal supply, so that a third is left for the
SoC's grid. The wide outline's grid is now designed from the drop map of its
own routed layout, as the compact outline's was. The release 1.1 layout read
2.70% on VSS at a clock leaf buffer at the west end of the S0/S1 channel and
2.15% on VDD at the core's east edge, both row ends that the 10.8 um strap
pitch leaves up to 6 um from the nearest stack of a net, so those rows are
fed from one side. Both outlines therefore get an M9 strap of each net within
3.0 um of every row end: 20 in the wide outline and 10 in the compact. The
straps are 0.4 um wide, because with ideal supplies at M9 their width counts
for little, and stand 0.7 um clear of other straps. Macro stacks stay at four
columns. The wide layout then read 1.09% (VDD) and 0.81% (VSS).

Hold margin
~~~~~~~~~~~

Hold inside a block reads 4 to 6 ps worse in the SoC's flat timing than in
the block alone, so sign-off's least hold slack at FF must be at least
+10.0 ps, ports included, to leave the SoC at least 4 ps. Sign-off read up
to 0.7 ps less than the flow's extraction in release 1.1, so the ECO stage
repairs hold on the routed database wherever it is under 11 ps, up to 11 ps.
Hold buffers may not take setup under 10 ps, because one on the slowest
input path took the wide layout to +5.2 ps. Most ends under 11 ps are scan
inputs, one flop's output straight into the next one's SI, which the
functional mode times too; the repair adds about 2,700 cells in each
outline.

Spare cells
~~~~~~~~~~~

A functional fix found after the base masks are made should need new metal
only. Each outline therefore holds clusters of spare cells, about 1% of its
cells and under 1% of its cell area:

============== ====== =========================================================
Cell           Count  Connection until a fix uses it
============== ====== =========================================================
INVx2          3      input on the cluster's tie-low net, output open
BUFx2          2      the same
NAND2x1        2      the same
NOR2x1         2      the same
AOI22x1        1      the same
OAI22x1        1      the same
XOR2x2         1      the same
SDFHx1         2      D on the tie-low net, CLK on a leaf of its domain's tree,
                      SI and SE in the nearest chain of that domain
TIELOx1        1      drives the cluster's tie-low net
TIEHIx1        1      output open, for a fix that needs a constant 1
============== ====== =========================================================

All are LVT cells, like most of the logic. A cluster is one run of cells
in a row, 7.18 um long, with the flops at its ends and the first cell of
each other kind in its middle. Clusters stand at the registers of each unit
that a fix would touch, found by name after the first global placement (the
APB registers, whose flops are on ``pclk``, the control, both input stages,
the residual buffer's control, the four interpolator lanes, the matrix
output, the six covariance lanes, the smoother and the covariance output),
and further clusters are added until every row position lies within about
30 um of a cell of each kind. That gives 42 clusters (672 cells) in the wide
outline and 34 (544) in the compact. Spare cells are fixed before the clock
tree, so that the tree, the chains, hold repair and routing see them.

A spare flop is a register from the start. A tied clock pin would leave an
unclocked register in every mode, and a flop added later off the chains
would break full scan, so a fix connects only the D and Q pins of flops
that are already clocked and stitched, and adds no clock wire. No spare
flop has an asynchronous reset: those stand only beside the reset
synchronizers, which stay off the chains. Spare instances are named
``spare_<cluster>_<kind>``, and the project's checks count them apart from
the functional cells.

Rebuilding the start of a fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Routed databases are not committed. A metal-only fix starts from the routed
database of the release build, rebuilt from the release commit: the flow
runs at fixed thread counts and gives the same final DEF again.

Register fix in metal only (release 1.3)
----------------------------------------

Release 1.3 gives the APB registers interface version 2 (see the
interface's section Interface versions) by a change in metal only on
release 1.2's routed layouts of both outlines. The base layers of 1.2 are
taken as made: every cell, fill cell and pin stays where 1.2 put it, and the
change is made by reconnecting spare cells. The runs are in
``runs/12_register_fix.rst``.

Frozen design and base
~~~~~~~~~~~~~~~~~~~~~~

The RTL, bench, cases and flow that build 1.2 stay as they are, so that
make rebuilds 1.2's base databases. The RTL, bench and model changes are
patches in ``eco/`` that make applies to copies in ``build/v2/``, and the
design file of version 2 (``build/v2/design.json``) names those copies. The
patched RTL is synthesized with the frozen design's settings into
``build/v2/synth/``. That netlist is not laid out: it is the reference of
the fixed layouts' equivalence, and the gate-level bench runs on it.

The base of each outline is held to 1.2 by the SHA-256 of its synthesized
netlist and of each outline's final DEF, netlist and SPEF, taken from a
build of a clean clone of the release commit ``843f7ea``, which holds none of
the scripts of this fix. ``scripts/base_reference.sh`` made
``eco/base_checksums.txt``, and ``make base-check`` compares a base build with
it. The fix stops when the base differs, so a script added for 1.3 that
changes the base is caught before it is used.

Gates of the fix
~~~~~~~~~~~~~~~~

Synthesis of the patched RTL gives 83 cells in the cones of the changed
points (PSLVERR, ``prdata[8]`` to ``prdata[10]``, the K register's inputs and
the new register), against 72 in the frozen netlist's same cones. Synthesis
builds the K check anew, from four OR5 cells, where the frozen netlist
already has the RB_COUNT range check's OR of the strobed bits 31:9. The fix
reuses that net, and every other net that it needs, found by its function:

========================= ===================================================
Existing net              Function
========================= ===================================================
``hit_status``, its       ``paddr`` is STATUS
inverse
``hit_k``, ``hit_info``   ``paddr`` is K, INFO
write phase               ``psel & penable & pwrite``
write access              the write phase with PREADY, the synchronized APB
                          reset
reset active              the inverse of PREADY
strobed high bits         a 1 in ``pwdata`` bits 31:9 in an enabled byte
``pstrb[0]``, its         the input buffers' outputs, and the inverse that
inverse, ``pstrb[1]``     the RB_COUNT merge has
``pwdata`` 3 to 8, 10     the input buffers' outputs
========================= ===================================================

With those, version 2 takes 22 two-input gates and one register, which is
within the estimate of 22 to 48:

============================ ===== ==============================================
Part                         Gates Function
============================ ===== ==============================================
K value check                7     OK = no 1 in bits 7:3 with ``pstrb[0]``, none
                                   in bit 8 with ``pstrb[1]``, and none in the
                                   strobed high bits (2 NOR2 and a NAND2 for
                                   bits 6:3, an OAI22 for byte 0, a NAND2 for
                                   bit 8, a NAND2 and a NOR2 to join them)
K write                      2     ``pstrb[0] & OK`` in place of ``pstrb[0]``
                                   at the K write enable, which also holds
                                   PREADY (an INV and a NOR2)
PSLVERR                      4     the old term OR ``write phase & hit_k &
                                   !OK``; the refusal uses the write phase,
                                   not the K write enable, which holds PREADY
                                   and ``pstrb[0]``
ACCESS_ERR                   6     D = PREADY & (PSLVERR | ACCESS_ERR &
                                   !clear), clear = write access & hit_status
                                   & ``pstrb[1]`` & ``pwdata[10]``
STATUS bit 10                1     ``hit_status & ACCESS_ERR``, a NOR2 of the
                                   inverses, into the port's existing buffer
INFO version                 2     the INFO term leaves bit 8 (its pin moves
                                   to a tie-low net) and joins bit 9
============================ ===== ==============================================

By kind that is 12 NOR2, 6 NAND2, 3 INV and 1 OAI22. D takes the ungated
PSLVERR, because PREADY, which ANDs into D, is the inverse of the APB reset.
The spare flop has only QN, so it stores ACCESS_ERR's next value and the
logic takes its inverse from QN, as the synthesized register does. The
flop has no reset pin, so the APB reset enters through D, as for the other
APB registers. It is one of the ``apb`` cluster's two ``pclk`` flops, already
on a ``pclk`` leaf and on chain 16, so full scan and the domain are kept and
no clock wire is added. ``prdata[10]`` already had a port buffer, fed from a
tie cell, so its input moves to the new read term and no spare buffer is
needed for it.

The ``apb`` and ``ctrl`` clusters hold four NOR2, four NAND2, two AOI22 and two
OAI22, so the nearest clusters of the spare report are used as well, an
AOI22 standing in for a NOR2 and an OAI22 for a NAND2. ``scripts/eco_map.py``
maps the gates in order, those beside the new register and the read data
first, each on the nearest free spare of its kind or a stand-in. It checks
the six changed nets against version 2 on 4,096 APB access patterns before
it writes the connections, and stops, with the count by kind against the
spares in reach, when the six nearest clusters can't hold the change.

Routing and hold
~~~~~~~~~~~~~~~~

``flow/mfix.tcl`` makes the connections on the base's final database, checks
that no cell was added, removed, resized or moved, takes the wires off
every net whose pins changed, and routes those nets alone. The new nets
and the nets that gained or lost a pin are the only ones rerouted. Signals
stay on M1 to M7, so the supply layers M8 and M9 and the vias to and
between them are unchanged. The new paths start at APB inputs and end at
the new register, the K register and the APB outputs. Their least hold
slack at FF in the flow's extraction is about 38 ps (PSLVERR from
``pwdata[10]`` to ACCESS_ERR's D in the wide layout), so no spare buffer is
needed for hold.

Sign-off of the fix
~~~~~~~~~~~~~~~~~~~

Each outline's fix has its own configuration, ``signoff/chest_eco.toml`` and
``signoff/chest_compact_eco.toml``. Each includes the outline's locked limits
unchanged, names the version 2 design file, takes the patched RTL's netlist
as ``files.synth``, and lists no ``prdata[10]`` among the constant outputs.
Its ``[frozen]`` table starts from the base's final DEF, keeps the base
layers, pins and outline, and holds the layers M8, M9, V7 and V8. Its own
goals are no cell added and none removed. Every target of 1.2 stays, with
the hold at FF of at least +10.0 ps and the drop of at most 2.0% per rail.

Low-power spin of the compact outline (release 2.0)
---------------------------------------------------

Release 2.0 is the next spin of the compact block, ``chest_lp``. It takes
interface version 2 exactly as release 1.3's patches make it, synthesizes
it with clock gates inferred, and lays it out anew in the compact
outline's die, with the same pins, macro places and power grid, so that its
abstract is release 1.3's and the SoC can take it in place of the compact
block. The spin's settings sit in ``lp/`` and ``tools/synth_lp.tcl``, which
the builds of releases 1.2 and 1.3 do not read, and ``make release-check``
holds those builds to their reference checksums.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.3's compact layout draws 99.54 mW on the workload at TT, from its
release run's sign-off. ``scripts/power_breakdown.py`` sums sign-off's
instance table by unit. It assigns each logic cell without a unit in its
name to the unit of the registers that its output reaches first, and finds
the clock tree by tracing back from every clock pin. The sums agree with
sign-off's figures to 0.01%.

====================== ========
Figure                 mW
====================== ========
``power_mw``           99.54
internal               50.83
switching              12.30
leakage                1.41
clock                  5.19
sequential             11.94
combinational          12.94
macro                  69.48
====================== ========

=========================== ====== ===== ======== ========
Unit                        Cells  Flops Flops mW Total mW
=========================== ====== ===== ======== ========
anchor store                2,330  300   0.47     0.55
interpolator                15,430 3,570 3.58     6.53
residual buffer             2,028  245   0.39     0.61
covariance lanes and engine 16,140 2,139 5.10     13.54
smoother                    13,672 2,635 0.83     1.57
APB registers and control   389    107   0.10     0.11
output streams              3,636  780   1.38     1.73
clock tree                  627    0     0        5.14
spares                      621    68    0.10     0.11
port buffers and logic      1,114  2     0.00     0.18
SRAMs, timing models        10     0     0        34.48
SRAMs, stated figures       0      0     0        35.00
=========================== ====== ===== ======== ========

The SRAMs take 69.48 mW, not 35 mW. Each draws 3.3 mW in its timing model,
almost all of it on its clock pin, which toggles in every cycle, and the
specification's limits add the stated 4.0 or 1.5 mW on top. The standard
cells therefore draw 30.07 mW, and a spin at 90.0 mW has to cut them by
9.5 mW, or 32%, with the SRAMs unchanged. The hold buffers draw 1.11 mW
(10,717 cells) and the repair buffers 2.46 mW (3,307 cells).

The functional registers fall into three kinds. Synthesis of version 2
with a gate on every enable, and none kept out, counts them:

================================= ========= ==================================
Kind                              Registers Units
================================= ========= ==================================
behind an instantiated gate       5,344     smoother 2,336, interpolator 2,048,
                                            covariance lanes 768, engine 192
enable with a feedback            2,643     interpolator 1,456, output streams
multiplexer                                 776, residual buffer 216, smoother
                                            138, engine 45, control 12
loads in every cycle              1,786     engine and lanes 1,134, anchor
                                            store 300, smoother 161, others 191
================================= ========= ==================================

The spin gates 2,243 of the second kind and keeps 400 out, as listed
below. On the workload only 384 of the 2,243 draw under 0.3 uW, so most of
the registers with an enable load in most cycles, and the inferred gates can
stop at most about 0.5 mW of flop clock power, against the 9.5 mW that the
target needs.

The levers were ordered from these tables: the clock tree first, which is
5.1 mW and grows with gating, then the inferred gates sized so that they do
not cost more than they save, then power recovery on paths with slack.

Clock gates
~~~~~~~~~~~

Synthesis infers gates on ``ICGx1_ASAP7_75t_L`` for every set of registers
that share an enable, 8 to 64 bits a gate. The layout gives every gate the
``ICGx3_ASAP7_75t_L`` cell, and splits a bank of more than 64 registers into
halves by place, each with a copy of its gate beside it
(``lp/clock_gates.tcl``). The test enable of every inferred gate is driven
from ``scan_en``, as for the instantiated gates (``scripts/gate_test_enable.py``
moves it from the tie-low net that synthesis gives it).

An inferred gate draws 2.9 uW on the workload in run 35, its clock pin and
its output's net included, and a flop's clock pin about 1.2 uW when it is
clocked. A bank that idles for a share *f* of the cycles saves
1.2 *f* uW per register, so it pays for its gate from 2.9 / (1.2 *f*)
registers. At *f* = 1/3 that is 7.3 registers, so the least bank is 8. The
largest is 64, because the tree builder then needs no deep tree behind a
gate. With no upper bound synthesis split every set into banks of at most
7 bits, which gave 329 gates and 329 buffers behind them.

Synthesis inferred 47 gates over 2,243 registers:

=========================== ========= =====
Unit                        Registers Gates
=========================== ========= =====
interpolator                1,456     23
output streams (skid)       388       8
residual buffer             216       6
smoother                    138       8
covariance engine           45        2
=========================== ========= =====

The spin's netlist has 38,635 cells against 40,225 in release 1.3's
version 2 netlist, because the gates replace the registers' feedback
multiplexers. After layout it has 54,438 placed cells against 56,011 in
release 1.3's compact layout (run 38 and release 1.3's release run).

These registers are kept out of inference:

================================================ ===================================================
Registers                                        Reason
================================================ ===================================================
``u_matrix_out.out_*``, ``u_cov.u_cov_out.out_*`` The output stage's load enable comes from TREADY
                                                 at 530 ps into the 813.8 ps period, too late for a
                                                 gate's enable, which must settle before the gate's
                                                 clock edge.
``u_ctrl.next_k*``, ``u_ctrl.next_rb_count*``,   The ``qualified`` crossing names these registers,
``u_apb.cfg_k_reg*``, ``u_apb.cfg_rb_count_reg*`` and sign-off's crossing check finds the crossing by
                                                 their structure.
``*u_sync_*``, ``*u_release*``, ``u_reset_*``    Synchronizers and reset synchronizers keep their
                                                 plain two-flop structure.
================================================ ===================================================

Synthesis found no other enable that its gating check at SS would fail
(SEQ-011 reports none with a late or untimed enable).

Clock tree
~~~~~~~~~~

The gated tree is built with buffers from BUFx4f to BUFx16f, sized by the
tree builder to their loads, in place of BUFx12f and BUFx16f alone. The
mean clock arrival at the registers must stay within 5 ps of release 1.3's
(293.5 ps at SS, 220.6 ps at TT and 179.8 ps at FF), because the SoC's tree
is balanced to it. The tree builder balances the whole tree to its deepest
branch, and that branch moves with the gate cells and bank sizes:

==================================================== ===================== ========
Gates                                                Arrival after the tree Buffers
==================================================== ===================== ========
329 inferred on ICGx1, 53 instantiated, no split      329.9 ps              792
the same, large banks split and gates sized           325.1 ps
the same, every gate ICGx3                            309.3 ps
47 inferred, split, ICGx3, buffers from BUFx4f        303.3 ps              585
==================================================== ===================== ========

The arrivals are at SS on the placement's wire estimates, against 316.4 ps
for release 1.3's tree at the same stage. A tree that comes out early is
delayed at its root to the aim by ``lp/clock_balance.tcl``, which adds the
delay cell that comes nearest the aim and then sizes the root cell. Release
1.3's own clock tree stage read 316.4 ps and its sign-off 293.5 ps. The
gated trees came out 22.6 to 24.3 ps under their stage figure at SS after
routing, and 13.1 to 14.3 ps at FF. The aim of 318.4 ps centres SS and FF of
the gated layout on release 1.3's figures.

Power recovery
~~~~~~~~~~~~~~

After the repairs on the global routes, ``repair_timing -recover_power 100``
gives the slack above the 15 ps setup margin to smaller cells and LVT in
place of SLVT. It runs before detailed routing, so the ECO stage's hold
repair to 11 ps on the routed database stays the last change.

Savings left for a later spin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These need the RTL, which the spin keeps as version 2:

===================================================== ============ ===============================================
Change                                                Gain at TT   Basis
===================================================== ============ ===============================================
Gate each SRAM's clock with its chip enable, in the   about 29 mW  3.3 mW on each clock pin in every cycle, while
SRAM wrappers                                                      the chip enable is high 1.4% (anchor), 2.0%
                                                                   (smoother) and 57% (residual) of the workload
Give the covariance lanes' pipeline registers the     about 1 mW   1,134 registers load in every cycle, and the
valid of their stage as an enable                                  lanes idle between symbols
Hold the anchor store's write data register when no   about 0.3 mW 300 registers load in every cycle
write is pending
===================================================== ============ ===============================================

The first of these alone would take the block to about 70 mW.

Result
~~~~~~

The spin as released (run 38) draws 98.89 mW at TT, 0.65 mW under release
1.3's compact block: the flops 10.89 mW, the gates 0.25 mW, the clock tree
5.06 mW, other logic 13.21 mW and the SRAMs 69.48 mW. The aim of 90.0 mW is
missed, because the SRAMs' power is fixed without a change of the RTL, and
stands open with that figure. Every other target of release 1.3's compact
block holds, and the mean clock arrival came out within 2.3 ps of release
1.3's at SS, TT and FF.

Low-power spin with gated SRAM clocks (release 2.1)
---------------------------------------------------

Release 2.0 drew 98.89 mW on the workload at TT (run 38), and its
breakdown put 69.48 mW in the ten SRAMs: 34.48 mW in their timing models,
almost all on the clock pin, which toggles in every cycle, and the 35.0 mW
that the specification states for them. Release 2.1 changes the RTL that
2.0 kept, by a power patch on interface version 2, and signs ``chest_lp``
off at its own aim of at most 75.0 mW with every other target of 2.0. The
runs are in ``runs/16_gated_sram_clocks.rst``.

The power patch
~~~~~~~~~~~~~~~

Make applies the patch after the version 2 patches, to the copy in
``build/v2lp`` that the spin builds from; the version 2 fixes and the base
builds do not read it. It changes nothing that the interface document
specifies: the locked version 2 bench, cases and model run on it unchanged,
and INFO reads version 2. It has two parts, each measured by sign-off's
power figure (``--only power``, its own ``--out``) on a layout of its own:

================================================ ========== ==========================================
Change                                           Gain at TT Measured
================================================ ========== ==========================================
``eco/power_gates.patch``: each SRAM wrapper     28.03 mW   run 48 (70.861 mW) against run 38
clocks its macro through the project's                      (98.886 mW, release 2.0 rebuilt)
``clock_gate`` wrapper, enable = the macro's
chip enable, test enable = ``scan_en``
``eco/power_write_data.patch``: the register     0.71 mW    run 47 (70.152 mW) against run 48
that drives the anchor macros' write data pins
loads only with ``open_slot | slot_beat``
================================================ ========== ==========================================

The gates cut the SRAMs' timing models from 34.48 to 5.60 mW: each macro
now sees an edge only in the cycles in which it reads or writes (its chip
enable is high 1.4% of the workload in the anchor store, 2.0% in the
smoother and 57% in the residual buffer), and in every cycle of scan
shift. The write data register becomes an ordinary enable, which the
spin's inferred gating takes: its 256 flops fall from 0.47 to 0.09 mW. The
covariance lanes keep their registers, since the lanes are busy in about
98% of the workload and their one-cycle accumulate has no enable (design
review, finding 31 and 33). No further change was made: in the breakdown
of run 47 no other part that the RTL could cut stands above the 0.2 to
0.3 mW by which untouched units move between two layouts.

Gate enables
~~~~~~~~~~~~

Each gate samples its enable at its own clock edge, which leads the
register leaves by the SRAM pin's lead (40 to 90 ps at SS). No chip
enable depends on a port within the cycle, and every one meets the gate's
setup at SS, so none had to be computed a cycle earlier. The
slack report (``make slack-report``) gives the gates' enable slack on the
final routed database and fails on any path from an input port to an
enable; run 47: +147.3 ps of setup at SS with 5% OCV and the 25 ps
uncertainty, +128.8 ps of hold at FF, no path from a port. Sign-off's
gating checks time the same enables.

Read data
~~~~~~~~~

The project's SRAM model makes the read data unknown after a clock edge
with the chip enable low. Behind a gate no such edge comes, so the spin's
runs show only the gated case. The patch changes no logic that takes an
SRAM's read data, so version 2's runs on the ungated clock (CI's version 2
bench runs) keep showing that no output or register uses read data outside
the cycle that the wrapper's read latency names.

Layout
~~~~~~

The floorplan, pins, macros and grid are release 2.0's. Each SRAM gate is
found by query and placed beside its macro's clock pin, which it drives
alone. Its clock pin is taken off the clock before the tree is built and
hung afterwards, outside the tree's balancing, on a tap through a buffer;
tap, buffer and gate size are chosen by trial so that the pin keeps
release 2.0's lead ahead of the registers' mean arrival at SS and FF
(``lp/layout.tcl``). The ECO stage trims each tap's buffer and gate on the
routed database against ``lp/macro_clock_reference.txt``, before its hold
repair, which stays the last change (``lp/macro_clock_trim.tcl``). The tree
is built with the first of a list of settings that comes out at or below
the latest mean arrival, and balanced at its root to release 1.3's figures,
as in 2.0. Power recovery runs on the global routes, before the ECO stage.

Every net between a port and its lone buffer is marked not to be touched
after port buffering (``lp/port_buffers.tcl``): in run 46 setup repair
rebuilt the cone behind ``s_anchor_tvalid``, which the write data enable
makes that port load, and took the port's buffer into it.

Result
~~~~~~

Run 47 draws 70.152 mW at TT (66.553 mW at SS, 79.393 mW at FF) and passes
the whole sign-off and every own check: setup +18.1 ps at SS, hold +10.7 ps
at FF, the mean arrival -0.99, +1.91 and +3.14 ps from release 1.3's at SS,
TT and FF, every SRAM clock pin within 4.49 ps of release 2.0's at SS and
3.40 ps at FF, SLVT 12.7%, drop 0.78%.

Start and status fix (releases 1.4 and 2.2)
-------------------------------------------

Releases 1.4 and 2.2 mend two faults of every earlier release (design
review, findings 34 and 35): a start that waits for a held slot or symbol
was never adopted when a TUSER beat ended that unit, and the first access
after an APB reset read the core as in reset. Release 1.4 is the fix on
release 1.3's layouts of both outlines, and release 2.2 the fix on release
2.1's, each by an ECO on the routed database, so that the placement, clock
tree, pins, grid and abstract stay as released. The runs are in
``runs/18_start_fix.rst``.

The patch
~~~~~~~~~

``eco/start/rtl.patch`` goes on top of version 2, and for the spin on top
of the power patches, in copies under ``build/v2fix`` and
``build/v2lpfix``. Release 1.3's and 2.1's copies do not read it. It writes
the fix as terms on the old next state, so that the layouts keep every gate
that computes it:

- The residual buffer writes a first beat that ends a held symbol as the
  new symbol's first, parks in HUNT, which is not busy, and sets a new
  register, ``parked``, so the covariance path adopts. The restart with
  ``parked`` set goes to INSIDE, and the symbol's further beats are counted
  under the new N. SYMBOL_BUSY still shows the parked symbol as held in
  releases 1.5 and 2.3 (section Busy status fix below), and not in 1.4 and 2.2.
- The anchor store does the same with a new register, ``opened``, and its
  restart goes to IN. SLOT_BUSY shows the parked slot as SYMBOL_BUSY does
  the symbol.
- Each path's ready closes with the parking beat and opens a cycle after
  the restart that resumes the unit.
- The state registers keep their old codes, because a netlist may treat an
  unused code as a don't-care: release 1.3's wide netlist does so for the
  residual buffer's code 3.
- The six status synchronizers of the APB registers are cleared by the core
  reset alone. The acknowledge keeps both resets.

The interface's section Start states the rule.

The ECO
~~~~~~~

``scripts/start_eco.py`` reads a layout's final netlist and DEF, and finds
by their function on 4,096 random patterns the nets that the fix takes: each
path's old next state and ready (the D nets of its registers), the stream
inputs after their port buffers, the hold and restart registers, and the
core reset in each domain. It writes the fix as 15 gates for each path,
takes an existing net where one already computes a gate within 40 um, and
places the rest as new cells at the registers that they feed. The last gate
before each register is one SLVT cell (AND2 or AO22), because the old next
state arrives late on the stream inputs' paths, and each stream input is
taken through a buffer of its own beside its driver, so that the new gates
add no wire to those paths. Without the buffers the compact outline's worst
path ran through the anchor store's ready at +10.5 ps, where the flow's
timer and OpenSTA differ by 7.3 ps on the old gates, and the views check
failed. Each new register is a free spare
flop on an ungated ``clk`` leaf, so that it is already on a scan chain, and
is renamed to the register of the RTL, so that equivalence pairs them by
name. The status synchronizers' stages keep their gates, whose reset input
moves to a net that carries the core reset. The script simulates the changed nets
against the fix on the same patterns and writes the edits only if they
match.

``flow/sfix.tcl`` takes the fill out of the base's final database, makes
the edits, legalizes the new cells with every other cell held in place, and
routes the nets whose pins changed. The flow's ECO and finish stages then run as on any routed
database, so the fill, the GDS, the views and the timing come from the same
scripts as the bases'. The spin's fix runs them without the spin's SRAM
clock trim, whose choices the fix does not touch.

Spare gates alone were tried first. The spares near the anchor store of
the wide outline were taken by release 1.3, and the gates then spread over
six clusters up to 81 um away (setup -365 ps); on the spin the added inverter
and NOR2 behind the residual buffer's late next state cost 27 ps (design
review, finding 37). A new layout of the spin met every target but the SRAM
clock pins (finding 36).

Sign-off
~~~~~~~~

``signoff/chest_fix.toml``, ``signoff/chest_compact_fix.toml`` and
``signoff/chest_lp_fix.toml`` take the patched RTL's design file and netlist
(not laid out) as 1.3's and 2.1's configurations did, and freeze the base's
pins, outline and supply layers. Every target of the base's release stays,
with the hold at FF of at least +10.0 ps and the drop of at most 2.0% per
rail. ``make signoff-fix``, ``make signoff-compact-fix`` and ``make
signoff-lp-fix`` rebuild each from a clean checkout and run the own checks.

Result
~~~~~~

Runs 62 to 64 passed the whole sign-off and every own check. The fix
leaves every target of its base's release where it was:

============================ ================= ================= =================
Figure                       Spin (2.1 / 2.2)  Wide (1.3 / 1.4)  Compact (1.3 / 1.4)
============================ ================= ================= =================
Setup at SS                  +18.1 / +17.5 ps  +16.6 / +16.9 ps  +19.5 / +19.5 ps
Hold at FF                   +10.7 / +10.7 ps  +12.2 / +11.9 ps  +10.5 / +10.5 ps
Power at TT                  70.152 / 70.152   n/a               n/a
                             mW
Drop, worse rail             0.78 / 0.78%      1.09 / 1.09%      1.08 / 1.08%
Cells added, removed         37, 2             35, 2             35, 2
Nets routed again            66                64                68
============================ ================= ================= =================

The two cells removed and two of those added are the spare flops under the
names of the flag registers. Every abstract is byte for byte its base's,
and no SRAM clock pin or register moved.

Busy status fix (releases 1.5 and 2.3)
--------------------------------------

Releases 1.5 and 2.3 mend a fault of the start and status fix (design
review, finding 40). The core control registered SLOT_BUSY and SYMBOL_BUSY
from the busy terms that the adoption reads, which leave a parked unit out,
so both bits fell for two ``clk`` cycles after the TUSER beat that ends a
held unit. Release 1.5 is the fix on release 1.4's layouts of both
outlines, and release 2.3 the fix on release 2.2's, each by an ECO on the
routed database. The runs are in ``runs/20_busy_fix.rst``.

The patch
~~~~~~~~~

``eco/busy/rtl.patch`` goes on top of the start and status fix, in copies
under ``build/v2busy`` and ``build/v2lpbusy``. The anchor store and the
residual buffer bring their flag registers out (``unit_parked``), and the
core control registers ``anchor_busy | anchor_parked`` into
``slot_busy_reg`` and ``cov_busy | cov_parked`` into ``symbol_busy_reg``.
The adoption terms ``anchor_go`` and ``cov_go`` still read the busy terms
alone, so a parked unit is adopted as before and STATUS shows it as held.

The ECO
~~~~~~~

``scripts/busy_eco.py`` adds two cells for each path: an inverter beside
the flag register, which drives the wire to the core control (85 to 110 um
on the covariance path), and an AO21 beside the status register, which ORs
the flag, gated by the core reset, into the old next state. The script
takes the reset only from a net whose gates reach back to the core reset
register and the scan bypass alone. The covariance busy term is 1 on nearly
every random register state, so on the patterns other nets look like the
reset. For the same reason the script checks the new next states with the
old ones cut free. It writes the edits only if they match, and fails on a
netlist without the flag registers.

``flow/sfix.tcl`` makes the edits as it does for the start and status fix.
It now holds every cell that its own run did not add, so that the start
fix's cells stay where they are. With that change it still rebuilds
release 2.2's routed database byte for byte.

Sign-off
~~~~~~~~

``signoff/chest_busy.toml``, ``signoff/chest_compact_busy.toml`` and
``signoff/chest_lp_busy.toml`` take the patched RTL's design file and
netlist (not laid out) and freeze the pins, outline and supply layers of
release 1.4 or 2.2. Every target of the base's release stays. ``make
signoff-busy``, ``make signoff-compact-busy`` and ``make signoff-lp-busy``
rebuild each from a clean checkout, with every earlier release on the
layout before it, and run the own checks.

Result
~~~~~~

Runs 66 to 68 passed the whole sign-off and every own check on the working
build, and run 69 signed release 2.3 off from a clean clone. The fix leaves
every target of its base's release within a picosecond:

============================ ================= ================= =================
Figure                       Spin (2.2 / 2.3)  Wide (1.4 / 1.5)  Compact (1.4 / 1.5)
============================ ================= ================= =================
Setup at SS                  +17.5 / +17.5 ps  +16.9 / +16.9 ps  +19.5 / +18.7 ps
Hold at FF                   +10.7 / +10.7 ps  +11.9 / +12.2 ps  +10.5 / +10.5 ps
Power at TT                  70.152 / 70.152   n/a               n/a
                             mW
Drop, worse rail             0.78 / 0.78%      1.09 / 1.09%      1.08 / 1.08%
Cells added                  4                 4                 4
Nets routed again            9                 10                9
============================ ================= ================= =================

The compact outline's worst setup path is release 1.4's, from
``m_cov_tready`` to the covariance output stage's TLAST register, 0.8 ps
slower. The wide outline's worst hold path at FF moved from the
``m_cov_tready`` port paths to the interpolator. Neither change was traced
further. Every abstract is byte for byte its base's.
