.. ===========================================================================
.. mutants.rst
.. Surviving mutants and the bench's run time
.. ===========================================================================

==================================
Surviving mutants and bench time
==================================

The whole sign-off run S1 (*Sign-off of the routed block*) left eight of
its drawn mutants alive (26 of 30 over all modules, 16 of 20 in control
logic), and its bench runs took 207 s, 97 s of them outside the workload.
Each survivor was traced in the RTL to the behaviour that it changes. Where
a stimulus within the specification could show that change, the bench was
given that stimulus and a check for it. The mutant was then applied by hand
to a copy of the project, where the affected run failed, and the same run
passed on the real RTL. The RTL is the frozen RTL of commit e72692e and was
not changed.

Run M1 is ``signoff run signoff/mctf.toml -j 10 --only
lock,design,bench,coverage,mutants`` with the bench of this record. It drew
the same mutants as S1, caught every mutant that S1 caught, and passed every
check it ran.

.. table:: Checks of run M1

   ==========  ======  =====================================================
   check       result  figure
   ==========  ======  =====================================================
   lock        pass    the locked limits equal the project's copy
   design      pass    14 of 14 items
   bench       pass    10 runs, 203 s in all
   coverage    pass    lines 99.10% (2,101 of 2,120), branches 98.48%
                       (908 of 922)
   mutants     pass    28 of 30 (93.3%), control 18 of 20 (90%)
   ==========  ======  =====================================================

1 Survivors
===========

The table gives, for each survivor of run S1, the change, what it does to
the design, and the run that now catches it or the reason why no run can.
Mutants 18, 19, 101 and 106 are caught in run M1 by the runs named. Mutants
1, 14, 99 and 107 survive run M1 as well.

.. list-table:: Survivors of run S1
   :header-rows: 1
   :widths: 6 22 38 34

   * - mutant
     - change
     - cause
     - answer
   * - 1
     - ``u_regs.u_port_reg.u_ack_sync.stage1`` loses its reset
     - The first flop of the acknowledge synchronizer then follows
       ``core_ack`` through ``rst_reg_n``. That reset drops the internal
       request, so ``core_ack`` falls within three ``clk_core`` cycles, while
       the reset of at least two ``clk_reg`` cycles and its release through
       ``reset_sync`` take over 100 ns. The flop therefore holds 0 at the
       release, as it does with its reset.
     - No test can exist under the stated clocks and reset width. Each
       reset lasts at least two cycles of its own clock, and frame
       processing goes on during ``rst_reg_n`` (*mctf interface*,
       section 5). The mutant differs only if ``clk_core`` stops during
       ``rst_reg_n``.
   * - 14
     - bit 3 of the constant ``9'h1FF`` in ``burst_slack[2]``
     - That arm is taken only when the decimated stream's buffer has more
       than 15 free words, but ``u_dec`` holds 12, so ``stream_free[2]``
       never exceeds 12. Coverage lists this arm as never taken.
     - Equivalent for every input, since the arm cannot be reached.
   * - 18
     - ``u_ridge.u_linebuf.resume_y[3]`` inverted
     - The stored bit then toggles every cycle, so the row of a frame's first
       vesselness pixel is right only when the ridge latency from the first
       column request has one parity. Without an idle cycle among pixels 1
       to 3 of row 3, it always had.
     - Caught by ``first_frame``, whose first frame now has an idle cycle
       before every third pixel of a line. The mutant writes vesselness
       below the frame (``write at 0x10220000 of 8 beats is outside the
       buffers (line 128, byte 0)``).
   * - 19
     - ``x_last[8]`` stuck at 1 in ``clamp_high`` of ``u_blend.u_align``
     - The right-edge clamp of the tile reference is lost at widths 256 and
       768, but only where the last tile of a line has a positive vector. The
       tile match never gives one, because such candidates read outside the
       frame.
     - Caught by ``borders``. The top-row tile vectors of its last frame
       are read back with SLVERR as other vectors, outward ones of 16 at
       both sides, which the design must use as they came (*mctf
       interface*, section 2.2). The real RTL clamps them as the model
       does. The mutant loses its place in the reference stream, and pass 2
       never ends (``no irq_frame_done for record 5``).
   * - 99
     - ``resume_y[2]`` stuck at 0 in ``next_y`` of ``u_ridge.u_pack``
     - ``resume_y`` is other than 0 only when row 3 of a narrower frame
       arrives while the last rows of the frame before are still flushed,
       that is, when the narrower frame starts less than
       3 x (W_prev - W) cycles after the previous frame's last pixel.
     - No test can exist under legal use, because the specification
       (*mctf: motion-compensated recursive noise filter*, section 6.4)
       requires the later start and leaves the first rows of a frame that
       starts sooner undefined.
   * - 101
     - ``u_pix_in.state`` loses its reset
     - After a core reset inside an accepted frame, the state stays in its
       frame, and the rest of that frame is taken under the reset snapshot.
       The ``resets`` run was meant to reset the core at line 30 of frame 1,
       but its line wait read the line counter of frame 0, so the reset came
       before frame 1 began and the frame was then ignored.
     - The line wait now follows the frame last queued. Caught by
       ``resets`` (``write at 0x00000000 is outside every frame-store
       region``).
   * - 106
     - ``in_valid`` inverted in ``held_skip`` of ``u_axi_master.u_dec``
     - After a lost beat, skipping then ends on an idle cycle with ``last``
       set, which the decimator holds while it builds the last beat of a
       burst. That beat goes out as a burst of its own with the right data,
       which the damaged-frame check accepted.
     - The damaged-frame check now also requires that no word of a burst is
       written after a lost one, since a lost beat is lost with the rest of
       its burst (specification, section 6.2). Caught by ``write_stalls``
       (``word 7 of line 10 written after a lost word of its burst``).
   * - 107
     - ``u_axi_master.u_read.rvalid_q`` loses its reset
     - A read beat is ``rvalid_q & running_d``, and ``running_d`` stays 0
       for two cycles after the core reset, by which time ``rvalid_q`` has
       been loaded again from ``m_axi_rvalid``.
     - Equivalent for every input.

Run B3 of the bench record (*Bench runs*, section 5) drew the mutants
again on the RTL with the late search band. It numbers mutants 99 and 107
of this record as 100 and 108 and adds one survivor, mutant 110, which the
table below answers. The change was applied by hand to a copy of the
project, and both copies ran ``--only bench`` with the zero rows, the end of
each match and the interrupts traced. The real RTL was not changed.

.. list-table:: Survivor of run B3
   :header-rows: 1
   :widths: 6 22 38 34

   * - mutant
     - change
     - cause
     - answer
   * - 110
     - ``row_gap[6]`` stuck at 1 in ``u_bgest.u_control``, on the input of
       the ``row_gap`` multiplexer that is taken while the counter is zero
       (reported against ``row_gap <= row_gap - 9'd1``)
     - The counter spaces zero vector rows. Its count from 511 after a
       written row is unchanged, but once at zero it now reloads 64 and
       counts down again, so ``gap_done`` is high for one cycle in 65. A
       zero row that was waiting for the count leaves at the same cycle as
       before. A zero row whose tile row becomes ready while the counter
       idles waits up to 64 cycles more. Its burst, ``bgest_done`` and the
       next frame's band hand-over come that much later, never sooner, so
       no gap between vector bursts shrinks and the words written are the
       same.
     - No check written from the specification can catch it, because the
       only difference is the time of those bursts and of what waits on
       them. The specification fixes the content and order of the vector
       rows but no cycle for a zero row, the end of pass 1 or pass 2
       (*mctf: motion-compensated recursive noise filter*, sections 3.5,
       3.8 and 6.4). With the change, all 15 bench items passed, and zero
       rows left 0 to 64 cycles later in every run. Only ``workload`` moved
       an interrupt (frame 1 by 174 cycles, frame 3 by 91), which gave a
       ``bench_frame_done_cycles`` of 1,377,090 against 1,376,999, well
       within the goal of 1,916,666.

Under the 48-cycle read bound the later hand-over cannot make a band late,
since the band is due about 29.9W cycles after the last pixel of its row,
7,700 cycles at the smallest width (specification, section 3.8). Under longer read latency
it could move a band across its deadline, but the specification does not
say when the loads of a band start, so a run placed on that edge would
follow the RTL and not the specification.

2 Bench changes
===============

The changes below were made to the testbench and its runs. No check was
removed.

* A line wait now follows the frame last queued. Before, it read a counter
  that kept the last line of the previous frame until the next frame
  started, so ``resets`` reset the core before frame 1 began, and
  ``registers`` committed its thresholds early in frame 1 instead of at
  line 60.
* A new pacing puts an idle cycle before every third pixel of a line. The
  first frame of ``first_frame`` uses it.
* The frame-store model can answer the next read of a given word with other
  data and SLVERR. ``borders`` uses it for the tile vectors of the top row of
  its last frame, whose expected output is computed by the model's blend
  with those vectors. That frame then leaves ``STATUS.bus_error`` set, which
  the run checks and clears.
* A frame that loses write beats is also checked for words written after a
  lost word of the same burst. Pass 1 writes each line in aligned bursts of
  eight beats, which the check takes as the bursts.

3 Run time
==========

The bench time is set by the device matches. A frame with history runs a
match of ceil(2401 / 8) x 1024 = 308,224 cycles at ``DEVICE_LANES`` = 8,
and the next frame cannot start, nor the frame's own pass 2, until it has
ended. The runs were shortened where a case allowed it:

* ``back_to_back`` uses frames of 256 x 192 in place of 256 x 832 and
  256 x 256. Its top half sends frame 3 once the match of frame 1 has ended,
  after clearing and setting ``CTRL.enable`` while frame 2 is dropped, so
  frame 3 has no history and no match of its own. The bottom half takes new
  bases, which clears the history, in place of a new height.
* The second case of ``tracking`` (a wire moving against the scene, two best
  blocks a SAD of 1 apart) moved into frames 0 and 1 of ``registers``,
  whose register checks need two frames with history anyway. The ``POS``
  check moved with it.
* The two frames of ``frame_errors`` that are ignored (before enable and
  under an illegal geometry) now stop after eight lines.

The table compares the runs of S1 and M1. Their seconds depend on the load
of the machine during each run, and the cycle counts do not.

.. table:: Bench runs, S1 against M1

   ==============  ==========  =========  ==========  =========
   run             S1 cycles   S1 (s)     M1 cycles   M1 (s)
   ==============  ==========  =========  ==========  =========
   first_frame     151,170     2.2        159,529     2.1
   resets          232,329     3.3        232,306     3.1
   write_stalls    346,416     4.7        346,426     4.9
   frame_errors    647,258     9.0        573,079     7.3
   registers       837,584     10.8       837,616     14.7
   borders         876,669     12.4       876,334     12.9
   back_to_back    1,773,515   24.2       1,003,318   13.4
   tracking        801,727     11.8       420,196     5.4
   band            1,333,782   19.1       1,333,782   22.0
   nine runs       7,000,450   97.3       5,782,586   85.7
   workload        8,975,736   121.3      8,975,736   117.7
   ==============  ==========  =========  ==========  =========

Outside the workload the runs now take 17% fewer cycles, about 80 s at the
simulation speed of run S1, against the 40 s aimed at. That aim is not met.
Nine frames with history remain, each needed by its case: frames 1 and 6 of
``back_to_back`` (the drops with the window at the top and at the bottom),
both moved frames of ``borders`` (the tip tracked in two corners), frames 1
and 2 of ``registers`` (the k-table bank and thresholds), the last frame of
``frame_errors`` (a good frame with the old history), the second frame of
``tracking`` and the moved frame of ``band``. Their matches alone take
2,774,016 cycles, about 39 s. In ``band`` the match runs under the frame,
whose 512 x 768 is the least that outlasts its window rows and the match.

4 Not checked
=============

* The sooner start of a narrower frame (specification, section 6.4) is not
  run, so mutant 99 is answered by the specification alone.
* Mutants 1, 14 and 107 rest on the reasoning in section 1. No formal proof
  was run for them beyond the sign-off command's own, which left them
  undecided.
* Mutant 110 of run B3 rests on the reasoning and the traced comparison in
  section 1. The sign-off command's proof left it undecided.
* Gate-level simulation was not run with the new bench.

5 Interrupt logic (release 1.1)
===============================

Release 1.1 adds ``IRQ_ENABLE`` and the level of ``irq_frame_done`` to the
register file. Run B5 of the bench record (*Bench runs*, section 7) drew
the mutants on that RTL. Its survivors are the five above (1, 14, 100, 108
and 110) under the same numbers, and none of the 51 mutants it drew lies
in the new logic.

The new logic was therefore mutated by hand in copies of the RTL, each
copy holding one change of the kind that the draw makes: one bit of an
operator, condition, constant or register inverted or stuck, or a lost
reset. Each copy was built with the bench and ran ``interrupts``. The table
below gives the changes by kind, and ``interrupts`` failed on every one of
the 97.

.. table:: Hand mutants of the interrupt logic

   ==========================================  =====  =============================================
   change                                      count  first report
   ==========================================  =====  =============================================
   enable bit stuck in the pin's AND           14     ``irq_frame_done is 0, expected 1``, or
                                                      ``high while no bit enabled by 0x00 is set``
   STATUS bit stuck in the pin's AND           14     the same, or ``with no frame outstanding``
   OR of the pin stuck or inverted             3      ``irq_frame_done is 0, expected 1``
   reset value bit inverted                    7      ``IRQ_ENABLE reads 0x00000003, expected 0x01``
   write data bit stuck                        14     ``IRQ_ENABLE reads 0x0000007e, expected 0x7f``
   register bit stuck                          14     the same kind of read
   read data bit stuck                         14     the same kind of read
   write address bit inverted                  10     ``IRQ_ENABLE reads 0x00000001, expected 0x7f``
   write select stuck or inverted              5      the same kind of read
   lost reset of ``IRQ_ENABLE`` or of the pin  2      ``IRQ_ENABLE reads 0x00000000, expected
                                                      0x01``, ``still high after rst_core_n
                                                      asserted``
   ==========================================  =====  =============================================

Two further changes, which are not of the draw's kind, pass every run. One
loads the pin from the present ``STATUS`` and ``IRQ_ENABLE`` in place of
the values of the same edge, the other from the present ``IRQ_ENABLE``
alone. Either makes the pin follow its bits one cycle late. No legal input
can show that cycle, because no port fixes the cycle in which an event sets
its bit (a frame is done after the write response of its last burst, with
no stated latency) or in which a register write lands behind the
synchronizers of the register port. The bench reads ``STATUS`` and
``IRQ_ENABLE`` through that port, so it checks the level against them but
not the cycle. The RTL was not changed.

6 Release 2.3
=============

Sign-off drew 30 mutants over all modules for the RTL of release 2.3 on
layout R9, without the line buffer queue, and the testbench caught 25 of
them in the release runs of C9 (83.3%, against the bar of 85%). Mutant 27
of that draw holds ``p1_abort`` at 0 as the condition that ends the device
tracker's record pulse. It differs only when an abort comes in the very
cycle in which the frame's device match ends: the match end then sets the
record pulse, so ``POS`` takes the aborted frame's result. The
``frame_errors`` run therefore sends a frame of 512 x 768 with history whose
line 732 is cut short, so that the abort, which comes back one cycle after
its ``pix_tlast``, meets the match end. On the RTL of R9 the match ends
375,115 cycles after the first pixel and the line has 333 pixels. On the
sign-off bench build of C9 with mutant 27 selected the run fails (``POS``
reads 0x001200c0 for 0x000e00b8), and with no mutant it passes (run M2).
The line buffer queue adds a cycle ahead of the tracker, so the line now
has 334 pixels, and with that RTL the run again fails with mutant 27 and
passes without it (run M4). The stimulus rests on the cycle of the match
end, so any change of latency ahead of the tracker needs it tuned again.

With the line buffer queue the draw is the same but for the queue's own
logic, and the testbench catches 25 of its 30 mutants (83.3%) and 17 of
the 20 control mutants (85%) (run M6, and the release runs of C14). The
table gives the survivors.

.. table:: Mutants of release 2.3 that survive the testbench

   ======  ===========================  ================================================  ==================
   mutant  place                        change                                            answer
   ======  ===========================  ================================================  ==================
   0       ``ridge_linebuf.sv``,        ``head_abort`` stuck at 0 in the queue's stall    none
           line 229
   2       ``sync_bit.sv``, line 15     ``u_regs.u_port_reg.u_ack_sync.stage1`` never     reset width
                                        reset
   4       ``blend_vectors.sv``,        bit 3 of a read-back vector byte inverted in      proof F1
           line 157                     the test against -16 (``component < 8'hF0``)
   13      ``axi_master.sv``,           bit 3 of the saturated slack 0x1FF of the         proof F1
           line 378                     decimated stream inverted
   26      ``bgest_control.sv``,        ``band_height[3]`` stuck at 0                     proof F1
           line 119
   ======  ===========================  ================================================  ==================

Mutant 2 is the first stage of the acknowledge synchronizer without reset
(section 1, mutant 1). It can show only if the core acknowledge is still
high two ``clk_reg`` edges after ``rst_reg_n`` is released, which the
specification's condition on ``clk_core`` during that reset rules out. The
bench runs both clocks at their stated periods, so no run can stop
``clk_core`` to show it.

Mutant 0 holds an abort entry at the head of the queue for one cycle more
when it meets a flush. The abort has already closed the frame, and the
queue then runs one entry behind until the next idle input cycle or pair
write, so by reading of the RTL the block's outputs do not change. That was
not proved. A miter of ``ridge_linebuf`` with its mutant fails in 15 steps,
on inputs that ``pix_in`` never gives (lines of one pixel and jumps in
``px_y``), so it shows neither a difference at the block's ports nor the
lack of one.

Mutants 4, 13 and 26 change no output, and ``make mutant-proofs`` proves
it at unit level with unbounded proofs (run F1):

* 4: a miter of ``blend_vectors`` with its mutant has equal outputs in every
  cycle. A flipped bit 3 keeps a byte inside its block of 16 values, so the
  test against -16 (0xF0) gives the same answer.
* 13: in ``axi_master`` the free count of the decimated stream never exceeds
  15 words, with five helper invariants of the 12-word buffer proved
  alongside, so the saturated arm is never taken. In the sign-off netlist
  the slack would read 383 where it reads 511, and ``write_stalls`` gives
  the same log with and without the mutant (run M5).
* 26: bit 3 of the band height is 0. ``pix_in`` raises ``p1_start`` only
  with ``can_accept`` or ``can_restart``, ``regs_frame`` then snapshots a
  height whose bits 5:0 are 0, and ``bgest_decimate`` and ``bgest_control``
  pass that bit on unchanged. Each unit's assumption is the property proved
  in the unit that drives it.

The proofs hold ``scan_mode`` at 0, start with reset asserted and model the
kit's clock gate as a latch and an AND. They cover functional mode only,
since scan mode opens every clock gate. Each has a variant that must fail
(``--bad``: bit 7 in place of bit 3, a decimated buffer of 16 words, a
height test of bits 5:4), and each variant fails. No cover statements were
run.

Sign-off replaces a mutant whose proof shows that it changes no output, and
its help counts a mutant as a survivor once its proof is still undecided
"after about a minute". It stops each such proof after 20 s of CPU
(``prlimit --cpu=20`` in the proofs' command files). With ``patience = 4`` in the configurations, which
multiplies every tool's time-out, the limit stayed at 20 s (run M6). The
same proof command for mutant 4, run by hand on the check's own files with
a limit of 600 s, ended ``Networks are equivalent`` after 23.6 s of CPU, and
those of mutants 0, 13 and 26 were still undecided at 900 s (run M7). With
its time-out multiplied, sign-off would have replaced mutant 4 by another
draw, whose verdict is not known. Run M8 ran the check again with the same
version of sign-off (1.6d) on R11's RTL and bench: the same 30 mutants, the
same five survivors and the same CPU limit of 20 s in every proof's
command file. Of the ten runs of the check on this RTL (M6, M8 and the
release runs of C14 to C16), only the 120 MHz release run S63 saw the
proof of mutant 4 end within 20 s. Sign-off then replaced it by mutant 30
(``bgest_decimate.sv``, line 258, bit 0 of the constant in
``out_rows_done + 5'd1``), which hangs the ``resets`` run, and S63 ended
``SIGNOFF PASS`` with 26 of 30 (86.7%). The proof model (``proof.blif``)
was the same in the three release runs of C15, so the verdict follows the
CPU time of that one proof. The
mutant item is therefore listed open
in ``tb/pending`` with a reason that starts with ``tool:``, and the unit
proofs above stand in for the three equivalent survivors.
