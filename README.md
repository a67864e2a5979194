# Tubesnout-CHEST

Tubesnout-CHEST is the channel interpolation and covariance unit of a 5G NR
uplink receiver. One instance serves an 80 MHz carrier at 30 kHz spacing
(217 resource blocks, eight receive ports, four layers). It interpolates the
channel estimator's per-RB 8 x 4 anchor matrices to every subcarrier, and
computes a smoothed 8 x 8 covariance of the DMRS residuals for every two-RB
precoding group, for the MIMO detector. It is closed as one flat ASAP7 macro,
`chest`, at 1228.8 MHz, with ten SRAM macros.

![Placed layout](runs/layout.png)

## Targets and results

FIGURES_PLACEHOLDER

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
the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make synth` | Netlist in `build/synth/` |
| `make place` | Floorplan, power grid, scan and placement in `build/floorplan/` and `build/place/` |
| `make equiv-placed` | Equivalence of the placed netlist with the RTL |
| `make check-floorplan` | The placed design against the floorplan and scan targets |
| `make scan-flush`, `make xcheck`, `make util-vt`, `make slack-report` | The project's own checks |
| `make ci` | The test command of every landing (`scripts/ci.sh`) |
| `signoff run signoff/chest.toml` | The whole sign-off |

`build/` is a working folder and is never committed. The test command is
`make ci`.
