Release 1.1
===========

Run 19 of the runs table. Release 1.1 is commit ``b816303``: both outlines
of the block, the wide die of release 1.0 and the compact die, from one
main. It was cloned afresh
beside the locked limits, so that the lock check compared them, into an
empty build folder, and built and judged in this order:

1. ``make signoff``: synthesis, the wide layout to GDS, its views, the whole
   sign-off of ``signoff/chest.toml`` and the own checks;
2. ``make signoff-compact``: synthesis again, the compact layout to GDS into
   ``build/compact``, its views, the whole sign-off of
   ``signoff/chest_compact.toml`` and the own checks with ``OUTLINE=compact``;
3. ``signoff run signoff/chest_compact.toml --release`` on the same build.

A first attempt at ``0fc7b23`` failed
-------------------------------------

The same procedure at commit ``0fc7b23`` passed the wide outline (SIGNOFF
PASS, 30 passed, record 18 of 18, every own check passed) but not the
compact one:

.. code-block:: text

   FAIL  faults       5 of 6 items passed, 279 s
           fail no_database: the command exited with 0 and did not print 'slack_report: FAIL, no database'
   SIGNOFF FAIL chest_compact (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The project's check rules exported the slack report's database path, so
every process below ``make signoff-compact`` inherited the wide outline's
``build/final/chest.odb``. The fault's ``make slack-report OUTLINE=compact``
therefore read the wide database, which the fault had not removed, and
passed; the compact own checks' slack report had read the wide database too.
Run 18's sign-off and own checks had been started from a shell, without
that variable, and were not affected. Commit ``b816303`` passes the path to
the report's recipe alone, from the outline's build folder, and a test with
the wide path in the environment and the compact database missing printed
``slack_report: FAIL, no database``. The compact layout that attempt built
was equal to run 18's (the same DEF, apart from its date line), and every
other check and figure of both outlines matched.

The wide outline
----------------

``make signoff`` exited 0. The wide layout's final DEF equals release 1.0's
apart from its date line: the outline's setup file gives the 1.0 layout
unchanged, and so do the grid and ECO scripts with no row-end reach and a
hold aim of 0. The sign-off command's summary, shortened:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 512 s
   PASS  ir           2 of 2 items passed, 890 s
   PASS  drc          3 of 3 items passed, 979 s
           note: the deck ran on 135 of the die's 672 windows; --seed draws others
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       6 of 6 items passed, 256 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... die_area_um2=63502 ... power_mw=99.389 ... setup_slack_ns=0.018859 hold_slack_ns=0.006789 ...
   SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed: the floorplan check, the scan flush of 17 chains,
the four-state check, utilization with SLVT at 13.7% of 54,497 cells, the
slack report (on ``build/final/chest.odb``) and the views check (setup
+17.65 ps against +17.62 ps at SS, hold +6.49 ps against +6.51 ps at FF).
The figures are release 1.0's, as the record check confirms.

The compact outline
-------------------

``make signoff-compact`` exited 0. Synthesis gave the same netlist again,
and the compact layout's final DEF equals run 18's apart from its date line,
so the record check compared run 18's figures and passed. The summary,
shortened:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 264 s
   PASS  ir           2 of 2 items passed, 773 s
           note: static, with ideal supplies: VDD over its 27 pin shapes on M9; VSS over its 28 pin shapes on M9
   PASS  drc          3 of 3 items passed, 874 s
           note: the deck ran on 111 of the die's 552 windows; --seed draws others
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       6 of 6 items passed, 277 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=52595 ... power_mw=100.15 ... setup_slack_ns=0.01632 hold_slack_ns=0.009992 ...
   SIGNOFF PASS chest_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed with ``OUTLINE=compact``: the floorplan check, the
scan flush of 17 chains, the four-state check, SLVT at 13.0% of 55,125
cells, the slack report, now on ``build/compact/final/chest.odb`` (the
table of ``08_compact_signoff.rst``, unchanged: least port-group hold at FF
+14.9 ps on the APB inputs), and the views check (setup +14.44 ps against
+14.13 ps at SS, hold +10.70 ps against +10.71 ps at FF).

The release run
---------------

``signoff run signoff/chest_compact.toml --release`` applied the release
bars, under which an open item fails, to the same build, and exited 0:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       6 of 6 items passed, 261 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chest_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run signoff/chest.toml --release`` then ran on the same build
for the wide outline, and exited 0 as well:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 274 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both outlines are signed off at release 1.1, and neither has a pending
list.

CI
--

``.ci/run`` on a clean clone of ``c7aa189`` (the release record on top of
``b816303``) with an empty HOME passed 11 of 11 steps in about 11 minutes,
the compact outline's placement, early sign-off and floorplan check among
them.
