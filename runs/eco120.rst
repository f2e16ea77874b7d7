.. ===========================================================================
.. eco120.rst
.. Timing ECO of the 120 MHz revision
.. ===========================================================================

==================================
Timing ECO of the 120 MHz revision
==================================

The 120 MHz revision runs ``clk_core`` at 8.33 ns on the netlist, macros,
pins, outline, clock tree and grid of the signed-off 115 MHz layout. Each
ECO round is a script in ``eco/`` that make applies to a copy of that
database (``build/eco120``), and ``signoff/mctf_eco120.toml`` signs the
result off with the 8.33 ns constraints, a ``[frozen]`` table against the
115 MHz DEF, and two goals of its own: the period, and added, resized and
moved instances together at most 3% of the placed cells.

1 Start
=======

Sign-off timed the 115 MHz layout of run R4 at 8.33 ns (run S12,
``make signoff-faster``: the ``slack``, ``clocks``, ``electrical``, ``sdc``
and ``constrained`` checks with ``-D func_sdc=build/faster/mctf_func.sdc``),
and all five passed. Run S5 had timed layout R3 in the same way (+0.749 ns
of setup, +0.032 ns of hold); R4 differs from it only in its clock tree
(*Clock tree trials*, section 5).

.. table:: Sign-off timing of the 115 MHz layout at 8.33 ns (run S12)

   ======  ==========  ===================  ================
   corner  mode        setup slack (ns)     hold slack (ns)
   ======  ==========  ===================  ================
   slow    func        +1.066               +0.251
   typ     func        +2.545               +0.130
   fast    func        +3.008               +0.056
   ======  ==========  ===================  ================

2 Round 1
=========

``eco/round1.tcl`` reads the 115 MHz database with sign-off's own
parasitics of run S12 at the slow and fast corners and the 8.33 ns
constraints. It repairs setup where the slow-corner slack is below the
flow's margin of 0.3 ns, and hold only where the fast-corner slack is
negative, since hold does not depend on the period and the 115 MHz layout
was repaired with margin. Only changed and moved cells would then be
legalized and their nets rerouted.

Its report (``build/eco120/round1.rpt``, run ECO2 on layout R4) reads as
follows.

.. code-block:: text

   Round 1 at 8.33 ns, setup margin 0.3 ns, hold margin 0
   before setup wns   1.065 tns     0.000 (slow)  hold wns   0.056 tns     0.000 (fast)
   added 0, resized 0, moved 0 of 302676 instances
   No path needs repair at these margins, so the round changes nothing

The worst setup slack is 0.77 ns above the margin and no hold check fails,
so the round changes nothing, and no cell is touched to reach a count. The
DEF and netlist of the round equal those of the 115 MHz layout. On layout
R3 (run ECO1) the round also changed nothing, at +0.748 ns of setup. A
first version of the round called the router's hold repair at the flow's
hold margin of 0.05 ns: it padded 46 endpoints that meet hold narrowly and
stripped the wires of 40 nets, and the stage's own routing check stopped
it, so the repair now runs only where a miss is shown.

3 Sign-off
==========

Run S14 recorded the revision's figures on layout R4 (setup +1.066 ns,
hold +0.056 ns, 67.2 mW with the workload at 8.33 ns), its ``frozen``
check passed 4 of 4 items (ports, netlist, logic and clock tree against the
115 MHz routed netlist) with 0 cells added, removed or resized, and the ECO
goal of at most 3% changed instances holds at 0% (``eco_changed_pct``).
Sign-off refuses a start DEF that equals the final layout, so ``[frozen]``
starts from the netlist while no round changes a cell, and the round's
report counts moved cells. The release run of ``make signoff`` checks the
revision whole (``runs/signoff.rst``).
