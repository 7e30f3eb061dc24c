================================
Futtsu-FRC sampler design review
================================

The architecture was reviewed before design work against the requirements
alone, by working concrete cases through it and recomputing its budgets. Rows
R1 to R11 are the faults found then, and rows S1 to S3 are later cases that
changed the architecture. The changed specification was then reviewed again in
the same way, by reading alone, and rows V1 to V9 are its findings. Row W1 is
a case found when the floorplan was built. Rows F1 to F8 are the findings of
the review of the first full pass, and rows C1 onward come from a review of
the changes that closed them (the abutted bank pairs and the clock gating of
the datapath), made by working concrete cases. Rows E1 to E5 are the findings
of the review of release 1.0, and row E6 is a case found while the fix of V2
was derived. The last
column names the testbench run or flow check that covers each row. A row whose
fix column says "open" is not fixed, and it is listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - core_rst_n falls between two edges while fill_tready is high. The frame
       cache hands over a beat at the next edge, and the same edge clears the
       skid buffer, so the beat is lost. kern_tready, out_tvalid and the
       AXI4-Lite outputs fail in the same way.
     - High
     - Every handshake output is ANDed with a copy of its domain's
       synchronized reset, so no transfer completes at an edge at which the
       logic is in reset.
     - core_reset and cfg_reset runs, with a transfer offered in every cycle
       around assertion and release
   * - R2
     - A 1920 by 1080 frame is followed by a 3840 by 2160 one. The loader
       works a tile ahead and the packer about 14 cycles behind, yet all of
       them take the new size at one commit point, so the packer frames the
       short last tile row as full and omits out_tlast and out_tuser[1].
       Checking fill_tuser against the sequencer's own position also flags
       every frame start.
     - High
     - Framing flags are computed when a pixel is issued and travel with it.
       The loader records each tile's beat count and first-beat fill_tuser,
       and the sequencer checks them when the tile starts.
     - size_change run
   * - R3
     - Once setup, clock-to-output, skew and derates are counted, the fill
       port has about 210 ps from pin to D and 170 ps from clock to pin, not
       the 300 ps assumed. Driving the skid entries' clock-gate enables from
       fill_tvalid adds the enable setup and the gate's earlier clock, with
       the gates spread along a 270 um row, and misses by 40 to 100 ps.
     - High
     - No port input reaches a clock-gate enable. The skid entries load by
       their write pointer, and fill_tvalid only moves flops beside its pin.
     - Placed and sign-off port budgets
   * - R4
     - The NPU offers a kernel beat in every cycle. Every second queue read
       then falls on the single-port macro that is being written in the same
       cycle, the read waits, and the sampler issues fewer than one pixel per
       two cycles.
     - Medium
     - The queue is written only in phase 1 and read only in phase 0, and the
       kernel port takes at most one beat every two cycles.
     - kernel_every_cycle and latency runs
   * - R5
     - In the last tile row of a 1080-row chroma plane each tile is read in
       512 cycles, but its fill still has 468 beats. The fill then needs 0.91
       beats a cycle, and the row is limited by the frame cache.
     - Medium
     - A short tile's fill stops after 22 row pairs (396 beats) and is ended
       by fill_tlast.
     - workload run, across a short tile row at full fill rate
   * - R6
     - With 24 um channels the bank row is 271.5 um wide. Centered in a
       297 um core, it leaves 12.75 um between pairs, too narrow for rows
       that keep their tap cells (14 um).
     - Medium
     - Channels of 20 um, gaps of about 18.75 um, and a core at least
       287.5 um wide.
     - Floorplan check in CI (macro gaps, channel widths, pair 1 centered)
   * - R7
     - The stage figure of 780 ps left out the scan flop's clock-to-output
       (84 to 118 ps at SS) and 5% OCV on data and clock (about 60 ps). Stages
       cut to it miss by about 60 ps, first the address unit behind the
       240 ps SRAM read.
     - Medium
     - Stages of about 720 ps, about 665 ps into a clock-gate enable. The
       address unit precomputes its row-pair terms for each bank.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty,
       and sign-off timing
   * - R8
     - The SRAM model already draws about 3.0 mW per macro when its clock
       runs every cycle, and sign-off adds the configured macro power on top.
       Configuring the required 4.5 and 1.5 mW would analyze the IR drop with
       54 mW in the macros where 30 mW is required.
     - Medium
     - 1.5 mW is added to each bank macro, whose clock is not gated, and
       nothing to the queue macros.
     - Sign-off power and IR run, with a check of each macro's power in its
       report
   * - R9
     - At the fast corner a scan flop that feeds an SRAM input comes about
       28 ps short of the macro's 50 ps hold. Fixing that with 2 to 5 buffers
       on each of the 2,124 inputs adds 4,000 to 10,000 cells that the cell
       budget did not hold.
     - Medium
     - The SRAM clock pins are clocked about 50 ps ahead of their channel
       registers, and hold buffers have their own line in the cell budget.
     - Hold after the clock tree, and the cell count of the first full run
   * - R10
     - The configuration domain is reset alone while video runs. FRAME_SIZE
       falls back to 3840 by 2160, which cannot suit both the luma and the
       chroma instance, and the next frame start loads it into the core.
     - Medium
     - A frame start commits only a size written since the last commit, and
       the first frame start after a core reset commits in any case.
     - cfg_reset run, whose following frames keep their size
   * - R11
     - An error flag whose event is a level cannot be cleared. Software
       writes 1 while the error level is still high, the set wins over the
       clear, and by the time the level drops no clear is left to act.
     - Medium
     - Events cross to cfg_clk as pulses of two core cycles, and all sticky
       status is kept in the cfg_clk domain.
     - registers run, which clears a flag while its error repeats and once
       after it stops
   * - S1
     - A core reset comes after tile 0 of frame N+1 has been filled, while the
       last tile of frame N is read. Afterwards the frame cache goes on with
       tile 1 of N+1 and the NPU with the rest of N. The first frame start
       pairs the kernels of N+1 with the pixels of N+2, and every later frame
       stays paired wrongly.
     - High
     - Frame numbers modulo 4 in fill_tuser[2:1] and kern_tuser[2:1]. At a
       frame start the older stream's head is discarded until the numbers
       match, and ERR_FRAME_NUMBER is set.
     - framing run
   * - S2
     - With asynchronous assertion, a reset changes fill_tready, kern_tready,
       out_tvalid and the AXI4-Lite outputs at an untimed moment within the
       cycle, while the neighbors go on sampling them.
     - High
     - Assertion and release are both synchronous, and each handshake output
       is gated by its own port copy of the final reset flop.
     - core_reset and cfg_reset runs, and sign-off timing of the port paths
   * - S3
     - A FRAME_SIZE write lands at the edge at which the core copies the
       pending size. The copy takes the older size, the commit then clears
       PENDING, and the new size is never taken.
     - Medium
     - Each write increments a 4-bit sequence number, which the copy and the
       commit carry. PENDING is cleared only when the commit's number matches.
     - registers run, with the write moved across the commit edge
   * - V1
     - Both skid entries are full and fill_tready is low while the frame cache
       holds the next beat. If an entry loaded by its write pointer alone, the
       held beat would overwrite the oldest one, with no flag raised.
     - High
     - Already handled: an entry loads only when its write pointer selects it
       and the ready flop is high, and both are internal flops.
     - backpressure run, with the loader stalled and fill_tvalid held high
   * - V2
     - Frame numbers are taken modulo 4. With frames of one tile, a core reset
       can leave the fill stream three frames ahead of the kernels, which is
       read as the fill being one frame behind, so kernels of one frame are
       paired with pixels of a frame four later, with no error.
     - Medium
     - Fixed in release 1.1 (row E6): a frame start refuses every size of
       fewer than three tiles, as it refuses a size out of range.
     - realign run, which fails on release 1.0 for frames of one tile (run
       record Realignment of small frames on the released RTL)
   * - V3
     - A tile comes without fill_tlast and runs on past 468 beats into the
       other tile buffer while it is read.
     - Medium
     - Already handled: beats from 468 on are counted but never written, and
       the 9-bit count saturates at 511, so the tile fails its count check.
     - framing run
   * - V4
     - At reset assertion out_tvalid falls one edge before the output data
       flops clear, so out_tdata could be nonzero while out_tvalid is 0.
     - Medium
     - Already handled: out_tdata, out_tlast and out_tuser are ANDed with
       out_tvalid itself, and axil_rdata with the same port copy as
       axil_rvalid.
     - core_reset and cfg_reset runs, which check the zero rule in every cycle
   * - V5
     - A frame start decided one edge before the core logic enters reset gives
       an event pulse of one cycle, which the next cfg_clk edge may miss, so
       FRAME_COUNT or an error flag can lose that event.
     - Low
     - Accepted and stated in the interface: an event in the last cycle before
       a core reset may be lost.
     - none
   * - V6
     - A FRAME_SIZE write lands at the cfg_clk edge that takes the commit
       whose number matches the number before the write.
     - Low
     - Already handled: the write wins, so PENDING stays set and the next
       frame start copies again.
     - registers run, with the write moved across the commit edge
   * - V7
     - All four output credits are taken and a kernel check fails at a pixel
       that would start a beat, so the closing beat needs a fifth FIFO entry.
     - Low
     - Already handled: the issue slot and the tile check of a pixel that
       starts a beat wait for a free credit.
     - backpressure run
   * - V8
     - Fill bits 255:240 were carried through the skid buffer, the loader and
       the channel registers into the macros, although no pixel uses them.
     - Low
     - Fixed: the bits are dropped at the fill port and the macros' data
       inputs 255:240 are tied to 0.
     - synthesis cell count, unread-input list of the structure check
   * - V9
     - With kernel beats one every four cycles the first pixel of a beat waits
       28 cycles, over the 26 allowed.
     - Low
     - The latency bound holds for kernel beats at one every two cycles, the
       condition under which it is specified. The integration notes state it.
     - latency run
   * - W1
     - Synthesis gives 3,059 um² of cells, half of the 6,000 um² the outline
       was sized for. At 47% and 1.6 to 1 the core is 279.4 um wide, but a
       bank row with an open gap of at least 14 um between every pair needs
       287.5 um, so the starting utilization stays at 42% to 44.5%.
     - Medium
     - Fixed (row F1): the backs of pairs 1 and 2 abut and the one open gap,
       between pairs 0 and 1, is 19.9 um. Pairs 0 and 1 back to back had
       overflowed at global routing over the abutted macros.
     - floorplan check in CI (utilization), sign-off slack
   * - F1
     - The 47% outline (pairs 1 and 2 back to back) routed and met functional
       timing but missed shift-mode hold by 10.8 ps at three paths from scan
       inputs to chain heads, and the ECO's shift hold repair did not reach
       them. Only the clock tree stage repaired shift hold, on placement
       estimates, which read the wire from a scan input's port buffer to its
       chain head about 33 ps slower than extraction.
     - High
     - The ECO repairs shift-mode hold on extracted wires after its
       functional round and reads its constraints after extraction. The
       floorplan takes the abutting pairs from its settings, and the floorplan
       check asks for the row select under pair 1.
     - util3 run record (trace of scan_in[11] in both timers), sign-off slack
       in both modes, floorplan check
   * - F2
     - The datapath stages loaded in every cycle, also between frames, while a
       tile waits for its fill, under backpressure and for about half of each
       frame in the chroma instance, against the requirement of clock gating
       throughout.
     - Medium
     - Every datapath stage is clocked through frc_clock_gate by the valid
       that travels with it, with enables from flops. The issue decision
       settles late, so a new flop, issue_allowed, opens the address unit's
       gates one edge ahead.
     - bench, coverage and mutants on the gated RTL; gated share and idle
       power of the final layout (signoff7 record)
   * - F3
     - One control mutant survived: beat_valid stuck at 1 in the kernel
       port's valid_next.
     - Low
     - No test can reach it. The mutant differs only with ready and
       beat_valid both 0, a state that no clock edge makes after reset (every
       edge that clears ready sets beat_valid, and reset sets ready). A proof
       by induction shows the mutant equal to the design from one reset cycle
       on. A later control survivor (!tile_open inverted in issue_allowed) is
       caught by a new framing scenario, a failing tile checked before its
       kernel beats arrive.
     - mutants check (20 of 20 control mutants caught), framing run
   * - F4
     - The project's equivalence job passed only with the reference's x
       allowed to match any value. The bank pair read its shifted window as
       word_pixels[row][read_shift + column], a 4-bit index into 12 entries,
       which the reference could not bound.
     - Low
     - The windows of all eight shifts are formed with constant indices and
       read_shift picks one. golden_x is free in every equivalence job.
     - equivalence in CI and in sign-off
   * - F5
     - At a tile start in a frame with a bad tile, the reference model could
       set a kernel flag where the RTL sets only the fill flag.
     - Low
     - The RTL's rule is kept and written in the interface document: a tile
       that fails at a later tile start sets only fill flags, because the
       tile is checked first and closes the frame, so the kernel beat of that
       position belongs to no issued pixel. The reference model and the
       testbench's model follow it.
     - tile_start case, framing run (a variant that sets the kernel flag fails
       both)
   * - F6
     - Bank pair 0's SRAMs were clocked 19 and 26 ps ahead of their channel
       registers instead of about 50 ps. At the west end no tree net within
       the 150 um search reach arrived early enough, and the ECO's one retap
       pass priced new wires with the old buffer delays.
     - Medium
     - Taps are sought up to 200 um away, the ECO retaps in up to three passes
       and keeps each SRAM's best tap. The clock tree check fails any SRAM
       outside 50 ± 20 ps.
     - clock tree check (check-clock-tree), signoff7 record
   * - F7
     - Hold at FF kept 2.1 ps (shift) and 2.4 ps (func) in sign-off, under the
       flow's own 5 ps aim, and a block timed flat in the chip loses a few ps
       of hold.
     - Medium
     - The ECO repairs hold to 10 ps in both modes, of which sign-off reads 2
       to 5 ps less.
     - sign-off slack (signoff7 record)
   * - F8
     - In shift mode both resets were timed by a 5 ns maximum delay with no
       hold check at the 784 flops they reach, although in test they pass the
       synchronizers.
     - Medium
     - Both resets are held inactive by case analysis in the shift mode, and
       the integration notes state that the tester holds them high while the
       chains shift.
     - sign-off exceptions and constrained checks in shift mode
   * - C1
     - A frame-start tile is resident and no kernel beat has come. The tile
       head is ready in every phase-1 cycle, so issue_allowed opens the
       address unit's gates at half rate between frames and under
       backpressure, and 237 flops keep clocking (idle power 26.46 against
       26.15 mW in a gate-level run of the trial layout).
     - Low
     - issue_allowed takes the tile-head term only in RUN with an output
       credit free, which still covers every issue.
     - bench (every output, and the assertion that no pixel issues without
       issue_allowed). No run measures the gates' activity with a resident
       tile.
   * - C2
     - The request gate is clocked about 190 ps before held_valid, the flop
       that drives its enable, so its enable has about 550 ps, not the 665 ps
       of the stage budget.
     - Low
     - The specification states the smaller budget. The enable met setup
       with 260 ps to spare on the trial layout.
     - sign-off slack, which times every clock-gate enable
   * - C3
     - Three sentences of the clock-gating text did not hold in the netlist:
       the commit gate's enable runs through six cells, STATUS and the error
       event register are not gated, and commit_take, which settles as late
       as the issue decision, drives a gate.
     - Low
     - The text names the exceptions and gives the reason for issue_allowed
       as the late decision together with the gates' fanout.
     - specification, section Clock gating
   * - C4
     - Placement puts 90 of pair 2's write-data flops west of B1 and the
       shifted rows of pairs 0 and 2 under A1 and B1, so 175 wires cross the
       abutted pair on M6, against the specification's "each channel holds
       its pair's registers".
     - Low
     - Fixed in release 2.0. A placement region in each channel binds the
       pair's channel registers, its clock gates and its two macro clock
       gates, and none of the 1,080 cells lies outside its channel. Up to
       release 1.1 the specification said where placement put them. With the
       regions 240 nets cross the abutted pairs 1 and 2, against 130, because
       each write-data bit loads channel registers on both sides.
     - floorplan check of the channel cells, sign-off slack and routing (run
       signoff9)
   * - C5
     - The route stage took a missing congestion report as the sign of no
       overflow and printed the path of a file that did not exist.
     - Low
     - The router runs verbose, so its usage table by layer stands in the
       route log, and the path is printed only if the file exists.
     - route log
   * - C6
     - The integration notes held the resets high only while the chains
       shift. In capture, with scan_mode at 1, a reset edge reaches the flops
       straight from its pin on paths that no mode times, and after test the
       synchronizers hold scanned values.
     - Low
     - The integration notes hold both resets high through every capture edge
       and give the way out of test (scan_mode to 0, then both resets low for
       three edges of each clock).
     - scan shift check (resets held high)
   * - C7
     - The README, the integration figures and row W1 still gave the first
       outline (die 299.9 by 189.0 um) and its pin positions.
     - Medium
     - The figures are generated again from the final DEF and sign-off
       report, and the README and W1 give the 47% outline.
     - integration figures from the final layout (make integration-figures)
   * - E1
     - Both modes hold scan_en by case analysis, so its net to the 4,072 scan
       flops, the 39 clock gates' test pins and the 16 scan_out gates is never
       timed, nor the capture edge that follows the last shift. Timed as a
       tester input, the 1.0 layout misses hold at u_cfg_reset.meta/SE by
       0.2 ps at SS and 1.1 ps at FF.
     - Medium
     - From release 1.1 the shift mode times scan_en as a tester input on
       both clocks, 0 to 1.5 ns after the shift edge, in place of case
       analysis, so every SE pin is timed at the 5 ns shift period, the
       capture edge included. The ECO of release 1.1 puts a delay cell and a
       buffer behind scan_en's port buffer, which delays the whole tree. The
       budget is stated in the integration notes, section Scan enable.
     - sign-off slack of release 1.1, shift mode at SS and FF (run record
       Functional ECO 1)
   * - E2
     - The specification counts 22 cycles from kernel beat to output beat and
       the latency run measures 23. The difference was not traced.
     - Low
     - Traced cycle by cycle from the latency run. The count of 22 is right.
       The run's 23 comes from its stimulus, whose first extra cycle between
       kernel beats falls inside an output beat and delays that beat's last
       pixel. The specification gives the traced table for both phases. No
       RTL changed.
     - latency run, traced (run record Latency trace)
   * - E3
     - No run makes both stream heads wrong at once in WAIT_FRAME, so that
       after a frame neither the next kernel beat nor the next tile carries
       the frame-start flag. The flags set and the heads discarded in that
       case were not checked.
     - Low
     - The framing run sends such a frame right behind another, so that both
       heads wait at its end and both flags are set, and twice with one head
       held back, so that only the first head's flag is set and RESYNC drops
       the other. Release 1.0 passes it.
     - framing run
   * - E4
     - The hand-off parasitics were not compared with the sign-off's
       extraction, so a difference between the two would reach the chip
       unseen.
     - Low
     - The read-back times the block on the hand-off SPEF in both modes at SS
       and FF and compares worst setup and hold, and the slack of every end,
       with the sign-off report of the same layout, within tolerances derived
       from the largest move of any end's slack between the two (16 to
       42 ps).
     - hand-off read-back, end by end on both releases (make handoff-check and
       make handoff-check-eco1 at the commit of release 1.1; run records
       Hand-off SPEF against the sign-off timing and Hand-off SPEF compared
       end by end)
   * - E5
     - The README gave 398 compare points of the sign-off's RTL check as
       resting on random simulation, and a later whole run of the same netlist
       gave 399, so a figure stood without the run that made it.
     - Low
     - The README gives each such figure with the run that made it (398 in
       signoff7, 399 in signoff8).
     - README, section Open, and run record Sign-off of the 1.0 layout rebuilt
       in a new build folder
   * - E6
     - Frames of two tiles, which the fix of V2 took to be safe. A core reset
       in WAIT_FRAME with the fill ahead makes the block discard the older
       kernel frame while it holds tiles 0 and 1 of frame T and the first
       beats of frame T + 1. A second reset then leaves the fill's next frame
       start at T + 2 and the kernels' at T − 1, three frames ahead, and the
       kernels of one frame are paired with the pixels of a frame four later.
     - Medium
     - Release 1.1 refuses every frame size of fewer than three tiles at the
       frame start, which sets ERR_CONFIG and keeps the running size. With
       three tiles or more no core reset moves the streams further apart, so
       the realignment is exact after any sequence of resets. The RTL change
       is a patch of the sequencer's size check, and the testbench, the
       reference model and its cases follow it.
     - realign run, which fails on release 1.0 for frames of two tiles after
       two resets (run record Realignment of small frames on the released
       RTL) and checks every refused size on release 1.1, the model's
       self-test and the commit case

Other results of the architecture held up when recomputed: the fill of 468
beats and the bank words it needs (up to 80 in each half), the windows at the
tile corners for offsets of −16, 0 and +16 and for odd rows, the widths of the
arithmetic, the latency of 22 cycles, the frame time of 15.6 ms at 3840 by
2160, the outline, the macro sizes and pin order, and the pin counts of the
edges.


Review of release 1.1
=====================

Release 1.1 was reviewed after its release, and rows G1 to G4 are the
findings. Rows P1 to P3 come from the review of the SRAM clock gating of
release 2.0. The columns are those of the table above, and the fix and
coverage columns give the state of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Timed on the hand-off SPEF, the end at channel_data[92] of bank pair 2
       moves by −41.3 ps (setup, SS) and +33.7 ps (hold) against the
       sign-off's extraction. The read-back's tolerances (42 and 34 ps) were
       derived from these same moves, so the read-back cannot fail on this
       layout.
     - Medium
     - Fixed. The layout tool's own extractor gave that net 6.88 fF against
       the sign-off's 5.20 fF. The hand-off SPEF now comes from the
       sign-off's extractor with its rules, model and via resistance. The
       read-back wants every net equal to the sign-off's within a share of
       1e-4 and every end's slack within a fixed 5 ps of the sign-off's,
       which stays under the 8 ps hold uncertainty and no longer comes from
       the data it judges.
     - hand-off read-back (make handoff-check), which passed on release 2.0
       with all 27,585 nets equal and every end within 3.6 ps. Its self-test
       fails on altered SPEFs and sign-off tables. The 1.1 hand-off SPEF
       fails the read-back at 3,493 ends of func setup at SS alone.
   * - G2
     - Figures without a run. The specification's power table gave 49.7 mW
       and an IR drop of 0.71% and 1.61%, where the release runs gave
       49.2 mW, 0.82% and 0.65%, and its cell table gave 18,054 synthesized
       cells beside 18,471 and a count at TAPS = 4 that no recorded run made.
     - Low
     - Fixed. Every figure of the specification names its run. The figures
       of releases 1.0 and 1.1 stay beside those of release 2.0, which come
       from the sign-off (run signoff9) and the power run (run power1). The
       integration notes' layout figures are generated from the final DEF,
       the sign-off report and the read-back (make integration-figures). The
       TAPS = 4 count is dropped.
     - run table and run records (signoff9, power1), generated integration
       figures
   * - G3
     - The limits run fails under the project's simulator with "offset -32
       never sent" and passes under the sign-off's. The bench records an
       offset in offset_seen[6'(offset)], whose index keeps the sign of the
       offset, so every negative offset falls outside the array and the
       project's simulator drops the write. The stimulus is the same under
       both simulators.
     - Low
     - Open, and listed in the README. The bench is locked for release 2.0.
       The next release that may change it records each offset by its six
       bits (offset & 63) and sends the extreme offsets, weights and taps as
       directed beats in a frame of their own. A copy of the bench with the
       record changed alone passed seeds 1 to 3 under the project's
       simulator.
     - limits run under the project's simulator, which fails with seeds 1 to
       3 (run limits_sim), and under the sign-off's, which passes
   * - G4
     - The hand-off timing models cover the functional mode only, so the chip
       cannot time the block's scan ports and scan_en at the shift period.
     - Medium
     - Fixed. Shift-mode models at SS and FF give the scan_in and scan_en
       setup and hold and the scan_out delays. Each corner is written in a
       session of its own, and the integration notes give their figures.
     - hand-off read-back, which times each shift model against the block on
       its SPEF: on release 2.0 all 2,476 arcs of each corner lie within the
       2 ps allowed, the worst 1.24 ps at SS and 0.53 ps at FF. Its self-test
       fails when scan_en's setup tables in the SS shift model are 10 ps late.
   * - P1
     - Adding the specified macro power in full to the model's own power
       counts each macro twice in the IR run.
     - Low
     - Fixed. The adders are 3.0 mW for each bank and 0.25 mW for each queue
       macro, derived from the access counts (specification, section Power
       and IR drop), so that each macro comes to at least its specified
       power.
     - macro power check and IR drop on the sign-off of release 2.0 (run
       signoff9): each bank's model power is 1.835 to 1.901 mW and 4.835 to
       4.901 mW with its adder, each queue macro's 1.591 and 1.599 mW and
       1.841 and 1.849 mW with its adder. The macros come to 32.86 mW, of
       which the model gives 14.36 mW.
   * - P2
     - A gated macro clock changes nothing at the ports, so the locked
       testbench cannot see a macro that is clocked in cycles that do not
       access it, or one that misses its pulses in shift.
     - Medium
     - Fixed. The project's gate-level power run fails a macro clock edge
       while ce_in and scan_en are low, counts each macro's pulses in the
       workload's steady state and finds none in an idle stretch. The scan
       shift simulation checks a pulse on every macro at every shift edge.
     - power run and scan shift check on the 2.0 layout (run power1). Every
       macro took exactly its counted pulses, none with ce_in and scan_en
       low, none while idle, and one clean pulse at each of the 394 shift
       edges. Both checks fail on their self-test netlists. The power band
       and the match of the report with the counted edges have no self-test
       of their own.
   * - P3
     - The gate in front of each SRAM clock needs a test enable. Without one
       the macro's clock would follow, while the chains shift, chip enables
       that the shifted flops drive.
     - Medium
     - Fixed. The SRAM wrappers gained a test_enable input, which
       frc_bank_pair and frc_kernel_queue connect to scan_en. frc_sampler
       carries scan_en to the kernel queue.
     - scan shift simulation on the 2.0 layout, with its self-test (run
       power1), and the four-state reset run on the RTL and the netlist (run
       signoff9). The equivalence jobs hold scan_en at 0 and do not cover it.


Review of release 2.0
=====================

Release 2.0 was reviewed after its release. Rows H1 to H6 are the findings,
and rows Q1 to Q4 come from the review of the plan for release 2.1. The fix
and coverage columns give the state of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The SRAM clock gates and the channel regions cost the layout its
       margins: setup at SS fell from +18.4 to +2.1 ps, the mean register
       insertion at SS rose from 308.4 to 373.4 ps, and the hold buffers rose
       from 1,410 to 2,414 (325 to 544 on SRAM inputs).
     - High
     - Fixed in release 2.1. The tree is built with the channel regions
       lifted and a 70 ps skew limit, which its routing reserve no longer
       uses up, and the tree and repair cells that then stand in a channel
       join it. The clock tree stage repairs func hold only where it misses,
       and the ECO stage repairs it on extracted wires.
     - sign-off of the 2.1 layout (run signoff10): mean insertion at SS
       306.2 ps (cfg_clk 309.1 ps), setup at SS +17.3 ps, 1,315 hold
       buffers, 33 of them on SRAM inputs; the trace and layout records
       (runs trace, tree1, tree2)
   * - H2
     - The worst setup paths of release 2.0 run from fill_tdata through two
       HB3 cells that the same inputs need for hold at FF, so min and max are
       fought on the same inputs.
     - Medium
     - Traced (run trace). At FF a fill register is clocked 37 ps after
       the budgets' reference in release 2.0, so each input needs a delay
       cell for hold, and the later tree's OCV tipped the worst ones to a
       second. The earlier tree takes the fill inputs from 622 delay cells to
       415 and gives setup at SS back. The worst setup path of release 2.1
       still runs from fill_tdata[208] through two HB3 cells, with +17.3 ps.
     - sign-off's worst paths at SS (setup) and FF (hold), excerpted in
       runs trace and tree2
   * - H3
     - The README carried the tables of three releases and was no longer
       short.
     - Low
     - Fixed. The README gives the design, the picture, the current
       release's targets with its run and commit, how to build, what is
       open and the commands for earlier releases. The history of releases
       1.0, 1.1 and 2.0 moved to the release notes with their runs.
     - README and release notes, rendered by make docs
   * - H4
     - The sign-off's DRC reads a sample of 105 of the 522 windows a draw,
       and three draws read at most 315 of them.
     - Medium
     - Partly fixed. Ten draws with the seeds 11 to 20 ran on the release 2.1
       layout beside the sign-off's own draw, and all passed. The report
       does not name a draw's windows, so how many the eleven read together
       is not known. The windows that none read stay unchecked, and the
       sign-off's sampling rule is kept.
     - DRC draws on the 2.1 layout (run drc21)
   * - H5
     - The power run's band and its match of the report with the counted
       edges had no self-test, and the clock gates' power was not shown apart
       from the tree.
     - Low
     - Fixed. The power run splits the layout's power into classes of
       counted cells, the SRAM clock gates, their tap buffers, the other
       clock gates and the tree each apart, and judges a release against
       bounds fixed before its first layout. Self-tests on doctored copies of
       the release 2.0 figures fail the band, the report match (one pulse or
       one ce_in edge off), the class sum, the limit and a spare on a clock.
     - power run self-tests (make power-check-selftest, run power2), the
       bounds record (run power_plan21) and the 2.1 power run against those bounds (run power3), which misses the
       bound of the hold buffers off the SRAM inputs by 2.5 uW while the
       total is 1.179 mW below release 2.0's
   * - H6
     - The limits run fails under the project's simulator (G3).
     - Low
     - Open. The bench stays locked in release 2.1. The fix, offsets recorded
       by their six bits and the extremes sent as directed beats, waits for
       the next release that may change the bench.
     - limits run under the project's simulator (run limits_sim)
   * - Q1
     - The plan put the whole loss on the regions, but the first gated
       layout without regions already had +9.5 ps against release 1.1's
       +18.4 ps, and the plan compared the sign-off's mean insertion with the
       flow's register range, two different measures.
     - High
     - Fixed. Both steps were traced by one measure before any 2.1 layout:
       the gates cost 25.1 ps of mean insertion and the regions 39.9 ps. The
       regions kept every tree cell out of the channels and the tree builder
       took its deep form from the clock pin. The tree is built with the
       regions lifted and a skew limit that its routing reserve does not use
       up, which returns the regions' share, and a larger leaf slew aim
       returns the gates' level.
     - trace record (run trace) and the sign-off of the 2.1 layout (run signoff10)
   * - Q2
     - Spare flops fixed against every optimization stop the clock tree
       builder.
     - Medium
     - Fixed. The spare gates, clock gates and tie cells are dont_touch. The
       spare flops are locked in place after the stitch stage's legalization
       and carry no dont_touch. Their clock pins are tied, so no tree reaches
       them.
     - the clock tree stage of every 2.1 layout with spares (runs spares1,
       tree2), and the spare check, which fails a spare flop on a clock net
   * - Q3
     - The 40 um rule fails in the gap between pairs 0 and 1 and in a strip
       without an island.
     - Low
     - Fixed. Islands stand beside each port's registers, in each channel
       strip, halfway up the gap between pairs 0 and 1, and wherever else
       global placement left logic more than 37.5 um from an island.
     - spare check (make check-spares) on the 2.1 layout, worst distance
       37.6 um, and its self-test, which fails a copy of the layout without
       the gap's island (26 cells beyond 40 um, the farthest at 53.3 um)
   * - Q4
     - The mix had no clock gate, so a metal-only change that adds a register
       with a load enable could not gate its clock.
     - Low
     - Fixed. Each island holds an ICGx1 with its enable and test enable
       tied low.
     - the metal-only trial on a scratch copy of the 2.1 layout (run metal1),
       whose change clocks a spare flop through a spare clock gate; its
       frozen check passed with no cell added, removed, moved or resized


Review of release 2.1
=====================

Release 2.1 was reviewed after its release, and rows J1 to J4 are the
findings. Rows K1 to K4 come from the review of the plan for release 2.2, the
frame-done flag and the ID's metal revision as a metal-only change of the
release 2.1 layout, made before the change. The fix and coverage columns give
the state of release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The output port takes a frame's last beat at any core_clk edge. A
       FRAME_DONE flop on cfg_clk that samples the handshake misses a beat
       taken at the core_clk edge between two cfg_clk edges. A flop on
       core_clk instead sees a STATUS clear at both core_clk edges of its
       cfg_clk cycle, so a frame end at the first edge is cleared at the
       second.
     - High
     - The handshake is registered beside the output port and held for a
       second core_clk cycle, and the OR of the two flops sets FRAME_DONE, a
       cfg_clk flop with the other STATUS flags. The flag is set at the first
       cfg_clk edge after the beat, and a clear in the same cfg_clk cycle
       leaves it set.
     - Fixed. The 2.2 bench puts a clear against a frame end in each core_clk
       cycle of a cfg_clk cycle and checks every STATUS read against a
       cycle-exact copy of the flag (run bench22). The changed netlist is
       proved equal to the patched RTL, and the new paths meet setup and hold
       in the sign-off (run signoff11).
   * - K2
     - Synthesis folded the ID constant into the read data logic of the 2.1
       netlist, so no tie or flop holds 0x46524301 that a new connection
       could change.
     - High
     - Bits 1:0 of the read data register's next value are corrected while
       the ID is read, qualified by the decode of address 0 as the register
       loads. Reads of STATUS and FRAME_COUNT keep their values, and the read
       data still clears after the handshake.
     - Fixed. Two XOR2 spares flip bits 1:0 on the ID load (run
       eco2_patch). The changed netlist is proved equal to the patched RTL
       (run signoff11), and the bench reads ID, STATUS and FRAME_COUNT with
       every other bit checked (run bench22).
   * - K3
     - A spare clock gate in front of the FRAME_DONE flop would stop its
       reset, which is synchronous, and its scan shift, because the gate's
       enable and test enable are tied low.
     - Medium
     - The flop is clocked straight from a cfg_clk leaf net, and its reset is
       the cfg_clk logic reset copy in front of D, as for the other STATUS
       flags.
     - Fixed. The flag's spare flop is on clknet_leaf_7_cfg_clk with its reset
       in front of D (run eco2_patch), chain 15 shifts through it, and the
       bench clears the flag with a configuration reset (runs signoff11 and
       bench22).
   * - K4
     - The metal-only stage and its frozen check had run on an earlier copy
       of the 2.1 layout, not on the released database, so a difference
       between the two would have gone unseen.
     - Medium
     - The stage and its frozen check are run on the release base first.
       The base is rebuilt from the 2.1 sources, which stay as they are on the
       main line, and make base-check stops the change unless its final DEF
       equals release 2.1's (c5892ec6).
     - Fixed. The trial patch on the release base passed the frozen check
       10 of 10 (run base22), and make signoff checks the rebuilt base before
       it applies the change (run signoff11). The release run from a clean
       checkout repeated the base check and passed (run release5).
   * - J1
     - The hand-off read-back of release 2.1 fails two setup ends of the
       shift mode at SS (u_output_packer.spare_read[0] and [1]) by 0.01 ps
       against its fixed 5 ps, on paths with 3.08 ns of slack, while every
       net of the hand-off SPEF equals the sign-off's (run handoff5).
     - Medium
     - Both ends are traced in both timings to the first arc whose delay or
       slew differs, and that cause is fixed in the hand-off scripts or
       constraints. The budget changes only from a stated cause, the check
       must still fail on a doctored SPEF, and the read-back also runs on the
       2.2 layout.
     - Fixed. The layout tool's timer gave a net that scan_mode holds no
       slew (a NOR2 at 29.7 against 40.3 ps) and picked another reference
       register for the port budgets (1.77 ps sooner). The read-back now
       times on the sign-off's timer, every end of 2.1 and 2.2 equals the
       sign-off to 0.01 ps, the budget stays 5 ps, and a doctored SPEF still
       fails (run handoff6).
   * - J2
     - The SRAM clock gates of A1, B1, KQ0 and KQ1 stand 8 to 16 um from
       their macro (10.4, 8.4, 16.1 and 12.0 um), against 1.1 to 2.3 um in
       release 2.0, although the clock tree stage places each beside its
       clock pin (run tree2).
     - Medium
     - Found, fix open. The setup repair of the clock tree stage moved six
       gates 5.0 to 15.9 um, and legalization did not. Locking the gates
       through that repair kept all eight within 1.65 um at equal stage
       timing. Release 2.2 moves no cell, so the fix goes into the next new
       layout.
     - replays of the clock tree stage (run sram_gates)
   * - J3
     - The worst setup path at SS of release 2.1 still runs from
       fill_tdata[208] through two HB3 cells, with +17.3 ps (H2, runs
       signoff10 and trace).
     - Medium
     - Open. It is the first item of the next new layout, because release 2.2
       keeps every cell of 2.1.
     - next-layout items of the SRAM gate record (run sram_gates)
   * - J4
     - Hold at FF closes with +2.3 ps at bank A0's wd_in[40], and the
       sign-off reads SRAM-input hold 7.8 ps below the flow's extraction
       (run signoff10).
     - Medium
     - Open. The next new layout repairs SRAM-input hold with a margin that
       covers the measured gap.
     - next-layout items of the SRAM gate record (run sram_gates)


Findings of release 2.2 and review of release 3.0
=================================================

Rows L1 to L3 are the findings of the release 2.2 layout as released. Rows M1 to M3 come from the
review of the plan for release 3.0, the 1.2 GHz speed grade, made before the work. The fix and
coverage columns give the state of release 3.0, and the last table gives what release 3.0 made
of the findings J2 to J4 of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - rtl/, tb/ and model/ hold release 2.1's function, and release 2.2's
       exists only as patches applied to a copy, so the main flow lays out a
       function that is no longer released.
     - Medium
     - Fixed. Both patches of release 2.2 are folded into the sources, the
       bench equals the locked one, and ``make release-2.2`` rebuilds release
       2.2 from its commit with its metal-only change.
     - The bench and equivalence on the main line (run signoff12), and
       ``make release-2.2`` to both released DEFs (run rebuild22)
   * - L2
     - The sign-off's mutant draw holds no mutant of the frame-done logic, and
       ten hand-made faults were each caught but not kept.
     - Low
     - Fixed. The ten faults are patches under tests/faults/ with a fault
       entry each, and each turns a passing bench run into a failing one.
     - The faults check of the sign-off, 10 of 10 (runs faults1 and signoff12)
   * - L3
     - The main line's bench fails its limits run under the project's
       simulator, and only the patched copy passes.
     - Low
     - Fixed by folding the release 2.2 bench into the main line.
     - ``make bench-sim`` on the main line, 12 of 12, also in CI (run faults1)
   * - M1
     - fill_tready is the ready flop ANDed with the north copy of the core
       reset. It had +58.6 ps at 941 ps, so -49.4 ps at 833 ps, and a reset
       copy away from the pin or behind the reset tree misses by more.
     - High
     - Fixed. The ready flop, the north reset copy and the gate stand in a
       region at the pin, the copy drives the gate directly, and both ride
       the fill port's own clock branch.
     - Placed and signed-off timing of fill_tready from both launch points
       (runs fill_branch and signoff12)
   * - M2
     - A register between the kernel queue's read and the bank read moves
       frame A's read into phase 1 and costs two cycles, so one more stage in
       each filter would make the latency 27 cycles.
     - Medium
     - Fixed by adding no stage. The filters, the blender and the address
       unit were re-timed within their stages, the queue's offset bits got a
       read select of their own, and the latency stays 23 cycles.
     - The latency run on the locked bench, 23 cycles and 2.0 cycles per
       pixel (run signoff12), and the specification's pipeline table
   * - M3
     - Carrying every check of release 2.2 over would bring the frozen check,
       the +15 ps setup bound and the 0.1 mW power bound to a new layout,
       which cannot pass them.
     - Low
     - Fixed. The configuration of release 3.0 freezes nothing, and the power
       run is reported without bounds.
     - The sign-off configuration (frozen not applicable in run signoff12)

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - ID
     - Release 3.0
     - Covered by
   * - J2
     - Fixed. The tree, routing and ECO stages keep the eight SRAM clock gates
       locked, and each stands 1.74 to 2.38 um from its macro's clock pin.
     - ``make sram-gates`` in the own checks (runs sram_lock and signoff12)
   * - J3
     - Open. The fill band's entries have branches of their own and no hold
       cell comes from the tree or routing stages, but hold at FF still needs
       delay cells on the fill inputs, and their setup at SS misses (see
       the release notes).
     - Runs fill_branch and closure3
   * - J4
     - Fixed by margin. The ECO stage repairs SRAM inputs to 14 ps of hold,
       which covers the widest gap of 6.78 ps measured between the flow and
       the sign-off. The gap's cause is the flow's own extraction, which was
       not removed.
     - ``make sram-hold-gap`` (run sram_lock) and the sign-off's hold at FF

Findings of release 3.0 and review of release 3.1
=================================================

Rows N1 to N5 are the findings of the release 3.0 layout as released, read from its sign-off
reports, its closure records and its layout picture. Rows T1 to T5 come from the review of the
plan for release 3.1, made before the work with the sign-off's timing rules, the kit's SS and FF
Liberty files and the flow's layer RC. The fix and coverage columns give the state of release 3.1.
Row J3 of release 2.1, left open in release 3.0, closes with N1.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Setup at SS misses by 22.0 ps on 165 fill-input ends, with 332 hold
       cells on the fill inputs, because the delay cells and the earlier
       branches used cost two to three times as much at SS as they gain at FF.
     - High
     - Fixed. The window was measured first (58.6 ps of setup at SS, 24.5 ps
       of hold short at FF and 27.6 ps at SS), the entries stand at the mean,
       and hold on the fill inputs is repaired last on extracted wires with
       BUFx6f_ASAP7_75t_SL alone to a 2 ps margin, then trimmed by the
       variant of an end's driving cell. The target of no hold cell on a fill
       input is withdrawn, and the cells are counted.
     - The sign-off's slack group on each build (run cells31) and the
       release sign-off (run signoff13)
   * - N2
     - The clock tree check fails on skew, 73.2 ps against 47 ps, because it
       takes the port registers that stand ahead by design into one figure.
     - Medium
     - Fixed. The check judges the registers outside the port branches, and
       each branch against its offset and the 41.7 ps bound, at SS, TT and FF.
       The tree's own spread outside the branches, 73.2 ps at SS, came from
       ungated registers on early leaves, which now take delay levels, and
       the ECO stage aims the branches again on extracted wires.
     - ``make check-clock-tree`` and its self-test with 15 bad inputs (runs
       clockcheck, skew31 and signoff13)
   * - N3
     - SRAM clock advances of A0 -2.6, A1 77.3, B1 78.2 and Q0 27.2 ps lie
       outside the 50 +- 20 ps band.
     - Medium
     - Fixed. No tap arrived at the time four SRAMs needed. Each SRAM clock
       now takes up to two delay buffers at its tap, the reach is 220 um, and
       all eight land in the band. The band was also derived at 833 ps from
       the SRAM paths (-6.7 to 128.6 ps on setup) and stated.
     - The clock tree check's SRAM items (runs sram_taps, sram_band and
       signoff13)
   * - N4
     - The shift constraints say that the tester drives the data ports 1.5
       ns after the shift edge, but give those inputs a minimum delay of 0.
     - Low
     - Fixed. The specification's test procedure states the tester's window
       (inputs driven 1.25 to 1.75 ns after the shift edge, outputs strobed
       3.25 to 3.75 ns after it), and the shift constraints and the sign-off
       configuration follow it.
     - The sign-off's sdc, constrained and exceptions groups and shift hold
       (runs shift_window and signoff13)
   * - N5
     - The integration figures are release 2.2's, and the metal-only trial on
       the new layout ran only its frozen check.
     - Low
     - Fixed. The figures are made from the 1.2 GHz layout, and the trial
       runs with the frozen check and equivalence of its netlist.
     - ``make integration-figures``, ``make handoff-check`` and the trial
       record (runs handoff8 and trial31)
   * - T1
     - The plan's wire delay of 2.8 fs/um2 is an average; half of r times c
       is 4.27 fs/um2 on M2, 1.66 on M5 and 0.92 on M7, so a designed wire
       needs its layer and length fixed.
     - High
     - Not used. The delay cells closed the fill inputs in the first attempt,
       so no designed wire was built.
     - The window record's budget (run window31)
   * - T2
     - The plan's two starting figures disagree: 70 ps of setup at SS should
       leave hold at FF about 10 ps short, not 24.
     - High
     - Measured on the same ends on the sign-off's parasitics: 58.6 ps of
       setup at SS and 24.5 ps of hold short at FF on the data. The reference
       register's early and late arrival lie 26.9 ps apart at FF, more than
       the derates of the mean alone, so the 10 ps figure did not hold. The
       flow's extraction reads these ends within 1.2 ps of the sign-off, and
       the fill hold margin is 2 ps.
     - The window record (run window31)
   * - T3
     - Most of the north edge lies over the banks, so entries cannot stand a
       set distance from their pins toward the channels.
     - Medium
     - Not used, as T1. The entries stay in the fill band at their pins.
     - The window record (run window31)
   * - T4
     - The shift minimum frees at most the margin difference, and each ps of
       insertion delay gains only 0.1 ps of setup at SS.
     - Medium
     - Followed. The shift window was a constraint fix alone, and insertion
       delay was not used as a means.
     - Runs shift_window and cells31
   * - T5
     - Hold at SS was left out of the plan: its un-credited derate is about
       29 ps, against 15 ps at FF.
     - Medium
     - Measured: hold at SS is 27.6 ps short on the data, 3 ps more than at
       FF. The delay cells grow at SS, so two of them cover SS where FF needs
       two or three, and the repair times both corners.
     - Sign-off hold at SS and FF on the fill inputs (runs window31, cells31
       and signoff13)

Findings of release 3.1 and review of release 4.0
=================================================

Rows U1 and U2 are the findings of the release 3.1 layout as released. Rows X1 to X5 come from the
review of release 4.0, which adds the compact part and the switch between the two parts. The fix
and coverage columns give the state of release 4.0.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The release 3.1 layout holds 2,352 hold buffers, and its README and
       release notes report only the 1,092 on the fill inputs. No record
       gives the clock offsets behind the 612 buffers between registers.
     - Medium
     - Fixed. ``make hold-classes`` counts the hold buffers of a final
       netlist by class, fails on a buffer that fits no class and on a count
       unequal to the final stage's, and traces the register-to-register
       buffers to their clock offsets.
     - Runs holds31 and signoff14 (the compact part), and the self-test of
       the count in ``make check-selftest``
   * - U2
     - The sign-off's RTL check leaves some compare points to random cycles,
       and release 3.1's README and notes do not list them. The review gave
       760 such points, a figure that no output read shows. Run signoff13's
       output gives 212 of 15,970 (401 of 14,467 in release 2.2).
     - Low
     - Fixed. ``make rtl-points`` lists the points on random cycles by
       register family, and the release notes state what the project's
       equivalence proves of them.
     - Run rtl_points and the self-test of ``scripts/rtl_points.py``
   * - X1
     - The floorplan check held every layout to 47% utilization and an
       aspect ratio of 1.6, which the compact part fails on both (54.5% and
       1.83). Its rows in the pending list carried no part name.
     - High
     - Fixed. The check takes its targets from the part's settings (for the
       compact part, the core size and the die goal of its limits), and keys
       its pending rows by the part name (PART_NAME.item).
     - The floorplan check on both parts: 47.7% and 1.60 on the standard
       part, core 279.612 by 152.82 um and die 44,617 um² on the compact
       part (runs standard40 and compact_fp)
   * - X2
     - The flow read its settings from a fixed path, and the scripts read
       them with regular expressions that ignored Tcl control flow. The
       metal-only template named the standard part's limits.
     - Medium
     - Fixed. ``PART`` chooses each part's settings folder, sign-off
       configuration, build folder and templates, and both settings readers
       take plain assignments alone and stop at the file and line of
       anything else.
     - ``make settings-selftest``, in which an ``if`` line fails both
       readers, and the standard part's floorplan, placed and final DEF equal
       to release 3.1's (7b2f0896, 6d11efd0, fdf8fda6, run standard40)
   * - X3
     - With the queue macros against the south edge, 20 south pins would
       stand under a macro, and the queue columns lose two thirds of their
       tracks below M5 to the macros.
     - Medium
     - Fixed. The queue pair stands 5 um off the south edge, the queue
       columns are budgeted on their own, and the buses that cross them run
       on M6 over the macros.
     - Run compact_fp: no overflow at global route, the queue columns at
       26% of their tracks below M5, 115 to 191 crossing nets on M6
   * - X4
     - Both parts' hand-off views were named frc_sampler, so one chip could
       not hold both.
     - Medium
     - Fixed. The compact part's GDS top, LEF macro, Liberty cell and
       netlist module are named frc_sampler_compact.
     - ``make two-parts``, which fails unless both parts give two cells
       (run handoff_compact)
   * - X5
     - Figures of the plan for the compact part differed from the floorplan.
     - Low
     - Fixed. The documents give the floorplan's figures: a gap of 20.1 um
       between pairs 0 and 1, a kern pin pitch of 0.25 um, 566 rows and a
       58.8 um south band.
     - The compact part's floorplan log (run compact_fp)


Findings of release 4.0
=======================

Rows Y1 to Y4 are the findings of release 4.0 as released, read from its sign-off, hand-off and
release records, the layout pictures, the Makefile, the README and the integration notes. Release
4.1 fixes them without changing either layout. The fix and coverage columns give the state of
release 4.1.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - ``make signoff`` from a clean checkout signed off the standard part
       alone. The compact part has its own locked limits and is a level of
       the project, so showing every level signed off took a second command.
     - Medium
     - Fixed. ``make signoff`` builds and signs off the standard part and
       then the compact part, each in its own build folder with its own
       configuration, limits and own checks at the pinned thread counts,
       prints each part's verdict and a last line naming both, and fails
       when either fails. ``make signoff-part PART=compact`` signs off one
       part. CI runs the early sign-off, equivalence and floorplan check of
       both parts.
     - Run release9, a fresh clone's ``make signoff SIGNOFF_FLAGS=--release``
       with both verdict lines and DEFs fdf8fda6 and 071a731c
   * - Y2
     - The README was 19.4 kB with the full command table, the parts'
       settings, the rebuild table and every open item in full, and gave the
       target table only after the release paragraphs.
     - Low
     - Fixed. The README holds the design, the picture, the target table of
       both parts, the status and one line per open item. The command table,
       the parts, the settings readers and the rebuilds are in the user
       guide.
     - The README as released, and ``make docs``
   * - Y3
     - The compact part's model sessions, which time the inputs without the
       SDC's driving cells, gave a worst hold of -0.2 ps in func at FF and
       -11.1 ps in shift at SS, against +0.7 and +20.7 ps on the standard
       part, and no record traced them.
     - Low
     - Traced, no fault of the layout. The shift figures are different
       paths. On the compact part scan_en reaches the cfg_clk register
       u_registers.status[5] through its input buffer alone, and that hold
       counts from core_clk's mean arrival, which the stated driver delays
       23.1 ps more than cfg_clk's at SS. On the standard part three hold
       buffers stand ahead of scan_en's input buffer, and the worst path is
       register to register. The func figures are the fill inputs' thin hold
       at FF on both parts. The integration notes give every input group's
       hold with and without the drivers.
     - ``make input-hold`` and its self-test in ``make check-selftest``
       (run model_hold)
   * - Y4
     - The rebuild table stopped at release 2.2.
     - Low
     - Fixed. ``make release-3.0``, ``make release-3.1`` and ``make
       release-4.0`` rebuild those releases and compare their DEFs, and the
       main line's build gives the DEFs of releases 3.1 and 4.0.
     - The user guide's rebuild table, with runs release6, release7,
       release8 and release9, and ``make release-4.0`` passing with both
       DEFs compared (run rebuild40)



Findings of release 4.1
=======================

Rows Z1 to Z5 are the findings of release 4.1 as released. Release 5.0 fixes
them. Z1 changes the RTL and both layouts, and Z2 to Z5 the interface document
alone. The fix and coverage columns give the state of release 5.0.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - Core resets moved the two streams apart until the kernels of one frame
       were paired with the tiles of another, with no flag: with the fill
       ahead and slow kernels, five resets applied the kernels of frame 3 to
       the pictures of frame 7, and with the kernels ahead those of frame 7
       to tile 0 of frame 3. A reset dropped the frame start that the
       sequencer kept in WAIT_FRAME or RESYNC while it discarded the other
       stream's older heads, so that stream's next start moved on by one frame
       at every such reset.
     - High
     - Fixed. In RESYNC each port stops in front of every beat that could
       start a frame and takes a frame start only when the other stream's
       start waits in the sequencer or the other stream's next start is known
       and the start is not one frame beyond it, so the two next starts never
       differ by more than one frame. The reference model follows the rule.
       New layouts of both parts.
     - Testbench runs resets_fill_ahead and resets_kernels_ahead, which fail
       on the RTL of release 4.1, and the model's self-test of event kind 5
       (run reset_distance). Sign-off of both parts (runs signoff15 and
       signoff16)
   * - Z2
     - The interface document let a frame cache drive fill_tuser[0] on every
       beat of tile 0, which after a core reset makes a partial tile a
       frame-start candidate that fails its beat count.
     - Low
     - Fixed. fill_tuser[0] must be 0 on every beat of a tile but the first
       (Ports).
     - The interface document
   * - Z3
     - A configuration reset in the middle of a write did not say what
       happens to the half of the write that was not yet taken.
     - Low
     - Fixed. The block forgets both halves, and the master must withdraw the
       other half and repeat the write (Configuration reset alone).
     - The interface document
   * - Z4
     - "While discarding, the block keeps taking beats" was false for tiles
       of one or two beats, which each hold a tile buffer for about 10
       cycles.
     - Low
     - Fixed in Framing errors.
     - The interface document
   * - Z5
     - The fill rates did not say that they count the cycles in which
       fill_tready holds the frame cache, nor when it falls after an odd
       number of idle cycles.
     - Low
     - Fixed in Tile fill. The frame cache must make up a held cycle with two
       beats back to back.
     - The interface document


Findings of release 5.0
=======================

Row Z6 is a fault of release 5.0 as released, and rows Z7 and Z8 weaknesses of
its flow that the first layouts of the mend showed. Release 5.1 fixes all
three, Z6 in the RTL and Z7 and Z8 in the flow, with new layouts of both parts.
The fix and coverage columns give the state of release 5.1.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z6
     - The frame-start rule could hold kern_tready low in a phase-1 cycle in
       which the kernel queue wrote the port register, and the beat then
       entered the queue again at every phase-1 cycle while ready stayed low.
       A kernel frame start with kern_tlast taken after a core reset raised
       ERR_FRAME_NUMBER besides ERR_KERN_LAST, and a kern_tuser[0] beat inside
       a frame that waited at the queue head with a slow NPU filled the queue
       with copies, so the port took 28 beats instead of 129.
     - Medium
     - Fixed. The register empties in every cycle in which the queue writes
       it, whatever ready does. The fill port's skid sets an entry valid only
       on a handshake, so it takes no beat twice.
     - Testbench run kernel_hold, which fails on the RTL of release 5.0 (run
       kernel_hold). Sign-off of both parts (runs signoff17 and signoff18)
   * - Z7
     - The flow's extraction read the fill inputs' ends up to 4 ps off the
       sign-off's, and its 2 ps margin no longer covered the gap: the first
       layout of the mended RTL missed hold at FF by 2.1 ps and setup at SS
       by 0.1 ps at the fill port, while the flow read both as met.
     - Medium
     - Fixed. A closing stage times those ends on the sign-off's kind of
       extraction and trims each end under 2 ps of hold or setup.
     - Run close1, and the sign-off of both parts (runs signoff17 and
       signoff18)
   * - Z8
     - The clock tree's depth rested on choices of the builder that a small
       change of the netlist moved: on the first layouts of the mend it put a
       repeater at the core_clk pin of the standard part and took a larger
       leaf slew aim on the compact part, and the mean insertion at SS rose to
       339.1 and 341.0 ps against the bound of 330 ps.
     - Medium
     - Fixed. The flow sets the leaf slew aim, takes out a buffer that only
       repeats a clock pin's wire and makes core_clk's root buffer LVT, with
       which the power run gives both parts less workload power than with an
       RVT root split in two.
     - Run tree51 and the clock tree check of both parts (runs signoff17 and
       signoff18)
