.. ===========================================================================
.. signoff.rst
.. Sign-off runs of both revisions
.. ===========================================================================

=================================
Sign-off runs of both revisions
=================================

Sections 1 to 4 are release 1.0, section 5 release 1.1. In release 1.0
both revisions share the routed layout of run R4: the RTL with packed
register arrays and the late search band, on the fixed outline of the
freeze, with the clock tree of section 5 of the clock tree trials.
``signoff/mctf.toml`` signs off the 115 MHz revision at 8.70 ns and
``signoff/mctf_eco120.toml`` the 120 MHz revision at 8.33 ns, on the ECO
copy of the same database (``runs/eco120.rst``). Both read the filled GDS
with every rule of the kit's deck but the density rules, which
``make density`` runs on the same GDS (run D3), and time the ``func`` and
``shift`` modes at the slow (1.08 V, 125 C), typical and fast (1.32 V,
-40 C) corners with parasitics extracted from the routed wires. The figures
below are copied from the runs' reports (``build/signoff/*/report.json``),
and ``runs/signoff.csv`` holds the recorded figures of runs S13 and S14.

1 Runs
======

Runs S1 to S3 were on layout R2 and the RTL of commit e72692e; S1, whole,
passed 30 checks and failed ``rtl`` on the check's reading of unpacked
register arrays (``runs/rtl_check.rst``). Runs S4 to S11 were on layout R3.
Its release runs S10 and S11 failed ``drc`` on TM2.c, the global TopMetal2
density that the chip's fill meets, which led to the density setting above,
and S11 also failed ``record`` on two figures that no recording run had
given. Layout R3 was then replaced by R4 for its clock insertion of
2.795 ns, and its runs were not repeated.

The runs of layout R4 are listed below, all with signoff 1.6d.

.. table:: Sign-off runs of layout R4

   ====  ===========================================  ==========================
   run   what ran                                     verdict
   ====  ===========================================  ==========================
   S12   ``mctf.toml`` at 8.33 ns, timing checks       5 checks pass
         (``make signoff-faster``)
   S13   ``mctf.toml --record``, whole, with the       FAIL: ``faults``; 29
         deck's extra rules (``make signoff-115``)     checks pass
   S14   ``mctf_eco120.toml --record``, the checks     10 checks pass, figures
         that give the recorded figures                recorded
   S15   ``mctf.toml --only faults``, the copy with    FAIL: ``faults``, 4 of 5
         the three netlists of the proof's hints
   S16   ``mctf.toml --only faults``, the copy with    5 of 5 pass in 93 s
         every synthesis stage file
   S17   ``mctf.toml --release`` (``make signoff``)    SIGNOFF PASS, 30 checks
   S18   ``mctf_eco120.toml --release``                SIGNOFF PASS, 30 checks
         (``make signoff``)
   S19   ``mctf.toml``, whole, with the deck's extra   SIGNOFF PASS, 31 checks
         rules, after the fix of section 2
   ====  ===========================================  ==========================

Run S13 took 92 minutes with the extra rules, while run S14, the views
(V1) and the fill estimate (T1) shared the machine. Its ``drc`` ran 862
rules of the kit's deck on the filled GDS and found nothing.

2 The faults miss
=================

Run S13 failed ``faults`` on one item. A fault is planted in a copy of the
project, and the command must pass on the copy without it first.

.. code-block:: text

   ERROR faults       4 of 5 items passed, 598 s
           error placed_gate_changed: the command fails without the fault: make[1]: *** [Makefile:456: equiv] Error 2
           note: the project is over 3 GB, so its copies lack 100 built files of over 1 MB; a fault's needs = [paths] adds some

``make equiv`` takes 21 s in the project, but in the copy its proof of the
RTL against the synthesized netlist ran for ten minutes and gave no answer.
The copy lacked the synthesis stage files that guide the proof, since each
is over 1 MB and the fault listed only the netlists it plants and reads.
Listing the three netlists that the proof's hints name was not enough
(S15), since the stage list itself is over 1 MB; with the whole stage
folder in the fault's ``needs`` the check passed (S16). No check or test
was changed, and the release runs below read the corrected configuration.

Run S19 repeated S13 whole, without ``--record``, on commit 0f3e414 (a
later commit of records and documents only) in the project's own
checkout, with the deck's extra rules. It took 72 minutes and ended as
below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4236 s
   PASS  faults       5 of 5 items passed, 82 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mctf: 31 passed; not applicable: frozen, rebuilt, levels

3 Release runs
==============

Runs S17 and S18 are ``make signoff`` on a checkout of commit 9499a6b with
a clean work tree (``signoff run --release`` on each configuration, side by
side, after the project's own checks of both revisions). Its build folder
held the layouts that make had built from scratch in the same checkout at
commit e2004c9, and the two commits between change no input of the flow,
so make rebuilt nothing and only ran the checks and sign-off. The target
took 83 minutes, while the continuous-integration run and, for its last
20 minutes, run S19 shared the machine. A release run of a block of over
10,000 cells leaves out the deck's extra rules, which S13 ran. Both runs
ended ``SIGNOFF PASS``.

.. table:: Checks of runs S17 and S18

   ============  ====================================  ====================================
   check         S17, 115 MHz                          S18, 120 MHz
   ============  ====================================  ====================================
   lock          n/a                                   n/a
   design        pass (14 of 14 items passed)          pass (14 of 14 items passed)
   size          pass (2 of 2 items passed)            pass (2 of 2 items passed)
   structure     pass (7 of 7 items passed)            pass (7 of 7 items passed)
   equiv         pass (6 of 6 items passed)            pass (6 of 6 items passed)
   rtl           pass (7 of 7 items passed)            pass (7 of 7 items passed)
   crossings     pass (6 of 6 items passed)            pass (6 of 6 items passed)
   frozen        n/a                                   pass (4 of 4 items passed)
   bench         pass (15 of 15 items passed)          pass (15 of 15 items passed)
   coverage      pass (3 of 3 items passed)            pass (3 of 3 items passed)
   mutants       pass (2 of 2 items passed)            pass (2 of 2 items passed)
   gatesim       pass (22 of 22 items passed)          pass (22 of 22 items passed)
   placement     pass (3 of 3 items passed)            pass (3 of 3 items passed)
   macros        pass (15 of 15 items passed)          pass (15 of 15 items passed)
   grid          pass (7 of 7 items passed)            pass (7 of 7 items passed)
   routing       pass (6 of 6 items passed)            pass (6 of 6 items passed)
   antenna       pass (1 of 1 items passed)            pass (1 of 1 items passed)
   power         pass (4 of 4 items passed)            pass (4 of 4 items passed)
   ir            pass (2 of 2 items passed)            pass (2 of 2 items passed)
   drc           pass (3 of 3 items passed)            pass (3 of 3 items passed)
   lvs           pass (12 of 12 items passed)          pass (12 of 12 items passed)
   corners       pass (12 of 12 items passed)          pass (12 of 12 items passed)
   parasitics    pass (3 of 3 items passed)            pass (3 of 3 items passed)
   slack         pass (39 of 39 items passed)          pass (39 of 39 items passed)
   clocks        pass (16 of 16 items passed)          pass (16 of 16 items passed)
   electrical    pass (19 of 19 items passed)          pass (19 of 19 items passed)
   sdc           pass (21 of 21 items passed)          pass (21 of 21 items passed)
   constrained   pass (19 of 19 items passed)          pass (19 of 19 items passed)
   exceptions    pass (3 of 3 items passed)            pass (3 of 3 items passed)
   rebuilt       n/a                                   n/a
   levels        n/a                                   n/a
   goals         pass (2 of 2 items passed)            pass (4 of 4 items passed)
   faults        pass (5 of 5 items passed)            n/a
   record        pass (17 of 17 items passed)          pass (18 of 18 items passed)
   ============  ====================================  ====================================

``lock`` had nothing to compare, since the clean checkout has no locked
copy beside it; CI and the project's own checkout compare it (S13: 2 of 2
items passed).

.. code-block:: text

   PASS  faults       5 of 5 items passed, 127 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mctf: 30 passed; not applicable: lock, frozen, rebuilt, levels

   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mctf_eco120: 30 passed; not applicable: lock, rebuilt, levels, faults

4 Timing, power and drop
========================

The worst slacks below are those of the release runs S17 and S18, which
equal those of the recording runs S13 and S14.

.. table:: Worst slack of the functional mode (ns)

   ========  ===============  ===================  ===================
   revision  corner           setup                hold
   ========  ===============  ===================  ===================
   115 MHz   slow_1p08V_125C  +1.435               +0.251
   115 MHz   typ_1p20V_25C    +2.915               +0.130
   115 MHz   fast_1p32V_m40C  +3.378               +0.056
   120 MHz   slow_1p08V_125C  +1.066               +0.251
   120 MHz   typ_1p20V_25C    +2.545               +0.130
   120 MHz   fast_1p32V_m40C  +3.008               +0.056
   ========  ===============  ===================  ===================

The shift mode has +3.647 ns of setup and +0.056 ns of hold in both. On
the workload the 115 MHz revision takes 64.4 mW (18.1 mW of it in the clock
tree) and the 120 MHz revision 67.2 mW, and the static drop is 0.075% and
0.079% against 3%. The mean ``clk_core`` arrival at the registers is
2.144 ns at the slow corner, and the clock slew at the registers at most
63 ps against 150 ps.

5 Release 1.1
=============

5.1 Base
--------

The base of release 1.1 (layout R5, ``runs/spares.rst``) was signed off with
release 1.0's configurations in a checkout of its own commit.

Runs S20 and S21 (commit 755ff5b) were stopped once ``parasitics`` had
failed on one net of ``axi_master``: sign-off's extraction joined only one
of its five loads, three abutting inverters that the router had reached by
Metal1 stubs from vias on the cell edges, although the router and the
flow's own extraction found the net whole. The ECO round of the 120 MHz
revision had stopped on the same net, and the views would have too. The
repair stage (``make repair``) now finds such nets with the same extractor
and moves the abutting loads apart; on the base it moved two inverters by
six sites each, with slack unchanged.

Runs S22 and S23 (commit 765f258, ``make signoff``) then passed every check
but ``record``, as the table below shows.

.. table:: Checks of runs S22 and S23

   ============  ====================================  ====================================
   check         S22, 115 MHz                          S23, 120 MHz
   ============  ====================================  ====================================
   lock          n/a                                   n/a
   design        pass (14 of 14 items passed)          pass (14 of 14 items passed)
   bench         pass (15 of 15 items passed)          pass (15 of 15 items passed)
   coverage      pass (3 of 3 items passed)            pass (3 of 3 items passed)
   mutants       pass (2 of 2 items passed)            pass (2 of 2 items passed)
   gatesim       pass (22 of 22 items passed)          pass (22 of 22 items passed)
   size          pass (2 of 2 items passed)            pass (2 of 2 items passed)
   equiv         pass (6 of 6 items passed)            pass (6 of 6 items passed)
   rtl           pass (7 of 7 items passed)            pass (7 of 7 items passed)
   structure     pass (7 of 7 items passed)            pass (7 of 7 items passed)
   crossings     pass (6 of 6 items passed)            pass (6 of 6 items passed)
   frozen        n/a                                   n/a
   placement     pass (3 of 3 items passed)            pass (3 of 3 items passed)
   macros        pass (15 of 15 items passed)          pass (15 of 15 items passed)
   grid          pass (7 of 7 items passed)            pass (7 of 7 items passed)
   routing       pass (6 of 6 items passed)            pass (6 of 6 items passed)
   antenna       pass (1 of 1 items passed)            pass (1 of 1 items passed)
   power         pass (4 of 4 items passed)            pass (4 of 4 items passed)
   ir            pass (2 of 2 items passed)            pass (2 of 2 items passed)
   drc           pass (3 of 3 items passed)            pass (3 of 3 items passed)
   lvs           pass (12 of 12 items passed)          pass (12 of 12 items passed)
   corners       pass (12 of 12 items passed)          pass (12 of 12 items passed)
   parasitics    pass (3 of 3 items passed)            pass (3 of 3 items passed)
   slack         pass (39 of 39 items passed)          pass (39 of 39 items passed)
   clocks        pass (16 of 16 items passed)          pass (16 of 16 items passed)
   electrical    pass (19 of 19 items passed)          pass (19 of 19 items passed)
   sdc           pass (21 of 21 items passed)          pass (21 of 21 items passed)
   constrained   pass (19 of 19 items passed)          pass (19 of 19 items passed)
   exceptions    pass (3 of 3 items passed)            pass (3 of 3 items passed)
   rebuilt       n/a                                   n/a
   levels        n/a                                   n/a
   goals         pass (2 of 2 items passed)            pass (3 of 3 items passed)
   faults        pass (5 of 5 items passed)            n/a
   record        fail (16 of 17 items passed)          fail (15 of 17 items passed)
   ============  ====================================  ====================================


``record`` compared the base with release 1.0's recorded figures in
``runs/signoff.csv``. The power of the workload is 66.02 mW against 64.35 mW
(2.6%, with 2% allowed) at 8.70 ns, and 68.95 against 67.20 mW at 8.33 ns,
where ``eco_changed_pct`` was also recorded and is no longer measured,
since the base's 120 MHz revision has no ECO round. The base was not
recorded and run again at first, and S22 and S23 are not a sign-off of
the base. Every other check passed on it, DRC and LVS with the spare cells
included.

The base was then given a record of its own. Runs S30 and S31, in a
checkout of 765f258, ran ``--record --only
bench,size,placement,routing,slack,exceptions,constrained,power,goals`` for
each revision after the 120 MHz configuration's stale ``eco_changed_pct``
row had been taken out, since the base measures no such figure; sign-off
wrote the figures, which are committed as ``runs/base/signoff.csv``.

Run C3 is ``make signoff-base -j2`` in the checkout of run C2 (commit
7045ac4). It cloned 765f258 into ``../mctf-base-765f258``, beside the locked
limits, put ``runs/base/signoff.csv`` in place of that commit's record, and
ran that commit's ``make signoff`` with an empty HOME and build folder. The
base's release runs S34 and S35 both ended ``SIGNOFF PASS``, ``lock``,
``faults`` and ``record`` included, in 86 minutes. make itself then ended
with an error: 765f258's release recipes pipe each log into
``build/signoff`` without creating the folder, and the 120 MHz run, which
started first, had no log for the verdict step to read, although sign-off
had printed its verdict. The target now makes the folder first (commit
ee021f4); C3 was not run again. The comparison that the target makes last
was run by hand: the base's routed DEF and filled GDS are byte for byte
those from which the ECO of C2 starts.

.. table:: Checks of runs S34 and S35 (run C3, the base)

   ============  ====================================  ====================================
   check         S34, 115 MHz                          S35, 120 MHz
   ============  ====================================  ====================================
   lock          pass (2 of 2 items passed)            pass (1 of 1 items passed)
   design        pass (14 of 14 items passed)          pass (14 of 14 items passed)
   bench         pass (15 of 15 items passed)          pass (15 of 15 items passed)
   coverage      pass (3 of 3 items passed)            pass (3 of 3 items passed)
   mutants       pass (2 of 2 items passed)            pass (2 of 2 items passed)
   gatesim       pass (22 of 22 items passed)          pass (22 of 22 items passed)
   size          pass (2 of 2 items passed)            pass (2 of 2 items passed)
   equiv         pass (6 of 6 items passed)            pass (6 of 6 items passed)
   rtl           pass (7 of 7 items passed)            pass (7 of 7 items passed)
   structure     pass (7 of 7 items passed)            pass (7 of 7 items passed)
   crossings     pass (6 of 6 items passed)            pass (6 of 6 items passed)
   frozen        n/a                                   n/a
   placement     pass (3 of 3 items passed)            pass (3 of 3 items passed)
   macros        pass (15 of 15 items passed)          pass (15 of 15 items passed)
   grid          pass (7 of 7 items passed)            pass (7 of 7 items passed)
   routing       pass (6 of 6 items passed)            pass (6 of 6 items passed)
   antenna       pass (1 of 1 items passed)            pass (1 of 1 items passed)
   power         pass (4 of 4 items passed)            pass (4 of 4 items passed)
   ir            pass (2 of 2 items passed)            pass (2 of 2 items passed)
   drc           pass (3 of 3 items passed)            pass (3 of 3 items passed)
   lvs           pass (12 of 12 items passed)          pass (12 of 12 items passed)
   corners       pass (12 of 12 items passed)          pass (12 of 12 items passed)
   parasitics    pass (3 of 3 items passed)            pass (3 of 3 items passed)
   slack         pass (39 of 39 items passed)          pass (39 of 39 items passed)
   clocks        pass (16 of 16 items passed)          pass (16 of 16 items passed)
   electrical    pass (19 of 19 items passed)          pass (19 of 19 items passed)
   sdc           pass (21 of 21 items passed)          pass (21 of 21 items passed)
   constrained   pass (19 of 19 items passed)          pass (19 of 19 items passed)
   exceptions    pass (3 of 3 items passed)            pass (3 of 3 items passed)
   rebuilt       n/a                                   n/a
   levels        n/a                                   n/a
   goals         pass (2 of 2 items passed)            pass (3 of 3 items passed)
   faults        pass (5 of 5 items passed)            n/a
   record        pass (17 of 17 items passed)          pass (17 of 17 items passed)
   ============  ====================================  ====================================

.. code-block:: text

   SIGNOFF PASS mctf_eco120: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mctf: 31 passed; not applicable: frozen, rebuilt, levels
   make: *** [Makefile:729: signoff-120] Error 1

The base's figures: setup +1.290 ns at 8.70 ns and +0.920 ns at 8.33 ns
(slow corner), hold +0.049 ns (fast corner), 66.02 mW and 68.95 mW on the
workload, static drop 0.085% and 0.089%. ``frozen`` has nothing to judge on
the base, whose configurations freeze nothing.

5.2 ECO layout
--------------

Run S24 ran ``frozen``, ``structure``, ``equiv``, ``rtl`` and ``parasitics``
on the ECO layout of run E1 (``runs/eco_irq.rst``), and all five passed.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  parasitics   3 of 3 items passed, 368 s
   PASS  rtl          7 of 7 items passed, 521 s
           note: not a full proof: 81 of 61476 compare points rest on 20000 random cycles

``frozen`` reports 0 changes in ``base_layers``, ``ports``, ``pins`` and
``outline``, 0 cells added, resized or moved, 2 cells removed (two cluster
ties left without a pin, which stay placed) and 112 nets rerouted.

5.3 Release runs
----------------

Runs S27 and S28 are the two release runs of ``make signoff``
(``signoff run --release``), side by side with ``-j 8`` each, in a checkout
of the release 1.1 commits whose build folder make had filled from empty
(the flow inputs are those of commit f0b701e) and where ``make
own-checks-115 own-checks-120`` had passed. S28 ended ``SIGNOFF PASS``. S27
failed ``faults`` only: two faults copy the project without built files over
1 MB unless listed, and the routed DEF that the repair stage reads was not
listed. With it and the repair files listed, a faults-only run passed 5 of 5
(run S29); S27 was not repeated. The locked limits stood beside
the checkout, so ``lock`` compared them. ``runs/signoff.csv`` holds the
figures of the recording runs S25 and S26 on the same layout. The table
below gives every check.

.. table:: Checks of runs S27 and S28

   ============  ====================================  ====================================
   check         S27, 115 MHz                          S28, 120 MHz
   ============  ====================================  ====================================
   lock          pass (2 of 2 items passed)            pass (1 of 1 items passed)
   design        pass (14 of 14 items passed)          pass (14 of 14 items passed)
   bench         pass (16 of 16 items passed)          pass (16 of 16 items passed)
   coverage      pass (3 of 3 items passed)            pass (3 of 3 items passed)
   mutants       pass (2 of 2 items passed)            pass (2 of 2 items passed)
   gatesim       pass (24 of 24 items passed)          pass (24 of 24 items passed)
   size          pass (2 of 2 items passed)            pass (2 of 2 items passed)
   equiv         pass (6 of 6 items passed)            pass (6 of 6 items passed)
   rtl           pass (7 of 7 items passed)            pass (7 of 7 items passed)
   structure     pass (7 of 7 items passed)            pass (7 of 7 items passed)
   crossings     pass (6 of 6 items passed)            pass (6 of 6 items passed)
   frozen        pass (4 of 4 items passed)            pass (4 of 4 items passed)
   placement     pass (3 of 3 items passed)            pass (3 of 3 items passed)
   macros        pass (15 of 15 items passed)          pass (15 of 15 items passed)
   grid          pass (7 of 7 items passed)            pass (7 of 7 items passed)
   routing       pass (6 of 6 items passed)            pass (6 of 6 items passed)
   antenna       pass (1 of 1 items passed)            pass (1 of 1 items passed)
   power         pass (4 of 4 items passed)            pass (4 of 4 items passed)
   ir            pass (2 of 2 items passed)            pass (2 of 2 items passed)
   drc           pass (3 of 3 items passed)            pass (3 of 3 items passed)
   lvs           pass (12 of 12 items passed)          pass (12 of 12 items passed)
   corners       pass (12 of 12 items passed)          pass (12 of 12 items passed)
   parasitics    pass (3 of 3 items passed)            pass (3 of 3 items passed)
   slack         pass (39 of 39 items passed)          pass (39 of 39 items passed)
   clocks        pass (16 of 16 items passed)          pass (16 of 16 items passed)
   electrical    pass (19 of 19 items passed)          pass (19 of 19 items passed)
   sdc           pass (21 of 21 items passed)          pass (21 of 21 items passed)
   constrained   pass (19 of 19 items passed)          pass (19 of 19 items passed)
   exceptions    pass (3 of 3 items passed)            pass (3 of 3 items passed)
   rebuilt       n/a                                   n/a
   levels        n/a                                   n/a
   goals         pass (2 of 2 items passed)            pass (4 of 4 items passed)
   faults        error (3 of 5 items passed)           n/a
   record        pass (17 of 17 items passed)          pass (18 of 18 items passed)
   ============  ====================================  ====================================

.. code-block:: text

   SIGNOFF FAIL mctf: 31 passed; failed: faults (error: scan_chain_cut fails without the fault,
                      build/repair/key, since the copy lacked build/drt/mctf.def)
   SIGNOFF PASS mctf_eco120

On the workload the 115 MHz revision takes 66.0 mW and the 120 MHz
revision 69.0 mW, and the static drop is 0.085% and 0.089% against 3%. The
mean ``clk_core`` arrival at the registers is 2.393 ns at the slow corner.

5.4 Release run from a clean checkout
-------------------------------------

Run C2 cloned commit 7045ac4 (release 1.1) into an empty folder, linked an
empty build folder, set an empty HOME and ran ``make signoff -j2`` as one
command, with the locked limits beside the checkout. It built the base, the
changed RTL's synthesis, the ECO and both fills, ran the project's own checks
on the ECO layout, and then the two release runs S32 and S33, side by side
with ``-j 12`` each. Both ended ``SIGNOFF PASS``, and make ended with exit
status 0 after 92 minutes. The ECO layout, the base and its netlists are
byte for byte those of runs E1 and R5 (same MD5 sums of the DEF, the filled
GDS and the synthesized netlist). An earlier attempt at commit 35762bd was
stopped: with two recording runs of the base on the machine, the kernel
ended one release run for lack of memory, so release runs now run with
nothing else beside them.

.. table:: Checks of runs S32 and S33 (run C2)

   ============  ====================================  ====================================
   check         S32, 115 MHz                          S33, 120 MHz
   ============  ====================================  ====================================
   lock          pass (2 of 2 items passed)            pass (1 of 1 items passed)
   design        pass (14 of 14 items passed)          pass (14 of 14 items passed)
   bench         pass (16 of 16 items passed)          pass (16 of 16 items passed)
   coverage      pass (3 of 3 items passed)            pass (3 of 3 items passed)
   mutants       pass (2 of 2 items passed)            pass (2 of 2 items passed)
   gatesim       pass (24 of 24 items passed)          pass (24 of 24 items passed)
   size          pass (2 of 2 items passed)            pass (2 of 2 items passed)
   equiv         pass (6 of 6 items passed)            pass (6 of 6 items passed)
   rtl           pass (7 of 7 items passed)            pass (7 of 7 items passed)
   structure     pass (7 of 7 items passed)            pass (7 of 7 items passed)
   crossings     pass (6 of 6 items passed)            pass (6 of 6 items passed)
   frozen        pass (4 of 4 items passed)            pass (4 of 4 items passed)
   placement     pass (3 of 3 items passed)            pass (3 of 3 items passed)
   macros        pass (15 of 15 items passed)          pass (15 of 15 items passed)
   grid          pass (7 of 7 items passed)            pass (7 of 7 items passed)
   routing       pass (6 of 6 items passed)            pass (6 of 6 items passed)
   antenna       pass (1 of 1 items passed)            pass (1 of 1 items passed)
   power         pass (4 of 4 items passed)            pass (4 of 4 items passed)
   ir            pass (2 of 2 items passed)            pass (2 of 2 items passed)
   drc           pass (3 of 3 items passed)            pass (3 of 3 items passed)
   lvs           pass (12 of 12 items passed)          pass (12 of 12 items passed)
   corners       pass (12 of 12 items passed)          pass (12 of 12 items passed)
   parasitics    pass (3 of 3 items passed)            pass (3 of 3 items passed)
   slack         pass (39 of 39 items passed)          pass (39 of 39 items passed)
   clocks        pass (16 of 16 items passed)          pass (16 of 16 items passed)
   electrical    pass (19 of 19 items passed)          pass (19 of 19 items passed)
   sdc           pass (21 of 21 items passed)          pass (21 of 21 items passed)
   constrained   pass (19 of 19 items passed)          pass (19 of 19 items passed)
   exceptions    pass (3 of 3 items passed)            pass (3 of 3 items passed)
   rebuilt       n/a                                   n/a
   levels        n/a                                   n/a
   goals         pass (2 of 2 items passed)            pass (4 of 4 items passed)
   faults        pass (5 of 5 items passed)            n/a
   record        pass (17 of 17 items passed)          pass (18 of 18 items passed)
   ============  ====================================  ====================================

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 671 s
   PASS  faults       5 of 5 items passed, 106 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mctf: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS mctf_eco120: 31 passed; not applicable: rebuilt, levels, faults

The figures equal those of the recording runs S25 and S26: setup +0.715 ns
at 8.70 ns and +0.345 ns at 8.33 ns (slow corner), hold +0.049 ns (fast
corner), 66.03 mW and 68.95 mW on the workload, static drop 0.085% and
0.089%, ``frozen`` 0 changes in ``base_layers``, ``ports``, ``pins`` and
``outline`` with 112 nets rerouted, ``eco_changed_pct`` 0. All five faults
were caught in S32, ``scan_chain_cut`` among them.

5.5 Release 2.0
---------------

Release 2.0 is layout R6 on the compact die. Recording runs S36 and S37
renewed ``runs/signoff.csv`` for both configurations on that layout, since
die, core, wire and slack had moved far beyond the 2% of the record. The
120 MHz configuration has no frozen start and no ECO-size goal, since no
ECO round was made, and its row of that figure was taken out of the
record. Run C4 then cloned commit 507dede into an empty folder and ran
``make signoff -j2`` with an empty HOME and build folder and the locked
limits of release 2.0 beside it, on 2026-12-24. It built the block from
synthesis to its filled GDS, passed the project's own checks (floorplan
before and after routing, four-state reset, shift through all eight
chains, clock insertion and skew at both periods, the spare pool and the
kit's density rules, where only TM2.c remains for the chip) and ran the
release runs S38 and S39 side by side. make ended with exit status 0 after
83 minutes. The checks of S38 and the last lines of both runs are below.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 262 s
   PASS  slack        39 of 39 items passed, 305 s
   PASS  lvs          12 of 12 items passed, 1621 s
   PASS  drc          3 of 3 items passed, 1849 s
   PASS  mutants      2 of 2 items passed, 2826 s
   PASS  power        4 of 4 items passed, 3394 s
   PASS  ir           2 of 2 items passed, 3583 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 83 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mctf: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS mctf_eco120: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. table:: Figures of release runs S38 and S39

   ===============================  ==============  ==============
   figure                           S38             S39
   ===============================  ==============  ==============
   period                           8.70 ns         8.33 ns
   setup slack (slow)               +1.422 ns       +1.052 ns
   hold slack (fast)                +0.055 ns       +0.055 ns
   die area                         5,138,566 um2   5,138,566 um2
   placed cells                     81,842          81,842
   utilization, routed              70.9%           70.9%
   routed wire                      5.83 m          5.83 m
   power, workload                  66.17 mW        69.10 mW
   static IR drop, worst rail       0.094%          0.098%
   DRC violations                   0               0
   lines, branches covered          99.5%, 98.9%    99.5%, 98.9%
   mutants, control mutants killed  93.3%, 85.0%    93.3%, 85.0%
   ===============================  ==============  ==============

The IR drop is fed at the 468 VDD and 432 VSS feed points of the compact
grid.

6 Notes and what was not checked
================================

* The SRAMs are black boxes in DRC and LVS; only their pins and the spacing
  and shorts at their edges are checked.
* The extraction rules are nominal only; the slow and fast corners scale
  capacitance by 1.12 and 0.88. The floating fill is not extracted
  (``runs/fill.rst`` estimates its effect).
* Power is from activity without cell delays, so glitch power is left out,
  and it counts from the first frame at the period.
* The IR drop is static, with ideal supplies at the feed points of each
  net (546 on the die of releases 1.0 and 1.1, 468 and 432 on release 2.0).
* ``rst_core_n`` and ``rst_reg_n`` are timed by their maximum delay alone,
  with no port budget.
* The bench took 209 s, over the 40 s aimed at, which slows the gate-level
  and mutant checks (``runs/bench.rst``).
