Release 2.1
===========

Run 49 of the runs table. Release 2.1 is commit ``748114d``: the low-power
spin with gated SRAM clocks as run 47 made it
(``16_gated_sram_clocks.rst``). It was built and judged from a clean clone
of that commit beside the locked limits, so that the lock check compared
them, into an empty build folder, with nothing else running on the
machine.

Steps
-----

1. ``make signoff-lp`` exited 0 after 36 minutes: synthesis, the compact
   base to GDS, then the spin to GDS and views beside the build of releases
   1.2 and 1.3, the whole sign-off of ``signoff/chest_lp.toml`` and the own
   checks (``lp/signoff_run49.txt``, ``lp/own_checks_run49.txt``).
   Shortened:

   .. code-block:: text

      PASS  lock         2 of 2 items passed, 0 s
      PASS  electrical   13 of 13 items passed, 187 s
      PASS  power        4 of 4 items passed, 493 s
      PASS  goals        13 of 13 items passed, 0 s
      PASS  faults       14 of 14 items passed, 188 s
      PASS  record       17 of 17 items passed, 0 s
      figures: ... power_mw=70.152 period_ns=0.8138 setup_slack_ns=0.018139 hold_slack_ns=0.010729 ...
      SIGNOFF PASS chest_lp: 31 passed; not applicable: antenna, rebuilt, levels

   Every own check passed: the floorplan check, the scan flush through all
   17 chains, the four-state check, SLVT at 12.7%, the spare report, the
   slack report, the views check, the arrival check, the busy-term proof
   and the release check.

2. ``signoff run signoff/chest_lp.toml --release`` on the same build:
   **SIGNOFF PASS** after 14 minutes, 31 checks passed, antenna, rebuilt
   and levels not applicable (``lp/release_run49.txt``).

3. ``make release-check`` on the same clone: PASS in 1 second. All 14 files
   of releases 1.2 and 1.3, which step 1 built beside the spin, and version
   2's netlist equal their checksums (``lp/release_check_run49.txt``). The
   four earlier sign-off targets (``make signoff``, ``make
   signoff-compact``, ``make signoff-eco`` and ``make signoff-compact-eco``)
   were not run again; this check stands for them.

The clone had no changed file after the three steps. The spin's final DEF,
SPEF, synthesized netlist and LEF equal run 47's byte for byte (SHA-256),
and the figures are run 47's.

CI
--

``.ci/run`` on a clean clone of ``748114d`` with an empty HOME, alone on
the machine, passed its 16 steps in 4 min 37 s (``ci_time_748114d.txt``),
the spin's patched RTL among them (``lp-sources``, ``lp-synthesis``,
``lp-function``).

Result
------

Release 2.1 is signed off: ``chest_lp`` draws 70.152 mW on the workload at
TT against its aim of at most 75.0 mW, and every other target of release
2.0 holds. Releases 1.2 and 1.3 are held to their checksums in the same
clone's build.
