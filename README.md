# Tubesnout-CHEST

Tubesnout-CHEST is the channel interpolation and covariance unit of a 5G NR
uplink receiver. One instance serves an 80 MHz carrier at 30 kHz spacing
(217 resource blocks, eight receive ports, four layers). It interpolates the
channel estimator's per-RB 8 x 4 anchor matrices to every subcarrier, and
computes a smoothed 8 x 8 covariance of the DMRS residuals for every two-RB
precoding group, for the MIMO detector. It is closed as one flat ASAP7 macro,
`chest`, at 1228.8 MHz, with ten SRAM macros, in two outlines of the same
design: the wide die (276.048 x 230.040 um) and a compact die
(228.636 x 230.040 um, 17% smaller), which both build from this main. A
low-power spin of the compact block, `chest_lp`, synthesizes interface
version 2 with clock gates inferred and lays it out anew in the compact die.
Releases 2.3 (the spin) and 1.5 (both outlines) carry the start and status
fix and the busy status fix, by ECOs on the routed layouts of releases 2.1
and 1.3.

| Wide outline | Compact outline | Low-power spin |
|---|---|---|
| ![Routed layout, wide outline](runs/layout.png) | ![Routed layout, compact outline](runs/layout_compact.png) | ![Routed layout, low-power spin](runs/layout_lp.png) |

## Release 2.3

Release 2.3 is the low-power spin of release 2.2 with the busy status fix:
SLOT_BUSY and SYMBOL_BUSY now stay 1 across the TUSER beat that ends a held
slot or symbol, where release 2.2 read them as 0 for two `clk` cycles while
the path held the new unit. The fix is `eco/busy/rtl.patch` on top of
release 2.2's patches, made on release 2.2's routed layout by an ECO: four
cells (an inverter beside each flag register and an AO21 beside each
status register) and 9 nets routed again. The placement, clock tree, pins,
grid and abstract are release 2.2's, so it goes in place of release 2.2,
2.1, 2.0 or 1.3's compact block. `make signoff-lp-busy` builds releases
1.2, 1.3, 2.1 and 2.2 beside it, holds the first three to their checksums,
signs it off with `signoff/chest_lp_busy.toml` and runs the own checks. The
plan's section Busy status fix (releases 1.5 and 2.3) in
[doc/plan.rst](doc/plan.rst) gives the change, and
[runs/20_busy_fix.rst](runs/20_busy_fix.rst) the runs. Every script and
patch of the earlier ECOs and metal fixes still runs in these builds, since
each fix is made on the layout that they produce.

The figures below are from run 66, the whole sign-off `signoff run
signoff/chest_lp_busy.toml --record` and the own checks on the code of
commit `f085576` (the commits after it add records and documents
only). Sign-off marks as estimates every figure that rests on the SRAMs'
typical-only timing views or their stated power: power, drop and every
setup and hold slack on a path to or from a macro.

| Target | Aim | Run 66 | State |
|---|---|---|---|
| Function | the fixed RTL, its twelve bench runs | the bench, gate-level simulation and equivalence of the final netlist pass; the status sweep of `held_start` fails on release 2.2's RTL and netlists | met |
| Power on the workload at TT | at most 75.0 mW | 70.152 mW, estimate (release 2.2: 70.152 mW) | met |
| Core clock | 1228.8 MHz, 25 ps setup uncertainty, 5% OCV, gating checks included | setup +17.5 ps at SS, estimate | met |
| Hold | at SS, and at least +10.0 ps at FF, ports included | +10.7 ps at FF, +32.6 ps at SS, estimates | met |
| Port budgets | west 366 ps, east 530 ps, APB 4 ns, from the mean clock arrival | every port path met in both modes; least port hold at FF +14.1 ps (APB inputs), least port setup at SS +14.6 ps (detector TREADY inputs, `make slack-report`) | met |
| Port registers | within 30 ps of the mean clock arrival | 10.4 ps at most (`make arrival-check`) | met |
| Mean clock arrival | within 5 ps of release 1.3's (293.5, 220.6, 179.8 ps) | -0.99, +1.92, +3.14 ps at SS, TT and FF | met |
| SRAM clock pins | within 5 ps of release 2.0's at SS and FF | within 0.004 ps of release 2.2's, at most 4.51 ps from 2.0's at SS and 3.43 ps at FF | met |
| SRAM gate enables | met at SS, hold at FF, no port in the cycle | setup +146.9 ps at SS, hold +128.8 ps at FF, no port path | met |
| SLVT | at most 35% | 12.7% | met |
| Cells | within the ceiling | 38,079 logic cells in the patched RTL's netlist of the 98,000 planned, 56,102 placed | met |
| Layers, routing | signals on M1 to M7, no violation | 0 nets above M7, 0 router violations, 0 opens, 0 shorts | met |
| DRC deck | clean on its windows | 0 judged markers; the `--seed` draws of release 2.1 were not run again | met |
| Drop | at most 2.0% per rail | 0.78% on the worse rail, estimate | met |
| Slot and symbol goals | as the specification | 21,708 and 15,741 cycles, each from the edge that takes the first anchor or residual beat to the edge that takes the last matrix or covariance beat | met |
| Frozen pins, outline, grid layers | unchanged from release 2.2 | 0 changes (sign-off's frozen check) | met |
| Abstract | byte for byte 2.2's LEF | equal (`cmp`) | met |
| Electrical | sign-off's check, every port buffered | 0 over; every port buffered | met |
| Hand-off views | views check within 2.0 ps | 1.48 ps apart at SS | met |
| Spares | spare report | 494 cells, 31 clusters, within 28.7 um | met |
| Releases 1.2, 1.3 and 2.1 | unchanged | `make release-check` PASS | met |
| Verification on the patched RTL | 90% of lines and branches, 26 of 30, 14 of 20 mutants | 100% and 100%, 30 of 30, 19 of 20; the survivor proved redundant (`make busy-proof`) | met |

Release 2.3 is commit `f085576` (later commits change only records and
documents), and it is **signed off**. From a clean clone beside the locked
limits (run 69), every layout of releases 1.4, 2.2, 1.5 and 2.3 came out byte
for byte as the working build's, and `make signoff-lp-busy` gave **SIGNOFF
PASS** (31 checks passed, the record among them) with every own check
passing and the figures above. `signoff run signoff/chest_lp_busy.toml --release` on the same build gave
**SIGNOFF PASS** (31 checks). CI on a clean clone with an empty HOME passed
its 24 steps in 10 min 23 s, with the bench, mutants and coverage of
releases 1.5 and 2.3, while the release run shared the machine
(`runs/ci_time_d66934b.txt`). The record is
[runs/20_busy_fix.rst](runs/20_busy_fix.rst). Known weaknesses are listed
in the records: hold at FF and the SRAM pins sit close to their bounds as
in release 2.2, the status sweep runs only with both output TREADYs high
and at one clock period and does not check when the bits fall, and power
at SS and FF and further DRC draws were not run again.

## Release 2.2

Release 2.2 is commit `1b13568`: release 2.1 with the start and status fix
(`eco/start/rtl.patch`), by an ECO of 35 cells and two spare flops on
release 2.1's routed layout. It was **signed off** from a clean clone (run
65: `make signoff-lp-fix` and `--release` SIGNOFF PASS), at setup +17.5 ps
at SS, hold +10.7 ps at FF and 70.152 mW (record
[runs/19_release_2_2.rst](runs/19_release_2_2.rst), derivation in
[runs/18_start_fix.rst](runs/18_start_fix.rst)). It has the status fault
that release 2.3 mends. Main's `make lp-sfix` still builds it, and `make
signoff-lp-fix` still signs it off.

## Release 1.5

Release 1.5 is the same fix on release 1.4's routed layouts of both
outlines, by the same ECO (four cells, 9 or 10 nets routed again), with
release 1.4's placement, clock tree, pins, grid and LEF. `make
signoff-busy` and `make signoff-compact-busy` rebuild and sign off each with
`signoff/chest_busy.toml` and `signoff/chest_compact_busy.toml`. Run 67
signed off the wide fix at setup +16.9 ps at SS, hold +12.2 ps at FF and
1.09% of drop (estimates), and run 68 the compact fix at +18.7 ps, +10.5 ps
and 1.08%: SIGNOFF PASS with 30 checks each on the working build, every own
check passing, and each LEF byte for byte release 1.4's. The clean clone of
run 69 built both layouts byte for byte as runs 67 and 68 signed them off,
and `make signoff-busy` on it (run 70) gave **SIGNOFF PASS** (31 checks,
the record among them) with every own check passing, so the wide fix is
signed off from a clean clone. `make signoff-compact-busy` and `--release`
on release 1.5's configurations were not run from it for want of time, so
the compact fix rests on run 68.

## Release 1.4

Release 1.4 is commit `1b13568` in both outlines: release 1.3 with the
start and status fix, by the same ECO on release 1.3's routed layouts. The
wide fix was **signed off** from a clean clone (run 65, `make signoff-fix`
SIGNOFF PASS) at setup +16.9 ps at SS and hold +11.9 ps at FF; the compact
fix rests on run 64's whole sign-off (SIGNOFF PASS, +19.5 ps and +10.5 ps),
since its clean-clone sign-off and `--release` were not run. It has the
status fault that release 1.5 mends. Main's `make sfix` still builds it.

## Release 2.1

Release 2.1 is commit `748114d`: the spin with its SRAM clocks gated by a
power patch on interface version 2 (`eco/power_gates.patch`,
`eco/power_write_data.patch`), which cut its power on the workload from
98.89 to 70.15 mW at TT. It was **signed off** from a clean clone (run 49:
`make signoff-lp` and `--release` SIGNOFF PASS), at setup +18.1 ps at SS and
hold +10.7 ps at FF (record [runs/17_release_2_1.rst](runs/17_release_2_1.rst),
derivation in [runs/16_gated_sram_clocks.rst](runs/16_gated_sram_clocks.rst)).
It has the two faults that release 2.2 mends. Main's `make lp` still builds
it byte for byte, and `make release-check` holds it to the checksums of a
clean clone of `748114d` (`eco/spin_checksums.txt`).

## Release 2.0

Release 2.0 is commit `a40a4b1`: the low-power spin of the compact block,
interface version 2 as release 1.3's patches make it, synthesized with 47
inferred clock gates and laid out in release 1.3's compact die, pins, macro
places and grid (its LEF byte for byte release 1.3's compact LEF). It is
**not signed off**: from a clean clone, `make signoff-lp` gave SIGNOFF OPEN
with every own check passing and `--release` SIGNOFF FAIL, because its
power, 98.89 mW against its aim of 90.0 mW, stood open; the ten SRAMs drew
69.48 mW of it, which only the RTL change of release 2.1 could cut. Every
other target was met (setup +26.5 ps at SS, hold +10.95 ps at FF, run 38).
Record [runs/15_release_2_0.rst](runs/15_release_2_0.rst), derivation in
[runs/14_low_power_spin.rst](runs/14_low_power_spin.rst). To build it,
clone `a40a4b1` and run `make signoff-lp` there; main's `chest_lp` is
release 2.1.

## Release 1.3

Release 1.3 is commit `e7c7299`: interface version 2 on release 1.2's base
layers, in both outlines, by a change in metal only (22 spare gates and one
spare flop, 48 nets rerouted in the wide layout and 49 in the compact, M8,
M9, V7 and V8 and the LEF unchanged). From a clean clone, `make
signoff-eco` and `make signoff-compact-eco` each gave SIGNOFF PASS with
every own check, and `signoff run --release` on each gave SIGNOFF PASS
(record [runs/13_release_1_3.rst](runs/13_release_1_3.rst), derivation in
[runs/12_register_fix.rst](runs/12_register_fix.rst), which also lists the
fix's misses and weaknesses). Its wide fix signed off at setup +16.6 ps and
hold +12.2 ps at FF, its compact fix at +19.5 ps and +10.5 ps. `make
release-check` holds its version 2 netlist and both fixed layouts to the
checksums of a build of a clean clone of `e7c7299`
(`eco/release_checksums.txt`). It has the two faults that release 1.4
mends.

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
byte for byte release 1.2's. The views of release 2.1 (as of 2.0 at its
commit) are written by `make lp` into `build/lp/views/`, and its
`chest.lef` is byte for byte release 1.3's compact one. The views of
releases 2.2 and 1.4 are written by `make lp-sfix` into
`build/lp_sfix/views/` and by `make sfix` into `build/sfix/views/` and
`build/compact/sfix/views/`, each with the LEF of the release it fixes.
The views of releases 2.3 and 1.5 are written by `make lp-bfix` into
`build/lp_bfix/views/` and by `make bfix` into `build/bfix/views/` and
`build/compact/bfix/views/`, again with the LEF of the release they fix. [doc/integration.rst](doc/integration.rst)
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
| `make release-build`, `make release-check` | Releases 1.2's and 1.3's files, built, and compared with their reference checksums, with release 2.1's (`make lp`) |
| `make lp-sources` | The spin's copies of the RTL, bench and model, version 2 with the power patch, and their design file in `build/v2lp/` |
| `make lp-synth`, `make lp-place`, `make lp` | The low-power spin's synthesis, placement, and layout to GDS and views, in `build/lp/` |
| `make lp-equiv-placed` | Equivalence of the spin's placed netlist with its patched RTL |
| `make arrival-check OUTLINE=compact LAYOUT_BUILD=build/lp` | The spin's mean clock arrival at SS, TT and FF against release 1.3's compact layout, and each SRAM clock pin against release 2.0's |
| `make busy-proof` | The proof that the covariance engine's one surviving mutant is redundant |
| `make lp-gates-only`, `make lp-gates-only-power` | The spin with the SRAM gates alone, in `build/lp_gates/`, and sign-off's power figure on it |
| `make signoff-lp` | Releases 1.2 and 1.3 and the spin, the whole sign-off of `signoff/chest_lp.toml` and the own checks, from a clean checkout |
| `make fix-sources`, `make fix-synth`, `make lpfix-sources`, `make lpfix-synth` | The copies of version 2 and of the spin with the start and status fix, in `build/v2fix/` and `build/v2lpfix/`, and their netlists |
| `make sfix`, `make lp-sfix` | The start and status fix on release 1.3's layout of an outline (into `build/sfix/`, `build/compact/sfix/`) or on release 2.1's (into `build/lp_sfix/`), to GDS and views |
| `make signoff-fix`, `make signoff-compact-fix`, `make signoff-lp-fix` | Releases 1.4 and 2.2 from a clean checkout: the bases, the fix, the whole sign-off and the own checks |
| `make busy-sources`, `make busy-synth`, `make lpbusy-sources`, `make lpbusy-synth` | The copies of releases 1.4 and 2.2 with the busy status fix, in `build/v2busy/` and `build/v2lpbusy/`, and their netlists |
| `make bfix`, `make lp-bfix` | The busy status fix on release 1.4's layout of an outline (into `build/bfix/`, `build/compact/bfix/`) or on release 2.2's (into `build/lp_bfix/`), to GDS and views |
| `make signoff-busy`, `make signoff-compact-busy`, `make signoff-lp-busy` | Releases 1.5 and 2.3 from a clean checkout: the bases, both fixes, the whole sign-off and the own checks |

`build/` is a working folder and is never committed. The test command is
`make ci`.
