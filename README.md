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

## Release 1.3

Release 1.3 is commit `e7c7299`. From a clean clone beside the locked
limits, `make signoff-eco` (run at `fb51c50`, which differs from `e7c7299` in
records only) and `make signoff-compact-eco` each gave **SIGNOFF PASS**
(31 passed, with the record check) with every own check passing and the
base equal to release 1.2's checksums, and `signoff run --release` on each
fixed configuration, on the same build, gave **SIGNOFF PASS**. The first
part of that run found the compact fix's rows missing from
`runs/signoff.csv`, so its record check failed; the rows were made with
`--record` on that build and committed as `e7c7299`. `make signoff` and
`make signoff-compact` still sign off the two bases; they were not run in
this release run, and the base check stands for them. The record is
[runs/13_release_1_3.rst](runs/13_release_1_3.rst).

Release 1.3 gives the APB registers interface version 2 on release 1.2's
base layers, in both outlines, by a change in metal only. Version 2 refuses
a K write with a 1 above bit 2 in an enabled byte (PSLVERR, K unchanged),
adds STATUS bit 10 ACCESS_ERR (set by every access completed with PSLVERR,
write 1 to clear, kept through a core reset), and reads 2 in INFO bits 15:8.
[doc/interface.rst](doc/interface.rst) specifies it, with a table of what
differs from version 1.

- **Base held to 1.2.** `rtl/` (last changed at `36e6766`), the bench, the
  cases and both outlines' limits stay as release 1.2 made them, so make
  rebuilds 1.2's base layouts.
  `make base-check` compares the base's synthesized netlist and each
  outline's final DEF, netlist and SPEF with SHA-256 sums taken from a build
  of a clean clone of `843f7ea` (`eco/base_checksums.txt`, made by
  `scripts/base_reference.sh`), and the fix stops when they differ.
- **Version 2 as patches.** The RTL, bench and model changes are patches in
  `eco/` that `make v2-sources` applies to copies in `build/v2/`; the patched
  RTL is synthesized with the same settings into `build/v2/synth/` and is not
  laid out.
- **The fix.** `make mfix` maps the change onto spare cells of the base's
  final database: 22 gates (12 NOR2, 6 NAND2, 3 INV, 1 OAI22, four AOI22
  and one OAI22 standing in) and one `pclk` spare flop for ACCESS_ERR, from
  four clusters in each outline. No cell is added, removed, moved or resized,
  fill included. It routes only the 48 nets whose pins changed (22 new), on
  M1 to M7, and writes the database, DEF, GDS and views. M8, M9, V7 and V8
  are unchanged; the abstract LEF is byte for byte 1.2's in both outlines.
- **Sign-off.** `signoff/chest_eco.toml` and `signoff/chest_compact_eco.toml`
  include each outline's locked limits, name the version 2 design file, and
  freeze the base layers, pins, outline and M8, M9, V7, V8 against the base's
  checked final DEF, with goals of no cell added and none removed.

The record is [runs/12_register_fix.rst](runs/12_register_fix.rst). The wide
figures below are from the whole sign-off of run 30 (`signoff run
signoff/chest_eco.toml --record`), which gave **SIGNOFF PASS** (30 passed,
frozen 7 of 7 and goals 13 of 13 among them), made on the code of commit
`a9d5462`. The compact figures are from the whole sign-off `signoff run
signoff/chest_compact_eco.toml --record` on the build of a clean clone of
commit `fb51c50` (run 32, whose code is that of `a9d5462` but for a message
of the spare report), which gave **SIGNOFF PASS** (30 passed, frozen 7 of 7
and goals 12 of 12 among them).

| Target | Specification | Wide fix, run 30 | Compact fix, run 32 | State |
|---|---|---|---|---|
| Core clock | 1228.8 MHz (813.8 ps), 25 ps setup uncertainty, 5% OCV | setup +16.6 ps at SS | setup +19.5 ps at SS | met |
| Hold | at SS and FF, 10 ps uncertainty | +12.2 ps at FF, +32.4 ps at SS | +10.5 ps at FF, +33.7 ps at SS | met |
| Hold margin for the SoC | at least +10.0 ps at FF in sign-off, ports included | +12.2 ps | +10.5 ps | met |
| Hold on the new paths | fixed with spares where short | +37.9 ps at FF (flow), no buffer needed | +32.8 ps at FF (flow) | met |
| Scan shift | 100 MHz on both clocks | least setup +1,022 ps (`pslverr`) | least setup +1,178 ps (`pslverr`) | met |
| Port budgets | west 366 ps, east 530 ps, APB 4 ns, from the mean clock arrival | every port path met in both modes | every port path met in both modes | met |
| Port registers | within 30 ps of the mean clock arrival | 7.1 ps at SS, 5.7 ps at FF | 12.4 ps at SS, 13.3 ps at FF | met |
| Interpolation of one slot | at most 30,720 cycles | 21,708 cycles | 21,708 cycles | met |
| Covariance of one DMRS symbol | at most 43,868 cycles | 15,741 cycles | 15,741 cycles | met |
| Cells | none added, none removed | 0 added, 0 removed, 0 moved or resized (frozen check) | the same | met |
| Base layers, pins, outline, M8, M9, V7, V8 | unchanged from 1.2 | 0 changes in each (frozen check) | the same | met |
| Nets rerouted, masks changed | reported | 48 nets; M1 to M7 and V1 to V6 | 49 nets (one jog of `pwdata[4]` moved); M1 to M7 and V1 to V6 | reported |
| SLVT share | at most 35% of cells | 10.4% | 9.7% | met |
| Layers | signals on M1 to M7, no routing violation | 0 violations, 0 nets above M7 | the same | met |
| Static drop | at most 3% per rail; aim at most 2.0% | VDD 1.09%, VSS 0.81% | VDD 1.08%, VSS 0.92% | met, estimate |
| Slew, load | Liberty and SDC limits | 0 pins over, worst slew 0.270 ns of 0.32 ns | 0 pins over, worst 0.240 ns | met |
| DRC | no class of error beyond a stock block's | 0 judged markers on 135 of 672 windows, and on two more draws | 0 judged markers on 111 of 552 windows, and on two more draws of run 30 | met, sampled |
| LVS | pins and ports on their nets | passed | passed | met |
| Verification of version 2 | 90% lines and branches, 85% and 70% of mutants | 100% and 100%, 30 of 30 and 19 of 20 | the same | met |
| Power | none stated | 99.95 mW on the workload at TT | 99.54 mW | estimate |

What is closed: both fixes, at sign-off and in every own check (the
floorplan check, base check, mask report, scan flush through all 17 chains,
four-state check, utilization and SLVT, spare report, slack report and views
check). Every 1.2 target is met in both fixed layouts. CI on a clean clone
with an empty HOME passed its 17 steps in 25 min 55 s at `fb51c50`, while
the release run shared the machine, which is over the aim of about 20
minutes; CI alone was not timed with the version 2 steps. At that commit CI
ran the version 2 bench, mutants and coverage under `chest_eco`, and the bench
under `chest_compact_eco`. CI now runs the benches of versions 1 and 2 and
takes the low-power spin through placement, while the mutants, the coverage
and the base outlines' placement run in the whole sign-offs. No item is
pending at the sign-off tool, so the project has no `signoff/pending` list.

Which figures are estimates or samples, in both releases' layouts:

- The SRAM macros have only a typical timing view, derated by 10%, and
  their power is taken as stated in the specification, so every timing path
  through them, the power and the static drop are estimates.
- The static drop was measured with every M9 pin shape held at the ideal
  supply; the SoC's own drop to those shapes comes on top.
- The DRC deck runs on a sample of the windows in each run (135 of 672 in
  the wide die, 111 of 552 in the compact).
- Sign-off's RTL check rested about 700 of 32,426 compare points (release
  1.2's run) on random
  cycles, not on a proof.
- One control mutant survives (`rtl/cov_engine.v:202`, `|stage_valid`). It is
  redundant by a reading of the RTL, not by proof.
- The hand-off views check compares setup at SS and hold at FF only: at the
  other corners the layout tool's timer and OpenSTA took different arcs of
  single cells (hold at SS read 2.75 ps apart in the compact layout). It
  does not compare shift-mode slack, because plain OpenSTA passes no rising
  edge through the kit's clock gate with SE held at 1.

Weaknesses of the fix:

- No spare buffer drives `prdata[10]`, as the fix's brief asked: the port's
  existing buffer, fed by a tie cell in 1.2, takes the new read term.
- After the fix the free NOR2 and AOI22 spares lie up to 76 um from some
  row positions near the APB registers in the wide outline (NAND2 and OAI22
  up to 60 um), and up to 56 um in the compact: a second fix there reaches
  further than 1.2's 30 um.
- Two of 16 hand-written mutants of the new logic survive; both give the
  same port behaviour under a legal APB master, by reading the protocol.
- An own run of the equivalence tool on the fixed final netlist ended
  undecided; sign-off's `equiv` and `rtl` checks passed.

## Release 1.2

Release 1.2 is commit `843f7ea`: both outlines laid out again from the RTL
frozen at `36e6766`, with an M9 strap within 3.0 um of every row end, hold
repaired on the routed wires to above +10 ps at FF, and spare cells (42
clusters, 672 cells, in the wide outline; 34 and 544 in the compact). From a
clean clone, `make signoff` and `make signoff-compact` each gave SIGNOFF
PASS with every own check, and `signoff run --release` on each gave SIGNOFF
PASS (record [runs/11_release_1_2.rst](runs/11_release_1_2.rst), derivation
in [runs/10_respin.rst](runs/10_respin.rst)). Its wide layout signed off at
setup +17.0 ps, hold +11.7 ps at FF and 1.09% and 0.81% of drop; its compact
at +19.5 ps, +10.5 ps and 1.08% and 0.92%. Release 1.3 keeps its base
layers, and `make signoff` and `make signoff-compact` still sign off these
two bases.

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
times them alone and reads them back. The views of release 1.3 are those of
the fixed layout, which `make mfix` writes into `build/mfix/views/` (check
them with `make views-check LAYOUT_BUILD=build/mfix`); its `chest.lef` is
byte for byte release 1.2's. [doc/integration.rst](doc/integration.rst)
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
| `make v2-sources`, `make v2-synth` | The patched copies of interface version 2 and their design file in `build/v2/`, and the patched RTL's netlist |
| `make base-check` | The base build against release 1.2's checksums |
| `make mfix` | The register fix in metal only on the base's final database, with its GDS, picture and views, in `build/mfix/` (`build/compact/mfix/`) |
| `make mask-report` | The nets and shapes that the fix changed on each layer |
| `make signoff-eco`, `make signoff-compact-eco` | The base, the fix, the whole sign-off of `signoff/chest_eco.toml` or `signoff/chest_compact_eco.toml` and the own checks, from a clean checkout |
| `make congestion-map`, `make drop-map` | The congestion map of the global route, and the drop map of a sign-off's ir check |

`build/` is a working folder and is never committed. The test command is
`make ci`.
