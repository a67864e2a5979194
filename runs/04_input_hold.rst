Hold at the estimator inputs
============================

The first signed-off layout (run 9, layout of commit ``d73b7e8``) met hold at
FF by only +3.2 ps, from ``s_anchor_tdata[15]`` to
``u_anchor.write_data[15]``. The minimum input delay of the west streams is 0
from the mean clock arrival at the block's registers. This record reads that
path, gives the cause and the fix, and names the branch that the ECO stage
took on each real layout.

The path
--------

The same database, rebuilt at the start of this work, was timed in the
router's timer at FF on its own extracted wires. The stages of the path, with
the constraints read after the wires:

.. code-block:: text

   178.8  clock network delay (propagated)      reference register, early
     0.0  input external delay
     7.2  s_anchor_tdata[15] (in)               port to input buffer
    20.0  input6051/Y (BUFx2_ASAP7_75t_L)
    19.6  hold9972/Y (BUFx4_ASAP7_75t_L)
    10.1  hold9973/Y (BUFx2_ASAP7_75t_L)
   235.8  data arrival time
   216.5  clock network delay (propagated)      u_anchor.write_data[15], late
    10.0  clock uncertainty
     0.0  clock reconvergence pessimism
     6.4  library hold time
   232.8  data required time
     2.95 slack (MET)

Three things make the anchor inputs the least:

- The input delay counts from the early clock arrival at the reference
  register (178.8 ps), and the capture register is timed late (216.5 ps).
  The timer gives no common-path credit between a reference pin and a
  register, so the 5% OCV on both ends of the shared tree, about 19 ps
  together, comes off the margin.
- The anchor capture registers hang on a leaf in the north-west
  (``clkbuf_leaf_60_clk``) that arrives later than the reference register's
  leaf, which accounts for the rest of the 37.7 ps between the two edges.
- The data path holds no logic, only the input buffer and the hold buffers.
  The residual inputs pass one AO32 gate more and kept 4.8 ps.

The cause of the thin margin
----------------------------

The flow's own report of the same layout gave this path +8.4 ps, not +2.95.
The port delays name the register nearest the mean clock arrival as their
reference, and the constraints pick it from the parasitics that are loaded
when they are read. Every stage read its constraints before the wires were
priced (right after the database), so it took a register whose early
arrival at FF lay 5.5 ps later (184.3 against 178.8 ps). Hold repair at the
tree and at global routing therefore aimed 5.5 ps short on every port path,
and sign-off, which reads the wires first, found the difference.

The flow now reads both modes again after each estimate or extraction
(``read_modes`` in ``flow/modes.tcl``, commit ``c3d1ea7``). With the
constraints read after the wires, the flow's figures for the old layout were
+2.95 ps of hold at FF and +15.8 ps of setup at SS, next to sign-off's +3.2 and
+19.2 ps.

Results
-------

``make slack-report`` on each layout, on its extracted wires, in ps. Run 9 is
the old layout, run 11 the layout rebuilt with the constraints read after the
wires, and run 12 the same with 10 ps more hold margin at the estimator
inputs only:

======================= ============= ============= ============= =============
Group                   Hold FF, 9    Hold FF, 11   Hold FF, 12   Setup SS, 11
======================= ============= ============= ============= =============
Anchor inputs           +2.9          +17.1         +26.4         +30.4
Residual inputs         +4.8          +14.5         +14.3         +25.7
Detector inputs         +11.1         +13.8         +14.9         +17.6
Detector outputs        +24.7         +25.1         +13.6         +64.5
APB inputs              +13.4         +13.9         +10.5         +1,329.1
Accumulator loops       +10.5         +12.5         +12.2         +79.4
======================= ============= ============= ============= =============

============================ ================ ================ ================
Whole layout                 Run 9            Run 11           Run 12
============================ ================ ================ ================
Setup at SS, flow            +15.8 ps         +17.6 ps         +12.1 ps
Hold at FF, flow             +5.5 ps          +6.5 ps          +3.6 ps
Cells after layout           54,392           54,497           55,650
Setup at SS, sign-off        +19.2 ps         +18.9 ps         not run
Hold at FF, sign-off         +3.2 ps          +6.8 ps          not run
============================ ================ ================ ================

Run 11 raised the anchor inputs from +2.9 to +17.1 ps and the residual inputs
from +4.8 to +14.5 ps, and setup at SS rose too. The whole sign-off of run 11
(``signoff run signoff/chest.toml --record``) gave SIGNOFF PASS with 29
checks passed and goals 11 of 11, the locked die area among them:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 669 s
   PASS  ir           2 of 2 items passed, 1204 s
   PASS  drc          3 of 3 items passed, 1935 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: ... setup_slack_ns=0.018859 hold_slack_ns=0.006789 ...
   SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its least hold is now on ``scan_in[16]`` into the first flop of chain 16
(+6.8 ps), and the least between two registers is +7.9 ps. The hold and setup
figures moved past the record check's 2%, so ``runs/signoff.csv`` was renewed
from this run (commit ``e97a922``).

Run 12 added a scripted step after each hold repair that set the estimator
inputs' minimum input delay to -10 ps, repaired hold against it and read the
constraints again. It took the anchor inputs to +26.4 ps but left the
residual inputs where they were, because their least paths end in the
control registers. It cost 1,153 cells, setup at SS fell to +12.1 ps, on the
detector inputs among others, and hold elsewhere fell to +3.6 ps at FF. The
step was not kept, and the flow has no margin of its own for the west
inputs. The global 20 ps margin of run 10 was not tried again.

ECO stage
---------

The ECO stage's repair branch is kept as it is. Each real layout took the
branch with nothing to repair, and was passed on unchanged:

============= ========================== =====================================
Run           Layout                     ECO stage
============= ========================== =====================================
8             commit ``dfa1ef8``         nothing to repair (setup +9.2 ps,
                                         hold +5.7 ps)
9             commit ``d73b7e8``         nothing to repair (setup +15.8 ps,
                                         hold +5.5 ps)
11            commit ``c3d1ea7``         nothing to repair (setup +17.6 ps,
                                         hold +6.5 ps)
12            not kept                   nothing to repair (setup +12.1 ps,
                                         hold +3.6 ps)
============= ========================== =====================================

The repair branch has still run only on a copy timed against a tightened
clock (``03_first_signoff.rst``, section ECO stage).

What was not checked
--------------------

The per-group figures come from the router's timer on the flow's extraction.
Sign-off gives only the worst path of each mode and corner, so the port
groups' hold at sign-off was not read group by group. Run 12 was not signed
off.
