.. ===========================================================================
.. bench.rst
.. Bench run time before and after shorter runs
.. ===========================================================================

================
Bench run time
================

The testbench spends its time on simulated ``clk_core`` cycles. The
simulator gives about 70,000 cycles a second whatever the design is doing,
and the cost of a cycle did not change with this work: under callgrind,
``first_frame`` took 14.62 billion instructions before and 14.68 billion
after. On the shared machine the seconds of one binary and run varied by up
to a third, so the cycle counts are the figures to compare.

Three runs are recorded. Run B1 is ``signoff run signoff/mctf.toml -j 4
--only bench`` on commit 64c43d6. Run B2 is the same command on the bench of
this record and the RTL of commit 92116db, which adds the late search band.
Run B3 is ``--only bench,coverage,mutants`` on a copy of the project whose
``design.json`` also lists ``+test=late_band``.

1 Cause
=======

Two things take the cycles. Every frame with history runs a device match of
ceil(2401 / 8) x 1024 = 308,224 cycles, and neither the next frame nor the
frame's own pass 2 can start before it ends. The workload streams full frames
at the 60 frames/s period of 1,916,666 cycles and ends 1.38 M cycles after
its last pixel. In run B1 the workload took 8.98 M of the 14.76 M cycles, and
the nine frames with history of the other runs took 2.77 M in their matches.

2 Changes
=========

The runs were changed as listed below. No run, case or check was removed.

* ``workload``: frame 0 only gives frame 1 its history, so it now comes at
  one pixel a cycle and frame 1 follows at once. Frames 1 to 3 keep the
  period and its line pacing, so every pass 2 still runs beside pass 1
  traffic at the period. The figure moved from 1,376,973 to 1,376,999
  cycles. The run also prints ``FIGURE period_start_ns``, the start of
  frame 1, which can bound the activity for power to the frames at the
  period.
* ``band``: the frames of the tile-match case are 512 x 384 in place of
  512 x 768. The frame with history must outlast its window rows and the
  device match, so its lines start 1,344 cycles apart (a new pacing) and the
  match ends about 30,000 cycles before its last pixel. The idle gap of
  30,000 cycles before that frame was dropped, since its first tile row now
  completes 86,000 cycles after its start.
* Every run also checks ``STATUS.band_late`` with the other sticky bits, and
  all eight vector beats of every tile row, which the specification
  (*mctf: motion-compensated recursive noise filter*, sections 4.1 and 4.2)
  requires. Before, beats past the last tile were checked only if written.
* ``late_band`` is new (section 3).

The other runs were left as they were. Each of their frames with history is
needed by its case (*Surviving mutants and bench time*, section 3). In
particular the bottom half of ``back_to_back`` keeps a match with history,
because finding DR-17 (*mctf design review*, section 1) is a match at the
bottom that the next frame would overwrite. Without it the run would save
308,224 cycles.

3 Late search band run
======================

``late_band`` sends three frames of 256 x 256, whose tile row 3 is first
written with pixel (31, 195). The frame store holds back the data of the
search-band reads from decimated row 20 on, past the 48-cycle bound, and
releases it at a chosen line. The checks below follow the specification
(*mctf: motion-compensated recursive noise filter*, section 3.8).

.. table:: Checks of run late_band

   ==========================  =============================================
   frame and rule              check
   ==========================  =============================================
   1, match under way          band released at line 168, so the match of
                               row 1 starts about 6,900 cycles before the
                               detection: row 0 and tiles 4 and 5 keep their
                               vectors, tiles 6 and 7 and rows 2 and 3 are
                               zero (all eight beats)
   1 and 2, report             ``band_late`` clear at line 194 and set at
                               line 196, with ``FRAME_COUNT`` unchanged
   1 and 2, band reads         at most one band burst (one already waiting
                               in the master) after line 196
   1, other writes             raw, vesselness, decimated frame and device
                               record against the model
   1, device match             ``POS`` after the match
   1, pass 2                   output blended with the stored vectors,
                               interrupt, ``FRAME_COUNT``
   1, history                  ``STATUS.history`` set; frame 2 has parity 0,
                               matches row 0 against frame 1 and blends with
                               its output
   1, one report               ``band_late``, cleared after frame 1, stays
                               clear through pixels (31, 3) and (31, 67) of
                               frame 2
   2, match not started        band held until line 200, so reads are in
                               flight at the detection: rows 1 to 3 zero,
                               the late data discarded
   ==========================  =============================================

Every check was made to fail once on a wrong expectation, written into a
copy of the run's files: tile 4 expected zero in frame 1 and kept in frame 2,
``band_late`` set at line 194 of either frame, ``FRAME_COUNT`` one higher at
either detection, ``STATUS.history`` clear, no band read allowed after the
detection, ``POS`` one higher and a final ``STATUS`` without ``band_late``.
Each gave its own ``BENCH ERROR``, for example ``1 search-band reads of
region 0x037 where 0 may be``. The RTL of commit 64c43d6, which has no late
band, fails the run in ``STATUS``, vectors, outputs and band reads. The run
passes with seeds 1 to 5.

The changed checks of the other runs were made to fail in the same way. A
vector word past the last tile, set to 1 in a copy of the expected data of
``tracking``, gave ``tile vectors ty 0, tx 10 and 11``, and ``band`` with
lines 800 cycles apart, so that the match outlasts the frame, dropped its
next frames and failed.

4 Results
=========

The table compares the runs of B1 and B2 and gives ``late_band`` from B3.
The seconds are the simulator's wall time as each log reports it.

.. table:: Bench runs, B1 against B2

   ==============  ===========  ======  ===========  ======
   run             B1 cycles    B1 (s)  B2 cycles    B2 (s)
   ==============  ===========  ======  ===========  ======
   first_frame     159,529      2.1     159,529      2.1
   resets          232,306      3.0     232,306      3.0
   write_stalls    346,426      4.4     346,426      4.9
   frame_errors    573,079      7.4     573,079      7.7
   registers       837,616      11.8    837,616      10.8
   borders         876,334      13.7    876,334      11.3
   back_to_back    1,003,318    14.2    1,003,318    14.2
   tracking        420,196      7.1     420,196      6.7
   band            1,333,782    21.8    1,032,550    14.6
   workload        8,975,736    126.5   8,107,672    106.2
   ten runs        14,758,322   212     13,589,026   181
   late_band       --           --      843,239      16.7
   ==============  ===========  ======  ===========  ======

Sign-off reported ``the runs took 212 s in all`` for B1 and ``181 s`` for
B2. The ten runs take 7.9% fewer cycles, the workload 9.7% and the other
nine 5.2%. With ``late_band`` the eleven runs take 14,432,265 cycles, 2.2%
fewer than B1.

5 Coverage and mutants
======================

Run B3 passed coverage and mutants with the eleven runs, as the table below
shows against run M1 of the mutant record.

.. table:: Coverage and mutants, M1 against B3

   ================  ========================  ========================
   figure            M1                        B3
   ================  ========================  ========================
   lines             99.10% (2,101 of 2,120)   99.49% (2,140 of 2,151)
   branches          98.48% (908 of 922)       98.94% (929 of 939)
   mutants, all      28 of 30 (93.3%)          28 of 30 (93.3%)
   mutants, control  18 of 20 (90%)            17 of 20 (85%)
   ================  ========================  ========================

Every mutant that M1 caught and B3 drew again is caught, most by the same
run. The RTL of the late search band moved the draw: three mutants of M1 are
no longer drawn, and they sat in ``first_frame``, ``tracking`` and
``write_stalls``, whose stimulus did not change. Of the three new ones two
are caught, and the control mutant 110 survives: ``row_gap[6]`` stuck at 1
in ``u_bgest.u_control``. It makes the idle gap counter of the zero vector
rows reload 64 once it has run out, so a zero row that becomes ready while
the counter idles leaves up to 64 cycles later, with the same words in the
same order. The specification fixes no cycle for that write, so no legal
input can tell the two apart, as ``runs/mutants.rst`` argues. The other four survivors are those of M1 (1, 14, 100 and 108, which
M1 numbered 99 and 107). ``late_band`` reaches the discard of band reads in
flight (``bgest_load``), which no other run does.

7 Interrupt level (release 1.1)
===============================

Release 1.1 makes ``irq_frame_done`` a level under ``IRQ_ENABLE``
(specification, section 3.9). The bench gained an interrupt monitor
(``tb/irq_monitor.sv``), which keeps ``STATUS`` and ``IRQ_ENABLE`` as the
bench's own writes and the events that each run causes make them, and
``model/interrupt.py``, the same rule one clock edge at a time with its own
tests in ``tests/model``. Where a run cannot predict an event to the cycle,
the monitor checks the pin against ``STATUS`` and ``IRQ_ENABLE`` as they
read back through the register port. A service task clears
``STATUS.frame_done`` after each frame that the pin shows, so that the next
frame raises it again.

7.1 Changed assertions
----------------------

Every assertion of the earlier runs stands except those that stated the
pulse. The table below lists each changed one.

.. table:: Assertions changed for the level

   ==================================================  ==================================================
   release 1.0                                         release 1.1
   ==================================================  ==================================================
   ``irq_frame_done high for more than one cycle``     removed; the pin must equal the monitor's
                                                       ``OR(STATUS & IRQ_ENABLE)`` (``irq_frame_done low
                                                       while STATUS ... is set``, ``high while no bit
                                                       enabled ... is set or due``)
   a frame is done at each rising edge of the pin      a frame is done at each rise of the pin while
                                                       frame_done is enabled and serviced, or when
                                                       ``FRAME_COUNT`` shows it where the pin cannot
   ``no irq_frame_done for record N within D cycles``  the same, while the pin shows frame events
   pin ignored while ``rst_core_n`` is low             ``irq_frame_done high during rst_core_n`` and
                                                       ``still high after rst_core_n asserted``
   ==================================================  ==================================================

``bench_frame_done_cycles`` still measures from a frame's last pixel to its
frame-done event, now the rise of the level. The workload gave 1,376,999
cycles, as before: the pin rises with ``STATUS.frame_done``, one cycle
after the release 1.0 pulse, and the figure counts whole frames of the
workload where that cycle does not change the largest value.

7.2 Interrupt run
-----------------

The new run ``interrupts`` (260,026 cycles, 4.1 s of simulator time) takes
each ``STATUS`` event with its enable off and on. It covers config_error,
bus_error, frame_error, overrun, frame_done, write_overflow and band_late.
It also covers enables written while bits are set and bits above 6
written, a W1C clear against a new event of the same bit in one cycle and
against another enabled bit, a frame done with frame_done disabled under a
set and enabled overrun, and both resets with the pin high and low. It also
reads ``IRQ_ENABLE`` at its aliases and checks its unmapped neighbours.
``tests/xprop`` counts the rises of the level and clears
``STATUS.frame_done`` after each frame.

7.3 Results
-----------

Sign-off's bench, coverage and mutant checks passed on the changed RTL with
the twelve runs (run B4, ``--only lock,design,bench,coverage,mutants``).
The runs took 188 s in all, against 181 s for the eleven runs of B2.

.. table:: Coverage and mutants, B3 against B4

   ================  ========================  ========================
   figure            B3                        B4
   ================  ========================  ========================
   lines             99.49% (2,140 of 2,151)   99.49% (2,151 of 2,162)
   branches          98.94% (929 of 939)       98.94% (936 of 946)
   mutants, all      28 of 30 (93.3%)          28 of 30 (93.3%)
   mutants, control  17 of 20 (85%)            17 of 20 (85%)
   ================  ========================  ========================

The five survivors are those of B3 (1, 14, 100, 108 and 110), each argued in
``runs/mutants.rst``. None of the 51 mutants drawn lies in the new logic,
so the draw does not test it. The interrupt run's own assertions and the
monitor check every cycle of the pin instead.

6 Not met and not checked
=========================

* The aim of 40 s is not met. The eleven device matches outside the
  workload take 3.39 M cycles, about 49 s at the speed of B1. The workload
  cannot fall below about 8.1 M cycles while it measures full frames at the
  period: one frame at full rate for the history, three at the period, and
  1.38 M cycles after the last pixel.
* ``late_band`` checks the detection only between lines 194 and 196, not
  the two cycles of the specification, and its read count starts 225
  cycles after the detection, so a band read issued in between is not seen.
* A late row among the last two of a frame, which is detected in the next
  frame, is not run.
* Gate-level simulation was not run with the changed runs.
* The interrupt run does not cover a W1C clear and a new event in the same
  cycle for every bit, only for frame_error (every trailing pixel is an
  event) and frame_done. The other bits are cleared with no event pending.
