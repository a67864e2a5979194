Gated SRAM clocks in the low-power spin (release 2.1, not released)
===================================================================

The power patch (``eco/power.patch``) clocks each SRAM through the project's
clock gate, enable = chip enable, test enable = ``scan_en``, and loads the
anchor store's write data register only with a beat that is written. All
runs below are spin runs of ``make lp`` in the compact die.

Runs
----

=== ============================================= ======================================================
Run Change                                        Result
=== ============================================= ======================================================
40  SRAM gates hung like 2.0's SRAM buffers       clock tree stage stopped (ODB-0370): a buffer hung on
                                                  the root net
41  gate clock pins aimed by trial at SS, trim    69.696 mW; setup +25.2 ps, hold FF +11.4 ps; mean
    at the ECO stage                              arrival +7.2/+6.8/+6.5 ps (SS/TT/FF), SRAM pins up to
                                                  +47 ps at SS: arrival check FAIL
42  joint SS/FF aim                               mean +9.0/+8.8/+8.6 ps; the trim's own extraction
                                                  read 3 to 8 ps faster than sign-off's
43  tree choice, aim 315.5 ps, trim on OpenROAD's mean +0.7/+3.4/+4.6 ps; a0, a2, a3 5.6 to 10.8 ps
    extraction                                    off 2.0's; 70.241 mW
44  gates aimed 4 ps early, second search         mean +3.0/+6.0/+7.5 ps; a0 +21 ps
45  tree choice aware of FF                       mean +10.0 ps at each corner
46  root cell trim on the routed database         arrival check PASS (below); whole sign-off FAIL
=== ============================================= ======================================================

Run 46 is the code of commit ``db0051c`` and its successors up to the
commit that adds this record (the layout settings did not change after
it).

Run 46
------

Sign-off (``signoff run signoff/chest_lp.toml --record``), summary in
``lp/signoff_run46.txt``: **SIGNOFF FAIL**, 27 checks passed.

- power 70.115 mW at TT on the workload (aim 75.0 mW; run 38: 98.89 mW);
  SRAMs 40.60 mW (run 38: 69.48 mW), clock 5.70 mW, leakage 1.41 mW.
- setup +20.0 ps at SS, hold +11.4 ps at FF and +31.3 ps at SS; 0 router
  violations, 0 DRC violations, drop 0.84%.
- failed ``electrical``: port ``s_anchor_tvalid`` meets logic with no
  buffer between. The patch makes that port load the write data enable;
  the cause in the layout was not read in this session.
- failed ``goals``: the pending power row was still in ``tb/pending`` when
  the run started; it is removed since.
- ``faults``: the gate-enable and busy-term faults failed without their
  bug; both are fixed, and ``--only faults`` then passed them (13 of 14).
  The 14th, ``port_delays_dropped``, errs because the views check fails
  on the clean layout (below).

Own checks (``lp/own_checks_run46.txt``): floorplan, scan flush, four-state,
SLVT 12.0%, spares (28.7 um), slack report, arrival, busy-term proof and
release check pass. The views check **fails**: setup at SS in mode func is
14.54 ps in the flow and 17.27 ps in the hand-off views, 2.73 ps apart
against its 2.0 ps bound (``lp/views_check_run46.txt``).

Arrival (``lp/arrival_run46.txt``): mean clock arrival +0.27, +2.96 and
+4.08 ps from release 1.3's at SS, TT and FF; every SRAM clock pin within
4.74 ps of release 2.0's at SS and 3.82 ps at FF.

Slack report (``lp/slack_run46.txt``): SRAM gate enables setup +142.5 ps at
SS, hold +136.4 ps at FF; no path from an input port to a gate enable.

Equivalence of the placed netlist with the patched RTL: EQUIVALENT
(``make lp-equiv-placed``, scan_en held at 0).
