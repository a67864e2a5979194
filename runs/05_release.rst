Release 1.0
===========

Release 1.0 is commit ``92f3874``. It was cloned afresh beside the locked
limits, so that the lock check compared them, and built with ``make signoff``
into an empty build folder: synthesis, the layout to GDS, the hand-off views,
the whole sign-off and the own checks. ``signoff run signoff/chest.toml
--release`` then ran on the same build. The layout is the one that the flow
built for run 11 (``04_input_hold.rst``): the same cell count (54,497), the
same timing in the flow's report (setup +17.6 ps at SS, hold +6.5 ps at FF)
and the same sign-off figures, so the record check passed.

Sign-off
--------

``make signoff`` exited 0. The sign-off command's summary:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 515 s
   PASS  ir           2 of 2 items passed, 999 s
   PASS  drc          3 of 3 items passed, 1098 s
           note: the deck ran on 135 of the die's 672 windows; --seed draws others
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       6 of 6 items passed, 314 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.018859 hold_slack_ns=0.006789 ...
   SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``frozen`` does not apply because the configuration freezes nothing,
``antenna`` because the kit has no antenna rules, ``rebuilt`` because no
committed view is compared, and ``levels`` because the block holds no
hardened partition.

The release run (``signoff run signoff/chest.toml --release``) applied the
release bars, under which an open item fails, to the same build. It ran the
same checks with the same results and exited 0:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 300 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Worst slack from the final database
-----------------------------------

``make slack-report`` read the final routed database with its extracted
parasitics (``build/final/chest.spef``) and the functional constraints, read
after the parasitics. Its table, slack in ps:

.. code-block:: text

   slack_report: group               setup ss  setup ff   hold ss   hold ff
   slack_report: accumulator loops       79.4     389.0      33.6      12.5
   slack_report: detector inputs         17.6     116.0      31.5      13.8
   slack_report: detector outputs        64.5     149.9      52.8      25.1
   slack_report: anchor inputs           30.4     200.8      57.8      17.1
   slack_report: residual inputs         25.7     195.3      42.6      14.5
   slack_report: estimator outputs      157.0     264.1     131.7      70.8
   slack_report: APB inputs            1329.1    1507.3      39.5      13.9
   slack_report: APB outputs           1329.1    1507.3      76.3      34.0
   slack_report: scan inputs            455.7     608.3      15.6       6.5
   slack_report: scan outputs           159.7     418.2      61.7      25.8
   slack_report: slack in ps, mode func, propagated clocks, parasitics from build/final/chest.spef

These come from the router's timer on the flow's extraction. Sign-off, with
its own extraction, gave the worst setup as +18.9 ps at SS (``m_matrix_tready``
to the matrix output register) and the worst hold as +6.8 ps at FF
(``scan_in[16]`` to the first flop of chain 16).

Own checks
----------

All passed on the same build:

.. code-block:: text

   check_floorplan: all checks passed
   scan_flush: PASS, 17 chains each returned 47 bits
   xcheck: PASS, every control output known from the end of reset
   util_vt: PASS, SLVT is 13.7% of 54497 cells, at most 35%
   views_check: func  setup at ss, flow    17.62 ps, hand-off    17.65 ps, difference   0.03 ps, ok
   views_check: func  hold  at ff, flow     6.51 ps, hand-off     6.49 ps, difference  -0.02 ps, ok
   views_readback: macro 276.048 x 230.040 um, die 276.048 x 230.040 um
   views_readback: 1040 signal pins for 1040 netlist ports, and supply pins VDD, VSS
   views_readback: PASS
   views_check: PASS

More DRC windows
----------------

The DRC deck runs on a sample of 135 of the 672 windows. Three more draws
(``signoff run signoff/chest.toml --only drc --seed N`` for N = 2, 3 and 4)
ran on the same layout, built in the working folder from the same commits,
with a DEF and netlist identical byte for byte to the release build's. Each
passed with no judged marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 878 s      (seed 2)
   PASS  drc          3 of 3 items passed, 1023 s     (seed 3)
   PASS  drc          3 of 3 items passed, 934 s      (seed 4)

The draws may overlap, so the four runs covered at most 540 of the 672
windows.

What was not checked
--------------------

- The DRC deck ran on 135 of the 672 windows in each of four draws, at most
  540 windows in all.
- Sign-off's RTL check rests 707 of 32,426 compare points on 20,000 random
  cycles.
- The SRAMs have only a typical timing view, and their power is the stated
  figure, so paths through them, the power and the drop are estimates.
- Shift mode was read but not compared in the hand-off views check.
- One control mutant survives, redundant by a reading of the RTL.
