# Tubesnout-CHEST

Tubesnout-CHEST is the channel interpolation and covariance unit of a 5G NR
uplink receiver. One instance serves an 80 MHz carrier at 30 kHz spacing
(217 resource blocks, eight receive ports, four layers). It interpolates the
channel estimator's per-RB 8 x 4 anchor matrices to every subcarrier, and
computes a smoothed 8 x 8 covariance of the DMRS residuals for every two-RB
precoding group, for the MIMO detector. It is closed as one flat ASAP7 macro,
`chest`, at 1228.8 MHz, with ten SRAM macros, in two outlines of the same
design: the wide die of release 1.0 (276.048 x 230.040 um) and a compact die
(228.636 x 230.040 um, 17% smaller), which both build from this main.

| Wide outline (release 1.0) | Compact outline |
|---|---|
| ![Routed layout, wide outline](runs/layout.png) | ![Routed layout, compact outline](runs/layout_compact.png) |

## Release 1.1

Release 1.1 is commit `b816303`: the wide outline of release 1.0,
unchanged, and the compact outline, both built from one main. From a clean
clone of that commit, with the locked limits present for the lock check:

- `make signoff` gave **SIGNOFF PASS** for the wide outline (`chest`, 30
  passed, its record 18 of 18), and every own check passed. Its layout
  equals release 1.0's.
- `make signoff-compact` gave **SIGNOFF PASS** for the compact outline
  (`chest_compact`, 30 passed, its record 17 of 17), and every own check
  passed. Its layout equals run 18's.
- `signoff run signoff/chest_compact.toml --release` and `signoff run
  signoff/chest.toml --release` on the same build each gave **SIGNOFF PASS**
  with the release bars applied and nothing open.

The record is [runs/09_release_1_1.rst](runs/09_release_1_1.rst). It also
records a first attempt at `0fc7b23`, whose compact sign-off failed a fault
check because the slack report's database leaked from the wide outline's
make rules into the compact one's; `b816303` fixed that. Both outlines are
signed off, and nothing is open for either.

## Release 1.0

Release 1.0 is commit `92f3874`. `make signoff` from a clean clone of that
commit, with the locked limits present for the lock check, rebuilt the block
from the RTL to GDS and the hand-off views, gave **SIGNOFF PASS** at level
`chest` in both modes, and every own check passed. `signoff run
signoff/chest.toml --release` on the same build gave SIGNOFF PASS as well, with the release bars applied and nothing open. The run
record is [runs/05_release.rst](runs/05_release.rst), and the layout above
is that build's. The same record holds the worst-slack report of the final
routed database (`make slack-report`, on its extracted parasitics), by port
group and for the accumulator loops, at SS and FF.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock | 1228.8 MHz (813.8 ps), 25 ps setup uncertainty, 5% OCV | setup slack +18.9 ps at SS | met |
| Hold | at SS and FF, 10 ps uncertainty | +6.8 ps at FF (`scan_in[16]`), +13.5 ps at SS | met |
| Scan shift | 100 MHz on both clocks | setup +1,081.7 ps, hold +6.8 ps | met |
| Port budgets | west 366 ps, east 530 ps, APB 4 ns, from the mean clock arrival | every port path met in both modes; least hold at FF by port group in the integration notes | met |
| Port registers | within 30 ps of the mean clock arrival | 10.7 ps at SS, 8.1 ps at FF | met |
| Interpolation of one slot | at most 30,720 cycles (25 us) | 21,708 cycles | met |
| Covariance of one DMRS symbol | at most 43,868 cycles (35.7 us) | 15,741 cycles | met |
| Outline | 1.2 aspect, 54% starting utilization, frozen die of 63,500 to 63,504 um2 | 276.048 x 230.040 um (63,502.1 um2), aspect 1.2000, 53.6% at the start | met |
| Cells | about 49,000 planned | 39,875 synthesized at C = 6 (buffers and ties aside), 54,497 after layout | corrected to the measured size |
| SLVT share | at most 35% of cells | 13.7% | met |
| Layers | M1 to M7 for signals, M8 and M9 for power | as specified, 0 routing violations | met |
| Static drop | at most 3% per rail | VDD 2.15%, VSS 2.70% (ideal supplies at the M9 straps) | met, estimate |
| Slew, load, fanout | Liberty and SDC limits | 0 pins over, worst slew 0.231 ns of 0.32 ns | met |
| DRC | no class of error beyond a stock block's | 0 judged markers, on 135 of 672 windows, and on three more draws of 135 | met, sampled |
| LVS | pins and ports on their nets | passed (the kit has no LVS deck; metal traced to cell pins) | met |
| Verification | 90% lines and branches, 85% and 70% of mutants | 100% and 100%, 30 of 30 and 19 of 20 | met |
| Completion test | back-to-back accumulator updates at full rate | bench run `accumulate`: no fill gap, groups 144 cycles apart | met |
| Power | none stated | 99.4 mW on the workload at TT, 69.5 mW of it in the SRAMs | estimate |

What is closed: every target above, in the frozen outline, at sign-off and
in the project's own checks (the scan flush through all 17 chains, the
four-state check of the control outputs, utilization 57.5% with the SLVT
share, the floorplan check, the slack report and the hand-off views check).
Each own check failed once on a planted fault in sign-off's faults check.
No item is open, so the project has no `signoff/pending` list.

Which figures are estimates or samples:

- The SRAM macros have only a typical timing view, derated by 10%, and
  their power is taken as stated in the specification, so every timing path
  through them, the power and the static drop are estimates.
- The static drop was measured with every M9 strap held at the ideal supply.
  VSS takes 2.70% of its 3%, so little is left for the SoC's grid.
- The DRC deck runs on a sample of 135 of the 672 windows in each run. Four
  draws on the release layout, which may overlap, covered at most 540.
- Sign-off's RTL check rests 707 of 32,426 compare points on 20,000 random
  cycles, not on a proof.
- One control mutant survives (`rtl/cov_engine.v:202`, `|stage_valid`). It is
  redundant by a reading of the RTL, not by proof.
- On the wide layout the ECO stage's repair branch has run only on a copy
  timed against a tightened clock, because that layout needed no repair. It
  has since run for real on the compact layout (section Compact outline).
- Shift mode is not compared in the hand-off views check, because plain
  OpenSTA passes no rising edge through the kit's clock gate with SE held
  at 1.

The RTL is frozen at commit `36e6766`, the last commit that changed `rtl/`.
The frozen outline is stated in the plan's section Frozen outline, and the
sign-off configuration and the locked limits hold the die's width, height
and area to it. After the freeze, an RTL change needs a reason from a
report, a review or a failing test.

## Compact outline

The compact outline is the same block, from the same RTL and the same
synthesized netlist, laid out again in a die of at most 52,600 um2 inside the
wide die (the specification's limits for it are
`signoff/chest_compact.limits.toml`). Its setup is
`flow/outlines/compact.tcl`, its build folder `build/compact`, its sign-off
configuration `signoff/chest_compact.toml` with its own goals and faults,
and its record is the `chest_compact` rows of `runs/signoff.csv`. `make
signoff-compact` builds and judges it as `make signoff` does the wide one.
The plan's section Compact outline gives its derivation; the records are
[runs/06_compact_floorplan.rst](runs/06_compact_floorplan.rst) (three
floorplan trials at global route),
[runs/07_compact_grid.rst](runs/07_compact_grid.rst) (the grid designed from
its own drop map) and
[runs/08_compact_signoff.rst](runs/08_compact_signoff.rst) (its whole
sign-off and own checks).

The figures below are from run 18, built from commit `4b99148`, whose whole
sign-off (`signoff run signoff/chest_compact.toml --record`) gave **SIGNOFF
PASS** and whose own checks all passed. The release 1.1 build, from a clean
clone of `b816303`, gave the same layout and the same figures.

| Target | Specification | Measured, compact outline | State |
|---|---|---|---|
| Core clock | 1228.8 MHz (813.8 ps), 25 ps setup uncertainty, 5% OCV | setup slack +16.3 ps at SS | met |
| Hold | at SS and FF, 10 ps uncertainty; keep at least the wide die's +6.8 ps at FF | +10.0 ps at FF, +27.9 ps at SS | met |
| Scan shift | 100 MHz on both clocks | least setup +1,078.9 ps, hold +10.0 ps | met |
| Port budgets | west 366 ps, east 530 ps, APB 4 ns, from the mean clock arrival | every port path met in both modes; least port-group hold at FF +14.9 ps (APB inputs) | met |
| Port registers | within 30 ps of the mean clock arrival | 10.1 ps at SS, 7.8 ps at FF | met |
| Interpolation of one slot | at most 30,720 cycles (25 us) | 21,708 cycles | met |
| Covariance of one DMRS symbol | at most 43,868 cycles (35.7 us) | 15,741 cycles | met |
| Outline | inside the wide die, at most 52,600 um2 | 228.636 x 230.040 um (52,595.4 um2), aspect 0.994, 65.1% at the start | met |
| SLVT share | at most 35% of cells | 13.0% of 55,125 | met |
| Layers | M1 to M7 for signals, M8 and M9 for power | as specified, 0 routing violations | met |
| Static drop | at most 3% per rail; aim at most 2.0% | VDD 1.08%, VSS 1.11% (ideal supplies at the M9 straps) | met, estimate |
| Slew, load, fanout | Liberty and SDC limits | 0 pins over, worst slew 0.234 ns of 0.32 ns | met |
| DRC | no class of error beyond a stock block's | 0 judged markers, on 111 of 552 windows, and on three more draws of 111 | met, sampled |
| LVS | pins and ports on their nets | passed (the kit has no LVS deck; metal traced to cell pins) | met |
| Verification | as for the wide outline | 100% and 100%, 30 of 30 and 19 of 20 mutants | met |
| Power | none stated | 100.1 mW on the workload at TT | estimate |

What is closed for the compact outline: every target above at sign-off, and
every own check (floorplan check, scan flush through all 17 chains, the
four-state check, utilization and SLVT, the slack report and the hand-off
views check, which matched the flow within 0.4 ps). Its estimates and
samples are the wide outline's: typical-only SRAM views and stated SRAM
power, ideal supplies at the straps, a sampled DRC deck, random cycles for
700 of 32,426 compare points, the one surviving control mutant, and no
comparison of shift-mode slack in the views check. Nothing is open, so it has
no pending list either. The ECO stage's repair branch ran on this layout
for real: it repaired hold from +4.4 ps to +10.7 ps on the extracted wires
with 1,719 cells, and the detailed router left no violation. The derivative's views are written with `make views
OUTLINE=compact` into `build/compact/views/`, and the integration notes give
its die, pins, straps, drop and share, clock insertion, port hold slack and
chains.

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
| `make scan-flush`, `make xcheck`, `make util-vt`, `make slack-report` | The project's own checks |
| `make ci` | The test command of every landing (`scripts/ci.sh`) |
| `signoff run signoff/chest.toml` | The whole sign-off of the built layout |
| `make signoff` | Synthesis, layout, views, the whole sign-off and the own checks, from a clean checkout |
| `make signoff-compact` | The same for the compact outline, into `build/compact/` |
| `OUTLINE=compact` | Any layout, view or own-check target for the compact outline (default `wide`) |
| `make congestion-map`, `make drop-map` | The congestion map of the global route, and the drop map of a sign-off's ir check |

`build/` is a working folder and is never committed. The test command is
`make ci`.
