Compact outline: power grid from its drop map
=============================================

Runs 17 and 18 of the runs table. Finding 15 of the design review asks for
the compact outline's grid to be designed from the drop map of its own
placement at the workload's power, not from the wide die's map. The
derivative aims for at most 2.0% of static drop per rail, so that a third of
the specification's 3% is left for the SoC's grid.

The drop maps come from sign-off's ``ir`` check, which writes each cell
supply pin's voltage with every M9 strap held at the ideal supply, at the
power of the testbench's workload run. ``make drop-map`` bins them into 5 um
tiles (``scripts/drop_map.py``). The check needs extracted wires, so the
first map is of a routed layout: arrangement A of ``06_compact_floorplan.rst``
on the wide die's grid, taken through detailed routing (run 17), judged with
``signoff run signoff/chest_compact.toml --only ir``.

The first map (run 17)
----------------------

============ ========= ===============================================================
Rail         Worst     Where
============ ========= ===============================================================
VDD          1.707%    ``clkbuf_2_0__f_clk`` at (104.3, 137.4) um, the band's top row,
                       midway between two VDD stacks 10.8 um apart
VSS          2.034%    ``macro_clock_buffer_3`` at (131.2, 202.5) um, the west end of
                       the rows in the A2/A3 channel
============ ========= ===============================================================

The VSS map (``compact/first_layout_vss_drop.png``, red at 3%) is hottest at
the ends of the rows in the macro channels. Along the worst row the drop
falls from 14.2 mV at its west end (x = 130.68 um) to 5.0 mV at the VSS stack
6 um east of it: the nearest VSS strap to the west lies over A2, where its
stacks go to the SRAM's pins, not to the rails, so the row is fed from one
side only, and the SRAM clock buffers and tree buffers sit at that end. The
same holds wherever the 10.8 um pitch left a row end with no stack of one
net within 3.0 um: both ends of the A0/A1, R0/R1 and S0/S1 channel, both ends
of the A2/A3 and S2/S3 channel, the west end of the band and of the east
strip, and the core's east edge. Over the whole block, 99% of the pins read
under 0.5%. The wide die's map had the same pattern: its worst VSS
pin was a clock buffer at the west end of the S0/S1 channel.

The design
----------

The current is at the row ends, so the grid keeps the wide die's straps (M9,
0.8 um wide at a 10.8 um pitch, M8 over the SRAMs) and adds a strap of each
net wherever a row end has no stack of that net within 3.0 um inside the
row. The floorplan's grid script finds those ends from the cut rows, places
each strap as near the end as it can stand 0.7 um clear of every other strap,
builds the grid again and stops with an error if any end is still unserved.
The supplies are ideal at the M9 straps, so a strap's own width counts for
nothing and the extra ones are 0.4 um wide. The grid generator left out such
a strap 0.48 um from another and drew it at 0.68 um; with 0.8 um straps it
left one out at 1.0 um and drew it at 1.28 um. Ten straps were added
(``flow/outlines/compact.tcl``, ``flow/pdn.tcl``):

- VDD and VSS at both ends of the west channel (A0/A1, R0/R1, S0/S1), 40.7,
  41.9, 53.2 and 54.3 um;
- VSS at the west end and VDD and VSS at the east end of the A2/A3 and S2/S3
  channel, 132.5, 145.0 and 146.1 um;
- VDD at the west end of the band, 94.7 um;
- VSS at the west end of the east strip, 186.5 um, and VDD at the core's east
  edge, 221.7 um.

Macro stacks stay at four columns, and rail stacks at two. The M9 straps and
the ring's sides are the block's supply pins: 27 pin shapes for VDD and 28
for VSS, against 22 and 23 before.

The result (run 18)
-------------------

The whole flow ran again from the floorplan with the new grid. The ECO stage
now also keeps a hold margin in this outline (repair below 8 ps, up to
9 ps), because run 17 ended at +5.3 ps at FF: it found +4.4 ps of hold at FF on the extracted wires, repaired it to +10.7 ps with
1,719 hold cells and 4,013 nets routed again, with no routing violation.
Sign-off's ``ir`` check in the whole sign-off of this layout
(``08_compact_signoff.rst``):

============ ========= ========================= ====================================
Rail         Worst     Of the 3% limit           Where
============ ========= ========================= ====================================
VDD          1.082%    0.36 of it; 1.92% left    the supply pin of R1, at (74.2, 114.2) um
VSS          1.112%    0.37 of it; 1.89% left    ``macro_clock_buffer_6``, (54.9, 136.1) um
============ ========= ========================= ====================================

Both rails meet the 2.0% aim with about 0.9% to spare. The worst VSS pin is
an SRAM clock buffer in the west channel, at the top of the R0/R1 pair, and
the next hottest tiles are at the band's west end (1.10%). The worst VDD pin is an SRAM's
own supply pin, where its stated 1.5 mW enters through the stacks of four
columns. Of 442,205 pins, 45 read over 1.0% on VSS and 2 on VDD
(``compact/final_vss_drop.png``, ``compact/final_vdd_drop.png``, red at 3%).

What limits it now: the clock buffers, the largest loads on a rail, where
they sit between two stacks, and the SRAMs' own supply pins behind stacks of
four columns at most. Halving the strap pitch would cut the rails' share at
the cost of twice the stacks across M3 to M8; the aim did not need it.

Fewer supply pins do not mean less current into the block: the SoC's grid
still carries the whole 3% budget's current through the M9 straps, and its
own drop up to them comes on top of the block's, as the integration notes
say.
