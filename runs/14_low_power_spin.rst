Low-power spin of the compact outline
=====================================

Runs 33 to 38 of the runs table. The spin (``chest_lp``) synthesizes
interface version 2 with clock gates inferred and lays it out anew in the
compact outline's die, pins, macro places and grid. The plan's section
Low-power spin of the compact outline (release 2.0) gives the breakdown of
release 1.3's power and the rules that these runs settled. Every power
figure below is sign-off's ``power_mw`` on its workload at TT, from
``signoff run signoff/chest_lp.toml --only power`` on that run's layout, or
from the whole sign-off where run 38 is named. The arrivals are from ``make
arrival-check``, which extracts the final DEF as sign-off does (it read
release 1.3's compact layout within 0.07 ps of sign-off).

Runs
----

=== =============================================== ========= ======================== ========= ========
Run What changed                                    Power     Mean clk arrival against Setup at  Hold at
                                                              1.3 (SS, TT, FF)         SS (flow) FF (flow)
=== =============================================== ========= ======================== ========= ========
33  329 gates of 4 to 7 bits on ICGx1, tree of      101.93 mW not measured (flow: +9.1 +11.9 ps  +11.9 ps
    BUFx12f and BUFx16f, power recovery                       ps at SS)
34  Every gate ICGx3, banks over 64 split, delay    101.85 mW -1.1, +1.2, +2.8 ps      +6.6 ps   +11.0 ps
    cells at the root
35  47 gates of 8 to 64 bits, tree from BUFx4f      98.36 mW  +3.9, +3.2, +2.7 ps      +25.2 ps  +12.6 ps
36  Balance aimed at 316.4 ps with the root cell    stopped   after the tree
    sized
37  Balance aimed at 318.4 ps; whole sign-off       98.36 mW  not measured             +24.1 ps  +11.4 ps
    found 900 pins moved
38  Pins laid from release 1.3's list               98.89 mW  +1.2, -1.0, -2.3 ps      +22.6 ps  +11.6 ps
=== =============================================== ========= ======================== ========= ========

Release 1.3's compact layout draws 99.54 mW, and the spin's aim is 90.0 mW.
Run 38 is the spin as released.

Inferred gates on small banks (run 33)
--------------------------------------

The first synthesis inferred gates for every enable of 4 bits or more,
with no largest bank. Synthesis split each set of registers into banks of
at most 7 bits, the load that it takes for an ICGx1, and made 329 gates over
2,243 registers. The tree builder put a buffer behind almost every gate,
built 792 buffers against 617 in release 1.3, and balanced the tree to
329.9 ps at SS on the placement's estimates, 13.5 ps later than release
1.3's 316.4 ps at the same stage. The deepest branch was behind the largest
instantiated gates, 125 ps from the gate to its flops.

The power rose by 2.4 mW, because the clock tree grew by 2.4 mW and the
gates added 0.7 mW, while the flops fell by only 0.8 mW. On the workload
only 381 of the 2,243 gated registers draw under 0.3 uW: most of the
registers with an enable load in most cycles.

Gate size and the tree's arrival (run 34)
-----------------------------------------

``lp/clock_balance.tcl`` can only delay the tree, so the tree must come out
early. With the placement of run 33 the tree builder was tried with other
gate cells, each only to the end of the tree:

=================================================== ========= =============================
Gates                                               Arrival   Gates with a buffer behind
=================================================== ========= =============================
ICGx1, as synthesized                               329.9 ps  all but 6
ICGx1 up to 16 registers, ICGx2 up to 64, ICGx4     326.3 ps
the same, banks over 64 split with a copy of the    325.1 ps
gate
every gate ICGx2, banks split                       344.5 ps  195 of 437
every gate ICGx3, banks split                       309.3 ps  167 of 437
every gate ICGx3, no split                          324.7 ps  92 of 382
=================================================== ========= =============================

The arrival moves with the tree builder's levels rather than with the gate
size. ICGx3 with split banks was the one setting early enough, and run 34
took it. Its tree came out at 315.0 ps after the clock tree stage's repairs,
within 2 ps of the aim with no delay cell, and its arrival after routing
passed the check at all three corners. Its power stayed at 101.85 mW, with
the tree at 6.25 mW and the gates at 1.17 mW.

Fewer gates and smaller tree buffers (run 35)
---------------------------------------------

Two changes went into run 35, both from the breakdown of runs 33 and 34:

- Synthesis gates banks of 8 to 64 bits (``-max_bits 64``), which merges
  the 7-bit banks into 47 gates. The least bank of 8 is derived in the plan
  from the gate's own power against its flops' clock pins.
- The tree builder may use BUFx4f, BUFx6f and BUFx8 as well as BUFx12f and
  BUFx16f. On run 34's placement this gave 615 buffers in place of 796 and
  about 1 mW less in the clock group of the layout tool's estimate, with
  the tree 9.7 ps earlier.

With both, the tree came out at 308.6 ps, a BUFx6f at the root took it to
321.9 ps, and the power fell to 98.36 mW, 1.18 mW under release 1.3's.

Clock balance (runs 36 to 38)
-----------------------------

Run 35's arrival after routing was +3.9 ps at SS and +2.7 ps at FF from
release 1.3's, within 5 ps but off centre. Run 36 aimed at 316.4 ps and
sized the root cell. It had no delay cell, and the root's BUFx6f gave
314.2 ps, which by run 35's offsets would have put FF 5.2 ps early, so it
was stopped after the tree. Run 37 aimed at 318.4 ps, the figure that
centres run 35's SS and FF offsets, and took the delay cell nearest it
again, with the root cell sized for the rest. Run 38, with the pins laid
from release 1.3's list, came out at 318.3 ps with no delay cell, and after
routing at +1.2 ps at SS, -1.0 ps at TT and -2.3 ps at FF:

.. code-block:: text

   clock_arrival: clock  corner    mean_ps     ref_ps    diff_ps    port_ps
   clock_arrival: clk    SS         294.73     293.50      +1.23      11.36
   clock_arrival: clk    TT         219.57     220.60      -1.03      14.24
   clock_arrival: clk    FF         177.48     179.80      -2.32      16.36
   clock_arrival: PASS

Pins (run 37)
-------------

The whole sign-off of run 37 failed its frozen check on the pins:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 623 s
           fail pins: 900 changes: clk (was M5 191.328 229.956 191.352 230.04,
           is M7 212.352 229.971 212.384 230.04), ...

The floorplan's pin placer spreads each edge's pins by the netlist's
connections, so the spin's own netlist moved 900 of the 1,040 signal pins
within their edges. ``scripts/pin_list.py`` wrote release 1.3's compact pins
to ``lp/compact_pins.txt``, and the spin's floorplan now lays every signal
pin from it (``lp/frozen_pins.tcl``). The same run's faults check also
failed on ``spare_input_floating``, which plants its fault on a spare gate in
use, and the spin uses none. The spin's configuration leaves that fault
out; the spare report's other three faults stay. Grid, outline, routing,
timing, power and the other checks passed in run 37.

Power by run
------------

=================== ======== ======== ======== ======== ========
Part, mW            1.3      Run 33   Run 34   Run 35   Run 38
=================== ======== ======== ======== ======== ========
flops               11.94    11.10    11.41    10.98    10.89
clock gates         0.05     0.79     1.17     0.24     0.25
clock tree          5.14     7.57     6.25     4.78     5.06
other logic         12.94    12.99    13.53    12.88    13.21
of it hold buffers  1.11     1.49     1.76     1.54     1.60
of it repair        2.46     2.09     2.08     2.27     2.36
buffers
SRAMs               69.48    69.48    69.48    69.48    69.48
``power_mw``        99.54    101.93   101.85   98.36    98.89
=================== ======== ======== ======== ======== ========

Run 38's whole sign-off (``signoff run signoff/chest_lp.toml --record``)
ended SIGNOFF OPEN, with 29 checks passed and the power goal open in
``tb/pending``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 424 s
   PASS  ir           2 of 2 items passed, 1146 s
   PASS  drc          3 of 3 items passed, 1248 s
   OPEN  goals        12 of 13 items passed, 0 s
           fail power_mw: 98.886 (at most 90) [open: ...]
   SIGNOFF OPEN chest_lp (not signed off): 29 passed; open: goals; not
   applicable: antenna, rebuilt, levels, record

Its setup slack at SS was +26.5 ps, its hold slack +10.95 ps at FF and
+31.3 ps at SS, and its drop 1.08% on VDD and 0.81% on VSS. The own checks
all passed on it (floorplan, scan flush through all 17 chains, four-state
check, SLVT at 12.2%, spare report, slack report, views check, arrival check
and release check).

The SRAMs' 69.48 mW does not move: 34.48 mW is their clock pins' and pins'
power in their timing models and 35.0 mW the specification's stated figures.
The aim of 90.0 mW needs the standard cells at 20.5 mW, 32% under release
1.3's 30.1 mW. The three attempts took them to 29.4 mW. Gating the
SRAMs' clocks, which needs the RTL, would save about 29 mW (the plan's
section Savings left for a later spin).

Further DRC draws (run 38)
--------------------------

The deck samples the die's windows. Two further draws ran on run 38 with
``signoff run signoff/chest_lp.toml --only drc --seed N`` and an output
folder of their own, and both passed: seed 2 and seed 3 each found no
judged marker on 111 of the die's 552 windows. The draws may overlap.

What failed or was not checked
------------------------------

- The power aim of 90.0 mW is missed, with 98.89 mW in run 38, and stands in
  ``tb/pending``. Run 38 draws 0.53 mW more than run 35, whose pins the
  placer had moved nearer their logic.
- Runs 33 and 37 were not measured by the arrival check. Run 33's flow
  figure at SS was 299.8 ps, against 290.7 ps for release 1.3's flow.
- The tree trials of run 34 ran only to the end of the tree, on run 33's
  placement, and are estimates of the placement's wires.
- Synthesis of runs 35 to 38 estimated the east output path 31 ps short of
  the clock (FLOW-040); the layouts met it with +22.6 ps of setup in run 38.
- Sign-off's ``rtl`` check passed in runs 37 and 38 with about 700 of
  32,484 compare points resting on 20,000 random cycles rather than a proof.
