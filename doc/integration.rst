Tubesnout-CHEST integration notes
=================================

Tubesnout-CHEST is delivered as a hard macro in two outlines of the same
design: the wide die of 276.048 x 230.040 um, and the compact die of
228.636 x 230.040 um (section Compact outline). The baseband SoC places four
instances, one per carrier. Each instance sits between the channel estimator
on its west side and the MIMO detector on its east side, with APB, clocks,
resets and scan on its north edge. The figures up to the section Compact
outline are the wide die's and come from release 1.0, whose run record in
``runs/`` names the commit and the sign-off run that gave them.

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
flow's worst slack in OpenSTA within 0.4 ps (setup +17.65 ps at SS, hold
+6.49 ps at FF, func mode). The readback placed one instance in a die of its
own. It found the macro 276.048 x 230.040 um, 1,040 signal pins for 1,040
netlist ports plus VDD and VSS, and the pins on M4 (548), M5 (79), M6 (364)
and M7 (49). Every arc that it sampled was faster at FF than at SS, for
example a clock-to-output of 417.5 ps at SS and 260.0 ps at FF on
``m_cov_tvalid``. Shift mode is read in that check but its slack is not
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
clk    SS      308.6 ps       10.7 ps at most          9,730 and 10 SRAMs
clk    TT      235.7 ps       8.6 ps at most
clk    FF      195.2 ps       8.1 ps at most
pclk   SS      77.2 ps        1.0 ps at most           48
pclk   FF      44.4 ps        0.9 ps at most
====== ======= ============== ======================== =======================

The SRAM clock pins are clocked 40 to 90 ps ahead of the registers' mean at
SS, which gives their inputs hold margin.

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
Anchor inputs (``s_anchor_*``)  +17.1 ps           +30.4 ps
Residual inputs (``s_resid_*``) +14.5 ps           +25.7 ps
TREADY outputs to the estimator +70.8 ps           +157.0 ps
Detector inputs (TREADY)        +13.8 ps           +17.6 ps
Detector outputs                +25.1 ps           +64.5 ps
APB inputs                      +13.9 ps           +1,329.1 ps
APB outputs                     +34.0 ps           +1,329.1 ps
Scan inputs                     +6.5 ps            +455.7 ps
Scan outputs                    +25.8 ps           +159.7 ps
=============================== ================== ================

The block's least hold slack in sign-off, +6.8 ps at FF, is on
``scan_in[16]`` into the first flop of chain 16, and the least between two of
the block's registers is +7.9 ps. ``rst_n`` has no hold check, because it is asynchronous
and reaches only the reset synchronizers. Confirm the margin at your own
launch registers by timing the block with its views, or flat inside the SoC.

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
at its next slot or symbol boundary, and the stored estimates start again.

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
Ring                    M8, M9  1.0 um         none     1.0 um apart, 1.0 um off the core
Macro straps            M8      1.2 um         10.8 um  Horizontal, over the SRAMs only
======================= ======= ============== ======== =================================

The static drop limit is 3% per rail at the typical corner. Sign-off measured
it on the release layout at the workload's power (99.4 mW, of which 69.5 mW is
the SRAMs' stated power), with every M9 strap held at the ideal supply:

====== ============== =============== ==============================
Rail   Block's drop   Of the 3% limit Left for the SoC's grid
====== ============== =============== ==============================
VDD    15.1 mV        2.15%           0.85% (6.0 mV)
VSS    18.9 mV        2.70%           0.30% (2.1 mV)
====== ============== =============== ==============================

The SoC's bumps and grid add their own drop on top of the block's, so the
3% must be shared between the levels, and on VSS little of it is left. The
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

======== ======= ======= =========================
Chains   Clock   Flops   Output
======== ======= ======= =========================
0 to 15  clk     608     In phase with the input
16       pclk    44      In phase with the input
======== ======= ======= =========================

To shift, hold ``scan_mode`` and ``scan_en`` at 1 and run both clocks at
100 MHz, 608 cycles to load or unload every chain. To capture, set
``scan_en`` to 0 with ``scan_mode`` still 1, and pulse the clock of the
domain under test once. Chains never mix clock domains, so no lockup latch is
needed. The chain flops of ASAP7 have only an inverted output, so data is
inverted at every stage, and since every chain has an even length a pattern
leaves in phase. In functional mode tie ``scan_en`` and ``scan_mode`` to 0.
The project's scan flush (``make scan-flush``) shifted a pattern through all
17 chains of the release netlist in simulation.

Compact outline
---------------

The block is also delivered in a compact outline: the same netlist, ports,
clocks, modes, constraints and behaviour, laid out in a die of
228.636 x 230.040 um (52,595.4 um2, 17% less than the wide die's
63,502.1 um2). Everything above holds for it except the figures in this
section, which come from the compact layout's whole sign-off and own checks
(``runs/08_compact_signoff.rst``). ``make views OUTLINE=compact`` writes its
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
376.0 ps at SS, 232.9 ps at FF). Its timing of the handed-over files matched
the flow within 0.4 ps (setup +14.44 ps against +14.13 ps at SS, hold
+10.70 ps against +10.71 ps at FF).

Clocks
~~~~~~

====== ======= ============== ========================
Clock  Corner  Mean arrival   Port registers off mean
====== ======= ============== ========================
clk    SS      291.8 ps       10.1 ps at most
clk    TT      219.4 ps       8.3 ps at most
clk    FF      179.6 ps       7.8 ps at most
pclk   SS      76.1 ps        0.7 ps at most
pclk   FF      44.0 ps        0.8 ps at most
====== ======= ============== ========================

The compact tree is 16.8 ps shorter than the wide die's at SS and 15.6 ps at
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
Anchor inputs (``s_anchor_*``)  +24.3 ps           +57.8 ps
Residual inputs (``s_resid_*``) +24.4 ps           +14.1 ps
TREADY outputs to the estimator +83.2 ps           +131.8 ps
Detector inputs (TREADY)        +20.0 ps           +15.8 ps
Detector outputs                +23.3 ps           +74.6 ps
APB inputs                      +14.9 ps           +1,316.3 ps
APB outputs                     +35.1 ps           +1,316.3 ps
Scan inputs                     +20.8 ps           +541.3 ps
Scan outputs                    +51.4 ps           +191.6 ps
=============================== ================== ================

The block's least hold slack in sign-off is +10.0 ps at FF, between two of
its own registers (a scan input), against +6.8 ps in the wide die, because
the compact layout's ECO stage repaired hold up to 9 ps on the routed wires.
Hold inside a block can read a few ps worse in the SoC's flat timing than
alone, so the compact block keeps that much more in hand.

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
power (100.1 mW), every M9 pin shape held at the ideal supply:

====== ============== =============== ==============================
Rail   Block's drop   Of the 3% limit Left for the SoC's grid
====== ============== =============== ==============================
VDD    7.58 mV        1.08%           1.92% (13.4 mV)
VSS    7.78 mV        1.11%           1.89% (13.2 mV)
====== ============== =============== ==============================

The compact block takes about a third of the 3% on each rail, where the wide
die takes 2.15% and 2.70%. The same total current enters through a die 17%
smaller, so the SoC's own grid over a compact instance carries a denser
current than over a wide one.

Scan
~~~~

The chains are the wide die's, stitched again by location in the compact
placement: 16 chains of 608 flops on ``clk`` and one of 44 on ``pclk``, each
in phase from input to output. The project's scan flush shifted a pattern
through all 17 chains of the compact netlist in simulation.
