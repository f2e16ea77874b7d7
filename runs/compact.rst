.. ===========================================================================
.. compact.rst
.. Release 2.0 against release 1.1
.. ===========================================================================

================================
Release 2.0 against release 1.1
================================

Release 2.0 is the block of release 1.1 on a die a fifth smaller. The table
below sets the two layouts side by side. Release 1.1 is its signed-off ECO
layout E1 on base R5, with the sign-off runs S32 and S33 of its clean
checkout. Its global-route and layout-time figures come from run X1, which
rebuilt the base of release 1.1 from commit 7045ac4 on the same machine as
release 2.0, with the same 81,683 cells as R5. Release 2.0 is layout R6,
with its release runs S38 and S39 from the clean checkout C4.

1 Comparison
============

.. table:: Releases 1.1 and 2.0

   ===================================  ========================  ========================  ==========
   figure                               release 1.1               release 2.0               runs
   ===================================  ========================  ========================  ==========
   die (um)                             2,991.84 x 2,147.04       2,681.28 x 1,916.46       R5, R6
   die area (um2)                       6,423,600                 5,138,566 (-20.0%)        R5, R6
   core (um)                            2,971.68 x 2,124.36       2,661.12 x 1,893.78       R5, R6
   utilization at the floorplan         53.0%                     66.3%                     R3, R6
   utilization routed                   56.6%                     70.9%                     R5, C4
   placed cells                         81,683                    81,842                    R5, R6
   density, band A                      42.6%                     61.0%                     X1, R6
   density, band B                      37.1%                     62.6%                     X1, R6
   density, band C                      31.1%                     56.4%                     X1, R6
   density, east column                 45.1%                     61.0%                     X1, R6
   global-route wire (m)                7.46                      7.68                      X1, R6
   routed wire (m)                      5.63                      5.83                      X1, R6
   vias                                 659,617                   669,248                   X1, R6
   global-route overflow (tracks)       2 (first route)           0                         X1, R6
   95th percentile gcell use, band B    90%                       92%                       X1, R6
   worst gcell use                      133%                      145%                      X1, R6
   setup at 8.70 ns (slow)              +0.715 ns                 +1.422 ns                 S32, S38
   setup at 8.33 ns (slow)              +0.345 ns                 +1.052 ns                 S33, S39
   hold (fast)                          +0.049 ns                 +0.055 ns                 S32, S38
   ``clk_core`` insertion, 8.70 ns      2.509 ns                  2.679 ns                  R5, C4
   ``clk_core`` skew, 8.70 ns           0.652 ns                  0.578 ns                  R5, C4
   insertion with fill (estimate)       2.62 to 2.76 ns           2.68 to 2.93 ns           T2, T3
   power at 8.70 ns (workload)          66.03 mW                  66.17 mW                  S32, S38
   power at 8.33 ns (workload)          68.95 mW                  69.10 mW                  S33, S39
   static IR drop, worst rail           0.085%, 0.089%            0.094%, 0.098%            S32, S33, S38, S39
   DRC (kit's deck, router)             0, 0                      0, 0                      S32, X1, S38, R6
   layout time, synthesis to finish     127 s                     118 s                     X1, C4
   fill                                 434 s                     412 s                     X1, C4
   ===================================  ========================  ========================  ==========

Densities are placed standard-cell area over the free area of each region
at global route, as ``scripts/congestion_map.py`` counts them, with the
regions split at the east-most macro edge. Gcell use is the nets crossing a
gcell over its tracks less the hold-back of each flow (35% of Metal3 for
release 1.1, 30% for release 2.0). Layout time is the wall time of the
stages from synthesis to finish on 6 threads (synthesis, floorplan and grid
of X1 on 4), and the fill on 3.

2 Cost and gain
===============

The die shrinks by 1,285,034 um2 (20.0%), to 5,138,566 um2 against a goal
of at most 5,138,880 um2. The macros stay at 1.729 mm2, so the logic loses
most of its room: the bands and the column run at 56% to 63% density
against 31% to 45% on release 1.1. The cost is longer wires, not more
cells. The global-route wire grows by 3% and the routed wire by 3.4%,
since the bands are lower and traffic between the bands and the column
crowds their east ends. The worst gcell and band B's busiest gcells rise,
while overflow falls from 2 tracks to none, because the strips that the
macro rows close are kept free of cells and the pin edges lie on the gcell
grid (*Floorplan trials of release 2.0*).

The clock tree reaches 0.17 ns further with the spare flops and the denser
logic, and stays 0.32 ns under its limit without fill. With the fill
grounded on the DEF extraction the estimate comes within 0.07 ns of
3.0 ns. Setup improves by 0.71 ns at both periods, because
release 1.1's worst path was the interrupt change routed between spare
clusters by metal ECO, and release 2.0 synthesizes that logic from the RTL.
Power rises by 0.14 mW and 0.15 mW (0.2%), within the run-to-run spread of
a changed layout, and the static drop by under 0.01 points, with the same
current through 36 in place of 39 strap pairs.

3 Not compared
==============

The density and gcell figures of release 1.1 come from its base rebuilt
in run X1, not from the ECO layout E1, whose metal ECO rerouted 112 nets.
The layout times are single runs on a machine shared with other jobs. No
figure of release 2.0 comes from a metal ECO, since the RTL of release 1.1
was synthesized from the start.
