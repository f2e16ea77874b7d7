.. ===========================================================================
.. runs.rst
.. Table of runs
.. ===========================================================================

====
Runs
====

Each row is one run of the flow that decided something. Slacks are at the
slow corner with 5% derates and 0.25 ns of setup uncertainty, against
8.70 ns, and S3 against 8.33 ns. Hold is the worse of the two corners, and
DRC counts the router's markers, or for the sign-off rows the kit's deck. A
dash means that the stage did not reach the figure. Runs R2 and S1 to S3 are
from the RTL of commit e72692e with the flow of the commit that adds their
rows.

.. list-table:: Runs
   :header-rows: 1
   :widths: 6 14 12 10 10 8 8 8 24

   * - run
     - stage reached
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area and record
   * - P1
     - placement, 16 lanes
     - 61,433
     - +1.048
     - 0
     - --
     - --
     - --
     - die 3,005.76 x 2,158.38 um; ``placement.rst``
   * - P2
     - placement, 8 lanes
     - 59,871
     - +0.980
     - 0
     - --
     - --
     - --
     - die 2,991.84 x 2,147.04 um, 54.7% placed
   * - R1
     - routed, SRAM lead 0.4, skew bound 0.5
     - --
     - +0.968
     - 0
     - +0.061
     - 1 edge, free tracks
     - 0
     - 3.527 mm2, 56%; clock skew 0.672 ns; ``clock_tree.rst``
   * - R2
     - routed, lead 0.4, skew bound 0.3, scan enable tree
     - 77,901
     - +0.997
     - 0
     - +0.055
     - 0
     - 0
     - 3.519 mm2, 56%; +0.627 ns at 8.33 ns; ``routing.rst``, ``signoff.rst``
   * - S1
     - whole sign-off of R2, both modes, three corners
     - 77,901
     - +0.985
     - 0
     - +0.060
     - --
     - 0
     - 30 checks pass, ``rtl`` fails (tool); IR 0.08%, 61.9 mW; ``signoff.rst``
   * - S2
     - sign-off ``rtl`` alone on R2, no retimed list
     - 77,901
     - --
     - --
     - --
     - --
     - --
     - 812 of 19,537 registers differ by the check's naming; ``signoff.rst``
   * - S3
     - sign-off timing of R2 at 8.33 ns (120 MHz)
     - 77,901
     - +0.615
     - 0
     - +0.060
     - --
     - --
     - slack, clocks, electrical, sdc, constrained pass; ``signoff.rst``
   * - M1
     - bench, coverage and mutants with the bench of ``mutants.rst``
     - --
     - --
     - --
     - --
     - --
     - --
     - mutants 93.3% and 90%, branches 98.48%; ``mutants.rst``
   * - G1
     - sign-off ``gatesim`` of R2 with the bench of M1
     - 77,901
     - --
     - --
     - --
     - --
     - --
     - 10 runs on the synthesized and routed netlists, 4 starts each, pass
   * - F1
     - sign-off ``drc`` (with density) and ``lvs`` of R2 with fill
     - 77,901
     - --
     - --
     - --
     - --
     - 2
     - AFil.g 34.3% and TM2.c only, LVS clean; ``fill.rst``
