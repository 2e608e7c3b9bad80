# Routing closure of the full design

The runs below look for the cause of the routing failure of the full design
in the router's own reports, and record the fixes that followed. They were
made with nextpnr-ecp5 0.11.1 and yosys 0.69 on netlists synthesized by the
flow's own synthesis command. Runs 1 to 9 use the netlist of commit 405ac82
with the strip bank changed as stated. Run 10 uses commit d2d7593 (the
receiver's eye search added) with the committed strip bank of this record,
and the release run at the end uses commit 1137729.
Each run placed with the analytical placer at seed 1 unless stated. Run 1
used the nominal clock constraints, the later runs the constraints with
oscillator tolerance (specification, Clock domains and reset).

## Cause

router2 was run on the placement of commit 405ac82 with its congestion
heatmaps (`--router2-heatmap`), which give the overused wires of every
iteration by net, by wire type and by grid location. The overuse fell from
44,917 wires to 7,306 and then stopped falling:

```
Info:     iter=1 wires=572641 overused=44917 overuse=56522 archfail=NA
Info:     iter=8 wires=616393 overused=8318 overuse=8476 archfail=NA
Info:     iter=12 wires=624832 overused=7306 overuse=7403 archfail=NA
```

The congestion had three sources.

1. The strip banks. yosys built every bank of 3072 x 32 bits from six
   DP16KD as 1024 x 18 (two wide, three deep, REGMODE NOREG) with a
   three-way multiplexer on each of the 32 read bits in the fabric. Of the
   2,495 EBR output pins in use, 2,304 drove multiplexer LUTs and 191 flops.
   Every write address bit reached all 72 EBRs of an eye. In the first
   iteration the strip held a third of all overuse (51,271 of 150,262 net
   overuse counts), led by the crossbar selects (`crossbar_word_parity`,
   `crossbar_row_parity`, fanout 384 to 495) and the write address bits.
2. The register bus and the row setup, which sit between the two eyes.
   Their decode and select nets have the largest fanouts of the fabric
   (`regs.offset` 760, `setup.grant_right` 587, the pose buffer enables
   `copy`, `pending` and `commit` at 274 to 450) and the row setup's
   operand multiplexers (`operand_a`, `operand_b`) feed its four
   multipliers from about forty sources each. At iteration 12 they held half
   of what was left (row setup 4,445, register bus 3,072 of 15,002), with
   the overuse concentrated in columns 40 to 72 and rows 6 to 54, and on the
   short and medium wires (V02 1,664, H06 1,382, H02 1,304 wires bound by two
   nets or more).
3. The placement. The analytical placer packed both eyes, the register bus
   and the row setup into the upper two thirds and the left three quarters
   of the device, around the EBR and DSP rows, while the LUTs are 27% used.
   `--placer-heap-beta 0.6` gave the same placement figures as the default
   over the nine iterations compared, so this nextpnr does not use that
   setting here.

The reset `pix_rst` (6,264 LSR pins, on fabric routing because nextpnr
promotes only clocks to the global network) and the constant nets
(`$PACKER_GND_NET` 630 pins and `$PACKER_VCC_NET` 396 pins, each driven by
one LUT) were among the congested nets of the first iterations, but they
held fewer than 150 overuse counts at the stall.

router1 on the same netlist (the committed flow) had left 84k to 98k of
116k arcs after 40 minutes on four seeds (run record Full place and
route).

The earlier run with each eye held in its half routed more slowly because
the regions did not lower the density: the placer packed the logic into the
same upper area and squeezed the register bus and row setup against the
region edges. With the same regions (run 3) router2 began from more
overused wires than the free placement (46,810 against 44,917). The row
setup of run 6 sat in 746 tiles at 7.8 cells per tile against 1,049 tiles
at 5.5 without regions, piled against the left edge of its region.

## Fixes

- Strip bank (rtl/strip/strip_bank.sv): eight EBRs of 4096 x 4 bits per
  bank, so no read multiplexer is left behind the EBRs and every EBR output
  drives one flop. The EBR total rises from 155 to 203 of 208 and the
  LUT4 count falls by 1,476.
- Strip bank write port: a register in each bank, loaded by the bank's own
  write enable, so that synthesis keeps one copy per bank position and a
  write address bit drives 24 EBRs instead of 72 to 96. Writes reach the
  EBR one receiver cycle later. The count register changes one receiver
  cycle after the row's last EBR write, and the row is first read at least
  25 receiver cycles after that write (run record Strip residency against
  the routed design).
- Floorplan (flow/floorplan.py, run by the flow before placement): each eye
  in its own half with its register file, the register bus core and the
  row setup in the middle of the top edge (specification, Floorplan).
- Clock constraints with oscillator tolerance, and hold slack reported for
  every clock (flow/timing_summary.py).

The register bus and the row setup are still the densest part of the
routing, and their fanout is in RTL outside the strip. pix_rst on a DCCA
was first tried in runs 7 to 9 and 12 as a change outside the committed
top level, because the RTL simulation, the lint and the gate-level cell
models had no DCCA model then. Since commit 1137729 the top level places
pix_rst on a DCCA (bridge_top.sv, instance pix_reset_buffer), and
sim/cells/DCCA.sv models it for simulation and lint.

## Runs

| Run | Netlist | Placement | Router | Result |
|---|---|---|---|---|
| 1 | 405ac82 | free | router2 | 7,306 wires overused at iteration 12, stopped |
| 2 | 405ac82, 8 x 4 banks | free | router2 | 6,164 at iteration 11, rising to 6,352 at 13, stopped |
| 3 | 405ac82 | eyes in halves | router2 | 46,810, 28,037, 19,282 at iterations 1 to 3, stopped |
| 4 | 405ac82, 8 x 4 banks | free | router1 | 97,538 of 110,438 arcs left after 1,042 s, stopped |
| 5 | 405ac82, 8 x 4 banks | free, `--placer-heap-beta 0.6` | none | same placement figures as run 2 for nine iterations, stopped |
| 6 | 405ac82, 8 x 4 banks | floorplan | router2 | 3,731 at iteration 11, rising to 6,358 at 24, stopped |
| 7 | 405ac82, 8 x 4 banks, bank write register, reset on a DCCA | free | router2 | 2,297 at iteration 13, rising to 3,794 at 26, stopped |
| 8 | as run 7 | floorplan | router1 | routed in 962 s, pix_clk 84.14 MHz, worst hold slack 0.600 ns |
| 9 | as run 7 | floorplan, shared block in columns 24 to 102 and rows 1 to 60 | router1 | routed in 1,209 s, pix_clk 81.95 MHz, worst hold slack 0.418 ns |
| 10 | d2d7593, committed strip bank | committed flow, seeds 1 to 4 | router1 | not finished, see below |
| 11 | fd69e17 (per-plane sampling, plane and eye search registers), committed strip bank | committed flow, seeds 1 and 2 | router1 | not finished, see below |
| 12 | as run 10, pix_rst on a DCCA | committed flow, seed 1 | router1 | not finished, see below |

Runs 1 to 9 routed a placement written by an earlier nextpnr run and read
back. nextpnr then keeps no clock constraint on the promoted clock nets and
reports against its default of 12 MHz, so their timing figures are the
achieved frequencies, compared with the constraints by hand. Run 10 is the
committed flow in one nextpnr run per seed.

The floorplan of runs 6 and 8 is the committed one. Two more floorplans
failed: the register bus and row setup kept out of the eyes' regions by an
L-shaped region, and the same two units limited to slices A and B of their
block, both stopped the placer with "Unable to find legal placement for
cell" (a carry chain in the second case).

Run 7 also carried pix_rst on a DCCA. Its share of router2's overuse was
under 2%, but runs 10 and 12 below show that router1 needs it.

The committed flow (`make pnr-seeds`, one nextpnr run per seed, placement
and routing together) was then run on the netlist of commit d2d7593 with
the committed strip bank (run 10). 203 of 208 EBRs, 120 multipliers and
25,438 LUT4 sites are used after packing. The runs had not finished when
this record was written:

| Seed | pix_clk after placement | rx_l_clk | rx_r_clk | Arcs left of about 120,400 | Time |
|---|---|---|---|---|---|
| 1 (committed) | 76.70 MHz | 112.94 MHz | 107.50 MHz | 54,871 | 2,396 s, running |
| 2 | 78.51 MHz | 106.53 MHz | 97.57 MHz | 26,387 | 2,495 s, running |
| 3 | 64.66 MHz (fails) | 105.08 MHz | 91.38 MHz | 112,338 | 2,464 s, stopped (no progress for 30 minutes) |
| 4 | 79.67 MHz | 96.11 MHz | 103.12 MHz | 6,480 | 2,516 s, running |

Run 12 repeats seed 1 of run 10 with pix_rst on a DCCA, as in runs 7 to 9.
It had 40,655 arcs left after 995 s, where seed 1 of run 10 had about
102,000 arcs left at the same time. Run 11, on commit fd69e17 (the
per-plane strip reader and lanes and the new registers, 17,075 LUT4 and
29,257 flops), had 127,066 and 113,683 arcs left on seeds 1 and 2 after
1,106 s and 978 s, when they were stopped. Seeds 3 and 4 of run 11 were
stopped at once to stay within the cores of the run.

Runs 8 and 9, which routed in 16 and 20 minutes, carried pix_rst on a DCCA.
The committed runs without it route much more slowly, so the reset's 6,264
fabric sinks cost router1 far more than router2's overuse counts show.

The placement of run 8 was drawn by `flow/placement_png.py --scale 2`; the
picture in runs/ is now that of the release run below.

## The committed flow on the release netlist

`make pnr-seeds` was run on commit 1137729 (the RTL of the release: per-plane
sampling, the eye search with its one-edge placement, the eight-EBR strip
banks, pix_rst on a DCCA), seeds 1 to 4 side by side, one nextpnr each, on
a machine shared with other runs. Placement took 290 to 300 s per seed.
Every seed routed and met every clock, setup and hold. Seed 3 took more than
twice as long in the router, with about 8,000 arcs left for 20 minutes
before it finished:

| Seed | Routed in | pix_clk | rx_l_clk | rx_r_clk | osc_clk | spi_sck | Worst setup slack | Worst hold slack |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 2,634 s | 96.80 MHz | 118.99 MHz | 112.57 MHz | 199.16 MHz | 148.92 MHz | 3.697 ns (pix_clk) | 0.596 ns |
| 2 | 2,632 s | 97.18 MHz | 115.25 MHz | 102.41 MHz | 164.96 MHz | 151.91 MHz | 3.738 ns (pix_clk) | 0.600 ns |
| 3 | 5,724 s | 98.63 MHz | 106.12 MHz | 110.11 MHz | 170.77 MHz | 137.68 MHz | 3.889 ns (pix_clk) | 0.499 ns |
| 4 | 2,919 s | 96.52 MHz | 105.81 MHz | 104.07 MHz | 147.86 MHz | 159.06 MHz | 3.667 ns (pix_clk) | 0.600 ns |

The constraints are 71.2860 MHz for pix_clk, 69.7204 MHz for both receive
clocks, 25.0019 MHz for osc_clk and 25.0000 MHz for spi_sck, as nextpnr
rounds the constraint file's figures. Utilization is the same on every
seed:

```
utilization: LUT4 27839/83640, TRELLIS_FF 30197/83640, DP16KD 203/208, MULT18X18D 120/156, EHXPLLL 4/4
```

The critical pix_clk path of seed 1 starts at the reset flop, reaches the
global line through the DCCA (4.09 ns) and runs through the fault and state
logic of eye_control into the register bus's video status (1.65 ns logic,
8.68 ns routing). Every crossing is within its bound on every routed seed
(flow/check_crossings.py, seed 1), and `make pnr-seeds` closes with:

```
run                                      result   worst setup slack  worst hold slack
build/flow/seed1/                        PASS        3.697 ns        0.596 ns
build/flow/seed2/                        PASS        3.738 ns        0.600 ns
build/flow/seed3/                        PASS        3.889 ns        0.499 ns
build/flow/seed4/                        PASS        3.667 ns        0.600 ns
```

Crossings of seed 1:

```
  pix_clk    -> rx_l_clk      2.52 ns  bound  14.3 ns  within
  pix_clk    -> rx_r_clk      1.86 ns  bound  14.3 ns  within
  pix_clk    -> spi_sck       5.70 ns  bound  40.0 ns  within
  rx_l_clk   -> pix_clk       1.72 ns  bound  14.0 ns  within
  rx_r_clk   -> pix_clk       2.33 ns  bound  14.0 ns  within
  spi_sck    -> pix_clk       9.75 ns  bound  28.0 ns  within
check_crossings: every crossing within its bound
```

`make bit` packed the bitstream from seed 1 (2,398,279 bytes, not
committed). runs/placement.png is the placement of seed 1 (left eye blue,
right eye green, register bus orange, row setup yellow).

A change that replicates the register bus's decode and registers its read
multiplexer, and splits the row setup's operand multiplexers, was prepared
in case this run did not route. It was placed and partly routed on seeds 1
and 3 beside the run above (14,260 and 14,666 arcs left after 985 and
991 s, against about 24,000 for seed 1 of the release after 1,778 s), and
stopped once the release netlist had routed. It is not in the release.

## The upgrade netlist

The chromatic upgrade (commit 9ee2855) adds the row setup's program and
lens parameters and the register bus's four registers per eye, and it
brings back the lanes' offset accumulators, which synthesis had removed
from the first release's netlist while their spare inputs were zero.
`make pnr-seeds` was run on a clean clone of that commit with the same
pins, constraint file, strip and floorplan, seeds 1 to 4 side by side on a
machine shared with other runs. Synthesis gave 19,179 LUT4 and 5,117 carry
cells (18,421 before) and 31,918 flops (30,197 before).

Seeds 1, 2 and 4 routed and met every clock, setup and hold, and every
crossing was within its bound on each of them. Seed 3 had 30,317 arcs left
after 4,751 s in the router, where the others had finished, and it was
stopped to free its core for the release run. It would have reached the
flow's two-hour limit.

| Seed | Placed in | Routed in | pix_clk | rx_l_clk | rx_r_clk | osc_clk | spi_sck | Worst setup slack | Worst hold slack |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 737 s | 4,854 s | 88.79 MHz | 101.57 MHz | 107.40 MHz | 159.82 MHz | 159.08 MHz | 2.765 ns (pix_clk) | 0.418 ns |
| 2 | 873 s | 4,058 s | 94.56 MHz | 104.45 MHz | 99.60 MHz | 156.10 MHz | 141.08 MHz | 3.453 ns (pix_clk) | 0.463 ns |
| 3 | 551 s | stopped at 4,751 s | | | | | | | |
| 4 | 531 s | 4,776 s | 95.79 MHz | 115.17 MHz | 104.18 MHz | 166.53 MHz | 168.21 MHz | 3.588 ns (pix_clk) | 0.463 ns |

```
utilization: LUT4 29551/83640, TRELLIS_FF 31918/83640, DP16KD 203/208, MULT18X18D 120/156, EHXPLLL 4/4
```

Against the first release (commit 1137729, section above) the upgrade
netlist has 1,712 LUT4 and 1,721 flops more, about the lanes' offset
accumulators (1,750 LUT4 expected) and the row setup and register bus
growth, and the same EBRs and multipliers. The router took 68 to 81
minutes per seed where the first release took 44 to 95, and the placer
took about twice as long on a loaded machine. The critical pix_clk path of
seed 1 again starts at the reset flop and its DCCA (3.81 ns) and ends at a
write enable of the left eye's color registers in the register bus, with
1.12 ns of logic and 10.15 ns of routing, so the upgrade's logic is not on
it.

| Figure | First release, seeds 1 to 4 | Upgrade, seeds 1, 2, 4 |
|---|---|---|
| LUT4 | 27,839 | 29,551 |
| flops | 30,197 | 31,918 |
| DP16KD, MULT18X18D, PLL | 203, 120, 4 | 203, 120, 4 |
| pix_clk | 96.52 to 98.63 MHz | 88.79 to 95.79 MHz |
| worst setup slack | 3.667 ns | 2.765 ns |
| worst hold slack | 0.499 ns | 0.418 ns |
| router time | 2,632 to 5,724 s | 4,058 to 4,854 s |

The release run of the upgrade, on a clean checkout of the release commit,
is recorded in run record Release 2.0.

## Right transmitter divider

A small design with the top level's clocking and a flop stand-in for the
core was packed with a second CLKDIVF on the bridged transmit edge clock:

```
Info: Promoted 'tx_edge_clk' to bank 6 ECLK1.
Info: Promoted 'tx_edge_clk' to bank 3 ECLK1.
ERROR: failed to route bank 3 ECLK1 to X126/Y46/CLKDIV1.CLKI
```

The routing graph reaches CLKDIV1 on both edges from BRGECLKSYNC1, so the
device allows the structure. The packer gives each CLKDIVF on an edge clock
net the first divider site that the net reaches without checking that the
site is free, so both dividers get X126/Y46/CLKDIV1. With one divider the
packer puts pix_clk's CLKDIVF there, on the right edge, fed from bank 3
ECLK1. The SDF of the routed run gives 0 ps from the pix_clk DCCA to the
ODDR71B clock pins of both sides, 0 ps from the edge clock buffers, and
fixed figures before them (CLKDIVF to DCCA 150 ps, ECLKSYNCB to edge clock
buffer 200 ps), so the tool has no routed insertion delay to report.

## Out-of-context run of tx_path

The static placer did not finish on tx_path: in its direct configuration
the unit is 51 flops that connect only to its ports, so the placer's
spreading has no net to pull on and its overlap stayed at 43.1% for more
than 5,000 iterations. `make ooc` now places with the analytical placer. The
direct configuration has no path between two of its own flops, so the
record is of the crossing configuration (the right eye's):

```
make ooc UNIT=tx_path FREQ=96 PARAMS="CROSSING=1" \
    FILES="rtl/common/bridge_pkg.sv rtl/common/sync_bits.sv rtl/panel/tx_path.sv"
```

| Clock | Target | Achieved | Setup slack | Hold slack | LUT4 | FF | LUTRAM |
|---|---|---|---|---|---|---|---|
| pix_clk | 96 MHz | 641.03 MHz | 8.857 ns | 0.979 ns | 112 | 130 | 13 |
| tx_clk | 96 MHz | 262.05 MHz | 6.601 ns | 0.870 ns | | | |

## Hold slack

nextpnr prints hold only when it is violated. Its hold slack of an
endpoint is the shortest arrival time plus the cell's hold value from the
speed grade data. flow/timing_summary.py forms the same sum from the
arrival times of the detailed timing report (`--detailed-timing-report`)
and the hold values of the SDF that the flow now writes, and reports the
worst for every clock. Given an SDF whose flop hold values were set to
-3 ns, it reported -2.227 ns on pix_clk and failed.

## Not checked

- The phase of pix_clk against the bank 6 edge clock at the left ODDR71B
  cells, because this nextpnr models no delay on the primary and edge clock
  networks (specification, Clock domains and reset).
- Hold slack is nextpnr's own model, in which the clock networks have no
  skew.
- router2 was not made to converge: in runs 2, 6 and 7 its overuse fell to
  between 2,297 and 6,164 wires and then rose again.
