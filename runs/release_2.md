# Release 2.0

Release 2.0 is the RTL of commit 4d19ea8 (the chromatic upgrade and the
eye search status fix). Its first `make release` stopped after 2 h 13 min
(sections Parts to Routing of the committed seed). The second, on commit
8bb0db4 with the flow's three-hour limit and an hour for each long case,
passed as one command (section Second release run) and closes the release.

The first run was made on a clean clone of commit 4d19ea8, with an empty
build folder and nothing else running on the machine:

```
git clone <repository> release && cd release && make release
```

It started at 06:51:47 UTC and stopped with exit status 2 after 7,967 s
(2 h 13 min). Two parts failed: the long cases, which ran into the case
runner's 15-minute default time limit, and place and route, in which the
committed seed 1 and seed 3 did not finish routing within the flow's
two-hour limit. Every other part that ran passed. The parts that make did
not reach after the failures (the bitstream, the placement picture,
coverage, the gate-level run and the four-state run) were then run by hand
on the same checkout and its build folder, as the section After the
failures says.

## Parts

| Part | Result | Time |
|---|---|---|
| CI (`make ci`) | 6 of 6 stages pass: 114 model tests, 33 cases, 5 of 5 planted faults caught | 12 min 37 s |
| unit benches | pass: receiver (with the new sweep cases), strip, panel and register bus, warp | 21 min for the receiver |
| Murphi models | both pass, nine variants fail as intended | 6 min |
| model analysis | release, upgrade and lens range met | 14 min |
| long cases | count_wrap, full_frame and full_frame_chroma stopped by the 900 s limit | 15 min |
| place and route, seeds 1 to 4 | seeds 2 and 4 route and meet every clock; seeds 1 and 3 stopped at 2 h | 2 h |

The CI stage times on the idle machine were 745 s for synthesis and
packing, 757 s for the cases, 393 s for the mutation check and 12 s for
lint, the model tests and the setup check, all side by side.

## Place and route

Synthesis gave 29,525 LUT4 after packing on every seed (29,551 on commit
9ee2855 before the status fix), 31,918 flops, 203 EBRs, 120 multipliers and
4 PLLs.

| Seed | Placed in | Routed in | pix_clk | rx_l_clk | rx_r_clk | osc_clk | spi_sck | Worst setup slack | Worst hold slack |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 345 s | stopped at 6,368 s, 24,575 arcs left | | | | | | | |
| 2 | 471 s | 2,183 s | 89.77 MHz | 109.81 MHz | 100.43 MHz | 154.75 MHz | 157.33 MHz | 2.888 ns (pix_clk) | 0.596 ns |
| 3 | 373 s | stopped at 6,427 s, 10,389 arcs left | | | | | | | |
| 4 | 389 s | 4,826 s | 94.32 MHz | 110.80 MHz | 105.78 MHz | 161.58 MHz | 189.83 MHz | 3.426 ns (pix_clk) | 0.463 ns |

```
run                                      result   worst setup slack  worst hold slack
build/flow/seed1/                        unreadable
build/flow/seed2/                        PASS        2.888 ns        0.596 ns
build/flow/seed3/                        unreadable
build/flow/seed4/                        PASS        3.426 ns        0.463 ns
```

Every crossing of seeds 2 and 4 is within its bound (flow/check_crossings.py),
for example on seed 4:

```
  rx_l_clk   -> pix_clk       1.76 ns  bound  14.0 ns  within
  rx_r_clk   -> pix_clk       1.77 ns  bound  14.0 ns  within
  spi_sck    -> pix_clk      10.35 ns  bound  28.0 ns  within
```

The critical pix_clk path of both routed seeds starts at the reset flop and
its DCCA and ends at a write enable of the left eye's color registers (1.12
ns of logic, 9.5 to 10.0 ns of routing), as in the pre-flight run (run
record Routing closure of the full design, section The upgrade netlist).

The committed seed does not meet the release's rule, so release 2.0 is not
closed. On the netlist of commit 9ee2855, which differs only by the eye
search status term and packs 26 LUT4 larger, seed 1 routed in 4,854 s and met every clock,
and seed 3 was the one left unfinished. The placements of the four seeds
differ little (placer wirelength 440,194 to 460,962, seed 1 the largest by
4.7%), while router1's time ranges from 2,183 s to more than 6,400 s, so the
spread lies in router1's rip-up on a design that leaves it little room,
not in one placement. The cause in the router's reports was not found in
this run. The release 1.0 flow routed every seed in 2,632 to 5,724 s with
1,686 LUT4 fewer.

| Figure | Release 1.0 (1137729), seeds 1 to 4 | Release 2.0 (4d19ea8), seeds 2 and 4 |
|---|---|---|
| LUT4 | 27,839 | 29,525 |
| flops | 30,197 | 31,918 |
| DP16KD, MULT18X18D, PLL | 203, 120, 4 | 203, 120, 4 |
| pix_clk | 96.52 to 98.63 MHz | 89.77 and 94.32 MHz |
| worst setup slack | 3.667 ns | 2.888 ns |
| worst hold slack | 0.499 ns | 0.463 ns |
| router time | 2,632 to 5,724 s | 2,183 and 4,826 s, two seeds over 6,300 s |

## Long cases

The three long cases ran beside place and route and the other simulations
and were stopped by the case runner's default limit of 900 s. A full-size
case took 470 s on an idle machine for release 1.0 and 1,656 s for
full_frame_chroma on a loaded one. The release target now gives each long
case an hour (commit 33ff113).

## After the failures

On the same checkout and build folder, after `make release` had stopped:

- `ecppack` packed the bitstream from seed 4, the best routed seed
  (2,398,279 bytes, not committed). runs/placement.png is the placement of
  seed 4, drawn by `flow/placement_png.py --scale 2`, because the committed
  seed has no routed placement.
- `make fourstate` passes: no unknown output in 40 us after reset, and the
  planted unknown on led[1] is rejected.
- The three long cases, run again with an hour each, pass: count_wrap
  (47.574 ms simulated, 1,664 s), full_frame (55.614 ms, 1,863 s) and
  full_frame_chroma (55.633 ms, 1,846 s), every row exact.
- `make coverage` and `make gate-smoke` were still running when the
  machine was stopped, and their logs were lost with it. Both were run
  again on a clean clone of commit 33ff113, whose RTL is that of 4d19ea8
  and whose gate list adds gate_measure_chroma, side by side with the
  place and route runs of the next section:
  - coverage passes: line coverage 97.8% (1,531 of 1,565 lines, bar 90%),
    in 20 min 27 s;
  - the gate-level run passes: the netlist and the RTL agree over 100,000
    cycles, and gate_smoke, gate_faults, gate_measure_chroma and the
    planted flipped_pixel (which fails as planted) give 4 passed, 0 failed,
    in 36 min 27 s (synthesis 226 s, netlist testbench build 1,401 s).

Nothing above was run again as one command, so `make release` has not
passed on release 2.0.

## Routing of the committed seed

These runs use the netlist of commit 33ff113 (RTL of 4d19ea8, 19,177 LUT4
before packing), the committed constraints and floorplan, nextpnr-ecp5
0.11.1, one nextpnr per run, up to seven runs at once beside the coverage
and gate-level runs above.

router2 with its congestion heatmaps, on the analytical placement of seed
1, did not converge: the overused wires fell to 17,708 at iteration 8 and
rose to 38,112 at iteration 22, when it was stopped. At iteration 15 the
overuse lay in the left eye's region where it overlaps the shared region
(most of it in grid columns 30 to 69 and rows 10 to 49), and by net it was led by the left
strip (5,542 of 55,262 counts), the left eye's register file (3,953), the
four lanes (2,524 to 3,231 each), the right strip and receiver, and the
register bus decode (`core.regs.offset[0]`, `global_word`) and the row
setup's grant and start nets.

router1 on the same placement (the committed flow) fell steadily from
131,764 arcs left at 42 s to 16,558 at 3,932 s, when it was stopped to
free its core; its progress had slowed to about 1,000 arcs every 300 s.

The static placer (`--placer static`, same floorplan) was run on seeds 1
to 4 with router1:

| Seed | Result | Router1 | pix_clk | rx_l_clk | rx_r_clk |
|---|---|---|---|---|---|
| 1 | stalled in the placer's annealing refinement (iteration 1) for more than 40 minutes, stopped | | | | |
| 2 | routed, every clock met | 2,910 s | 85.79 MHz | 87.97 MHz | 99.32 MHz |
| 3 | routed, every clock met | 749 s | 91.45 MHz | 83.52 MHz | 97.51 MHz |
| 4 | routed, every clock met | 2,516 s | 85.40 MHz | 90.73 MHz | 95.71 MHz |

Every crossing of seed 3 is within its bound (flow/check_crossings.py).
The static placer routes faster on three seeds but not on the committed
one, so the flow keeps the analytical placer.

flow/check_regions.py reads the floorplan script against a placed design
and lists every constrained cell outside its region. It fails on every
placement checked, the committed analytical placer's included: 27 of
61,603 cells on seed 2 (placement only) and 33, 24 and 25 on the static
placements of seeds 2, 3 and 4; the routed analytical placement of seed 3
below leaves 15. The cells are register bus decode LUTs and
a few row record and control flops, up to 15 columns or 14 rows outside
among those listed. The check is `make floorplan-check`, not a gate of
`make pnr-seeds`.

Seeds 1 and 3 of the committed flow were then started again with a
three-hour limit, two nextpnr runs beside the last static runs, to tell a
routing time beyond the flow's two hours from a router that does not
finish. Seed 3, stopped at two hours with 10,389 arcs left in the release
run, routed in 4,496 s (4,848 s in all) and met every clock: pix_clk 87.03
MHz, rx_l_clk 105.70 MHz, rx_r_clk 100.08 MHz, osc_clk 163.56 MHz, spi_sck
164.77 MHz, every crossing within its bound. This run wrote no SDF, so its
hold slack was not summarized by flow/timing_summary.py. Seed 1, the committed
seed, routed in 7,231 s (7,636 s in all) and met every clock: pix_clk
93.43 MHz, rx_l_clk 109.17 MHz, rx_r_clk 105.21 MHz, osc_clk 156.99 MHz,
spi_sck 171.23 MHz, every crossing within its bound; its hold slack was not
summarized either. The failure of the release run was therefore router
time against the flow's two-hour limit on a loaded machine, not seeds that
cannot route. The flow's limit is now three hours (Makefile), which has
not yet been run as part of `make release`.

## Second release run

`make release` was run as one command on a clean clone of commit 8bb0db4
(RTL of 4d19ea8, flow limit three hours, long cases an hour each), with an
empty build folder, rumur 2025.02.02 installed from Debian's packages
beforehand, and no other simulation or place and route on the machine:

```
git clone <repository> release3 && cd release3 && make release
```

It started at 18:10:44 UTC and ended at 20:16:40 with exit status 0 after
7,556 s (2 h 6 min). Every part passed.

| Part | Result | Ended | Time |
|---|---|---|---|
| CI (`make ci`) | 6 of 6 stages: 114 model tests, 33 cases, 5 of 5 planted faults caught | 18:17:15 | 6 min 31 s (synthesis and packing 347 s, cases 391 s, mutation 219 s, side by side) |
| unit benches | pass: receiver (search, modes, full-size sweep 1.4445 ms against 1.48 ms, link, four-state, 9 planted faults caught), strip (5 planted faults fail as expected), panel and register bus (7 planted faults rejected), warp (314 cycles with the other eye asking, 350 in its own frame-start cycle, against 360) | 18:33:50 | 16 min 35 s (receiver 713 s) |
| Murphi models | both pass (row_protocol 6,802,392 states in 90 s), nine variants fail as intended | 18:38:56 | 5 min |
| model analysis | release 0.0201 px, upgrade 0.0587 px, lens range corners 0.0611 px at most, bar 0.0625; no clamp at the limits for LEAD 48 to 51 | 18:45:16 | 380 s |
| long cases | count_wrap (47.574 ms simulated), full_frame (55.614 ms) and full_frame_chroma (55.633 ms) pass | 18:59:06 | 830 s |
| coverage | 33 of 33 cases, line coverage 97.8% (1,531 of 1,565), bar 90% | 19:21:45 | 22 min 39 s |
| gate-level run | netlist and RTL agree over 100,000 cycles; gate_smoke, gate_faults, gate_measure_chroma and the planted flipped_pixel 4 passed | 20:16:29 | 54 min 44 s (synthesis 258 s, netlist testbench build 2,430 s, cases 575 s) |
| four-state run | no unknown output in 40 us after reset, planted unknown on led[1] rejected | 20:16:40 | 10 s |
| place and route, seeds 1 to 4 | every seed routes and meets every clock, setup and hold; every crossing within its bound | 20:15:44 | 1 h 58 min |
| bitstream | packs from the committed seed 1, 2,398,279 bytes (not committed) | 20:15:59 | |
| placement picture | runs/placement.png, seed 1 | 20:16 | |

The simulations ran beside place and route, as the target sets.

| Seed | Placer (HeAP + SA) | Router1 | pix_clk | rx_l_clk | rx_r_clk | osc_clk | spi_sck | Worst setup slack | Worst hold slack |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 138 + 246 s | 6,700 s | 93.43 MHz | 109.17 MHz | 105.21 MHz | 156.99 MHz | 171.23 MHz | 3.325 ns | 0.418 ns |
| 2 | 193 + 214 s | 1,330 s | 89.77 MHz | 109.81 MHz | 100.43 MHz | 154.75 MHz | 157.33 MHz | 2.888 ns | 0.596 ns |
| 3 | 142 + 181 s | 4,340 s | 87.03 MHz | 105.70 MHz | 100.08 MHz | 163.56 MHz | 164.77 MHz | 2.538 ns | 0.596 ns |
| 4 | 159 + 290 s | 2,934 s | 94.32 MHz | 110.80 MHz | 105.78 MHz | 161.58 MHz | 189.83 MHz | 3.426 ns | 0.463 ns |

The constraints are pix_clk 71.286 MHz, rx_l_clk and rx_r_clk 69.720 MHz,
osc_clk 25.002 MHz and spi_sck 25.000 MHz. The worst setup slack is on
pix_clk on every seed. Slacks are flow/timing_summary.py's reading of each
seed's report and routed SDF:

```
run                                      result   worst setup slack  worst hold slack
build/flow/seed1/                        PASS        3.325 ns        0.418 ns
build/flow/seed2/                        PASS        2.888 ns        0.596 ns
build/flow/seed3/                        PASS        2.538 ns        0.596 ns
build/flow/seed4/                        PASS        3.426 ns        0.463 ns
```

The crossings of the committed seed (flow/check_crossings.py), and those of
seeds 2 to 4, are within their bounds:

```
  pix_clk    -> rx_l_clk      3.26 ns  bound  14.3 ns  within
  pix_clk    -> rx_r_clk      2.16 ns  bound  14.3 ns  within
  pix_clk    -> spi_sck       5.82 ns  bound  40.0 ns  within
  rx_l_clk   -> pix_clk       1.59 ns  bound  14.0 ns  within
  rx_r_clk   -> pix_clk       2.45 ns  bound  14.0 ns  within
  spi_sck    -> pix_clk      10.27 ns  bound  28.0 ns  within
check_crossings: every crossing within its bound
```

Seeds 2 and 4 give exactly the figures of the first run, so the placement
and routing are repeatable for a seed, and only the run times change with
the load. Router1's arcs left over time show where the time goes:

| Seed | 600 s | 1,200 s | 2,400 s | 3,600 s | 4,800 s | 6,000 s | Routed at |
|---|---|---|---|---|---|---|---|
| 1 | 76,846 | 52,950 | 35,182 | 24,852 | 16,651 | 10,409 | 6,700 s |
| 2 | 33,932 | 10,426 | | | | | 1,330 s |
| 3 | 63,512 | 44,276 | 21,549 | 10,372 | | | 4,340 s |
| 4 | 44,737 | 26,852 | 12,648 | | | | 2,934 s |

The committed seed routes in 6,700 s, within the three-hour limit but above
the former two hours, so the routing margin of the committed seed stays a
known issue. `make floorplan-check` on the routed seeds finds 34, 27, 15
and 39 constrained cells outside their regions on seeds 1 to 4.

The routed design also shows where the router's time goes. flow/route_usage.py
counts every routed net's wires inside a box, by the unit that drives the
net, and fails on a design whose nets are not all routed (on the packed
design it stops with 74,931 nets not routed). In the overlap of the left eye's and the shared regions (grid X40..66,
Y1..45), the row setup's own nets take 70,258 of the 159,949 wires on the
committed seed (43.9%) and 69,530 of 151,929 on seed 2 (45.8%), and 5,689
of the 11,422 logic cells placed there on seed 2 are the row setup's. Its
largest nets there are the grant of the parameter copy (663 sinks), the
copy enable (664 sinks), the result write enables and the operand
multiplexer selects:

```
driving unit                        wires  share   nets
core.setup                          70258  43.9%   6585
core.regs.eye[1]                    15724   9.8%   2090
top                                 15531   9.7%    252
core.regs.eye[0]                    14290   8.9%   1686
core.regs                           12346   7.7%    483
```

## Release 2.1 run

`make release` was run as one command on a clean clone of commit 0c050f1
(RTL of 82f4117: the operand transport, each eye's copy of the SPI request
and the eye search's line phase check; flow limit three hours), with an
empty build folder and rumur 2025.02.02 installed:

```
git clone <repository> rel21 && cd rel21 && make release
```

It started at 02:15:19 UTC, after the three-hour run of seed 3 of the
first routing attempt had stopped (run record Routing margin), with no
other job on the machine. Every check passed. Place and route did not:
seeds 2 and 3 routed, and seeds 1 (the committed seed) and 4 were still
routing with 36,786 and 11,707 arcs left after 6,847 and 6,945 s when the
run was stopped by hand at 04:23:30, so `make release` ended with an
error and release 2.1 is not closed. At the committed seed's rate over its
last 2,000 s (about 3.3 arcs a second) it would not have routed within the
three-hour limit either, which the flow requires of the committed seed.

| Part | Result | Ended | Time |
|---|---|---|---|
| CI (`make ci`) | 6 of 6 stages: 114 model tests, 36 cases, 5 of 5 planted faults caught | 02:21:34 | 6 min 15 s (synthesis and packing 310 s, cases 374 s, mutation 195 s, side by side) |
| unit benches | pass: receiver (7 scenarios, link, four-state, 15 planted faults caught, full-size sweep 1.4445 ms and slowest line phase search 1.4755 ms against 1.48 ms), strip (5 planted faults fail as expected), panel and register bus (7 planted faults rejected), warp (315 cycles with the other eye asking, 351 in its own frame-start cycle, against 360) | 02:33 | about 12 min |
| Murphi models | both pass (row_protocol 6,802,392 states in 87 s), nine variants fail as intended | 02:37:45 | about 5 min |
| model analysis | release 0.0201 px, upgrade 0.0587 px, lens range corners 0.0611 px at most, bar 0.0625; no clamp at the limits for LEAD 48 to 51 | 02:44 | about 6 min |
| long cases | count_wrap (47.574 ms simulated), full_frame (55.614 ms) and full_frame_chroma (55.633 ms) pass | 02:57:23 | 800 s |
| coverage | 34 coverage runs (the 36 cases less the two planted failures), line coverage 97.8%, bar 90% | 03:22 | about 25 min |
| gate-level run | netlist and RTL agree over 100,000 cycles; gate_smoke, gate_faults, gate_measure_chroma (with the pose ranking that counts the static and chromatic offsets) and the planted flipped_pixel 4 passed | 04:08:09 | 46 min (synthesis 307 s, netlist testbench build 1,733 s) |
| four-state run | no unknown output in 40 us after reset, planted unknown on led[1] rejected | 04:08:10 | 18 s |
| place and route, seeds 1 to 4 | seeds 2 and 3 route and meet every clock, setup and hold with every crossing within its bound; seeds 1 and 4 not routed when stopped | stopped 04:23:30 | |
| bitstream, placement picture | not run, because the committed seed did not route | | |

The simulations ran beside place and route, as the target sets.

| Seed | Placer wirelength | Router1 | pix_clk | rx_l_clk | rx_r_clk | osc_clk | spi_sck | Worst setup slack | Worst hold slack |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 429,812 | not routed, 36,786 arcs left at 6,847 s | | | | | | | |
| 2 | 401,627 | 449 s | 99.74 MHz | 106.06 MHz | 100.18 MHz | 166.14 MHz | 127.76 MHz | 4.002 ns | 0.499 ns |
| 3 | 414,093 | 1,272 s | 95.18 MHz | 108.27 MHz | 101.07 MHz | 141.66 MHz | 116.14 MHz | 3.522 ns | 0.463 ns |
| 4 | 450,621 | not routed, 11,707 arcs left at 6,945 s | | | | | | | |

Slacks and frequencies are flow/timing_summary.py's reading of each routed
seed's report and SDF, hold included. Router1's arcs left over time:

| Seed | 600 s | 1,200 s | 2,400 s | 3,600 s | 4,800 s | 6,000 s |
|---|---|---|---|---|---|---|
| 1 | 79,193 | 69,042 | 55,666 | 46,177 | 43,278 | 39,634 |
| 2 | routed at 449 s | | | | | |
| 3 | 41,067 | 2,853 | routed at 1,272 s | | | |
| 4 | 75,230 | 54,198 | 32,972 | 22,186 | 18,152 | 14,832 |

The netlist packs to 29,505 LUT4 and 31,519 flip-flops with 203 EBRs, 120
multipliers and 4 PLLs, and is byte for byte the netlist on which the
residency figures were measured (run record Strip residency against the
routed design, section Release 2.1 netlist). Every crossing of seeds 2
and 3 is within its bound (flow/check_crossings.py), for example on seed
3 spi_sck to pix_clk 10.53 ns against 28.0 ns. No floorplan check was run,
and no routed design of the committed seed exists, so runs/placement.png
stays that of release 2.0's seed 1.


## Release 2.1 second run

`make release` was run as one command on a clean clone of commit 9ae2456
(the third routing attempt, with the receiver's sync word check and the
line_restart_header case; flow limit three hours), with an empty build
folder and rumur 2025.02.02 installed:

```
git clone <repository> rel22 && cd rel22 && make release
```

It started at 05:15:30 UTC with no other job on the machine and ended at
08:22:50 with exit status 0 after 187 min 20 s. Every part passed. The
committed seed 1 and seed 3 routed and meet every clock, setup and hold;
seeds 2 and 4 were stopped by the three-hour limit. While it ran, only
the reading of its logs and reports (flow/timing_summary.py on the routed
seeds, a count of router1's arcs) ran beside it.

| Part | Result | Ended | Time |
|---|---|---|---|
| CI (`make ci`) | 6 of 6 stages: 114 model tests, 37 cases, synthesis, packing and the cross-eye check (335 shared nets, each with its reason), 5 of 5 planted faults caught | 05:22:41 | 7 min 11 s (synthesis and packing 360 s, cases 431 s, mutation 226 s, side by side) |
| unit benches | pass: receiver (7 scenarios, link, four-state, 15 planted faults caught: 7 in the link, 7 in the eye search and a missing initial value; full-size sweep 1.4445 ms and slowest line phase search 1.4755 ms against 1.48 ms), strip (5 planted faults fail as expected), panel and register bus (7 planted faults rejected), warp (315 cycles with the other eye asking, 351 in its own frame-start cycle, against 360) | 05:35:59 | about 13 min |
| Murphi models | both pass (row_protocol 6,802,392 states in 88 s, strip_pipeline 285,182 states), nine variants fail as intended | 05:40:43 | about 5 min |
| model analysis | release 0.0201 px, upgrade 0.0587 px, lens range corners 0.0611 px at most, bar 0.0625; no clamp at the limits for LEAD 48 to 51 | about 05:48 | about 7 min |
| long cases | count_wrap (47.574 ms simulated, 763 s), full_frame (55.614 ms, 943 s) and full_frame_chroma (55.633 ms, 961 s) pass | 06:04 | about 16 min |
| coverage | 35 coverage runs (the 37 cases less the two planted failures), line coverage 97.7%, bar 90% | 06:32:24 | about 28 min (cases 1,611 s) |
| gate-level run | netlist and RTL agree over 100,000 cycles; gate_smoke, gate_faults, gate_measure_chroma and the planted flipped_pixel 4 passed | 07:19:39 | 47 min (synthesis 360 s, netlist testbench build 1,842 s, cases 607 s) |
| four-state run | no unknown output in 40 us after reset, planted unknown on led[1] rejected | 07:19:53 | 14 s |
| place and route, seeds 1 to 4 | seeds 1 and 3 route and meet every clock, setup and hold, with every crossing within its bound; seeds 2 and 4 stopped by the three-hour limit (exit 124) | 08:22 | |
| bitstream | ecppack from seed 1, 2,398,279 bytes | 08:22:48 | |
| placement picture | runs/placement.png from seed 1 (127 x 96 tiles, 64,635 cells) | 08:22:50 | |

The simulations ran beside place and route, as the target sets, and had
ended by 07:20, so seed 3 routed its last minutes and seeds 2 and 4 their
last hour with only place and route on the machine.

| Seed | Placer wirelength | Router1 | pix_clk | rx_l_clk | rx_r_clk | osc_clk | spi_sck | Worst setup slack | Worst hold slack |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 446,668 | 1,083 s | 90.80 MHz | 97.62 MHz | 100.69 MHz | 153.73 MHz | 114.39 MHz | 3.015 ns | 0.499 ns |
| 2 | 435,503 | not routed, 30,411 arcs left at 10,247 s | | | | | | | |
| 3 | 461,443 | 6,928 s | 90.85 MHz | 105.98 MHz | 108.45 MHz | 151.01 MHz | 107.24 MHz | 3.021 ns | 0.463 ns |
| 4 | 452,752 | not routed, 46,267 arcs left at 10,320 s | | | | | | | |

Slacks and frequencies are flow/timing_summary.py's reading of each routed
seed's report and SDF, hold included, against the constraints of every
clock at its fastest (pix_clk 71.286 MHz). The netlist (sha256
4754eb114d6e...) packs to 29,668 LUT4, 31,703 flip-flops, 203 EBRs, 120
multipliers and 4 PLLs. Every crossing of seeds 1 and 3 is within its
bound (flow/check_crossings.py: on seed 1 rx_l to pix_clk 1.43 ns, rx_r to
pix_clk 1.33 ns, spi_sck to pix_clk 9.49 ns against 14.0, 14.0 and 28.0
ns; on seed 3 2.15, 1.61 and 8.87 ns), and flow/residency_check.py
--routed passes on both reports (run record Strip residency against the
routed design, section Release 2.1 netlist of the third attempt).

The floorplan check (`make floorplan-check` in the release clone after the
run, on seed 1) finds 26 of the 61,629 constrained cells outside their
regions: register bus core request decode LUTs up to 10 columns left of
the shared region and two right-eye next-row buffer flops 3 columns left
of the right eye's region. It fails, as on every placement before (README,
known issue 14), and is not a gate of the release.

The committed seed routes in 1,083 s, the fastest of any release, and
release 2.1 is closed with it and seed 3. The bar of every seed within
two hours is missed a third time: seed 3 needs 6,928 s, and seeds 2 and 4
do not route in three hours (run record Routing margin, section Place and
route of the third attempt).

## Release 2.2 run

`make release` was run as one command on a clean clone of commit 448ca09
(release 2.2, field status; flow limit three hours), with an empty build
folder:

```
git clone <repository> rel23 && cd rel23 && make release
```

It started at 12:06:23 UTC with no other job on the machine and ended at
15:12:50 with exit status 0 after 186 min 27 s. Every part passed. The committed seed 1 and seeds 2 and 4 routed and meet every clock, setup and hold; seed 3 was stopped by the three-hour limit. While the
simulations ran, only the reading of logs and reports ran beside it.
After they had ended at 13:51, the residency measurement below (two cores)
and the readings of the routed seeds 1 and 4 (flow/timing_summary.py,
flow/check_crossings.py, flow/residency_check.py --routed, make
floorplan-check) ran beside seeds 2 and 3.

| Part | Result | Ended | Time |
|---|---|---|---|
| CI (`make ci`) | 6 of 6 stages: 128 model tests, 42 cases, synthesis, packing and the cross-eye check (349 shared nets, each with its reason), 5 of 5 planted faults caught | 12:12 | about 6 min 30 s (synthesis and packing 289 s, cases 376 s, mutation 185 s, side by side) |
| unit benches | pass: receiver (15 planted faults caught), strip (6 planted faults fail as expected, the new saturation_gate among them), panel and register bus (20 runs, 7 planted faults rejected), warp (315 cycles with the other eye asking, 351 in its own frame-start cycle, SETUP_WORST against the bench's answers, 786 cycles under stress with full scale held) | 12:24 | about 11 min |
| Murphi models | both pass (row_protocol 6,802,392 states in 86 s, strip_pipeline 285,182 states), nine variants fail as intended | 12:29 | about 5 min |
| model analysis | release 0.0201 px, upgrade 0.0587 px, lens range corners 0.0611 px at most, bar 0.0625; no clamp at the limits for LEAD 48 to 51 | about 12:37 | about 8 min |
| long cases | count_wrap (47.579 ms simulated, 630 s), full_frame (55.629 ms, 783 s) and full_frame_chroma (55.650 ms, 787 s) pass | about 12:50 | about 13 min |
| coverage | 40 coverage runs (the 42 cases less the two planted failures), line coverage 97.9%, bar 90% | 13:15 | about 25 min |
| gate-level run | netlist and RTL agree over 100,000 cycles; gate_smoke (SETUP_WORST 315 over SPI, 1 to 360 expected), gate_faults, gate_measure_chroma and the planted flipped_pixel 4 passed | 13:51 | about 36 min |
| four-state run | no unknown output in 40 us after reset, planted unknown on led[1] rejected | 13:51 | 10 s |
| place and route, seeds 1 to 4 | seeds 1, 2 and 4 route and meet every clock, setup and hold, with every crossing within its bound; seed 3 stopped by the three-hour limit (exit 124) | 15:12 | |
| bitstream | ecppack from seed 1, 2,398,279 bytes | | |
| placement picture | runs/placement.png from seed 1 | | |

| Seed | Placer wirelength | Router1 | pix_clk | rx_l_clk | rx_r_clk | osc_clk | spi_sck | Worst setup slack | Worst hold slack |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 456,660 | 2,319 s | 94.41 MHz | 104.34 MHz | 96.47 MHz | 152.93 MHz | 119.19 MHz | 3.436 ns | 0.463 ns |
| 2 | 437,975 | 10,295 s | 100.27 MHz | 104.59 MHz | 102.82 MHz | 153.09 MHz | 120.39 MHz | 4.055 ns | 0.596 ns |
| 3 | 434,186 | not routed, 16,219 arcs left at 10,379 s | | | | | | | |
| 4 | 430,990 | 2,323 s | 92.46 MHz | 100.88 MHz | 99.51 MHz | 148.17 MHz | 112.65 MHz | 3.213 ns | 0.463 ns |

Slacks and frequencies are flow/timing_summary.py's reading of each routed
seed's report and SDF, hold included, against the constraints of every
clock at its fastest (pix_clk 71.286 MHz). The netlist (sha256
55ed4d25b6d3...) packs to 29,852 LUT4, 31,969 flip-flops, 203 EBRs, 120
multipliers and 4 PLLs (release 2.1: 29,668 and 31,703). Every crossing
of seeds 1, 2 and 4 is within its bound (flow/check_crossings.py: on seed 1
rx_l to pix_clk 1.37 ns, rx_r to pix_clk 1.91 ns, spi_sck to pix_clk 9.03
ns against 14.0, 14.0 and 28.0 ns; on seed 2 1.79, 1.96 and 9.06 ns; on
seed 4 1.61, 1.74 and 8.98 ns), and
flow/residency_check.py --routed passes on the reports of seeds 1 and 4 (run record Strip
residency against the routed design, section Release 2.2 netlist).

The floorplan check (`make floorplan-check` on seed 1) finds 25 of the
62,079 constrained cells outside their regions, register bus core request
decode LUTs up to 18 columns left of the shared region and right-eye
cells. It fails, as on every placement before (README, known issue 14),
and is not a gate of the release.

Release 2.2 is closed with the committed seed and seeds 2 and 4. The
committed seed needs 2,319 s, against 1,083 s on release 2.1, and seed 4
routes in the same time, while seed 2 needs 10,295 s and seed 3 does not
route in three hours, so the routing margin bar (every seed within two
hours) stays missed (README, known issue 13). The field status adds 184
LUT4 and 266 flip-flops to the netlist, most of them in the eyes' regions
(the saturation flags and counters, the rules), and the shared region
gains only the row setup's answer ages and the register bus core's G0,
G1 and read inputs. The slow seeds were not analysed with router2's
heatmaps for this release.

## Release 2.3 run

`make release` was run as one command on a clean clone of commit 66fefbb
(release 2.3, production test; flow limit three hours), with an empty
build folder:

```
git clone <repository> rel24 && cd rel24 && make release
```

It started at 18:26:32 UTC and ended at 20:32:02 with exit status 0 after
125 min 30 s. Every part passed, and all four seeds routed and meet every
clock, setup and hold. Beside it ran an out-of-context run of the panel
test unit (one core, 18:27 to 18:30), a testbench build and three CI cases
that tried the new pose-to-pixel check (two cores, about 18:40 to 18:50,
during place and route), the readings of the routed seeds
(flow/timing_summary.py, flow/check_crossings.py, flow/residency_check.py
--routed, make floorplan-check) and, after place and route had ended, the
residency measurement (two cores, 19:20 to 19:43), so the router times of
the seeds are loaded ones.

| Part | Result | Ended | Time |
|---|---|---|---|
| CI (`make ci`) | 6 of 6 stages: 187 model tests, 49 cases (two planted failures fail exactly as planted), synthesis, packing and the cross-eye check (339 shared nets, each with its reason), 7 of 7 planted faults caught (2 new rows in the panel test unit, caught by pattern_no_host and pattern_grid_corners) | 18:37 | 10 min 43 s (synthesis and packing 453 s, cases 642 s, mutation 533 s, side by side) |
| unit benches | pass: receiver (15 planted faults caught, sweep 1.4445 ms, slowest line phase search 1.4755 ms against 1.48 ms), strip (6 planted faults fail as expected), panel and register bus with the new panel test bench (40 runs, 25 planted faults rejected), warp (315 cycles with the other eye asking, 351 in its own frame-start cycle), top-smoke (133 passed in Icarus and in Verilator) | 18:55 | about 18 min |
| Murphi models | both pass (row_protocol 6,802,392 states in 96 s, strip_pipeline 285,182 states), nine variants fail as intended | 19:00 | about 5 min |
| model analysis | release 0.0201 px, upgrade 0.0587 px, lens range corners 0.0611 px at most, bar 0.0625; no clamp at the limits for LEAD 48 to 51 | about 19:07 | about 7 min |
| long cases | count_wrap (47.579 ms simulated, 733 s), full_frame (55.629 ms, 878 s), full_frame_chroma (55.650 ms, 898 s) and full_frame_pattern (33.341 ms, 213 s) pass | 19:23 | about 16 min |
| coverage | 47 coverage runs (the 49 cases less the two planted failures), line coverage 98.0%, bar 90% | 20:00 | about 37 min |
| gate-level run | netlist and RTL agree over 100,000 cycles; gate_smoke (SETUP_WORST 315 over SPI), gate_faults, gate_measure_chroma, gate_signature (FRAME_SIGNATURE of both eyes read over SPI as the model gives it) and the planted flipped_pixel 5 passed | 20:32 | about 32 min |
| four-state run | no unknown output in 40 us after reset, planted unknown on led[1] rejected | 20:32 | 10 s |
| place and route, seeds 1 to 4 | all four route and meet every clock, setup and hold, with every crossing within its bound | 19:07 | |
| bitstream | ecppack from seed 1, 2,398,279 bytes | 19:07 | |
| placement picture | runs/placement.png from seed 1 | | |

| Seed | Placer wirelength | Router1 | pix_clk | rx_l_clk | rx_r_clk | osc_clk | spi_sck | Worst setup slack | Worst hold slack |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 408,085 | 585 s | 95.16 MHz | 105.97 MHz | 102.22 MHz | 228.21 MHz | 105.83 MHz | 3.519 ns | 0.600 ns |
| 2 | 406,426 | 1,228 s | 91.52 MHz | 111.47 MHz | 98.19 MHz | 141.92 MHz | 107.86 MHz | 3.101 ns | 0.600 ns |
| 3 | 409,144 | 774 s | 101.61 MHz | 106.16 MHz | 101.82 MHz | 162.81 MHz | 106.55 MHz | 4.186 ns | 0.463 ns |
| 4 | 425,056 | 853 s | 92.24 MHz | 103.65 MHz | 103.54 MHz | 179.66 MHz | 108.39 MHz | 3.187 ns | 0.499 ns |

Slacks and frequencies are flow/timing_summary.py's reading of each routed
seed's report and SDF, hold included, against the constraints of every
clock at its fastest (pix_clk 71.286 MHz). The netlist (sha256
18f741201b9f...) packs to 31,797 LUT4, 32,488 flip-flops, 203 EBRs, 120
multipliers and 4 PLLs (release 2.2: 29,852 and 31,969). Every crossing of
the four seeds is within its bound (flow/check_crossings.py, spi_sck to
pix_clk 8.72, 9.02, 8.47 and 8.34 ns against the bound of 14.0 ns that
release 2.3 sets, rx_l and rx_r to pix_clk 1.41 to 1.87 ns against 14.0
ns), and flow/residency_check.py --routed passes on the reports of all
four (run record Strip residency against the routed design, section
Release 2.3 netlist). Every residency and row setup figure equals that of
release 2.2, and the top-level cases measure the pose-to-pixel time of
every frame at two lines and 35 cycles, as before, in the testbench of
commit 63d7fcc (three CI cases, run beside place and route); the CI and
gate-level cases of the release, at commit 66fefbb, do not have that check
yet, but counter_clear_cycle and chroma_copy_cycle, which time the
counting and copy cycles against the same frame start, pass.

The floorplan check (`make floorplan-check` on seed 1) finds 14 of the
64,543 constrained cells outside their regions, register bus core LUTs
among them. It fails, as on every placement before (README,
known issue 14), and is not a gate of the release.

Release 2.3 is closed with the committed seed and all three others. Every
seed routes within 1,228 s, so the routing margin bar (every seed within
two hours) is met for the first time since release 2.0. The cause was not
isolated: the router2 heatmaps read before the run, on the netlist one
change before the release netlist, already showed 14% to 59% of release
2.2's slow seeds' overuse at iteration 10, with less in the left half of
the shared region and in the register files (run record Routing margin, section Release 2.3
netlist), and the release netlist's placements are new ones. The panel
test adds 1,945 LUT4 and 519 flip-flops to the netlist, in the eyes'
regions.

## Release 2.3 repair run

Release 2.3 was signed off again after two repairs, with the same pins,
constraint file, strip and floorplan. The new netlist went through a full
place and route on four seeds; no ECO or metal change was made, so the
tree holds no ECO script.

### Receiver aligner

The aligner kept the last three words of each pair (rotations 0 to 14)
and locked in the first clock in which all eight pairs showed the sync
pattern. In that clock the last pair's sync word ends in the newest word,
at rotation 8 to 14 by the word phase, so a pair whose sync word started
more than that rotation earlier had already left the window. The
specification's 14 slots held only at word phase 0, and 8 slots held at
every phase. With one pair two words late the receiver never aligned,
with STATUS bit 8 clear and no counter moving.

The aligner now keeps four words (rotations 0 to 21). The last pair sits
at rotation 15 to 21 in the lock clock, so the sync words may start up to
15 slots apart at every word phase, and the eye search's window of 18
slots either side of pair 7 still covers them with the 2 slots that the
sweep moves a pair. A first form packed the receiver to 4,498 LUT4, above
its limit of 4,409; the form of commit 9f6c272 packs to 4,110 LUT4 and
3,076 flip-flops at 103.75 MHz out of context (run record Out-of-context
unit timing, section Receiver aligner of four words).

| Test | Three-word aligner (f345d46) | Four-word aligner (9f6c272) |
|---|---|---|
| receiver bench, sets 0 to 3 | pass | pass |
| set 4, pair 7 14 slots late, phases 0 to 6 | phase 0 passes, 1 to 6 fail (link_up low at the end of line 1) | pass at every phase |
| set 5, pair 7 14 slots early | phase 0 passes, 1 to 6 fail | pass at every phase |
| sets 6 to 8, 15-slot spreads with pair 7 last, first and between | fail at every phase | pass at every phase |
| planted WORDS = 3 in Icarus (+delays=4 +phase=3) | | caught at cycle 1406 |
| skew_two_words (top level, both eyes, rotations 1 and 15 on the left, 2 and 16 on the right) | 6 errors, both panels black for 5 frames | pass, 5 video frames per eye, every row exact |

### Setup check

flow/check_setup.py accepted a FREQUENCY within 100 ppm of the
specification's figure, twice the board tolerance that it guards, so a
constraint file generated with the board tolerance at 0 (osc_clk 25.0000,
cascade_clk 10.6165, tx_eclk 249.4864, pix_clk 71.2819
MHz) passed. It now requires the four-decimal figure exactly, each clock
constrained once. flow/check_setup_planted.py, run by `make check-setup`,
reruns the generator's source with its tolerances replaced:

| Planted constraint file | 100 ppm window | Exact figures |
|---|---|---|
| the committed file | accepted | accepted |
| board clocks at nominal | missed, no clock named | rejected, the four board clocks named |
| every clock at nominal | missed for the board clocks, the six host clocks named | rejected, all ten named |
| pix_clk 71.2853 MHz | missed | rejected |
| tx_eclk without a constraint | rejected | rejected |
| rx_r_eclk constrained twice | not looked for | rejected |

### First run

`make release` on a clean clone of commit 9f6c272 started at 14:42:06 UTC
and stopped at 14:56:39 with exit status 2 in its CI part. Five stages
passed (49 cases, 7 of 7 planted faults); `make cross-eye` failed on 3
nets without a reason: core.eye_left.control.link_sync.stable_LUT4_B_D[3]
and two like it, each with sinks in both eyes. Their driving LUTs decode
the global register address, and each one's fan-in cone ends in the five
core.regs.request_address flops alone; synthesis had named them after the
left eye's STATUS read LUT. flow/cross_eye_nets.py now takes reasons with
the prefix cone:, which match a net when every cell at the end of its
driving LUT's cone matches, and flow/cross_eye_reasons.tsv gives the
request address decode such a reason. A planted netlist with an eye's
flop in such a cone (tests/cases/cross_eye_cone.json) must fail, and does.

### Release run

`make release` was then run on a clean clone of commit b101e59 with an
empty build folder:

```
git clone <repository> rel26 && cd rel26 && make release
```

It started at 15:03:12 UTC and stopped at 15:48:05 with exit status 2:
CI, the unit benches and the whole layout part (four seeds, crossings,
bitstream, placement picture) had passed, and `make model` failed with
"rumur not found (Debian package rumur)", because the machine had been
replaced and rumur was not installed. Make then let the layout part end and
did not start the later checks. rumur was installed (apt-get install
rumur), and the remaining parts of release-checks were run by hand on the
same checkout and build folder, side by side from 15:57:36: `make model`,
then `model/analysis.sh --jobs 4` and `make fourstate`, beside
`CASE_TIMEOUT=3600 make -C tb/top long_cases`, `make coverage` and `make
gate-smoke`. The residency measurement ran beside them from 16:06. CI on a
clean clone of commit 50bc405 (CI_CORES=8) ran beside the layout part from
15:19 to 15:43, so the router times are loaded ones. `make release` now
looks for every tool first (`make release-tools`, commit 8a25368).

| Part | Result | Ended | Time |
|---|---|---|---|
| CI (`make ci`) | 6 of 6 stages: 187 model tests, 49 cases, synthesis, packing and the cross-eye check (344 shared nets, each with its reason), 7 of 7 planted faults caught | 15:14:47 | 11 min 35 s (synthesis and packing 483 s, cases 694 s, mutation 586 s) |
| unit benches | pass: receiver (16 planted faults caught, sets 4 to 8 at all seven phases, sweep 1.4445 ms, slowest line phase search 1.4755 ms), strip (6 planted faults fail as expected), panel and register bus (40 runs), warp (315 cycles with the other eye asking, 351 in its own frame-start cycle), top-smoke (133 passed in Icarus and in Verilator) | 15:34:12 | about 19 min |
| place and route, seeds 1 to 4 | all four route and meet every clock, setup and hold, every crossing within its bound | 15:47:57 | |
| bitstream | ecppack from seed 1, 2,398,279 bytes | 15:48:02 | |
| placement picture | runs/placement.png from seed 1 | 15:48:04 | |
| Murphi models (by hand) | both pass (row_protocol 6,802,392 states in 99 s, strip_pipeline 285,182 states), nine variants fail as intended | 16:02:43 | 5 min |
| model analysis (by hand) | release 0.0201 px, upgrade 0.0587 px, lens range met, bar 0.0625 | 16:10:33 | 7 min 50 s |
| four-state run (by hand) | no unknown output in 40 us after reset, planted unknown on led[1] rejected | 16:10:49 | 16 s |
| long cases (by hand) | count_wrap (47.579 ms simulated, 765 s), full_frame (55.629 ms, 943 s), full_frame_chroma (55.650 ms, 940 s) and full_frame_pattern (33.341 ms, 239 s) pass | 16:14:21 | 16 min 45 s |
| coverage (by hand) | the 49 cases of the CI list at b101e59 pass, line coverage 98.0% (rtl/rx/rx_align.sv 100%), bar 90% | 16:34:15 | 36 min 39 s |
| gate-level run (by hand) | netlist and RTL agree over 100,000 cycles; gate_smoke (SETUP_WORST 315 over SPI), gate_faults, gate_measure_chroma, gate_signature and the planted flipped_pixel 5 passed | 16:28:10 | 30 min 34 s |

| Seed | Placer wirelength | Router1 | pix_clk | rx_l_clk | rx_r_clk | osc_clk | spi_sck | Worst setup slack | Worst hold slack |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 456,750 | 1,521 s | 88.38 MHz | 99.13 MHz | 102.01 MHz | 165.76 MHz | 103.85 MHz | 2.713 ns | 0.499 ns |
| 2 | 422,905 | 1,202 s | 96.29 MHz | 106.21 MHz | 107.84 MHz | 178.76 MHz | 115.53 MHz | 3.643 ns | 0.596 ns |
| 3 | 426,933 | 973 s | 97.25 MHz | 97.47 MHz | 99.13 MHz | 167.79 MHz | 114.08 MHz | 3.745 ns | 0.596 ns |
| 4 | 417,178 | 992 s | 88.97 MHz | 99.69 MHz | 102.55 MHz | 186.46 MHz | 110.84 MHz | 2.788 ns | 0.418 ns |

The netlist (sha256 d247eea0dafa...) packs to 32,037 LUT4, 32,744
flip-flops, 203 EBRs, 120 multipliers and 4 PLLs (release 2.3 at commit
66fefbb: 31,797 and 32,488). The 256 flip-flops more are the two
aligners' 128 each. The 240 LUT4 more exceed what the receiver gained out
of context (47 against its release 2.1 size), the rest coming from the
synthesis of the whole design. Every crossing of the four seeds is within its
bound (spi_sck to pix_clk 9.61, 8.40, 8.49 and 8.20 ns against 14.0 ns).
`flow/residency_check.py --routed` passes on the reports of all four
seeds. The residency measurement (`MEASURE=1 NETLIST=build/flow/bridge_top.json
OUT=build/residency-r9 CASE=gate_measure_chroma JOBS=2 tb/gate/run.sh`,
16:06:00 to 16:30:03) passes with every figure as in release 2.3: row
setup request to record at most 348 cycles against 360, the worst-phase
first write into row n - 34 at 748.37 cycles against 716 (run record
Strip residency against the routed design). The floorplan check (`make floorplan-check` on seed
1) finds 11 of the 65,039 constrained cells outside their regions,
register bus decode LUTs among them (README, known issue 14).

Slacks and frequencies are flow/timing_summary.py's reading of each routed
seed's report and SDF, hold included, against every clock at its fastest.
All four seeds route within 1,521 s, so the routing margin bar is met
again. The committed seed's pix_clk figure fell from 95.16 to 88.38 MHz
and its wirelength rose from 408,085 to 456,750; the other seeds did not
move the same way (seed 2 96.29 MHz against 91.52), so this is read as a
new placement rather than a cost of the aligner, which sits on rx_l_clk
and rx_r_clk.
