Release 1.2
===========

Run 27 of the runs table. Release 1.2 is commit ``843f7ea``: both outlines
with the row-end straps, the hold margin on the routed wires and the spare
cells of ``10_respin.rst``. It was cloned afresh beside the locked limits, so
that the lock check compared them, into an empty build folder, and built and
judged in this order:

1. ``make signoff``: synthesis, the wide layout to GDS, its views, the whole
   sign-off of ``signoff/chest.toml`` and the own checks;
2. ``make signoff-compact``: synthesis again, the compact layout to GDS into
   ``build/compact``, its views, the whole sign-off of
   ``signoff/chest_compact.toml`` and the own checks with ``OUTLINE=compact``;
3. ``signoff run signoff/chest_compact.toml --release`` and then
   ``signoff run signoff/chest.toml --release`` on the same build.

The rebuilt layouts
-------------------

A later metal-only fix starts from the routed database of this build, which
is not committed, so the build must give the same layout again. It did. The
release build's final DEF, final netlist and SPEF are byte for byte those of
run 26 in both outlines (``cmp`` of ``build/final/chest.def``, ``chest.v``
and ``chest.spef``, and of the same files under ``build/compact/final``),
and the synthesized netlist is the same too. The flow's DEF carries no date
line. The flow runs at fixed thread counts (6 for the stages, 8 for
routing), which is what makes it repeat.

The wide outline
----------------

``make signoff`` exited 0 after 31 minutes. Shortened:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 415 s
   PASS  ir           2 of 2 items passed, 730 s
   PASS  drc          3 of 3 items passed, 863 s
           note: the deck ran on 135 of the die's 672 windows; --seed draws others
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       7 of 7 items passed, 210 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=8675.2 ... power_mw=99.949 period_ns=0.8138 setup_slack_ns=0.017004 hold_slack_ns=0.011709 ...
   SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed: the floorplan check, the scan flush of 17 chains,
the four-state check, utilization with SLVT at 10.4% of 58,369 cells, the
spare report (42 clusters, 672 cells, every row position within 28.7 um of
each kind), the slack report and the views check (setup +17.86 ps against
+17.10 ps at SS, hold +12.67 ps against +11.83 ps at FF).

The compact outline
-------------------

``make signoff-compact`` exited 0 after 30 minutes. Shortened:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 237 s
   PASS  ir           2 of 2 items passed, 662 s
   PASS  drc          3 of 3 items passed, 830 s
           note: the deck ran on 111 of the die's 552 windows; --seed draws others
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       7 of 7 items passed, 228 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=8518.3 ... power_mw=99.542 period_ns=0.8138 setup_slack_ns=0.01946 hold_slack_ns=0.010466 ...
   SIGNOFF PASS chest_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed, with ``OUTLINE=compact``: the floorplan check, the
scan flush, the four-state check, utilization with SLVT at 9.7% of 56,011
cells, the spare report (34 clusters, 544 cells, within 29.2 um), the slack
report and the views check (setup +18.54 ps against +17.46 ps at SS, hold
+10.99 ps against +11.00 ps at FF).

The release runs
----------------

``signoff run signoff/chest_compact.toml --release`` and then ``signoff
run signoff/chest.toml --release``, on the same build, each exited 0 with
the release bars applied and nothing open:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chest_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``frozen`` does not apply because no configuration freezes anything yet; a
metal-only fix will add that. ``antenna`` does not apply because the kit
has no antenna rules, and ``rebuilt`` and ``levels`` because no view is
listed for them and the block has no hardened sub-block.

Further DRC draws
-----------------

The DRC deck runs on a sample of the die's windows (135 of 672 in the wide
die, 111 of 552 in the compact). Further draws ran on the layouts of run
26, which the release build equals, with ``signoff run ... --only drc
--seed N``:

======== ======================== ========================
Draw     Wide                     Compact
======== ======================== ========================
Release  clean, 135 windows       clean, 111 windows
Seed 2   clean, 135 windows       clean, 111 windows
Seed 3   clean, 135 windows       clean, 111 windows
Seed 4   clean, 135 windows       clean, 111 windows
======== ======================== ========================

The first row is the release runs' own draw. The draws may overlap, so together
they cover at most 540 of the wide die's windows and 444 of the compact
die's.

Not checked
-----------

- The spare cells have not yet been used in a fix, so no ECO has been
  judged by sign-off's frozen check against this build.
- The figures that are estimates or samples are listed in the README.
