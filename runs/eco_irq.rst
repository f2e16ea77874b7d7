.. ===========================================================================
.. eco_irq.rst
.. Metal-only ECO of release 1.1
.. ===========================================================================

==============================
Metal-only ECO of release 1.1
==============================

Release 1.1 adds ``IRQ_ENABLE`` and turns ``irq_frame_done`` into a level
(specification, section 3.9). The change is made on the routed base of
layout R5, which carries the RTL of release 1.0 and the spare-cell pool of
*Spare-cell pool* (``runs/spares.rst``), with its metal and via layers
alone. ``eco/irq_enable.tcl`` is the scripted stage (``make eco-irq``,
``build/eco_irq``). Both revisions of release 1.1 sign off its result.

1 Change as gates
=================

The script holds the change as 40 gates of the pool's mix, written from
the RTL change and read from the base by register name only, so that no
net name of synthesis is needed. The registers that it reads are
``held_addr``, ``held_wdata[6:0]`` and ``held_write`` of the register port,
``u_req_sync.q`` and ``core_ack`` of the core handshake, and the data inputs
of the seven ``sticky`` flops, which carry ``STATUS``'s next value. The
table below lists the gates by function.

.. table:: Gates of the change

   ==========================  =======================================  =====
   function                    cells                                    count
   ==========================  =======================================  =====
   address 0x034 and access    nor4, nor3, nand3, nand4, nor2, inv      6
   write and read selects      nand2, two buf_4                         3
   ``IRQ_ENABLE`` register     seven scan flops, seven mux2, two inv    16
   level of the interrupt      nand2, three a22oi, nand4, inv, flop     7
   read data into the port     seven a21o                               7
   reset of the new flops      buf_4 from a register-file reset net     1
   ==========================  =======================================  =====

``IRQ_ENABLE[0]`` resets to 1, so its flop holds the complement, as
synthesis builds such a bit. The interrupt flop is loaded with
``OR(STATUS_next & IRQ_ENABLE_next)``, so the pin equals
``OR(STATUS & IRQ_ENABLE)`` in every cycle. The seven read gates OR the
enable bits into the data inputs of ``core_rdata[6:0]`` while the address
is 0x034, where release 1.0's read mux gives zero. The new flops reset
through one spare ``buf_4`` from the reset net of the register file that
has the most room below the fanout limit of 8, since the first net tried
had eight loads already.

The port buffer of ``irq_frame_done`` moves from the release 1.0 pulse flop
(``u_regs.u_frame.irq_frame_done``) to the new flop. The bypassed flop
keeps its place, clock and chain position, and its data input moves to a
cluster tie, so that it is a spare scan flop from now on.

2 Spares used
=============

Each gate takes the nearest free spare of its kind to the middle of the
registers it reads, averaged with the middle of the whole change. The
gates came from four clusters in the east column, at the edge of band C,
where ``regs`` lies.

.. table:: Spares used by cluster (run E1)

   =======  ====================  =====
   cluster  site (um)             cells
   =======  ====================  =====
   40       (1,960.1, 1,661.3)    15
   41       (2,260.1, 1,661.3)    8
   44       (1,960.1, 1,961.3)    14
   45       (2,260.1, 1,961.3)    3
   =======  ====================  =====

By kind, the change took 8 scan flops, 7 mux2, 7 a21o, 3 a22oi, 3 buf_4,
4 inverters, 2 nand2, 2 nand4, and one each of nor4, nor3, nand3 and nor2.
Of the pool's 1,392 gates and flops, 1,352 stay free. The pool left for a
next change is listed by kind and region in ``make spares``
(``build/eco_irq/spares.rpt``) and in the integration notes, section 9.

3 Routing
=========

The script starts incremental global routing, rewires the spares and the
moved base pins, removes the wires of every touched net, ends incremental
global routing and runs the detailed router, which routes only the nets
without wires. Two cluster ties lost every pin and keep no net; the cells
stay placed. The stage then extracts the ECO DEF with sign-off's extractor
(``scripts/partial_nets.tcl``) and fails if any net is left partly
unjoined, which none was. The table below gives the counts of run E1.

.. table:: Routing of the change (run E1)

   =================================  ======
   item                               value
   =================================  ======
   nets rerouted (the stage's list)   103
   nets rerouted (sign-off, frozen)   112
   router violations                  0
   antenna violations (routed)        0
   cells added, resized, moved        0
   =================================  ======

Sign-off counts 112 nets where the stage lists 103, because it also counts
nets whose pins changed without a wire of their own, such as the two
emptied ties. It counts two removed cells, the same two ties, which are no
longer on any net but keep their places: ``base_layers`` finds no change,
and the DEF holds 302,422 components before and after.

The fill of the ECO layout keeps the base's Activ fill box for box and
draws the metal fill again (``scripts/fill_gds.py --base``).

4 Results
=========

The flow's extraction of the ECO layout gives the timing below, against
the base's.

.. table:: Flow timing before and after the change (slow setup, fast hold)

   ===========  ===========  ==========
   layout       setup (ns)   hold (ns)
   ===========  ===========  ==========
   base (R5)    +1.292       +0.046
   ECO (E1)     +1.257       +0.046
   ===========  ===========  ==========

The worst setup path of the ECO layout is a path of the change itself,
from ``held_addr[9]`` (``clk_reg``) through the address decode, the write
select, a mux, an a22oi and the nand4 into the interrupt flop. It is
bounded by the 8.70 ns crossing bound and meets it by 1.257 ns. Its wires
between clusters 40 and 44 are 300 um long, so the nor4 output slews at
1.68 ns.

A run of sign-off's ``frozen``, ``structure``, ``equiv``, ``rtl`` and
``parasitics`` checks on the ECO layout (run S24) passed all five. ``frozen`` finds no
change in ``base_layers``, ``ports``, ``pins`` and ``outline`` against the
base DEF. ``equiv`` proves 19,310 of 19,310 registers and 184 of 184
outputs equal to the changed RTL synthesized again. ``rtl`` proves 19,229
registers outright, and 81 ``blend`` compare points rest on 64 random runs of
20,000 cycles, as sign-off notes.

Sign-off's timing of the ECO layout (recording runs S25 and S26) puts the
same path at +0.715 ns at 8.70 ns and +0.345 ns at 8.33 ns, against
+1.290 ns and +0.920 ns on the base, where the worst path lies in
``axi_master``. Sign-off's extraction of the long inter-cluster wires is
slower than the flow's estimate. Hold is unchanged at +0.049 ns. The path
is the change's own and meets both periods; a later change that reuses
these clusters should take spares nearer the register port, or a spare
``buf_4`` on the decode's long wire.

.. table:: Sign-off figures of the base and the ECO layout

   ======================  ============  ============
   figure                  base (S22)    ECO (S25)
   ======================  ============  ============
   setup at 8.70 ns        +1.290 ns     +0.715 ns
   setup at 8.33 ns        +0.920 ns     +0.345 ns
   hold (fast)             +0.049 ns     +0.049 ns
   power at 8.70 ns        66.02 mW      66.03 mW
   power at 8.33 ns        68.95 mW      68.95 mW
   wire length             5.635 m       5.657 m
   ======================  ============  ============
