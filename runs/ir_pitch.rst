.. ===========================================================================
.. ir_pitch.rst
.. Static IR drop against the chip's rail pitch
.. ===========================================================================

=============================================
Static IR drop against the chip's rail pitch
=============================================

The block is fed only where the chip's TopMetal2 rails cross its TopMetal1
supply straps. Sign-off analyzes the plan's mesh, with the rails of each net
every 150 um. Run I1 measures the static drop of the same routed block with
sparser meshes, so that the chip knows how far it may thin its rails over
the block.

1 Method
========

Run I1 is ``scripts/ir_pitch.tcl`` on the routed layout of run R2 (the
layout that run S1 signed off), with the power of every instance taken from
the power report of run S1 (the workload at the typical corner, 61.91 mW).
Only the feed points change from one pitch to the next. For a pitch P, the
VDD rails lie at P/2 + kP and the VSS rails at P + kP from the south edge of
the block, so the two nets alternate P/2 apart and 150 um gives exactly the
1,092 feed points of the sign-off configuration. The script checks that
equality and stops if it fails. It ran in OpenROAD, one session on one
thread for each pitch, as ``make ir-pitch`` runs it.

A feed point is the overlap of a 10 um rail and a 6 um strap. Where no
TopVia1 lies under that overlap, the feed is stretched along the strap to the
nearest one, because the analysis joins a feed only to strap metal with a via
node below it. The strap metal added in this way is a few um long and carries
next to no resistance.

2 Calibration
=============

At 150 um the analysis must give sign-off's figures, since the layout, the
power and the feed points are the same. The two analyses that were tried are
compared with run S1 below.

.. table:: Worst static drop at the plan's pitch (150 um, mV)

   ========  =========  ========================  ==========================
   net       run S1     OpenROAD, ``ir_pitch``    the router, ``ir_pitch``
   ========  =========  ========================  ==========================
   VDD       0.982      0.978                     1.319
   VSS       0.923      0.923                     1.367
   ========  =========  ========================  ==========================

OpenROAD's analysis, which sign-off also runs, matches within 0.5%. The
router's own analysis reads 34% (VDD) and 48% (VSS) higher at one hot spot
beside the channel through the macro rows (x = 859 um, y = 511 to 514 um),
while its mean drop agrees within 7%. The figures of section 3 are therefore
OpenROAD's.

The first tries did not match, and are kept here because the same traps
await any other analysis of this block:

* With the timing views loaded, the analysis gave a worst VDD drop of
  2.14 mV, more than twice sign-off's, for the same instance powers. The
  script reads no Liberty.
* With each feed point a 6 um square at the rail's center, no VSS feed held
  a via node, and the analysis fell back to its own bump pattern without
  failing (``PSM-0073``, 1.03 mV). The feeds are now the overlap with the
  rail, stretched to the nearest via.

3 Results
=========

The worst and mean drop of each net, over every instance pin, are listed
below by rail pitch. Each net has the feed points given, 39 straps times its
rails over the block.

.. table:: Static drop by rail pitch, OpenROAD (run I1, typical corner, 61.91 mW)

   ======  =========  ===========  ==========  ===========  ==========  ==========
   pitch   net        feed points  worst (mV)  worst (%)    mean (mV)   limit (%)
   ======  =========  ===========  ==========  ===========  ==========  ==========
   150     VDD        546          0.978       0.081        0.137       3
   150     VSS        546          0.923       0.077        0.133       3
   300     VDD        273          0.999       0.083        0.151       3
   300     VSS        273          0.978       0.082        0.147       3
   450     VDD        195          1.131       0.094        0.174       3
   450     VSS        156          1.026       0.086        0.178       3
   600     VDD        156          1.165       0.097        0.197       3
   600     VSS        117          1.471       0.123        0.239       3
   900     VDD        78           1.251       0.104        0.342       3
   900     VSS        78           2.301       0.192        0.421       3
   ======  =========  ===========  ==========  ===========  ==========  ==========

The worst drop hardly moves up to 300 um and stays under 0.2% at 900 um,
where each net has only two rails over the block. Up to 300 um the worst
pins of both nets lie in band A beside the channel through the macro rows
(x = 830 to 856 um, y = 499 to 510 um), where the block's own grid sets the
drop. From 450 um on, the worst VSS pin moves to the south of band A
(x = 544 to 678 um, y = 254 to 261 um), which is then far from any VSS rail,
and at 900 um the worst VDD pin lies in the east column (y = 1,792 um). The
distance to the feeds shows first in the mean drop, which rises from
0.137 mV at 150 um to 0.342 mV at 900 um on VDD. The 300 um mesh leaves the
block at 0.083%, against its limit of 3%.

The router's analysis gave the same trend from a higher start: 1.349 mV
(VDD) and 1.422 mV (VSS) at 300 um, and 1.635 mV and 2.591 mV at 900 um.

Run I2 is ``make ir-pitch`` on the layout of run R3 with the instance
power of run S8 (66.04 mW, counted from the first frame at the period).
Its figures are listed below, estimates like those of I1. The 300 um mesh
leaves the block at 0.073%.

.. table:: Static drop by rail pitch, OpenROAD (run I2, typical corner, 66.04 mW)

   ======  =========  ===========  ==========  ===========  ==========
   pitch   net        feed points  worst (mV)  worst (%)    mean (mV)
   ======  =========  ===========  ==========  ===========  ==========
   150     VDD        546          0.845       0.070        0.147
   150     VSS        546          0.824       0.069        0.145
   300     VDD        273          0.865       0.072        0.162
   300     VSS        273          0.879       0.073        0.161
   450     VDD        195          0.967       0.081        0.190
   450     VSS        156          1.038       0.087        0.193
   600     VDD        156          0.975       0.081        0.211
   600     VSS        117          1.470       0.122        0.281
   900     VDD        78           1.264       0.105        0.348
   900     VSS        78           2.266       0.189        0.544
   ======  =========  ===========  ==========  ===========  ==========

4 Limits of the figures
=======================

* The power is the workload's at the typical corner, as sign-off takes it.
  No other corner or activity was analyzed, so the figures are estimates
  for any other case. The drop scales with the current, and 3% at 900 um
  would take about 15 times the workload's power.
* The drop counts from the feed points into the block. The chip's rails,
  TopVia2 cuts and package are outside it and are the chip's own budget.
* Only static drop was analyzed. Dynamic drop and current density were not.
* Run I1 is on the layout of run R2. Run I2 below repeats it on the
  current layout, which needs its own power report, since the script
  refuses another layout's instances.

The runs took about 2.5 minutes a pitch in OpenROAD on one thread, and 5 s
in the router.

5 Release 2.1
=============

Run I3 repeats the analysis on layout R7 of release 2.1, the compact die
with clock gates, with the instance power of its recording run S40 (the
workload at 8.70 ns, 46.16 mW). Only the feed points change from one pitch
to the next, and at 150 um they are the 900 feed points of the sign-off
configuration of the compact die. The table gives the worst drop of each
rail.

.. table:: Worst static drop of layout R7 by rail pitch (run I3)

   =====  =============  ===========  ==========  ===========  ==========
   pitch  feed points    VDD (mV)     VDD         VSS (mV)     VSS
   =====  =============  ===========  ==========  ===========  ==========
   150    468 + 432      0.724        0.060%      0.759        0.063%
   300    216 + 216      0.740        0.062%      0.792        0.066%
   450    144 + 144      0.776        0.065%      0.938        0.078%
   600    108 + 108      0.797        0.066%      1.225        0.102%
   900    72 + 72        1.021        0.085%      1.909        0.159%
   =====  =============  ===========  ==========  ===========  ==========

The drop is a sixth to a quarter below that of release 1.0 at each pitch,
since the block draws 46 mW in place of 62 mW, although the compact die holds 36
strap pairs where the larger one held 39. VSS still rises faster than VDD
as the mesh thins, and at 900 um it stays 19 times under the limit of 3%.

6 Release 2.2
=============

Run I4 repeats the analysis on layout R8 of release 2.2 with the instance
power of its recording run S46, the workload at 7.50 ns (53.24 mW), the
most that any grade draws. The table gives the worst drop of each rail.

.. table:: Worst static drop of layout R8 by rail pitch at 7.50 ns (run I4)

   =====  =============  ===========  ==========  ===========  ==========
   pitch  feed points    VDD (mV)     VDD         VSS (mV)     VSS
   =====  =============  ===========  ==========  ===========  ==========
   150    468 + 432      0.788        0.066%      0.816        0.068%
   300    216 + 216      0.841        0.070%      0.843        0.070%
   450    144 + 144      0.907        0.076%      1.172        0.098%
   600    108 + 108      0.815        0.068%      1.508        0.126%
   900    72 + 72        1.088        0.091%      2.295        0.191%
   =====  =============  ===========  ==========  ===========  ==========

The drop follows the power, about 15% more than release 2.1 at 8.70 ns.
VDD's worst drop at 600 um lies below that at 450 um; each pitch puts the
VDD rails at other positions (P/2 + kP), so the drop need not grow evenly
with the pitch. At 900 um VSS stays 15 times under the limit of 3%.

7 Release 2.3
=============

Run I5 repeats the analysis on layout R9 of release 2.3 (the routed DEF of
release run C9) with the instance power of its release run S55, the
workload at 7.50 ns (53.86 mW), the most that any grade draws. It is ``make
ir-pitch`` in a build that holds R9, with ``IR_PITCH_POWER`` set to the
instance power of S55. The table gives the worst drop of each rail.

.. table:: Worst static drop of layout R9 by rail pitch at 7.50 ns (run I5)

   =====  =============  ===========  ==========  ===========  ==========
   pitch  feed points    VDD (mV)     VDD         VSS (mV)     VSS
   =====  =============  ===========  ==========  ===========  ==========
   150    468 + 432      0.888        0.074%      0.954        0.080%
   300    216 + 216      0.891        0.074%      1.001        0.083%
   450    144 + 144      0.996        0.083%      1.011        0.084%
   600    108 + 108      0.977        0.081%      1.334        0.111%
   900    72 + 72        1.136        0.095%      2.125        0.177%
   =====  =============  ===========  ==========  ===========  ==========

At 150 um to 450 um the drop is 5% to 18% above that of R8 (run I4), a
little more than the 1.2% rise in power, because the cells moved with the
new layout. At 900 um VSS lies below R8's figure and stays 17 times under
the limit of 3%.

8 Layout R11
============

Run I6 repeats the analysis on layout R11, the layout of release 2.3 (the
routed DEF of release run C14, in a copy of its build), with the instance
power of its run S61, the workload at 7.50 ns (54.12 mW), the most that
any grade draws. It is ``make ir-pitch`` with ``IR_PITCH_POWER`` set to the
instance power of S61.

.. table:: Worst static drop of layout R11 by rail pitch at 7.50 ns (run I6)

   =====  =============  ===========  ==========  ===========  ==========
   pitch  feed points    VDD (mV)     VDD         VSS (mV)     VSS
   =====  =============  ===========  ==========  ===========  ==========
   150    468 + 432      0.867        0.072%      0.881        0.073%
   300    216 + 216      0.871        0.073%      0.915        0.076%
   450    144 + 144      0.973        0.081%      1.158        0.097%
   600    108 + 108      0.954        0.079%      1.479        0.123%
   900    72 + 72        1.097        0.091%      2.240        0.187%
   =====  =============  ===========  ==========  ===========  ==========

At the planned pitch of 150 um the worst drop, 0.073%, equals that of
sign-off's own analysis in S61. VDD lies below R9's drop (run I5) at every
pitch, and VSS up to 300 um. From 450 um VSS lies above it, by up to
0.147 mV (at 450 um), and at 900 um it stays 16 times under the limit of
3%. The figures are static and at the
typical corner, so they are estimates for any other corner or activity.
