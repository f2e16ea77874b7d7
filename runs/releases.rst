.. ===========================================================================
.. releases.rst
.. Record of releases 1.0 and 1.1
.. ===========================================================================

====================
Releases 1.0 and 1.1
====================

Releases 1.0 and 1.1 place the block on the die fixed at RTL freeze,
2,991.84 x 2,147.04 um (6,423,600 um2), and deliver it in two revisions on
one layout, 115 MHz (8.70 ns) and 120 MHz (8.33 ns). Release 1.1 adds
``IRQ_ENABLE`` and a level interrupt as a metal-only change on a base
layout with spare cells. Both releases are signed off, and each is rebuilt
from its own commit (section 4). Every run named here is a row of the table
of runs (``runs/runs.rst``).

1 Release 1.0
=============

1.1 Release and sign-off
------------------------

Release 1.0 is commit 8e55a92, on the layout of run R4 (RTL, flow and
configuration of commit 9499a6b, which the release runs S17 and S18
checked out). It is rebuilt and signed off from a clean checkout of that
commit by ``git checkout 8e55a92`` and ``make signoff``. Run C1 did so
(section 3). S17 and S18 had also ended ``SIGNOFF PASS``, and so had the
plain whole run of ``signoff/mctf.toml`` with the deck's extra DRC rules
(run S19).

Layout R4 keeps the placement of R3 and builds a shallower clock tree. The
tree's upper levels aim at 0.25 ns of slew and the cells at the registers
at 0.12 ns, which brought the insertion delay from 2.795 ns to 2.274 ns and
gained 0.3 ns of setup (``runs/clock_tree.rst``, section 5). The ``rtl``
check passes on both revisions since the register arrays are declared
packed, and ``signoff/pending`` holds no row. The 120 MHz revision's ECO
round changes nothing, since sign-off shows +1.066 ns of setup at 8.33 ns
(``runs/eco120.rst``).

1.2 RTL freeze and outline
--------------------------

The RTL was frozen at commit e72692e. Two changes followed, each with its
reason: the packed register arrays (run S2, proved equal to the frozen RTL)
and the late search band (a review of read latencies beyond the
specification's bound, spec section 3.8). The floorplan of releases 1.0 and
1.1 fixed the outline of the freeze: a die of 2,991.84 x 2,147.04 um
(die_area_um2 6,423,600; core 2,971.68 x 2,124.36 um), at 53.0% utilization
at the floorplan and 56.1% routed (run R3).

The planned size was corrected to about 60,000 cells, because the stream
buffers that the specification requires (three bursts for raw writes and
for each pass 2 read stream) make ``axi_master`` about 26,700 cells alone.
The specification, section 6, gives the sizes.

1.3 Register arrays
-------------------

Every register array of the RTL is declared packed, for example
``logic [BURSTS-1:0][31:3] slot_addr``, and unpacked arrays hold only
combinational values. Sign-off's ``rtl`` check reads an unpacked register
array as a memory and numbers its bits from 0 after dropping constant ones,
so it paired the wrong registers in runs S1 and S2. The packed form keeps
the names of the netlist, changes no function (run E1 of the equivalence
proofs) and lets the check pass (``runs/rtl_check.rst``).

1.4 Targets
-----------

The table compares the specification's targets with the measured figures
of both revisions and names the runs. All are on the layout of run R4. S13
and S14 are the recording runs of the 115 MHz and 120 MHz configurations,
S19 the plain whole run of the 115 MHz one with the deck's extra rules, and
S17 and S18 the release runs of ``make signoff`` on a checkout with a clean
work tree (``runs/signoff.rst``, section 3).

.. list-table:: Targets of release 1.0
   :header-rows: 1
   :widths: 18 22 24 22 14

   * - target
     - specification
     - 115 MHz
     - 120 MHz
     - runs
   * - core clock
     - 8.70 ns (115 MHz) and 8.33 ns (120 MHz), all modes and corners
     - +1.435 ns setup (slow), +0.056 ns hold (fast)
     - +1.066 ns setup (slow), +0.056 ns hold (fast)
     - S13, S14, S17, S18
   * - ECO size
     - at most 3% of the placed cells changed
     - --
     - 0 added, 0 resized, 0 moved (round 1 changes nothing)
     - ECO2, S14
   * - size
     - about 33,000 cells (estimate), corrected to about 60,000
     - 60,259 cells after synthesis at ``DEVICE_LANES`` = 8; 80,057 placed, fill aside
     - the same netlist
     - S13
   * - outline
     - die_area_um2 at most 6,424,000 (frozen die)
     - 2,991.84 x 2,147.04 um (6,423,600 um2), 53.0% at the floorplan, 56.2% routed
     - the same outline
     - S13, R4
   * - throughput
     - ``bench_frame_done_cycles`` at most 1,916,666
     - 1,376,999
     - 1,376,999
     - S13, S14
   * - clock tree
     - insertion at most 3.0 ns, skew at most 0.7 ns (slow corner)
     - 2.274 ns, 0.597 ns over 19,176 registers and 15 SRAMs; SRAM lead 0.35 to 0.44 ns; with fill 2.39 to 2.48 ns (estimate)
     - the same tree
     - R4 (``make check-clock``), T1
   * - power, IR drop
     - drop at most 3% per rail
     - 64.4 mW on the workload; IR drop 0.075%
     - 67.2 mW at 8.33 ns; IR drop 0.079%
     - S13, S14, S18
   * - DRC, LVS, density
     - clean, density rules on the filled GDS
     - deck clean with its extra rules; density deck TM2.c only, the chip's TopMetal2 (D3); LVS clean
     - deck and LVS clean
     - S19, D3, S18
   * - scan
     - 8 chains, 0 to 6 on ``clk_core``, 7 on ``clk_reg``
     - 7 chains of 2,739 or 2,740 flops, 1 of 127; every chain shifts
     - the same chains
     - R4 (``make check-scan``)
   * - coverage, mutants
     - 90% of lines and branches; 85% and 70% of mutants
     - lines 99.49%, branches 98.94%; 93.3% and 85%
     - the same bench
     - S13
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (S17, and S19 whole)
     - SIGNOFF PASS (S18)
     - S17, S18, S19

2 Release 1.1
=============

2.1 Change
----------

Release 1.1 changes ``irq_frame_done`` from a one-cycle pulse to a level
driven by a register, high while a ``STATUS`` event bit is set whose bit in
the new register ``IRQ_ENABLE`` (0x034, reset 0x01) is set
(*mctf: motion-compensated recursive noise filter*, section 3.9). It is
built in two steps.

* The base (layout R5, commit 765f258) is release 1.0's RTL and flow with
  a pool of 48 spare-cell clusters on a 300 um lattice
  (``runs/spares.rst``) and a routing repair stage that sign-off's first
  run of the base called for (run S20, ``make repair``).
* The change is mapped onto 40 of those spares by ``eco/irq_enable.tcl``,
  which changes metal and via layers only (run E1, ``runs/eco_irq.rst``).
  Sign-off's ``frozen`` check finds no change in the base layers, ports,
  pins or outline, and ``equiv`` and ``rtl`` prove the ECO layout equal to
  the changed RTL (run S24).

The pool costs 1,626 placed cells and 25,000 um2 of cell area against R4,
0.4 points of utilization, 0.145 ns of setup at both periods, 0.007 ns of
hold, 0.235 ns of clock insertion, 0.055 ns of skew and 1.7 mW
(``runs/spares.rst``, section 3).

2.2 Layout
----------

``runs/layout.png`` shows the routed base of release 1.1 (layout R5,
``make picture``) with its cells and clock tree. The six macro rows of the
plan stand in the west, facing three logic bands, and the logic column in
the east carries the AXI pins on its east edge. The floorplan is release
1.0's, with 48 clusters of spare cells added. The metal ECO of release 1.1
changes only wires, too few to show at this scale. ``runs/units.png`` shows
each unit's cells on the placed block.

2.3 Release and sign-off
------------------------

Release 1.1 is commit 7045ac4. The commits after it, up to 2252c47, change
only the base's sign-off target and the records. ``make signoff`` from a
clean checkout of it, with an empty build folder and the locked limits
beside the checkout, ended ``SIGNOFF PASS`` for both revisions (run C2:
release runs S32 with 32 checks and S33 with 31, ``lock`` included) in 92
minutes, with the figures of section 2.4. Its ECO layout differs from the
base in metal and via layers only, as ``frozen`` shows (0 changes in base
layers, ports, pins and outline).

The base is signed off at both revisions on a record of its own. The
recording runs S30 and S31 wrote ``runs/base/signoff.csv``, and ``make
signoff-base`` (run C3) ran the release runs of commit 765f258 with it, S34
and S35, which both ended ``SIGNOFF PASS`` (31 and 30 checks, ``lock``
included). The signed-off base's DEF and filled GDS are byte for byte
those from which the ECO of C2 starts. make's own verdict step of C3 failed
on a log folder that 765f258's recipes do not create. The target was then
made to create it (commit ee021f4), and C3 was not run again.

2.4 Targets
-----------

The table compares the specification's targets with the figures of release
1.1, on the ECO layout of run E1 over base R5, and names the runs. S25 and
S26 are the recording runs of the 115 MHz and 120 MHz configurations, and
S32 and S33 their release runs in ``make signoff`` from a clean checkout of
commit 7045ac4 (run C2), whose layout is byte for byte that of E1.

.. list-table:: Targets of release 1.1
   :header-rows: 1
   :widths: 18 22 24 22 14

   * - target
     - specification
     - 115 MHz
     - 120 MHz
     - runs
   * - core clock
     - 8.70 ns (115 MHz) and 8.33 ns (120 MHz), all modes and corners
     - +0.715 ns setup (slow), +0.049 ns hold (fast)
     - +0.345 ns setup (slow), +0.049 ns hold (fast)
     - S25, S26, S32, S33
   * - metal-only change
     - base layers, ports, pins and outline of the base unchanged
     - 0 changes in each; 0 cells added, resized or moved; 112 nets rerouted
     - the same layout
     - S24, S26, S32, S33
   * - ECO size
     - at most 3% of the placed cells changed
     - 0 added, 0 resized; 40 spares taken into use
     - 0%
     - E1, S26
   * - size
     - about 33,000 cells (estimate), corrected to about 60,000
     - 60,090 cells after synthesis of the changed RTL; 81,683 placed, fill aside
     - the same netlist
     - S25
   * - outline
     - die_area_um2 at most 6,424,000 (frozen die)
     - 2,991.84 x 2,147.04 um (6,423,600 um2), 56.6% routed
     - the same outline
     - S25
   * - throughput
     - ``bench_frame_done_cycles`` at most 1,916,666
     - 1,377,000
     - 1,377,000
     - B5, S25, S26
   * - clock tree
     - insertion at most 3.0 ns, skew at most 0.7 ns (slow corner)
     - 2.509 ns, 0.652 ns over 19,368 registers and 15 SRAMs (flow extraction, without fill); 2.62 to 2.76 ns with fill on the base (estimate)
     - the same tree
     - E1 (``make check-clock``), T2
   * - power, IR drop
     - drop at most 3% per rail
     - 66.0 mW on the workload; IR drop 0.085%
     - 69.0 mW at 8.33 ns; IR drop 0.089%
     - S25, S26, S32, S33
   * - DRC, LVS, density
     - clean, density rules on the filled GDS
     - deck clean, LVS clean; density deck TM2.c only, the chip's TopMetal2
     - deck clean, LVS clean
     - S32, S33, E1 (``make density``)
   * - scan
     - 8 chains, 0 to 6 on ``clk_core``, 7 on ``clk_reg``
     - 7 chains of 2,766 or 2,767 flops (spare flops included), 1 of 127; every chain shifts
     - the same chains
     - E1 (``make check-scan``)
   * - coverage, mutants
     - 90% of lines and branches; 85% and 70% of mutants
     - lines 99.49%, branches 98.94%; 93.3% and 85%
     - the same bench
     - B5
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (S32, 32 checks, ``lock`` and ``faults`` included)
     - SIGNOFF PASS (S33, 31 checks, ``lock`` included)
     - C2: S32, S33
   * - sign-off of the base
     - SIGNOFF PASS at both revisions
     - SIGNOFF PASS (S34, 31 checks); +1.290 ns setup, 66.02 mW
     - SIGNOFF PASS (S35, 30 checks); +0.920 ns setup, 68.95 mW
     - C3: S34, S35

2.5 Status
----------

Release 1.1 closed the change request's specification, model, RTL and
bench (DR-23; twelve runs pass, coverage and mutant bars hold, 97 hand
mutants of the new logic caught), the spare-cell pool of the base with its
rule, reach and cost (``runs/spares.rst``), the metal-only ECO as a
scripted stage with sign-off's ``frozen``, ``equiv`` and ``rtl`` passing
(run S24), the project's own checks on the ECO layout (floorplan, clock at
both periods, scan shift, spare use, density, four-state reset), the views
of both revisions with the pins of release 1.0 (run V2), and one owner for
each built file under ``make -j2``.

Both revisions of release 1.1 are signed off. ``make signoff`` from a clean
checkout of commit 7045ac4 ended ``SIGNOFF PASS`` for each (run C2, release
runs S32 and S33). The base is signed off at both revisions on its own
record (runs S34 and S35 of ``make signoff-base``). The fill timing
estimate was redone on the base (run T2).

3 Clean-checkout runs
=====================

Each release, and the base of release 1.1, was built and signed off as
one command from a clean checkout with an empty build folder, with the
locked limits of that time beside the checkout. The table below lists these
runs.

.. table:: Clean-checkout runs

   ===  ============================  =======  ==========================================  ======
   run  command                       commit   outcome                                     time
   ===  ============================  =======  ==========================================  ======
   C1   ``make signoff``              8e55a92  SIGNOFF PASS for both revisions, 31         83 min
                                               checks each, ``lock`` among them
   C2   ``make signoff -j2``          7045ac4  SIGNOFF PASS for both revisions (S32, 32    92 min
                                               checks; S33, 31 checks); exit status 0
   C3   ``make signoff-base -j2``     765f258  S34 and S35 SIGNOFF PASS (31 and 30         86 min
                                               checks); make's verdict step failed
   ===  ============================  =======  ==========================================  ======

Run C1 rebuilt release 1.0 (layout R4, 80,057 cells) and showed that its
commit builds and signs off on its own, ``lock`` included. Its figures are
those of section 1.4, with setup +1.435 ns and hold +0.056 ns at 8.70 ns.

Run C2 cloned commit 7045ac4 into an empty folder, linked an empty build
folder, set an empty HOME and ran ``make signoff -j2`` on 2026-12-23. It
built the base, the changed RTL's synthesis, the ECO and both fills, ran the
project's own checks on the ECO layout, and then the release runs S32 and
S33 side by side with ``-j 12`` each. make ended with exit status 0. The ECO
layout, the base and its netlists are byte for byte those of runs E1 and R5
(same MD5 sums of the DEF, the filled GDS and the synthesized netlist). An
earlier attempt at commit 35762bd was stopped, because with two recording
runs of the base on the machine the kernel ended one release run for lack
of memory. The last lines of the two runs are given below.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 671 s
   PASS  faults       5 of 5 items passed, 106 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mctf: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS mctf_eco120: 31 passed; not applicable: rebuilt, levels, faults

Run C3 is ``make signoff-base -j2`` in the checkout of run C2. It cloned
765f258 into ``../mctf-base-765f258``, beside the locked limits, put
``runs/base/signoff.csv`` in place of that commit's record, and ran that
commit's ``make signoff`` with an empty HOME and build folder. Both release
runs of the base passed, ``lock``, ``faults`` and ``record`` included.
make then failed, since 765f258's release recipes pipe each log into
``build/signoff`` without creating the folder and the 120 MHz run, which
started first, had no log for the verdict step to read.

.. code-block:: text

   SIGNOFF PASS mctf_eco120: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mctf: 31 passed; not applicable: frozen, rebuilt, levels
   make: *** [Makefile:729: signoff-120] Error 1

The comparison that the target makes last was run by hand: the base's
routed DEF and filled GDS are byte for byte those from which the ECO of C2
starts. The check-by-check results of C2 and C3 are in the sign-off record
(``runs/signoff.rst``, sections 5.1 and 5.4).

4 Rebuilding releases 1.0 and 1.1
=================================

Each release is rebuilt from its own commit, in a clean checkout with an
empty build folder, by that commit's ``make signoff``. The table below
gives the commits and the last run of each as one command.

.. table:: Commits of the releases

   =============  =======  ====================================  =======================
   release        commit   built by                              last run as one command
   =============  =======  ====================================  =======================
   1.0            8e55a92  ``make signoff`` (layout R4)          C1
   1.1            7045ac4  ``make signoff`` (ECO layout E1       C2, 2026-12-23
                           over base R5)
   base of 1.1    765f258  ``make signoff-base`` of a checkout   C3, before its fix
                           of 7045ac4 or later, to 2252c47
   =============  =======  ====================================  =======================

Release 1.0 is built from ``git checkout 8e55a92``. Its layout R4 is that
of the RTL, flow and configuration of commit 9499a6b, which the release
runs S17 and S18 checked out. Release 1.1 is built from commit 7045ac4,
and its records landed up to commit 2252c47. Its ``make signoff`` builds
the base to its filled GDS (release 1.0's RTL, with the register files of
``eco/base_rtl``, and the spare pool), synthesizes the changed RTL again
for the ``equiv`` check, applies the metal ECO (``make eco-irq``) and fills
its metal again, runs the project's own checks on the ECO layout, and runs
``signoff/mctf.toml`` and ``signoff/mctf_eco120.toml`` on it as release
runs. From an empty build folder the base, the changed RTL's synthesis and
the ECO with its fill took 20 minutes (run E1). ``make handoff`` writes
the views of both revisions of release 1.1 (integration notes, section 8),
as run V2 did on layout E1.

``make signoff-base`` clones commit 765f258 beside the checkout, puts the
base's own record ``runs/base/signoff.csv`` in place of that commit's
``runs/signoff.csv``, runs that commit's ``make signoff`` with none of the
calling Makefile's variables in its environment, and then compares the
signed-off base's DEF and filled GDS byte for byte with the ones from which
the ECO starts.

The locked limits beside a checkout are now those of release 2.0. The
``lock`` check of a release run of release 1.0 or 1.1 compares with them
and reports the changed outline goal, die_area_um2 at most 5,138,880,
where those releases' die is 6,423,600 um2. For release 1.0 it also reports
the testbench, since the locked testbench now equals the files of release
1.1's records (commit 2252c47). A release run of either release therefore
no longer ends ``SIGNOFF PASS``, since ``lock`` alone is enough to fail
it. This follows from the locked files, not from a run. The sign-off
results of both releases stand as recorded in runs C1, C2 and C3.

The last release run made as one command is ``make signoff`` of release
1.1 from a clean checkout of 7045ac4 (run C2, 2026-12-23), in which both
revisions ended ``SIGNOFF PASS``. ``make signoff-base`` (run C3) was not
run again as one command after its fix in commit ee021f4. Release 2.0
drops the target, because under the new lock its release runs would fail
``lock``.

5 Open items
============

The items below were open, or were known weaknesses, when the records of
release 1.1 closed at commit 2252c47.

* ``make signoff-base`` was not run again as one command after its fix:
  in run C3 both of the base's release runs ended ``SIGNOFF PASS``, and
  make's verdict step then failed on the missing log folder
  (``runs/signoff.rst``, section 5.1).
* Two release runs side by side take most of the machine's 48 GB: beside
  two recording runs of the base, the kernel ended one release run of an
  attempt at commit 35762bd for lack of memory, and the release run was
  started again alone (run C2).
* The interrupt path of the change is the block's worst setup path,
  +0.715 ns at 8.70 ns and +0.345 ns at 8.33 ns, through 300 um wires
  between spare clusters (``runs/eco_irq.rst``).
* A pin that followed STATUS one cycle late would pass the bench, since no
  port fixes the cycle of an event (``runs/mutants.rst``, section 5).
* The fill's effect on timing is an estimate, redone on the base (run T2):
  2.62 to 2.76 ns of insertion against 3.0 ns, setup 0.04 ns lower. The
  103 nets that the ECO rerouted, and its worst path, were not estimated
  with fill (``runs/fill.rst``, section 5).
* What made the clock tree of R3 0.43 ns later than that of R2 was not
  isolated (``runs/clock_tree.rst``, section 5).
* The bench runs take 192 s in all, over the 40 s aimed at
  (``runs/bench.rst``).
* Five mutants survive, none of which a legal input can expose
  (``runs/mutants.rst``).
* TopMetal2 density (TM2.c) is left to the chip's fill, and the metal fill
  is floating and not in the extraction (integration notes, section 7).
* Power and IR drop rest on activity without cell delays and on nominal
  extraction rules scaled for the corners.
* CI took 23 minutes on a clean checkout of commit ee021f4, part of it
  beside sign-off runs, over its 20-minute aim. Earlier clean checkouts
  took 22 minutes (commit 0f3e414, beside a whole sign-off run), 29 minutes
  (commit 9499a6b, beside both release runs) and 34 minutes (commit
  f0b701e, beside two recording runs).
