Start and status fix (runs 50 to 64)
====================================

Two faults of every release up to 2.1 (design review, findings 34 and 35)
are mended by ``eco/start/rtl.patch``: a start that waits for a held slot or
symbol is now adopted when a TUSER beat ends that unit, and the six status
synchronizers follow the core reset alone. The bench's two new runs,
``held_start`` and ``apb_reset_status`` (``eco/start/bench.patch``), fail on
version 2 with and without the power patches and pass on the fixed RTL,
with the ten earlier runs (``tb/README.rst``, section Start and status fix).
This record gives the layout runs that put the fix on release 2.1's spin
(release 2.2) and on release 1.3's wide and compact layouts (release 1.4).

A new layout of the spin (runs 50 and 51)
-----------------------------------------

Run 50 laid the spin out anew from the fixed RTL with release 2.1's flow
and settings. Its whole sign-off passed 30 checks with setup +21.0 ps at SS,
hold +10.97 ps at FF and 69.587 mW, but the faults check failed, because
``make arrival-check`` failed without a fault: three SRAM clock pins lay
more than 5 ps from release 2.0's.

.. code-block:: text

   clock_arrival: u_anchor.u_a2.u_macro/clk at FF is -11.05 ps from the reference, beyond 5.0 ps
   clock_arrival: u_anchor.u_a3.u_macro/clk at FF is -5.01 ps from the reference, beyond 5.0 ps
   clock_arrival: u_cov.u_smoother.u_s2.u_macro/clk at FF is -11.64 ps from the reference, beyond 5.0 ps
   clock_arrival: u_anchor.u_a2.u_macro/clk at SS is +5.81 ps from the reference, beyond 5.0 ps
   clock_arrival: u_anchor.u_a3.u_macro/clk at SS is +5.26 ps from the reference, beyond 5.0 ps

The tree builder's first choice came 27 ps under the mean arrival's aim
(286.4 ps at SS against release 2.1's 312.0 ps), with fewer levels, and the
root balance added the rest. The taps that the SRAM gates could hang on
gave them too little delay at FF for their delay at SS: the best of 76
trials put ``u_a2`` at 222.2/134.1 ps (SS/FF) against 216.5/145.7 ps aimed,
and the routed trim can only slow a pin at both corners. Run 51 took only a
tree within 10 ps under the aim; none of the six choices gave one, and the
last left ``u_a2`` at 232.2/131.5 ps against 218.9/143.5 ps at the clock tree
stage, so it was stopped there. The fix is therefore made on release 2.1's
routed layout, which keeps its placement and tree.

Spare cells alone (runs 52 to 54)
---------------------------------

The first ECO mapped the fix's gates onto the nearest free spares, as
release 1.3 did, and routed the touched nets in metal only
(``flow/mfix.tcl``). Setup failed in each layout:

========= ========== =========== ====================================================
Run       Setup (SS) TNS         Worst path
========= ========== =========== ====================================================
52 spin   -27.0 ps   -70.7 ps    ``s_resid_tuser`` to the residual buffer's ready: the
                                 old next state, then a spare INV and NOR2 in two
                                 clusters (+63 ps)
53 wide   -367.7 ps  -941.1 ps   ``s_anchor_tlast`` to the anchor store's state, through
                                 spares in six clusters up to 81 um away, slews of 150
                                 to 200 ps
54 compact -289.8 ps -800.7 ps   the same path in the compact layout
========= ========== =========== ====================================================

In the wide outline the clusters within 10 um of the anchor store (``apb``
and ``ctrl``) had only buffers, inverters, XOR2 and flops left after
release 1.3, and the next lay 42 um away.

Cells beside the registers (runs 55 to 57)
------------------------------------------

``scripts/start_eco.py`` then placed the gates as new cells at the
registers that they feed, kept one spare flop for the anchor store's new
register, and handed the database with its fill taken out to the flow's
ECO and finish stages (``flow/sfix.tcl``). The flow gave +13.6, +17.1 and
+9.8 ps of setup at SS. Two faults showed:

- The first sign-off of run 55 stopped at reading the netlist, because a
  new cell and its output net had the same name (``sfix_anchor_held``).
  Nets were renamed ``*_net``.
- Run 55's sign-off then passed every check but the record, which had no
  row yet (setup +17.6 ps, hold +10.71 ps, 70.152 mW), but run 56's failed
  equivalence: ``18 of 9840 registers' next states differ from the
  synthesised netlist: u_cov.u_resid.ready, u_anchor.beat_index[0] ...``.
  Simulating both netlists on 4,096 random states put every difference of
  ``u_cov.u_resid.ready`` in state code 3, which the patch then used for
  the parked symbol and which release 1.3's wide netlist treats as a
  don't-care (finding 38). The anchor store's registers were unmatched
  because the spare flop kept its name.

Flags and buffers (runs 58 to 64)
---------------------------------

The patch now parks both paths in HUNT with a flag register (``parked``,
``opened``), so the state registers keep their codes, and each flag is a
spare flop renamed to the RTL's register. The legalizer holds every other
cell, so no old cell moves. Run 59's whole sign-off of the wide outline
passed (setup +17.44 ps, hold +12.16 ps). In run 60 the compact outline's
views check failed:

.. code-block:: text

   views_check: func  setup at ss, flow    10.54 ps, hand-off    17.86 ps, difference   7.32 ps, MISS

Its worst path ran from ``s_anchor_tvalid`` through the old ready cone and
the new AND2 to the anchor store's ready. The two timers agree on the new
cells, but the old AO33 and AO32 on the path came out 3.1 and 3.9 ps slower
in the flow, and the new gates had added a wire to the store's registers on
the port's buffered net (14.7 fF). With each stream input taken through a
buffer of its own beside its driver, and the last cell before each register
in SLVT (run 61), the compact fix's worst path is the base's again and the
views agree within 1.09 ps (finding 39). Runs 62 to 64 are the three layouts
with that version.

Checks of the edits
-------------------

``start_eco.py`` finds every net it uses by its function on 4,096 random
patterns and checks the 18 changed nets (each path's next state, ready and
flag, and the twelve synchronizer stages) against the fix before it writes
the edits. With the ``held`` gate's input moved from the state's bit 0 to
bit 1, it stopped:

.. code-block:: text

   start_eco: FAIL, _42003_ does not compute the fix on the patterns

Sign-off's equivalence then proves each final netlist equal to the patched
RTL's netlist, and its gate-level simulation runs the twelve bench runs on
it.

Mutants
-------

The draw on the fixed RTL holds a survivor that the earlier draws did not:
``put_valid`` tied to 1 in the clock gate enable of the smoother's ring
entry 1, real 3. The register then also loads in cycles that put no lane
result, but from put registers that change only in a cycle that puts one,
so it reloads its own value. ``make busy-proof`` now proves that, with the
lane results cut free (assertion ``ring_gate``, k-induction, and a cover of
such a load at step 39). A smoother that drops the put of entry 5 while
still copying it fails the assertion in induction. The draw's survivor in
the anchor store's new register, from the first sign-offs, is caught by
``held_start``.

Sign-off of the fixed layouts (runs 62 to 64)
---------------------------------------------

Each whole sign-off ran with ``--record`` on the build of ``c2045a8``, and
each gave SIGNOFF PASS with 30 checks and ``record`` not compared (its rows
are new in ``runs/signoff.csv``). Excerpts are in
``lp/signoff_run62.txt``, ``wide/signoff_run63.txt`` and
``compact/signoff_run64.txt``, with the own checks beside them.

.. code-block:: text

   SIGNOFF PASS chest_lp_fix: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS chest_fix: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS chest_compact_fix: 30 passed; not applicable: antenna, rebuilt, levels, record

================================= ==================== ==================== ====================
Figure                            Run 62, spin         Run 63, wide         Run 64, compact
================================= ==================== ==================== ====================
Setup at SS (base's release)      +17.5 ps (+18.1)     +16.9 ps (+16.6)     +19.5 ps (+19.5)
Hold at FF (base's release)       +10.7 ps (+10.7)     +11.9 ps (+12.2)     +10.5 ps (+10.5)
Power at TT                       70.152 mW (70.152)   99.952 mW            99.544 mW
Drop, worse rail                  0.78%                1.09%                1.08%
Cells added, removed              37, 2                35, 2                35, 2
Nets routed again                 66                   64                   68
Mutants, control mutants          30 of 30, 19 of 20   30 of 30, 19 of 20   30 of 30, 19 of 20
Views check, setup at SS          1.47 ps              0.71 ps              1.09 ps
================================= ==================== ==================== ====================

The spin's own checks also held its clock: the mean arrival is -0.99,
+1.91 and +3.14 ps from release 1.3's at SS, TT and FF, the SRAM clock pins
within 4.51 ps of release 2.0's at SS and 3.43 ps at FF (release 2.1: 4.49
and 3.40 ps), and the SRAM gate enables at +146.9 ps of setup and +128.8 ps
of hold. ``make release-check`` passed on the same build, with release 2.1's
spin files against ``eco/spin_checksums.txt``, which a clean clone of
``748114d`` wrote.

Not checked and weaknesses
--------------------------

- Power at SS and FF, and DRC draws beyond the deck's own windows, were not
  run again on the fixed layouts.
- The two bench runs check the beat order only with ``m_cov_tready`` held
  high, and compute the held symbol's expected covariance in the bench, not
  in the model. A setup phase in exactly the first cycle after PREADY
  rises, a TUSER beat before the core takes the start, and a beat judged
  under the old configuration between take and adoption are not tested.
- ``scripts/logic_sim.py``'s evaluation keeps the nets that it was following
  after a net it can't compute, so a later lookup in the same evaluation
  fails. ``scripts/eco_map.py`` of release 1.3 searches its anchor nets that
  way and may have seen fewer candidates than exist; its checks and
  release 1.3's sign-offs passed, and it is left as it is, because release
  1.3's files are held to their checksums. ``scripts/start_eco.py``
  evaluates with its own copy, which starts afresh.
