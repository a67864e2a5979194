First synthesis and the lane count
==================================

The first synthesis of the whole RTL was run at the slow corner (SS) with LVT
and SLVT cells, registers kept and the clock gates instantiated, once for each
lane count C from 3 to 6 (``make synth LANES=n``). The table gives the cells of
the flat run and of each unit in a second run that keeps the hierarchy.

============================ ================ ================ ================ ================
Unit                         C = 3            C = 4            C = 5            C = 6
============================ ================ ================ ================ ================
Total cells                  32,120           33,857           37,098           39,326
Flops                        7,747            7,786            8,634            8,939
SLVT share                   10.0%            10.6%            11.2%            10.8%
u_interp                     12,183           12,298           12,220           12,354
u_cov.u_smoother             7,653            7,818            8,329            8,370
One covariance lane          2,171 to 2,195   2,228 to 2,241   2,175 to 2,205   2,188 to 2,241
u_cov.u_cov_out              1,569            1,715            1,586            1,643
u_cov.u_resid                806              809              805              805
u_matrix_out                 773              785              794              798
u_anchor                     703              716              704              704
============================ ================ ================ ================ ================

No lane count comes near the planned 49,000 cells. A covariance lane is about
2,200 cells, and reaching 49,000 would take about ten lanes, outside the range
of 3 to 6 that the requirements allow. C is therefore set to 6, the nearest
value, and the planned size is corrected to the measured count. Nothing is
added to reach a size. At C = 6 a group takes 144 cycles, and the bench's
workload measures a symbol of 109 groups at 15,740 cycles against the limit of
43,868.

The 49,000-cell estimate assumed 0.13 um2 a cell (6,400 um2). The netlist at
C = 6 has about 5,300 um2 of cells before scan and repair, so the standard
cells are a smaller share of the core than the plan assumed, and the macros
set the core size (see the first placement record).

All four netlists met the clock by the synthesis tool's layout estimate, with
0 to 3 ps to spare. Before any repair, with ideal clocks and unbuffered
high-fanout nets, the worst slack was about -100 ps at C = 3 to 5 and -235 ps
at C = 6.

