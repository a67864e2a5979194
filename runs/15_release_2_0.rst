Release 2.0
===========

Run 39 of the runs table. Release 2.0 is commit ``a40a4b1``: the low-power
spin of the compact block as run 38 made it (``14_low_power_spin.rst``). It
was built and judged from a clean clone of that commit beside the locked
limits, so that the lock check compared them, into an empty build folder,
with nothing else on the machine but two DRC draws of run 38 in its first
15 minutes.

Steps
-----

1. ``make signoff-lp`` exited 0 after 74 minutes: synthesis, the compact
   base to GDS, then the spin to GDS and views beside the build of releases
   1.2 and 1.3 (the wide base, version 2's netlist and both fixes), the
   whole sign-off of ``signoff/chest_lp.toml`` and the own checks.
   Shortened:

   .. code-block:: text

      PASS  lock         2 of 2 items passed, 1 s
      PASS  frozen       6 of 6 items passed, 578 s
      PASS  rtl          7 of 7 items passed, 1247 s
      OPEN  goals        12 of 13 items passed, 0 s
      PASS  faults       11 of 11 items passed, 346 s
      PASS  record       17 of 17 items passed, 0 s
      figures: ... cell_area_um2=8315.7 ... power_mw=98.886 period_ns=0.8138 setup_slack_ns=0.026537 hold_slack_ns=0.010951 ...
      SIGNOFF OPEN chest_lp (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, levels

   The goal left open is ``power_mw`` (98.886 mW against at most 90.0),
   which stands in ``tb/pending``. Every own check passed: the floorplan
   check, the scan flush through all 17 chains, the four-state check, SLVT
   at 12.2%, the spare report, the slack report, the views check, the
   arrival check (+1.23, -1.03 and -2.32 ps at SS, TT and FF) and the
   release check.

2. ``signoff run signoff/chest_lp.toml --release`` on the same build:
   SIGNOFF FAIL after 30 minutes, because the release bars
   allow no open item, and the power goal is one. Every other check passed,
   the same as in step 1:

   .. code-block:: text

      FAIL  goals        12 of 13 items passed, 0 s
              fail power_mw: 98.886 (at most 90) [open: 98.9 mW on the workload at TT ...]
      PASS  faults       11 of 11 items passed, 332 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF FAIL chest_lp (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels

3. ``make release-check`` on the same clone: PASS in 2 seconds. All 14 files of releases 1.2
   and 1.3, which step 1 built beside the spin, equal their checksums:

   .. code-block:: text

      release_check: 1.2 synth/chest.v                  680c599e21a30e1f  equal
      release_check: 1.3 mfix/final/chest.def           36855675b4de19e5  equal
      release_check: 1.3 compact/mfix/final/chest.spef  b0e52d7a8bbe54df  equal
      release_check: PASS, build holds release 1.2's 7 base files and release 1.3's 7 fixed files and version 2 netlist

   The clone had no changed file after the run. The four earlier sign-off
   targets (``make signoff``, ``make signoff-compact``, ``make signoff-eco``
   and ``make signoff-compact-eco``) were not run again; this check stands
   for them.

The spin's final DEF and synthesized netlist equal run 38's byte for byte,
and the figures are run 38's.

Result
------

Release 2.0 is not signed off: sign-off leaves the spin's own power goal
open, and the release verdict allows nothing open. Every limit of the
specification and every other goal of the spin passed. The power aim was
missed after three attempts, and its cause, the SRAMs' 69.48 mW, needs a
change of the RTL. Releases 1.2 and 1.3 are held: their files in the same
clone's build equal their reference checksums.
