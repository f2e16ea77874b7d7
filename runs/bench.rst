.. ===========================================================================
.. bench.rst
.. Bench run time, and the runs of the interrupt level
.. ===========================================================================

============
Bench runs
============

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

7 Interrupt level (release 1.1)
===============================

Release 1.1 makes ``irq_frame_done`` a level under ``IRQ_ENABLE``
(specification, section 3.9). The bench checks it in every run with an
interrupt monitor (``tb/irq_monitor.sv``), written from the specification
without reference to the RTL, and adds the run ``interrupts``. The model
gained the same rule, one ``clk_core`` edge at a time (``model/interrupt.py``),
with its tests in ``tests/model``. The run's steps feed that model with the
events they cause and the writes they issue, and take the ``STATUS`` values
and pin levels that they check from it.

Runs B4 and B5 were made on the files that commit f0b701e holds. Run B4 is
``signoff run signoff/mctf.toml -j 8 --only lock,design,bench``, and run
B5 the same with ``coverage,mutants`` added.

7.1 Reference of the pin
------------------------

The bench cannot see the cycle in which a register write takes effect in
``clk_core``, nor the cycle of most events. The monitor therefore keeps, for
each ``STATUS`` event bit, whether it is known to be set, whether a W1C
write of it is under way, and whether an event of it may come. Bit 0 may
come while a frame is outstanding. Bits 1 to 6 may come as a run declares,
and in the runs other than ``interrupts`` at any time. An ``IRQ_ENABLE``
write counts with its old and new value until its acknowledge has fallen.
In every cycle out of reset the monitor then requires the following.

* The pin is high while an enabled bit is known to be set and no clear of
  it is under way.
* The pin is high only while an enabled bit is set or may have been set. A
  rise that only one enabled bit can explain marks that bit set. A rise that
  several can explain requires one of them to read back set at the next
  ``STATUS`` read.
* Where the pin held through the whole handshake of a ``STATUS`` read, with
  no write of ``STATUS`` or ``IRQ_ENABLE`` under way, it equals
  ``OR(STATUS[i] & IRQ_ENABLE[i])`` of the value read. This is the check for
  every event that the bench cannot place to the cycle.
* A read of ``STATUS`` shows every bit that the pin showed set, and a read of
  ``IRQ_ENABLE`` returns the value last written, bits 31:7 zero.
* The pin is low in every cycle of ``rst_core_n`` and a quarter of a cycle
  after its assertion.

A frame-done event is a rise of the pin while frame_done is the only
enabled bit that can rise. In the runs other than ``interrupts`` a service
task then clears ``STATUS.frame_done`` through the register port while
frames are outstanding, as software must (specification, section 3.9), so
that the next frame raises the pin again. It leaves the bit set after the
last outstanding frame, so the final ``STATUS`` checks of those runs see it
as before. Where frame_done is disabled, or the pin is already high, a step
takes the frames done from ``FRAME_COUNT`` and checks their data without a
time.

7.2 Changed assertions
----------------------

Every assertion of the eleven earlier runs stands except those listed
below. The first four stated the pulse, and the last follows from the new
register at 0x034.

.. list-table:: Assertions changed for the level
   :header-rows: 1
   :widths: 45 55

   * - release 1.0
     - release 1.1
   * - ``irq_frame_done high for more than one cycle``
     - removed; the level rule of section 7.1 (``irq_frame_done low while
       STATUS ... is set under IRQ_ENABLE ...``, ``irq_frame_done high while
       no bit enabled by ... is set or due``)
   * - every rising edge of the pin is a frame-done event
     - a rise is a frame-done event while frame_done is the only enabled bit
       that can rise; other frames are taken from ``FRAME_COUNT``
   * - ``no irq_frame_done for record N within D cycles of its last pixel``
     - the same, while frame-done events can show on the pin
       (``IRQ_ENABLE`` 0x01, frame_done clear)
   * - ``irq_frame_done with no frame outstanding``, on any rise
     - the same text, for a rise while frame_done is the only enabled bit and
       no frame is outstanding
   * - ``registers``: 0x034 written with all ones and read as zero (unmapped)
     - the same at 0x038, since 0x034 is ``IRQ_ENABLE``

The runs also gained checks: the reset values of ``first_frame`` and
``resets`` include ``IRQ_ENABLE`` at 0x01 and the pin low, and every run
carries the monitor's checks of section 7.1. The added reads and the
service writes move ``first_frame``, ``resets``, ``write_stalls`` and
``late_band`` by 83 to 152 cycles, and leave the other runs unchanged.

``bench_frame_done_cycles`` still measures from a frame's last pixel to its
frame-done event, which the pin now shows at the edge where
``STATUS.frame_done`` is set. The release 1.0 pulse came one cycle before
that bit, so the figure rose from 1,376,999 to 1,377,000 cycles.

7.3 Run interrupts
------------------

The run uses frames of 256 x 128 and 256 x 192 and never services the
interrupt, so every clear is its own step. The table below gives its cases
in order.

.. table:: Cases of run interrupts

   ===========================  ======================================  ======================================
   case                         stimulus                                outcome checked
   ===========================  ======================================  ======================================
   reset values                 ``rst_core_n``                          ``IRQ_ENABLE`` 0x01, ``STATUS`` 0, pin
                                                                        low
   enable bits                  all ones, 0xAAAAAAAA, 0xFFFFFF80 and    bits 6:0 read back, bits 31:7 read
                                0x55 written; 0x2A written at 0x037     zero; address bits 1:0 ignored
                                and read at 0x036
   neighbour addresses          0x55 written to 0x030, 0x038, 0x03C,    ``IRQ_ENABLE`` unchanged, each reads
                                0x074, 0x0B4, 0x234, 0x434 and 0x834    zero
   config_error                 two frame starts of width 320, enable   off: bit set, pin low. On: the pin
                                off and then on                         rises at the event
   enables while set            0x20, 0x00 and 0x20 written with        the pin follows each write, ``STATUS``
                                config_error set                        unchanged
   ``rst_reg_n``                register-port reset with the pin high   pin held, ``IRQ_ENABLE`` and
                                                                        ``STATUS`` unchanged
   bits 31:7                    0xFFFFFF80 written during pass 1        reads zero, pin low with pass1_busy
                                                                        set
   bus_error                    SLVERR on two write responses, then     off: set, pin low, raised by the
                                on one, enable off and then on          enable, lowered by the clear. On: the
                                                                        pin rises at the event
   clear against another bit    W1C of bus_error and frame_error        pin held high, bus_error clear,
                                during 1,000 trailing pixels, each a    frame_error set
                                frame_error event
   clear against the same bit   W1C of frame_error during the same      pin held high, bit set
                                pixels
   frame_error                  8 trailing pixels, enable off           set, pin low
   overrun                      two frame starts while pass 2 of the    off: set, pin low, one drop counted.
                                frame two before waits on held reads,   On: the pin rises, two drops
                                enable off and then on
   clear with another bit set   W1C of overrun with frame_error set     pin held high
                                and enabled
   last enabled bit disabled    ``IRQ_ENABLE`` from 0x06 to 0x02 with   pin falls
                                frame_error alone set
   frame_done on                held reads returned, ``IRQ_ENABLE``     the pin rises at the frame's event;
                                0x01                                    data checked
   frame_done off               next frame done under ``IRQ_ENABLE``    pin held high, frame_done set,
                                0x02 with overrun set                   ``FRAME_COUNT`` 2; the pin falls
                                                                        when overrun is cleared
   write_overflow               write-ready stall of 4,000 cycles from  off: set, pin low. On: the pin rises
                                line 20 of a frame with history,        at a lost beat
                                enable off, then on in a second frame
   band_late                    first search band held, detected at     off: set, pin low, raised by the
                                pixel (31, 131), enable off, then on    enable. On: the pin rises
   ``rst_core_n``, pin low      core reset under ``IRQ_ENABLE`` 0x40    ``IRQ_ENABLE`` 0x01, ``STATUS`` 0
   ``rst_core_n``, pin high     core reset with band_late set and       pin low before the next edge, reset
                                enabled                                 values, ID read in the first cycle
                                                                        after the release
   ===========================  ======================================  ======================================

The two frames with history are ended by a core reset near line 134, before
their device matches of 308,224 cycles, and their pixels stop at line 140.
A same-cycle clear is placed without knowing the cycle of either request:
every trailing pixel is a frame_error event, so each cycle of the clear's
handshake holds one. A clear that lost to the event would drop the pin for
one cycle, which the monitor's span check reports.

7.4 Results
-----------

Runs B4 and B5 passed every check they ran. The pulse RTL of release 1.0
with the new bench fails ``interrupts`` (``IRQ_ENABLE reads
0x00000000, expected 0x01``), ``first_frame`` and ``write_stalls``
(``irq_frame_done low while STATUS 0x01 is set under IRQ_ENABLE 0x01``).

.. table:: Runs of B5

   ==============  ===========  ======  ===========  ======
   run             B2 cycles    B2 (s)  B5 cycles    B5 (s)
   ==============  ===========  ======  ===========  ======
   first_frame     159,529      2.1     159,626      2.0
   resets          232,306      3.0     232,389      3.1
   write_stalls    346,426      4.9     346,274      4.5
   frame_errors    573,079      7.7     573,079      7.1
   registers       837,616      10.8    837,616      10.7
   borders         876,334      11.3    876,334      11.0
   back_to_back    1,003,318    14.2    1,003,318    13.3
   tracking        420,196      6.7     420,196      5.5
   band            1,032,550    14.6    1,032,550    17.8
   late_band       843,239      16.7    843,336      11.4
   interrupts      --           --      260,026      3.3
   workload        8,107,672    106.2   8,107,672    132.6
   twelve runs     14,432,265   198     14,692,416   192
   ==============  ===========  ======  ===========  ======

The B2 column takes ``late_band`` from run B3. Sign-off reported ``the runs
took 195 s in all`` for B4 and ``192 s`` for B5. The interrupt run adds
260,026 cycles, 1.8% of the twelve runs.

.. table:: Coverage and mutants, B3 against B5

   ================  ========================  ========================
   figure            B3                        B5
   ================  ========================  ========================
   lines             99.49% (2,140 of 2,151)   99.49% (2,151 of 2,162)
   branches          98.94% (929 of 939)       98.94% (936 of 946)
   mutants, all      28 of 30 (93.3%)          28 of 30 (93.3%)
   mutants, control  17 of 20 (85%)            17 of 20 (85%)
   ================  ========================  ========================

Every new line and branch of the register file is covered. The five
survivors are those of B3 (1, 14, 100, 108 and 110). No mutant of the draw
lies in the interrupt logic, and mutant 7 (``!geom_ok`` inverted in the
config_error event) is caught by ``interrupts``. The interrupt logic was
therefore mutated by hand, one bit at a time, as *Surviving mutants and
bench time* (section 5) records: ``interrupts`` catches all 97 of those
mutants.

7.5 Not met and not checked
---------------------------

* The aim of 40 s stays unmet (192 s).
* A clear and a new event in the same cycle are run for frame_error alone,
  the only event that the bench can repeat in every cycle. For the other
  bits the cycle of the event is not known, so each is cleared with no
  event due.
* The monitor cannot see a pin that follows ``STATUS`` or ``IRQ_ENABLE``
  one cycle late, since no port fixes the cycle of an event or of a
  register write (*Surviving mutants and bench time*, section 5).
* If two frames were done within one service write, the second would be
  cleared unseen and its run would time out. Frames of these runs are done
  at least 30,000 cycles apart.
* Gate-level simulation of the runs was not run. The four-state run
  ``tests/xprop``, which now counts the rises of the level and clears
  ``STATUS.frame_done`` after each frame, passed on a copy of the tree
  (``XPROP 441462 core cycles sampled, 2 interrupts``).
