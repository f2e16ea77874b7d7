.. ===========================================================================
.. design_review.rst
.. Design review findings and their cover
.. ===========================================================================

=====================
mctf design review
=====================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
statement of work and the plan, and each finding below was shown with a
failing case. Rows DR-1 to DR-10 come from that review, DR-11 to DR-16 from a
second reading of the plan, DR-17 to DR-20 were found while the
specification and the units were written, and DR-21 and DR-22 were found
after the RTL freeze, when the frame-store latency and the register-port
reset were specified. DR-23 is the change request of release 1.1, made on
the base layout by metal ECO. The fix of each row is in the
specification or the interface document, and the last column names the test
or run that covers it. A run marked "not run yet" is planned and has no
result so far. Runs named R2, S1 and S3 are recorded in the run records
(*Scan, clock tree and routing of the placement* and *Sign-off of the routed
block*).

.. list-table:: Findings
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - With the window at rows 0 to 127 and lines paced at 60 frames/s, pass 2 reached tile row 5 before its vectors existed and read raw rows that pass 1 had not yet received, and two pass 2 runs could overlap.
     - Pass 2 of frame n starts only when pass 1 of frame n has ended with every write acknowledged, its device match has ended, and pass 2 of frame n-1 has ended (specification 3.5).
     - Bench run ``workload`` (window at the top, paced lines) with the frame-store model's assertion that no word is read before the write response that covers it.
   * - DR-2
     - medium
     - Frames streamed back to back with the window at the bottom dropped frame 2 while the figure, taken between frames 0 and 1, still looked good.
     - The workload is paced at the 60 frames/s period, fails on an overrun or a missing interrupt, and reports the largest last-pixel-to-interrupt delay. A separate run streams back to back and checks the stated drops (specification 3.7).
     - Bench runs ``workload`` (goal ``bench_frame_done_cycles``) and ``back_to_back``.
   * - DR-3
     - high
     - After a core reset, frame 0 read a previous window, decimated frame and output that were never written, so vectors, tip and output changed from run to run.
     - A history flag, cleared by the core reset and by a change of geometry or base. A frame without history passes through with zero vectors, no matches and the window at the programmed tip (specification 3.4).
     - Bench run ``first_frame``; the same run on the synthesized and the routed netlist from three random starts and from all ones (sign-off run S1, gate-level simulation: passed).
   * - DR-4
     - high
     - A top-left tile with vector (-16, -16) read 32,800 bytes below its buffer, and dx = +16 at the right edge read into the next line and crossed a 4 KB boundary in one burst. The device vector, edge tiles, a tip at (10, 10) and the 7-tap kernels at the border did the same.
     - Displaced coordinates are clamped to the frame, kernels repeat edge pixels, the window stays inside the frame, out-of-frame candidates are excluded, lines start on 1 KB boundaries and no burst crosses a line end (specification 2 and 4).
     - Bench run ``borders`` with the AXI model's assertions on 4 KB crossings and on addresses outside the buffers.
   * - DR-5
     - high
     - A core reset alone, after an AW of 16 beats with 5 W beats sent and two reads outstanding, left the frame store's slave mid-burst, so later bursts landed 11 beats off. Register-port data that was reset changed under a request that the other side had already synchronized.
     - The core reset also resets the frame store's slave port (integration notes). Held register-port data has no reset, and a request pending during a core reset is served after the reset (interface 5).
     - Bench run ``resets`` (each reset alone in mid-traffic, an access in the first cycle after each reset ends).
   * - DR-6
     - medium
     - At 60 frames/s a write sent on the interrupt arrived at row 326 of the next frame's pass 1, so a geometry, threshold or base change split that frame, and a k-table write could land inside pass 2.
     - Configuration is written to pending registers, committed at once by COMMIT, and snapshot at each frame's first pixel. Pass 2 uses its own frame's snapshot. The k table has two banks with a shadowed bank select (interface 3 and 4).
     - Bench run ``registers`` (writes of every class mid-frame, checking the frame at which each takes effect).
   * - DR-7
     - medium
     - At 4,000 cells the AXI master could not buffer seven streams, and sixteen-beat bursts needed about 21,000 cells, so the area and the outline were too small.
     - Bursts of 8 beats, a buffer per stream, read buffers for a 48-cycle latency, an estimate of 12,000 cells, and the outline set from the first synthesis.
     - First synthesis cell count by unit (runs record); bench AXI model with 48-cycle latency and random stalls in every run.
   * - DR-8
     - medium
     - SRAM inputs need 0.85 to 1.0 ns of hold at the slow corner, so a scan flop's 0.32 ns clock-to-output gave -0.76 ns of hold slack on about 1,650 inputs.
     - The SRAM clock pins lead the flops by 0.4 ns, the flops' spread stays within the remaining 0.3 ns, a delay cell per SRAM input is budgeted, and every byte mask is tied high.
     - Routed hold at the slow, typical and fast corners (run S1: worst hold +0.060 ns, fast corner), and ``make check-clock`` on the routed block (run R2: SRAM leads 0.39 to 0.49 ns, skew 0.610 ns).
   * - DR-9
     - medium
     - From the north clock pin to the pixel flops at the west end of band A is about 3.3 mm, and a stock tree reached about 3.7 ns of insertion against at most 3.0 ns.
     - A planned trunk of sg13g2_buf_16 about every 400 um down the east column, branches along the bands and leaves of 8, checked at first placement against 2.6 ns.
     - ``make check-clock`` on the routed block (run R2: 2.361 ns of insertion, 0.610 ns of skew over registers and SRAMs). The hand trunk was tried and spread the registers over 1.6 ns, so the tree builder's tree with the trunk rule on its upper levels stands in its place (specification 8.3).
   * - DR-10
     - medium
     - Repair stops at zero slack at 8.70 ns, so every path in the last 0.37 ns fails at 8.33 ns, and each SG13G2 size step moves neighbours that count as changed.
     - The 115 MHz flow repairs setup with a 0.3 ns margin, sign-off keeps 8.70 ns, and ECO rounds lock unchanged cells and count legalization moves.
     - Sign-off timing of the routed block against 8.33 ns (run S3: +0.615 ns setup at the slow corner, +0.060 ns hold at the fast corner). No ECO round was needed or run.
   * - DR-11
     - high
     - Pass 1 of frame n used base 0x10000000; during the up to 154,624 cycles of the device match, software wrote base 0x20000000 for frame n+1, and pass 2 of frame n then read memory that was never written.
     - Pass 1 takes one snapshot at its first pixel, with its history flag, and pass 2 of that frame uses the same snapshot. Snapshots take only committed values, so multi-register updates are atomic.
     - Bench run ``registers`` (base change between pass 1 and pass 2 of a frame).
   * - DR-12
     - high
     - With one raw buffer just full and the other empty, a 48-cycle WREADY stall filled both after 32 cycles while pixels kept coming, and about 16 pixels were lost silently.
     - The raw buffer holds three bursts and the vesselness buffer two, pass 1 streams have priority, a 48-cycle stall is specified as the limit, and a lost beat sets STATUS.write_overflow (specification 6.2).
     - Bench run ``write_stalls`` (repeated 48-cycle WREADY stalls at the full pixel rate, no loss, no overflow).
   * - DR-13
     - high
     - After a core reset ending 1 us before the next frame start, pass 1 took the reset values and wrote megabytes at base zero before software could configure the block.
     - CTRL.enable, cleared by the core reset: no frame is accepted and no AXI traffic is issued until software sets it, and the first frame starts at the next pix_tuser.
     - Bench run ``frame_errors`` (pixels before enable cause no AXI traffic and no interrupt).
   * - DR-14
     - high
     - A lost line made pix_tuser of frame n+1 arrive after 1,023 lines, so pass 1 of frame n never ended, pass 2 never started, and every later frame was dropped until reset.
     - A frame with a wrong line length or an early pix_tuser is aborted with STATUS.frame_error, keeps the last good history and does not advance the parity. An early pix_tuser starts the next frame (specification 3.2).
     - Bench run ``frame_errors`` (a lost line, an early start and a wrong line length, then a good frame with the old history).
   * - DR-15
     - high
     - With WREADY captured in a flop, a beat taken at one edge was still driven in the next cycle, so a slave that kept WREADY high took it twice; AW and AR repeated bursts the same way.
     - AWREADY, WREADY and ARREADY load their channel's output flops directly through a two-entry buffer. BREADY and RREADY come from flops with room for two more (specification 7.3).
     - AXI model assertion on repeated transfers in every bench run; the ready inputs' timing in the placed timing report.
   * - DR-16
     - medium
     - A core reset during a register acknowledge made the core serve the old request again after the reset, and the host took the stale acknowledge as that of its next read.
     - In clk_reg, reg_ack is held until reg_req falls, the internal request drops as soon as the core acknowledge is seen, and a new request waits until that acknowledge has fallen (specification 7.2).
     - Bench run ``resets`` (a core reset during a register acknowledge).
   * - DR-17
     - high
     - With the window near the bottom and frames back to back, frame n+1 started while the match of frame n still read the previous window, so frame n+1's capture would overwrite the template, and its window origin was not yet known.
     - A frame start is dropped while the previous frame's device match runs (specification 3.1, acceptance).
     - Bench run ``back_to_back`` (window near the bottom: every odd frame dropped).
   * - DR-18
     - medium
     - Rows H-3 to H-1 need output after the frame's last pixel, while the next frame's rows 0 to 2 arrive at once and need three of the six line buffers.
     - The ridge flushes the last rows by itself at one column a cycle, always ahead of the new rows' writes, so each buffer is read for the flush before it is overwritten.
     - Bench run ``back_to_back``; ridge unit tests with frames back to back.
   * - DR-19
     - medium
     - A frame aborted by an early pix_tuser would block its own successor, because the aborted frame's device match counted as running.
     - A start that aborts the frame in progress is judged as if that frame had not been accepted (``can_restart``).
     - Bench run ``frame_errors`` (early start).
   * - DR-20
     - medium
     - With frame n+1's writes under way, a single count of pass 1 writes never reached zero, so pass 2 of frame n could not start.
     - Pass 1 write beats carry the frame parity, and the master counts outstanding writes for each parity.
     - Bench runs ``workload`` and ``back_to_back``.
   * - DR-21
     - medium
     - A DRAM refresh or bank conflict held the search-band reads of a frame beyond the 48-cycle bound. The decimator then wrote tile row m+2 into the current-band buffer while the match of row m still waited for its band or was reading, so the match would have used overwritten pixels, and the outcome was not specified.
     - The decimator's first write of row m+2 before the match of row m has read its current band marks the band late. ``STATUS.band_late`` is set, the frame's vectors from then on are zero, its remaining search-band reads are dropped, and the frame completes both passes and keeps history (specification 3.8 and 4.3).
     - Model tests of a late frame (``tests/model``: passed). Bench run ``late_band``, with a frame store that withholds the search-band data of frames of four tile rows past the deadline, once while the match of a row is under way and once before it starts (passed).
   * - DR-22
     - low
     - With ``clk_core`` stopped during ``rst_reg_n`` after the core had acknowledged an access, the core acknowledge stayed high while the ``clk_reg`` synchronizer restarted from zero, so the first request after the reset was accepted and answered by the stale acknowledge without an access.
     - ``clk_core`` must run during ``rst_reg_n``, with at least four edges before the third ``clk_reg`` edge after the release, unless ``rst_core_n`` is asserted too (specification 7.1). The specified clocks meet this at the minimum reset width, so the RTL is unchanged.
     - No test: the bench keeps ``clk_core`` running (bench run ``resets`` covers ``rst_reg_n`` alone in mid-traffic).
   * - DR-23
     - medium
     - The one-cycle pulse of ``irq_frame_done`` could be missed by the chip's interrupt controller, which samples level interrupts on its own clock, and the STATUS error events reached software only by polling.
     - ``irq_frame_done`` is a level driven by a register, high while a STATUS event bit is set whose bit in the new register ``IRQ_ENABLE`` is set. ``IRQ_ENABLE`` resets to frame_done alone (specification 3.9, interface 3).
     - Bench run ``interrupts`` and the interrupt monitor in every run (bench record, section 7, run B5: passed, with 97 hand mutants of the interrupt logic caught). Model tests of the interrupt rule (``tests/model``: passed). Four-state run ``tests/xprop`` (passed).

2 Review of the compact derivative
==================================

Sections 10 and 11 of the specification, the floorplan and power plan of
release 2.0, were reviewed before routing by a reviewer who had only the
statement of work and those two sections, and who computed each case from
the kit's data. The floorplan trials at global route had been run while the
plan was derived (*Floorplan trials of release 2.0*). Each finding below
was fixed in the specification, and the last column names the run that
covers it. The reviewer's own estimates found no region over its routing
supply on average (20% to 31% of Metal2 to Metal5), clock insertion of
about 2.3 ns against 3.0 ns, and a static drop far under 3%.

.. list-table:: Findings on the plan of release 2.0
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-24
     - high
     - The statement of work sets the outline from 53% utilization, and the plan of release 2.0 starts at 66.3%, (1.615 + 1.729) / 5.040 mm2. At 53% the core would need 6.31 mm2, more than the derivative's die of at most 5.14 mm2, and the plan did not say which governs.
     - The die-area goal governs release 2.0, and 66.3% at the floorplan takes the place of 53%; the floorplan check holds that figure (specification 10.1).
     - ``make check-floorplan`` in CI and ``check-floorplan-final`` in the release run C4 (66.3% placed, 70.9% routed: passed).
   * - DR-25
     - medium
     - The power plan named only Metal5 and TopMetal1. Metal5 straps run along the rails and reach one row in 40, so read as written the other rows had no supply.
     - The Metal1 rails and their via stacks to TopMetal1 at every strap crossing are stated (specification 11).
     - The grid stage's supply check in every build, and the IR-drop analysis of release runs S38 and S39 (0.094% and 0.098%: passed).
   * - DR-26
     - medium
     - The track figures did not name their track grid. With the kit's own track script Metal3 would run at 0.48 um, band A would hold 492 tracks per layer instead of 563, and the pin spacings would differ; with the LEF pitches the gcell would be 6.3 um and the pin edges on a 7.2 um grid would mean nothing.
     - The flow's tracks (0.42 um east to west, 0.48 um north to south), the hold-back of every layer and the router's gcell of 7.2 um are stated (specification 10.4).
     - Floorplan trial F20: guides and congestion report on 7.2 um gcells, no overflow (*Floorplan trials of release 2.0*).
   * - DR-27
     - medium
     - Release 1.1 routed 0.65 ns of skew against 0.7 ns, and the plan gave release 2.0 no skew budget or the way the 0.4 ns SRAM lead is made. A 5% derate on about 2.3 ns of insertion is about 0.11 ns.
     - The lead is a latency of -0.4 ns on the SRAM clock pins that the tree builder balances to, and the flops' spread must stay within 0.3 ns (specification 10.6).
     - ``make check-clock`` at both periods in the release run C4 (2.679 ns, skew 0.578 ns: passed), and sign-off's clock checks in S38 and S39 (passed).
   * - DR-28
     - medium
     - Band B stood at 61.9% and the column at 61.4%, within 4 points of the plan's own ceiling of 65%, an ECO of 3% of the cells could add about 0.02 mm2, and the plan did not give the overflow of its trial.
     - Zero overflow at global route and the 95th percentile of gcell use per region are given with the densities, and the ECO's room is stated (specification 10.3).
     - Floorplan trial F20 and trial G2 with the spare pool (no overflow), and the routed layout R6 (no router violation, sign-off DRC clean in S38 and S39).
   * - DR-29
     - low
     - The region table's extents did not reproduce its areas: the column's free area of 1.655 mm2 was larger than the rectangle east of x = 1,816.6 um.
     - The regions end at the east-most macro edge, x = 1,796.6 um, which the table now gives (specification 10.3).
     - Region table of trial F20 (*Floorplan trials of release 2.0*, section 3).
   * - DR-30
     - low
     - A TopMetal1 pair stands on the centre channel, where rows and rails remain, so its via stacks could take about 25 tracks of each vertical layer and leave 84, not 120.
     - The bound is stated with the nets that cross, about 50 (specification 10.4).
     - Floorplan trial F20 and trial G2 with the spare pool (no overflow), and the routed layout R6 (no router violation, sign-off DRC clean in S38 and S39).
   * - DR-31
     - medium
     - The kit's density rules check TopMetal1 and TopMetal2 over the whole GDS. The straps alone give TopMetal1 about 21%, and TopMetal2 is empty, and the plan did not say how either is met.
     - The block's GDS carries its own fill up to TopMetal1, and TopMetal2 is left to the chip's fill (specification 11).
     - ``make density`` in the release run C4 (only TM2.c left: passed). The TopMetal2 rule stays with the chip, as in releases 1.0 and 1.1.
   * - DR-32
     - low
     - The text said the back-to-back rows stand one cell row apart and that the bands get 738 um, where the gaps are 6.12 um and the bands sum to 733.5 um, and it gave the centre channel's west edge as its place.
     - Wording corrected (specification 10.2 and 10.4).
     - No test.
   * - DR-33
     - low
     - The AXI pins were said to meet 4,500 Metal3 tracks, the whole core height, where their span holds 3,594.
     - Figure corrected (specification 10.4).
     - No test.
   * - DR-34
     - low
     - The plan gave no route for the search-band read data into band B and did not address the ridge's squaring multipliers and square root.
     - Both are stated, with band B's tracks and the slack at global route (specification 10.4).
     - Floorplan trial F20 (+1.154 ns at global route) and release runs S38 and S39 (+1.422 ns and +1.052 ns: passed).
   * - DR-35
     - low
     - The IR-drop estimate named neither its corner nor the 120 MHz revision, which draws about 4% more power.
     - The analysis corner and both revisions are stated (specification 11).
     - IR drop of release runs S38 and S39 (0.094% and 0.098%: passed).
   * - DR-36
     - low
     - The Metal5 straps were stated over the bands and the SRAMs but not over the column.
     - They run over the whole core (specification 11).
     - The grid stage's supply check in every build.
   * - DR-37
     - low
     - Only ``clk_core`` had a stated tree; ``clk_reg`` and shift mode had none.
     - Both are stated (specification 10.6).
     - Sign-off's clock checks in S38 and S39 (passed).

3 Review of the power plan
==========================

The power plan of release 2.1 (specification, section 13) was reviewed
before any RTL change by a reviewer who had only the statement of work and
the specification, and who computed each case with the figures of release
2.0. The table gives the 17 findings with their fix and the test or run that
covers them, with the results of release 2.1.

.. list-table:: Findings on the power plan
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - DR-38
     - high
     - Skew was 0.610 ns in run R2 and 0.578 ns in release 2.0 against 0.7 ns, and the plan added about 150 gated branches of different loads and slower edges without a trial of both measures together.
     - Both measures are judged together on one routed layout, with the fill estimate (specification 13.3).
     - Project's clock check in run C5 (insertion 2.726 ns, skew 0.593 ns at both periods: passed), fill estimate T6 (skew at most 0.614 ns: passed) and sign-off's clock checks in S42 and S43 (passed).
   * - DR-39
     - medium
     - A gate on the far branch of band A adds 0.2 to 0.4 ns to an insertion of 2.68 ns (2.93 ns with fill), which E1 alone would take over 3.0 ns.
     - The dependency is stated. E2 lowers the tree's latency, and insertion is measured with gates and fill (specification 13.2).
     - Run C5 (2.726 ns) and fill estimate T6 (2.73 to 3.00 ns: passed, 1 ps inside the limit). Trial K7 with the aims of release 2.0 reached 3.04 ns before routing.
   * - DR-40
     - high
     - The 110 ps edge of E2 was a placed slow-corner figure at registers only, scaled by a ratio. Routing and fill could take it to about 133 ps, and SRAM pins and gated sinks were not in it.
     - The limit is judged at the typical corner over every clock pin on the routed layout, where sign-off measures it (specification 13.2).
     - Sign-off's clock slew figure in S42 and S43 (124 ps at the typical corner against 150 ps: passed).
   * - DR-41
     - medium
     - The SRAMs' clock-to-output time and input hold grow with a slower clock edge, and the read path has about 1.1 ns of wire at 8.33 ns.
     - The read and hold paths are judged at the slow and fast corners on the routed layout.
     - Setup at 8.33 ns (+0.794 ns) and hold (+0.037 ns) in S43 and S42 (passed).
   * - DR-42
     - medium
     - E2's saving was the tree's power alone. Slower edges raise the flops' own clock power, and E1 already stops some of the leaf buffers E2 shrinks.
     - The saving is measured as the whole block's power with both measures (specification 13.3).
     - Power of layout R7 in S42 and S43: 46.16 mW and 48.20 mW, 401.6 pJ (passed).
   * - DR-43
     - medium
     - E1's estimate left out a shut flop's residual power and the gates' own power, so E1 alone could end at 519 pJ, over the goal.
     - Both measures are needed and stated so, and the estimate is corrected (specification 13.3).
     - Power of layout R7 in S42 and S43: 401.6 pJ against 518 pJ (passed).
   * - DR-44
     - low
     - A four-bit bank whose enable is high 70% of the time saves about what its gate costs.
     - Accepted as a small loss. The gated banks' duties are not all known before the layout's power run.
     - Power of layout R7 in S42 and S43: 401.6 pJ against 518 pJ (passed).
   * - DR-45
     - high
     - Several banks load under more than one condition (first candidate or lower sum, clear and increment, a frame without history, halves on different addresses), and a gate on one of them would miss updates.
     - A gate's enable is the OR of every condition that assigns its bank, or the bank shares a gate on the OR and keeps each register's own condition (specification 13.2).
     - ``make equiv-commit`` against release 2.0 (passed, 50 s) and the locked testbench in run B6 (16 of 16 items: passed).
   * - DR-46
     - high
     - The register-exact proof had not been shown to work against release 2.0's enable flops.
     - The proof is run first on one gated bank, then on the whole block.
     - ``make equiv-commit`` on the first gated bank of each unit, then on the whole block, with ``clock_gates: as_enables`` (passed); seeded errors fail it.
   * - DR-47
     - medium
     - An enable taken from an input port (``m_axi_*``, ``pix_*``) would end the port's budget at the gate, earlier than the flops.
     - Banks whose enable comes combinationally from a port stay ungated (specification 13.2).
     - Port budgets in S42 and S43 (passed, port skew 0.159 ns).
   * - DR-48
     - medium
     - Hold into a gate is not safe by construction, since a gate can be clocked after the flop that launches its enable.
     - The claim is withdrawn. Hold is repaired and judged at the fast corner with the fill estimate.
     - Hold at the fast corner in S42 (+0.037 ns) and fill estimate T6 (+0.023 ns or more: passed).
   * - DR-49
     - medium
     - A bank of more than 8 bits has buffers behind its gate, so its enable loses 0.4 to 0.7 ns, and an enable computed across the die could miss 8.33 ns.
     - Enables come from registers of the bank's own unit where possible, and every enable path is timed at 8.33 ns.
     - Setup at 8.33 ns in S43 (+0.794 ns: passed).
   * - DR-50
     - medium
     - sg13g2_slgcp_1 has one drive strength, and its edge behind E2's aims could exceed 150 ps.
     - The tree builder buffers behind each gate to the fanout limit of 8, and the edge is judged at every clock pin.
     - Sign-off's electrical and clock checks in S42 and S43 (passed).
   * - DR-51
     - low
     - With ``scan_mode`` as the test enable the gates are open in capture as well as shift, so the text's "as without gates" was wrong for capture.
     - The text is corrected. The gates keep ``scan_mode``, as the gates of release 2.0 do (specification 13.2).
     - Scan shift check through all 8 chains in run C5 (passed).
   * - DR-52
     - medium
     - A gate enable mutated to constant 1 survives where the testbench does not see the extra loads, and a bank that kept its hold in the process as well would give a truly equivalent mutant.
     - The hold leaves the process wherever the gate's enable is exactly its test, and surviving mutants are listed.
     - Run B6: mutants 86.7% and 90.0%, coverage 3 of 3 (passed); 6 survivors, none on a gate (*Power recovery of release 2.1*, section 1).
   * - DR-53
     - low
     - The pending configuration's enable decodes the held address of the register-clock domain, so a crossing would end at a gate enable.
     - The pending bank is gated on the core-domain write strobe alone, and the address decode stays inside the process (specification 13.2).
     - Sign-off's crossing check in S42 and S43 (passed).
   * - DR-54
     - low
     - The measures not taken were dismissed without figures. Gating the ridge's free-running stages could save about 2.7 mW, and the macros' idle share was not given.
     - The ridge stages are the fallback, with a proof that covers only their valid outputs. The macro accesses per frame are in *Energy of release 2.0*.
     - No test unless the fallback is taken.

4 Review of the 133 MHz plan
============================

The timing plan of release 2.2 (specification, section 14, with section 8
as it stood) was reviewed before any flow change by a reviewer who had only
the statement of work, the requirements of the grade and the plan, and who
computed each case from the figures in them. The table gives the 11
findings with their fix and the run that covers them, with the results of
release 2.2.

.. list-table:: Findings on the 133 MHz plan
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - DR-55
     - high
     - With 0.610 ns of skew on trial R8a, the fill's worst case has 0.04 ns left under 0.65 ns, and a tree "as R7" with a 0.27 ns fill increase lands near 2.999 ns of insertion again, past the 2.95 ns the grade requires.
     - Fill estimate on the trials at 7.50 ns, and a shorter, tighter tree (measure T5) where it falls short; the fill keep-out was tried and gained at most 28 ps.
     - Fill estimate T7 on R8: insertion at most 2.662 ns, skew at most 0.628 ns (passed, with 0.338 ns and 0.072 ns to spare). Trials N0 to N2 on R8c reached 2.97 to 3.00 ns and led to measure T5. Clock check at 7.50, 8.33 and 8.70 ns: 2.355 ns, 0.581 ns (passed).
   * - DR-56
     - high
     - Setup of +0.074 ns and hold of +0.049 ns at 7.50 ns on R8a are about the size of the fill's effect on the SRAM clock edges and on the tree.
     - The reads were to gain 0.11 ns (measure T2; on R8 only 165 of 698 outputs are unbuffered), and hold is repaired with 0.1 ns of margin (T6); both are judged with the fill estimate.
     - Fill estimate T7: setup at 7.50 ns +0.084 ns or more, hold +0.037 ns or more (passed). Sign-off at 7.50 ns in S46: setup +0.113 ns, hold +0.060 ns (passed).
   * - DR-57
     - medium
     - The read need is 7.36 to 7.41 ns less the lead over the SRAM's own output register, which is -0.09 to +0.20 ns, so the macros bound the block near 7.4 ns, not 7.0 ns; the skew caps only an earlier SRAM clock, not a later clock on its output registers.
     - Section 14.1 is corrected. A later clock on the output registers is weighed and not taken (their scan and logic paths would need repair), since the reads meet 7.50 ns at the lead of release 2.1.
     - Sign-off at 7.50 ns in S46 (+0.113 ns: passed); every read of R8 starts at the SRAM pin and ends at its register with no cell between.
   * - DR-58
     - medium
     - Each read passes a 0.11 ns buffer that nothing in the plan explains.
     - Repair aimed at 7.20 ns had buffered every SRAM output; the nets are marked untouched after global placement (T2). Timing-driven global placement buffers 533 of them before the mark; marking them before global placement is left open.
     - Partly met in release 2.2: 533 of 698 outputs of R8 keep a buffer from global placement (placement written after global placement and at the end of the stage). Reads in S46 +0.113 ns, hold +0.060 ns (passed). Met in release 2.3: placement takes the 517 buffers of R9 out after global placement, and no SRAM output of R9 drives a buffer (*Repairs of release 2.3*, section 4).
   * - DR-59
     - medium
     - A later clock on the SRAM output registers would put hold at risk on their scan inputs.
     - That measure is not taken; hold, scan shift included, is judged at the fast corner.
     - Hold at the fast corner in S44 to S46, both modes: +0.060 ns (passed); scan shift check through all 8 chains on R8 (passed).
   * - DR-60
     - medium
     - Repair aims at 7.20 ns, which no read can meet, and may spend cells on them.
     - The SRAM output nets are marked untouched by repair after global placement (T2); the register paths keep the 0.3 ns margin.
     - Partly met: later repairs leave the 698 nets alone, but global placement's own repair buffered 533 of them first. Cells placed 78,538 against 78,796 in release 2.1 (S44, S42).
   * - DR-61
     - medium
     - The energy estimate's method was not stated; unscaled it reads 417.6 pJ, 4.4 pJ under the goal, and the 8.70 ns grade binds.
     - The method and both figures are stated (section 14.3); sign-off's power at each period decides.
     - Sign-off's power in S44 to S46: 399.6, 399.5 and 399.3 pJ per cycle against 422 pJ (passed); 45.93, 47.96 and 53.24 mW.
   * - DR-62
     - medium
     - Keeping release 2.1's netlist, synthesized at 8.70 ns, leaves little margin and no fallback.
     - The fallback is named: synthesis of the same RTL at 7.20 ns, proved equal to it.
     - Not needed: R8 meets 7.50 ns with the netlist of release 2.1 (S46, +0.113 ns).
   * - DR-63
     - low
     - Section 8 gives budgets, a clock-to-output and a lead that section 14 contradicts at 7.50 ns.
     - Section 14 gives the budgets at 7.50 ns and the Liberty figures; section 8 stands for 8.70 ns.
     - Specification, section 14.
   * - DR-64
     - low
     - The floorplan compares the pins with the same table that placed them, so a frame or unit error in the table would pass every trial.
     - The table is read from a LEF whose origin is 0 0 and whose size is the die; ``make lef-pins`` compares the views of release 2.2 with release 2.1's LEF.
     - ``scripts/lef_pins.py`` on the views of R8 against the LEF of run V4: 347 of 347 pins the same in direction, use, layer and shape (passed). The floorplan stops on a pin left out of the table (sign-off fault ``pin_left_out_of_table``).
   * - DR-65
     - low
     - The repair of the spare tie net had a fix but no stated cause.
     - The cause is stated (section 14.2, T4): a Metal2 strap of three tied pins met the trunk on a pin via, and the extractor read two trees.
     - The repair stage with the fix on the routed database of K6 (partial after repair: none, exit 0); K6 and K7 are not run again to the end.

5 Review of the repairs of release 2.3
======================================

The RTL changes of release 2.3 (the abort on a frame's second pixel and the
pass 2 read streams) and the new sentences of the specification and the
interface were reviewed after they were written, by a reviewer who had not
written them and who had the requirements, the plan and the changes. The
reviewer worked cases through the RTL by hand and ran no simulation. The
queue in front of the ridge's line buffers was reviewed in the same way,
with unit-level simulations of ``pix_in`` and the ridge, before it was
laid out. DR-68 holds for the RTL with and without the queue. The table
gives the three findings.

.. list-table:: Findings on the repairs of release 2.3
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - DR-66
     - low
     - A frame accepted in the cycle of a commit that changes GEOM or a base, or of a write that clears ``CTRL.enable``, reads ``STATUS.history`` 0 from its first pixel, where the interface said it reads 1.
     - The interface's row for the bit states the exception; the RTL agrees with the table of requests that meet.
     - Interface, section 3. No testbench run times a commit to the first pixel.
   * - DR-67
     - low
     - Once the read-back words are held to their range, the requesters and ``blend_align`` agree beat for beat, so the owed-beat counters, the drop of beats between frames and the gate on the pass 2 start never act, and no run can fail if they were broken.
     - Kept as a second guard against a stream left out of step. An assertion that the gate never holds a start would show it, but the testbench is locked in this release.
     - None; mutants in that logic may survive (release run C8).
   * - DR-68
     - medium
     - A frame of 1024 x 128 completes, a 1024-wide frame starts at once and is cut in its second line, and a 768-wide frame starts 1,028 cycles after the first frame's last pixel, one cycle after the cut frame's last pixel. The cut frame's whole first line has moved the ring of line buffers on, so the new frame's second line overwrites a row that the first frame's flush still reads, and the first frame's last row of vesselness is wrong in 95 of its 128 beats. A start 1,288 cycles after that last pixel is right.
     - Specification 6.4 counts the minimum gap from the last pixel of the frame before, completed or aborted, so that start is too soon. Putting the ring back to where the aborted frame found it would let the gap count from the last completed frame; that change was not made.
     - The review's unit-level simulation only; no testbench run sends a cut frame between two frames of different widths.

