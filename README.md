# Tubesnout-CHEST

Tubesnout-CHEST is the channel interpolation and covariance unit of a 5G NR
uplink receiver. One instance serves an 80 MHz carrier at 30 kHz spacing
(217 resource blocks, eight receive ports, four layers). It interpolates the
channel estimator's per-RB 8 x 4 anchor matrices to every subcarrier, and
computes a smoothed 8 x 8 covariance of the DMRS residuals for every two-RB
precoding group, for the MIMO detector. It is closed as one flat ASAP7 macro,
`chest`, at 1228.8 MHz, with ten SRAM macros.

![Routed layout](runs/layout.png)

## Targets and results

All figures come from the whole sign-off (`signoff run signoff/chest.toml`)
of the layout built from commit `d73b7e8`, run with the configuration of
commit `b17220c`, which gave **SIGNOFF PASS**, and from the project's own
checks on the same layout. The run record is
[runs/03_first_signoff.rst](runs/03_first_signoff.rst). `make signoff` from a
clean checkout of commit `8a604a1` rebuilt the same layout, with the same
timing and cell count, and gave SIGNOFF PASS again, with the recorded figures
and the frozen outline met; its lock check found no locked copy to compare
with in that checkout.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock | 1228.8 MHz (813.8 ps), 25 ps setup uncertainty, 5% OCV | setup slack +19.2 ps at SS | met |
| Hold | at SS and FF, 10 ps uncertainty | +3.2 ps at FF, +17.1 ps at SS | met |
| Scan shift | 100 MHz on both clocks | setup +1,087 ps, hold +3.2 ps | met |
| Port budgets | west 366 ps, east 530 ps, APB 4 ns, from the mean clock arrival | all port paths met in both modes | met |
| Port registers | within 30 ps of the mean clock arrival | 12.2 ps at SS, 9.2 ps at FF | met |
| Interpolation of one slot | at most 30,720 cycles (25 us) | 21,708 cycles | met |
| Covariance of one DMRS symbol | at most 43,868 cycles (35.7 us) | 15,741 cycles | met |
| Outline | 1.2 aspect, 54% starting utilization | 276.048 x 230.040 um, aspect 1.2000, 53.6% at the start (the macro column sets the height) | met |
| Cells | about 49,000 planned | 39,875 synthesized at C = 6 (buffers and ties aside), 54,392 after layout; no C from 3 to 6 comes near | corrected to the measured size |
| SLVT share | at most 35% of cells | 12.7% | met |
| Layers | M1 to M7 for signals, M8 and M9 for power | as specified, 0 routing violations | met |
| Static drop | at most 3% per rail | VDD 1.65%, VSS 2.35% (ideal supplies at the M9 straps) | met |
| Slew, load, fanout | Liberty and SDC limits | 0 pins over, worst slew 0.202 ns of 0.32 ns | met |
| DRC | no class of error beyond a stock block's | 0 judged markers, on 135 of 672 windows, and on three more draws of 135 | met |
| LVS | pins and ports on their nets | passed (the kit has no LVS deck; metal traced to cell pins) | met |
| Verification | 90% lines and branches, 85% and 70% of mutants | 100% and 100%, 30 of 30 and 19 of 20 | met |
| Power | none stated | 99.2 mW on the workload at TT, 69.5 mW of it in the SRAMs | estimate |

The SRAM macros have only a typical timing view, derated by 10%, and their
power is taken as stated in the specification, so every figure that rests on
them is an estimate. The kit has no antenna rules, so the antenna check does
not apply. No item is open, so the project has no `signoff/pending` list.

The project's own checks passed on the same layout: the scan flush through
all 17 chains, the four-state check of the control outputs after reset,
utilization (57.4%) and SLVT share, the floorplan check, and the slack report
on the accumulator loops (+69.4 ps setup at SS, +10.5 ps hold at FF) and the
detector ports (+16.3 ps and +14.0 ps). Sign-off's clocks check measures the
port registers' skew against the mean clock arrival, so the project has no
script of its own for it. Each own check failed once on a planted fault in
sign-off's faults check.

The RTL is frozen at commit `36e6766`, the last commit that changed `rtl/`.
The frozen outline is the die of 276.048 x 230.040 um (63,502.1 um2), stated in
the plan's section Frozen outline, and the sign-off configuration holds the
die's width and height to it. After the freeze, an RTL change needs a reason
from a report, a review or a failing test.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The plan: units, memories, clocks, floorplan, budgets and their derivation |
| [doc/interface.rst](doc/interface.rst) | Ports, registers and behaviour, enough to verify from |
| [doc/integration.rst](doc/integration.rst) | Clocks, resets, port timing, power and scan for the SoC |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the runs that cover them |
| [runs/](runs/) | The run table and a record of each run that decided something |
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

`build/` is a working folder and is never committed. The test command is
`make ci`.
