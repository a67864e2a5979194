Register fix in metal only
==========================

Runs 28 to 31 of the runs table. The fix gives the APB registers interface
version 2 (the interface's section Interface versions) on release 1.2's
routed layouts of both outlines, by reconnecting spare cells only. The plan's
section Register fix in metal only (release 1.3) gives its derivation; this
record gives what the runs showed. Every figure below names its run; the
runs of this record were made on the code of commit ``a9d5462``, apart
from runs 28a, 29 and 31, which were made earlier in the work and are marked.

The base, held to release 1.2 (run 28)
--------------------------------------

``scripts/base_reference.sh`` cloned release 1.2's commit ``843f7ea`` into a
folder of its own, built its synthesis and both outlines' layouts to GDS
with an empty build folder, and printed the SHA-256 of the seven files in
``eco/base_checksums.txt`` (run 28a, made before the fix's scripts were
written). The project's base build, with every script of the fix present,
gives the same files:

.. code-block:: text

   base_check: synth/chest.v              680c599e21a30e1f  equal
   base_check: final/chest.def            ac21c4d9a09b3494  equal
   base_check: final/chest.v              65a9e7d2b83e1dcd  equal
   base_check: final/chest.spef           78b9b20517f7ec42  equal
   base_check: PASS, the wide base equals the release in all 4 files
   base_check: compact/final/chest.def    99a099767cda2940  equal
   base_check: compact/final/chest.v      7044b0c26234aba9  equal
   base_check: compact/final/chest.spef   a552da49e12f569a  equal
   base_check: PASS, the compact base equals the release in all 4 files

That is ``make base-check`` and ``make OUTLINE=compact base-check`` on the
build of run 28b (synthesis, both outlines to GDS, 16 minutes on 15 cores with
the two outlines side by side). ``make mfix`` runs the same check first and
stops when it fails. The check was seen to fail on a base DEF with one
character changed (the fault ``base_changed`` in both configurations'
faults check).

The gates, mapped onto spares
-----------------------------

``scripts/eco_map.py`` finds every net that the fix needs in the base's
final netlist by its function on 4,096 APB access patterns, and maps the
22 gates and the register of the plan's table onto the nearest free spares.
It simulates the six changed nets against version 2 on the same patterns
before it writes the connections (``eco_map: PASS`` in both outlines).
The mapping of the wide outline, from ``build/mfix/map/mapping.tsv`` of
run 30:

===================== ===== ======================= ======= =============
Gate                  Kind  Spare                   Cluster Distance (um)
===================== ===== ======================= ======= =============
``access_err_d``      NOR2  ``spare_apb_nor2_0``    apb     0.0
``access_err_hold_n`` NOR2  ``spare_apb_nor2_1``    apb     0.0
``access_err_kept``   NOR2  ``spare_apb_aoi22_0``   apb     0.0
``access_err_clear``  NOR2  ``spare_ctrl_nor2_0``   ctrl    5.1
``clear_data_n``      NAND2 ``spare_apb_nand2_0``   apb     0.0
``status_write_n``    NAND2 ``spare_apb_nand2_1``   apb     0.0
``prdata10``          NOR2  ``spare_ctrl_nor2_1``   ctrl    5.1
``pslverr_v2``        INV   ``spare_apb_inv_0``     apb     0.0
``pslverr_v2_n``      NOR2  ``spare_ctrl_aoi22_0``  ctrl    5.1
``k_refused``         NOR2  ``spare_g20_nor2_0``    g20     44.8
``k_access_n``        NAND2 ``spare_apb_oai22_0``   apb     0.0
``k_strobe_ok``       NOR2  ``spare_g20_nor2_1``    g20     44.8
``k_value_bad``       INV   ``spare_apb_inv_1``     apb     0.0
``k_value_ok``        NOR2  ``spare_g20_aoi22_0``   g20     44.8
``k_low_bad``         NAND2 ``spare_ctrl_nand2_0``  ctrl    5.1
``k_bit8_ok``         NAND2 ``spare_ctrl_nand2_1``  ctrl    5.1
``k_byte0_ok``        OAI22 ``spare_ctrl_oai22_0``  ctrl    5.1
``k_bits6_3``         NAND2 ``spare_g20_nand2_0``   g20     44.8
``k_bits4_3_n``       NOR2  ``spare_lane2_nor2_0``  lane2   62.0
``k_bits6_5_n``       NOR2  ``spare_lane2_nor2_1``  lane2   62.0
``info_bit9_n``       NOR2  ``spare_lane2_aoi22_0`` lane2   62.0
``prdata9``           INV   ``spare_apb_inv_2``     apb     0.0
``access_err``        flop  ``spare_apb_flop_0``    apb     0.0
===================== ===== ======================= ======= =============

An AOI22 or OAI22 with both inputs of each pair on one net stands in for a
NOR2 or a NAND2 where the nearer clusters have none left. The compact
outline maps the same gates in the same order onto the clusters ``apb`` (10
cells with the flop), ``g15`` (6, 2.7 um), ``ctrl`` (4, 5.9 um) and ``g12``
(3, 34.5 um). Distances are from the ``apb`` cluster's centre.

The new register is ``spare_apb_flop_0``, already on the ``pclk`` leaf
``clknet_leaf_1_pclk`` and at position 41 of chain 16 in the wide outline,
so its clock and scan wiring stay as 1.2 made them, and only D and the loads
of QN change. ``prdata[10]`` already had a port buffer, fed by a tie cell;
its input moves to ``mfix_prdata10`` and no spare buffer is used for it.
Three existing cells had a pin moved: the port buffer of ``prdata[10]``,
the K write enable's AND-OR gate (its ``pstrb[0]`` pin now takes the strobe
term ``mfix_k_strobe_ok``), and the INFO term's gate (its bit 8 pin now
takes the ``apb`` cluster's tie-low net). 81 pin connections were made in
each outline.

First attempt (run 29, wide, earlier in the work)
-------------------------------------------------

The first run of ``flow/mfix.tcl`` stopped at the first connection with
ODB-0369: the spare cells are ``dont_touch`` in the base database, so that
no repair of the flow removes them. The script now clears ``dont_touch``
on the spares it uses, makes the connections, and sets it again before it
writes the database. No layout came of run 29.

The fixed layouts (run 30)
--------------------------

``make mfix`` and ``make OUTLINE=compact mfix`` each took about a minute to
the final database, then the GDS, the picture and the views:

.. code-block:: text

   wide:    mfix: 81 connections made after 27 s
            mfix: 48 nets to route, 22 of them new
            mfix: routed after 42 s, 0 violations left
            mfix: 0 antenna violations
            mfix: design hold WNS at ss 32.6 ps
            mfix: design hold WNS at ff 11.8 ps
   compact: mfix: 48 nets to route, 22 of them new
            mfix: routed after 32 s, 0 violations left
            mfix: design hold WNS at ss 31.4 ps
            mfix: design hold WNS at ff 11.0 ps

The script checks that no cell was added, removed, resized or moved, takes
the wires off the 48 nets whose pins changed (22 new, 26 that gained or lost
a pin), and routes those alone on M1 to M7. No other net's wires are
destroyed.

Hold on the new paths
~~~~~~~~~~~~~~~~~~~~~

``build/mfix/final/new_paths.rpt`` times every path through the new nets
in the flow's extraction. The least slacks of the new paths:

======== ============================================ =========== ===========
Outline  Path                                         Hold at FF  Hold at SS
======== ============================================ =========== ===========
wide     ``pwdata[10]`` to ``spare_apb_flop_0``/D     +37.9 ps    +88.6 ps
compact  ``pwdata[10]`` to ``spare_apb_flop_0``/D     +32.8 ps    +77.4 ps
======== ============================================ =========== ===========

That is far above the +10.0 ps aim, so no spare buffer, inverter pair or
extra wire was needed for hold. Setup of the new paths is at least
+1,102 ps at SS (wide, ``pwdata[3]`` to ``pslverr``) and +1,257 ps
(compact, ``pstrb[0]`` to ``pslverr``), against the APB budget of 4 ns.

Masks changed
~~~~~~~~~~~~~

``make mask-report`` compares the fixed DEF with the base's, shape by shape
on each layer (wide outline, run 30):

.. code-block:: text

   mask_diff: layer   signal nets       shapes  supply shapes
   mask_diff: M1               48          156              0
   mask_diff: M2               48          595              0
   mask_diff: M3               45          441              0
   mask_diff: M4               41          294              0
   mask_diff: M5               28          212              0
   mask_diff: M6               11           57              0
   mask_diff: M7                3            9              0
   mask_diff: V7                0            0              0
   mask_diff: M8                0            0              0
   mask_diff: V8                0            0              0
   mask_diff: M9                0            0              0
   mask_diff: 48 signal nets and 0 supply nets differ
   mask_diff: layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   mask_diff: layers unchanged: V7 M8 V8 M9

(The vias V1 to V6 change with the nets above.) In the compact outline 49
nets differ on the same layers, and V7, M8, V8 and M9 are unchanged: the
48 nets of the fix and the port net ``pwdata[4]``, whose wire the router
moved by one jog of 0.048 um although the fix does not touch it.

Trial on M1 to M5 (run 31, wide, earlier in the work, not kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eleven nets reach M6 and three M7 in run 30. To leave the masks of M6, V6
and M7 as they were, one run limited the fix's routing to M1 to M5. The
router then rerouted 1,654 nets, against 48 in run 30, which spreads the
change over many more nets on every layer below M6. The limit was taken out again, and the masks of M6,
V6 and M7 change in release 1.3. The cause of the reroute was not looked
into further.

Frozen check and goals
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``frozen`` check starts from the base's checked final DEF. In
the whole sign-off of each outline (run 30):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass outline: 0 changes
           pass layer/M8: 0 changes
           pass layer/M9: 0 changes
           pass layer/V7: 0 changes
           pass layer/V8: 0 changes
   PASS  goals        13 of 13 items passed
           pass cells_added: 0 (at most 0)
           pass cells_removed: 0 (at most 0)

That is the wide outline's. ``base_layers`` counts every cell added,
removed, moved or resized, fill included, against the base DEF. No
``except`` entry was needed in either configuration. The compact outline's
frozen check is part of its whole sign-off in the release run.

The views
~~~~~~~~~

The abstract ``chest.lef`` of each fixed layout is byte for byte that of its
base (``cmp`` of ``build/mfix/views/chest.lef`` with ``build/views/chest.lef``,
and the same under ``build/compact``; SHA-256 ``71bad6f1...`` wide,
``c9b33685...`` compact), so a floorplan of the SoC made on 1.2 holds. The
Liberty models, the netlist, the SPEF and the GDS are new. The layout
pictures drawn by ``flow/image.py`` are byte for byte those of 1.2, because
they draw cells and clock wires and no cell or clock wire moved; the
pictures in ``runs/`` are therefore unchanged.

Whole sign-offs (run 30)
------------------------

``signoff run signoff/chest_eco.toml --record`` on the wide fix exited 0
after 53 minutes (the own checks of both outlines ran beside it).
Shortened:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        14 of 14 items passed, 130 s
   PASS  structure    7 of 7 items passed, 131 s
   PASS  coverage     7 of 7 items passed, 302 s
   PASS  mutants      2 of 2 items passed, 361 s
   PASS  equiv        6 of 6 items passed, 482 s
   PASS  gatesim      20 of 20 items passed, 771 s
   PASS  frozen       7 of 7 items passed, 790 s
   PASS  electrical   13 of 13 items passed, 902 s
   PASS  slack        45 of 45 items passed, 912 s
           pass setup/func/SS: 0.016584 ns (at least 0), m_matrix_tready to u_matrix_out.out_data[6]$_DFFE_PP_/D
           pass hold/func/FF: 0.012161 ns (at least 0), u_interp.u_lane2.base_i[2]$_DFFE_PP_/QN to u_interp.u_lane2.stage1_weight[5]$_DFFE_PP_/SI
   PASS  lvs          7 of 7 items passed, 1108 s
   PASS  power        4 of 4 items passed, 1248 s
   PASS  rtl          7 of 7 items passed, 1450 s
   PASS  routing      6 of 6 items passed, 1538 s
   PASS  ir           2 of 2 items passed, 2017 s
           pass drop/VDD: 1.0896 % (at most 3)
           pass drop/VSS: 0.81 % (at most 3)
   PASS  drc          3 of 3 items passed, 2159 s
           note: the deck ran on 135 of the die's 672 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 2398 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       10 of 10 items passed, 521 s
   SIGNOFF PASS chest_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The ``lock`` check found none of the 66 locked files missing or changed, and
no pending row off the locked list. The ``bench`` check ran the
ten runs of version 2 under the patched bench. ``faults`` planted ten
faults, among them ``base_changed``, ``spare_input_floating`` and
``spare_flop_reclocked``, and each own check failed on its fault.
``--record`` wrote the ``chest_eco`` rows of ``signoff.csv``. The compact
fix's whole sign-off is in the release run; in an earlier run of this work
its ``structure``, ``equiv`` and ``rtl`` checks passed.

Further DRC draws (run 30)
--------------------------

The deck samples the die's windows. Two further draws ran on both fixed
layouts of run 30 with ``signoff run ... --only drc --seed N`` and an
output folder of their own:

======== ======================== ========================
Draw     Wide                     Compact
======== ======================== ========================
Seed 2   clean, 135 windows       clean, 111 windows
Seed 3   clean, 135 windows       clean, 111 windows
======== ======================== ========================

The release runs' own draws are in the record of release 1.3. The draws
may overlap.

Own checks (run 30)
-------------------

Both outlines, ``make OUTLINE=X -k base-check check-floorplan mask-report``
on the base and ``make OUTLINE=X LAYOUT_BUILD=... -k scan-flush xcheck
util-vt spare-report slack-report views-check`` on the fix; all passed:

======================= ================================= =================================
Check                   Wide                              Compact
======================= ================================= =================================
base check              equal in all 4 files              equal in all 4 files
floorplan (base)        all checks passed                 all checks passed
scan flush              17 chains, 47 bits each           17 chains, 47 bits each
four-state check        every control output known        every control output known
SLVT                    10.4% of 58,369 cells             9.7% of 56,011 cells
spare report            23 of 588 used, PASS              23 of 476 used, PASS
slack report            accumulator loops hold FF 13.5 ps detector inputs hold FF 16.0 ps,
                        detector inputs setup SS 17.1 ps  accumulator loops 13.4 ps
views check             setup SS 17.08 / 17.86 ps         setup SS 17.46 / 18.54 ps,
                                                          hold FF 11.00 / 10.99 ps
======================= ================================= =================================

The slack report's groups are written again from each fix's database
(``build/mfix/checks/slack_report/``). Its APB rows read setup +1,102.1 ps
at SS and hold +16.8 ps (inputs) at FF in the wide fix. The spare report
lists each used spare with the nets on its pins, the counts used and free
by kind, and the reach of the free spares:

======== ====================== ========================= =========================
Kind     Free, wide / compact   Reach of free, wide       Reach of free, compact
======== ====================== ========================= =========================
INV      123 / 99               27.6 um                   26.9 um
BUF      84 / 68                27.7 um                   27.0 um
NAND2    79 / 63                60.0 um                   27.3 um
NOR2     76 / 60                76.4 um                   56.4 um
AOI22    38 / 30                76.8 um                   56.8 um
OAI22    40 / 32                60.4 um                   28.3 um
XOR2     42 / 34                28.4 um                   28.7 um
flop     83 / 67 (1 on pclk)    27.4 um (clk)             26.3 um (clk)
======== ====================== ========================= =========================

The farthest row positions from a free NOR2 or AOI22 lie near the APB
registers, whose clusters the fix used.

Bench of version 2
------------------

The bench patch's ``apb_v2`` run and the changed version 1 runs are
described in the bench's README, section Interface version 2. In the whole
sign-off of the wide fix (run 30) all ten runs passed, coverage was 100% of
lines and branches, and the mutant draw caught 30 of 30 and 19 of 20 in
control logic. The draw holds no mutant of the new logic: of 16 mutants of
it written by hand in a copy of the patched RTL, 14 were caught; the two
left (ACCESS_ERR cleared on a STATUS read, and set in the setup phase)
give the same port behaviour under any legal APB master, by a reading of
the protocol, not by a proof. The patched bench fails on the version 1 RTL
(every run at INFO's version, and ``apb_v2`` with 143 errors).

Equivalence of the fixed netlist
--------------------------------

Sign-off's ``equiv`` and ``rtl`` checks compare the fixed layout's netlist
with ``build/v2/synth/chest.v`` and the patched RTL, and both passed (run
30). An own run of the equivalence tool of the fixed final netlist against
the patched RTL, outside sign-off, ended undecided: the first run named no
reset and stopped inconclusive, and a run with the reset named was stopped
at 1,140 s without a verdict. It is not counted as a check.

Not checked, and weaknesses
---------------------------

- No spare buffer drives ``prdata[10]``: the port's existing buffer, which
  was fed by a tie cell, takes the new read term. This departs from the
  fix's brief, which asked for a spare buffer; a spare buffer there would
  have put a second buffer in the port path and left the first one idle.
- In the compact outline the router moved one jog of the untouched port
  net ``pwdata[4]`` by 0.048 um; the frozen check counts it among the nets
  rerouted.
- After the fix, the free NOR2 and AOI22 spares lie up to 76 um from some
  row positions near the APB registers in the wide outline (NAND2 and
  OAI22 60 um), and up to 56 um in the compact. A second fix there would
  reach further than the 30 um that 1.2 held.
- Two hand mutants of the new logic survive, as above.
- The DRC deck samples the die's windows in each draw.
