Layout to GDS and the whole sign-off
====================================

The block was taken from a clean synthesis through the clock trees, global
and detailed routing, the ECO stage, fill and the GDS merge (``make synth``,
``make finish``), and the whole sign-off was run on the result
(``signoff run signoff/chest.toml``, every check, both modes). The flow takes
about 6.5 minutes from RTL to GDS on six to eight threads, and sign-off about
30 minutes with seven jobs.

Trial layout
------------

A first layout, from the same RTL, was signed off before the flow's last
settings were in. That run was cut short before the constraint, clock, drop,
DRC, routing and mutant checks had reported. Of those that reported, two
failed:

- ``gatesim``: 0 of 18 runs passed on the netlists. From a random or all-ones
  start the stream outputs showed a beat in the first edges after the reset pin
  fell (``unexpected covariance beat at 0.407 ns``), which the testbench judged
  before the reset had acted. The specification holds the handshake outputs
  low only from the second edge after the pin falls, so the testbench now
  judges the outputs from the third edge on. The RTL was not changed.
- ``electrical``: two pins over the 0.32 ns slew limit in both modes at SS,
  ``rebuffer4240/A`` at 0.343 ns and ``rebuffer4236/A`` at 0.326 ns. Both were
  inputs of buffers that setup repair inserted after the global route's slew
  repair. The global route stage now repairs slew and load once more after the
  timing repairs, with 10% of the limits in hand, and the ECO stage repairs
  what extraction still shows.

First whole run
---------------

The layout of commit ``dfa1ef8`` passed 27 checks and failed one:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1763 s
           fail rule/M7.W.2: 72 of 'Max. horizontal width of M7 : 640nm' at
           (115.02, 9.74) in chest, (115.02, 10.51) in chest, (115.02, 14.35)
           in chest and 69 more; stock blocks have none
           note: the deck ran on 135 of the die's 672 windows
           note: 55018 markers lie in 17 rules that stock blocks break too,
           and are not judged
   SIGNOFF FAIL chest (not signed off): 27 passed; failed: drc

Every marker was 0.716 um wide and stood on an M9 strap over an SRAM. The
macro grid joined the M9 straps to the SRAMs' M4 supply pins with stacks of
seven cuts in a row, which made the M7 pads 0.716 um and the M5 pads 0.708 um
wide, against the kit's 0.64 um. The core grid's stacks had two columns and
no marker. The macro grid's stacks now have at most four columns, about
0.4 um. M5.W.2 showed the same 72 markers, which sign-off does not judge
because stock blocks break that rule too.

The rest of the run, for the record:

================================= ====================================================
Item                              Result
================================= ====================================================
Setup, func, SS                   +15.7 ps, ``m_cov_tready`` to ``u_cov.u_cov_out.out_data``
Hold, func, FF                    +4.8 ps, between interpolator hold registers (scan path)
Port-register skew, clk, SS       10.3 ps of 40.7 ps allowed, 913 port registers
Clock slew, TT                    29.4 ps of 60 ps
Slew, func and shift, SS          0 pins over, worst 0.240 ns of 0.32 ns
Static drop                       VDD 1.75%, VSS 2.04% of 3%
Power, workload at TT             99.3 mW (macros at their Liberty and stated power)
Mutants                           30 of 30 caught, 19 of 20 in control logic
================================= ====================================================

The one surviving control mutant ties the ``|stage_valid`` term of
``u_cov.u_engine.busy`` to 0. That term is redundant. Every pass but the last
of a group reserves at least one output word at its start, and the last pass
fills the word that the pass before it opened. A word's credit returns only
after the results that fill it have left the pipeline, so a credit is out,
and ``credits != CREDITS`` holds ``busy`` high, whenever ``stage_valid`` is
not zero. No input sequence can tell the mutant apart, so no test was added
for it. This rests on reading the RTL, not on a proof.

Second whole run
----------------

The layout of commit ``d73b7e8``, with the macro stacks of four columns, was
signed off with the configuration of commit ``b17220c``, which adds a planted
fault for each of the project's own checks:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1853 s
           note: the deck ran on 135 of the die's 672 windows; --seed draws others
           note: 54312 markers lie in 15 rules that stock blocks break too,
           and are not judged
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 51 s
   SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, record

The DRC deck ran on a sample of 135 windows, so rules were not checked over
the whole die. Three more draws of 135 windows each
(``signoff run signoff/chest.toml --only drc --seed N`` for N = 2, 3 and 4)
also passed with no judged marker. The draws may overlap, so they cover at
most 540 of the 672 windows. The ``rtl`` check proved all 426 outputs and 9,077 of the 9,778
registers' next states equal to the RTL. The other 701 compare points, the
first of them in the covariance lanes' multiplier registers, rest on 64
random runs of 20,000 cycles without a difference, not on a proof. The antenna check does not apply, because the kit has no
antenna rules. Its figures, which ``runs/signoff.csv`` records:

================================= ====================== ======================
Item                              First run              Second run
================================= ====================== ======================
Setup, func, SS                   +15.7 ps               +19.2 ps
Hold, func, FF                    +4.8 ps                +3.2 ps
Port-register skew, clk, SS       10.3 ps                12.2 ps
Slew, worst pin at SS             0.240 ns               0.202 ns
Static drop, VDD and VSS          1.75%, 2.04%           1.65%, 2.35%
Power, workload at TT             99.3 mW                99.2 mW
DRC, judged rules                 72 (M7.W.2)            0
Cells after layout                54,799                 54,392
Utilization                       57.5%                  57.4%
================================= ====================== ======================

The worst setup path moved to the interpolator's multiplier
(``u_lane2.stage1_weight`` to ``low_i``), and the worst hold to the anchor
stream's input (``s_anchor_tdata[15]`` to ``u_anchor.write_data``, 3.2 ps at
FF). The sign-off figures lie within 4 ps of the flow's own report of the
same layout (+15.8 ps setup at SS, +5.5 ps hold at FF).

A larger hold margin
--------------------

The least hold slack of run 9, 3.2 ps at FF, sits on the anchor stream's
inputs, whose minimum input delay is 0. A layout was built apart with the
flow's hold margin raised from 10 to 20 ps (run 10). In the flow's own
timing hold at FF rose from +5.5 to +12.3 ps, but setup at SS fell from
+15.8 to +2.1 ps, and the layout grew from 54,392 to 61,414 cells. Hold buffers had landed on the paths from
``m_cov_tready`` to the covariance output register, which are the block's
tightest setup paths:

.. code-block:: text

   Startpoint: m_cov_tready (input port clocked by clk)
   Endpoint: u_cov.u_cov_out.out_data[221]$_DFFE_PP_
     ^ input5930/Y (BUFx12f_ASAP7_75t_SL)
     v hold18790/Y (BUFx4_ASAP7_75t_L)
     v hold24022/Y (BUFx2_ASAP7_75t_L)
                               2.1   slack (MET)

The margin stays at 10 ps, and the integration notes state the input hold
slack. Run 10 was not signed off.

ECO stage
---------

The ECO stage extracts the routed wires and repairs only what misses on them.
On both layouts above it found nothing to repair and passed the database on
unchanged. Its repair branch was run once on a copy of the second routed
database, timed against a clock tightened to 796 ps so that setup missed:

.. code-block:: text

   eco: before repair, 0 pins over limits, setup WNS -2.0 ps, hold WNS 5.5 ps
   eco: 847 nets to route again, 305 cells added
   eco: routed after 26 s, 0 violations left
   eco: after repair, 0 pins over limits, setup WNS 2.0 ps, hold WNS 8.7 ps

That copy was only a test of the script and fed nothing else.
