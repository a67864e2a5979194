Gated SRAM clocks in the low-power spin (release 2.1, not released)
===================================================================

The power patch (``eco/power.patch``) clocks each SRAM through the project's
clock gate, enable = chip enable, test enable = ``scan_en``, and loads the
anchor store's write data register only with a beat that is written. The
patch comes in two parts, ``eco/power_gates.patch`` and
``eco/power_write_data.patch``; until run 47 they were one file,
``eco/power.patch``, with the same content. All runs below are spin runs of
``make lp`` in the compact die, except run 48, which is ``make
lp-gates-only``.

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
47  each port's net held to its buffer            70.152 mW; whole sign-off PASS, every own check PASS
48  measurement build: the SRAM gates alone,      70.861 mW; built only for the power figure
    write data loading every cycle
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

Run 47
------

Run 46 left ``s_anchor_tvalid`` on a logic cell. The placement had put a
buffer (``rebuffer4476``) behind the port, and setup repair later rebuilt
the cone behind it, which the patch makes the port load (the write data
enable ``open_slot | slot_beat``), and took the buffer into the new logic
(``remap6129`` in run 46's final DEF). Run 47 adds a hook point after port
buffering in the clock tree stage, where ``lp/port_buffers.tcl`` marks every
net between a port and its lone buffer as not to be touched: 970 nets. The
buffer stays in every later stage's DEF, through to the final one.

Run 47 is the code of commit ``1472172`` (the patch was split into its two
files in the next commit, with the same patched RTL).

Sign-off (``signoff run signoff/chest_lp.toml --record``), summary in
``lp/signoff_run47.txt``: **SIGNOFF PASS**, 30 checks passed, antenna,
rebuilt, levels and record not applicable.

- power 70.152 mW at TT on the workload (aim 75.0 mW; run 38: 98.89 mW),
  66.553 mW at SS and 79.393 mW at FF (``--only power -D
  power_corner=SS`` and ``FF``, each with its own ``--out``)
- setup +18.1 ps at SS, hold +10.7 ps at FF and +32.6 ps at SS; 0 router
  violations; DRC deck clean on 111 of the 552 windows; drop 0.78% on VDD
  and 0.71% on VSS (``lp/drop_run47.txt``, ``lp/vdd_drop_run47.png``,
  ``lp/vss_drop_run47.png``, red at 3%)
- electrical: every port has a buffer; faults: 14 of 14
- 38,717 logic cells in the synthesized netlist, 56,063 standard cells
  placed

The flow's own report of the final database reads setup +13.7 ps at SS and
hold +11.5 ps at FF (its two corners in one session; sign-off loads one).

Own checks (``lp/own_checks_run47.txt``): floorplan, scan flush, four-state,
SLVT 12.7%, spares (28.7 um), slack report, views, arrival, busy-term proof
and release check all pass. The views check's setup at SS in mode func is
13.66 ps in the flow and 14.19 ps in the hand-off views, 0.53 ps apart
(``lp/views_check_run47.txt``); in run 46 it was 2.73 ps apart. The worst
path of run 46 was not read, so that the port's buffer was the cause of
that gap is likely but not shown.

Arrival (``lp/arrival_run47.txt``): the mean clock arrival at the registers
is 292.51, 222.51 and 182.94 ps at SS, TT and FF, -0.99, +1.91 and +3.14 ps
from release 1.3's 293.5, 220.6 and 179.8 ps. Every SRAM clock pin against
``lp/macro_clock_reference.txt`` (release 2.0):

================================== ========= ========= ========= =========
SRAM clock pin                     SS        Against   FF        Against
                                             2.0                 2.0
================================== ========= ========= ========= =========
``u_anchor.u_a0.u_macro/clk``      240.76 ps +4.36 ps  147.88 ps -3.40 ps
``u_anchor.u_a1.u_macro/clk``      236.60 ps -0.59 ps  150.84 ps -1.30 ps
``u_anchor.u_a2.u_macro/clk``      221.45 ps +4.49 ps  138.53 ps -3.26 ps
``u_anchor.u_a3.u_macro/clk``      210.59 ps +1.23 ps  131.65 ps -2.94 ps
``u_cov.u_smoother.u_s0.u_macro``  229.36 ps +0.92 ps  140.84 ps +0.08 ps
``u_cov.u_smoother.u_s1.u_macro``  242.28 ps +2.90 ps  151.38 ps -3.15 ps
``u_cov.u_smoother.u_s2.u_macro``  240.73 ps -0.08 ps  146.89 ps +1.33 ps
``u_cov.u_smoother.u_s3.u_macro``  259.09 ps +0.93 ps  156.57 ps +0.71 ps
``u_cov.u_resid.u_r0.u_macro``     243.03 ps +0.92 ps  149.66 ps +0.45 ps
``u_cov.u_resid.u_r1.u_macro``     244.50 ps -0.91 ps  151.33 ps -0.93 ps
================================== ========= ========= ========= =========

Slack report (``lp/slack_run47.txt``): SRAM gate enables setup +147.3 ps
at SS and hold +128.8 ps at FF; no path from an input port to a gate
enable.

Further DRC draws: ``signoff run signoff/chest_lp.toml --only drc --seed
N`` with seeds 2 and 3, each with its own ``--out``, on run 47's layout
(below).

The layout picture is ``layout_lp.png`` and the congestion map of its
global route ``lp/congestion_run47.png`` (``make congestion-map``): no tile
over its tracks on any layer, 405 tiles over half on M6 and 39 on M7, the
fullest along the south row of macros and in the west channel.

Power by part (runs 38, 48 and 47)
----------------------------------

Each part of the patch was measured on a layout of its own by sign-off's
power figure (``--only power``, its own ``--out``) at TT on the workload.
Run 38 is release 2.0, built again here from a clean clone of ``a40a4b1``
(98.886 mW, run 38's figure); run 48 is the gated SRAM clocks alone (``make
lp-gates-only`` and ``make lp-gates-only-power``); run 47 is the whole
patch. ``scripts/power_breakdown.py`` splits each by unit.

======================= ========= ========= ========= =========
Figure                  Run 38    Run 48    Run 47    1.3 compact
======================= ========= ========= ========= =========
``power_mw``            98.886    70.861    70.152    99.54
internal                50.256    22.123    21.515    50.83
switching               12.218    12.323    12.221    12.30
leakage                 1.413     1.415     1.416     1.41
clock                   5.315     6.174     5.679     5.19
sequential              10.886    10.934    10.553    11.94
combinational           13.208    13.147    13.316    12.94
macro                   69.477    40.605    40.604    69.48
======================= ========= ========= ========= =========

=========================== ======== ======== ======== ===========
Unit (total mW)             Run 38   Run 48   Run 47   1.3 compact
=========================== ======== ======== ======== ===========
anchor store                0.555    0.552    0.167    0.55
interpolator                6.384    6.501    6.404    6.53
residual buffer             0.331    0.369    0.350    0.61
covariance lanes and engine 13.979   13.880   14.118   13.54
smoother                    1.445    1.311    1.379    1.57
APB registers and control   0.113    0.112    0.105    0.11
output streams              1.254    1.302    1.288    1.73
clock tree                  5.064    5.939    5.441    5.14
spares                      0.105    0.101    0.100    0.11
SRAMs, timing models        34.477   5.605    5.604    34.48
SRAMs, stated figures       35.000   35.000   35.000   35.00
port buffers and logic      0.179    0.189    0.196    0.18
=========================== ======== ======== ======== ===========

The 1.3 column is the plan's table of release 1.3's compact layout (its
release run). Port buffers and logic add the tool's rows of port buffers,
port logic, scan buffers, ties and top-level registers.

- The gated SRAM clocks (run 48 against run 38) save 28.03 mW: the SRAMs'
  timing models fall from 34.48 to 5.60 mW. The clock tree rises by
  0.88 mW, from 606 to 1,047 cells: on the same 9,790 sinks and with its
  default settings the tree builder made 1,029 buffers in run 48 against
  589 in run 38 (its CTS-0018 message). The settings that the two builds
  give it differ only in the tree choices, and run 48 took the first,
  the default. The cause was not found; the placements differ, since the
  netlists do.
- The write data hold (run 47 against run 48) saves 0.71 mW: the anchor
  store's flops fall from 0.47 to 0.09 mW, since its 256 data registers
  now sit behind an inferred gate that is open in 1.4% of the cycles, and
  the clock tree by 0.50 mW, where those registers' clock pins now load
  the gates' outputs in place of the tree's leaves.
  The units that the change does not touch moved by up to 0.24 mW
  between the two layouts (the covariance lanes), so the figure carries
  about that much of layout noise.
- No further change was made: the breakdown shows no other part that the
  RTL could cut by more than that noise without the lanes' enable, which
  finding 31 rules out.

Run 47's DRC draws
------------------

The deck samples the die's windows. Two further draws ran on run 47 with
``signoff run signoff/chest_lp.toml --only drc --seed N`` and an output
folder of their own, and both passed: seeds 2 and 3 each found no judged
marker on 111 of the 552 windows (``lp/drc_seeds_run47.txt``). The draws
may overlap with each other and with the whole sign-off's.

What failed or was not checked
------------------------------

- Run 46's whole sign-off failed, as above; run 47 mends both of its
  failures.
- Run 47's hold at FF is +10.7 ps in sign-off against the goal of at least
  +10.0 ps, and its setup at SS +18.1 ps: narrow, as in release 2.0.
- The tree builder's latency moves by tens of ps with its settings: on run
  47's placement its four choices gave mean arrivals of 312 to 392 ps at
  SS, and the root balance and the SRAM taps are aimed from the tree that
  it gives. Its trees in runs 47 and 48 hold about 1,030 buffers against
  589 in run 38, for about 0.4 to 0.9 mW more, for a cause not found.
- With the gate beside the pin, each SRAM clock path ends in a cell (gate
  and buffer) rather than in a wire, so its FF-to-SS ratio differs from
  release 2.0's: the pins come out later at SS and earlier at FF than 2.0's
  (up to +4.49 and -3.40 ps), within the 5 ps bound with little to spare.
- Run 48 was built only for its power figure; no other check ran on it.
- Sign-off's RTL check rests partly on random cycles: 701 of 32,497
  compare points (the covariance lanes' high products) on 20,000 random
  cycles, as its note says.
