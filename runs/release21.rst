.. ===========================================================================
.. release21.rst
.. Power recovery of release 2.1, trials and results
.. ===========================================================================

=================================
Power recovery of release 2.1
=================================

Release 2.1 is the compact block of release 2.0 with clock gates on the
register banks that hold (measure E1) and a clock tree aimed at slower edges
(measure E2), as planned in the specification, section 13. This record gives
the trials that chose the tree, the layout R7 that they led to, and its cost
and gain against release 2.0. The breakdown of release 2.0 that the plan
started from is in *Energy of release 2.0* (``runs/power.rst``).

1 RTL
=====

The RTL gates 98 banks more than release 2.0, 429 gates in all, with the
registers of release 2.0 unchanged (19,310). The table gives the new gates
and the flops behind them by unit, counted in the routed netlist of R7.

.. table:: New clock gates by unit

   ============  =====  ==========  ==============================================
   unit          gates  flops       banks
   ============  =====  ==========  ==============================================
   regs          5      381         pending and committed configuration, counters,
                                    snapshots of both frame slots
   pix_in        4      149         column and row counts, pixel packing, raw beat
   ridge         8      675         window (417 flops on ``v_present``), line store
                                    snapshot, flush, resume, pair and pending
                                    registers, packing
   axi_master    37     1,044       buffer pointers and slots, channel entries,
                                    response and route FIFOs, order registers
   blend         9      128         request walks, vector receive and edges,
                                    packing position
   bgest         22     378         decimation sums and beats, minimum search,
                                    band control, sequencing, load
   devtrk        13     332         capture, frame record, position, minimum,
                                    sequencer
   ============  =====  ==========  ==============================================

``make equiv-commit`` proves the synthesized netlist of release 2.1 equal to
that of release 2.0 (commit 507dede) register by register, with each gate
read as the enable of its flops (``clock_gates: as_enables``), and release
2.0's netlist equal to its RTL. The proof took 50 s. With one enable term
dropped (the ``start`` term of a blend walk gate, ``p1_start`` of the pixel
column gate, and a term of a decimation sum gate) the proof fails and names
the bank. The locked bench passes 16 of 16 items, coverage 3 of 3, and the
mutant check 2 of 2 with 86.7% of all mutants and 90.0% of control mutants
caught (run B6, 40 minutes on a loaded machine).

Six mutants survived. None of them lies on a new gate.

.. table:: Surviving mutants of run B6

   =======  ===================================================================
   draw     change
   =======  ===================================================================
   all      ``u_regs.u_port_reg.u_ack_sync.stage1`` never reset
   all      bit 3 of a constant inverted in the write channel's burst slack
   all      ``u_bgest.u_control.band_height[3]`` stuck at 0
   all      ``p1_abort`` stuck at 0 in the device frame record
   control  ``resume_y[2]`` stuck at 0 in the ridge packing row
   control  ``u_axi_master.u_read.rvalid_q`` never reset
   =======  ===================================================================

The testbench is locked for this release, so these survivors get no new
test here and are listed as weaknesses of the bench.

2 Trials of the tree
====================

The trials are named K1 to K9 here, since P1 and P2 name runs of release
1.0. The commit messages of this release call them P1 to P9, and the fills
T5 and T6 of section 3 P8f and P8g.

Each trial below started from the placement of the gated RTL (or, for the
TT rows, from that of release 2.0) and was judged before routing by the
tree builder's own latency and skew, then after routing by the project's
clock check at the slow corner. The TT rows estimate power on the placed
layout (``make power-estimate``) with the activity of run S38; the other
figures are sign-off's. A dash marks a figure the trial did not reach.

.. table:: Trials of the clock tree (slow corner)

   =====  ===========================================  ================  ======================  =======================================
   trial  settings                                     before routing    after routing           outcome
   =====  ===========================================  ================  ======================  =======================================
   TT0    release 2.0 netlist; sinks 0.16, above 0.25  1.80 to 2.31 ns   --                      3,334 buffers; tree 20.1 to 15.8 mW;
                                                                                                 one track over at global route
   TT1    sinks 0.20, above 0.25, no sg13g2_buf_16     2.09 to 2.63 ns   --                      4,701 buffers; tree 14.6 mW
   TT2    sinks 0.20, above 0.30                       1.51 to 2.00 ns   --                      4,059 buffers; tree 15.6 mW; one track
                                                                                                 over at global route
   K1     gated RTL; sinks 0.20, above 0.30,           2.08 to 2.63 ns   insertion 2.835 ns,     46.51 mW, 404.6 pJ; skew fails, flops
          SRAM lead 0.4                                                  skew 0.781 ns           spread 0.497 ns, SRAM lead up to 0.51 ns
   K1b    K1 with each gate moved to its flops'        2.21 to 2.77 ns   --                      placed latency worse by 0.15 ns; dropped
          median
   K2     K1 with gate cloning allowed                 2.08 to 2.63 ns   --                      no clone made, tree as K1; dropped
   K3     K1 with a skew aim of 0.2 ns                 2.08 to 2.62 ns   --                      tree as K1; dropped
   K4     K1 with SRAM lead 0.25                       2.26 to 2.72 ns   --                      one track over at global route
   K5     sinks 0.16, above 0.25, SRAM lead 0.4        2.27 to 2.81 ns   insertion 2.945 ns,     no room for the fill
                                                                         skew 0.698 ns
   K6     sinks 0.12, above 0.30                       2.51 to 3.04 ns   --                      stopped in routing repair
   K7     sinks 0.12, above 0.25 (release 2.0 aims)    2.51 to 3.04 ns   --                      stopped in routing repair
   K8     sinks 0.25, above 0.30, SRAM lead 0.25,      2.13 to 2.54 ns   insertion 2.726 ns,     layout R7; 3,927 buffers; 46.16 mW,
          no Metal5 hold-back                                            skew 0.593 ns           401.6 pJ; SRAM lead 0.32 to 0.40 ns
   K9     K8 with six trunk levels on the wide rule    2.13 to 2.54 ns   insertion 2.719 ns,     no gain; dropped
                                                                         skew 0.612 ns
   =====  ===========================================  ================  ======================  =======================================

The gates are the cause of the deeper tree. A gate's branch holds the gate
and up to three levels behind it, and the tree builder balances every other
branch to it, so the aims of release 2.0 reached 3.04 ns before routing
(K7) where they had reached 2.61 ns without the new gates. Slower edges at
the sinks take levels out of every branch. At 0.20 ns the gated words of the
frame store's buffers ended 0.27 ns after the median flop (K1); at 0.25 ns
they end 0.20 ns after it, and the skew to the earliest SRAM clock pin
falls to 0.593 ns (K8). Trials K6 and K7 stopped where routing repair found
a spare cell's tie net that no move could mend, and were not pursued since
their trees were too deep already.

Trials K1, K4 and the TT trials each left one horizontal track over at
global route, at the pin edge of the search-band row in K4 and in the
column north of band B in K1. Metal5 carries no pin access, so it now holds
nothing back in global routing (it held 10%), and K8 and the release build
routed globally with no overflow.

3 Fill and the tree
===================

The fill couples into the tree's wires. ``make fill-timing`` scales the
flow's extraction by the fill's share, or extracts the routed DEF again with
the fill floating or grounded. The table gives insertion at the slow corner
with the project's clock check, and the worst setup and fast-corner hold.

.. table:: Fill estimates of layout R7 (estimates)

   ==============  ====  ==============  ==============  =========  ===============
   parasitics      fill  Metal3, Metal5  insertion (ns)  skew (ns)  hold, fast (ns)
   ==============  ====  ==============  ==============  =========  ===============
   flow, grounded  T4    35.7%, 35.7%    2.924           0.585      +0.033
   DEF, grounded   T4    35.7%, 35.7%    3.032           --         +0.021
   flow, grounded  T5    37.1%, 38.0%    2.933           --         +0.032
   DEF, grounded   T5    37.1%, 38.0%    3.042           --         +0.020
   none, flow      T6    36.9%, 37.1%    2.726           0.593      +0.048
   none, DEF       T6    36.9%, 37.1%    2.826           0.612      +0.039
   flow, floating  T6    36.9%, 37.1%    2.868           0.592      +0.038
   flow, grounded  T6    36.9%, 37.1%    2.892           0.593      +0.035
   DEF, floating   T6    36.9%, 37.1%    2.972           0.614      +0.027
   DEF, grounded   T6    36.9%, 37.1%    2.999           0.612      +0.023
   ==============  ====  ==============  ==============  =========  ===============

T4 is the fill of release 2.0, T5 the same with 1.0 um slots on Metal3 and
Metal5 for a margin of two points over their 35% minimum, and T6 the fill of
release 2.1, which also keeps 0.8 um further off every clock wire on each
metal layer. With T6 every case stays within 3.0 ns of insertion, by 1 ps
in the worst, the grounded fill with the DEF extracted again, and within
0.7 ns of skew. The keep-out costs Metal3 0.2 points and Metal5 0.9 points
of density against T5.

4 Cost and gain
===============

The table sets layout R7 of release 2.1 beside layout R6 of release 2.0.
Release 2.0's figures are those of its release runs S38 and S39 (clean
checkout C4), its fill estimate T3 and its comparison run X1 (*Release 2.0
against release 1.1*). Release 2.1's come from its release runs S42 and S43
(clean checkout C5, whose routed DEF and netlist equal those of trial K8), its
recording runs S40 and S41, the fill estimate T6 and the global route of
K8. Energy and power rest on activity without cell delays at the typical
corner, so they are estimates.

.. table:: Release 2.1 against release 2.0

   ===================================  ====================  ====================  ===============
   figure                               release 2.0 (R6)      release 2.1 (R7)      runs
   ===================================  ====================  ====================  ===============
   energy per cycle                     575.7 pJ              401.6 pJ (-30.2%)     S38, S40
   clock (tree and gates)               166.4 pJ              96.1 pJ               S38, S40
   sequential                           304.3 pJ              202.5 pJ              S38, S40
   combinational                        35.2 pJ               33.1 pJ               S38, S40
   macro                                69.9 pJ               69.9 pJ               S38, S40
   internal, switching, leakage         465.7, 109.8, 0.2 pJ  317.3, 84.1, 0.2 pJ   S38, S40
   ``pix_in``                           11.6 pJ               8.5 pJ                S38, S40
   ``ridge``                            194.7 pJ              170.3 pJ              S38, S40
   ``bgest``                            51.9 pJ               34.5 pJ               S38, S40
   ``devtrk``                           46.1 pJ               33.3 pJ               S38, S40
   ``blend``                            34.3 pJ               25.9 pJ               S38, S40
   ``axi_master``                       129.1 pJ              75.1 pJ               S38, S40
   ``regs``                             24.3 pJ               5.1 pJ                S38, S40
   spare pool                           5.9 pJ                5.8 pJ                S38, S40
   ``clk_core`` trunk                   77.4 pJ               43.0 pJ               S38, S40
   power at 8.70 ns                     66.17 mW              46.16 mW              S38, S42
   power at 8.33 ns                     69.10 mW              48.20 mW              S39, S43
   placed cells                         81,842                78,796                S38, S42
   cell area (um2)                      1,842,614             1,802,835             S38, S42
   utilization routed                   70.9%                 70.1%                 S38, S42
   clock buffers, clock gates           4,350, 331            3,927, 429            S38, S40
   routed wire (m)                      5.83                  5.73                  S38, S42
   global-route wire (m)                7.68                  7.52                  X1, K8
   worst gcell use at global route      145%                  133%                  X1, K8
   95th percentile gcell use, band B    92%                   92%                   X1, K8
   setup at 8.70 ns (slow)              +1.422 ns             +1.164 ns             S38, S42
   setup at 8.33 ns (slow)              +1.052 ns             +0.794 ns             S39, S43
   hold (fast)                          +0.055 ns             +0.037 ns             S38, S42
   ``clk_core`` insertion, skew         2.679, 0.578 ns       2.726, 0.593 ns       C4, C5
   insertion with fill (estimate)       2.68 to 2.93 ns       2.73 to 3.00 ns       T3, T6
   skew with fill (estimate)            at most 0.578 ns      at most 0.614 ns      T3, T6
   hold with fill, fast (estimate)      +0.021 ns             +0.023 ns             T3, T6
   clock edge at the registers (typ)    64 ps                 124 ps                S38, S42
   static IR drop, worst rail           0.094%, 0.098%        0.063%, 0.066%        S38, S39, S42, S43
   DRC (kit's deck)                     0, 0                  0, 0                  S38, S39, S42, S43
   layout time, synthesis to finish     118 s                 188 s                 C4, C5
   ===================================  ====================  ====================  ===============

The gates buy most of the saving. The flops on an ungated clock fall from
6,130 to 3,043 and their energy from 254.8 pJ to 127.3 pJ a cycle, and the
tree's own energy falls from 166.4 pJ to 96.1 pJ, since the gates stop the
branches behind them and the slower edges take 423 buffers out. The macros
are untouched, and the combinational energy falls by 2.1 pJ, as the enable
multiplexers that the gates replace are gone.

The cost is in timing. Setup slack falls by 0.26 ns at both periods. The
worst path of release 2.0 was the search band's SRAM read into its output
register; that of release 2.1 starts at a window register of the ridge
filter behind its new gate (``window_edge[4]`` to ``f_diff0[18]`` in
``u_ridge.u_horiz``), which is clocked 0.078 ns after the flop it feeds,
against 0.012 ns in release 2.0 (flow extraction, slow corner). Hold
at the fast corner falls to +0.037 ns. Insertion grows by 0.047 ns and
skew by 0.015 ns, and the fill estimate reaches the insertion limit within
1 ps, where release 2.0 kept 0.07 ns. The cells fall by 3,046 and the cell
area by 2.2%, the multiplexers of the gated banks outweighing the new gates.
The layout time was taken on 8 threads in C5, beside the four-state check,
against 6 in C4, and both are single runs.

Glitch power was not measured for either release. The gates remove the
clock edges of idle flops, which carry no glitches, and the enable
multiplexers, whose outputs could glitch on every load; a gate's enable
input can itself glitch, but the gate's latch holds it while the clock is
high. No measure here adds combinational depth on a data path.
