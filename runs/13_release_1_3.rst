Release 1.3
===========

Run 32 of the runs table. Release 1.3 is commit ``e7c7299``: release 1.2's
base layers of both outlines with the APB registers at interface version 2,
made in metal only (``12_register_fix.rst``). It was built and judged from a
clean clone beside the locked limits, so that the lock check compared them,
into an empty build folder. The run went in two parts, because the first
found the compact fix's sign-off rows missing from ``signoff.csv``.

First part: a clean clone of ``fb51c50``
----------------------------------------

Commit ``fb51c50`` held the whole fix and its records but no
``chest_compact_eco`` rows in ``signoff.csv``: the compact fix's whole
sign-off with ``--record`` had not been run before it.

1. ``make signoff-eco`` exited 0 after 85 minutes (CI and two DRC draws
   shared the machine for part of it): synthesis, the wide base to GDS, its
   base check, the version 2 copies and netlist, the fix, the whole
   sign-off of ``signoff/chest_eco.toml`` and the own checks. Shortened:

   .. code-block:: text

      base_check: PASS, the wide base equals the release in all 4 files
      eco_map: PASS in 38 s
      PASS  lock         2 of 2 items passed, 1 s
      PASS  frozen       7 of 7 items passed, 904 s
      PASS  slack        45 of 45 items passed, 1108 s
      PASS  ir           2 of 2 items passed, 2357 s
      PASS  drc          3 of 3 items passed, 2498 s
      PASS  goals        13 of 13 items passed, 0 s
      PASS  faults       10 of 10 items passed, 342 s
      PASS  record       18 of 18 items passed, 0 s
      figures: ... cell_area_um2=8675.2 ... power_mw=99.951 period_ns=0.8138 setup_slack_ns=0.016584 hold_slack_ns=0.012161 ...
      SIGNOFF PASS chest_eco: 31 passed; not applicable: antenna, rebuilt, levels

   The base check, floorplan check, mask report (48 nets), scan flush,
   four-state check, SLVT (10.4%), spare report, slack report and views
   check all passed. The figures equal run 30's.

2. ``make signoff-compact-eco`` exited 2 after 44 minutes. Every check of
   the sign-off passed but ``record``, and every own check passed:

   .. code-block:: text

      PASS  frozen       7 of 7 items passed, 418 s
      PASS  goals        12 of 12 items passed, 0 s
      PASS  faults       10 of 10 items passed, 269 s
      ERROR record       0 of 1 items passed, 0 s
              error run: runs/signoff.csv has no row for chest_compact_eco: run once with --record, and commit it
      SIGNOFF FAIL chest_compact_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

3. ``signoff run signoff/chest_compact_eco.toml --release`` was stopped by
   hand a minute in, since its record check would fail the same way.

4. ``signoff run signoff/chest_compact_eco.toml --record`` on the same
   build gave SIGNOFF PASS (30 passed; ``record`` not applicable, since it
   wrote the rows) in 27 minutes. Its rows were committed as ``e7c7299``,
   with the README's compact figures, which are that run's.

Second part: the same clone at ``e7c7299``
------------------------------------------

The clone was moved on to ``e7c7299``, whose difference from ``fb51c50`` is
``runs/signoff.csv``, ``runs/12_register_fix.rst`` and ``README.md`` only,
so that no input of the build changed. On the same build:

1. ``make signoff-compact-eco`` exited 0 after 50 minutes. It synthesized
   again and laid out the compact base to GDS again, whose base check found
   it equal to release 1.2's, made the fix again, and gave:

   .. code-block:: text

      PASS  frozen       7 of 7 items passed
      PASS  goals        12 of 12 items passed, 0 s
      PASS  record       17 of 17 items passed, 0 s
      figures: ... cell_area_um2=8518.3 ... power_mw=99.543 period_ns=0.8138 setup_slack_ns=0.019502 hold_slack_ns=0.010466 ...
      SIGNOFF PASS chest_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels

   Every own check passed: the base check, the floorplan check, the mask
   report (49 nets; M1 to M7 and V1 to V6 changed, V7, M8, V8 and M9 not),
   the scan flush of 17 chains, the four-state check, SLVT at 9.7% of
   56,011 cells, the spare report (23 of 476 used), the slack report and
   the views check.

2. ``signoff run signoff/chest_compact_eco.toml --release`` exited 0 after
   30 minutes, with the release bars applied and nothing open:

   .. code-block:: text

      PASS  frozen       7 of 7 items passed
      PASS  faults       10 of 10 items passed, 348 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS chest_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels

3. ``signoff run signoff/chest_eco.toml --release`` exited 0 after 31
   minutes, with the release bars applied and nothing open:

   .. code-block:: text

      PASS  frozen       7 of 7 items passed
      PASS  faults       10 of 10 items passed, 320 s
      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS chest_eco: 31 passed; not applicable: antenna, rebuilt, levels

``antenna`` does not apply because the kit has no antenna rules, and
``rebuilt`` and ``levels`` because no view is listed for them and the block
has no hardened sub-block. The figures of every run above equal those of
``signoff.csv``, which the ``record`` check compares.

The rebuilt bases
-----------------

``make base-check`` in both make targets found the synthesized netlist and
each outline's final DEF, netlist and SPEF equal to release 1.2's
checksums, so the fix started from 1.2's base layers in both outlines.
``make signoff`` and ``make signoff-compact``, which sign off the two bases,
were not run in this release run for lack of time; the checksum check
stands for them, as the base is byte for byte release 1.2's, which signed
off in run 27.

Not checked
-----------

- The wide make target was run at ``fb51c50``, not at ``e7c7299``; the two
  commits differ in records only.
- The figures that are estimates or samples are listed in the README.
