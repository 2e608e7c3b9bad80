# Routing margin

Release 2.0 uses 35% of the LUTs, yet router1 needs 1,330 to 6,700 s per
seed on it, and the committed seed needs more than the two hours that
release 1.0's flow allowed (run record Release 2.0). This record finds
where the routing goes, changes the structure that uses it, and measures
the result.

## Where the wires go

flow/route_usage.py counts the routing wires of every net inside a box of
the grid and charges them to the unit that drives the net. On the routed
release 2.0 seeds of the release run (commit 8bb0db4, RTL of 4d19ea8), the
box is the overlap of the left eye's and the shared regions (X40..66,
Y1..45), where router2's congestion maps put the overuse.

| Seed | Wires in the box | Row setup's own nets | Register files of both eyes | Register bus core | Clocks and resets |
|---|---|---|---|---|---|
| 1 | 159,949 | 70,258 (43.9%) | 30,014 (18.8%) | 12,346 (7.7%) | 15,531 (9.7%) |
| 2 | 151,929 | 69,530 (45.8%) | 20,653 (13.6%) | 9,127 (6.0%) | 15,370 (10.1%) |

The row setup sits in the box (median cell at X50/Y12 on seed 2), and 5,689
of the 11,422 logic cells placed there are its own. Its largest nets there
are the grant of its parameter copy (`grant_right`, 663 sinks), the copy
enable (664 sinks), the write enables of its result registers and the
selects of its operand multiplexers. The copy took 652 bits of the granted
eye's parameters (poses, focal lengths, principal point, time step,
reciprocals, lens center and scales) in one cycle through a 2:1
multiplexer per bit, and the program then read one operand word per input
and step from it. Each eye's register file sent the row setup 324 to 452
nets across the region boundary. The register bus decode
(`core.regs.offset[0]`, 718 sinks, and `global_word`) takes 457 wires
each, a tenth of what the copy's two control nets take.

## Change

Each eye's parameters now reach the row setup through a frame operand port
(rtl/warp/frame_operands.sv, specification, Row setup, Operand transport).
The port is part of the row setup unit but placed in its eye's region
(flow/floorplan.py). It holds the eye's two reciprocal units and two
registered operand multiplexers over the eye's active buffer. The
sequencer sends the register codes of each micro-op from a fabric staging
register to both ports, and the operand registers take the granted eye's
words one cycle later. The grant copy and its multiplexer are gone, and
each eye now has 14 code bits out and two 36-bit words and one busy flag
back across the boundary. The change was reviewed before its RTL was
written (Design review, operand transport rows).

The first version sent the codes straight from the program EBR's output.
Out of context it met 96 MHz by only 0.664 ns (102.54 MHz), on a path from
the EBR output (4.26 ns clock to output) through a port's multiplexer, and
in the full design that path would cross to the eye's region. The staging
register fixes it and makes every record one cycle later (315 and 351
cycles at most in the warp bench, against 314 and 350 before and 360
allowed).

## Unit size and timing

The row setup was run out of context with the release commands (make ooc,
96 MHz, analytical placer, seed 1), files rtl/common/bridge_pkg.sv,
warp/row_setup_pkg, warp/focal_reciprocal, warp/frame_operands and
warp/row_setup:

| Row setup | LUT4 | FF | EBR | DSP | Achieved | Setup slack | Hold slack |
|---|---|---|---|---|---|---|---|
| release 1.0 (run record Out-of-context unit timing) | 3,383 | 3,016 | 1 | 4 | 145.16 MHz | 3.528 ns | 0.811 ns |
| release 2.0 | 3,657 | 3,103 | 1 | 4 | 150.01 MHz | 3.750 ns | 0.630 ns |
| operand ports, codes from the EBR | 3,237 | 2,587 | 1 | 4 | 102.54 MHz | 0.664 ns | 0.836 ns |
| operand ports, staged codes | 3,253 | 2,628 | 1 | 4 | 150.29 MHz | 3.763 ns | 0.602 ns |

The row setup is now 130 LUT4 and 388 flip-flops below its release 1.0
size, so it has the room that release 2.0 had used up. No other unit
changes.

## Bit-exactness

The warp bench compares every record with the model: 1,416 records, the
spare values included, at most 315 cycles with the other eye asking in
every phase and 351 in its own frame-start cycle. `make -C tb/unit/warp
row-guard` plants a frame start of the left eye 50 cycles after a left request
and the row setup reports it (`left frame start during a row of the same
eye`).

## Place and route

The first run of the four seeds of the committed flow on this RTL (20:34
UTC, beside the CI cases and two testbench runs) gave placer wirelengths
of 422,621 (seed 1), 417,292 (seed 2) and 417,704 (seed 4), against
460,962, 455,971 and 440,194 for release 2.0, and seed 1 had 60,347 arcs
left after 337 s of routing, where release 2.0 had 76,846 after 600 s.
Seed 3 stopped in the analytical placer:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_754$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.
```

The cell is the carry-in head that the packer adds to the 32-bit adder of
the right register file's POSE_FRAME (`frame_count + 1`). The head has no
instance name, so the floorplan left it free, while the 34 cells behind it
were held in the right eye's region, and the legalizer found no place that
suited both. Release 2.0 had the same 1,406 free heads and placed them by
chance. flow/floorplan.py now gives each head the region of the first
named cell down its chain (700 right, 692 left, 14 shared), and the four
seeds were started again with it, the other seeds' runs being stopped so
that all four use one flow.

The second run (all four seeds with the carry-chain heads held, started at
20:48 UTC, beside CI on a clean clone for its first 10 minutes and the
receiver bench runs throughout) placed every seed. Every figure below is
from flow/timing_summary.py and flow/check_crossings.py on the routed
seeds; release 2.0's are from its second release run (run record Release
2.0).

| Seed | Placer wirelength, 2.0 | Placer wirelength, operand ports | Router1, 2.0 | Router1, operand ports | pix_clk, 2.0 | pix_clk, operand ports | Worst setup / hold slack, operand ports |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 460,962 | 419,522 | 6,700 s | 1,497 s | 93.43 MHz | 103.52 MHz | 4.368 / 0.596 ns |
| 2 | 455,971 | 429,136 | 1,330 s | 5,223 s | 89.77 MHz | 99.72 MHz | 3.641 / 0.418 ns |
| 3 | 441,575 | 468,321 | 4,340 s | not routed at 2 h, about 36,000 arcs left | 87.03 MHz | | |
| 4 | 440,194 | 407,619 | 2,934 s | 1,817 s | 94.32 MHz | 96.49 MHz | 3.664 / 0.499 ns |

Router1's arcs left over time:

| Seed | 600 s | 1,200 s | 2,400 s | 3,600 s | Routed at |
|---|---|---|---|---|---|
| 1, release 2.0 | 76,846 | 52,950 | 35,182 | 24,852 | 6,700 s |
| 1, operand ports | 35,417 | 11,723 | | | 1,497 s |
| 2, operand ports | 81,168 | 61,298 | 34,645 | 21,138 | 5,223 s |
| 3, operand ports | 89,589 | 80,343 | 64,303 | 55,339 | not at 2 h |
| 4, operand ports | 43,587 | 20,403 | | | 1,817 s |

The netlist packs to 29,354 LUT4 and 31,443 flip-flops (release 2.0 29,525
and 31,918), with the same 203 EBRs, 120 multipliers and 4 PLLs. Every
crossing of the routed seeds is within its bound, for example on seed 1:

```
  pix_clk    -> rx_l_clk      2.35 ns  bound  14.3 ns  within
  pix_clk    -> rx_r_clk      1.45 ns  bound  14.3 ns  within
  pix_clk    -> spi_sck       5.32 ns  bound  40.0 ns  within
  rx_l_clk   -> pix_clk       1.72 ns  bound  14.0 ns  within
  rx_r_clk   -> pix_clk       1.84 ns  bound  14.0 ns  within
  spi_sck    -> pix_clk      10.72 ns  bound  28.0 ns  within
check_crossings: every crossing within its bound
```

On the committed seed the row setup's own nets now take 56,396 of the
139,420 wires in the overlap (40.5%, against 70,258 of 159,949), and the
register files of both eyes 4,218 (against 30,014), since the ports sit
beside them:

```
driving unit                        wires  share   nets
core.setup                          56396  40.5%   5083
top                                 15736  11.3%    429
core.eye_left.lane_1                10565   7.6%   1520
core.regs                            9533   6.8%    688
core.eye_right.lane_1                9086   6.5%   1849
```

runs/routing_margin.png is the placement of seed 1 (flow/placement_png.py
--scale 2); the row setup's ports appear in its color inside the eyes'
regions.

## Result

The committed seed now routes in 1,497 s, 4.5 times faster than on
release 2.0, and meets pix_clk at 103.52 MHz, and seeds 1, 2 and 4 route
within the two hours with every clock, setup and hold met. Seed 3 does
not: when its run reached two hours (22:48 UTC, router at about 6,700 s)
it had about 36,000 arcs left (37,183 at 6,650 s and 35,106 at 6,799 s),
and it was still routing under the three-hour limit when this record was
written. Its placement is 10% to 15% longer in wire than those of
the other seeds (468,321 against 407,619 to 429,136), and seed 2 also
routes more slowly than on release 2.0, so the operand transport does not
make every placement easier. Where seed 3's router spends its time was not
measured, because the run wrote no routed design to read. On seed 2 the
right eye's receiver takes 43,483 wires in the overlap of the right eye's
and the shared regions (X60..86, Y1..45) and 11,488 in the left overlap,
so the right receiver sits partly in the shared columns.

The bar of the routing margin (every seed within two hours, inside
`make release`) is therefore not met by this first attempt. The flow's
limit stays at three hours. A second attempt has to start from seed 3's
routed congestion (router2's maps, or a routed run with the three-hour
limit read by flow/route_usage.py over the whole device).

## Not run

`make release` was not run on this RTL. The gate-level run, coverage, the
four-state run, the long cases and the model analysis were not run on it
either; the row setup's change is covered by the warp bench against the
model and by the 35 CI cases, and the residency figures of the routed
design (run record Strip residency against the routed design) were not
measured again, although every record now comes one cycle later.

## Seed 3 of the operand transport with the three-hour limit

Seed 3 of commit fcb0e82's netlist (the operand transport) was run again
with the committed flow and the three-hour limit, started at 23:15 UTC
with flow/placement_dump.py as a `--pre-route` script, which writes the
placed design to a file and changes nothing. Its placement is the first
run's (placer wirelength 468,321), and router1 follows the first run's
trajectory exactly (79,615 arcs left at iteration 162,000 in both), faster
here (918 s against 1,279 s to that iteration) because fewer jobs shared
the machine. The CI stages, two receiver bench runs, the top-level cases,
a placement of each seed of a trial netlist (below) and two
out-of-context runs ran beside it, so its router time is a loaded one.

The run was stopped by the limit at 02:15:03 UTC (exit status 124), after
10,401 s of routing with 15,775 arcs left, and wrote no routed design:

| Router time | 600 s | 1,200 s | 2,400 s | 3,600 s | 4,800 s | 6,000 s | 7,200 s | 9,000 s | 10,401 s |
|---|---|---|---|---|---|---|---|---|---|
| Arcs left | 86,139 | 73,940 | 56,649 | 48,733 | 41,370 | 34,843 | 30,934 | 21,415 | 15,775 |

Seed 3 of the first attempt therefore does not route within three hours
either. Its congestion was read from its placement and from the routed
designs of the other seeds, below.

## Where seed 3's wire goes

flow/congestion_map.py reads the placements (seed 3 from the dump, seeds 1,
2 and 4 from their routed designs of the first run) and charges each net's
half-perimeter (HPWL) to the unit of its driver:

| Driving unit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| left strip | 70,746 | 85,680 | 87,664 | 73,928 |
| right strip | 68,095 | 79,766 | 78,783 | 66,173 |
| row setup | 32,257 | 36,307 | 40,680 | 30,513 |
| total | 418,671 | 428,343 | 467,499 | 406,813 |

Of seed 3's 48,800 tiles more than seed 1, the two strips take 27,600 and
the row setup 8,400, spread over every unit rather than in one net. The
arrangement differs: on seeds 2 and 3, the slow ones, the right eye's
receiver and strip fill the east half of the shared region (receiver 4,209
and 4,642 logic cells in X40..86 Y1..45, strip 1,942 and 2,316), against
1,904 and 502 on seed 1 and 2,729 and 1,149 on seed 4, and the right lanes
leave it (1,876 and 368 cells against 3,917 and 3,763). On seed 3 they sit
below it in the columns where the eyes' regions overlap (X60..66
Y46..94), whose RUDY wire demand per tile is 86.3 on average against 33.9
to 42.8 on the other seeds. Little ties the right receiver to the shared
region: 203 nets join it to the register bus, against 6,923 cells of its
own and 168 nets from its pins, so its place follows from where the
placer's spreading leaves room.

RUDY, which spreads a net's demand evenly over its box, puts the lanes'
own nets first in the tiles of highest demand. The routed designs do not
agree. flow/route_usage.py --hot 1 counts the routing wires of the busiest
1% of tiles (about 100 tiles, 180 wires or more each) on the routed seeds
1, 2 and 4 of the first run:

| Driving unit | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|
| right register file | 22.5% | 26.9% | 20.2% |
| left register file | 16.1% | 13.6% | 25.0% |
| register bus core | 11.3% | 9.4% | 12.1% |
| row setup | 12.7% | 17.4% | 13.1% |
| clocks, resets and constants | 9.6% | 9.2% | 9.9% |

The register bus takes 50% to 57% of those wires, and its nets lead the
list on every seed after the two global nets (seed 2):

```
net                                                          driver unit               sinks wires in box
$glbnet$pix_clk                                              top                       24604          850
pix_rst_global                                               top                        8007          776
core.regs.offset[1]                                          core.regs                   684          162
core.regs.offset[0]                                          core.regs                   718          159
core.setup_start_right                                       core                        562          125
core.regs.global_word_LUT4_Z_4_D[1]                          core.regs                   193          105
$PACKER_GND_NET                                              top                         511          100
core.regs.eye[1].commit                                      core.regs.eye[1]            274           89
core.regs.eye[1].pending_LUT4_C_Z                            core.regs.eye[1]            304           81
core.regs.eye[0].use_deskew_LUT4_C_D_LUT4_Z_D_LUT4_D_Z[0]    core.regs.eye[0]             80           77
```

`offset` is the word offset of the SPI request mailbox in the register bus
core. Both eyes' write decodes and read multiplexers take it, so each of
its low bits reaches about 700 LUT inputs across both eyes' register files
from the shared region, and the data bits (`request_data`, about 80 sinks
each) and the next address bit go the same way. `setup_start_right` is a
flop of the core that synthesis merged with the right register file's
frame copy strobe, which is the same logic, so the clock enables of the
eye's 558 active-buffer flops are driven from outside the eye's region.
With the row setup's grant copy gone (first attempt), this decode is the
largest structure left in the busiest tiles, as the first record had
measured it at a tenth of the copy.

The placer and router settings stay as they are, since no report points
at them.

## Second attempt: the register request in each eye

Each eye's register file now keeps its own copy of every SPI request to
it (commit 82f4117, rtl/regs/control_regs.sv, specification, Floorplan):
the word offset, the data word and a flag that the request is the eye's,
39 flops in the spi_sck domain inside the eye's part of the register bus,
so the floorplan places them in the eye's region. The copy is loaded at
the same spi_sck edge as the mailbox and read by pix_clk in the same way,
so no register timing changes. It loads only for the eye's own requests,
which keeps synthesis from merging it with the mailbox, whose data word
drops to the 16 bits that the global registers and the gamma tables use.
The frame copy strobe of each register file is a new output of the
register bus and starts the row setup's frame, in place of the core's
flop. The decode now fans out from inside each eye to its own registers,
and the shared region sends each eye about 40 spi_sck nets of low fanout.

A trial kept before this change, the eight spare values of every record
held in each eye's record register instead of read from the row setup's
result registers (128 nets with pins in both eyes' next-row buffers), was
only placed: `make congestion` on its netlist counted 88, 93, 139 and 157
tiles over a RUDY demand of 150 on seeds 1 to 4, against 85, 141, 150 and
76 before, with no gain in wire (416,970 to 436,640 HPWL). It was not
kept.

Out of context with the release commands, folder build/ooc-record/21, on
the RTL of commit 82f4117 (the receiver with the line phase check of the
same series):

| Unit | Clock | Achieved | Setup slack | Hold slack | LUT4 | FF | LUT growth | FF growth |
|---|---|---|---|---|---|---|---|---|
| control_regs | clk | 170.27 MHz | 4.544 ns | 0.748 ns | 3,371 | 4,503 | 4.8% | 8.8% |
| control_regs | spi_sck | 151.22 MHz | 3.804 ns | 0.870 ns | | | | |
| rx_link | clk, 93 MHz | 111.19 MHz | 1.759 ns | 0.748 ns | 4,032 | 2,948 | 0.6% | 0.2% |

Growth is against release 1.0 (3,218 LUT4 and 4,137 FF for the register
bus, 4,009 and 2,941 for the receiver). The register bus keeps 47 flops to
its tenth (limit 4,550). The full netlist packs to 32,302 logic cells and
31,519 flip-flops, 76 more flip-flops than the first attempt.

CI passes on the working tree of commit 82f4117 (6 stages, 35 cases,
5 of 5 mutants, 8 min 17 s beside seed 3), and so does the panel bench,
whose register bus checks include its planted faults.

## Place and route of the second attempt

The four seeds of the second attempt ran inside `make release` on a clean
clone of commit 0c050f1 (RTL of 82f4117 with the line_restart case), begun
at 02:15:19 UTC once seed 3 above had stopped, with the release's
simulations beside them and no other place and route on the machine
(run record Release 2.1).

| Seed | Placer wirelength, first attempt | Placer wirelength, second | Router1, first attempt | Router1, second | pix_clk, second | Worst setup / hold slack, second |
|---|---|---|---|---|---|---|
| 1 (committed) | 419,522 | 429,812 | 1,497 s | see below | | |
| 2 | 429,136 | 401,627 | 5,223 s | 449 s | 99.74 MHz | 4.002 / 0.499 ns |
| 3 | 468,321 | 414,093 | not routed at 3 h | 1,272 s | 95.18 MHz | 3.522 / 0.463 ns |
| 4 | 407,619 | 450,621 | 1,817 s | see below | | |

Router1's arcs left over time on the second attempt:

| Seed | 600 s | 1,200 s | 2,400 s | 3,600 s | 4,800 s |
|---|---|---|---|---|---|
| 1 | 79,193 | 69,042 | 55,666 | 46,177 | 43,278 |
| 2 | routed at 449 s | | | | |
| 3 | 41,067 | 2,853 | routed at 1,272 s | | |
| 4 | 75,230 | 54,198 | 32,972 | 22,186 | 18,152 |

Seeds 2 and 3 route in a quarter of their first-attempt time or less, seed
3 from not routing in three hours to 21 minutes, and both meet every
clock, setup and hold with every crossing within its bound. The committed
seed 1 is slower than on the first attempt, with 43,278 arcs left after
4,800 s, so it cannot route within two hours, and the bar is missed by
the second attempt as well.

On the routed seeds 2 and 3 the register bus core's share of the busiest
1% of tiles drops to 6.2% and 2.4% (9.4% to 12.1% before), and the
register files' own nets lead them (45.5% and 56.2%): the eye's copy of
the offset (about 350 sinks), the frame copy strobe (562), and the pose
commit and pending-copy enables (274 and 304), which reach the register
file's flops in the eye's region (seed 3):

```
driving unit                        wires  share   nets
core.regs.eye[1]                     6383  34.3%   1263
core.regs.eye[0]                     4088  21.9%    836
top                                  1761   9.4%     16
core.setup                           1650   8.9%    576

net                                                          driver unit               sinks wires in box
core.setup_start_right                                       core.regs.eye[1]            562          147
core.regs.eye[1].request_offset[1]                           core.regs.eye[1]            323          108
core.regs.eye[1].request_offset[0]                           core.regs.eye[1]            352          108
core.regs.eye[1].commit_LUT4_Z_C_LUT4_D_1_C[1]               core.regs.eye[1]            114          108
core.regs.eye[1].pending_LUT4_C_Z                            core.regs.eye[1]            304          107
core.regs.eye[1].commit                                      core.regs.eye[1]            274          100
```

runs/routing_margin_2.png is the placement of seed 3 of the second attempt
(flow/placement_png.py --scale 2 on its routed design from the release
run), the committed seed having no routed design.

The run was stopped at 04:23:30 UTC with seeds 1 and 4 at 36,786 and
11,707 arcs after 6,847 and 6,945 s (39,634 and 14,832 at 6,000 s), so
the second attempt routes two of the four seeds within two hours.

A third attempt therefore starts from the register files' wide copies
and decode: the 558-flop frame copy, the two 256-bit pose copies and the
offset decode, each driven from one flop or LUT across the file.


## Where the slow seeds stall

The hot-tile figures above come from the seeds that routed (2 and 3), so
the slow seeds were measured from their own placements. nextpnr was run on
the release 2.1 netlist (sha256 1e4d10efc0c3..., the netlist of the second
attempt's place and route) with the flow's placer settings and seeds 1 to
4, flow/placement_dump.py before routing, and router2 in place of router1
with its heatmaps (`--router router2 --router2-heatmap`), which write after
every iteration the overused wires by tile and by net. Each placement is
byte-for-byte that of the release run: the placer ends on the same
wirelength for every seed (429,812, 401,627, 414,093 and 450,621). The four
ran side by side for about 12 minutes of routing with CI cases and a
receiver bench beside them and were stopped by hand after 14 to 35
iterations. flow/router_heatmap.py reads the heatmaps with the placement:
overuse by floorplan part, by driving unit and by net, and how much the
seeds' busiest tiles and nets agree.

router2 separates the seeds as router1 does. Overused wires by iteration:

| Seed | Router1, second attempt | 2 | 4 | 6 | 8 | 10 | 12 | 14 | Least |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 36,786 arcs left at 6,847 s | 35,159 | 18,932 | 14,201 | 13,069 | 13,303 | 13,969 | 15,263 | 12,892 (9) |
| 2 | routed in 449 s | 31,733 | 13,910 | 7,670 | 5,187 | 3,898 | 3,477 | 3,024 | 2,915 (15) |
| 3 | routed in 1,272 s | 32,900 | 15,531 | 9,619 | 7,070 | 5,397 | 5,045 | 4,811 | 4,786 (13) |
| 4 | 11,707 arcs left at 6,945 s | 37,827 | 21,290 | 16,700 | 14,416 | 14,861 | 15,936 | 17,194 | 14,416 (8) |

The slow seeds stop improving after 8 or 9 iterations at three to five
times the overuse of the fast ones, and every seed diverges later, as
router2 did on this design before (Makefile, PNR_FLAGS).

After iteration 10 (excerpt of flow/router_heatmap.py):

```
overuse by floorplan part (sum over tiles; the regions overlap)
                                 seed1         seed2         seed3         seed4
left_eye                          7667          2827          3107          6399
left_eye+right_eye+shared          3009           240          1247          4763
left_eye+shared                  12357          2069          3200          6661
right_eye                          550           896           805          1630
right_eye+shared                  3135          1775          2341         10001

overuse by driving unit (share of the seed's sum over nets)
core.setup                          11006  39.1%     1489  18.9%     2312  21.1%     6022  19.4%
core.regs.eye[0]                     5115  18.2%     1629  20.7%     1656  15.1%     2972   9.6%
core.regs.eye[1]                     2777   9.9%      883  11.2%     1645  15.0%     5962  19.2%
core.eye_right.receiver              1132   4.0%      808  10.3%     1029   9.4%     5043  16.2%

busiest 1% tiles by region
seed1: left_eye+shared 29
seed2: left_eye 16, left_eye+shared 1, right_eye+shared 2
seed3: left_eye 1, left_eye+right_eye+shared 7, left_eye+shared 4, right_eye+shared 13
seed4: left_eye+right_eye+shared 9, right_eye+shared 28
```

The slow seeds' overuse lies elsewhere than the fast seeds' hot tiles: in
the shared region, where the row setup overlaps one eye's register file.
On seed 1 it is the left half of the shared region (12,357 of 26,991 in
left_eye+shared, every one of the busiest tiles there), with the row setup
at 39.1% and the left register file at 18.2%; the row setup sits lower on
seed 1 (rows 28 to 54 for its middle 80% of cells) than on seed 2 (rows 4
to 31), on top of the left register file (rows 20 to 60). On seed 4 it is
the right half (10,001 in right_eye+shared, 28 of the 37 busiest tiles in
columns 64 to 73 and rows 13 to 32), where the right receiver (columns 65
to 97, centered at 79 against 95 on seed 2) and the right register file
(centered at 69 against 80) share tiles with the row setup. No tile of a
slow seed's busiest 1% is among a fast seed's. The nets are the same
families on every seed: 32% to 44% of each seed's 50 most congested nets
are among another seed's, led on all four by the register files' offset
copies (request_offset[0] and [1], about 350 sinks each), the pose copy
enable (334 sinks), the commit decode and the frame copy strobe (562), with
the row setup's operand multiplexers (operand_a, operand_b, op_eye,
product_stage) added on the slow seeds. Among the 15 most congested nets
of seed 1 are four with 49 to 65 sinks that span both eyes (columns 31 to
79): the decode of the row setup's register codes, which synthesis shared
between the two eyes' frame operand ports because both ports took the same
staged codes.

The third attempt therefore takes out what ties these regions together or
spreads across them: the ports' shared code decode, the offset copies that
reach a whole register file, and the flops that synthesis merged across
the eyes.

## Third attempt

Three changes, each aimed at one of the structures above, with function,
pins, constraints, strip and floorplan regions unchanged:

- Each frame operand port of the row setup has its own code register
  beside the staging register. It takes the micro-op's register codes
  when the step belongs to its eye and REG_ROW (no frame operand)
  otherwise, so synthesis can no longer share the two ports' decode, and
  the nets that spanned both eyes through the shared region are gone.
- Each eye's register file keeps the request offset once for each group
  of 16 registers (offsets 0x00 to 0x0F, 0x10 to 0x1F, 0x20 to 0x2F and
  0x30 to 0x3F), with a flag that the request is for the group, each
  loaded only for requests to its group. A copy drives only its group's
  write decode and read multiplexer, and the eye's read word is the word
  of the flagged group, so no offset bit reaches a whole register file.
- The panel control keeps its own copies of H_TOTAL and V_TOTAL and the
  strip its own copy of HOST_ROWS, with initial values that differ by
  eye, and derives its limits from them, so synthesis no longer merges
  the two eyes' frame_start_line, h_last, v_last, rows_minus_1 and
  rows_minus_2 into flops and subtractors that drive both eyes. The
  copies add a cycle between a write of these global registers and its
  effect in the eyes. The panel control's simulation check of its
  schedule limits waits one cycle longer for LEAD and V_TOTAL to settle.

flow/cross_eye_nets.py lists every net of the synthesized netlist with
cells of both eyes and fails on any net without a reason in
flow/cross_eye_reasons.tsv (`make cross-eye`, now part of the CI stage
synth-pack, which first requires the check to fail on
tests/cases/cross_eye_merged.json, a netlist with one merged per-eye
flop). On the release 2.1 netlist it fails with 94 nets without a reason
(the merged frame_start_line, h_last, v_last, rows_minus_1 and
rows_minus_2 among them), and on the third attempt (the netlist of its
release run, sha256 4754eb114d6e...) it passes with 335 nets, each shared
by the specification or the interface:

```
    2  SPI clock and data input, one bus for both register files
   41  SPI request of the register bus core, which each eye's register file copies for its own requests
    1  SPI request decode and write strobe of the register bus core
    2  SPI request address decode of the register bus core
  140  global timing registers H_TOTAL to WATCHDOG_FRAME, one set for both eyes
    1  global CONTROL register, one enable bit per eye
   20  gamma table write bus, one for both eyes with a write enable per eye
  128  spare values of the row record, taken straight from the shared row setup's result registers
```

The names of the cells are those that synthesis gives, so a LUT built
from global signals alone may carry either eye's name (the CONTROL and
request decode entries).

Out of context with the release commands (make ooc, analytical placer,
seed 1, 93 MHz for the receiver and 96 MHz for the others), folder
build/ooc-record/a3, files as in the run record Out-of-context unit
timing with warp/frame_operands added to the row setup, on the RTL of the
third attempt (the receiver with its sync word check of the I word):

| Unit | Clock | Achieved | Setup slack | Hold slack | LUT4 | FF | LUT growth | FF growth |
|---|---|---|---|---|---|---|---|---|
| rx_link | clk, 93 MHz | 103.82 MHz | 1.121 ns | 0.596 ns | 4,063 | 2,948 | 1.3% | 0.2% |
| strip_eye | clk | 140.35 MHz | 3.292 ns | 0.596 ns | 3,154 | 4,226 | -0.1% | 0.3% |
| strip_eye | wr_clk | 234.08 MHz | 6.145 ns | 0.804 ns | | | | |
| row_setup | clk | 151.33 MHz | 3.809 ns | 0.789 ns | 3,283 | 2,652 | -3.0% | -12.1% |
| eye_control | clk | 168.83 MHz | 4.494 ns | 0.870 ns | 1,290 | 819 | 0.2% | 3.0% |
| control_regs | clk | 190.04 MHz | 5.155 ns | 0.870 ns | 3,204 | 4,529 | -0.4% | 9.5% |
| control_regs | spi_sck | 159.87 MHz | 4.162 ns | 0.870 ns | | | | |

Growth is against release 1.0. The register bus drops 167 LUT4 against
the second attempt, because each group's multiplexer selects on four
offset bits, and gains 26 flops; it keeps 21 flops to its tenth (limit
4,550). The full netlist of the release run synthesizes to 19,192 LUT4,
5,169 carry cells and 31,703 flip-flops and packs to 32,481 logic cells
(19,089, 5,139, 31,519 and 32,302 on the second attempt).

## Place and route of the third attempt

The four seeds of the third attempt ran inside `make release` on a clean
clone of commit 9ae2456, begun at 05:15:30 UTC with no other job on the
machine (run record Release 2.0, section Release 2.1 second run). Place
and route started at 05:22:41 after CI, with the release's simulations
beside it until 07:20 and nothing but place and route after that, with
the flow's three-hour limit.

| Seed | Placer wirelength, second attempt | third | Router1, second attempt | third | pix_clk, third | Worst setup / hold slack, third |
|---|---|---|---|---|---|---|
| 1 (committed) | 429,812 | 446,668 | not routed at 6,847 s | 1,083 s | 90.80 MHz | 3.015 / 0.499 ns |
| 2 | 401,627 | 435,503 | 449 s | not routed at 3 h | | |
| 3 | 414,093 | 461,443 | 1,272 s | 6,928 s | 90.85 MHz | 3.021 / 0.463 ns |
| 4 | 450,621 | 452,752 | not routed at 6,945 s | not routed at 3 h | | |

Router1's arcs left over time on the third attempt:

| Seed | 600 s | 1,200 s | 2,400 s | 3,600 s | 4,800 s | 6,000 s | 7,200 s | 8,400 s | 9,600 s | stopped |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 36,386 | routed at 1,083 s | | | | | | | | |
| 2 | 80,550 | 66,229 | 53,143 | 47,905 | 44,343 | 42,324 | 39,778 | 36,574 | 33,026 | 30,411 at 10,247 s |
| 3 | 86,690 | 74,279 | 53,765 | 38,975 | 31,715 | 13,421 | routed at 6,928 s | | | |
| 4 | 91,333 | 79,535 | 68,783 | 62,818 | 57,546 | 54,254 | 53,601 | 50,015 | 48,547 | 46,267 at 10,320 s |

The committed seed now routes in 18 minutes, and seed 3 in 1 h 55 min,
both meeting every clock with every crossing within its bound, so the
release goes on with them. Seeds 2 and 4 do not route in three hours, and
the bar of every seed within two hours is missed by the third attempt.
Across release 2.0's second release run and the three attempts, 11 of 16
seed runs routed within two hours; of the five that did not, the three
that ran to the three-hour limit did not route within it, and the seeds
that miss differ again from one netlist to the next. The placer's wirelength
rose on every seed (by 2,131 to 47,350), so the attempt moved the
congestion rather than removing it.

## Where the third attempt's slow seeds stall

The same router2 measurement was made on the third attempt's netlist
after the release run had ended (seeds 1 to 4, the placements byte for
byte those of the run: wirelength 446,668, 435,503, 461,443 and
452,752), with the residency measurement beside it, stopped after 9 to
21 iterations. Overused wires:

| Seed | Router1 in the release run | 2 | 4 | 6 | 8 | 10 | Least |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 1,083 s | 31,499 | 13,581 | 7,284 | 5,012 | 3,909 | 3,060 (15) |
| 2 | not routed at 3 h | 37,741 | 22,585 | 18,207 | 17,815 | 19,094 | 17,815 (8) |
| 3 | 6,928 s | 34,111 | 16,390 | 10,411 | 7,903 | 7,122 | 7,122 (10) |
| 4 | not routed at 3 h | 38,616 | 22,898 | 18,872 | 18,018 | 19,015 | 18,018 (8) |

After iteration 10:

```
overuse by floorplan part (sum over tiles; the regions overlap)
                                 seed1         seed2         seed3         seed4
left_eye                          2592          8681          3400          8837
left_eye+right_eye+shared          292          6412          1704          4957
left_eye+shared                   3773         13511          5278         12680
right_eye+shared                   652          7576          1919          8963

overuse by driving unit (share of the seed's sum over nets)
core.setup                           3255  40.9%    13544  33.3%     4634  31.6%    13238  32.7%
core.regs.eye[1]                      254   3.2%     5881  14.5%     1473  10.0%     5870  14.5%
core.regs.eye[0]                      721   9.1%     3851   9.5%      694   4.7%     2832   7.0%
core.eye_right.receiver               317   4.0%     3003   7.4%      990   6.8%     2528   6.2%

seed2: busiest 1% tiles (36) by region: left_eye+right_eye+shared 1, left_eye+shared 33, right_eye+shared 2
seed4: busiest 1% tiles (38) by region: left_eye+shared 34, right_eye+shared 4
```

The register files' share falls (the left file from 9.6% to 20.7% of a
seed's overuse on the second attempt to 4.7% to 9.5%), and the row
setup's own logic now leads on every seed, a third to two fifths of the
overuse. On the slow seeds 2 and 4 the busiest tiles lie in the lower
left of the shared region (columns 40 to 58, rows 26 to 45), where the
row setup sits at rows 24 to 44 for its middle 80% of cells, on top of
the left register file's upper rows; the nets there are the row setup's
operand multiplexers (operand_a and operand_b, 36 or 37 sinks each, 51 to
61 overused wires apiece) and its product stage, with the right register
file's group offset copies, frame copy strobe and commit beside them in
the right half. The slow seeds' congestion is therefore the row setup's
datapath packed into the shared region, which its floorplan region holds
together with the register bus core at the meeting of both eyes' regions.
The shared region and its contents stay as they are (function,
floorplan regions), so this is the cause that the bar is left with.

## Release 2.3 netlist

Release 2.3 adds a panel test unit to each eye, in the eye's region beside
the transmitter, and routes the eye's request copy for register group 0x30
and the lens center's upper bits to it from the register file. Before the
release run, router2's heatmaps of the release 2.3 netlist were read
against those of release 2.2, with the command

```
make heatmap HEAT_NETLIST=<netlist> HEAT_DIR=<folder> HEAT_SEEDS="<seeds>" HEAT_TIME=<limit>
```

which runs the flow's placer settings with flow/placement_dump.py before
routing and router2 with `--router2-heatmap` in place of router1, and
then flow/router_heatmap.py at iteration 10. Release 2.2's slowest two
seeds in its release run, 2 (routed in 10,295 s) and 3 (not routed at
three hours), were run on its netlist (sha256 55ed4d25b6d3...) for 40
minutes; their placements are those of the release run (placer
wirelength 437,975 and 434,186 in both). The release 2.3 netlist of
commit 18b1959 (sha256 4eacf0994ef2...) was run on seeds 1 to 4 for 30
minutes, and the netlist of commit 2054e9d, which lacks only four initial
values, gave the same placements and the same figures. The six runs
shared the machine with out-of-context runs, benches and testbench
builds. The release netlist (commit 66fefbb, sha256 18f741201b9f...)
differs from both by the panel test unit's read word, which the top-level
cases showed must load in reset too, so its placements differ from these
(placer wirelength 408,085, 406,426, 409,144 and 425,056 for seeds 1 to
4) and the heatmaps above read the netlist one change before it.

Overused wires after each iteration:

| Netlist, seed | 2 | 4 | 6 | 8 | 10 | 12 | 14 | 16 |
|---|---|---|---|---|---|---|---|---|
| 2.2, seed 2 | 37,547 | 21,726 | 16,809 | 15,687 | 15,975 | 17,335 | 19,932 | 22,896 |
| 2.2, seed 3 | 35,800 | 19,479 | 14,502 | 13,010 | 13,240 | 14,443 | 15,862 | |
| 2.3, seed 1 | 33,923 | 15,600 | 8,941 | 6,184 | 4,606 | 4,010 | 3,854 | 3,887 |
| 2.3, seed 2 | 32,729 | 14,563 | 8,327 | 6,074 | 4,711 | 4,208 | 4,633 | 4,861 |
| 2.3, seed 3 | 32,038 | 12,770 | 5,886 | 3,082 | 1,800 | 1,087 | 669 | 427 |
| 2.3, seed 4 | 35,224 | 17,704 | 11,443 | 8,923 | 7,817 | 7,344 | 7,602 | 8,127 |

After iteration 10 (excerpt of flow/router_heatmap.py, release 2.2 seeds
2 and 3 first, then release 2.3 seeds 1 to 4):

```
overuse by floorplan part (sum over tiles; the regions overlap)
                                 seed2         seed3         seed1         seed2         seed3         seed4
left_eye+right_eye+shared         4652          3512          1053          1471           194          1598
left_eye+shared                   9939          9935          1278          1773           684          2021
right_eye+shared                  7222          4388          3939          4445           745          6274

overuse by driving unit (sum over nets of the overused wires each holds; share of the seed's sum)
core.setup                          11001  32.6%    10539  37.8%     3130  33.5%     3821  39.9%      680  18.8%     6709  41.8%
core.regs.eye[1]                     5191  15.4%     3430  12.3%     1038  11.1%      759   7.9%      457  12.7%     1971  12.3%
core.regs.eye[0]                     2206   6.5%     2178   7.8%      626   6.7%     1149  12.0%      323   8.9%      841   5.2%
core.regs                            1682   5.0%     1268   4.5%      516   5.5%      706   7.4%      130   3.6%     1358   8.5%
core.eye_left.test                      0   0.0%        0   0.0%       93   1.0%       65   0.7%       41   1.1%       67   0.4%
core.eye_right.test                     0   0.0%        0   0.0%       53   0.6%       15   0.2%       35   1.0%       49   0.3%
```

By router2's overuse the slowest two seeds of release 2.3 are 4 and 2
(7,817 and 4,711 wires at iteration 10, with seed 1 at 4,606). The
overuse does not grow in the shared region or the register files: the
left half of the shared region falls from 9,939 and 9,935 wires on release
2.2's slow seeds to 684 to 2,021, its right half stays below release 2.2's
seed 2 (745 to 6,274 against 4,388 and 7,222), and the register files
together hold 780 to 2,812 overused wires against 5,608 and 7,397. The
row setup leads on every seed as before, a fifth to two fifths of the
overuse. The panel test units' own nets hold 0.7% to 2.1% of a seed's
overuse. The request copies that the register files send to the units
appear once or twice among each seed's 25 most congested nets, with 11 to
30 overused wires apiece, led by the right eye's group offset bits, which
now also select the test unit's read word (test_request_right bit 24, 164
sinks, 30 wires on seed 4). Nothing was moved before the release run.

router2 routes seed 3 of release 2.3 completely, in 111 iterations and
212 s, with every clock met (pix_clk 72.06 MHz against 71.29 MHz), the
first seed of any release that router2 finishes. Seeds 1, 2 and 4 stop
improving after 14 to 20 iterations and then grow, as every seed did on
release 2.2. router2's order of the seeds does not predict router1's
either: release 2.2's seed 2, the one of its two that router1 routes, has
the larger overuse here. The flow therefore keeps router1, and the
release run's four seeds judge the routing margin.
