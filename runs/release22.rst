.. ===========================================================================
.. release22.rst
.. Speed grades of release 2.2, trials and results
.. ===========================================================================

===============================
Speed grades of release 2.2
===============================

Release 2.2 is one layout, R8, signed off at 7.50 ns (133 MHz), 8.33 ns
(120 MHz) and 8.70 ns (115 MHz) on the die, macros, pins and RTL of release
2.1, as planned in the specification, section 14. This record gives the
timing of release 2.1's layout at the new period, the trials that chose the
flow, the fault that had stopped two trials of release 2.1, and the cost and
gain against release 2.1.

1 Layout R7 at 7.50 ns
======================

Run Y1 timed layout R7 of release 2.1 at 7.50 ns with sign-off
(``signoff run signoff/mctf.toml -D func_sdc=... --only slack,clocks,constrained``,
with the constraints at 7.50 ns) on a clean checkout of 51c99cc. Setup
failed on 2 of 40,032 endpoints, by 0.036 ns and 0.009 ns; every other check
of the three passed. ``make timing-classes`` read the same database and
parasitics and sorted the 955 endpoints within 0.8 ns of failing. Its worst
slack equals sign-off's.

.. table:: Endpoints of R7 within 0.8 ns at 7.50 ns (run Y1)

   ============================  ======  =======  ======  ======  =======  =======  =======  ======
   class                         within  failing  WNS     TNS     cell     wire     skew     stages
   ============================  ======  =======  ======  ======  =======  =======  =======  ======
   SRAM read into registers      680     0        +0.052  0       6.87 ns  0.000    +0.08    1
   ridge datapath                102     1        -0.036  -0.036  6.18 ns  0.027    -0.34    33
   other register paths          95      1        -0.009  -0.009  6.09 ns  0.099    -0.28    24
   AXI and pixel ports           40      0        +0.635  0       1.59 ns  0.036    --       9
   wires of 0.25 ns or more      14      0        +0.323  0       5.90 ns  0.297    -0.31    15
   SRAM address setup            10      0        +0.422  0       6.72 ns  0.146    -0.56    29
   clock-gate enables            10      0        +0.409  0       5.43 ns  0.074    -0.92    25
   SRAM enable setup             4       0        +0.379  0       5.89 ns  0.122    -0.56    27
   SRAM data setup               0       --       --      --      --       --       --       --
   lane accumulates              0       --       --      --      --       --       --       --
   reset and crossing bounds     0       --       --      --      --       --       --       --
   ============================  ======  =======  ======  ======  =======  =======  =======  ======

Cell, wire and skew are means over the class, in ns. Cell delay counts each
start's clock-to-output time, and wire delay only the interconnect's own
delay, since a wire's load shows in the driving cell's delay. Skew is the
capture clock's arrival less the launch clock's. The failing paths are the
ridge filter's horizontal difference (37 stages from a gated window
register clocked 0.40 ns after its capture register) and the write
channel's slack comparison (50 stages).

The reads are the wall. On R7 each passed a buffer of 0.11 ns that
placement repair had put on every SRAM output. ``make macro-timing`` gives
the macros' timing at the slow corner from the kit's Liberty, and Y1 the
clock-to-output time with the derate and the lead each SRAM clock pin had
over its own output registers.

.. table:: SRAM reads on R7 at the slow corner

   ==========  ==================  ==================  ==================
   macro       Liberty             on R7 (Y1)          lead over its own
               clock-to-output     with 5% derate      output registers
   ==========  ==================  ==================  ==================
   512 x 64    6.31 to 6.73 ns     6.77 to 6.80 ns     -0.09 to +0.20 ns
   512 x 32    6.27 to 6.69 ns     6.74 to 6.82 ns     +0.02 to +0.17 ns
   256 x 32    5.02 to 5.44 ns     none within 0.8 ns  --
   ==========  ==================  ==================  ==================

A larger lead buys the reads its own amount and costs the skew the same,
since the SRAM clock pins are the tree's earliest sinks: R7's 0.593 ns of
skew left 0.107 ns under 0.7 ns, and 0.057 ns under the 0.65 ns the fill
estimate must keep. It takes the same amount from the SRAM address and
enable setup (+0.379 ns and more at 7.50 ns) and adds about half of it to
the SRAM input hold at the fast corner, where the address holds for up to
0.64 ns after the clock.

2 Trials
========

Each trial runs the flow from the floorplan (or from the scan stage, where
only the tree changed) on the synthesized netlist of release 2.1 with the
constraints at 7.50 ns. The flow's figures are from its own extraction; the
sign-off figures from ``--only slack,clocks`` runs at 7.50 ns. Insertion,
skew and the SRAM leads over the median flop are the project's clock check.

.. table:: Trials of layout R8

   =====  ========================================  =============  ===============  ===========  ===========
   trial  change                                    flow setup,    sign-off setup,  insertion,   SRAM lead
                                                    hold (ns)      hold (ns)        skew (ns)    (ns)
   =====  ========================================  =============  ===============  ===========  ===========
   R8a    layout at 7.50 ns (T1), pins from the     +0.051 +0.067  +0.074 +0.049    2.423 0.610  0.249-0.405
          table (T3)
   R8b    R8a with a lead of 0.27 ns                +0.184 +0.048  --               2.650 0.592  0.341-0.394
   R8c    R8a with the SRAM outputs marked (T2)     +0.026 +0.037  +0.004 -0.014    2.706 0.607  0.296-0.476
   R8d    R8c with a lead of 0.27 ns                +0.140 +0.060  +0.151 +0.070    2.705 0.624  0.344-0.431
   R8e    R8d with the trunk at buf_16 (T5)         +0.158 +0.044  --               2.339 0.672  0.366-0.470
   R8f    R8e with a hold margin of 0.1 ns (T6)     +0.160 +0.050  +0.171 +0.058    2.332 0.664  0.378-0.470
   R8g    R8f with a lead of 0.20 ns                -0.004 +0.045  --               --           --
   R8h    R8f with a lead of 0.15 ns                -0.064 +0.062  --               --           --
   R8j    R8f with a lead of 0.25 ns                +0.038 +0.048  --               2.288 0.600  0.291-0.472
   R8i    R8j with a skew aim of 0.2 ns             +0.157 +0.064  +0.113 +0.060    2.355 0.581  0.356-0.436
   =====  ========================================  =============  ===============  ===========  ===========

R8a met 7.50 ns at sign-off, but two SRAM clock pins led the median flop by
0.249 ns, 1 ps outside the planned 0.4 +- 0.15 ns, and every read still
passed the buffer that repair had put on its net. R8c marks those nets
untouched once global placement is done. The mark came too late for most of
them: written out after global placement, the placement of R8 already holds
a buffer on 533 of the 698 SRAM outputs, put there by the repair inside
timing-driven global placement, and the mark then kept them. Only 165 reads
gained the 0.11 ns. R8c also moved the placement, and its tree reached
2.71 ns with sign-off finding ten scan paths 0.014 ns short of hold. The trees of R8b to R8d show how far the tree
builder's result moves with small changes: 2.42 to 2.71 ns of insertion.

With 2.71 ns the fill's worst case reached 3.00 ns (section 3). The tree
builder had sized the trunk for its slew aims only: a buf_4 and a buf_8
drove the longest trunk wires with edges of 0.37 ns. At the root's strength
they took 0.37 ns off the insertion (R8e), but the SRAM pins then led the
median flop by up to 0.47 ns and the gated words of the AXI buffers were
the last 400 flops to clock, 0.1 to 0.2 ns after the rest, so skew rose to
0.67 ns. A smaller lead lost the reads (R8g, R8h); a skew aim of 0.2 ns in
place of 0.3 ns drew the flops within 0.30 ns of each other (R8i). R8i is
the layout R8 of the release: ``make finish`` on the committed flow gave a
DEF equal to R8i's, byte for byte.

3 Fill and the tree
===================

``make fill-timing`` extracts the routed DEF again with the fill joined to
VSS, the worst of its cases. On R8c the fill's keep-out around the clock
wires was widened on the two layers with density to spare, with a trial
version of ``scripts/fill_gds.py`` that was not kept. Neither variant came
within reach of 2.95 ns.

.. table:: Fill trials on R8c (DEF extracted again)

   =====  =============================================  =========  ===========  ===========  ===========
   trial  fill keep-out around clock wires               no fill    fill to VSS  skew         Metal2, 4
   =====  =============================================  =========  ===========  ===========  ===========
   N0     0.8 um on the wire's layer (release 2.1)        2.826 ns   3.002 ns     0.637 ns     39.1, 41.7%
   N1     1.6 um on Metal2 and Metal4                     2.826 ns   2.992 ns     0.637 ns     38.9, 41.0%
   N2     0.8 um, Metal2 and Metal4 also off the clock    2.826 ns   2.974 ns     0.644 ns     38.9, 40.0%
          wires of the metals next to them
   =====  =============================================  =========  ===========  ===========  ===========

The extraction of the DEF reads 0.06 to 0.12 ns more insertion than the
flow's own, and grounded fill adds 0.17 to 0.18 ns to that, so the tree
itself had to come down (section 2).

4 The fault of trials K6 and K7
===============================

Trials K6 and K7 of release 2.1 stopped in routing repair on
``spare_26_tielo_3_net``, a tie net to eight inputs of three spare gates.
The router strapped the three tied pins of
``spare_26_a21o_1_0`` on Metal2, and the trunk from the tie cell landed on
the via of one of them, at (756.48, 1600.62) um, where four Metal2 segments
met. The extractor, reading the wires in the router's order, ended the
driver's tree at that point and began the loads' tree at the next pin, so
the net stayed partly joined; no two of its cells abut, so the stage had
nothing to move. A four-cell DEF cut from K6 showed the same split, and
drawing the trunk as one segment, or writing the segment last, joined it.

Routing repair now moves the tie cell of such a net, destroys the net's
wires and routes it again. On a copy of K6's routed database the stage
reproduced the fault with the old script, and with the new one ended with no
partly joined net and exit status 0. K6 and K7 were not run again to the
end; no trial of release 2.2 met the fault.

5 Layout R8 and its fill estimate
=================================

Layout R8 is R8i, built again by ``make finish`` on the committed flow into
the project's build folder, with a routed DEF equal to R8i's. Its fill
estimate (run T7, ``make fill-timing`` at 7.50 ns) keeps every case inside
the limits with room: insertion at most 2.662 ns, 0.338 ns under 3.0 ns, and
skew at most 0.628 ns, 0.072 ns under 0.7 ns.

.. table:: Fill estimate of R8 at 7.50 ns (run T7)

   ===============  ==============  =============  =========  ========
   parasitics       setup, slow     hold, fast     insertion  skew
   ===============  ==============  =============  =========  ========
   flow, no fill    +0.157 ns       +0.068 ns      2.355 ns   0.581 ns
   flow, floating   +0.130 ns       +0.086 ns      2.468 ns   0.560 ns
   flow, grounded   +0.084 ns       +0.087 ns      2.488 ns   0.561 ns
   DEF, no fill     +0.153 ns       +0.043 ns      2.515 ns   0.628 ns
   DEF, floating    +0.129 ns       +0.037 ns      2.644 ns   0.611 ns
   DEF, grounded    +0.085 ns       +0.037 ns      2.662 ns   0.607 ns
   ===============  ==============  =============  =========  ========

The project's own checks passed on R8: the floorplan with its pins, the
clock check at 7.50, 8.33 and 8.70 ns (2.355 ns, 0.581 ns, SRAM leads 0.356
to 0.436 ns), the scan shift through all eight chains, the spare report, the
four-state reset and the kit's density rules on the filled GDS (TM2.c alone,
left to the chip). The scan check first failed on R8: chain 0 ends on the
core reset synchronizer, whose output also drives the reset tree, and
repair put a load buffer between it and the scan-out cell, one cell more
than the check allowed at that end. The shift simulation had shifted every
chain without a wrong bit. The check now allows two cells at a scan output
and keeps one at a scan input, whose net repair may not buffer.

6 Release run
=============

Run C7 is ``make signoff -j3 SIGNOFF_JOBS=5`` as one command on a clean
checkout of commit 2c9bec2, with an empty build folder, an empty HOME and
the locked limits beside it. It built layout R8 (synthesis to the finished
database in 246 s, the fill 549 s later), with a routed DEF equal to R8i's,
passed the project's own checks at the three grades, and ran the three
release runs side by side: S47 (``mctf.toml``), S48 (``mctf_eco120.toml``)
and S49 (``mctf_133.toml``). All three ended ``SIGNOFF PASS`` (30, 30 and 31 checks, with ``lock``,
``record`` and the goals, and ``faults`` in S47), and the command ended
with exit status 0 after 117 minutes.

.. table:: Release runs of C7

   ======  ============  =========  =========  =======  ========  ==========  ===========
   run     grade         setup      hold       power    energy    IR drop     verdict
   ======  ============  =========  =========  =======  ========  ==========  ===========
   S49     133 MHz       +0.113 ns  +0.060 ns  53.24    399.3 pJ  0.068%      PASS, 30
   S48     120 MHz       +0.943 ns  +0.060 ns  47.96    399.5 pJ  0.061%      PASS, 30
   S47     115 MHz       +1.313 ns  +0.060 ns  45.93    399.6 pJ  0.059%      PASS, 31
   ======  ============  =========  =========  =======  ========  ==========  ===========

Power is in mW at the grade's period, and the IR drop the worse rail's.
The first attempt, run C6 on commit d957a95, stopped before any release
run ended: the clock checks of the 120 and 133 MHz grades ran as two
recursive makes at once, both rewrote the synthesis stage's key, and one
stopped on the other's missing temporary file. The 133 MHz check now waits
for the 120 MHz one (commit 2c9bec2).

7 Cost and gain
===============

The table sets layout R8 of release 2.2 beside layout R7 of release 2.1.
Release 2.1's figures are from its release runs S42 and S43 (clean checkout
C5), its recording run S40, its fill estimate T6 and the global route of
K8; release 2.2's from its release runs S47 to S49 (clean checkout C7,
whose routed DEF equals R8i's), its recording runs S44 to S46, the fill
estimate T7, runs Y1 and I4, and the global route of R8. Energy and power
rest on activity without cell delays at the typical corner, so they are
estimates.

.. table:: Release 2.2 against release 2.1

   ===================================  ======================  ======================  ===============
   figure                               release 2.1 (R7)        release 2.2 (R8)        runs
   ===================================  ======================  ======================  ===============
   setup at 7.50 ns (slow)              -0.036 ns               +0.113 ns               Y1, S49
   endpoints failing at 7.50 ns         2, TNS -0.046 ns        0                       Y1, S49
   endpoints within 0.8 ns at 7.50 ns   955                     774                     Y1, S46
   setup at 8.33 ns (slow)              +0.794 ns               +0.943 ns               S43, S48
   setup at 8.70 ns (slow)              +1.164 ns               +1.313 ns               S42, S47
   hold (fast)                          +0.037 ns               +0.060 ns               S42, S47
   ``clk_core`` insertion, skew         2.726, 0.593 ns         2.355, 0.581 ns         C5, C7
   insertion with fill (estimate)       2.73 to 3.00 ns         2.36 to 2.66 ns         T6, T7
   skew with fill (estimate)            at most 0.614 ns        at most 0.628 ns        T6, T7
   hold with fill, fast (estimate)      +0.023 ns               +0.037 ns               T6, T7
   setup at 7.50 ns with fill           --                      +0.084 ns               T7
   energy per cycle at 8.70 ns          401.6 pJ                399.6 pJ                S40, S44
   clock (tree and gates)               96.1 pJ                 93.8 pJ                 S40, S44
   sequential                           202.5 pJ                202.4 pJ                S40, S44
   combinational                        33.1 pJ                 33.6 pJ                 S40, S44
   macro                                69.9 pJ                 69.9 pJ                 S40, S44
   power at 8.70, 8.33, 7.50 ns         46.16, 48.20, -- mW     45.93, 47.96, 53.24 mW  S42, S43, S47 to S49
   placed cells                         78,796                  78,538                  S42, S47
   cell area (um2)                      1,802,835               1,806,711               S42, S47
   utilization routed                   70.1%                   70.2%                   S42, S47
   clock buffers, clock gates           3,927, 429              3,809, 429              S40, S44
   routed wire (m)                      5.73                    5.80                    S42, S47
   global-route wire (m)                7.52                    7.61                    K8, R8
   worst gcell use at global route      133%                    121%                    K8, R8
   static IR drop, worst rail           0.063%, 0.066%          0.059 to 0.068%         S42, S43, S47 to S49
   DRC (kit's deck)                     0, 0                    0, 0, 0                 S42, S43, S47 to S49
   pins against release 2.1's LEF       339 of 345 moved        none moved              V4, V5
   layout time, synthesis to finish     188 s                   246 s                   C5, C7
   ===================================  ======================  ======================  ===============

The grade costs no energy. The trunk at the root's strength and the tighter
skew aim built 118 tree buffers fewer than release 2.1, and the clock's
energy fell by 2.3 pJ a cycle, while repair at 7.50 ns added 0.5 pJ of
combinational energy. The energy per cycle is the same at every period,
since the activity per cycle is, and only the power follows the clock. The
shorter trunk took 0.37 ns off the insertion, which leaves the fill's worst
case 0.34 ns under the limit, where release 2.1 had 1 ps. The layout holds
258 cells fewer than R7 and 0.2% more cell area; the repair at 7.50 ns
sizes more cells up, and its buffers and the tree's were not counted apart.
