Design review
=============

The plan was reviewed against the requirements before design work, and
again later by reading the plan and the requirements alone. Its change for
per-plane sampling, the eye search and the closure measures was reviewed in
the same way against the specification as built. Each row gives
a failing case that the review showed, its severity, the fix, and the test
or run that covers it, with its result on the commit that the README names.
The rows after the frame-wrap rule come from checking the design itself,
then rows from reading the first release against the requirements and from
building the chromatic upgrade. The last rows come from the review of the
row setup's operand transport, made before its RTL was written from the
requirements and the proposed change alone, and then from building it.
The ten rows after them come from the review of the field status
registers of release 2.2, made from the requirements and the plan alone,
and from building them. The last six rows come from the review of the
production test of release 2.3, made in the same way before its RTL was
written.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 24 8

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - Relock by stretching only: a link that returns at panel line 100
       waits a whole frame, so host frame N is never shown.
     - serious
     - While black the panel may end its frame at the next line boundary
       and jump to the blanking line LEAD - 1 lines before row 0.
     - testbench case link_pull_phases (returns at an early, a middle and
       a late panel phase)
     - passes
   * - A frame-start copy between the two quaternion writes interpolates a
       new start and an old end pose, about 1 degree wrong for a frame.
     - serious
     - Commit register per eye, one-edge copy of the last committed pose,
       cut-off in SPI clocks, status of the frame that took it.
     - testbench case pose_commit_timing (commits 6 to 0 cycles before the
       copy, a pose written without a commit)
     - passes
   * - A reset released on spi_sck eats the first two clocks of every
       transfer after it.
     - serious
     - No reset reaches spi_sck, chip select clears the bit counter and
       shift register, not-ready bit while pix_clk is in reset.
     - testbench cases reset_pix, reset_receivers and reset_tx_right, each
       with a first SPI access checked for exact address and data
     - passes
   * - A one-sided reset clears a last-seen copy and replays the last SPI
       access or a CRC error event.
     - serious
     - Toggles, synchronizers and last-seen copies survive a domain reset,
       and the last-seen copy follows its synchronizer during reset.
     - the same reset cases, after an odd number of SPI accesses; Murphi
       row protocol model with one-sided resets
     - passes
   * - The late-row rule blanks the eye for samples that should clamp, and
       the lead was sized for the release only.
     - serious
     - Link down only when row v + LEAD - 2 is not complete as row v
       starts; samples above the newest row clamp and count; LEAD sized
       for the upgrade (48 to 51), reset 50.
     - model analysis (run record Model accuracy and strip residency);
       testbench cases beyond_limit and late_row
     - passes
   * - Gray(1087) to Gray(0) flips three bits and the frame bit at every
       frame wrap.
     - serious
     - Free-running 12-bit Gray count never reset at frame start, C0 in
       the mailbox.
     - Murphi models (Gray count crossing bit by bit); testbench cases
       nominal_drift and count_wrap (48 frames, long list)
     - passes
   * - One gamma EBR per lane cannot make three lookups per cycle.
     - serious
     - Three gamma EBRs per eye, one per channel, port A for lane 0 and
       port B for lane 1.
     - testbench cases nominal_drift and color_gamma at the full pixel
       rate; 155 EBRs after packing
     - passes
   * - A host that stops sending rows is not blanked within two lines.
     - serious
     - Row watchdog in pix_clk, 1.25 lines within a frame, 13.25 lines
       after the last row.
     - testbench case rows_and_clock_stopped (rows stopped with the clock
       running, then the clock stopped)
     - passes
   * - The excursion and drift figures were understated (12 rows, 2.1
       lines).
     - minor
     - Exact corner excursion and 2.3 lines per frame, derived in the
       specification.
     - model analysis, quoted in the specification
     - passes
   * - 95 MHz is not a third above 71.28 MHz.
     - minor
     - pix_clk units are timed alone at 96 MHz, receiver units at 93 MHz.
     - out-of-context runs of every unit (run record Out-of-context unit
       timing)
     - passes
   * - A second pose update overwrites the committed pose before frame
       start copies it, so a pose written in time does not steer row 0.
     - serious
     - Three pose buffers per eye (shadow, committed, active), with a
       bypass for a commit in the copy cycle.
     - testbench case pose_commit_timing, right eye (a second pose in
       flight at the copy)
     - passes
   * - Both panel-clock PLL phase detectors run at about 5 MHz, half the
       device minimum.
     - serious
     - Cascade 25 MHz x 31 / 73 = 10.616 MHz, then x 47 / 2 = 249.486 MHz
       (+25 ppm), detectors at 25 and 10.6 MHz.
     - specification PLL table; the routed seeds and the bitstream of the
       release (run record Routing closure of the full design)
     - passes
   * - A static blue offset of (0, -2.0) pixels at the upward limit
       trajectory needs rows v + 17 to v + 47, so only LEAD 49 to 50 is
       clamp-free and blue clamps at LEAD 51.
     - serious
     - The vertical part of every plane offset is limited to 1.25 pixels
       (horizontal 2 pixels), static, chromatic or their sum, and the
       register fields saturate to it.
     - model analysis with offsets of both signs at their limits (run
       record Model accuracy and strip residency), testbench cases
       plane_offsets_limit and bottom_rows
     - passes
   * - An eye sweep after every receive PLL relock takes 128 host rows, so
       a host clock that returns after about host row 960 misses row 0 and
       the eye stays black a whole frame.
     - serious
     - Trained taps live in flops that the receiver-domain reset does not
       clear and are reloaded after relock; a sweep runs only after
       reset_n, an enable, a request or a host frame without an aligned
       row.
     - testbench case clock_return_late (host clock stopped and back
       at host line 999 with the same skew)
     - passes
   * - Idle words are constant on pairs 0 to 6, so a sweep on idle words
       passes every tap and sets each pair to tap 64, and a pair centred at
       tap 23 never comes up.
     - serious
     - The sweep tests taps on the sync word only and accepts a window
       only with a failing tap on both sides. The delay range of 1.56 bits
       holds such a window for about half of all skews, so a pair without
       one is set half a bit from its one measured edge.
     - receiver eye-search bench (each pair with its own skew, one between
       two taps, centres from tap 17.5 to 108.5, an edge-aligned host) and
       testbench case eye_search_sweep
     - passes
   * - With per-plane flags, a cycle that clamps all three planes would
       add 6 to STRIP_CLAMPS instead of 2.
     - minor
     - A lane sample is counted once when any of its planes clamps.
     - model tests, and the clamp counters checked exactly against the
       model in the testbench cases beyond_limit and plane_offsets_limit
     - passes
   * - The budgets gave 108 multipliers and 163 EBRs while the first
       full-size netlist used 120 and 155.
     - minor
     - The budget carries the measured counts (203 EBRs and 120
       multipliers after the strip banks moved to 4096 x 4), and the
       upgrade's tenth is taken against the release's out-of-context sizes.
     - growth table of the specification (Chromatic upgrade), from the
       out-of-context runs
     - met: no unit grows by more than
       a tenth (row setup 8.1% and
       register bus 6.0% in LUTs on the
       upgrade's RTL)
   * - After rows stop, a row 0 of the next frame is an index out of
       sequence, so the receiver hunts again and the eye relocks a frame
       late.
     - serious
     - An unexpected row 0 is reported as a sequence error and starts a
       frame.
     - testbench case rows_and_clock_stopped
     - passes
   * - A mailbox taken in the same cycle as a watchdog fault is lost, so a
       row 0 late by the watchdog margin loses its frame.
     - serious
     - The mailbox arms the eye even in a fault cycle.
     - Murphi row protocol model and its variant with the rule broken
     - passes
   * - A stale C0 at output row 0 passes the schedule check and reads
       rows past the old frame's last row.
     - minor
     - The schedule check also fails n > v + LEAD + 1.
     - Murphi row protocol model and its variant with the rule broken
     - passes
   * - At the frame wrap the next frame's row 0 overwrites slot 0 while
       the last output rows may still read the old frame's last rows.
     - minor
     - Register rule V_ACTIVE + LEAD + 1 < HOST_ROWS (1075 < 1088 at
       reset).
     - Murphi row protocol model; every testbench case keeps the rule
     - passes
   * - A lens center 18.5 rows below the principal point at the scale that
       gives 2 pixels at the corners puts 1.294 rows of vertical offset at
       the bottom row. The lanes saturate it to 1.25, and the sample misses
       the 1/16 pixel bar (0.0995 pixel).
     - serious
     - The specification states the lens center and scale range per axis
       (scale times the distance to the farthest column within 1.90 pixels,
       to the farthest row within 1.25 pixels) and what the lanes do
       outside it (saturate, count nothing).
     - model analysis, twelve corners of the range with worst-case
       trajectories and static offsets at their limits; model unit test of
       the 18.5-row case
     - met within the range (worst
       0.0611 pixel, no clamp at LEAD 48
       to 51); outside it the bar is
       missed (known issue)
   * - Row loads eight cycles apart give a lane the next row's spare values,
       because the lane reads them nine cycles after its load.
     - minor
     - Row loads must be at least nine cycles apart (Reprojection). The
       panel control loads once per 720-cycle line.
     - warp bench with rows of at least nine cycles, seeds 1 to 10
     - passes
   * - The receiver bench did not cover a receive-domain reset, an enable
       fall, a DESKEW override, a sweep request or rows that stop during a
       sweep, nor the first access after each, and the full-size sweep time
       was stated but not measured.
     - minor
     - Bench cases for each, with the outcome from the interface manual.
     - receiver bench (tb_rx_search)
     - passes, and the bench found the
       status phase fault that the
       receiver now fixes
   * - The gate-level smoke judged no counter, because the netlist build
       binds no mailbox or count probes.
     - minor
     - The gate cases read every counter over SPI against values that
       their own host faults fix: gate_smoke (all zero but FRAMES_SHOWN)
       and gate_faults (each counter non-zero on one eye).
     - gate-level run of gate_smoke and gate_faults, with a planted
       expected value that must fail
     - passes in the release run on
       commit 8bb0db4, 4 of 4 gate
       cases
   * - CI took 21 minutes against its aim of twenty.
     - minor
     - Synthesis starts first, a core pool keeps the case and mutation
       simulations within the other cores, and planted faults are judged
       by their quickest case first. No case or planted fault was dropped.
     - CI on a clean clone
     - met: 6 min 31 s in the release
       run on commit 8bb0db4
   * - The routing closure record said that pix_rst on a DCCA was not in
       the committed top level, while the release RTL has it.
     - minor
     - The record was corrected.
     - reading of the record against bridge_top.sv
     - corrected
   * - The upgrade's netlist of the release commit leaves the committed
       seed 1 (and seed 3) unrouted after the flow's two hours, while seed 1
       of a netlist 26 LUT4 larger routed in 81 minutes.
     - serious
     - Cause located with router2's congestion maps (left eye region
       where it overlaps the shared region); the static placer routes
       seeds 2 to 4 but stalls on seed 1, so it was not adopted. With
       three hours seed 1 routes in 7,231 s and meets every clock; the
       flow's limit is now three hours.
     - `make release` on a clean clone of commit 8bb0db4
     - met: all four seeds route and
       meet every clock, seed 1 in
       6,700 s; its margin stays a
       known issue
   * - Operand transport: the warp bench probes the reciprocals inside the
       row setup and expects a frame start of an eye during its own row to
       leave that row on the old frame, which the ports' live reads break.
     - medium
     - The bench probes the ports' reciprocals, puts an eye's own frame
       start at least a line after its request, and keeps the other eye's
       frame starts during a row. The row setup reports an own-eye frame
       start during a row in simulation, and the rule is stated under Unit
       interfaces and Operand transport.
     - warp bench, and `make -C tb/unit/warp row-guard`, in which the
       report must appear
     - passes; the guard reports the
       planted frame start
   * - Operand transport: if the reciprocal start moved into the ports or
       their busy flags were registered again, a grant one cycle after the
       copy would read new focal lengths with old reciprocals.
     - low
     - The reciprocal start (reset to one) stays in the sequencer and goes
       to both ports, and the busy flags reach the grant without a flop.
     - warp bench, section of requests in their own frame-start cycle and
       the reciprocal check after reset
     - passes
   * - Operand transport: the size estimate of plus or minus 100 LUT4 did
       not show the row setup within its tenth, and the copy is 652 bits,
       not 580.
     - low
     - Estimate corrected and the row setup run out of context.
     - out-of-context row setup (run record Routing margin)
     - see the record
   * - Operand transport: line V_TOTAL - 2 carries a request and the frame
       start only when V_ACTIVE >= V_TOTAL, not V_TOTAL - 1, and the
       specification said the panel timing never issues such a request.
     - low
     - Both texts corrected.
     - reading of eye_control.sv against the specification
     - corrected
   * - Operand transport: a floorplan rule for the ports after the
       row setup's rule would never match, and the left eye's region holds
       the whole congested overlap.
     - low
     - The port rules are in the eyes' branches, ahead of the row setup's.
       Their placement and the overlap's wire use are measured on the next
       routed run.
     - `make floorplan-check` and flow/route_usage.py on the routed seeds
     - see the record
   * - The packer's carry-in head of each carry chain has no instance
       name, so the floorplan left 1,406 heads free while their chains were
       held in regions, and the analytical placer could not legalize one
       such chain on seed 3 of the operand transport's netlist.
     - serious
     - Each head takes the region of the first named cell down its chain
       (flow/floorplan.py).
     - `make pnr-seeds` on the operand transport's netlist
     - all four seeds place (run
       record Routing margin)
   * - The receiver bench did not cover rows that return during a sweep
       with another line phase, a PLL-unlock reset during a sweep with an
       access in the first cycle after it, the sweep time of the slowest
       line phase search, or the bit-width rounding of the one-edge
       placement at both outcomes.
     - minor
     - Receiver bench scenarios line_phase, unlock, slowest and rounding,
       each with a planted fault that only it catches (search faults 2, 3
       and 5; fault 4 is also caught by the release scenario).
     - `tb/unit/rx/run.sh`
     - passes, rows that return
       with another line phase
       since the next row's fix
   * - The upgrade's top-level cases did not show the bottom corners at the
       largest scales in CI, did not time a chromatic write into the
       frame-start copy cycle itself, and ranked worst-case poses without
       the chromatic offsets.
     - minor
     - CI cases chroma_bottom_corners and chroma_copy_cycle (its write
       strobes probed in the copy cycle and one after), and a ranking that
       counts the static and chromatic offsets.
     - CI cases, and three planted RTL faults that fail them
     - passes
   * - A sweep whose host rows return within HOST_ROWS lines with another
       line phase kept its old line timing, tested its remaining taps on
       pixel words and could end in phase 2.
     - serious
     - Each tested line looks for pair 7's phase pattern near the line
       phase, and 50 tested lines in a row without it start the line phase
       search again (specification, Eye search).
     - receiver bench scenario line_phase, and search fault 6, a sweep that
       keeps its line timing
     - passes, fault caught
   * - A host that restarts its line timing with another phase while the
       link runs was neither stated nor tested: a cut row, the row after a
       restart at the word after a CRC word, and the relock without host
       help.
     - minor
     - Interface manual row for the event, and the specification's
       fault table lists a row cut short. A row starts only at a sync word
       after an idle word.
     - testbench case line_restart (a cut inside a row on the left eye, a
       restart after a row on the right), and a receiver that does not hunt
       after a broken row, which only this case fails
     - passes, fault caught
   * - The receiver's line phase check adds logic to a unit of release 1.0.
     - low
     - Receiver run out of context with the release commands, growth
       table of the specification.
     - make ooc UNIT=rx_link (run record Routing margin)
     - 4,032 LUT4 (0.6%), 2,948 FF (0.2%), 111.19 MHz
   * - Seed 3 of the operand transport routes for more than two hours. Its
       placement is longer in wire, and the busiest tiles of every routed
       seed are led by the register bus decode, whose offset bits reach
       about 700 LUT inputs in both eyes from the shared region.
     - serious
     - Each eye's register file keeps its own copy of every SPI request to
       it, and its frame copy strobe starts the row setup's frame.
     - flow/congestion_map.py and flow/route_usage.py --hot on the seeds,
       CI, the panel bench, and the four seeds of the release run
     - see the run record Routing margin
   * - The residency and row-protocol figures were those of release 2.0,
       although every record now comes one cycle later.
     - minor
     - Measured again on the release 2.1 netlist, with the crossing delays
       of its routed seeds 2 and 3.
     - MEASURE=1 tb/gate/run.sh with gate_measure_chroma, and
       flow/residency_check.py --routed (run record Strip residency against
       the routed design)
     - passes, 348 of 360 cycles
   * - Release 2.1 had not been run as one command from a clean checkout.
     - serious
     - `make release` on a clean clone of commit 0c050f1.
     - run record Release 2.0, section Release 2.1 run
     - every check passes, place and route fails (committed seed not
       routed in two hours)

   * - The hot-tile figures of the routing margin came from the seeds that
       routed quickly, so they did not show where the slow seeds stall.
     - serious
     - The slow seeds' own placements measured with router2's heatmaps by
       unit, net and floorplan part (flow/router_heatmap.py).
     - router2 on seeds 1 to 4 of the release 2.1 netlist, 14 to 35
       iterations (run record Routing margin, section Where the slow seeds
       stall)
     - located: the shared region where the row setup overlaps one eye's
       register file; no slow-seed hot tile is among a fast seed's
   * - The two eyes' frame operand ports shared their code decode, the
       register files' offset copies reached every register of a file, and
       synthesis merged per-eye flops of the two eyes (frame_start_line,
       rows_minus_1 and rows_minus_2).
     - serious
     - A code register per port, an offset copy per group of 16 registers,
       per-eye copies of the global registers that an eye derives values
       from, and a CI check that every net with cells of both eyes has a
       stated reason.
     - make cross-eye (fails on tests/cases/cross_eye_merged.json and on the
       release 2.1 netlist, passes on the third attempt), CI, unit benches
     - passes, 335 shared nets, each with its reason
   * - The third attempt changes five units of release 1.0.
     - low
     - Each run out of context with the release commands, growth table of
       the specification.
     - make ooc for rx_link, strip_eye, row_setup, eye_control and
       control_regs (run record Routing margin, section Third attempt)
     - every unit within a tenth and meeting its clock
   * - A host that restarts its line timing right after a row's sync word
       put the next sync word in the place of the index word, which read as
       a sequence error while the specification gave a CRC error, and no
       case restarted at the sync word or the index word.
     - minor
     - The receiver takes a sync word (bit 48 set) in the place of the I
       word as a word out of order, a CRC error; the specification's
       table of restart outcomes and the interface manual give the outcome
       for every word of a row.
     - testbench case line_restart_header (restarts at word 1 with a row
       and with an idle word next, and at word 0), and an rx_link that
       takes the sync word as an index word, which fails it
     - passes, fault caught
   * - The third attempt had to be measured on all four seeds with the
       flow's three-hour limit and no other place and route beside it.
     - serious
     - The four seeds ran inside the release run of its commit, the
       simulations beside them until 07:20 and nothing else after.
     - make pnr-seeds within make release (run record Routing margin,
       section Place and route of the third attempt)
     - bar missed: seeds 1 and 3 route in 1,083 and 6,928 s, seeds 2 and 4
       not in three hours; cause located in the row setup's operand
       multiplexers in the shared region
   * - The release netlist's residency and row-protocol figures and the
       row setup's answer bound had to come from that netlist.
     - minor
     - Measured again on the netlist of the release run, with the crossing
       delays of its routed seeds 1 and 3.
     - MEASURE=1 tb/gate/run.sh with gate_measure_chroma, flow/residency_check.py
       --routed, warp bench (run record Strip residency against the routed
       design, section Release 2.1 netlist of the third attempt)
     - passes, 348 of 360 cycles, answer bound 315 and 351 cycles
   * - Release 2.1 had to pass `make release` from a clean checkout with the
       committed seed and one other meeting every clock.
     - serious
     - `make release` on a clean clone of commit 9ae2456 with the committed
       seed unchanged (seed 1).
     - run record Release 2.0, section Release 2.1 second run
     - passes in 3 h 7 min: every check, seeds 1 and 3 meet every clock,
       bitstream and placement picture from seed 1
   * - A live, global rule status loses the frame that broke a rule: LEAD
       and the vertical sync position changed in two writes around a frame
       start of a running eye read clear once the second write lands, and a
       disabled eye reprogrammed hides the running eye's state.
     - serious
     - Rules on per-eye registers have per-eye bits, each eye has a sticky
       bit set while it is enabled with a rule broken and cleared by a write,
       and the live bits stay for a setup with both eyes disabled.
     - testbench case param_status_rules (every rule at its boundary with the
       eyes disabled, V_SYNC_START broken across a frame start of both
       running eyes, a disabled eye reprogrammed while the other runs),
       eye_control unit bench
     - passes
   * - The register bus had 21 flip-flops left to its tenth, too few for
       registered rule bits, sticky bits and a pipelined read path.
     - serious
     - The specification tabulates each unit's room. The saturation count,
       the rule bits and the sticky bits go to the panel control, the answer
       ages to the row setup, and the register bus core keeps G0, G1 and the
       read multiplexing.
     - out-of-context runs of the five changed units (run record
       Out-of-context unit timing, section Release 2.2 field status)
     - passes: every unit within a tenth and at 96 MHz, the register bus
       at 4,532 of 4,550 flip-flops
   * - A read that clears SETUP_WORST loses its value when the host ends
       the transfer during the dummy byte.
     - minor
     - The new counters follow the register map: a read does not clear and
       a write does, and a clear in the cycle of an increment or record
       wins, as the interface manual states.
     - testbench case counter_clear_cycle (a clear of each eye's
       OFFSET_SATURATIONS in the cycle of an increment, a clear of
       SETUP_WORST in the cycle of a record), control_regs and warp unit
       benches, and an eye_control that lets the clear lose, which fails it
     - passes, fault caught
   * - A 360-cycle check on every answer forbids the H_TOTAL below 360 case
       that SETUP_WORST is for, and a probe-based check does not build on
       the netlist.
     - minor
     - The testbench holds answers to 360 cycles only while H_TOTAL is 360
       or more, and a case below 360 expects G0 and the specified
       SETUP_WORST. The gate-level run reads SETUP_WORST over SPI.
     - testbench cases short_line_setup (H_TOTAL 300, SETUP_WORST 467
       against the testbench's own answers) and gate_smoke (SETUP_WORST
       between 1 and 360), every CI case measuring its answers
     - passes; gate_smoke reads 315 on the release 2.2 netlist
   * - Each eye's counters read from a multiplexer in the shared core would
       bring their full width into the shared region.
     - minor
     - Each eye's OFFSET_SATURATIONS and PARAM_STATUS are read through the
       eye's own register file in the eye's region.
     - make cross-eye (349 shared nets, each with its reason) and the
       release run's four seeds
     - cross-eye passes; seeds 1, 2 and 4 route and meet every clock, seed 3
       not in three hours (run record Release 2.0, section Release 2.2 run)
   * - A zero VERSION does not tell a release 2.1 image from release 1.0,
       and a read in pix_clk reset also reads zero.
     - minor
     - The host uses the new registers only after a non-zero VERSION read
       with the not-ready bit clear, and probes an older image for the
       upgrade with a lens register written and read back.
     - interface manual, section Field status, and testbench case
       version_after_reset (reads in the last cycle of a pix_clk reset and
       in the first cycle after it)
     - passes
   * - The first panel control with the new counter and rules packed to
       1,516 LUT4 against its limit of 1,416.
     - serious
     - The counters stop at full scale by a clock enable instead of a
       32-bit multiplexer each, and the rules share the relock line that
       the frame lock forms.
     - out-of-context run of the panel control, CI cases (every counter
       judged against the testbench)
     - passes: 1,197 LUT4
   * - G0 and G1 read through both eyes' register words let synthesis build
       one eye's read multiplexer under the other eye's cell names (83 nets
       without a reason), which the floorplan would place in the wrong half.
     - serious
     - Each eye keeps its own copy of G0 and G1, whose initial value differs
       by eye.
     - make cross-eye
     - passes
   * - A row's answer age was overwritten when the same eye was granted its
       next row before the record, so SETUP_WORST read 161 for an answer of
       305 with requests faster than the rows.
     - minor
     - The age is handed to a third register per eye when the sequencer
       ends the row.
     - warp unit bench (SETUP_WORST against the bench's own answers,
       requests faster than the rows, full scale held at 511)
     - passes
   * - After a board reset the sticky bits read set, because pix_clk ran
       fewer cycles in reset than the rule copies need to settle.
     - minor
     - The sticky bit ignores the rules in the first three cycles after a
       reset.
     - testbench case version_after_reset, eye_control unit bench
     - passes
   * - The panel timing and transmitter had 16 (left) and 24 (right)
       flip-flops left to its tenth, while the panel test's state is about
       200 flip-flops per eye.
     - serious
     - The pattern multiplexer drives the transmitter's existing input word
       register. The panel test is a unit of its own with its flip-flops on
       its own line of the room table, beside the panel timing and
       transmitter with it added, and the routing margin is judged by the
       slow seeds' heatmaps and the release run.
     - out-of-context runs of every changed unit and of the panel test unit
       (run record Out-of-context unit timing, section Release 2.3
       production test), the room table (Display bridge specification,
       section Production test) and the release run's four seeds
     - passes: the panel test unit 927 LUT4 and 260 flip-flops at 123.61 MHz,
       the register bus 3,388 LUT4 and 4,533 flip-flops, every unit of the
       requirements' table within its tenth, and all four seeds of the
       release 2.3 run routed in 585 to 1,228 s with every clock met
   * - An enabled eye in mode 1 kept sending white after its link was
       pulled at line 300, and the relock at line 400 cut a white frame to
       401 active lines.
     - serious
     - A pattern is shown only on a disabled eye or an enabled eye in UP.
       An enabled eye in DOWN or ARMED sends black, and a station without
       a host clears the eye's CONTROL bit.
     - testbench cases pattern_link_pull (black within two lines, relock on
       black, pattern after it) and pattern_no_host
     - passes
   * - A tx_r_clk reset in line 10 of a right-eye frame drops about 142
       words at the panel, while a signature formed in pix_clk signs them
       all, and the gearing and ODDR71B bit order lie after it.
     - minor
     - FRAME_SIGNATURE is the CRC of the words as they enter the
       transmitter's clock crossing, checked against the testbench's own
       CRC there and against the model. A station keeps one LVDS capture
       per headset.
     - the signature check of every complete frame in every CI case, and
       testbench case pattern_reset_tx
     - passes in every CI case, and pattern_reset_tx passes
   * - The panel timing's counters lead the pixels at the transmitter by 34
       cycles, so a pattern formed from them put the first bar edge at
       column 92 and the blanking's black in columns 1212 to 1279.
     - minor
     - The unit counts column and line again from the DE and VS that travel
       with the pixels, and takes the signature's frame boundary from them.
     - testbench cases pattern_modes and pattern_grid_corners, and the
       full-geometry case full_frame_pattern in the long list, every mode
       compared pixel for pixel with the model at short and full geometry
     - passes, and full_frame_pattern passes in the release 2.3 run
   * - At the reset lens center (639.5, 511.5) the cross falls on grid
       lines 640 and 512, so in the grid color a camera cannot find it, and
       the rounding of a half pixel was not given.
     - minor
     - The cross is drawn in the complement of PATTERN_COLOR, and halves
       round up.
     - testbench case pattern_grid_corners, the model's unit tests of the
       cross
     - passes
   * - Decoding and reading the new registers in the eye's register file,
       where the eye's region overlaps the congested shared region, adds
       about 140 nets per eye to the transmitter corner, more than the 87
       that the operand transport left.
     - minor
     - The unit decodes its registers from the eye's own request copy and
       returns one registered read word, so only that word and the lens
       center's upper bits cross. The slow seeds' router2 heatmaps are read on the
       release 2.3 netlist against release 2.2 before the release run.
     - make cross-eye, the heatmap comparison (run record Routing margin,
       section Release 2.3 netlist) and the release run's four seeds
     - passes: 339 shared nets, each with its reason; at iteration 10 the
       slow seeds' overuse is lower than release 2.2's in the shared region
       and the register files, and the release run's four seeds route in 585
       to 1,228 s
