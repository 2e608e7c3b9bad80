# Out-of-context unit timing

Each unit was synthesized alone (yosys read_slang, synth_ecp5 -nowidelut) and
placed and routed alone with nextpnr-ecp5 --out-of-context, the analytical
placer and seed 1, at a third above its clock: 96 MHz for pix_clk units and
93 MHz for the receiver. The RTL is that of commit 6d8a9da, run from a clean
export of the commit. Four units ran at a time, each with the command below
and its own name, clock and files:

```
make ooc OOC_DIR=build/ooc-record/head UNIT=rx_link FREQ=93 FILES="rtl/common/bridge_pkg.sv rtl/common/sync_bits.sv rtl/common/toggle_receive.sv rtl/rx/rx_align.sv rtl/rx/rx_deskew.sv rtl/rx/rx_eye_search.sv rtl/rx/rx_link.sv"
make ooc OOC_DIR=build/ooc-record/head/crossing UNIT=tx_path FREQ=96 PARAMS="CROSSING=1" FILES="rtl/common/bridge_pkg.sv rtl/common/sync_bits.sv rtl/panel/tx_path.sv"
```

| Unit | Files after rtl/common/bridge_pkg.sv |
|---|---|
| rx_link | common/sync_bits, common/toggle_receive, rx/rx_align, rx/rx_deskew, rx/rx_eye_search, rx/rx_link |
| strip_eye | strip/strip_bank, strip/strip_eye |
| row_setup | warp/row_setup_pkg, warp/focal_reciprocal, warp/row_setup |
| reproj_lane | warp/split_accumulator, warp/reproj_lane (LANE = 0, the default) |
| color_gamma_eye | strip/color_gamma_eye |
| eye_control | common/sync_bits, common/toggle_receive, panel/eye_control |
| control_regs | common/sync_bits, common/toggle_receive, regs/control_regs |
| tx_path | common/sync_bits, panel/tx_path, with CROSSING=1 and with the default |

The figures are flow/timing_summary.py's, which fails on a missing report
section and forms each clock's worst hold slack from the detailed report and
the SDF. LUT4 counts are nextpnr's after packing, carry cells included.

| Unit | Clock | Target | Achieved | Setup slack | Hold slack | LUT4 | FF | EBR | DSP |
|---|---|---|---|---|---|---|---|---|---|
| rx_link | clk | 93 MHz | 100.60 MHz | 0.812 ns | 0.745 ns | 4,009 | 2,941 | 0 | 0 |
| strip_eye | clk | 96 MHz | 132.59 MHz | 2.875 ns | 0.763 ns | 3,157 | 4,214 | 96 | 18 |
| strip_eye | wr_clk | 96 MHz | 268.24 MHz | 6.689 ns | 0.418 ns | | | | |
| row_setup | clk | 96 MHz | 145.16 MHz | 3.528 ns | 0.811 ns | 3,383 | 3,016 | 1 | 4 |
| reproj_lane (lane 0) | clk | 96 MHz | 156.84 MHz | 4.041 ns | 0.870 ns | 1,099 | 1,562 | 1 | 11 |
| color_gamma_eye | clk | 96 MHz | 171.50 MHz | 4.586 ns | 0.871 ns | 646 | 1,114 | 3 | 18 |
| eye_control | clk | 96 MHz | 143.82 MHz | 3.464 ns | 0.870 ns | 1,288 | 795 | 0 | 0 |
| control_regs | clk | 96 MHz | 197.82 MHz | 5.362 ns | 0.748 ns | 3,218 | 4,137 | 0 | 0 |
| control_regs | spi_sck | 96 MHz | 198.37 MHz | 5.376 ns | 0.870 ns | | | | |
| tx_path, CROSSING=1 | pix_clk | 96 MHz | 641.03 MHz | 8.857 ns | 0.979 ns | 112 | 130 | 0 | 0 |
| tx_path, CROSSING=1 | tx_clk | 96 MHz | 262.05 MHz | 6.601 ns | 0.870 ns | | | | |
| tx_path, default | pix_clk | 96 MHz | not timed | | | 0 | 51 | 0 | 0 |

Every timed unit meets its target, hold included, and no run printed a hold
violation. nextpnr takes one --freq for every clock of a unit, so the strip's
write clock, which is the receiver's, was timed at 96 MHz instead of 93.

The receiver has the least margin, 0.812 ns. Its critical path runs from the
eye search state to the clock enable of the aligner's lock flop, 1.84 ns of
logic and 8.10 ns of routing, so the time goes into the fan-out of the search
state and not into logic depth. The strip's clk path runs from a plane's
image row clamp to the window flags, 2.73 ns of logic and 4.82 ns of
routing.

tx_path in its default configuration was not timed. Its 51 flops take the
link word from the input ports and drive the output ports with no logic
between them, so there is no register-to-register path. nextpnr reports
"No Fmax available; no interior timing paths found in design.", and
timing_summary.py stops with "no critical path reports after routing", which
fails the run. Its paths are timed only in the full design. The crossing
configuration is timed on both clocks.

Against the previous record of this table (commit 6610ebf, static placer),
the receiver has grown by the eye search, the strip's flops by the
per-plane reads and the lanes by the per-plane positions and offset
accumulators. The strip has fewer LUTs because its eight-EBR banks need no
read multiplexer:

| Unit | LUT4 before | LUT4 now | FF before | FF now | MHz before | MHz now |
|---|---|---|---|---|---|---|
| rx_link | 1,853 | 4,009 | 1,431 | 2,941 | 118.55 | 100.60 |
| strip_eye | 3,598 | 3,157 | 2,503 | 4,214 | 139.63 | 132.59 |
| row_setup | 3,409 | 3,383 | 3,016 | 3,016 | 140.81 | 145.16 |
| reproj_lane | 661 | 1,099 | 1,077 | 1,562 | 157.65 | 156.84 |
| color_gamma_eye | 646 | 646 | 1,114 | 1,114 | 156.74 | 171.50 |
| eye_control | 1,138 | 1,288 | 687 | 795 | 112.02 | 143.82 |
| control_regs | 2,686 | 3,218 | 3,723 | 4,137 | 191.46 | 197.82 |

The same commands were also run on commit c858842, before the strip banks
moved to eight EBRs. Every unit but strip_eye gave the same figures. strip_eye
then had 3,940 LUT4, 3,802 flops, 72 EBRs and 18 DSPs and reached 110.69 MHz
on clk (1.382 ns), limited by the 4.26 ns clock-to-output of an unregistered
EBR read port.

## Upgrade sketches

The specification's growth table (Chromatic upgrade) takes the release sizes
above. The row setup and the register bus are the only units that the
upgrade changes, and their added logic was checked by synthesizing and
placing sketches of them with the same command and settings. A sketch is the
release module with the upgrade's structure added: for the row setup the
152-step program with the allocation of held values to freed registers,
7-bit register numbers, the new operand inputs, the shifts by 22 and 32, the
16-bit saturation and the copy of the granted eye's lens parameters; for the
register bus four registers per eye with active copies and read-back. The
sketch whose record takes the spare values from the result registers leaves
the record's spare flops out, because that wiring needs no logic. The
sketches' arithmetic was not simulated, and they are not kept in the
repository.

| Sketch | LUT4 | FF | Achieved | LUT growth | FF growth |
|---|---|---|---|---|---|
| row setup, spare values from the result registers | 3,809 | 3,112 | 138.93 MHz | 12.6% | 3.2% |
| same, new register numbers after W0 | 3,782 | 3,113 | 132.89 MHz | 11.8% | 3.2% |
| row setup, spare values registered again in the record | 3,789 | 3,368 | 128.83 MHz | 12.0% | 11.7% |
| same, saturation by comparison after the shift | 3,664 | 3,368 | 88.67 MHz | 8.3% | 11.7% |
| register bus | 3,422 | 4,457 | 182.48 MHz | 6.3% | 7.7% |

No sketch of this first series that meets 96 MHz stays within a tenth in
LUTs. The comparison variant is smaller but misses 96 MHz through a carry
chain behind the shift multiplexer. Registering the spare values again in
both record registers adds 256 flops and takes the flops over a tenth too.
Synthesis alone, with parts left out of the first sketch, gave 176 LUT4 for
the saturation, 279 for the operand inputs with the parameter copy and 88 for
the two shifts, and these overlap.

The upgrade's arithmetic was then changed so that the row setup needs
neither the saturation nor the shifts by 22 and 32: RED_SCALE and
BLUE_SCALE are 14-bit fields, in whose range no spare value leaves 16 bits,
and the line's start and step are kept at scales that the existing shifts
serve (specification, Chromatic upgrade, and run record Model accuracy and
strip residency, Spare values without saturation). A second series of
sketches was synthesized and placed with the same command, beside a control
run of the release row setup:

| Row setup sketch | LUT4 | FF | Achieved | LUT growth | FF growth |
|---|---|---|---|---|---|
| release, control run | 3,383 | 3,016 | 145.16 MHz | | |
| spare values from the result registers, 16-bit scales | 3,607 | 3,107 | 135.21 MHz | 6.6% | 3.0% |
| same, new register numbers after W0 | 3,681 | 3,103 | 142.78 MHz | 8.8% | 2.9% |
| 14-bit scales | 3,624 | 3,103 | 140.85 MHz | 7.1% | 2.9% |

Every sketch of the second series meets 96 MHz and stays within a tenth, the
worst by 40 LUT4. Their arithmetic was not simulated either.

## Upgrade RTL

The upgrade's row setup and register bus were run out of context on commit
9ee2855, from a clean clone, with the release's commands, files and
settings and the folder build/ooc-record/9ee2855. Their arithmetic matches
the model's chroma_row_setup bit for bit in the warp bench, and the
top-level cases chroma_* pass on the same commit. The baselines are the
release sizes in the first table, which are not measured again. The other
units do not change with the upgrade, and bridge_pkg only gains the four
frame parameters, so their release runs stand.

| Unit | Clock | Achieved | Setup slack | Hold slack | LUT4 | FF | EBR | DSP | LUT growth | FF growth |
|---|---|---|---|---|---|---|---|---|---|---|
| row_setup | clk | 150.01 MHz | 3.750 ns | 0.630 ns | 3,657 | 3,103 | 1 | 4 | 8.1% | 2.9% |
| control_regs | clk | 201.73 MHz | 5.460 ns | 0.745 ns | 3,410 | 4,441 | 0 | 0 | 6.0% | 7.3% |
| control_regs | spi_sck | 189.61 MHz | 5.143 ns | 0.870 ns | | | | | | |

The receiver changed by one term of its status phase (a sweep that is due
to start reads as running). It was run at 93 MHz with the release's command
on the RTL of commit 4d19ea8, folder build/ooc-record/rxfix:

| Unit | Clock | Achieved | Setup slack | Hold slack | LUT4 | FF | EBR | DSP | LUT growth | FF growth |
|---|---|---|---|---|---|---|---|---|---|---|
| rx_link | clk | 108.53 MHz | 1.539 ns | 0.596 ns | 4,023 | 2,941 | 0 | 0 | 0.3% | 0 |

The receiver is not part of the upgrade, and the change is a fix of the
status that the eye search reports, but it is counted against the same
baseline. It gained 14 LUT4, and its placement reached 108.53 MHz against
the release's 100.60 MHz.

Both units of the upgrade stay within a tenth in every resource, the row setup by 64 LUT4
(limit 3,721) and the register bus by 129 LUT4 (limit 3,539) and 109 flops
(limit 4,550), and both meet 96 MHz with setup and hold. An earlier run of
the row setup, with W0 held in register dw instead of t, packed to 3,594
LUT4 and reached 138.27 MHz, so register allocation alone moves the row
setup by about 60 LUT4. The register bus's flops are exactly the derived
count of the specification (Register bus growth), and its spi_sck figure
dropped from 198.37 to 189.61 MHz on SPI-side paths that the upgrade does
not touch.

## Release 2.2 field status

The five units that release 2.2 changes were run out of context with the
release commands (make ooc, analytical placer, seed 1, 96 MHz) on the RTL
of commit c1ba7b4, the row setup of commit 6c3ccba and the panel
control of commit fddecca, folder
build/ooc-record/r22, with the files of the table
above (the row setup with warp/frame_operands). Growth is against the
release 1.0 sizes of the first table:

| Unit | Clock | Achieved | Setup slack | Hold slack | LUT4 | FF | EBR | DSP | LUT growth | FF growth |
|---|---|---|---|---|---|---|---|---|---|---|
| row_setup | clk | 153.94 MHz | 3.921 ns | 0.870 ns | 3,526 | 2,715 | 1 | 4 | 4.2% | -10.0% |
| eye_control | clk | 128.37 MHz | 2.627 ns | 0.870 ns | 1,197 | 863 | 0 | 0 | -7.1% | 8.6% |
| control_regs | clk | 190.62 MHz | 5.171 ns | 0.870 ns | 3,345 | 4,532 | 0 | 0 | 3.9% | 9.5% |
| control_regs | spi_sck | 148.79 MHz | 3.696 ns | 0.870 ns | | | | | | |
| strip_eye | clk | 145.03 MHz | 3.522 ns | 0.602 ns | 3,164 | 4,256 | 96 | 18 | 0.2% | 1.0% |
| strip_eye | wr_clk | 270.64 MHz | 6.722 ns | 0.418 ns | | | | | | |
| reproj_lane | clk | 154.11 MHz | 3.928 ns | 0.870 ns | 1,101 | 1,569 | 1 | 11 | 0.2% | 0.4% |

Every unit stays within a tenth in every resource and meets 96 MHz with
setup and hold. The register bus keeps 18 flip-flops to its limit of 4,550.
The first run of the panel control, with each counter's full-scale
multiplexer and separate carry chains for the rules, packed to 1,516 LUT4
and 857 flip-flops against its limit of 1,416 LUT4, so the counters were
changed to stop by a clock enable and the rules to share the relock line
that the frame lock already forms (specification, Field status, Room).
The panel control's clock fell from 168.83 to 128.37 MHz, with 2.627 ns of
slack left. Its counters are one generate block each, because Icarus (the
four-state run) does not elaborate a part-select of a counter indexed by a
loop variable, and a three-cycle delay keeps the sticky bit from taking
the rules before they settle after a reset; the panel control was run
again in that form.

The row setup was first run with two answer ages per eye (3,460 LUT4,
2,697 flip-flops, 144.99 MHz). The warp bench then showed that the next
grant of an eye can overwrite the running age before the record, and the
third age that fixes it (specification, Field status, Row setup answer
time) adds 66 LUT4 and 18 flip-flops.

## Release 2.3 production test

The new panel test unit and the two units that release 2.3 changes were
run out of context with the release commands (make ooc, analytical placer,
seed 1, 96 MHz) on the RTL of commit 2054e9d, folder build/ooc-record/r23:

```
make ooc OOC_DIR=build/ooc-record/r23 UNIT=panel_test FREQ=96 FILES="rtl/common/bridge_pkg.sv rtl/panel/panel_test.sv"
```

| Unit | Clock | Achieved | Setup slack | Hold slack | LUT4 | FF | EBR | DSP | LUT growth | FF growth |
|---|---|---|---|---|---|---|---|---|---|---|
| panel_test | clk | 126.49 MHz | 2.511 ns | 0.745 ns | 921 | 260 | 0 | 0 | new | new |
| panel_test, commit 66fefbb | clk | 123.61 MHz | 2.327 ns | 0.745 ns | 927 | 260 | 0 | 0 | new | new |
| control_regs | clk | 186.99 MHz | 5.069 ns | 0.748 ns | 3,388 | 4,533 | 0 | 0 | 5.3% | 9.6% |
| control_regs | spi_sck | 150.13 MHz | 3.756 ns | 0.870 ns | | | | | | |
| tx_path, CROSSING=1 | pix_clk | 614.63 MHz | 8.790 ns | 0.986 ns | 112 | 130 | 0 | 0 | 0.0% | 0.0% |
| tx_path, CROSSING=1 | tx_clk | 222.57 MHz | 5.924 ns | 0.871 ns | | | | | | |

The transmitter only gains an output of its input word register, and its
size is unchanged. In the default configuration it is again not timed
(timing_summary.py: "no critical path reports after routing"), as in the
first table. The register bus grows by 43 LUT4 (the read multiplexer of
group 0x30 takes the unit's word) and keeps 17 flip-flops to its limit of
4,550; the one flip-flop more than in release 2.2 comes from synthesis, as
the RTL adds none. The panel control, row setup, strip, lane, color stage
and receiver are unchanged since their last runs (release 2.2 and release
2.1), so every unit of the requirements' table stays within its tenth
(Display bridge specification, Production test, Room).

The top-level case pattern_reset_pix then showed that the unit's read word,
reset to zero, returned zero for PATTERN_COLOR in the first cycle after a
pix_clk reset. The read word is now loaded in reset too, and the unit was
run again on the RTL of commit 66fefbb, the release 2.3 RTL (folder
build/ooc-record/r23b, second panel_test row): 927 LUT4, 123.61 MHz.

The panel test unit packs to 921 LUT4 and 260 flip-flops against the
plan's estimate of about 300 and 200. The CRC's two XOR networks hold 669
data terms and 454 state terms (counted from the polynomial), about 390
LUT4, and the pattern multiplexer, the cross and grid compares and the
read multiplexer most of the rest. Its critical path is the CRC state's
feedback, 7.91 ns from crc[1] back to crc through a chain of XOR LUTs that
synthesis builds in series rather than as a balanced tree, with 2.511 ns of
slack at 96 MHz. The pattern multiplexer ends at output ports in this run,
so its path into the transmitter's word register is timed only in the full
design.

## Receiver aligner of four words

The receiver's aligner keeps four words per pair instead of three, so that
sync words up to 15 bit slots apart align at every word phase (Display
bridge specification, Receiver). The receiver was run out of context with
the release commands (make ooc, analytical placer, seed 1, 93 MHz) twice:

```
make ooc OOC_DIR=build/ooc-record/r24b UNIT=rx_link FREQ=93 FILES="rtl/common/bridge_pkg.sv rtl/common/sync_bits.sv rtl/common/toggle_receive.sv rtl/rx/rx_align.sv rtl/rx/rx_deskew.sv rtl/rx/rx_eye_search.sv rtl/rx/rx_link.sv"
```

| Unit | RTL | Achieved | Setup slack | Hold slack | LUT4 | FF | LUT growth | FF growth |
|---|---|---|---|---|---|---|---|---|
| rx_link, release 1.0 | 1137729 | 100.60 MHz | 0.812 ns | 0.745 ns | 4,009 | 2,941 | | |
| rx_link, release 2.1 | 4d19ea8 | 108.53 MHz | 1.539 ns | 0.596 ns | 4,023 | 2,941 | 0.3% | 0 |
| rx_link, 22 comparators and one barrel shift | e2494d0 | 100.46 MHz | 0.798 ns | 0.602 ns | 4,498 | 3,076 | 12.2% | 4.6% |
| rx_link, seven comparators, word select and slot shift | 9f6c272 | 103.75 MHz | 1.114 ns | 0.596 ns | 4,110 | 3,076 | 2.5% | 4.6% |

The first form, 22 comparators per pair over the 28-bit window and one
barrel shift of it, packed to 4,498 LUT4, above the receiver's limit of
4,409 (a tenth over release 1.0). Synthesized alone, the aligner went from
872 to 1,329 LUT4, most of it in the shifter, which yosys builds in five
stages of 2:1 multiplexers over most of the window. Two changes of form
bring it to 945 LUT4 with the same behaviour in every clock. A word moves
down seven slots per clock and the matches start at zero, so only the
seven rotations that reach into the newest word are compared and the
others take the previous clock's matches seven rotations up. The rotation
is kept as its word and slot, so the lane rotation is a 4:1 word select of
13 bits and a shift of at most six slots. The receiver then packs to 4,110
LUT4 and 3,076 flip-flops, within its limits of 4,409 and 3,235, and the
128 flip-flops more are the two added history words (112) and the seven
added matches and one rotation bit per pair. The receiver bench of commit
b101e59, with its delay sets 4 to 8 at all seven word phases, passes with
both forms.
