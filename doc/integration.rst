Tubesnout-CHEST integration notes
=================================

Tubesnout-CHEST is delivered as a hard macro (GDS, LEF, Liberty at SS and FF,
the netlist and its SDC). The baseband SoC places four instances, one per
carrier. Each instance sits between the channel estimator on its west side and
the MIMO detector on its east side, with APB, clocks, resets and scan on its
north edge.

Clocks
------

========= =========================== ========================================
Pin       Frequency                   Notes
========= =========================== ========================================
``clk``   1228.8 MHz, 100 MHz in scan Core clock. Drive it from the SoC's
                                      balanced core clock tree. The block's
                                      own tree starts at the pin.
``pclk``  100 MHz                     APB clock, asynchronous to ``clk``.
========= =========================== ========================================

The two clocks need no phase relation. All crossings are inside the block.

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted and released
asynchronously. Each is synchronized inside the block, and each can be used
alone:

- ``rst_n`` resets the core. The streams go idle, the stored estimates are
  dropped and the core needs a new start. The APB registers keep their values.
- ``presetn`` resets the APB registers. The core keeps running with its
  configuration.

Hold ``rst_n`` low for at least 40 ns and ``presetn`` for at least two
``pclk`` cycles. A shorter ``rst_n`` pulse can end before the APB side sees it,
and a start written in that window is then both taken and reported lost. After ``rst_n`` the
channel estimator can keep streaming: the core discards beats until the next
beat with TUSER high. Software should wait until STATUS.CORE_READY is 1 and
then write CTRL.START.

Clock tree
----------

The block's ``clk`` tree starts at the pin. The port budgets below count from
the mean arrival at the block's registers, so the SoC must balance its tree to
that arrival. The layout of commit ``d73b7e8`` gave these figures in the
flow's own timing on the extracted wires:

====== ======= ================= ========= ===========================
Clock  Corner  Mean insertion    Skew      Port registers off the mean
====== ======= ================= ========= ===========================
clk    SS      307 ps            19.6 ps   within 10.6 ps
clk    FF      194 ps            23.9 ps   within 8.3 ps
====== ======= ================= ========= ===========================

``pclk`` has a small tree of its own near the APB registers, 78 ps at SS.
The SRAM clock pins are clocked 40 to 88 ps ahead of the registers' mean at
SS, which gives their inputs hold margin.

Port timing
-----------

The block is timed against these external budgets, counted from the mean clock
arrival at the block's registers. Drive every input with the strength of a
BUFx4 cell and load every output with no more than 5 fF.

================================ ========= ============= ==============
Ports                            Clock     Input delay   Output delay
================================ ========= ============= ==============
``s_anchor_*``, ``s_resid_*``    ``clk``   366 ps        366 ps
``m_matrix_*``, ``m_cov_*``      ``clk``   530 ps        530 ps
APB (``p*``)                     ``pclk``  4 ns          4 ns
All ports in scan shift          both      4 ns          4 ns
================================ ========= ============= ==============

The minimum input and output delays are 0. The smallest hold slack of the
block, 3.2 ps at FF in the sign-off of commit ``d73b7e8``'s layout, is at the
anchor stream's data inputs, so the estimator's outputs must not change
before the mean clock arrival at the block's registers.

The east outputs leave straight from registers next to the pins, and each
TREADY input drives only the output stage, because the detector feeds its
inversion pipeline without a landing register. Keep the wires between the
block's east pins and the detector short.

Register programming
--------------------

1. Wait for STATUS.CORE_READY.
2. Write K and RB_COUNT.
3. Write 1 to CTRL.START. A PSLVERR means that a start is still pending or the
   core is in reset.
4. Poll STATUS until PENDING is 0 and ARMED is 1.
5. Stream anchors and residuals, each slot and symbol starting with TUSER.

A new start can be written while traffic runs. Each path takes the new values
at its next slot or symbol boundary, and the stored estimates start again.

Hand-off views
--------------

``make views`` writes the abstract (``chest.lef``), a Liberty model at SS and
at FF (``chest_ss.lib``, ``chest_ff.lib``), the GDS, the netlist, the
parasitics and both modes' constraints into ``build/views/``. Each Liberty
model is written with only its own corner loaded, and without the port
drivers, so the integrating level supplies its own. The constraints take their
port budgets from the sign-off command's ``at_mean_arrival`` helper, which they
source from its installed folder.

Power
-----

The supply pins are the M9 straps. The static drop limit is 3% per rail at the
typical corner, for the block alone. It was measured with every M9 strap
held at the ideal supply, so the SoC's bumps and grid add their own drop. When the SoC grid adds its own drop, the
total budget must be shared between the levels. Power figures come from the
sustained workload run of the testbench. The SRAM macros have only a typical
timing view, and their power is taken as 4 mW for each 256x256 and 1.5 mW for
each 64x256.

Scan
----

======================= ==========================================================
Port                    Use
======================= ==========================================================
``scan_mode``           1 in every test mode. Bypasses the reset synchronizers, so
                        the reset pins drive the logic directly.
``scan_en``             1 while shifting. Also forces every clock gate on.
``scan_in[15:0]``,      Chains 0 to 15, on ``clk``
``scan_out[15:0]``
``scan_in[16]``,        Chain 16, on ``pclk``
``scan_out[16]``
======================= ==========================================================

Shift runs at 100 MHz on both clocks. Chains never mix clock domains, so no
lockup latch is needed. The chain scan flops of ASAP7 have only an inverted
output, so a chain inverts data at every stage: a pattern comes out inverted
once for every flop of the chain. In functional mode tie ``scan_en`` and
``scan_mode`` to 0.
