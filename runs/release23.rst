.. ===========================================================================
.. release23.rst
.. Repairs of release 2.3, layout R9 and its runs
.. ===========================================================================

===========================
Repairs of release 2.3
===========================

Release 2.3 mends three faults of release 2.2's RTL that lost or corrupted
data in cases that the specification allows, judges the clock tree with the
slow corner's parasitics, and runs the kit's full DRC deck on the filled
GDS. The RTL changes give a new netlist, so the block is laid out again
with release 2.2's flow, targets, die and pins. Layout R9 carries the first
two repairs and was signed off at all three grades (run C12). Layout R10
adds the third, a queue in front of the ridge's line buffers for a narrower
frame at the minimum gap of the specification, section 6.4, and is the
layout of the release (section 7).

1 Abort on a frame's second pixel
=================================

``pix_in`` raises ``p1_abort`` in the cycle after ``p1_start`` when a
frame's second pixel aborts it, which is the cycle of that frame's own
``px_first``. An abort of an older frame by a new start comes one cycle
earlier. Four units gave ``px_first`` priority in that cycle, so the frame
that had just ended stayed open in them. In every unit that takes both
signals, an abort in the cycle of ``px_first`` now ends the frame that
starts there.

.. table:: Units that take a frame start and the abort

   ====================  ====================================================  ==========================================
   unit                  release 2.2                                           release 2.3
   ====================  ====================================================  ==========================================
   ``devtrk_frame``      ``busy`` and ``capturing`` stayed set, so             the abort wins and the tracker stays idle
                         ``match_busy`` held and every later start was
                         dropped
   ``devtrk_capture``    ``arm`` won over ``cancel``                           ``cancel`` wins
   ``devtrk_position``   took the abort as one of the older frame and          position and window origins keep their
                         restored the position from before the last good       values, so ``POS`` stays at its value from
                         frame                                                 before the aborted frame
   ``bgest_decimate``    opened the frame and cancelled the older frame's      the frame is never opened
                         tagged entries and tile match
   ``ridge_linebuf``     the frame stayed open until the next start            the frame is not opened
   ====================  ====================================================  ==========================================

``bgest_control``, ``regs_frame``, ``pix_in`` and the AXI master take both
signals too, and needed no change. The testbench run ``frame_errors`` gains
both cases of the fault: a frame aborted on its second pixel after a good
frame whose device match has ended, followed at once by a whole frame, and
one-pixel frames in consecutive cycles after the first frame of a reset
with TIP (152, 52), followed at once by a whole frame.

.. code-block:: text

   release 2.2:  register 0x00c reads 0x00000a06, expected 0x00000004
                 register 0x030 reads 0x00010002, expected 0x00000002
                 device record ... expected 000988b00058fefd, read 0002c1400000f5ec
   release 2.3:  frame_errors passes (record 000988b00058fefd, POS (139, 38))

2 Pass 2 reads of words that no frame wrote
===========================================

``blend_ref_req`` and ``blend_dref_req`` chose the previous-output beats to
request, and ``blend_align`` the beats to take, each from its own reading of
the tile vectors and device record that pass 2 reads back. They agreed only
for vectors within +-16 and for records with the window inside the frame
and the vector within +-24, and nothing emptied a read stream between
frames. A frame whose pass 2 read a word that no frame wrote left beats and
a request in its stream for every later frame.

``blend_vectors`` now decodes each word once as it is loaded: each tile
vector component is held to -16 to +16, the device vector to -24 to +24 and
the window origin to the frame. The requesters and ``blend_align`` read the
same stored values, so they agree for every word. As a second guard, two
counters keep the beats owed to the tile and device streams, the holding
registers drop every beat that comes back between frames, and a pass 2
starts only when both streams owe and hold nothing. In a clean frame that is
already so, and the start is not delayed. A request still waiting in the
master is issued before the next pass 2 starts, and its data is dropped.

The testbench run ``write_stalls`` gains the case: four frames of 256 x 256,
the second without WREADY through its pass 1, so that its pass 2 reads
tile vectors far outside +-16 and a device record with its window below the
frame. The frames after it must blend exactly; the damaged frame's output is
not compared, since the specification leaves it undefined.

.. code-block:: text

   release 2.2:  record 9 output x 0..3, y 0: expected 184818f318b816f5, read 188c18f318b81785
                 (16,296 mismatches)
   release 2.3:  write_stalls passes

3 A narrower frame at the minimum gap
=====================================

The specification, section 6.4, lets a frame that is narrower than the one
before it start 3 x (W_prev - W) cycles after that frame's last pixel. The
run ``narrow_gap`` sends 512 x 192 then 256 x 128, 768 x 192 then
512 x 128, and widths of 1024, 768, 512 and 256 in turn, each narrower frame
exactly that many cycles after the wider one, one pixel a cycle. On the
ridge of releases 2.2 and 2.3 as first built (layout R9) it fails, and it
passes with one cycle more:

.. code-block:: text

   BENCH ERROR record 2 vesselness x 0..7, y 0: expected 000000ffff60a5a6, read 000000ffffff0000
   BENCH ERROR record 4 vesselness x 0..7, y 0: expected 000000ffff589493, read 000000ffffff0015
   BENCH ERROR record 7 vesselness x 0..7, y 0: expected 000000ffff5fa2a5, read 000000ffffff0000
   BENCH ERROR record 8 vesselness x 0..7, y 0: expected 000000ffff579291, read 000000ffffff0004
   BENCH ERROR record 9 vesselness x 0..7, y 0: expected 000000ffff5a9798, read 000000ffffff0011
   BENCH FAIL

The ridge filter takes one column a cycle. With the last pixel in cycle t,
the flush of the last three rows needs 3 W_prev columns, in cycles t + 1 to
t + 3 W_prev, because every cycle up to t carries a column of the frame
itself. The new frame's first column comes with its pixel (0, 3), in cycle
t + g + 3 W. At g = 3 (W_prev - W) that is the flush's last cycle, so there
are 3 W_prev - 1 column slots for 3 W_prev flush columns, and the line
buffer control dropped the new frame's column.

``ridge_linebuf`` now takes its pixels from a registered head with a queue
of three entries behind it. A pixel of row 3 or below that meets the flush
waits at the head, and the pixels behind it wait in the queue, so every
line buffer write moves with its column. The read of row y - 6 therefore
still comes before row y overwrites that pair, and the new frame's writes
stay behind the flush reads by d - L cycles or more, where d = W_prev - W is
at least 256 and L, the wait, at most 3. Each narrower frame at the exact
gap adds one cycle of wait, so widths of 1024, 768, 512 and 256 in turn
fill the queue. The queue empties in idle input cycles, and while no flush
runs, when an even pixel of rows 0 to 2 and the odd one behind it are
written as one pair. A wider frame therefore empties it within its first
rows. Because pixels can be held back, an abort now kills the frame's
columns in the cycle in which it arrives, from frame state kept at the
port, and the start values of a frame (``s1_*``) are held in two entries
until its first pixel leaves the queue. Every output of the ridge comes one
cycle later than before, and up to three more after a chain of narrowings,
which the specification's latency table now gives.

The change adds 537 cells to the synthesized netlist (57,628 as sign-off
counts it, 0.9% more). ``narrow_gap`` passes (run N2), and ``make ci`` now
runs it, since the sign-off bench takes at most 12 runs and leaves it out.
Scratch runs of the simulator outside the project's runs passed: a wider
or equal frame right behind a narrowing, gaps one cycle longer, and frames
cut in row 3 while the queue was full, followed by one-pixel frames and an
abort on a second pixel. With every gap one cycle shorter, which the
specification does not allow, only the first vesselness line of the
narrower frames was wrong, and nothing hung. The layouts of this RTL are
R10 and R11 (section 4).

4 Layout R9
===========

R9 is release 2.2's flow on the new netlist (57,091 cells as sign-off
counts the synthesized netlist, 82 more than release 2.2), with three
changes. Placement takes out the buffers
that the timing passes of global placement put on the SRAM outputs (517 of
them) and marks those nets untouched, which completes measure T2 of the
specification, section 14.2. The tree is asked for an SRAM lead of 0.27 ns
in place of 0.25 ns, and the hold repair after global route gives the
registers behind data inputs 0.1 ns more margin. Each trial was run from placement or from the clock
tree to the finish stage, and judged by its global route, the finish
stage's slacks and the clock check at the slow corner's parasitics.

.. table:: Trials of layout R9 at 7.50 ns

   =====  ============================================  ==========  ========  ===========  ==============
   trial  change against the one before                 global      setup,    insertion,   SRAM lead (ns)
                                                        route       hold      skew (ns)
   =====  ============================================  ==========  ========  ===========  ==============
   R9a    release 2.2's flow                            clean       -0.024,   --           --
                                                                    --
   R9b    SRAM outputs marked before global placement   1 track     --        --           --
   R9c    R9b, Metal2 held back 43% (45%)               1 track     --        --           --
   R9d    R9b, Metal2 40%                               1 track     --        --           --
   R9e    R9d, Metal3 25% (30%)                         1 track     --        --           --
   R9f    R9b, clock nets above the leaves on           clean       +0.210,   2.596,       0.180-0.473
          Metal4-Metal5                                             +0.055    0.729
   R9g    R9f for the gated trees only                  1 track     --        --           --
   R9h    buffers taken off after global placement      clean       +0.201,   2.633,       0.225-0.435
                                                                    +0.040    0.682
   R9i    R9h, a skew aim of 0.15 ns (0.2 ns)           clean       same DEF  2.633,       0.225-0.435
                                                                    as R9h    0.682
   R9j    R9h, an SRAM lead of 0.27 ns (0.25 ns)        clean       +0.152,   2.605,       0.257-0.384
                                                                    +0.069    0.584
   R9k    R9h, a lead of 0.28 ns                        1 track     --        --           --
   R9l    R9h, a lead of 0.30 ns, and with a skew aim   1 track     --        --           --
          of 0.15 ns
   R9m    R9h, a lead of 0.23 ns                        clean       +0.176,   2.708,       0.250-0.400
                                                                    +0.071    0.616
   R9n    R9j, 0.1 ns more hold margin for the          clean       +0.152,   2.635,       0.272-0.375
          registers behind data inputs                              +0.067    0.600
   =====  ============================================  ==========  ========  ===========  ==============

R9a missed setup at the finish stage on five reads of ``u_bgest.u_sb1``, by
up to 0.024 ns, each through a repair buffer of 0.113 ns on the SRAM output.
Marking the SRAM outputs before global placement (R9b) removed every such
buffer, but the placement moved enough that global route left one track
over at one gcell edge among the clock-gate branches of the AXI master,
with 20 nets through it, 13 of them clock nets. Holding back less of Metal2
or Metal3 (R9c to R9e) only moved the edge. R9f routed those branches on
Metal4 and Metal5 and was clean, but the tree's arrivals moved and the skew
reached 0.729 ns. R9h keeps R9a's placement, takes the buffers out after
global placement and is clean at global route. Two SRAM pins then led the
median flop by only 0.225 ns, outside the planned 0.4 +- 0.15 ns. A lead of
0.27 ns (R9j) gives 0.257 to 0.384 ns, and its reads are the worst paths
at the finish stage (``u_ridge.u_lb0`` and ``u_lb3``, +0.152 ns), with no
repair buffer on any. Global route stays fragile at that edge: two of the
lead trials stopped on one track.

Sign-off timed R9j at 7.50 ns with setup +0.178 ns but hold 0.007 ns short
at the fast corner on one path, ``pix_tdata[10]`` into
``u_pix_in.in_data[10]`` (run Y2). The port budgets count from the register
nearest the mean clock arrival. Sign-off takes it one corner at a time, and
at the fast corner its reference clocks at 0.991 ns and the pixel register
at 1.145 ns. The flow times both corners in one session, where the
reference is the register nearest the mean at both, and it had found the
path with room. The repair after global route now gives the 132 registers
whose D input a data port reaches through buffers 0.1 ns more hold
uncertainty, as it does the SRAM inputs (R9n). Sign-off then passed setup
(+0.192 ns) and hold (+0.058 ns) at 7.50 ns in every mode and corner
(run Y3). R9n is R9.

4.1 Layout R10
--------------

R10 is R9's flow on the netlist with the line buffer queue (57,628 cells as
sign-off counts the synthesized netlist, 537 more than R9). With R9's
settings (R10a) global route was clean and the finish stage met timing, but
the clock check at the slow corner failed: the two window SRAMs of the
device tracker led the median flop by only 0.217 ns, and the skew from the
earliest SRAM pin to the gated words of the AXI master's vector buffer was
0.721 ns. The tree is asked for the SRAM lead as skew and overshoots it by
different amounts at each pin, so each trial below changes the lead alone,
from the clock tree to the finish stage.

.. table:: Trials of layout R10 at 7.50 ns

   =====  =========================  ==========  ==================  ===========  ==============
   trial  SRAM lead asked for        global      setup, hold (ns)    insertion,   SRAM lead (ns)
                                     route                           skew (ns)
   =====  =========================  ==========  ==================  ===========  ==============
   R10a   0.27 ns (R9)               clean       +0.044, +0.055      2.589,       0.217-0.450
                                                                     0.721
   R10b   0.25 ns                    clean       -0.004, +0.052      --           --
   R10c   0.26 ns                    clean       -0.067, +0.061      --           --
   R10d   0.28 ns                    clean       -0.047, +0.058      --           --
   R10e   0.29 ns                    clean       +0.067, +0.066      2.640,       0.286-0.443
                                                                     0.666
   =====  =========================  ==========  ==================  ===========  ==============

R10b to R10d stopped at the finish stage, short of setup at the slow corner
by up to 0.067 ns: on the reads of ``u_bgest.u_cur1`` in R10c and R10d, and
on a path of the ridge's horizontal filter in R10b. R10e passed the finish stage and the clock check,
with the register spread down from 0.498 ns to 0.358 ns, and is R10. Its
worst setup paths at the finish stage are SRAM reads, as on R9.

4.2 Layout R11
--------------

The release runs of R10 (run C13) failed sign-off's electrical check at
every grade and corner: 23 SRAM data outputs of ``u_devtrk.u_win1``,
``u_win3``, ``u_bgest.u_sb1`` and ``u_cur1`` drove more than the macro's
limit of 64 fF at the slow corner, up to 94.3 fF on
``u_devtrk.u_win1.u_mem/A_DOUT[60]``. Each such output drives its read
register alone, and the nets are left untouched from placement on, so that
no repair buffers a read. On R10 placement had put 23 of those registers
421 to 601 um from their macro, where R9's worst output drove 14.4 fF. The
finish stage's own report of limits lists every SRAM output with a limit
of zero, so it did not tell these apart, and the trials of R10 judged
timing and the tree alone.

The repair stage, which already mends partly extracted nets on the routed
database, now also puts a buffer just outside the macro edge at the pin of
every SRAM output routed over 400 um, legalizes only the new cells and
routes incrementally. R11 is R10 with that stage; placement, tree and
global route are R10's. Each trial below ran the repair and finish stages on
R10's routed database, and the last two columns are sign-off's (``--only
slack,electrical`` at 7.50 ns).

.. table:: Trials of the SRAM output buffers at 7.50 ns

   =====  ========================  =======  ===========  ============  ============  ===========
   trial  outputs buffered          buffers  finish       sign-off      sign-off      worst load
                                             stage setup  setup (ns)    electrical    (fF)
   =====  ========================  =======  ===========  ============  ============  ===========
   R11a   over 300 um, buf_4        44       -0.015       --            --            --
   R11b   over 400 um, buf_8        27       +0.067       +0.045        pass          63.2
   R11c   load over 40 fF by the    53       +0.053       +0.007        pass          46.3
          nominal extraction,
          buf_8
   =====  ========================  =======  ===========  ============  ============  ===========

With ``sg13g2_buf_4`` the buffer cost the read of ``u_bgest.u_cur1.rdata[2]``
more than the lighter load saved the macro. ``sg13g2_buf_8`` made the
buffered reads faster than before (``u_devtrk.u_win1.rdata[53]`` gained
0.086 ns at the finish stage). R11c kept every output under 47 fF, but the
buffers crowded the pins of ``u_bgest.u_sb0`` and ``u_sb1``, and a hold
delay cell on an address net of ``u_sb0`` was routed around them to a load
of 178 fF, which left 0.007 ns of setup. R11b is R11. Its worst SRAM
output is ``u_bgest.u_sb1.u_mem/A_DOUT[18]`` at 63.2 fF, a 294 um net
whose load per um is the highest of all, 0.8 fF inside the limit.

5 Clock tree at the slow corner
===============================

``make check-clock`` read the flow's SPEF, a nominal extraction without the
corner's scaling. It now extracts the routed DEF as the slow timing views
are, with the capacitance scaled by 1.12 as sign-off scales it, and redoes
the extraction whenever the DEF changes. On R8 that extraction gave the
same figures as sign-off's own slow-corner SPEF
(``parasitics/slow_1p08V_125C.spef``) in the same check, and the same
arrival at each SRAM clock pin. The check now also fails where a register
or a macro clock pin is reached by no clock. Its fault (``sram_clock_on_root``)
extracts again and fails with the SRAM on the root (skew 2.561 ns), and
passes on the clean layout.

.. table:: Clock tree of clk_core at 7.50 ns

   ======  ========================================  ===========  ========
   layout  parasitics                                insertion    skew
   ======  ========================================  ===========  ========
   R8      flow SPEF, nominal (release 2.2's check)  2.355 ns     0.581 ns
   R8      slow corner                               2.611 ns     0.623 ns
   R8      slow corner, grounded fill                2.775 ns     0.604 ns
   R9      slow corner (runs C8 and C9)              2.635 ns     0.600 ns
   R9      slow corner, grounded fill (run T8)       2.797 ns     0.633 ns
   R10     slow corner (run C13)                     2.640 ns     0.666 ns
   R11     slow corner (run C14)                     2.640 ns     0.665 ns
   R11     slow corner, floating fill (run T9)       2.757 ns     0.649 ns
   R11     slow corner, grounded fill (run T9)       2.778 ns     0.651 ns
   ======  ========================================  ===========  ========

6 DRC with the extra rules
==========================

A release run of a block over 10,000 cells leaves out the deck's extra
rules. ``make drc-full`` runs sign-off's drc check alone, without
``--release``, on the filled GDS, and fails unless the check passed with
the extra rules. On R8 (run D1) it checked 862 rules, 272 of them extra, in
3,294 s, with up to 15 GB for four KLayout runs at once, and found no
marker. The SRAM macros are the kit's and are checked at their boundary
only.

Run D2 is ``make drc-full`` on the filled GDS of R9, byte for byte the GDS of
run C9. It passed with no marker in 3,562 s (about an hour). Four earlier
attempts beside the release runs were stopped to give the release runs
memory (run D2a).

Run D3 is ``make drc-full`` on the filled GDS of R10, byte for byte the GDS
of run C13. It passed with no marker in 2,910 s, while other runs shared
the machine.

Run D4 is ``make drc-full`` on the filled GDS of R11, on a copy of C14's
build whose GDS is byte for byte C14's. It passed with no marker in 3,541 s,
after the release runs of C14 had finished their own DRC and LVS.

7 Release run
=============

Run C8 was ``make signoff -j3 SIGNOFF_JOBS=5 SIGNOFF_FLAGS="--release
--record"`` from a clean checkout of d269895, with an empty build folder and
HOME. It built R9, whose routed DEF is byte for byte the one of the build
that the trials and run D2 used, and passed the project's own checks: the
clock check at the slow corner at every period (2.635 ns and 0.600 ns, SRAM
leads 0.272 to 0.375 ns), the scan shift through every chain, the
four-state reset, the floorplan and the density rules (TM2.c, the chip's
rule, aside). Sign-off then refused the flags at once ("CI and releases
compare figures with the record; write it in a run of your own"), after 24
minutes in all. The recording runs S50 to S52 (``--record --only
size,placement,routing,slack,exceptions,constrained`` on C8's build, one a
grade) then wrote twelve figures a grade, ten of them moved by R9, among the
excepted endpoints (6,932 to 6,966), on which a release run would have
failed. Power, energy and the bench keep release 2.2's recording.

Run C9 was ``make signoff -j3 SIGNOFF_JOBS=5`` from a clean checkout of
9706adf, with an empty build folder and HOME. It built R9 again, byte for
byte (routed DEF and filled GDS), passed the project's own checks, and ran
the three release runs side by side. Every check passed but one: the
mutants. Sign-off drew 30 mutants and the testbench caught 25 of them,
83.3% against the 85% required (control mutants 90.0% against 70%), at both
grades whose runs ended (S53 and S55). The draw is sign-off's own for this
RTL. Release 2.2's draw caught 26 of 30.

.. table:: Mutants that survive the testbench in runs S53 and S55

   ========  ==========================  ===================================================
   mutant    place                       change
   ========  ==========================  ===================================================
   1         ``sync_bit.sv``, line 15    ``u_regs.u_port_reg.u_ack_sync.stage1`` never reset
   3         ``blend_vectors.sv``,       bit 3 of a read-back vector byte inverted in the
             line 157                    test against -16 (``component < 8'hF0``)
   12        ``axi_master.sv``,          a constant bit of the write burst slack inverted
             line 378
   25        ``bgest_control.sv``,       ``band_height[3]`` stuck at 0
             line 119
   27        ``devtrk_frame.sv``,        ``p1_abort`` stuck at 0 as the condition that ends
             line 65                     the tracker's recording
   ========  ==========================  ===================================================

Mutants 3 and 27 sit in the repairs of this release. Mutant 3 changes no
output (*Surviving mutants and bench time*, section 6). Mutant 27 differs
only when an abort comes in the cycle in which the frame's device match
ends, which the ``frame_errors`` run now stimulates (run M2), so the
testbench catches 26 of the 30.

The release run of ``mctf_eco120.toml`` in C9 was stopped by the kernel for
want of memory after 13 of its checks had passed. The three release runs
held about 9 GB each, and a KLayout process of a run with the whole DRC
deck, stopped to make room, had outlived its stop with 3.8 GB (run D2a). The same command line then ran alone in the same
checkout on C9's build (S54). It passed 27 checks, power and the IR drop
(0.072%) among them, and was stopped unfinished in its mutant check, whose draw
is that of S53 and S55, when this record was closed.

.. table:: Release runs of C9 on layout R9

   ======  =========  =================  ========  ========  ========  =========  ======  ======
   run     grade      verdict            setup     hold      power     energy     IR      cells
   ======  =========  =================  ========  ========  ========  =========  ======  ======
   S55     133 MHz    FAIL, mutants      +0.192    +0.058    53.86 mW  403.9 pJ   0.080%  79,774
   S54     120 MHz    stopped, 27 pass   +1.022    +0.058    passed    --         0.072%  79,774
   S53     115 MHz    FAIL, mutants      +1.392    +0.058    46.47 mW  404.3 pJ   0.069%  79,774
   ======  =========  =================  ========  ========  ========  =========  ======  ======

Setup is at the slow corner and hold at the fast corner, in ns. Power and
energy are on the workload at the typical corner, from activity without
cell delays, so they are estimates without glitch power. Coverage is 99.4%
of lines and 98.7% of branches. The power rose 1.2% against release 2.2
(53.24 mW at 7.50 ns): the repairs added 82 synthesized cells and the hold
repair at the data inputs more delay cells, while 517 SRAM output buffers
went out.

Run C10 was ``make signoff -j3 SIGNOFF_JOBS=5`` from a clean checkout of
eb223e1, which holds the new ``frame_errors`` case and no open item. It
built R9 and passed the project's own checks, and its release runs were
stopped by hand to give the machine to layout R10 (section 3), so it
decided nothing.

Run C12 was the same command line from a clean checkout of 7ca3a7c, with an
empty build folder and HOME. It built R9 byte for byte once more (routed
DEF and filled GDS equal to C9's), passed the project's own checks, and ran
the three release runs side by side. The release run of ``mctf_133.toml``
was stopped by the kernel for want of memory after 12 of its checks had
passed, while the three runs' LVS and DRC and a CI run under ``nice`` shared
the machine, at about 48 GB in all. The same command line then ran alone
in the same checkout on C12's build (S58) while the other two ended.
All three ended ``SIGNOFF PASS``: S56 (115 MHz) with 31 checks, S57
(120 MHz) and S58 (133 MHz) with 30 each, ``lock``, ``record`` and the goals
among them, and ``faults`` in S56. The draw of the mutants is that of C9,
and the testbench caught 26 of the 30 (86.7%) and 18 of the 20 control
mutants (90%). Coverage is 99.4% of lines and 98.7% of branches. The last
line of each run's log:

.. code-block:: text

   SIGNOFF PASS mctf: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS mctf_eco120: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mctf_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. table:: Release runs of C12 on layout R9

   ======  =========  =================  ========  ========  ========  =========  ======  ======
   run     grade      verdict            setup     hold      power     energy     IR      cells
   ======  =========  =================  ========  ========  ========  =========  ======  ======
   S58     133 MHz    PASS, 30 checks    +0.192    +0.058    53.86 mW  403.9 pJ   0.080%  79,774
   S57     120 MHz    PASS, 30 checks    +1.022    +0.058    48.52 mW  404.2 pJ   0.072%  79,774
   S56     115 MHz    PASS, 31 checks    +1.392    +0.058    46.47 mW  404.3 pJ   0.069%  79,774
   ======  =========  =================  ========  ========  ========  =========  ======  ======

The recording runs REC11 (``--record --only size,placement,routing,slack,
exceptions,constrained,power`` on R10's build, one a grade) wrote the
figures of the netlist with the queue: 57,628 synthesized cells, 7,202
excepted endpoints, setup +1.245, +0.875 and +0.045 ns and power 46.69,
48.75 and 54.11 mW at 8.70, 8.33 and 7.50 ns.

Run C13 was ``make -k signoff -j3 SIGNOFF_JOBS=5`` from a clean checkout of
c8f5bd9, the RTL with the line buffer queue and the mutant item listed with
its ``tool:`` reason, whose build ran first and whose checkout was brought
to 97c8ead (the recorded figures of REC11 and the unit proofs) before the
release runs. It built R10 byte for
byte (routed DEF and filled GDS equal to R10e's) and passed the project's
own checks, and each release run then failed the electrical check on the
loads of 23 SRAM outputs (section 4.2). The runs were stopped after 14
checks a grade.

Run C14 was the same command line from a clean checkout of cef2cc7, which
adds the buffers on long SRAM outputs to the repair stage, with an empty
build folder and HOME. Every stage up to detailed routing gave R10's files
byte for byte, and the repair stage added 27 buffers (layout R11). It passed
the project's own checks: the clock check at the slow corner at every
period (2.640 ns and 0.665 ns, SRAM leads 0.286 to 0.443 ns), the scan shift
through every chain, the four-state reset, the floorplan and the density
rules (TM2.c, the chip's rule, aside). Each release run then passed every check but the mutants check, which a
release run fails while its item is open, so each ended ``SIGNOFF FAIL``
on that item alone. ``lock``, ``record`` (the figures of REC11 held within
2%), the goals and, in S59, ``faults`` passed. The draw of the mutants is
that of M6, and the testbench caught 25 of the 30 (83.3%) and 17 of the 20
control mutants (85%). Coverage is 98.4% of lines and 97.4% of branches.
The last line of each run's log:

.. code-block:: text

   SIGNOFF FAIL mctf (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL mctf_eco120 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL mctf_133 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The figures of the three runs are given below. Setup is at the slow corner
and hold at the fast corner, in ns. Power and energy are on the workload at
the typical corner from activity without cell delays, so they are
estimates without glitch power. Against R9 the power rose 0.5%, with the
537 cells of the queue and the 27 buffers.

.. table:: Release runs of C14 on layout R11

   ======  =========  ==============  ========  ========  ========  =========  ======  ======
   run     grade      verdict         setup     hold      power     energy     IR      cells
   ======  =========  ==============  ========  ========  ========  =========  ======  ======
   S61     133 MHz    FAIL, mutants   +0.045    +0.065    54.12 mW  405.9 pJ   0.073%  79,941
   S60     120 MHz    FAIL, mutants   +0.875    +0.065    48.75 mW  406.1 pJ   0.066%  79,941
   S59     115 MHz    FAIL, mutants   +1.245    +0.065    46.69 mW  406.2 pJ   0.063%  79,941
   ======  =========  ==============  ========  ========  ========  =========  ======  ======

Run C15 repeated the release run from a clean checkout of 37c6263, whose
RTL, constraints and flow are those of cef2cc7, with an empty build folder
and HOME. It built R11 again (routed DEF and filled GDS byte for byte
C14's), passed the project's own checks, and every figure of its release
runs equals C14's. The 120 MHz run S63 ended ``SIGNOFF PASS``: there the
equivalence proof of mutant 4 ended within its 20 s of CPU ("Networks are
equivalent"), so sign-off replaced the mutant by mutant 30, which the
``resets`` run catches, and the draw scored 26 of 30 (86.7%). In S62 and S64
the same proof, on the same proof model (``proof.blif`` equal in the three
runs), was stopped at 20 s, and both ended ``SIGNOFF FAIL`` on the mutant
item alone. Run C16 repeated the 115 and 133 MHz release runs in C15's
checkout, with ten jobs on the machine in place of fifteen, and both
failed again in the same way (S65, S66).

.. code-block:: text

   S63  SIGNOFF PASS mctf_eco120: 30 passed; not applicable: frozen, rebuilt, levels, faults
   S62  SIGNOFF FAIL mctf (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels
   S64  SIGNOFF FAIL mctf_133 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   S65  SIGNOFF FAIL mctf (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels
   S66  SIGNOFF FAIL mctf_133 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The proof of mutant 4 thus ends in time in one of the ten runs of the
check on this RTL (M6, M8, C14's three, C15's three and C16's two), and the
verdict of a release run rests on it alone. S63 printed that nothing failed
under its pending row and that the row can go if its fault is mended. The
fault, a proof limit of 20 s of CPU in place of about a minute times
``patience``, is not mended, so the row stays for every grade.

8 Open
======

* Sign-off's mutants check: 25 of 30 caught, with the item listed under a
  ``tool:`` reason and the unit proofs of ``make mutant-proofs`` standing in
  for three survivors (*Surviving mutants and bench time*, section 6). A
  release run fails while the item is open (section 7). The 120 MHz grade
  was signed off in S63, where the proof of mutant 4 ended in time; the
  115 and 133 MHz grades were not (S62, S64 to S66).
* The worst SRAM output load is 63.2 fF against 64 fF (section 4.2).
* The skew at the slow corner is 0.665 ns, inside 0.7 ns but not by the
  0.05 ns that the fill estimate aims at. With the fill grounded it is
  0.651 ns, and the worst setup slack at 7.50 ns +0.017 ns (run T9).
* A frame cut after whole lines sets the minimum gap of the frame after it
  (specification 6.4, design review DR-68).
* Global route of R9 stopped two trials on one track at the clock-gate
  branches of the AXI master (section 4). R10 and R11 route clean.
* The drain of the pass 2 streams never acts once the read-back words are
  held to range, so no run tests it (design review, DR-67).
