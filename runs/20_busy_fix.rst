Busy status fix and release 2.3 (runs 66 to 70)
===============================================

The start and status fix of releases 1.4 and 2.2 parks the unit that a
TUSER beat begins in HUNT, which is not busy, so that the path adopts. The
core control registered SLOT_BUSY and SYMBOL_BUSY from the same busy terms,
so both fell for two ``clk`` cycles after the beat, and a STATUS read whose
synchronizer sampled that window read the path as idle while it held a unit
(design review, finding 40). ``eco/busy/rtl.patch`` registers ``busy |
parked`` into both status registers and leaves the adoption on the busy
terms. This record gives the bench evidence, the ECO on the three routed
layouts, their sign-offs, and release 2.3 from a clean clone.

Bench
-----

``eco/busy/bench.patch`` adds a STATUS sweep at the end of ``held_start``
(slot, symbol and queued symbol, 40 phases each, reads back to back). It
fails on the sources of releases 1.4 and 2.2 and passes on the mended ones
(``tb/README.rst``, section Busy status across an adoption). At C = 6 on
release 1.4's RTL:

.. code-block:: text

   ERROR 6949.217 ns [held_start]: slot phase 0: STATUS read 0x107 at 6603.217 ns lacks SLOT_BUSY, 15.922 ns after the TUSER beat and 318.632 ns before the last output beat
   ERROR 33489.217 ns [held_start]: symbol phase 0: STATUS read 0x207 at 33203.217 ns lacks SYMBOL_BUSY, 16.030 ns after the TUSER beat and 257.474 ns before the last output beat

It also failed on the final netlists of release 1.4 (wide) and 2.2 in
Verilator. On the mended sources all 12 runs pass in Verilator at C = 3 to
6 and in the four-state simulator at C = 6.

The ECO
-------

``scripts/busy_eco.py`` first chose the AO21's reset input, and for the
covariance path even its output, by value on the 4,096 random patterns.
The covariance busy term is 1 on nearly every random register state, so
the wide layout's first mapping took the old next state itself as the reset
(``A2`` and ``B`` on one net), and an existing reset net as the whole new
next state. The script now adds both cells of each path, takes the reset
only from a net whose cone reaches back to the reset register and the scan
bypass, and checks the new next states with the old ones cut free. It
failed on two bad inputs:

.. code-block:: text

   busy_eco: FAIL, bfix_anchor_held_next_net does not compute the fix on the patterns   (AO21 A2 on the flag's inverse)
   busy_eco: FAIL, no register u_cov.u_resid.parked$_DFF_P_                            (release 1.3's netlist)

``flow/sfix.tcl`` now holds every cell that its run did not add, where it
held every cell not named ``sfix_*``. Rebuilt with it from release 2.1's
layout, release 2.2's routed database came out byte for byte as before.

=========== ====== ============ ==================== ============= ============
Layout      Cells  Nets routed  Router violations    Setup (flow)  Hold (flow)
=========== ====== ============ ==================== ============= ============
Spin (2.3)  4      11           0                    +13.6 ps      +11.5 ps
Wide (1.5)  4      12           0                    +17.0 ps      +11.9 ps
Compact     4      11           0                    +17.5 ps      +11.0 ps
=========== ====== ============ ==================== ============= ============

Each ECO took about 10 s of routing, and the ECO stage found nothing to
repair. Sign-off counts 9 or 10 nets rerouted, without the nets that only
lost a pin.

Sign-off on the working build (runs 66 to 68)
---------------------------------------------

``signoff run --record`` on each configuration gave SIGNOFF PASS with 30
checks (record not applicable on a first record), and every own check
passed:

============================ ================= ================= =================
Figure                       Run 66, 2.3       Run 67, 1.5 wide  Run 68, 1.5
                                                                 compact
============================ ================= ================= =================
Setup at SS                  +17.5 ps          +16.9 ps          +18.7 ps
Hold at FF                   +10.7 ps          +12.2 ps          +10.5 ps
Power at TT                  70.152 mW         99.953 mW         99.544 mW
Drop, worse rail             0.78%             1.09%             1.08%
Mutants                      30 of 30, 19 of   30 of 30, 19 of   30 of 30, 19 of
                             20                20                20
Views check                  1.48 ps           0.83 ps           1.08 ps
SLVT                         12.7%             10.4%             9.7%
============================ ================= ================= =================

The mutant that survives in each run is the busy term of the engine
(``|stage_valid`` stuck at 0), which ``make busy-proof`` proves redundant.
The compact fix's worst setup path is release 1.4's, from ``m_cov_tready``
to ``u_cov.u_cov_out.out_last``, at +18.7 ps against +19.5 ps. The cause of
the 0.8 ps was not traced.

Release 2.3 from a clean clone (run 69)
---------------------------------------

A clean clone of ``d66934b`` (the code of ``f085576`` and the figures of
runs 66 to 68) beside the locked limits built every layout one make step
after the other. Every fixed layout of releases 1.4, 2.2, 1.5 and 2.3, both
patched netlists and the three LEFs came out byte for byte as the working
build's (SHA-256 of 23 files), and releases 1.4 and 2.2's final DEFs have
the checksums that run 65 gave. ``make signoff-lp-busy`` on the clone then
gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  frozen       6 of 6 items passed, 178 s
   PASS  faults       14 of 14 items passed, 159 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chest_lp_busy: 31 passed; not applicable: antenna, rebuilt, levels

with every own check passing, the release check among them
(``lp/signoff_run69.txt``).

``signoff run signoff/chest_lp_busy.toml --release`` on the same build then
gave **SIGNOFF PASS** (31 checks, antenna, rebuilt and levels not
applicable, ``lp/release_run69.txt``). The clone had no changed file after
the two steps. Release 2.3 is therefore signed off.

CI on another clean clone of ``d66934b`` with an empty HOME passed its 24
steps in 10 min 23 s while the release run shared the machine
(``ci_time_d66934b.txt``).

Release 1.5 in the wide outline from the same clone (run 70)
-----------------------------------------------------------

``make signoff-busy`` on the same clone gave SIGNOFF PASS (31 checks, the
record among them, ``wide/signoff_run70.txt``), and every own check passed
(``wide/own_checks_run70.txt``). The clone had no changed file after it.

Not run
-------

- ``make signoff-compact-busy`` from a clean clone, and ``--release`` on
  release 1.5's configurations, for want of time. The compact fix rests on
  run 68, whose layout the clone of run 69 rebuilt byte for byte.
- Power at SS and FF, and further DRC draws (``--seed``).
- The sweep with back-pressure on the outputs or at another clock period,
  and a check of when the busy bit falls after the new unit ends.
