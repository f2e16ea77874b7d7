.. ===========================================================================
.. signoff.rst
.. Whole sign-off run on the routed block
.. ===========================================================================

==============================
Sign-off of the routed block
==============================

Run S1 is ``signoff run signoff/mctf.toml -j 14`` (signoff 1.6d), whole, on
the routed layout of run R2 (``build/finish/mctf.def`` and its GDS), with
the RTL of commit e72692e and the bench of commit f3daf0a. It times the
``func`` and ``shift`` modes at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners with the
parasitics extracted from the routed wires, and took 3,614 s, most of it in
the kit's DRC deck with its extra rules. Run S2 is ``--only rtl`` on the same
layout with the configuration as committed, and run S3 times it at 8.33 ns
(section 3). The figures below are copied
from their reports (``build/signoff/*/report.json``); ``runs/signoff.csv``
holds the recorded figures.

1 Verdict
=========

Run S1 ended ``SIGNOFF FAIL``: 30 checks passed, ``rtl`` failed, and
``frozen``, ``rebuilt`` and ``levels`` had nothing to judge. The one miss is
a fault of the check's own reading of the RTL, and stands in
``signoff/pending`` as a ``tool:`` row (section 4). With that row the verdict
is ``SIGNOFF OPEN``. The block is not signed off.

2 Checks
========

.. table:: Checks of run S1

   ============  ======  ==========================================================
   check         result  figure
   ============  ======  ==========================================================
   lock          pass    the locked limits equal the project's copy
   design        pass    14 of 14 items
   size          pass    59,856 cells after synthesis, under 66,000
   structure     pass    16 constant outputs and 4 unread inputs, all listed
   equiv         pass    19,290 of 19,290 registers and 184 outputs proved equal
                         to the synthesized netlist
   rtl           fail    393 of 19,389 registers differ (section 4)
   crossings     pass    1 synchronizer, 2,417 qualified words, 4 reset crossings
   bench         pass    10 runs; 207 s in all
   coverage      pass    lines 99.10% (2,101 of 2,120), branches 98.27%
                         (906 of 922)
   mutants       pass    26 of 30 (86.7%), control 16 of 20 (80%)
   gatesim       pass    10 runs on the synthesized and the routed netlist, each
                         from three random starts and from all ones
   placement     pass    legal, every instance placed
   macros        pass    15 of 15
   grid          pass    7 of 7 items
   routing       pass    0 opens, 0 shorts, 0 rule violations of 78,762 nets
   antenna       pass    no violation
   power         pass    61.91 mW on the workload, typical corner
   ir            pass    VDD 0.082% (0.98 mV), VSS 0.077% (0.92 mV), limit 3%
   drc           pass    862 rules of the kit's deck, no marker; density not
                         checked
   lvs           pass    301,795 instances, 78,764 nets, 347 ports; SRAMs as
                         black boxes
   corners       pass    12 of 12 items
   parasitics    pass    3 of 3 items
   slack         pass    39 of 39 items (section 3)
   clocks        pass    port skew 0.107 ns at most, clock slew 63.6 ps at most
   electrical    pass    no slew, capacitance or fanout over its limit
   sdc           pass    21 of 21 items
   constrained   pass    19 of 19 items
   exceptions    pass    16 exceptions over 6,856 endpoints, each with a reason
   goals         pass    ``bench_frame_done_cycles`` 1,376,973, at most 1,916,666
   faults        pass    5 planted faults, each caught by its own check
   record        pass    every recorded figure within 2% of ``runs/signoff.csv``
   ============  ======  ==========================================================

3 Timing
========

.. table:: Worst slack of run S1 (ns)

   ======  ===============  =======  =======
   mode    corner           setup    hold
   ======  ===============  =======  =======
   func    slow_1p08V_125C  +0.985   +0.223
   func    typ_1p20V_25C    +2.686   +0.130
   func    fast_1p32V_m40C  +3.218   +0.060
   shift   slow_1p08V_125C  +4.090   +0.223
   shift   typ_1p20V_25C    +5.872   +0.130
   shift   fast_1p32V_m40C  +6.909   +0.060
   ======  ===============  =======  =======

The worst setup path of ``func`` at the slow corner runs inside the write
arbiter, from ``u_axi_master.u_write.slack_q[10]`` to
``u_axi_master.u_write.tightest_q[1]``; the worst hold path at the fast
corner ends at a register behind ``m_axi_rdata``. Against 8.33 ns, the
finish stage's timer gave +0.627 ns of setup at the slow corner and
+0.057 ns of hold at the fast corner on the same layout (run R2).

Run S3 (``make signoff-faster``) timed the same layout for the 120 MHz
revision: the ``func`` constraints with the period and the crossing bound at
8.33 ns, through sign-off's ``slack``, ``clocks``, ``electrical``, ``sdc``
and ``constrained`` checks, which all passed. The other checks were not run
at 8.33 ns.

.. table:: Worst slack of run S3 at 8.33 ns (ns)

   ======  ===============  =======  =======
   mode    corner           setup    hold
   ======  ===============  =======  =======
   func    slow_1p08V_125C  +0.615   +0.223
   func    typ_1p20V_25C    +2.316   +0.130
   func    fast_1p32V_m40C  +2.848   +0.060
   ======  ===============  =======  =======

The worst setup path is the same write arbiter path as at 8.70 ns, 0.37 ns
closer, so the routed block needs no timing ECO for the faster clock.

4 The rtl miss
==============

The check pairs the registers of the routed netlist with those of its own
reading of the RTL by name. That reading maps each unpacked array to
registers numbered from bit 0 after narrowing it to its non-constant bits:
``u_axi_master.u_raw.slot_addr[0]``, declared ``[31:3]`` with address bits
22:21 always 0, becomes 27 bits named ``[0]`` to ``[26]``, so each name pairs
a different address bit of the netlist, whose bits ``[29]`` to ``[31]`` then
have no partner. The 16-bit array ``window_d2`` of ``ridge_horiz``, declared
``[17:2]``, is read with bits ``[0]`` to ``[15]`` in the same way. Every
register that reads such a register then differs as well. Run S1 carried a
``[[retimed]]`` list of the affected units and still found 393 differing
registers; run S2, without the list, found 812 of 19,537. The list was
removed, since it did not describe the cause.

Standing in, ``make equiv`` proves the RTL equal to the synthesized netlist
from reset, with registers free, and the placed netlist equal to the
synthesized one register by register (both EQUIVALENT on this build); the
sign-off ``equiv`` check of run S1 proves the routed netlist equal to the
synthesized one, register by register. The gate-level runs of the bench
pass on the routed netlist.

5 Notes and what was not checked
================================

* DRC ran without the kit's density rules; the block carries no metal fill.
* The SRAMs are black boxes in DRC and LVS; only their pins and the spacing
  and shorts at their edges are checked.
* The extraction rules are nominal only; the slow and fast corners scale
  capacitance by 1.12 and 0.88.
* Power is from activity without cell delays, so glitch power is left out.
* The IR drop is static, with ideal supplies at the 546 feed points of each
  net that the integration notes give.
* ``rst_core_n`` and ``rst_reg_n`` are timed by their maximum delay alone,
  with no port budget.
* The bench took 207 s, over the 40 s that the statement of work aims at;
  this slows the gate-level and mutant checks.
* Eight mutants survived: 1, 14, 18, 19, 99, 101, 106 and 107. A later
  bench catches 18, 19, 101 and 106 (run M1, *Surviving mutants and bench
  time*).
