Releases 2.2 and 1.4
====================

Run 65 of the runs table. Release 2.2 is the spin of release 2.1 with the
start and status fix, and release 1.4 the same fix on release 1.3's wide
and compact layouts (``18_start_fix.rst``). Both were built from a clean
clone of ``1b13568`` beside the locked limits, so that the lock check
compared them, into an empty build folder; the commits after it change
records and documents only.

Steps
-----

1. A first pass built every layout that the releases need, one make step
   after the other (``make synth``, the version 2, spin and fix sources, the
   compact base, then ``make lp``, ``make release-build``, ``make
   lpfix-synth`` and ``make fix-synth`` side by side, then ``make lp-sfix``
   and ``make sfix`` for both outlines). Every fixed layout came out byte
   for byte as runs 62 to 64 signed it off:

   .. code-block:: text

      sfix/final/chest.def          11c34de33e9b3f64  equal
      compact/sfix/final/chest.def  a391982513064abc  equal
      lp_sfix/final/chest.def       7177b5a9abfc12b9  equal

   and so did each final netlist and SPEF, both patched netlists and the
   LEFs (SHA-256 of 13 files against the working build).

2. ``make signoff-lp-fix`` then ran on the same clone: synthesis and the
   compact base again, releases 1.2, 1.3 and 2.1 (2.1 already up to date),
   the fix (up to date), the whole sign-off of ``signoff/chest_lp_fix.toml``
   and the own checks. It exited 0 after 37 minutes
   (``lp/signoff_run65.txt``, ``lp/own_checks_run65.txt``). Shortened:

   .. code-block:: text

      PASS  lock         2 of 2 items passed, 0 s
      PASS  equiv        6 of 6 items passed, 219 s
      PASS  frozen       6 of 6 items passed, 269 s
      PASS  goals        13 of 13 items passed, 0 s
      PASS  faults       14 of 14 items passed, 263 s
      PASS  record       17 of 17 items passed, 0 s
      figures: ... power_mw=70.152 period_ns=0.8138 setup_slack_ns=0.017528 hold_slack_ns=0.010725 ...
      SIGNOFF PASS chest_lp_fix: 31 passed; not applicable: antenna, rebuilt, levels

   Every own check passed: the floorplan check on release 2.1's placement,
   the scan flush through all 17 chains, the four-state check, SLVT at
   12.7%, the spare report, the slack report, the views check, the arrival
   check, the busy-term proof and the release check, whose 18 files of
   releases 1.2, 1.3 and 2.1 equal their checksums
   (``lp/release_check_run65.txt``). The figures are run 62's.

3. ``signoff run signoff/chest_lp_fix.toml --release`` on the same build:
   **SIGNOFF PASS** after 20 minutes, 31 checks passed, antenna, rebuilt
   and levels not applicable (``lp/release_run65.txt``).

The clone had no changed file after the three steps.

CI
--

``.ci/run`` on a clean clone of ``1b13568`` with an empty HOME, alone on
the machine, passed its 20 steps in 8 min 38 s (``ci_time_1b13568.txt``),
with the bench, mutants and coverage of releases 1.4 and 2.2
(``fix-function`` 107 s, ``lpfix-function`` 108 s).

Result
------

Release 2.2 is signed off: ``make signoff-lp-fix`` and ``--release`` gave
SIGNOFF PASS from a clean clone, with every own check, and its layout is
run 62's byte for byte.

4. ``make signoff-fix`` on the same clone, pulled to ``cdb3273`` (records
   only): synthesis and the wide base again, release 1.3's fix and the
   start and status fix rebuilt byte for byte, the whole sign-off of
   ``signoff/chest_fix.toml`` and the own checks. It exited 0 after 36
   minutes (``wide/signoff_run65.txt``, ``wide/own_checks_run65.txt``):

   .. code-block:: text

      PASS  record       18 of 18 items passed, 0 s
      figures: ... power_mw=99.952 period_ns=0.8138 setup_slack_ns=0.016897 hold_slack_ns=0.011875 ...
      SIGNOFF PASS chest_fix: 31 passed; not applicable: antenna, rebuilt, levels

Not run
-------

``make signoff-compact-fix`` was not run on the clone, nor ``--release`` on
release 1.4's configurations, for want of time in the session. The compact
fix of release 1.4 rests on run 64's whole sign-off, whose layout the clone
rebuilt byte for byte.
