.. ===========================================================================
.. rtl_check.rst
.. Register arrays and sign-off's comparison with the RTL
.. ===========================================================================

================================================
Register arrays and the comparison with the RTL
================================================

1 Miss
======

Sign-off's ``rtl`` check compares the final netlist with the RTL register by
register. In run S1 it failed, and in run S2 (the same check without the
``[[retimed]]`` list) 812 of 19,537 registers differed. Its ``points.txt``
showed where the pairing broke.

.. code-block:: text

   only in the final netlist: u_axi_master.u_raw.slot_addr[0][29]
   only in the final netlist: u_ridge.u_horiz.window_d2[6][17]
   unmatched registers u_axi_master.u_write.u_aw.entry[0][29]
   unmatched registers u_ridge.u_horiz.e_sum0_high[18]

Every name that failed to pair belongs to an unpacked register array or to a
register fed from one. The check's reading of the RTL turns an unpacked
array into a memory and maps it back to registers numbered from bit 0 after
dropping constant bits. ``slot_addr`` of the write buffer, declared
``[31:3]`` with address bits 22:21 always 0, came out as 27 bits named
``[0]`` to ``[26]``, and ``window_d2`` of the horizontal ridge filter (``[17:2]``) shifted by
two bits. The AXI channel buffers' ``entry`` arrays, zero-based but with
constant address bits, were narrowed the same way. Registers that read a
mispaired register then differed too.

2 Recoding
==========

Every register array is now declared packed, as the read channel's
``slot_addr`` already was, with the same index ranges, so no function and no
register changes. The arrays are listed below.

.. table:: Register arrays declared packed

   ====================  =============================  =====================
   module                array                          form
   ====================  =============================  =====================
   axi_channel_buffer    ``entry``                      ``[1:0][WIDTH-1:0]``
   axi_fifo              ``entry``                      ``[DEPTH-1:0][WIDTH-1:0]``
   axi_write_buffer      ``slot_addr``                  ``[BURSTS-1:0][31:3]``
   axi_write_buffer      ``slot_len``, ``slot_parity``  ``[BURSTS-1:0][2:0]``, ``[BURSTS-1:0]``
   axi_write_response    ``class_count``                ``[2:0][COUNT-1:0]``
   devtrk                ``mem_addr``                   ``[3:0][8:0]``
   regs_frame            ``snap_*`` (11 arrays)         ``[1:0][...]``
   ridge_eigen           ``sum_pos``                    ``[2:1][15:0]``
   ridge_horiz           ``window_d2``, ``window_d1``   ``[6:0][17:2]``, ``[6:0][18:0]``
   ====================  =============================  =====================

Arrays that hold no register (``mem_rdata`` and ``shadow`` of devtrk, ``e``
and ``f`` of ridge_horiz) stay unpacked. The ``window_*`` arrays lose their
``signed`` keyword, since a packed array is signed as a whole. Their
elements only ever enter concatenations and same-width assignments, so no
value changes.

3 Proof against the frozen RTL
==============================

``make equiv-commit`` proves the recoded RTL equal to the RTL of the freeze
(commit e72692e) in three links, each with the equivalence checker. Run E1
took all three on the recoded RTL alone, the commit of this record, before
any layout ran.

.. table:: Run E1

   ==================================================  ===================  =======
   link                                                verdict              time
   ==================================================  ===================  =======
   frozen RTL against its own synthesized netlist      EQUIVALENT, replace  18 s
   that netlist against the recoded one, register by   EQUIVALENT, strict   3 s
   register, 1,211 registers of 32 arrays renamed to
   their element and bit names
   recoded RTL against its netlist (``make equiv``)    EQUIVALENT, replace  17 s
   ==================================================  ===================  =======

``scripts/pair_registers.py`` gives the flat registers of a packed array the
element and bit names that the unpacked form had, in order. It renames only
and fails on any array whose count differs, and a wrong pairing can only
fail the strict comparison. A first try that compared the frozen RTL
directly with the recoded netlist ended undecided after 1,318 s: the
synthesis hints name the recoded registers, and ``sum_pos`` paired by name
with the wrong stage.

4 Result
========

Run Q1 ran sign-off's ``rtl`` check alone on the placed netlist of the
recoded RTL (``--only rtl``, a copy of the configuration that reads the
placed DEF). It passed, 7 of 7 items, with 82 of 61,416 compare points
resting on 20,000 random cycles (multiplier outputs of the blend datapath).

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 243 s
           note: not a full proof: 82 of 61416 compare points rest on 20000 random cycles
