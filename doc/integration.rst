Tubesnout-CHEST integration notes
=================================

Tubesnout-CHEST is delivered as a hard macro in two outlines of the same
design: the wide die of 276.048 x 230.040 um, and the compact die of
228.636 x 230.040 um (section Compact outline). The baseband SoC places four
instances, one per carrier. Each instance sits between the channel estimator
on its west side and the MIMO detector on its east side, with APB, clocks,
resets and scan on its north edge. The figures up to the section Compact
outline are the wide die's and come from release 1.2 (run 26 of ``runs/``,
whose records name the commit and the sign-off run that gave them). Both
outlines hold spare cells for metal-only fixes (section Spare cells).

Hand-off views
--------------

``make views`` writes every view into ``build/views/``. ``make views-check``
then times the final netlist from the handed-over files alone and reads the
abstract and both Liberty models back into the layout tools.

======================= ==============================================================
File                    Contents
======================= ==============================================================
``chest.gds``           The full layout, standard cells and SRAMs merged (the SRAMs
                        of the kit are empty cells in their GDS)
``chest.lef``           Abstract: outline, 1,040 signal pins on M4 to M7, the supply
                        pins on M9 and the blockages of M1 to M9
``chest_ss.lib``        Timing model at SS (0.63 V, 100 C), written with only SS
                        loaded
``chest_ff.lib``        Timing model at FF (0.77 V, 0 C), written with only FF loaded
``chest.v``             Final netlist, without fill and tap cells. The SRAMs are
                        instances of the kit's macros.
``chest.spef``          Parasitics extracted from the final layout
``chest_func.sdc``      Functional constraints, resolved by the timer
``chest_shift.sdc``     Scan shift constraints, resolved by the timer
======================= ==============================================================

Each SDC is written after the timer has read the block's own constraints and
its extracted wires at both corners. It sources nothing, and every port delay
names the register of the block whose clock arrival lies nearest the mean
(``-reference_pin``), so the file stands alone with the netlist and SPEF.
Time the block with one corner loaded per session. With SS and FF in one
plain OpenSTA session, the FF timing of an earlier layout took the SS pin
loads and read hold 1.3 ps better than it was. The Liberty models are written from the functional
constraints without ``set_driving_cell``, so that the integrating level
supplies its own drivers.

In ``make views-check`` on the release layout, the handed-over files gave the
flow's worst slack in OpenSTA within 0.9 ps (setup +17.86 ps against
+17.10 ps at SS, hold +12.67 ps against +11.83 ps at FF, func mode). The
check compares setup at SS and hold at FF, where each binds; at the other
corner the flow's timer and OpenSTA can differ by a few ps on single arcs.
The readback placed one instance in a die of its own. It found the macro
276.048 x 230.040 um, 1,040 signal pins for 1,040 netlist ports plus VDD and
VSS, and the pins on M4 (558), M5 (77), M6 (354) and M7 (51). Every arc that
it sampled was faster at FF than at SS, for example a clock-to-output of
390.7 ps at SS and 242.6 ps at FF on ``m_cov_tvalid``. Shift mode is read in that check but its slack is not
compared, because plain OpenSTA passes no rising edge through the kit's clock
gate while SE is held at 1. Sign-off times shift mode with a corrected model
of that cell.

Clocks
------

========= =========================== ========================================
Pin       Frequency                   Notes
========= =========================== ========================================
``clk``   1228.8 MHz, 100 MHz in scan Core clock. Drive it from the SoC's
                                      balanced core clock tree.
``pclk``  100 MHz                     APB clock, asynchronous to ``clk``
========= =========================== ========================================

The two clocks need no phase relation, and every crossing is inside the
block. Each tree starts at its pin. The port budgets below count from the
mean arrival at the block's registers, so balance the SoC's tree to that
arrival. Sign-off measured these insertion delays, from the pin to the
registers, on the release layout:

====== ======= ============== ======================== =======================
Clock  Corner  Mean arrival   Port registers off mean  Registers
====== ======= ============== ======================== =======================
clk    SS      304.6 ps       7.8 ps at most           9,812 and 10 SRAMs
clk    TT      230.4 ps       4.7 ps at most
clk    FF      188.8 ps       5.7 ps at most
pclk   SS      81.9 ps        0.4 ps at most           50
pclk   FF      47.7 ps        0.3 ps at most
====== ======= ============== ======================== =======================

The registers include the spare flops (82 on ``clk``, 2 on ``pclk``). The
SRAM clock pins are clocked 40 to 90 ps ahead of the registers' mean at SS,
which gives their inputs hold margin.

Port timing
-----------

The block was closed against these external delays, counted from the mean
clock arrival at its registers. Drive every input with the strength of a
BUFx4 cell and load every output with no more than 5 fF.

================================ ========= ============= ============== =========
Ports                            Clock     Input delay   Output delay   Minimum
================================ ========= ============= ============== =========
``s_anchor_*``, ``s_resid_*``    ``clk``   366 ps        366 ps         0
``m_matrix_*``, ``m_cov_*``      ``clk``   530 ps        530 ps         0
APB (``p*``), ``presetn``        ``pclk``  4 ns          4 ns           0
``scan_in``, ``scan_out``        both      0, within one period         0
``rst_n``                        ``clk``   0, within one period         no hold
================================ ========= ============= ============== =========

A minimum delay of 0 means that the SoC may change an input no earlier than
the mean clock arrival at the block's registers, and must capture an output
no later than that arrival. The least hold slack of each port group at FF
shows how far the SoC may fall short of that. The table gives the slack
report of the release layout (``make slack-report``, on the flow's extracted
wires):

=============================== ================== ================
Ports                           Hold slack at FF   Setup slack at SS
=============================== ================== ================
Anchor inputs (``s_anchor_*``)  +22.2 ps           +67.7 ps
Residual inputs (``s_resid_*``) +22.1 ps           +23.6 ps
TREADY outputs to the estimator +87.7 ps           +132.0 ps
Detector inputs (TREADY)        +11.8 ps           +17.1 ps
Detector outputs                +22.1 ps           +57.3 ps
APB inputs                      +16.8 ps           +1,302.4 ps
APB outputs                     +42.5 ps           +1,302.4 ps
Scan inputs                     +20.6 ps           +467.2 ps
Scan outputs                    +30.3 ps           +163.7 ps
=============================== ================== ================

The block's least hold slack in sign-off is +11.7 ps at FF, on
``m_cov_tready`` into ``u_cov.u_cov_out.out_data[136]``. Hold inside a
block can read 4 to 6 ps worse in the SoC's flat timing than alone, which
leaves the SoC at least 5.7 ps; release 1.1 had +6.8 ps, which left as
little as 0.8 ps. The ECO stage repaired every end under 11 ps on the routed
wires for it. ``rst_n`` has no hold check, because it is asynchronous and
reaches only the reset synchronizers. Confirm the margin at your own launch
registers by timing the block with its views, or flat inside the SoC.

The east outputs leave straight from registers next to the pins, and each
TREADY input drives only the output stage, because the detector feeds its
inversion pipeline without a landing register. Keep the wires between the
block's east pins and the detector short.

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted and released
asynchronously. Each is synchronized inside the block, and each can be used
alone.

=========== ============================ ===========================================
Pin         Hold low for                 What it resets
=========== ============================ ===========================================
``rst_n``   40 ns (four ``pclk`` cycles) The core. The streams go idle, the stored
                                         estimates are dropped and the core needs a
                                         new start. The APB registers keep their
                                         values. A pending start is cleared and
                                         START_LOST is set.
``presetn`` two ``pclk`` cycles          The APB registers (K, RB_COUNT, PENDING,
                                         START_LOST). The core keeps running with
                                         its configuration, and a start in flight
                                         takes effect whole or not at all.
=========== ============================ ===========================================

Each domain enters reset on the second rising edge of its clock after the pin
falls, and leaves it on the fourth or fifth rising edge after the pin rises.
A shorter ``rst_n`` pulse can end before the APB side sees it, and a start
written in that window is then both taken and reported lost. After ``rst_n``
the channel estimator can keep streaming: the core discards beats until the
next beat with TUSER high. Software should wait until STATUS.CORE_READY is 1
and then write CTRL.START.

Register programming
--------------------

1. Wait for STATUS.CORE_READY.
2. Write K and RB_COUNT.
3. Write 1 to CTRL.START. A PSLVERR means that a start is still pending or the
   core is in reset.
4. Poll STATUS until PENDING is 0 and ARMED is 1.
5. Stream anchors and residuals, each slot and symbol starting with TUSER.

A new start can be written while traffic runs. Each path takes the new values
at its next slot or symbol boundary, and the stored estimates start again. A
slot or symbol that begins within four ``clk`` cycles of the take can run under
either configuration, and one that begins earlier runs under the old one. To
change N without losing a slot or symbol, hold each stream at a boundary from
the start write until PENDING reads 0.

Power
-----

The block runs on one supply, VDD and VSS, at 0.7 V. Its supply pins are the
M9 straps, which the SoC's grid must reach from above.

======================= ======= ============== ======== =================================
Grid                    Layer   Width          Pitch    Notes
======================= ======= ============== ======== =================================
Rails                   M1, M2  0.018 um       one row  On every cell row
Straps, supply pins     M9      0.8 um         10.8 um  Vertical, VDD and VSS alternate
                                                        5.4 um apart
Row-end straps, VDD     M9      0.4 um         none     At 4.57, 40.73, 54.31, 94.73,
                                                        95.84, 146.09, 187.64, 200.12
                                                        and 271.32 um from the die's
                                                        west edge; supply pins too
Row-end straps, VSS     M9      0.4 um         none     At 41.85, 53.19, 56.94, 96.96,
                                                        108.31, 132.54, 144.99, 186.53,
                                                        199.02, 240.52 and 270.22 um
Ring                    M8, M9  1.0 um         none     1.0 um apart, 1.0 um off the core
Macro straps            M8      1.2 um         10.8 um  Horizontal, over the SRAMs only
======================= ======= ============== ======== =================================

The row-end straps stand within 3.0 um of every end of a cell row that the
regular pitch leaves far from a stack of that net, at the macros' halos and
the core's edges. The static drop limit is 3% per rail at the typical
corner, shared between the block and the SoC. Sign-off measured the block's
own drop on the release layout at the workload's power (99.95 mW, of which
69.5 mW is the SRAMs' stated power), with every M9 pin shape held at the
ideal supply:

====== ============== =============== ==============================
Rail   Block's drop   Of the 3% limit Left for the SoC's grid
====== ============== =============== ==============================
VDD    7.63 mV        1.09%           1.91% (13.4 mV)
VSS    5.67 mV        0.81%           2.19% (15.3 mV)
====== ============== =============== ==============================

The worst pins are the residual SRAMs' own supply pins (R1 on VDD, R0 on
VSS). Release 1.1 took 2.15% and 2.70%, which left the SoC 0.85% and 0.30%.
The SoC's bumps and grid add their own drop on top of the block's. The
SRAMs have only a typical timing view, and their power is taken as 4 mW for
each 256x256 and 1.5 mW for each 64x256, so the power and drop figures are
estimates.

Scan
----

======================= ==========================================================
Port                    Use
======================= ==========================================================
``scan_mode``           1 in every test mode. Bypasses the reset synchronizers, so
                        the reset pins drive the logic directly.
``scan_en``             1 while shifting. Also forces every clock gate on.
``scan_in[15:0]``,      Chains 0 to 15, on ``clk``
``scan_out[15:0]``
``scan_in[16]``,        Chain 16, on ``pclk``
``scan_out[16]``
======================= ==========================================================

======== ======= ======= ==========================
Chains   Clock   Flops   Output
======== ======= ======= ==========================
0 and 1  clk     614     In phase with the input
2 to 15  clk     613     Inverted
16       pclk    46      In phase with the input
======== ======= ======= ==========================

The chains hold the spare flops (section Spare cells). To shift, hold
``scan_mode`` and ``scan_en`` at 1 and run both clocks at 100 MHz, 614
cycles to load or unload every chain. To capture, set ``scan_en`` to 0 with
``scan_mode`` still 1, and pulse the clock of the domain under test once.
Chains never mix clock domains, so no lockup latch is needed. The chain
flops of ASAP7 have only an inverted output, so data is inverted at every
stage, and a chain of odd length delivers its pattern inverted. In
functional mode tie ``scan_en`` and ``scan_mode`` to 0. The project's scan
flush (``make scan-flush``) shifted a pattern through all 17 chains of the
release netlist in simulation.

Spare cells
-----------

Both outlines hold spare cells in the base layers, so that a functional fix
found after the base masks are made needs new metal only. A cluster is one
run of fixed LVT cells in a row, 7.18 um long:

============== ====== ==========================================================
Kind           Count  State until a fix uses it
============== ====== ==========================================================
``inv``        3      INVx2, input on the cluster's tie-low net, output open
``buf``        2      BUFx2, the same
``nand2``      2      NAND2x1, the same
``nor2``       2      NOR2x1, the same
``aoi22``      1      AOI22x1, the same
``oai22``      1      OAI22x1, the same
``xor2``       1      XOR2x2, the same
``flop``       2      SDFHx1 scan flop, D on the tie-low net, CLK on a leaf of its
                      domain's tree, SI and SE in a chain of that domain
``tie_lo``     1      TIELOx1, drives ``spare_<cluster>_tie_lo_net``
``tie_hi``     1      TIEHIx1, output open
============== ====== ==========================================================

Instances are named ``spare_<cluster>_<kind>_<n>``, and the tie cells
``spare_<cluster>_tie_lo`` and ``spare_<cluster>_tie_hi``. A fix connects
gate pins and the D and QN pins of the spare flops, which are already
clocked and stitched, so it adds no clock wire, keeps full scan, and keeps
each new register in its domain: use the ``apb`` cluster's flops for a fix
in the APB registers (``pclk``), any other for ``clk``. Take a gate's inputs
off the tie-low net and leave the net on the others. Every standard-cell row
position lies within 30 um of a cell of each kind (the spare report's
farthest, straight line: 28.7 um in the wide outline, 29.2 um in the
compact).

The wide outline has 42 clusters, 672 cells (1.15% of its 58,369 cells, 0.94%
of their area). ``make spare-report`` lists every cluster with its place, its
cells, the chain and position of each spare flop and its clock net. The
clusters at the units, on the release layout (place in um from the die's
origin, chain:position):

============ ================ ====== ================= =====================================
Cluster      Place            Domain Flops on chains   Clock nets of the flops
============ ================ ====== ================= =====================================
apb          142.64, 210.47   pclk   16:41, 16:15      clknet_leaf_1_pclk, clknet_leaf_4_pclk
ctrl         142.64, 205.34   clk    15:449, 15:493    clknet_leaf_68_clk, clknet_leaf_69_clk
anchor_in    47.22, 208.31    clk    15:304, 15:366    clknet_leaf_39_clk, clknet_leaf_44_clk
resid_in     43.44, 98.69     clk    3:400, 3:429      clknet_leaf_36_clk, clknet_leaf_35_clk
resid_ctrl   149.50, 122.72   clk    8:222, 8:277      clknet_leaf_140_clk, clknet_leaf_142_clk
lane0        47.06, 132.44    clk    10:510, 10:451    clknet_leaf_29_clk (both)
lane1        51.76, 132.71    clk    10:463, 10:410    clknet_leaf_29_clk, clknet_leaf_30_clk
lane2        138.38, 148.64   clk    12:572, 12:500    clknet_leaf_64_clk (both)
lane3        187.62, 159.44   clk    13:591, 14:28     clknet_leaf_78_clk, clknet_leaf_160_clk
matrix_out   223.97, 141.89   clk    12:2, 12:64       clknet_leaf_168_clk, clknet_leaf_174_clk
cov_lane0    116.78, 99.77    clk    3:535, 3:590      clknet_leaf_58_clk (both)
cov_lane1    106.79, 81.14    clk    3:175, 3:144      clknet_leaf_51_clk, clknet_leaf_49_clk
cov_lane2    136.11, 107.33   clk    6:525, 6:485      clknet_leaf_61_clk, clknet_leaf_126_clk
cov_lane3    164.84, 104.63   clk    6:304, 6:269      clknet_leaf_130_clk, clknet_leaf_75_clk
cov_lane4    112.51, 115.70   clk    7:555, 7:607      clknet_leaf_121_clk, clknet_leaf_122_clk
cov_lane5    131.95, 120.29   clk    8:40, 8:107       clknet_leaf_124_clk, clknet_leaf_63_clk
smoother     195.29, 94.10    clk    4:446, 4:495      clknet_leaf_25_clk, clknet_leaf_94_clk
cov_out      266.46, 63.59    clk    1:472, 1:406      clknet_leaf_104_clk, clknet_leaf_105_clk
============ ================ ====== ================= =====================================

The clusters ``g01`` to ``g24`` fill the rest of the core so that every row
position is in reach. A metal-only fix is judged against the routed
database of the release build, which is not committed: rebuild it from the
release commit with ``make finish`` (``OUTLINE=compact`` for the compact
outline), which gives the same final DEF again.

Register fix (release 1.3)
--------------------------

Release 1.3 is release 1.2's layouts of both outlines with the APB
registers at interface version 2, made in metal only. Every cell, fill cell,
pin and supply shape of 1.2 stays where it was. Software tells the two
versions apart by INFO bits 15:8 (1 or 2).

Register map
~~~~~~~~~~~~

========== ========= ====== ===================================================
Address    Name      Access What version 2 changes
========== ========= ====== ===================================================
0x004      K         RW     A write with a 1 above bit 2 in an enabled byte
                            gets PSLVERR and leaves K as it was (version 1
                            took bits 2:0 and ignored the rest)
0x00C      STATUS    R, W1C Bit 10 ACCESS_ERR: set by every access that
                            completes with PSLVERR, cleared by a STATUS write
                            with ``pstrb[1]`` and bit 10 at 1, by the APB reset,
                            and not by a core reset
0x010      INFO      R      Bits 15:8 read 2
========== ========= ====== ===================================================

The interface's section Registers gives the whole map. With a bridge that
drops PSLVERR, read ACCESS_ERR after each start and configuration write,
and clear it with a STATUS write of 0x400 with ``pstrb`` 0x2. Register
programming above is unchanged otherwise.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

The fix takes 22 spare gates and one ``pclk`` spare flop in each outline
(``spare_apb_flop_0``, which stays on chain 16). An AOI22 stands in for a
NOR2 four times and an OAI22 for a NAND2 once. The port buffer of
``prdata[10]`` was already there, fed by a tie cell, and now takes the
STATUS bit, so both BUFx2 of the ``apb`` cluster stay free.

========= ==================================== =======================================
Outline   Clusters used (cells, distance from  Free after the fix
          the ``apb`` cluster)
========= ==================================== =======================================
wide      ``apb`` (10, incl. the flop),        565 of 588 gates and flops: 123 INV,
          ``ctrl`` (6, 5.1 um), ``g20`` (4,    84 BUF, 79 NAND2, 76 NOR2, 38 AOI22,
          44.8 um), ``lane2`` (3, 62.0 um)     40 OAI22, 42 XOR2, 83 flops (1 on pclk)
compact   ``apb`` (10, incl. the flop),        453 of 476: 99 INV, 68 BUF, 63 NAND2,
          ``g15`` (6, 2.7 um), ``ctrl`` (4,    60 NOR2, 30 AOI22, 32 OAI22, 34 XOR2,
          5.9 um), ``g12`` (3, 34.5 um)        67 flops (1 on pclk)
========= ==================================== =======================================

Near the APB registers some row positions now lie up to 76 um from a free
NOR2 or AOI22 and 60 um from a free NAND2 or OAI22 in the wide outline, and
up to 56 um from a free NOR2 or AOI22 in the compact. Every other kind is
still within 30 um of every row position. ``make
spare-report`` on the fixed layout lists each used spare with its nets, the
counts used and free, and the reach over the free spares.

Layers changed
~~~~~~~~~~~~~~

The fix reroutes the 22 new nets and the 26 existing nets that gained or
lost a pin, on M1 to M7. The masks of M1 to M7 and of the vias V1 to V6
change; M8, M9, V7 and V8, which hold only the supply grid, are unchanged,
as are the cells and fill. In the compact layout the router also moved one
jog of the untouched port net ``pwdata[4]`` by 0.048 um. ``make mask-report``
gives the nets changed on each layer.

Views of release 1.3
~~~~~~~~~~~~~~~~~~~~

``make mfix`` (``OUTLINE=compact`` for the compact outline) writes the views
of the fixed layout into ``build/mfix/views/`` (``build/compact/mfix/views/``),
with the same files as release 1.2. The abstract ``chest.lef`` is byte for
byte release 1.2's in both outlines, so a floorplan of the SoC built on 1.2
holds. The Liberty models, the netlist, the SPEF and the GDS are new, and
the timing of the APB ports that the fix touched (``pslverr``, ``prdata[8]``
to ``prdata[10]``, and the inputs ``psel``, ``penable``, ``pwrite``, ``paddr``,
``pstrb`` and ``pwdata``) must be read from them.

Compact outline
---------------

The block is also delivered in a compact outline: the same netlist, ports,
clocks, modes, constraints and behaviour, laid out in a die of
228.636 x 230.040 um (52,595.4 um2, 17% less than the wide die's
63,502.1 um2). Everything above holds for it except the figures in this
section, which come from the compact layout's whole sign-off and own checks
in release 1.2 (run 26, ``runs/10_respin.rst``). ``make views OUTLINE=compact`` writes its
views, under the same file names, into ``build/compact/views/``, and ``make
views-check OUTLINE=compact`` checks them.

Die and pins
~~~~~~~~~~~~

============================== ==============================================
Item                           Compact outline
============================== ==============================================
Die                            228.636 x 230.040 um, core margin 4.32 um
West and east edges            Same height, pins and spans as the wide die:
                               anchor inputs on the upper half of the west
                               edge, residual inputs on the lower half, matrix
                               outputs on the upper half of the east edge,
                               covariance outputs on the lower half
North edge                     47.4 um shorter; APB pins from 30% to 68% of
                               its length, clocks, resets and scan from 70%
                               to 97%, as in the wide die
Signal pins                    1,040: M4 544, M5 75, M6 368, M7 53
============================== ==============================================

The views check read the compact abstract back: a macro of 228.636 x
230.040 um with 1,040 signal pins for the 1,040 netlist ports, and every
sampled arc faster at FF than at SS (clock to output of ``m_cov_tvalid``
380.0 ps at SS, 234.5 ps at FF). Its timing of the handed-over files matched
the flow within 1.1 ps where each check binds (setup +18.54 ps against
+17.46 ps at SS, hold +10.99 ps against +11.00 ps at FF). Hold at SS read
+34.13 ps from the handed-over files, +33.71 ps in sign-off and +31.38 ps in
the flow, whose timer took a smaller delay for one AO32 arc.

Clocks
~~~~~~

====== ======= ============== ========================
Clock  Corner  Mean arrival   Port registers off mean
====== ======= ============== ========================
clk    SS      293.5 ps       12.4 ps at most
clk    TT      220.6 ps       13.3 ps at most
clk    FF      179.8 ps       13.3 ps at most
pclk   SS      77.6 ps        0.9 ps at most
pclk   FF      44.8 ps        0.7 ps at most
====== ======= ============== ========================

The compact tree is 11.1 ps shorter than the wide die's at SS and 9.0 ps at
FF. An SoC that holds instances of both outlines on one clock must balance
each to its own arrival.

Port hold slack
~~~~~~~~~~~~~~~

The port delays are the same as in the wide die. The least hold slack of
each port group at FF, from ``make slack-report OUTLINE=compact`` on the
compact layout's extracted wires:

=============================== ================== ================
Ports                           Hold slack at FF   Setup slack at SS
=============================== ================== ================
Anchor inputs (``s_anchor_*``)  +25.1 ps           +59.8 ps
Residual inputs (``s_resid_*``) +21.3 ps           +45.4 ps
TREADY outputs to the estimator +76.6 ps           +142.3 ps
Detector inputs (TREADY)        +16.0 ps           +17.5 ps
Detector outputs                +23.6 ps           +73.7 ps
APB inputs                      +15.8 ps           +1,336.8 ps
APB outputs                     +32.6 ps           +1,336.8 ps
Scan inputs                     +22.3 ps           +492.3 ps
Scan outputs                    +45.6 ps           +154.1 ps
=============================== ================== ================

The block's least hold slack in sign-off is +10.5 ps at FF, between two of
its own registers (``u_anchor.write_data[173]`` into the scan input of
``u_anchor.write_data[251]``). After the 4 to 6 ps that the SoC's flat
timing can lose, at least 4.5 ps is left. The ECO stage repaired hold up to
11 ps on the routed wires for it.

Power
~~~~~

The grid has the wide die's layers, rails, ring and straps, 0.8 um on M9 at a
10.8 um pitch, plus ten narrow M9 straps at the ends of the cell rows beside
the macros and at the core's east edge. They too are supply pins.

======================= ======= ========= =================================
Grid                    Layer   Width     Position (x from the die's origin)
======================= ======= ========= =================================
Straps, supply pins     M9      0.8 um    every 10.8 um, VDD and VSS
                                          alternating 5.4 um apart
Row-end straps, VDD     M9      0.4 um    40.73, 54.31, 94.73, 146.09,
                                          221.71 um
Row-end straps, VSS     M9      0.4 um    41.85, 53.19, 132.54, 144.99,
                                          186.53 um
Ring                    M8, M9  1.0 um    1.0 um apart, 1.0 um off the core
Macro straps            M8      1.2 um    over the SRAMs only, 10.8 um pitch
======================= ======= ========= =================================

Sign-off measured the static drop of the compact layout at the workload's
power (99.5 mW), every M9 pin shape held at the ideal supply:

====== ============== =============== ==============================
Rail   Block's drop   Of the 3% limit Left for the SoC's grid
====== ============== =============== ==============================
VDD    7.58 mV        1.08%           1.92% (13.4 mV)
VSS    6.45 mV        0.92%           2.08% (14.6 mV)
====== ============== =============== ==============================

The compact block takes about a third of the 3% on each rail, as the wide
one now does. The same total current enters through a die 17% smaller, so
the SoC's own grid over a compact instance carries a denser current than
over a wide one.

Scan
~~~~

The chains are the wide die's, stitched again by location in the compact
placement, with the compact outline's 68 spare flops: chains 0 and 1 of 613
flops on ``clk`` (inverted from input to output), chains 2 to 15 of 612 on
``clk`` and chain 16 of 46 on ``pclk`` (in phase), so 613 cycles load or
unload every chain. The project's scan flush shifted a pattern through all
17 chains of the compact netlist in simulation.

Spare cells
~~~~~~~~~~~

The compact outline has 34 clusters of the kinds above, 544 cells (0.97% of
its 56,011 cells, 0.77% of their area), and every row position lies within
29.2 um of a cell of each kind. The clusters at the units, on the release
layout:

============ ================ ====== ================= =====================================
Cluster      Place            Domain Flops on chains   Clock nets of the flops
============ ================ ====== ================= =====================================
apb          142.64, 221.53   pclk   16:16, 16:40      clknet_leaf_0_pclk, clknet_leaf_3_pclk
ctrl         142.64, 215.59   clk    15:227, 15:172    clknet_leaf_172_clk, clknet_leaf_174_clk
anchor_in    47.22, 217.49    clk    15:436, 15:359    clknet_leaf_165_clk, clknet_leaf_163_clk
resid_in     43.44, 108.94    clk    7:168, 7:106      clknet_leaf_16_clk, clknet_leaf_17_clk
resid_ctrl   148.04, 132.71   clk    9:324, 9:272      clknet_leaf_124_clk, clknet_leaf_125_clk
lane0        46.20, 175.91    clk    14:186, 14:111    clknet_leaf_23_clk (both)
lane1        51.76, 137.84    clk    10:115, 10:128    clknet_leaf_22_clk (both)
lane2        137.84, 159.71   clk    12:492, 12:557    clknet_leaf_48_clk (both)
lane3        174.39, 138.10   clk    10:459, 10:488    clknet_leaf_80_clk (both)
matrix_out   211.71, 152.15   clk    11:336, 11:305    clknet_leaf_109_clk, clknet_leaf_84_clk
cov_lane0    129.52, 105.17   clk    6:606, 6:559      clknet_leaf_39_clk (both)
cov_lane1    115.26, 124.61   clk    9:496, 9:448      clknet_leaf_37_clk, clknet_leaf_38_clk
cov_lane2    159.22, 100.03   clk    5:353, 5:384      clknet_leaf_135_clk, clknet_leaf_134_clk
cov_lane3    182.49, 113.00   clk    8:281, 8:286      clknet_leaf_114_clk, clknet_leaf_115_clk
cov_lane4    146.42, 122.17   clk    7:588, 8:15       clknet_leaf_121_clk, clknet_leaf_122_clk
cov_lane5    150.74, 109.75   clk    6:506, 6:454      clknet_leaf_139_clk, clknet_leaf_137_clk
smoother     187.62, 43.88    clk    2:193, 2:131      clknet_leaf_158_clk (both)
cov_out      219.81, 60.08    clk    3:224, 3:166      clknet_leaf_143_clk, clknet_leaf_142_clk
============ ================ ====== ================= =====================================

The clusters ``g01`` to ``g16`` fill the rest of the compact core.

Low-power compact block (release 2.0)
-------------------------------------

Release 2.0 is a new layout of the compact block with interface version 2
and clock gates inferred in synthesis. It goes in place of release 1.3's
compact block: the die, the pins, the macro places, the power grid and the
abstract are release 1.3's, and the function is version 2's. Everything in
the Compact outline section holds for it except the figures below, which
come from the spin's whole sign-off and own checks (run 38,
``runs/14_low_power_spin.rst``). ``make lp`` writes its views, under the same
file names, into ``build/lp/views/``, and ``make views-check OUTLINE=compact
LAYOUT_BUILD=build/lp`` checks them.

Abstract
~~~~~~~~

``chest.lef`` of release 2.0 is byte for byte the LEF of release 1.3's
compact block, so a floorplan of the SoC built on 1.3 holds. The spin lays
every signal pin from release 1.3's list, and sign-off's frozen check found
the pins, the outline and the layers M8, M9, V7 and V8 unchanged from the
compact base. The Liberty models, the netlist, the SPEF and the GDS are new.

Clocks
~~~~~~

The mean arrival of ``clk`` at the registers stays within 5 ps of release
1.3's compact figures, so the SoC's tree needs no change. The project's
arrival check measured it on the final layout, extracted as sign-off does:

====== ======= ============== ================ ========================
Clock  Corner  Mean arrival   Against 1.3      Port registers off mean
====== ======= ============== ================ ========================
clk    SS      294.7 ps       +1.2 ps          11.4 ps at most
clk    TT      219.6 ps       -1.0 ps          14.2 ps at most
clk    FF      177.5 ps       -2.3 ps          16.4 ps at most
pclk   SS      76.7 ps        -0.9 ps          1.5 ps at most
pclk   TT      55.7 ps        -0.8 ps          1.5 ps at most
pclk   FF      44.1 ps        -0.8 ps          1.6 ps at most
====== ======= ============== ================ ========================

About 2,240 registers sit behind 47 inferred clock gates, besides the 5,344
behind the 53 instantiated ones. Every gate's test enable is ``scan_en``,
so every register shifts in scan mode. The spare flops hang on ungated
leaves of their clock, so a later fix's register gets a running clock.

Port hold slack
~~~~~~~~~~~~~~~

The port delays are those of the compact outline. The least slack of each
port group, from ``make slack-report OUTLINE=compact LAYOUT_BUILD=build/lp``
on the final layout's extracted wires:

=============================== ================== ================
Ports                           Hold slack at FF   Setup slack at SS
=============================== ================== ================
Detector TREADY inputs          +18.4 ps           +25.4 ps
Detector outputs                +21.6 ps           +67.8 ps
Anchor inputs                   +28.0 ps           +61.4 ps
Residual inputs                 +23.0 ps           +66.1 ps
Estimator TREADY outputs        +64.2 ps           +171.5 ps
APB inputs                      +15.3 ps           +1,280.5 ps
APB outputs                     +28.6 ps           +1,280.5 ps
Scan inputs                     +13.6 ps           +551.7 ps
Scan outputs                    +48.6 ps           +188.6 ps
=============================== ================== ================

Power
~~~~~

Sign-off's power on the workload, at each corner:

====== ========== ========== ===================================
Corner Power      SRAMs      Standard cells
====== ========== ========== ===================================
TT     98.89 mW   69.48 mW   29.41 mW
SS     95.22 mW   69.48 mW 25.74 mW
FF     108.09 mW   69.48 mW 38.61 mW
====== ========== ========== ===================================

The SRAMs' figure includes the 35.0 mW that the specification states for
them, which is the same at every corner. At TT the block draws 0.65 mW less
than release 1.3's compact block (99.54 mW), not the 90.0 mW that the spin
aimed at. The drop at the workload's power, every M9 pin shape held at the
ideal supply:

====== ============== =============== ==============================
Rail   Block's drop   Of the 3% limit Left for the SoC's grid
====== ============== =============== ==============================
VDD    7.58 mV    1.08%    1.92% (13.4 mV)
VSS    5.69 mV    0.81%    2.19% (15.3 mV)
====== ============== =============== ==============================

Scan
~~~~

The spin's chains are stitched anew by location: 16 chains of 611 or 612
flops on ``clk`` and chain 16 of 47 on ``pclk``, 9,835 flops with the 62
spare flops, so 612 cycles load or unload every chain. The project's scan
flush shifted a pattern through all 17 chains of the final netlist.

Spare cells
~~~~~~~~~~~

The spin has 31 clusters of the kinds of release 1.2, 496 cells (0.91% of
the standard cells), none used. Every row position lies within 29.2 um of a
cell of each kind, in a straight line. The 60 ``clk`` spare flops sit on
ungated ``clk`` leaves and the two ``pclk`` flops in the ``apb`` cluster,
1.1 um from the median of the ``pclk`` registers. The cluster table is
``build/lp/checks/spares.tsv`` from ``make spare-report OUTLINE=compact
LAYOUT_BUILD=build/lp``.

Views of release 2.0
~~~~~~~~~~~~~~~~~~~~

The views are the same files as release 1.3's, each written with one corner
loaded. ``make views-check OUTLINE=compact LAYOUT_BUILD=build/lp`` timed the
handed-over files alone and read them back, and passed.

Low-power compact block with gated SRAM clocks (release 2.1)
------------------------------------------------------------

Release 2.1 is release 2.0 with gated SRAM clocks: each SRAM is clocked
through a gate of its own, whose enable is the macro's chip enable and
whose test enable is ``scan_en``, and the anchor store's write data
register holds between written beats. The function, the interface and the
register map are version 2's. It goes in place of release 2.0 or 1.3's
compact block: everything in the sections above holds for it except the
figures below, which come from run 47's whole sign-off and own checks
(``runs/16_gated_sram_clocks.rst``). ``make lp`` writes its views into
``build/lp/views/``.

Abstract
~~~~~~~~

``chest.lef`` is byte for byte release 1.3's compact LEF (``cmp`` of run
47's against the LEF of release 1.3's fixed compact layout, which ``make
release-check`` holds to its checksums on the same build), and sign-off's
frozen check found the pins, the outline and the layers M8, M9, V7 and V8
unchanged from the compact base.

Clocks
~~~~~~

The mean arrival at the registers stays within 5 ps of release 1.3's
compact figures, so the SoC's tree needs no change (``make arrival-check``
on the final layout, extracted as sign-off does):

====== ======= ============== ================ ========================
Clock  Corner  Mean arrival   Against 1.3      Port registers off mean
====== ======= ============== ================ ========================
clk    SS      292.5 ps       -1.0 ps          10.4 ps at most
clk    TT      222.5 ps       +1.9 ps          10.3 ps at most
clk    FF      182.9 ps       +3.1 ps          10.1 ps at most
pclk   SS      76.8 ps        -0.8 ps          1.3 ps at most
pclk   TT      55.8 ps        -0.7 ps          1.2 ps at most
pclk   FF      44.2 ps        -0.7 ps          1.2 ps at most
====== ======= ============== ================ ========================

Each SRAM clock pin keeps release 2.0's arrival within 5 ps at SS and FF
(run 47: at most 4.49 ps off at SS and 3.40 ps at FF; the table is in the
run's record), so the macro inputs keep their hold budget and the read
paths their time. Each SRAM's gate stands beside its clock pin and is
clocked from a tap ahead of the register leaves, outside the tree's
balance. In scan shift every gate is open through ``scan_en``.

Port slack
~~~~~~~~~~

The port delays are those of the compact outline. The least slack of each
port group, from ``make slack-report`` on the final layout's extracted
wires (the flow's timer):

=============================== ================== ================
Ports                           Hold slack at FF   Setup slack at SS
=============================== ================== ================
Detector TREADY inputs          +22.3 ps           +13.7 ps
Detector outputs                +22.3 ps           +45.9 ps
Anchor inputs                   +14.9 ps           +96.1 ps
Residual inputs                 +14.3 ps           +54.9 ps
Estimator TREADY outputs        +42.7 ps           +160.6 ps
APB inputs                      +14.1 ps           +1,284.6 ps
APB outputs                     +26.6 ps           +1,284.6 ps
Scan inputs                     +17.9 ps           +505.1 ps
Scan outputs                    +36.4 ps           +148.5 ps
=============================== ================== ================

Sign-off's hold at FF over all paths is +10.7 ps and its setup at SS
+18.1 ps.

Power
~~~~~

Sign-off's power on the workload, at each corner (run 47):

====== ========== ========== ===================================
Corner Power      SRAMs      Standard cells
====== ========== ========== ===================================
TT     70.15 mW   40.60 mW   29.55 mW
SS     66.55 mW   40.60 mW   25.95 mW
FF     79.39 mW   40.61 mW   38.79 mW
====== ========== ========== ===================================

The SRAMs' figure holds the 35.0 mW that the specification states for
them, at every corner, and 5.60 mW from their timing models, against
34.48 mW in release 2.0. **The saving is what the kit's SRAM timing model
charges for a clock edge**: that model puts almost all of a macro's power
on its clock pin, whatever the chip enable. A memory whose clock power
depends on its chip enable draws less on an idle edge than this model
charges, and would save less behind the gate. The
block's own drop at this power, every M9 pin shape held at the ideal
supply:

====== ============== =============== ==============================
Rail   Block's drop   Of the 3% limit Left for the SoC's grid
====== ============== =============== ==============================
VDD    5.47 mV    0.78%    2.22% (15.5 mV)
VSS    5.00 mV    0.71%    2.29% (16.0 mV)
====== ============== =============== ==============================

Spare cells
~~~~~~~~~~~

31 clusters of the kinds of release 1.2, 496 cells (0.88% of the standard
cells), none used; every row position lies within 28.7 um of a cell of
each kind. The ``clk`` spare flops sit on ungated ``clk`` leaves and the
two ``pclk`` flops in the ``apb`` cluster (``make spare-report``).

Views of release 2.1
~~~~~~~~~~~~~~~~~~~~

The views are the same files as release 1.3's, each written with one
corner loaded. ``make views-check OUTLINE=compact LAYOUT_BUILD=build/lp``
timed the handed-over files alone and read them back, and passed: setup at
SS in mode func 14.19 ps against the flow's 13.66 ps, hold at FF 11.46 ps
against 11.45 ps.

Start and status fix (releases 2.2 and 1.4)
-------------------------------------------

Releases 2.2 and 1.4 are releases 2.1 and 1.3 with the start and status
fix (the interface's section Start, and its section Interface versions). A
start written while a path holds part of a slot or symbol is adopted when
the next TUSER beat ends that unit, and the unit that the beat begins runs
under the new N and k; in the earlier releases PENDING could stay 1 until a
core reset, and a slot could be lost. The first access after an APB reset
reads the running core, where the earlier releases read CORE_READY and
ARMED as 0 for two or three ``pclk`` cycles and refused a start. Nothing
else of the function, ports or registers changes, and INFO reads version 2.

Release 2.2 goes in place of release 2.1, 2.0 or 1.3's compact block, and
release 1.4 in place of release 1.3 in either outline. Each keeps its
base's placement, clock tree, pins, grid and abstract (``chest.lef`` byte
for byte the base's), so every figure of the sections above and of the
base's release holds, within the changes below from runs 62 to 64
(``runs/18_start_fix.rst``):

======================== ================= ================= =================
Figure                   Release 2.2       Release 1.4 wide  Release 1.4
                                                             compact
======================== ================= ================= =================
Setup at SS              +17.5 ps          +16.9 ps          +19.5 ps
Hold at FF               +10.7 ps          +11.9 ps          +10.5 ps
Power at TT              70.152 mW         99.952 mW         99.544 mW
Drop, worse rail         0.78%             1.09%             1.08%
======================== ================= ================= =================

The spin's mean clock arrival and SRAM clock pins are release 2.1's within
0.03 ps (``make arrival-check`` of runs 47 and 62). Two spare flops became the new flag
registers and stay on their scan chains; the other spares are unused.
``make lp-sfix`` writes release 2.2's views into ``build/lp_sfix/views/``,
and ``make sfix`` release 1.4's into ``build/sfix/views/`` and
``build/compact/sfix/views/``. Their views checks passed within 1.47, 0.71
and 1.09 ps.

Busy status fix (releases 2.3 and 1.5)
--------------------------------------

Releases 2.3 and 1.5 are releases 2.2 and 1.4 with the busy status fix.
SLOT_BUSY and SYMBOL_BUSY stay 1 across the TUSER beat that ends a held
slot or symbol, where releases 2.2 and 1.4 read them as 0 for two ``clk``
cycles while the path held the new unit. Software that polls STATUS for an
idle path no longer sees one there. Nothing else of the function, ports or
registers changes, and INFO reads version 2.

Release 2.3 goes in place of release 2.2 (or 2.1, 2.0, or 1.3's compact
block), and release 1.5 in place of release 1.4 in either outline. Each
keeps its base's placement, clock tree, pins, grid and abstract
(``chest.lef`` byte for byte the base's). Four cells were added, and the
figures of runs 66 to 68 (``runs/20_busy_fix.rst``) are these:

======================== ================= ================= =================
Figure                   Release 2.3       Release 1.5 wide  Release 1.5
                                                             compact
======================== ================= ================= =================
Setup at SS              +17.5 ps          +16.9 ps          +18.7 ps
Hold at FF               +10.7 ps          +12.2 ps          +10.5 ps
Power at TT              70.152 mW         99.953 mW         99.544 mW
Drop, worse rail         0.78%             1.09%             1.08%
======================== ================= ================= =================

The spin's SRAM clock pins are release 2.2's within 0.004 ps. ``make
lp-bfix`` writes release 2.3's views into ``build/lp_bfix/views/``, and
``make bfix`` release 1.5's into ``build/bfix/views/`` and
``build/compact/bfix/views/``. Their views checks passed within 1.48, 0.83
and 1.08 ps.
