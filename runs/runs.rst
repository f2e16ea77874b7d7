.. ===========================================================================
.. runs.rst
.. Table of runs
.. ===========================================================================

====
Runs
====

Each row is one run of the flow that decided something. Slacks are at the
slow corner with 5% derates and 0.25 ns of setup uncertainty, against
8.70 ns, and those of the 120 MHz revision (S3, S5, S9, S11, S12, S14,
ECO1, ECO2, S18, S23, S26, S28, S31, S33, S35, S37, S39, S41, S43, S45,
S48, S51, S54, S57 and S60) against 8.33 ns, and those of the 133 MHz grade
(Y1, the trials R8a to R8j, T7, S46, S49, Y2, Y3, the trials R9a to R9n,
T8, S52, S55, S58, the trials R10a to R10e and R11a to R11c, S61 and T9)
against 7.50 ns. Hold is the worse of the two corners, and
DRC counts the router's markers, or for the sign-off rows the kit's deck. A
dash means that the stage did not reach the figure. Runs R2 and S1 to S3 are
from the RTL of commit e72692e with the flow of the commit that adds their
rows. From R3 on, the RTL has packed register arrays and the late search
band, and the floorplan the fixed outline. R4 keeps the placement of R3
and builds a shallower clock tree. R5, the base of release 1.1, adds the
spare pool and the routing repair, with release 1.0's RTL, and E1 is the
metal ECO of release 1.1 on it. R6 is the layout of release 2.0 on the
compact die, from the RTL of release 1.1, and X1 the base of release 1.1
rebuilt for the comparison with it. R7 is the layout of release 2.1, the
same die with clock gates on the banks that hold and a tree aimed at slower
edges; its trials K1 to K9 and TT0 to TT2 are in *Power recovery of release 2.1*.
R8 is the layout of release 2.2, the same die and netlist timed at 7.50 ns
with the pins of release 2.1; its trials R8a to R8j and the fill trials N0
to N2 are in *Speed grades of release 2.2*. R9 is the first layout of release 2.3,
the same die and pins with the netlist of the first two repairs. R10 adds
the line buffer queue, and R11, the layout of release 2.3, is R10 with
buffers on its long SRAM outputs. Their trials R9a to R9n, R10a to R10e and
R11a to R11c are in *Repairs of release 2.3*.
Cells are the placed cells without fill, as sign-off counts them.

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
   * - E1
     - equivalence of the packed arrays with the frozen RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - three links pass in 38 s; ``rtl_check.rst``
   * - Q1
     - sign-off ``rtl`` alone on the placed recoded netlist
     - --
     - --
     - --
     - --
     - --
     - --
     - 7 of 7 items pass; ``rtl_check.rst``
   * - U1
     - routed, no guide, seed 1 (RTL of the arrays)
     - 78,927
     - +1.167
     - 0
     - +0.072
     - 0
     - 0
     - 3.522 mm2, 56%; ``placement.rst``
   * - U2
     - routed, no guide, seed 2
     - 78,180
     - +1.162
     - 0
     - +0.038
     - 5 tracks
     - 0
     - 3.518 mm2, 56%
   * - U3
     - routed, east column fence in global placement
     - 80,035
     - +1.108
     - 0
     - +0.080
     - 106 tracks
     - 0
     - 3.556 mm2, 56%; wire +42%
   * - R3
     - routed, current RTL, fixed outline
     - 80,370
     - +1.140
     - 0
     - +0.044
     - 0
     - 0
     - 53.0% at the floorplan, 56.1% routed; +0.770 ns at 8.33 ns
   * - S4
     - sign-off logic, timing and layout checks of R3
     - 80,370
     - +1.119
     - 0
     - +0.032
     - --
     - --
     - 20 checks pass, ``rtl`` among them; IR 0.070%
   * - S5
     - sign-off timing of R3 at 8.33 ns
     - 80,370
     - +0.749
     - 0
     - +0.032
     - --
     - --
     - slack, clocks, electrical, sdc, constrained pass; ``eco120.rst``
   * - ECO1
     - round 1 of the 120 MHz ECO on R3
     - 80,370
     - +0.748
     - 0
     - +0.015
     - --
     - --
     - no path below the margins, nothing changed; ``eco120.rst``
   * - B2
     - bench of ``bench.rst`` on the late-band RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - 10 runs in 13.59 M cycles (14.76 M before, B1); ``bench.rst``
   * - B3
     - bench, coverage and mutants with ``late_band``
     - --
     - --
     - --
     - --
     - --
     - --
     - lines 99.49%, branches 98.94%, mutants 28/30 and 17/20
   * - I1
     - static drop of R2 at chip rail pitches of 150 to 900 um
     - 77,901
     - --
     - --
     - --
     - --
     - --
     - 0.081%/0.077% at 150 um, 0.104%/0.192% at 900 um (estimates); ``ir_pitch.rst``
   * - F2
     - fill of R3: Activ bars, halos open to Activ
     - 80,370
     - --
     - --
     - --
     - --
     - 1
     - Activ 36.0%, metals in limits; kit's density deck TM2.c only; ``fill.rst``
   * - I2
     - static drop of R3 at rail pitches of 150 to 900 um
     - 80,370
     - --
     - --
     - --
     - --
     - --
     - 0.070%/0.069% at 150 um, 0.105%/0.189% at 900 um (estimates); ``ir_pitch.rst``
   * - S6
     - whole sign-off of R3 (115 MHz), beside S7
     - 80,370
     - --
     - --
     - --
     - --
     - --
     - ended by the kernel when memory ran out, 18 checks passed before; ``signoff.rst``
   * - S7
     - whole sign-off of the ECO revision, beside S6
     - 80,370
     - --
     - --
     - --
     - --
     - --
     - ``power`` refused the workload at 8.70 ns; stopped; ``signoff.rst``
   * - S8
     - ``mctf.toml --record``, checks of the recorded figures
     - 80,370
     - +1.119
     - 0
     - +0.032
     - --
     - --
     - 7 checks pass; 66.0 mW; figures recorded
   * - S9
     - ``mctf_eco120.toml --record``, the same
     - 80,370
     - +0.749
     - 0
     - +0.032
     - --
     - --
     - 7 checks pass; 69.0 mW at 8.33 ns; figures recorded
   * - S10
     - release run of ``mctf.toml`` (``make signoff``)
     - 80,370
     - +1.119
     - 0
     - +0.032
     - --
     - 1
     - 29 checks pass, ``drc`` fails on TM2.c alone; ``signoff.rst``
   * - S11
     - release run of ``mctf_eco120.toml`` (``make signoff``)
     - 80,370
     - +0.749
     - 0
     - +0.032
     - --
     - 1
     - 28 pass; ``drc`` fails on TM2.c, ``record`` lacks two figures; ``signoff.rst``
   * - D1
     - ``make density`` on the filled GDS of R3
     - 80,370
     - --
     - --
     - --
     - --
     - 1
     - TM2.c only, the check passes
   * - D2
     - ``make density`` on the GDS of R3 without fill
     - 80,370
     - --
     - --
     - --
     - --
     - 132
     - 12 rules missed, the check fails as it must
   * - R4
     - routed, tree slew 0.25 ns above the leaves, 0.12 ns at the registers
     - 80,057
     - +1.445
     - 0
     - +0.072
     - 0
     - 0
     - insertion 2.274 ns (2.795 on R3); +1.075 ns at 8.33 ns; ``clock_tree.rst``
   * - S12
     - sign-off timing of R4 at 8.33 ns (``make signoff-faster``)
     - 80,057
     - +1.066
     - 0
     - +0.056
     - --
     - --
     - slack, clocks, electrical, sdc, constrained pass; ``eco120.rst``
   * - ECO2
     - round 1 of the 120 MHz ECO on R4
     - 80,057
     - +1.065
     - 0
     - +0.056
     - --
     - --
     - no path below the margins, nothing changed; ``eco120.rst``
   * - F3
     - fill of R4 (``make fill``)
     - 80,057
     - --
     - --
     - --
     - --
     - --
     - Activ 36.0%, metals in limits
   * - D3
     - ``make density`` on the filled GDS of R4
     - 80,057
     - --
     - --
     - --
     - --
     - 1
     - TM2.c only, the check passes
   * - T1
     - ``make fill-timing`` on R4, floating fill (estimates)
     - 80,057
     - +1.409
     - 0
     - +0.045
     - --
     - --
     - insertion 2.39 to 2.48 ns with fill; ``fill.rst``
   * - V1
     - ``make handoff``: views of both revisions on R4
     - 80,057
     - --
     - --
     - --
     - --
     - --
     - 19.5 min; stand-alone constraints equal the originals
   * - S13
     - ``mctf.toml --record``, whole, with the deck's extra rules
     - 80,057
     - +1.435
     - 0
     - +0.056
     - --
     - 0
     - 29 pass; ``faults`` failed (proof in a copy ran out of time); 64.4 mW, IR 0.075%
   * - S14
     - ``mctf_eco120.toml --record``, the checks of the recorded figures
     - 80,057
     - +1.066
     - 0
     - +0.056
     - --
     - --
     - 10 checks pass; 67.2 mW at 8.33 ns; 0% changed; figures recorded
   * - S15
     - ``mctf.toml --only faults``, three stage netlists in the copy
     - 80,057
     - --
     - --
     - --
     - --
     - --
     - 4 of 5 faults; the clean copy's proof gave no answer; ``signoff.rst``
   * - S16
     - ``mctf.toml --only faults``, every stage file in the copy
     - 80,057
     - --
     - --
     - --
     - --
     - --
     - 5 of 5 faults pass in 93 s
   * - S17
     - release run of ``mctf.toml`` (``make signoff``, commit 9499a6b)
     - 80,057
     - +1.435
     - 0
     - +0.056
     - --
     - 0
     - SIGNOFF PASS, 30 checks; 64.4 mW, IR 0.075%; ``signoff.rst``
   * - S18
     - release run of ``mctf_eco120.toml`` (``make signoff``)
     - 80,057
     - +1.066
     - 0
     - +0.056
     - --
     - 0
     - SIGNOFF PASS, 30 checks; 67.2 mW, IR 0.079%, 0% changed
   * - S19
     - ``mctf.toml``, whole, with the deck's extra rules
     - 80,057
     - +1.435
     - 0
     - +0.056
     - --
     - 0
     - SIGNOFF PASS, 31 checks, ``lock`` among them; 72 min; ``signoff.rst``
   * - C1
     - ``make signoff`` at 8e55a92 (release 1.0), clean checkout, empty build folder
     - 80,057
     - +1.435
     - 0
     - +0.056
     - --
     - 0
     - SIGNOFF PASS for both revisions, 31 checks each, ``lock`` among them; 83 min
   * - R5
     - base of release 1.1: layout R4's flow with the spare pool and the routing repair (commit 765f258)
     - 81,683
     - +1.292
     - 0
     - +0.046
     - 0
     - 0
     - 48 clusters, 1,872 spare cells; insertion 2.509 ns, skew 0.652 ns; ``spares.rst``
   * - S20
     - release runs of the base before the routing repair (commit 755ff5b)
     - 81,683
     - --
     - --
     - --
     - --
     - --
     - stopped: ``parasitics`` failed on one net, 4 of 5 loads unjoined; ``make repair`` added
   * - S22
     - release run of ``mctf.toml`` on R5 (``make signoff``, commit 765f258)
     - 81,683
     - +1.290
     - 0
     - +0.049
     - --
     - 0
     - SIGNOFF FAIL: 29 checks pass, ``record`` fails (66.0 mW against 64.35 recorded for R4); IR 0.085%
   * - S23
     - release run of ``mctf_eco120.toml`` on R5
     - 81,683
     - +0.920
     - 0
     - +0.049
     - --
     - 0
     - SIGNOFF FAIL: 28 checks pass, ``record`` fails (68.9 mW; ``eco_changed_pct`` recorded, not measured); IR 0.089%
   * - E1
     - ``make eco-irq`` on R5: IRQ_ENABLE on 40 spares, metal and vias only
     - 81,683
     - +1.257
     - 0
     - +0.046
     - --
     - 0
     - 103 nets rerouted, 0 cells added, resized or moved; ``eco_irq.rst``
   * - S24
     - sign-off's ``frozen``, ``structure``, ``equiv``, ``rtl`` and ``parasitics`` on E1
     - 81,683
     - --
     - --
     - --
     - --
     - --
     - all five pass; ``base_layers``, ports, pins and outline unchanged; 19,310 registers equal
   * - B5
     - bench, coverage and mutants on the changed RTL (commit f0b701e)
     - --
     - --
     - --
     - --
     - --
     - --
     - 12 runs pass in 192 s; lines 99.49%, branches 98.94%; mutants 93.3% and 85%; ``bench.rst``
   * - V2
     - ``make handoff`` on E1: views of both revisions of release 1.1
     - 81,683
     - --
     - --
     - --
     - --
     - --
     - 18.7 min; LEF pins equal release 1.0's, 347 of 347 (``make lef-pins``)
   * - S25
     - recording run of ``mctf.toml`` on E1 (``--record --only bench,size,placement,routing,slack,exceptions,constrained,power,frozen,goals``)
     - 81,683
     - +0.715
     - 0
     - +0.049
     - --
     - 0
     - 10 checks pass; 66.03 mW; figures written to ``signoff.csv``
   * - S26
     - the same for ``mctf_eco120.toml``
     - 81,683
     - +0.345
     - 0
     - +0.049
     - --
     - 0
     - 10 checks pass; 68.95 mW; ``eco_changed_pct`` 0
   * - S27
     - release run of ``mctf.toml`` on E1 (``signoff run --release``)
     - 81,683
     - +0.715
     - 0
     - +0.049
     - --
     - 0
     - SIGNOFF FAIL on ``faults`` alone (31 pass); 66.0 mW, IR 0.085%; ``signoff.rst``
   * - S28
     - release run of ``mctf_eco120.toml`` on E1
     - 81,683
     - +0.345
     - 0
     - +0.049
     - --
     - 0
     - SIGNOFF PASS (S28, 31 checks); 69.0 mW, IR 0.089%
   * - S29
     - ``mctf.toml --only faults`` with the repair stage's files in the faults' ``needs``
     - --
     - --
     - --
     - --
     - --
     - --
     - 5 of 5 faults pass in 88 s
   * - T2
     - ``make fill-timing`` on R5, floating and grounded fill (estimates; commit 35762bd)
     - 81,683
     - +1.254
     - 0
     - +0.032
     - --
     - --
     - insertion 2.62 to 2.76 ns with fill, skew at most 0.659 ns; ``fill.rst``
   * - S30
     - recording run of ``mctf.toml`` on R5 in a checkout of 765f258 (``--record --only bench,size,placement,routing,slack,exceptions,constrained,power,goals``)
     - 81,683
     - +1.290
     - 0
     - +0.049
     - --
     - 0
     - 9 checks pass; 66.02 mW; figures written to ``runs/base/signoff.csv``
   * - S31
     - the same for ``mctf_eco120.toml`` of 765f258, without ``eco_changed_pct``, which the base does not measure
     - 81,683
     - +0.920
     - 0
     - +0.049
     - --
     - 0
     - 9 checks pass; 68.95 mW; figures written to ``runs/base/signoff.csv``
   * - C2
     - ``make signoff -j2`` at 7045ac4 (release 1.1), clean checkout, empty build folder and HOME
     - 81,683
     - +0.715
     - 0
     - +0.049
     - --
     - 0
     - SIGNOFF PASS for both revisions (S32, S33); 92 min; exit status 0
   * - S32
     - release run of ``mctf.toml`` on E1 in run C2
     - 81,683
     - +0.715
     - 0
     - +0.049
     - --
     - 0
     - SIGNOFF PASS, 32 checks, ``lock`` and ``faults`` among them; 66.03 mW, IR 0.085%; ``signoff.rst``
   * - S33
     - release run of ``mctf_eco120.toml`` on E1 in run C2
     - 81,683
     - +0.345
     - 0
     - +0.049
     - --
     - 0
     - SIGNOFF PASS, 31 checks; 68.95 mW, IR 0.089%; ``eco_changed_pct`` 0
   * - C3
     - ``make signoff-base -j2`` from the checkout of C2: clean checkout of 765f258 beside it, with ``runs/base/signoff.csv``
     - 81,683
     - +1.290
     - 0
     - +0.049
     - --
     - 0
     - both release runs SIGNOFF PASS (S34, S35); make's verdict step failed on a log folder (fixed, not rerun); 86 min
   * - S34
     - release run of ``mctf.toml`` of 765f258 on R5 in run C3
     - 81,683
     - +1.290
     - 0
     - +0.049
     - --
     - 0
     - SIGNOFF PASS, 31 checks, ``lock``, ``faults`` and ``record`` among them; 66.02 mW, IR 0.085%
   * - S35
     - release run of ``mctf_eco120.toml`` of 765f258 on R5 in run C3
     - 81,683
     - +0.920
     - 0
     - +0.049
     - --
     - 0
     - SIGNOFF PASS, 30 checks; 68.95 mW, IR 0.089%; ``signoff.rst``
   * - F1 to F22
     - floorplan trials of release 2.0 through global route, die of at most 5,138,880 um2 (``floorplan.rst``)
     - --
     - +0.715 to +1.472
     - 0
     - --
     - 51 to 0
     - --
     - F20 the first with no overflow: 2,681.28 x 1,916.46 um, 7.79 m of global-route wire
   * - G1, G2
     - F20 with the spare pool: bands 31/38/31 (G1), Metal3 hold-back 30% (G2)
     - --
     - +1.325, +1.371
     - 0
     - --
     - 2, 0
     - --
     - G2 kept; its detailed route had no violation; ``floorplan.rst``, section 3
   * - X1
     - release 1.1's base rebuilt from 7045ac4 through fill on this machine, for the comparison of release 2.0
     - 81,683
     - +1.292
     - 0
     - +0.046
     - 2
     - 0
     - the cell count of R5; global-route wire 7.46 m, routed 5.63 m; ``compact.rst``
   * - R6
     - layout of release 2.0: F20's floorplan, the spare lattice through the bands, Metal3 hold-back 30% (commit 5b13351)
     - 81,842
     - +1.422
     - 0
     - +0.055
     - 0
     - 0
     - 33 clusters, 1,287 spare cells; insertion 2.679 ns, skew 0.578 ns; 70.9% routed; ``compact.rst``
   * - T3
     - ``make fill-timing`` on R6, floating and grounded fill (estimates)
     - 81,842
     - +1.404
     - 0
     - +0.021
     - --
     - --
     - insertion 2.68 to 2.93 ns with fill, skew at most 0.578 ns; ``fill.rst``, section 7
   * - V3
     - ``make handoff`` on R6: views of both revisions
     - 81,842
     - --
     - --
     - --
     - --
     - --
     - LEF, Liberty and SPEF per corner, stand-alone SDC, pin table; 19 min
   * - S36
     - recording run of ``mctf.toml`` on R6 (``--record --only bench,size,placement,routing,slack,exceptions,constrained,power,goals``)
     - 81,842
     - +1.422
     - 0
     - +0.055
     - --
     - --
     - 9 checks pass; 66.17 mW; figures recorded in ``signoff.csv``
   * - S37
     - recording run of ``mctf_eco120.toml`` on R6, the same checks
     - 81,842
     - +1.052
     - 0
     - +0.055
     - --
     - --
     - 9 checks pass; 69.10 mW at 8.33 ns; figures recorded
   * - C4
     - ``make signoff -j2`` from a clean checkout of 507dede (release 2.0), empty build folder and HOME
     - 81,842
     - +1.422
     - 0
     - +0.055
     - 0
     - 0
     - both release runs SIGNOFF PASS (S38, S39); own checks pass; 83 min, exit status 0
   * - S38
     - release run of ``mctf.toml`` on R6 in run C4
     - 81,842
     - +1.422
     - 0
     - +0.055
     - --
     - 0
     - SIGNOFF PASS, 31 checks, ``lock``, ``faults`` and ``record`` among them; 66.17 mW, IR 0.094%
   * - S39
     - release run of ``mctf_eco120.toml`` on R6 in run C4
     - 81,842
     - +1.052
     - 0
     - +0.055
     - --
     - 0
     - SIGNOFF PASS, 30 checks; 69.10 mW, IR 0.098%; no ECO round
   * - TT0
     - tree trial on the placement of release 2.0: sinks 0.16 ns, above 0.25 ns (estimates)
     - 81,842
     - --
     - --
     - --
     - 1
     - --
     - 3,334 buffers; placed tree power 15.8 mW against 20.1 mW; ``release21.rst``
   * - TT2
     - tree trial as TT0 with sinks 0.20 ns, above 0.30 ns (estimates)
     - 81,842
     - --
     - --
     - --
     - 1
     - --
     - 4,059 buffers; placed tree power 15.6 mW; latency 1.51 to 2.00 ns before routing
   * - B6
     - bench, coverage and mutants on the gated RTL (``--only lock,design,bench,coverage,mutants``)
     - --
     - --
     - --
     - --
     - --
     - --
     - 16 of 16 bench items; coverage 3 of 3; mutants 86.7% and 90.0%, 6 survivors; 40 min on a loaded machine
   * - K1
     - gated RTL, sinks 0.20 ns, above 0.30 ns, SRAM lead 0.4 ns, Metal5 hold-back 5%
     - 78,430
     - +1.117
     - 0
     - +0.056
     - 0
     - 0
     - insertion 2.835 ns, skew 0.781 ns (fails); 46.51 mW, 404.6 pJ
   * - K5
     - gated RTL, sinks 0.16 ns, above 0.25 ns, SRAM lead 0.4 ns
     - --
     - --
     - --
     - --
     - 0
     - 0
     - insertion 2.945 ns, skew 0.698 ns; no room for the fill
   * - K8
     - gated RTL, sinks 0.25 ns, above 0.30 ns, SRAM lead 0.25 ns, no Metal5 hold-back
     - 78,796
     - +1.164
     - 0
     - +0.037
     - 0
     - 0
     - insertion 2.726 ns, skew 0.593 ns; becomes R7
   * - T6
     - ``make fill-timing`` on R7 with the fill of release 2.1 (estimates)
     - 78,796
     - +1.154
     - 0
     - +0.023
     - --
     - --
     - insertion 2.73 to 3.00 ns with fill, skew at most 0.614 ns; ``release21.rst``, section 3
   * - I3
     - ``make ir-pitch`` on R7 with the power of S40
     - 78,796
     - --
     - --
     - --
     - --
     - --
     - 0.060% and 0.063% at 150 um, 0.085% and 0.159% at 900 um; ``ir_pitch.rst``, section 5
   * - S40
     - recording run of ``mctf.toml`` on R7
     - 78,796
     - +1.164
     - 0
     - +0.037
     - --
     - --
     - 9 checks pass; 46.16 mW, 401.6 pJ; figures recorded in ``signoff.csv``
   * - S41
     - recording run of ``mctf_eco120.toml`` on R7, the same checks
     - 78,796
     - +0.794
     - 0
     - +0.037
     - --
     - --
     - 9 checks pass; 48.20 mW at 8.33 ns, 401.5 pJ; figures recorded
   * - C5
     - ``make signoff -j2`` from a clean checkout of 51c99cc (release 2.1), empty build folder and HOME
     - 78,796
     - +1.164
     - 0
     - +0.037
     - 0
     - 0
     - both release runs SIGNOFF PASS (S42, S43); own checks pass; 81 min, exit status 0
   * - S42
     - release run of ``mctf.toml`` on R7 in run C5
     - 78,796
     - +1.164
     - 0
     - +0.037
     - --
     - 0
     - SIGNOFF PASS, 31 checks, ``lock``, ``faults`` and ``record`` among them; 46.16 mW, 401.6 pJ, IR 0.063%
   * - S43
     - release run of ``mctf_eco120.toml`` on R7 in run C5
     - 78,796
     - +0.794
     - 0
     - +0.037
     - --
     - 0
     - SIGNOFF PASS, 30 checks; 48.20 mW at 8.33 ns, 401.5 pJ, IR 0.066%; no ECO round
   * - V4
     - ``make handoff`` on R7: views of both revisions
     - 78,796
     - --
     - --
     - --
     - --
     - --
     - LEF, Liberty and SPEF per corner, stand-alone SDC, pin table; 339 of 345 signal pins moved against V3
   * - Y1
     - sign-off timing of R7 at 7.50 ns (``--only slack,clocks,constrained``)
     - 78,796
     - -0.036
     - -0.046
     - +0.037
     - --
     - --
     - 2 of 40,032 endpoints miss, 955 within 0.8 ns; ``release22.rst``, section 1
   * - R8a
     - routed, layout at 7.50 ns, pins from the table
     - --
     - +0.074
     - 0
     - +0.049
     - 0
     - 0
     - sign-off slack and clocks pass; SRAM lead 0.249 ns misses the clock check by 1 ps
   * - R8c
     - routed, R8a with the SRAM outputs marked untouched
     - --
     - +0.004
     - 0
     - -0.014
     - 0
     - 0
     - ten scan paths miss hold at sign-off; insertion 2.706 ns
   * - N0
     - fill estimate of R8c, fill as release 2.1
     - --
     - +0.026
     - 0
     - +0.007
     - --
     - --
     - insertion 3.002 ns with the fill grounded: over 3.0 ns; trials N1, N2 2.992 and 2.974 ns
   * - R8d
     - routed, R8c with an SRAM lead of 0.27 ns
     - --
     - +0.151
     - 0
     - +0.070
     - 0
     - 0
     - insertion 2.705 ns, skew 0.624 ns
   * - R8f
     - routed, trunk at buf_16, hold margin 0.1 ns
     - --
     - +0.171
     - 0
     - +0.058
     - 0
     - 0
     - insertion 2.332 ns, skew 0.664 ns
   * - R8i
     - routed, R8f with a lead of 0.25 ns and a skew aim of 0.2 ns
     - 78,538
     - +0.113
     - 0
     - +0.060
     - 0
     - 0
     - insertion 2.355 ns, skew 0.581 ns; the layout R8 of release 2.2
   * - T7
     - ``make fill-timing`` on R8 at 7.50 ns
     - 78,538
     - +0.084
     - 0
     - +0.037
     - --
     - --
     - insertion at most 2.662 ns, skew at most 0.628 ns; ``release22.rst``, section 5
   * - S44
     - recording run of ``mctf.toml`` on R8
     - 78,538
     - +1.313
     - 0
     - +0.060
     - --
     - --
     - 9 checks pass; 45.93 mW, 399.6 pJ; figures recorded in ``signoff.csv``
   * - S45
     - recording run of ``mctf_eco120.toml`` on R8, the same checks
     - 78,538
     - +0.943
     - 0
     - +0.060
     - --
     - --
     - 9 checks pass; 47.96 mW at 8.33 ns, 399.5 pJ; figures recorded
   * - S46
     - recording run of ``mctf_133.toml`` on R8, the same checks
     - 78,538
     - +0.113
     - 0
     - +0.060
     - --
     - --
     - 9 checks pass; 53.24 mW at 7.50 ns, 399.3 pJ; figures recorded
   * - I4
     - ``make ir-pitch`` on R8 with the instance power of S46 (7.50 ns)
     - --
     - --
     - --
     - --
     - --
     - --
     - worst of both rails 0.068% at 150 um, 0.070% at 300 um, 0.191% at 900 um; integration notes, section 3.2
   * - K6x
     - routing repair on a copy of K6's routed database, the stage before and after the tie-cell fix
     - --
     - --
     - --
     - --
     - --
     - 0
     - before: stops on ``spare_26_tielo_3_net``; after: no partly joined net, exit status 0
   * - V5
     - ``make handoff`` on R8: views of the three grades
     - 78,538
     - --
     - --
     - --
     - --
     - --
     - LEFs of the grades equal; ``make lef-pins`` against V4: 347 of 347 pins the same
   * - Q2
     - ``make equiv-commit REF_COMMIT=51c99cc``: the synthesized netlist of release 2.2 against release 2.1's
     - 57,009
     - --
     - --
     - --
     - --
     - --
     - both proofs equivalent, exit status 0, 34 s; the RTL and netlist are release 2.1's
   * - C6
     - ``make signoff -j3 SIGNOFF_JOBS=5`` from a clean checkout of d957a95
     - 78,538
     - --
     - --
     - --
     - --
     - --
     - stopped: the clock checks of the 120 and 133 MHz grades ran side by side and both rewrote the synthesis key; the 115 MHz release run was stopped by hand after 45 min
   * - CI7
     - ``.ci/run`` on a clean checkout of 2c9bec2, empty HOME, at low priority beside run C7
     - --
     - --
     - --
     - --
     - --
     - --
     - exit status 0 in 2,078 s; not a figure alone on the machine
   * - C7
     - ``make signoff -j3 SIGNOFF_JOBS=5`` from a clean checkout of 2c9bec2 (release 2.2), empty build folder and HOME
     - 78,538
     - +0.113
     - 0
     - +0.060
     - 0
     - 0
     - three release runs SIGNOFF PASS (S47 to S49); own checks pass; 117 min, exit status 0
   * - S47
     - release run of ``mctf.toml`` on R8 in run C7
     - 78,538
     - +1.313
     - 0
     - +0.060
     - --
     - 0
     - SIGNOFF PASS, 31 checks, ``lock``, ``faults`` and ``record`` among them; 45.93 mW, 399.6 pJ, IR 0.059%
   * - S48
     - release run of ``mctf_eco120.toml`` on R8 in run C7
     - 78,538
     - +0.943
     - 0
     - +0.060
     - --
     - 0
     - SIGNOFF PASS, 30 checks; 47.96 mW at 8.33 ns, 399.5 pJ, IR 0.061%; no ECO round
   * - S49
     - release run of ``mctf_133.toml`` on R8 in run C7
     - 78,538
     - +0.113
     - 0
     - +0.060
     - --
     - 0
     - SIGNOFF PASS, 30 checks; 53.24 mW at 7.50 ns, 399.3 pJ, IR 0.068%, clock edge 110 ps (typical)
   * - B1
     - sign-off bench (``--only lock,design,bench``) on the mended RTL of bugs 1 and 2 with the new runs
     - --
     - --
     - --
     - --
     - --
     - --
     - bench 16 of 16 items pass, runs 369 s; ``narrow_gap`` is not among the runs
   * - N1
     - ``make narrow-gap`` on the RTL of release 2.3
     - --
     - --
     - --
     - --
     - --
     - --
     - fails: vesselness of records 2 and 4 wrong at line 0 (the listed miss, *Repairs of release 2.3*, section 3)
   * - R9a
     - layout of the new netlist with release 2.2's flow, to the finish stage
     - --
     - -0.024
     - -0.073
     - --
     - 0
     - 0
     - stops at the finish stage: five reads of ``u_bgest.u_sb1`` through a repair buffer; ``release23.rst``
   * - R9b
     - R9a with the SRAM outputs marked before global placement
     - --
     - --
     - --
     - --
     - 1
     - --
     - stops at global route, one track over at one gcell edge
   * - R9c
     - R9b, Metal2 held back 43%
     - --
     - --
     - --
     - --
     - 1
     - --
     - stops at global route
   * - R9d
     - R9b, Metal2 held back 40%
     - --
     - --
     - --
     - --
     - 1
     - --
     - stops at global route
   * - R9e
     - R9d, Metal3 held back 25%
     - --
     - --
     - --
     - --
     - 1
     - --
     - stops at global route
   * - R9f
     - R9b with every clock net above the leaves on Metal4-Metal5
     - --
     - +0.210
     - 0
     - +0.055
     - 0
     - 0
     - clock check at the slow corner fails: skew 0.729 ns, four SRAM leads under 0.25 ns
   * - R9g
     - R9f for the gated trees only
     - --
     - --
     - --
     - --
     - 1
     - --
     - stops at global route
   * - R9h
     - R9a with the SRAM output buffers taken out after global placement
     - --
     - +0.201
     - 0
     - +0.040
     - 0
     - 0
     - clock check fails: two SRAM leads of 0.225 ns; 2.633 ns, 0.682 ns
   * - R9i
     - R9h with a skew aim of 0.15 ns
     - --
     - +0.201
     - 0
     - +0.040
     - 0
     - 0
     - routed DEF the same as R9h's
   * - R9j
     - R9h with an SRAM lead of 0.27 ns
     - --
     - +0.152
     - 0
     - +0.069
     - 0
     - 0
     - clock check passes: 2.605 ns, 0.584 ns, leads 0.257 to 0.384 ns
   * - R9k
     - R9h with a lead of 0.28 ns
     - --
     - --
     - --
     - --
     - 1
     - --
     - stops at global route
   * - R9l
     - R9h with a lead of 0.30 ns, alone and with a skew aim of 0.15 ns
     - --
     - --
     - --
     - --
     - 1
     - --
     - both stop at global route
   * - R9m
     - R9h with a lead of 0.23 ns
     - --
     - +0.176
     - 0
     - +0.071
     - 0
     - 0
     - clock check passes: 2.708 ns, 0.616 ns
   * - Y2
     - sign-off timing of R9j at 7.50 ns (``--only ... slack,clocks,electrical,sdc,constrained,exceptions,record``)
     - --
     - +0.178
     - 0
     - -0.007
     - --
     - --
     - hold misses on ``pix_tdata[10]`` into ``u_pix_in.in_data[10]`` at the fast corner; ``record`` fails on excepted endpoints (6,966 against 6,932)
   * - R9n
     - R9j with 0.1 ns more hold margin for the 132 registers behind data inputs at global route (R9)
     - --
     - +0.152
     - 0
     - +0.067
     - 0
     - 0
     - clock check at the slow corner: 2.635 ns, 0.600 ns, leads 0.272 to 0.375 ns
   * - Y3
     - sign-off ``--only slack,clocks`` of R9n at 7.50 ns
     - --
     - +0.192
     - 0
     - +0.058
     - --
     - --
     - slack 39 of 39 items pass
   * - D1
     - ``make drc-full`` on R8 (release 2.2), the whole deck with its extra rules
     - 78,538
     - --
     - --
     - --
     - --
     - 0
     - PASS drc, 862 rules, 272 of them extra, 0 markers; 3,294 s, about 15 GB
   * - T8
     - ``make fill-timing`` on R9 at 7.50 ns, the clock cases at the slow corner's parasitics
     - --
     - +0.152
     - 0
     - +0.042
     - --
     - --
     - setup and hold over six parasitic cases; insertion and skew with grounded fill at most 2.797 ns and 0.633 ns, without fill 2.635 ns and 0.600 ns
   * - C8
     - ``make signoff -j3 SIGNOFF_JOBS=5 SIGNOFF_FLAGS="--release --record"`` from a clean checkout of d269895
     - --
     - --
     - --
     - --
     - 0
     - --
     - layout R9 built, routed DEF the same as the trials' build; own checks pass (clock at the slow corner 2.635 ns, 0.600 ns); sign-off refuses ``--record`` in a release run; 24 min, exit status 2
   * - S50
     - recording run of ``mctf.toml`` on C8's build (``--record --only size,placement,routing,slack,exceptions,constrained``)
     - --
     - +1.392
     - 0
     - +0.058
     - --
     - --
     - 12 figures written; cell area 1.8166e6 um2, wire 5.735e6 um, 6,966 excepted endpoints
   * - S51
     - recording run of ``mctf_eco120.toml`` on C8's build, as S50
     - --
     - +1.022
     - 0
     - +0.058
     - --
     - --
     - 12 figures written
   * - S52
     - recording run of ``mctf_133.toml`` on C8's build, as S50
     - --
     - +0.192
     - 0
     - +0.058
     - --
     - --
     - 12 figures written
   * - V6
     - ``make handoff`` on R9: views of the three grades, from the build whose routed DEF C8 and C9 reproduce
     - --
     - --
     - --
     - --
     - --
     - --
     - LEFs of the grades equal; the pin table that ``scripts/pin_places.py`` writes from the LEF equals ``constraints/mctf_pins.csv`` row for row (345 signal pins); mean ``clk_core`` arrival 2.293, 1.503 and 1.048 ns
   * - C9
     - ``make signoff -j3 SIGNOFF_JOBS=5`` from a clean checkout of 9706adf (release 2.3), empty build folder and HOME
     - 79,774
     - +0.192
     - 0
     - +0.058
     - 0
     - 0
     - layout R9 rebuilt byte for byte; own checks pass; S53 and S55 fail on mutants only; the 120 MHz run stopped by the kernel for want of memory after 13 checks; 126 min, exit status 2
   * - S53
     - release run of ``mctf.toml`` on R9 in run C9
     - 79,774
     - +1.392
     - 0
     - +0.058
     - --
     - 0
     - SIGNOFF FAIL, 30 checks passed, ``mutants`` failed: 25 of 30 caught (83.3%, 85% required); 46.47 mW, 404.3 pJ, IR 0.069%; ``lock``, ``faults`` and ``record`` pass
   * - S55
     - release run of ``mctf_133.toml`` on R9 in run C9
     - 79,774
     - +0.192
     - 0
     - +0.058
     - --
     - 0
     - SIGNOFF FAIL, 29 checks passed, ``mutants`` failed as in S53; 53.86 mW at 7.50 ns, 403.9 pJ, IR 0.080%, clock edge 118 ps (typical)
   * - D2a
     - ``make drc-full`` on R9 beside the recording runs, C9 and S54, four times
     - --
     - --
     - --
     - --
     - --
     - --
     - each stopped on purpose when free memory fell under 3 to 5 GB, to keep the release runs alive, after 31, 36, 56 and 10 min; no verdict. A KLayout process of the second outlived its stop and held 3.8 GB when the kernel stopped the 120 MHz release run of C9
   * - CI9a
     - ``.ci/run`` on a clean checkout of d03633e at low priority beside C9, S54 and D2
     - --
     - --
     - --
     - --
     - --
     - --
     - stopped by hand after the bench's workload run found no verdict within its 10 minutes under that load
   * - S54
     - release run of ``mctf_eco120.toml`` alone in C9's checkout on its build
     - 79,774
     - +1.022
     - 0
     - +0.058
     - --
     - 0
     - 27 checks pass (power, IR 0.072%, LVS and DRC among them); stopped unfinished in the mutant check, the draw of S53 and S55
   * - D2
     - ``make drc-full`` on R9's filled GDS (byte for byte C9's), the whole deck with its extra rules
     - 79,774
     - --
     - --
     - --
     - --
     - 0
     - PASS drc, 0 markers, 3,562 s
   * - CI9
     - ``.ci/run`` on a clean checkout of b74ad34, empty HOME, beside S54 and D2
     - --
     - --
     - --
     - --
     - --
     - --
     - exit status 0 in 1,768 s; mutants 25 of 30, shown open
   * - M2
     - ``frame_errors`` with the abort at the match end, on the sign-off bench build of C9 with mutant 27 selected and with none
     - --
     - --
     - --
     - --
     - --
     - --
     - mutant 27: BENCH FAIL (POS reads 0x001200c0 for 0x000e00b8); no mutant: BENCH PASS in 60 s
   * - I5
     - ``make ir-pitch`` on R9 with the instance power of S55 (7.50 ns)
     - --
     - --
     - --
     - --
     - --
     - --
     - worst of both rails 0.080% at 150 um, 0.083% at 300 um, 0.177% at 900 um; integration notes, section 3.2
   * - C10
     - ``make signoff -j3 SIGNOFF_JOBS=5`` from a clean checkout of eb223e1 (the new ``frame_errors`` case, no open item)
     - 79,774
     - --
     - --
     - --
     - --
     - --
     - built R9 and passed the own checks; the release runs were stopped by hand to give the machine to R10, the 115 and 120 MHz runs after about 20 minutes and the 133 MHz run after 26 checks had passed, in gatesim, whose two benches the stop killed
   * - R10a
     - layout of the netlist with the line buffer queue (branch ``r10``), R9's flow, to the finish stage and the clock check
     - --
     - +0.044
     - 0
     - +0.055
     - 0
     - --
     - clock check fails: skew 0.721 ns, SRAM leads 0.217 to 0.450 ns; ``release23.rst``, section 3
   * - R10b
     - R10a from the clock tree, SRAM lead 0.25 ns
     - --
     - -0.004
     - -0.004
     - +0.052
     - 0
     - --
     - stops at the finish stage on a path of ``u_ridge.u_horiz``
   * - R10c
     - R10a from the clock tree, SRAM lead 0.26 ns
     - --
     - -0.067
     - -0.067
     - +0.061
     - 0
     - --
     - stops at the finish stage on a read of ``u_bgest.u_cur1``
   * - R10d
     - R10a from the clock tree, SRAM lead 0.28 ns
     - --
     - -0.047
     - -0.072
     - +0.058
     - 0
     - --
     - stops at the finish stage on reads of ``u_bgest.u_cur1`` and ``u_devtrk.u_win1``
   * - R10e
     - R10a from the clock tree, SRAM lead 0.29 ns, then fill and the own checks of every grade
     - --
     - +0.067
     - 0
     - +0.066
     - 0
     - --
     - clock check passes (2.640 ns, 0.666 ns, leads 0.286 to 0.443 ns); scan shift, floorplan and density pass
   * - M3
     - ``signoff run signoff/mctf.toml --only lock,design,bench,coverage,mutants`` on the RTL of branch ``r10`` (before the tuned case)
     - --
     - --
     - --
     - --
     - --
     - --
     - FAIL mutants: 24 of 30 (80%), control 17 of 19; bench 16 of 16 items; ``mutants.rst``, section 6
   * - M4
     - ``frame_errors`` with the case tuned to 334 pixels, on the sign-off bench build of M3 with mutant 27 selected and with none
     - --
     - --
     - --
     - --
     - --
     - --
     - mutant 27: BENCH FAIL (POS 0x001200c0 for 0x000e00b8); no mutant: BENCH PASS
   * - N2
     - ``make narrow-gap`` on the RTL of branch ``r10``, with the chain of widths 1024, 768, 512 and 256
     - --
     - --
     - --
     - --
     - --
     - --
     - BENCH PASS, 9 frames in 1.70 M cycles; the same run on this release's RTL fails on records 2, 4, 7, 8 and 9
   * - REC10
     - recording runs of the three grades on R10e's build (``--record --only size,placement,routing,slack,exceptions,constrained,power``)
     - --
     - --
     - --
     - --
     - --
     - --
     - size, placement, slack, routing, exceptions and constrained passed at every grade; stopped in the power check when R10 was held back, nothing recorded
   * - C11
     - ``make own-checks-133 -j3`` from a clean checkout of branch ``r10``
     - --
     - --
     - --
     - --
     - --
     - --
     - stopped in the fill stage when R10 was held back
   * - M5
     - ``write_stalls`` on the sign-off bench build of M3 with mutant 13 (the saturated slack of the decimated stream) selected and with none
     - --
     - --
     - --
     - --
     - --
     - --
     - BENCH PASS both, logs equal record for record (9 frames in 1,449,851 cycles); the arm is never taken
   * - C12
     - ``make signoff -j3 SIGNOFF_JOBS=5`` from a clean checkout of 7ca3a7c, empty build folder and HOME
     - 79,774
     - --
     - --
     - --
     - --
     - 0
     - built R9 byte for byte (routed DEF and filled GDS equal to C9's) and passed the own checks; S56 and S57 pass; the 133 MHz run was stopped by the kernel for want of memory after 12 checks, beside a CI run, and ran again as S58
   * - S56
     - release run of ``mctf.toml`` in C12
     - 79,774
     - +1.392
     - 0
     - +0.058
     - --
     - 0
     - SIGNOFF PASS, 31 checks; 46.47 mW, 404.3 pJ, IR 0.069%; lines 99.4%, branches 98.7%; mutants 26 of 30 (86.7%), control 90%
   * - S57
     - release run of ``mctf_eco120.toml`` in C12
     - 79,774
     - +1.022
     - 0
     - +0.058
     - --
     - 0
     - SIGNOFF PASS, 30 checks; 48.52 mW, 404.2 pJ, IR 0.072%; mutants 26 of 30 (86.7%), control 90%
   * - S58
     - release run of ``mctf_133.toml`` alone in C12's checkout on its build, beside the end of S56 and S57
     - 79,774
     - +0.192
     - 0
     - +0.058
     - --
     - 0
     - SIGNOFF PASS, 30 checks; 53.86 mW, 403.9 pJ, IR 0.080%; mutants 26 of 30 (86.7%), control 90%
   * - CI10
     - ``.ci/run`` on a clean checkout of 7294f83, empty HOME, under ``nice`` beside C12
     - --
     - --
     - --
     - --
     - --
     - --
     - exit status 0 in 5,969 s; mutants 26 of 30; the machine was shared with the three release runs throughout
   * - CI11
     - ``.ci/run`` on a clean checkout of e14d2c1, empty HOME, alone on the machine
     - --
     - --
     - --
     - --
     - --
     - --
     - exit status 0 in 1,438 s; mutants 26 of 30
   * - M6
     - ``signoff run signoff/mctf.toml -j 12 --only lock,design,bench,mutants`` on commit f488a80's RTL (line buffer queue) with ``patience = 4``
     - --
     - --
     - --
     - --
     - --
     - --
     - FAIL mutants: 25 of 30 (83.3%), control 17 of 20 (85%), 1,716 s; every equivalence proof still under ``prlimit --cpu=20``; ``mutants.rst``, section 6
   * - M7
     - the mutants check's own proof command, by hand on its files of a repeat of M6, with CPU limits of 600 s and 900 s
     - --
     - --
     - --
     - --
     - --
     - --
     - mutant 4: ``Networks are equivalent`` after 23.6 s of CPU; mutants 0, 13 and 26 undecided at 900 s
   * - F1
     - ``make mutant-proofs``, and the same with ``--bad``
     - --
     - --
     - --
     - --
     - --
     - --
     - mutants 4, 13 and 26 PROVED (unbounded, 7 s in all); every ``--bad`` variant FAILED; mutant 0 not proved
   * - D3
     - ``make drc-full`` on R10's filled GDS (byte for byte C13's), the whole deck with its extra rules
     - 79,914
     - --
     - --
     - --
     - --
     - 0
     - PASS drc, 0 markers, 2,910 s
   * - REC11
     - recording runs of the three grades on R10's build (``--record --only size,placement,routing,slack,exceptions,constrained,power``, ``-j 4`` each)
     - 79,914
     - +0.045
     - 0
     - +0.065
     - --
     - --
     - every check passed; eight figures a grade recorded: setup +1.245, +0.875 and +0.045 ns, power 46.69, 48.75 and 54.11 mW at 8.70, 8.33 and 7.50 ns
   * - CI12
     - ``.ci/run`` on a clean checkout of 6e602a5, empty HOME, under ``nice`` beside REC11 and C13's build
     - --
     - --
     - --
     - --
     - --
     - --
     - exit status 0 in 1,965 s; mutants 25 of 30 open on the ``tool:`` item; ``narrow_gap`` passes
   * - C13
     - ``make -k signoff -j3 SIGNOFF_JOBS=5`` from a clean checkout of c8f5bd9 (layout R10), empty build folder and HOME
     - 79,914
     - --
     - --
     - --
     - --
     - --
     - built R10 byte for byte (routed DEF and filled GDS equal to R10e's) and passed the own checks (clock 2.640 ns, 0.666 ns); every release run failed electrical on 23 SRAM outputs over 64 fF (worst 94.3 fF); stopped after 14 checks a grade
   * - R11a
     - repair and finish stages on R10's routed database, a buffer at each SRAM output over 300 um (44, ``sg13g2_buf_4``)
     - --
     - -0.015
     - -0.015
     - +0.067
     - --
     - 0
     - stops at the finish stage on ``u_bgest.u_cur1.rdata[2]``
   * - R11b
     - as R11a, outputs over 400 um (27, ``sg13g2_buf_8``), then ``signoff run signoff/mctf_133.toml --only slack,electrical``
     - --
     - +0.045
     - 0
     - +0.065
     - --
     - 0
     - finish stage +0.067 ns; sign-off slack and electrical pass, worst SRAM output 63.2 fF; R11
   * - R11c
     - as R11a, outputs over 40 fF by the nominal extraction (53, ``sg13g2_buf_8``), then the same sign-off run
     - --
     - +0.007
     - 0
     - +0.065
     - --
     - 0
     - worst SRAM output 46.3 fF; an address net of ``u_bgest.u_sb0`` detoured to 178 fF
   * - C14
     - ``make -k signoff -j3 SIGNOFF_JOBS=5`` from a clean checkout of cef2cc7, empty build folder and HOME
     - 79,941
     - --
     - --
     - --
     - --
     - 0
     - built R11 (every stage to detailed routing byte for byte R10's; 27 SRAM output buffers in the repair stage) and passed the own checks (clock 2.640 ns, 0.665 ns, leads 0.286 to 0.443 ns)
   * - S59
     - release run of ``mctf.toml`` in C14
     - 79,941
     - +1.245
     - 0
     - +0.065
     - --
     - 0
     - SIGNOFF FAIL on the open mutant item alone, 30 checks passed, ``faults`` and ``record`` among them; 46.69 mW, 406.2 pJ, IR 0.063%; lines 98.4%, branches 97.4%; mutants 25 of 30 (83.3%), control 85%
   * - S60
     - release run of ``mctf_eco120.toml`` in C14
     - 79,941
     - +0.875
     - 0
     - +0.065
     - --
     - 0
     - SIGNOFF FAIL on the open mutant item alone, 29 checks passed; 48.75 mW, 406.1 pJ, IR 0.066%
   * - S61
     - release run of ``mctf_133.toml`` in C14
     - 79,941
     - +0.045
     - 0
     - +0.065
     - --
     - 0
     - SIGNOFF FAIL on the open mutant item alone, 29 checks passed; 54.12 mW, 405.9 pJ, IR 0.073%; worst SRAM output load 63.2 fF
   * - V7
     - ``make handoff`` on R11, on a copy of C14's build
     - --
     - --
     - --
     - --
     - --
     - --
     - LEFs of the grades equal; the pin table that ``scripts/pin_places.py`` writes from the LEF equals ``constraints/mctf_pins.csv`` row for row (345 signal pins); mean ``clk_core`` arrival 2.319, 1.517 and 1.053 ns, ``clk_reg`` 0.387, 0.250 and 0.175 ns
   * - D4
     - ``make drc-full`` on R11's filled GDS (a copy of C14's build), the whole deck with its extra rules
     - 79,941
     - --
     - --
     - --
     - --
     - 0
     - PASS drc, 0 markers, 3,541 s; the GDS is byte for byte C14's
   * - CI13
     - ``.ci/run`` on a clean checkout of 291ca8e, empty HOME, alone on the machine
     - --
     - --
     - --
     - --
     - --
     - --
     - exit status 0 in 1,926 s; mutants 25 of 30 open on the ``tool:`` item; ``narrow_gap`` passes; unit proofs of mutants 4, 13 and 26 PROVED
   * - M8
     - ``signoff run signoff/mctf.toml -j 12 --only lock,design,bench,mutants`` on a clean checkout of a060a30 (R11's RTL and bench), sign-off 1.6d with ``patience = 4``
     - --
     - --
     - --
     - --
     - --
     - --
     - OPEN mutants (the ``tool:`` item): 25 of 30 (83.3%), control 17 of 20 (85%), 1,837 s; the same survivors as M6 and C14; every equivalence proof still under ``prlimit --cpu=20``
   * - T9
     - ``make fill-timing`` on R11 at 7.50 ns (a copy of C14's build), the clock cases at the slow corner's parasitics
     - --
     - +0.017
     - 0
     - +0.054
     - --
     - --
     - setup and hold over six parasitic cases; insertion and skew without fill 2.640 ns and 0.665 ns, with floating fill 2.757 ns and 0.649 ns, with grounded fill 2.778 ns and 0.651 ns
   * - I6
     - ``make ir-pitch`` on R11 with the instance power of S61 (7.50 ns)
     - --
     - --
     - --
     - --
     - --
     - --
     - worst of both rails 0.073% at 150 um, 0.076% at 300 um, 0.187% at 900 um; integration notes, section 3.2
   * - CI14
     - ``.ci/run`` on a clean checkout of 07f0d8a (``make ci`` without the mutant draw), empty HOME
     - --
     - --
     - --
     - --
     - --
     - --
     - exit status 0 in 327 s; bench 16 of 16, coverage passed; ``narrow_gap`` passes; unit proofs of mutants 4, 13 and 26 PROVED
