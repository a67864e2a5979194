Placement timing and four RTL cuts
==================================

The flow was run through placement (``make synth``, ``make place``) after the
lane count was set to 6. Timing is reported at SS with scan flops, clock gates,
5% OCV and 25 ps setup uncertainty, with ideal clocks. The target before
routing is a worst setup slack within 40 ps of zero.

The first run missed by 24.5 ps on the smoother: the head pointer of the
gather ring selected the new word and fed the 34-bit subtract in one cycle.

.. code-block:: text

   Startpoint: u_cov.u_smoother.head[0]
   Endpoint:   u_cov.u_smoother.g_smooth[1].difference[32]
                                -24.5   slack (VIOLATED)

Each later run read the worst paths and cut the one that set them in the RTL:

- The smoother registers the new word beside the stored one (256 flops), so
  the subtract starts from a register.
- The interpolator's port count drove the word selects of all four lanes.
  Each lane now has its own copy of the count.
- The port select and the 17-bit subtract of a lane still came to -40 ps in
  one run, so the select has a pipeline stage of its own. The matrix stream
  leaves one cycle later.
- k reached every bit of the smoother's 34-bit shifter, its add and the
  saturation in one cycle (-16.8 ps). The shift now has a state of its own,
  so a smoothed word takes seven cycles instead of six.

========================================= =========== ========== ============ =========
Run                                       Setup WNS   Setup TNS  Hold WNS FF  Cells
========================================= =========== ========== ============ =========
C = 6, as first written                   -24.5 ps    -138.9 ps  -10.8 ps     39,326
New word registered in the smoother       -23.9 ps    -65.3 ps   -10.9 ps
Port count copied for each lane           +28.1 ps    0          -10.4 ps
Smoother word flags reset (no cut)        -40.4 ps    -95.9 ps   -11.5 ps
Port select in a stage of its own         -16.8 ps    -31.0 ps   -9.8 ps
Smoother shift in a state of its own      +16.1 ps    0          -10.5 ps     40,049
========================================= =========== ========== ============ =========

The fourth row changed no path, only a reset of two flags, and the port
select came out 68 ps worse than in the row before it. That shows how much
the placement of these selects moves from run to run, and is why the select
got a pipeline stage rather than relying on one good placement. The last run
meets the target with 16.1 ps to spare. Its worst paths are the covariance
lanes' first multiplier stage (``column_i`` to ``high_re``), and hold at FF
misses by about 10 ps on the SRAM write data, which the clock tree stage
repairs.

The die is set by the west column of macros, not by the 54% starting
utilization. At 54% the core would be 220.05 um tall, but the anchor row, the
residual pair and the smoother row with their halos need 221.28 um, so the
core is 267.408 x 221.400 um (die 276.048 x 230.040 um, aspect 1.2000) and
the starting utilization is 53.3%. After scan and repair the placed
utilization is 55.8%. The trial global route of the last run left one
overflowing gcell edge.

The placer put the covariance lanes in the middle band, east of the residual
pair, rather than in the south-west corner that the plan draws. Holding them
in that corner made the worst slack -255.7 ps and put 12.7% of the die above
100% routing use in a trial, so the flow leaves the lanes to the placer.

Not yet run at this point: the clock tree, routing and the whole sign-off.
