# Tubesnout-CHEST

Tubesnout-CHEST is the channel interpolation and covariance unit of a 5G NR
uplink receiver. One instance serves an 80 MHz carrier at 30 kHz spacing
(217 resource blocks, eight receive ports, four layers). It interpolates the
channel estimator's per-RB 8 x 4 anchor matrices to every subcarrier, and
computes a smoothed 8 x 8 covariance of the DMRS residuals for every two-RB
precoding group, for the MIMO detector. It is closed as one flat ASAP7 macro,
`chest`, at 1228.8 MHz, with ten SRAM macros, in two outlines of the same
design: the wide die (276.048 x 230.040 um) and a compact die
(228.636 x 230.040 um, 17% smaller), which both build from this main.

| Wide outline | Compact outline |
|---|---|
| ![Routed layout, wide outline](runs/layout.png) | ![Routed layout, compact outline](runs/layout_compact.png) |

## Release 1.2

Release 1.2 is commit `843f7ea`. From a clean clone of that commit, with the
locked limits present for the lock check, `make signoff` and `make
signoff-compact` each gave **SIGNOFF PASS** (`chest` 30 passed with its
record 18 of 18, `chest_compact` 30 passed with its record 17 of 17), and
every own check passed in both outlines. `signoff run --release` on each
configuration, on the same build, gave **SIGNOFF PASS** with nothing open.
The clean build's final DEF, netlist and SPEF are byte for byte those of
run 26 in both outlines, so a metal-only fix can start from a database
rebuilt from this commit. The record is
[runs/11_release_1_2.rst](runs/11_release_1_2.rst).

Release 1.2 lays out both outlines again from the RTL frozen at `36e6766`
and the synthesized netlist of releases 1.0 and 1.1, with the same dies,
pins, constraints, clocks and modes, for three things the SoC needs:

- **Static drop.** The wide outline's grid was designed from the drop map of
  its own routed layout. An M9 strap of each net now stands within 3.0 um of
  every row end in both outlines, and the block's own drop is at most 2.0%
  per rail, a third of the 3% left for the SoC's grid.
- **Hold margin.** The ECO stage repairs hold on the routed wires below
  11 ps in both outlines, so sign-off's least hold slack at FF is above
  +10 ps. Hold inside a block reads 4 to 6 ps worse in the SoC's flat
  timing, so this leaves the SoC at least 4 ps.
- **Spare cells.** Both outlines hold spare cells in the base layers, so
  that a functional fix found after the base masks are made can be made in
  metal only: 42 clusters (672 cells, 1.15% of the cells, 0.94% of their
  area) in the wide outline and 34 (544 cells, 0.97%, 0.77%) in the compact.
  Each cluster has three inverters, two buffers, two NAND2, two NOR2, an
  AOI22, an OAI22, an XOR2, two scan flops and its own tie cells. The spare
  flops are clocked by their own domain's tree and stitched into its chains
  from the start, so a fix connects only D and QN. Every row position lies
  within 30 um of a cell of each kind. The integration notes list the
  clusters, chains and clock nets, and `make spare-report` checks them.

The figures below are from run 26 of [runs/](runs/README.rst), built from
the code of commit `f562462`, which release 1.2 keeps unchanged. Its whole
sign-offs (`signoff run ... --record`) gave **SIGNOFF PASS** for both
outlines and its own checks all passed, and the release build of run 27
repeated them. The record is [runs/10_respin.rst](runs/10_respin.rst).

| Target | Specification | Wide, run 26 | Compact, run 26 | State |
|---|---|---|---|---|
| Core clock | 1228.8 MHz (813.8 ps), 25 ps setup uncertainty, 5% OCV | setup +17.0 ps at SS | setup +19.5 ps at SS | met |
| Hold | at SS and FF, 10 ps uncertainty | +11.7 ps at FF, +32.4 ps at SS | +10.5 ps at FF, +33.7 ps at SS | met |
| Hold margin for the SoC | at least +10.0 ps at FF in sign-off, ports included | +11.7 ps (`m_cov_tready`) | +10.5 ps (a scan input) | met |
| Scan shift | 100 MHz on both clocks | least setup +1,089.5 ps | least setup +1,238.6 ps | met |
| Port budgets | west 366 ps, east 530 ps, APB 4 ns, from the mean clock arrival | every port path met in both modes | every port path met in both modes | met |
| Port registers | within 30 ps of the mean clock arrival | 7.8 ps at SS, 5.7 ps at FF | 12.4 ps at SS, 13.3 ps at FF | met |
| Interpolation of one slot | at most 30,720 cycles (25 us) | 21,708 cycles | 21,708 cycles | met |
| Covariance of one DMRS symbol | at most 43,868 cycles (35.7 us) | 15,741 cycles | 15,741 cycles | met |
| Outline | wide: frozen die of 63,500 to 63,504 um2; compact: at most 52,600 um2 inside it | 276.048 x 230.040 um (63,502.1 um2) | 228.636 x 230.040 um (52,595.4 um2) | met |
| Cells | about 49,000 planned | 39,875 synthesized, 58,369 after layout | 56,011 after layout | corrected to the measured size |
| Spare cells | about 1% of cells, at most about 2% of cell area, within about 30 um of every row position | 672 (1.15%, 0.94%), 28.7 um | 544 (0.97%, 0.77%), 29.2 um | met |
| SLVT share | at most 35% of cells | 10.4% | 9.7% | met |
| Layers | M1 to M7 for signals, M8 and M9 for power | 0 routing violations | 0 routing violations | met |
| Static drop | at most 3% per rail; aim at most 2.0% | VDD 1.09%, VSS 0.81% | VDD 1.08%, VSS 0.92% | met, estimate |
| Slew, load, fanout | Liberty and SDC limits | 0 pins over, worst slew 0.270 ns of 0.32 ns | 0 pins over, worst 0.240 ns | met |
| DRC | no class of error beyond a stock block's | 0 judged markers on 135 of 672 windows, and on three more draws | 0 judged markers on 111 of 552 windows, and on three more draws | met, sampled |
| LVS | pins and ports on their nets | passed (metal traced to cell pins) | passed | met |
| Verification | 90% lines and branches, 85% and 70% of mutants | 100% and 100%, 30 of 30 and 19 of 20 | the same bench and RTL | met |
| Completion test | back-to-back accumulator updates at full rate | bench run `accumulate` | the same | met |
| Power | none stated | 99.95 mW on the workload at TT | 99.54 mW | estimate |

What is closed: every target above in both outlines, at sign-off and in the
project's own checks (the floorplan check, the scan flush through all 17
chains, the four-state check, utilization and SLVT, the spare report, the
slack report and the hand-off views check). Each own check failed once on a
planted fault in sign-off's faults check. No item is open, so the project
has no `signoff/pending` list.

What the re-spin cost against release 1.1: the hold repair on the routed
wires added 2,742 cells in the wide outline (none in 1.1) and 2,706 in the
compact (1,719 in 1.1). With the spares, the wide layout has 3,872 more
cells, 309 um2 more cell area and 0.56 mW more power (99.95 against
99.39 mW); the compact layout has 886 more cells, 120 um2 more cell area and 0.61 mW less power (99.54 against 100.15 mW).

Which figures are estimates or samples:

- The SRAM macros have only a typical timing view, derated by 10%, and
  their power is taken as stated in the specification, so every timing path
  through them, the power and the static drop are estimates.
- The static drop was measured with every M9 pin shape held at the ideal
  supply; the SoC's own drop to those shapes comes on top.
- The DRC deck runs on a sample of the windows in each run (135 of 672 in
  the wide die, 111 of 552 in the compact).
- Sign-off's RTL check rests about 700 of 32,426 compare points on random
  cycles, not on a proof.
- One control mutant survives (`rtl/cov_engine.v:202`, `|stage_valid`). It is
  redundant by a reading of the RTL, not by proof.
- The hand-off views check compares setup at SS and hold at FF only: at the
  other corners the layout tool's timer and OpenSTA took different arcs of
  single cells (hold at SS read 2.75 ps apart in the compact layout). It
  does not compare shift-mode slack, because plain OpenSTA passes no rising
  edge through the kit's clock gate with SE held at 1.
- The spare cells have not yet been used in a metal-only fix.

The RTL is frozen at commit `36e6766`, the last commit that changed `rtl/`.
The outlines are stated in the plan's sections Frozen outline and Compact
outline, and the sign-off configurations and the locked limits hold each
die to them. After the freeze, an RTL change needs a reason from a report,
a review or a failing test. The plan's section Integration re-spin gives
the derivation of the drop aim, the hold aim and the spare cells.

## Release 1.1

Release 1.1 is commit `b816303`: the wide outline of release 1.0, unchanged,
and the compact outline, both built from one main. From a clean clone of
that commit, `make signoff` and `make signoff-compact` each gave SIGNOFF
PASS with every own check, and `signoff run --release` on each
configuration gave SIGNOFF PASS (record
[runs/09_release_1_1.rst](runs/09_release_1_1.rst); the compact outline's
derivation is in [runs/06_compact_floorplan.rst](runs/06_compact_floorplan.rst),
[runs/07_compact_grid.rst](runs/07_compact_grid.rst) and
[runs/08_compact_signoff.rst](runs/08_compact_signoff.rst)). Its wide
outline took 2.15% and 2.70% of the static drop and signed off at +6.8 ps
of hold at FF; its compact outline at 1.08% and 1.11%, and +10.0 ps.

## Release 1.0

Release 1.0 is commit `92f3874`: the wide outline alone. `make signoff` from
a clean clone of that commit gave SIGNOFF PASS with every own check, and
`signoff run signoff/chest.toml --release` on the same build gave SIGNOFF
PASS (record [runs/05_release.rst](runs/05_release.rst)).

## Hand-off views

`make views` writes the views into `build/views/`, and `make views-check`
times them alone and reads them back. [doc/integration.rst](doc/integration.rst)
gives what each holds and what the SoC needs to place four instances.

| File | Contents |
|---|---|
| `chest.gds` | The merged layout |
| `chest.lef` | The abstract, supply pins on M9 |
| `chest_ss.lib`, `chest_ff.lib` | Timing models at SS and FF |
| `chest.v` | The final netlist |
| `chest.spef` | Its extracted parasitics |
| `chest_func.sdc`, `chest_shift.sdc` | Each mode's constraints, resolved by the timer, standing alone |

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The plan: units, memories, clocks, floorplan, budgets and their derivation |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and behaviour, enough to verify from |
| [doc/integration.rst](doc/integration.rst) | Clocks, resets, port timing, power and scan for the SoC |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the runs that cover them |
| [runs/](runs/) | The run table and a record of each run that decided something, the worst-slack report of the release among them |
| [tools/README.rst](tools/README.rst) | The tools that run each step, and their versions |

## Building

You need the installed synthesis, layout, simulation and equivalence tools
(see [tools/README.rst](tools/README.rst)), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout's Python module, Verilator and
the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS signs the block off.

| Command | Result |
|---|---|
| `make synth` | Netlist in `build/synth/` |
| `make place` | Floorplan, power grid, scan and placement in `build/floorplan/` and `build/place/` |
| `make finish` | Clock trees, routing, the ECO stage, fill and the GDS in `build/cts/` to `build/final/` |
| `make views` | The hand-off views (LEF, Liberty at SS and FF, GDS, netlist, SPEF, SDC) in `build/views/` |
| `make views-check` | The hand-off views timed alone in OpenSTA against the flow's slack, and read back into the layout tool |
| `make equiv-placed` | Equivalence of the placed netlist with the RTL |
| `make check-floorplan` | The placed design against the floorplan and scan targets |
| `make scan-flush`, `make xcheck`, `make util-vt`, `make spare-report`, `make slack-report` | The project's own checks |
| `make ci` | The test command of every landing (`scripts/ci.sh`) |
| `signoff run signoff/chest.toml` | The whole sign-off of the built layout |
| `make signoff` | Synthesis, layout, views, the whole sign-off and the own checks, from a clean checkout |
| `make signoff-compact` | The same for the compact outline, into `build/compact/` |
| `OUTLINE=compact` | Any layout, view or own-check target for the compact outline (default `wide`) |
| `make congestion-map`, `make drop-map` | The congestion map of the global route, and the drop map of a sign-off's ir check |

`build/` is a working folder and is never committed. The test command is
`make ci`.
