Compact outline: whole sign-off of run 18
=========================================

Run 18 is the compact layout of ``07_compact_grid.rst``: arrangement A of
``06_compact_floorplan.rst``, its grid strapped at the row ends and the ECO
stage's hold margin, built from release 1.0's synthesized netlist with
``make finish views OUTLINE=compact`` into ``build/compact``. The whole
sign-off ran on it once, with ``--record``, which wrote the compact
outline's figures under the name ``chest_compact`` in ``signoff.csv`` beside
the wide outline's, and the own checks ran with ``OUTLINE=compact``.

Sign-off
--------

``signoff run signoff/chest_compact.toml --record`` exited 0. Its summary,
shortened:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 315 s
   PASS  ir           2 of 2 items passed, 849 s
           note: static, with ideal supplies: VDD over its 27 pin shapes on M9; VSS over its 28 pin shapes on M9
   PASS  drc          3 of 3 items passed, 954 s
           note: the deck ran on 111 of the die's 552 windows; --seed draws others
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       6 of 6 items passed, 314 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=52595 ... power_mw=100.15 period_ns=0.8138 setup_slack_ns=0.01632 hold_slack_ns=0.009992 ...
   SIGNOFF PASS chest_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` does not apply in a run that writes the record; the release run
of the compact outline compares against it. ``frozen``, ``antenna``,
``rebuilt`` and ``levels`` do not apply for the same reasons as in the wide
outline's sign-off (``05_release.rst``).

Figures from the check items:

=============================== ==========================================================
Item                            Compact outline, run 18
=============================== ==========================================================
Setup, func, SS                 +16.3 ps, ``s_resid_tuser`` to ``u_cov.u_resid.write_data[34]``
Hold, func, FF                  +10.0 ps, ``u_anchor.write_data[187]`` to the scan input of
                                ``u_anchor.write_data[88]``
Hold, func, SS                  +27.9 ps
Output hold, func, FF           +40.5 ps, to ``prdata[9]``
Shift, least setup              +1,078.9 ps (output setup at SS, to ``pslverr``)
Port registers off the mean     clk 10.1 ps at SS, 8.3 ps at TT, 7.8 ps at FF (30 ps allowed by
                                the plan, 40.7 ps by sign-off's bar)
Clock insertion, clk            mean 291.8 ps at SS, 219.4 ps at TT, 179.6 ps at FF
Clock insertion, pclk           mean 76.1 ps at SS, 55.5 ps at TT, 44.0 ps at FF
Clock slew                      24.1 ps at TT, of 60 ps
Signal slew                     0.234 ns at SS, of 0.32 ns; no pin over a limit
Static drop                     VDD 1.082%, VSS 1.112%, of 3%
Power                           100.1 mW on the workload at TT
Goals                           slot 21,708 cycles, symbol 15,741 cycles, macros
                                25,456 um2, die 228.636 x 230.040 um (52,595.4 um2)
DRC                             no judged marker on 111 of 552 windows
=============================== ==========================================================

Own checks
----------

``make OUTLINE=compact -k check-floorplan scan-flush xcheck util-vt
slack-report views-check`` exited 0:

.. code-block:: text

   check_floorplan: utilization   PASS  67.3% (cells 7319 um2, macros 25456 um2, core 48707 um2; taps 156 um2 more); band 62.0% to 73.0%
   check_floorplan: aspect        PASS  die 228.636 x 230.040 um, width over height 0.9939, band 0.95 to 1.03 (outline)
   check_floorplan: row widths    PASS  core 220.00 um; north 179.59 um from 0.00 um, south 179.59 um from 0.00 um, middle 88.71 um from 0.00 um; east strip 40.41 um
   check_floorplan: scan chains   PASS  17 of 17 chains connected, 16 chains on clk of 608 to 608 flops; 1 chains on pclk of 44 to 44 flops
   check_floorplan: all checks passed
   scan_flush: PASS, 17 chains each returned 47 bits
   xcheck: PASS, every control output known from the end of reset
   util_vt: utilization 83.2% of the core (standard cells, taps and macros; fill left out)
   util_vt: PASS, SLVT is 13.0% of 55125 cells, at most 35%
   views_check: func  setup at ss, flow    14.13 ps, hand-off    14.44 ps, difference   0.31 ps, ok
   views_check: func  hold  at ff, flow    10.71 ps, hand-off    10.70 ps, difference  -0.01 ps, ok
   views_readback: PASS
   views_check: PASS

``util_vt`` counts the core as the extent of the rows, as sign-off's
``core_area_um2`` does (40,864 um2). In the compact die the west macros stand
at the core's west edge, so the rows begin 35.4 um into the core. Over the
whole 219.996 x 221.400 um core (48,707 um2) the routed cells, taps and
macros take 69.8%.

``make slack-report`` on the final database and its extraction, slack in ps:

.. code-block:: text

   slack_report: group               setup ss  setup ff   hold ss   hold ff
   slack_report: accumulator loops       83.5     396.5      38.8      13.5
   slack_report: detector inputs         15.8     116.5      41.7      20.0
   slack_report: detector outputs        74.6     155.1      45.6      23.3
   slack_report: anchor inputs           57.8     210.5      57.4      24.3
   slack_report: residual inputs         14.1     193.5      59.7      24.4
   slack_report: estimator outputs      131.8     258.7     162.1      83.2
   slack_report: APB inputs            1316.3    1500.2      41.8      14.9
   slack_report: APB outputs           1316.3    1500.2      78.3      35.1
   slack_report: scan inputs            541.3     650.4      34.5      20.8
   slack_report: scan outputs           191.6     444.5     110.7      51.4

Hold margin
-----------

The least hold slack at FF is +10.0 ps in sign-off, between two of the
block's registers, against +6.8 ps in the wide outline. The ECO stage's hold
margin bought it: the extracted wires gave +4.4 ps before that stage. The
sign-off command's notes on this kit report hold inside a block 4 to 6 ps
worse in flat timing than alone, so the compact block leaves the SoC about
4 to 6 ps of hold margin inside it (the wide outline about 1 to 3 ps), and at
least +14.9 ps at FF on every port group (the APB inputs).

DRC draws
---------

The deck runs on a sample of 111 of the compact die's 552 windows. Three
more draws on the run 18 layout (``signoff run signoff/chest_compact.toml
--only drc --seed N`` for N = 2, 3 and 4) were clean too:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1239 s     (seed 2)
   PASS  drc          3 of 3 items passed, 1250 s     (seed 3)
   PASS  drc          3 of 3 items passed, 1250 s     (seed 4)
           note: the deck ran on 111 of the die's 552 windows; --seed draws others

The four draws, which may overlap, covered at most 444 of the 552 windows.
