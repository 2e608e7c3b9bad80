# Strip residency against the routed design

The strip residency and the row protocol rest on a few cycle counts: the
last strip read of an output row after its snapshot of n, the earliest
write into the slot of row n - 34, the delay from the last write of a row
to the count that shows it, and the lock band of n. They were measured on
the netlist that the committed flow places and routes (build/flow/bridge_top.json,
synthesized from the RTL of commit 1137729, which is also the RTL of commit
c68a980), and the crossing and port delays were taken from the routed run of
the committed seed on the same netlist.

## Method

`tb/gate/run.sh` has a measurement mode. With `MEASURE=1` it binds the
probe module of `tb/gate/measure.sv` into the netlist (`measure_gate.sv`),
runs one case alone and judges the log with `flow/residency_check.py`.
`NETLIST` names a synthesized JSON netlist to convert instead of a fresh
synthesis, and `OUT` the build folder:

```
MEASURE=1 NETLIST=build/flow/bridge_top.json OUT=build/residency/gate JOBS=2 tb/gate/run.sh
```

The probes read the netlist's own flops, which keep their hierarchical
names: `control.row_load`, `row_index`, `row_n`, `frame_c0`, `state`,
`rows_done` and the synchronizer output `control.count_gray` of each eye,
`receiver.row_count_gray`, `strip.valid[6]` (the cycle in which the bank
read addresses are valid) and each bank's `write_pending` and
`write_address` (the registered write port). Every signal is sampled on
the falling clock edge. A write lands on the rx edge that ends a
`write_pending` cycle and a read on the pix_clk edge that ends a
`valid[6]` cycle. The same module is bound into the RTL build with
`measure_rtl.sv`. The case is nominal_drift: both eyes locked over eight
short frames (24 active rows, LEAD 50, 88 host rows), host clocks drifting
by 420 +/- 120 and -310 +/- 90 ppm.

The case passes on the RTL. On the netlist every row of both eyes is exact
(216 per eye), but the case fails with 6 errors, because the testbench
cannot judge WATCHDOG_TRIPS, SCHEDULE_MISSES and LINK_DOWNS without the
mailbox and count probes, which tb/gate/gate_probes.sv does not bind. The
run then stops before the probe's final summary, so the netlist figures
below come from a second run of the same binary on a copy of the case
without its `counters` step, which passes. The probe now also prints its
summary at every frame start.

## Results

Figures are per eye (left, right) where they differ. Cycle counts are in
pix_clk cycles unless marked rx.

| Figure | Specification | RTL | Netlist |
|---|---|---|---|
| snapshot to last strip read | about 660 | 659, every row | 659, every row |
| snapshot to first read | | 20 | 20 |
| last EBR write to count register | | 1.00 rx | 1.00 rx |
| last EBR write to synchronizer output | | 2.02 to 3.02 | 2.02 to 3.02 |
| count register to snapshot register (rows_done) | | 3.00 to 4.00 | 3.00 to 4.00 |
| count register to first write of the second row after it | | 736.9 rx | 736.9 rx |
| snapshot to first write into row n - 34, seen | at least 716 | 800.2, 1064.9 | 804.2, 1064.9 |
| n - v - LEAD at row starts | -1 to +1 | 0 at every row (215 per eye) | 0 at every row (196, 192) |

The seen overwrite depends on the phase between the host and panel lines,
which the drift of this case moves by about a third of a line, so the
worst phase was not reached. It is built from the measured parts instead.
A snapshot can miss a count change that reached the count register up to
4.00 cycles before it (one more for a metastable synchronizer bit), and the
second row after that change writes row n - 34's slot 736.9 rx cycles after
it. With the host 300 ppm fast and the board 50 ppm slow:

```
736.9 x 71.2818 x (1 - 50e-6) / (69.696 x (1 + 300e-6)) - (4.00 + 1) = 748.4 cycles
```

| Worst-phase figure | Specification | Measured | Margin |
|---|---|---|---|
| snapshot to first write into row n - 34 | at least 716 | 748.4 | 32.4 |
| last read after its snapshot | before that write | 659 | 89.4 to the write, 57 to 716 |
| last EBR write to the first read of the row | at least 7 rx (Clock crossings) | 25.5 rx | 18.5 rx |

The last figure is 1 rx cycle to the count register, the shortest chain
of 3.00 cycles to the snapshot register, one cycle to the next row start
and 20 cycles to the row's first read. The checker judges every figure
on the netlist log (left eye shown, the right eye passes the same checks):

```
pass  left   snapshot to last read, pix_clk                      659 to 659                about 660, below the earliest overwrite
pass  left   snapshot to first write into row n - 34, pix_clk    804.24                    >= 716
pass  left   last read to that write, pix_clk                    145.24                    > 0
pass  left   worst-phase first write into row n - 34, pix_clk    748.40                    >= 716 and > 659
pass  left   worst-phase last EBR write to first read, rx        25.54                     >= 7
pass  left   last EBR write to first read of the row, rx         460.87                    >= 7
pass  left   last EBR write to synchronized count, pix_clk       2.03                      > 0
pass  left   n - v - LEAD at row starts                          0:196                     -1 to 1
PASS: every residency figure within the specification's
```

## Routed delays

`make pnr-seeds` was running on the same netlist. Seeds 1 (committed), 2
and 4 finished routing after 56 to 66 minutes and pass flow/timing_summary.py
and flow/check_crossings.py (pix_clk 96.80, 97.18 and 96.52 MHz, worst hold
slack 0.596 ns or more). Seed 3 had 21,468 arcs left after 3,216 s when this
record was written. flow/timing_summary.py on seed 1:

```
  $glbnet$osc_clk$TRELLIS_IO_IN             25.0019 MHz 199.16 MHz    34.976 ns    0.871 ns
  $glbnet$pix_clk                           71.2860 MHz  96.80 MHz     3.697 ns    0.596 ns
  $glbnet$rx_l_clk                          69.7204 MHz 118.99 MHz     5.939 ns    0.600 ns
  $glbnet$rx_r_clk                          69.7204 MHz 112.57 MHz     5.460 ns    0.596 ns
  $glbnet$spi_sck$TRELLIS_IO_IN             25.0000 MHz 148.92 MHz    33.285 ns    0.870 ns
  result: PASS
```

flow/check_crossings.py passes on seed 1 (worst per clock pair: rx_l to pix
1.72 ns, rx_r to pix 2.33 ns, pix to rx_l 2.52 ns, spi_sck to pix 9.75 ns).
`flow/residency_check.py --routed` takes the worst arrival at the first flop
of every crossing from the detailed timing report, clock-to-out and routing,
with no setup on the M input:

| Crossing | Bound | Left | Right |
|---|---|---|---|
| row_count_gray to count_sync.meta | 14.0 ns | 1.13 ns | 1.32 ns |
| mailbox quaternion to render_pose | 28.0 ns | 1.72 ns | 1.69 ns |
| mailbox C0 to frame_c0 | 28.0 ns | 1.18 ns | 2.33 ns |
| mailbox toggle to mailbox_receive | 14.0 ns | 1.10 ns | 1.13 ns |
| error toggles, link_up | 14.0 ns | 1.13 to 1.59 ns | 1.13 to 1.37 ns |
| eye search status copy | 28.0 ns | 1.15 to 1.60 ns | 1.42 to 1.95 ns |
| rx_enable, HOST_ROWS, DESKEW, override, sweep toggle | 14.3 ns | 1.01 to 2.52 ns | 1.12 to 1.86 ns |

A routed delay of the Gray count over a pix_clk period would add a cycle to
the chain above, so the 1.13 and 1.32 ns leave the worst-phase figures as
they are. The port delays of the same report are in the Display bridge
interface, section Interface timing budgets.

Both checks were shown to fail on bad input: the log check on a copy of
the RTL log with one row at n - v - LEAD = 2 and the second-row figure
lowered to 700 rx cycles, and the routed check on a copy of the seed 1
report with the left Gray count at 14.5 ns (`OVER`, exit 1).

## Figures that disagree with the documents

- The closure record (Routing closure of the full design, Fixes) says that
  the bank write register leaves at least 7 receiver cycles between the
  last write of a row and the count that shows it complete. The netlist
  changes the count register 1 rx cycle after the last write lands, and the
  synchronizer shows it 2 to 3 cycles later. The protocol is safe because a
  row is first read at least 25.5 rx cycles after its last write, which is
  the reading that the specification's Clock crossings table supports.
- The row protocol derivation (Strip row protocol models, Strip pipeline
  model) takes a crossing delay of d = 3 cycles. The snapshot copies
  rows_done, which is two synchronizer flops, the Gray decode and the
  subtraction behind the count, so a snapshot can miss a count change made
  up to 4 cycles earlier (5 with metastability), which is d = 5 or 6. The
  receiver's offsets also differ by one: the second row's first write lands
  736.9 rx cycles after the count change, not 736. The bound becomes 748.4
  against the 749.7 derived there, so its conclusion stands.

## Not checked

- The lock band was seen at its centre only (n - v - LEAD = 0 at every row
  start), so its edges at -1 and +1 were not reached in this case.
- make gate-smoke fails on the current testbench for the same reason as the
  first netlist run (6 errors on the three state counters), independent of
  the measurement mode. Binding the mailbox and count probes in
  tb/gate/gate_probes.sv needs a netlist build of 32 minutes and was not
  done in this run.
- The metastable extra cycle is added by arithmetic. Verilator has no
  metastability, and the netlist run is zero-delay.
- Seed 3 had not finished routing, and no bitstream was packed from seed 1
  in this run. The figures here come from seed 1 alone.

## Chromatic upgrade

The upgrade keeps the strip, the receiver and the panel timing of the
release and lengthens the row setup program from 69 to 152 steps. Its
figures were measured on the netlist that the flow places and routes for the
upgrade (build/flow/bridge_top.json of a checkout of commit 9ee2855) and on
the RTL of the same commit. The release commit 4d19ea8 differs from it only
in the phase that the receiver's eye search reports, which none of these
figures depends on.
Besides the release's figures, the probes now time the row setup of each
eye against its deadline.

### Method

The measurement case gate_measure_chroma runs the upgrade at its largest
scales on both eyes (RED_SCALE 8191 and BLUE_SCALE -8192 on one eye, the
reverse on the other, swapped after two frames) with lens centers off the
principal point that move every frame, and with the poses of the coverage
limits (ranks 0 to 3, as in coverage_limit). Both hosts run with the same
drift (120 +/- 30 ppm) and start on the same line, so both panels lock to
the same line. Both eyes then ask for every row in the same pix_clk cycle,
which is the row setup's longest schedule. Every row of both eyes must
match the model, STATUS must read 0x30A and neither eye may count a
schedule miss.

The row setup probe (`row_setup_probe` in `tb/gate/measure.sv`) pairs each
request pulse of an eye with the eye's next record_valid and its next
row_load, and checks that the row loaded is the row requested. In the
netlist it reads `control.setup_req` and `control.setup_row` of each eye,
`setup.record_valid_left` and `setup.record_valid_right` and the
`control.row_load` and `row_index` already used for the residency. The
next-row buffer takes a record on the edge that ends its record_valid
cycle, and the lanes take the buffer on the edge that ends the row_load
cycle, so a record must arrive at least one cycle before the row_load that
uses it. The row field of the next-row buffer cannot be probed in the
netlist, because synthesis removes the flops that no lane reads.

```
MEASURE=1 NETLIST=build/flow/bridge_top.json OUT=build/residency-up CASE=gate_measure_chroma JOBS=2 tb/gate/run.sh
```

The RTL build binds `measure_rtl.sv` through the testbench's own Makefile,
with the design sources of its RTL_SOURCES followed by
`tb/gate/measure.sv tb/gate/measure_rtl.sv`, and runs the same case with
`tb/top/run_cases.sh` and `flow/residency_check.py`. The netlist testbench
took 2,385 s to build and the case 444 s (4.90 ms simulated), against 126 s
and 91 s on the RTL.

### Results

The case passes on the RTL and on the netlist with every row exact (five
video frames per eye), and both logs give exactly the same figures. Cycle
counts are in pix_clk cycles unless marked rx.

| Figure | Specification | RTL | Netlist |
|---|---|---|---|
| row setup request to record, left (served second) | at most 360 | 314 at every row, 347 after reset | 314, 347 after reset |
| row setup request to record, right (served first) | at most 360 | 160 at every row, 193 after reset | 160, 193 after reset |
| requests with the other eye asking in the same cycle | | 143 of 143 per eye | 143 of 143 per eye |
| record to the row_load that takes it | at least 1 | 372 (left), 526 (right) | 372, 526 |
| request to row_load | | 719 | 719 |
| snapshot to last strip read | about 660 | 659, every row | 659, every row |
| snapshot to first read | | 20 | 20 |
| last EBR write to count register | | 1.00 rx | 1.00 rx |
| last EBR write to synchronizer output | | 2.02 to 3.02 | 2.02 to 3.02 |
| count register to snapshot register (rows_done) | | 3.00 to 4.00 | 3.00 to 4.00 |
| count register to first write of the second row after it | | 736.87 rx | 736.87 rx |
| snapshot to first write into row n - 34, seen | at least 716 | 1015.7 to 1042.3 | 1015.7 to 1042.3 |
| n - v - LEAD at row starts | -1 to +1 | 0 at every row (119 per eye) | 0 at every row (119 per eye) |

When both eyes ask in the same cycle, the arbiter grants the right eye
first, because the left eye had the last grant of the line before. The left
record therefore comes 154 cycles after the right one, 314 cycles after the
request, which is close to the 320 cycles that the specification estimates
(Display bridge specification, section Upgrade arithmetic). The first request
after a pix_clk reset takes 33 cycles more on both eyes, because it waits
for the focal reciprocals that the reset starts, which leaves 13 cycles to
the 360-cycle bound. The reciprocals of a frame start finish long before the row 0
request, which comes a line later. The worst-phase residency figures are
the release's, since the receiver and the strip are unchanged:

```
pass  left   worst-phase first write into row n - 34, pix_clk    748.37                    >= 716 and > 659
pass  left   worst-phase last EBR write to first read, rx        25.54                     >= 7
pass  left   row setup requests, records, errors                 143, 143, 0               every request answered once
pass  left   row setup request to record, pix_clk                314 to 347 (row 1)        <= 360
pass  left   same as above, both eyes asking at once             347 (143 requests)        <= 360
pass  left   record to the row_load that takes it, pix_clk       372 to 405                >= 1
info  left   request to row_load, pix_clk                        719 to 719
pass  right  row setup request to record, pix_clk                160 to 193 (row 1)        <= 360
pass  right  record to the row_load that takes it, pix_clk       526 to 559                >= 1
PASS: every residency and row setup figure within the specification's
```

| Worst-case figure | Bound | Release netlist | Upgrade netlist | Margin |
|---|---|---|---|---|
| request to record, both eyes at once | 360 | not measured | 347 (314 when locked) | 13 (46) |
| record before its row_load | 1 | not measured | 372 | 371 |
| snapshot to first write into row n - 34, worst phase | 716 | 748.4 | 748.4 | 32.4 |
| last EBR write to the first read of the row, worst phase | 7 rx | 25.5 rx | 25.5 rx | 18.5 rx |

The release case nominal_drift was also run on the upgrade RTL with the new
probe (scales at zero). It passes with the release's residency figures
(800.2 cycles seen and 748.4 in the worst phase to the first overwrite) and
the same worst row setup figures. 203 of its 239 requests per eye meet the
other eye's request in the same cycle, because both timing generators share
pix_clk and H_TOTAL and so start every line together.

The check was shown to fail on a copy of the RTL log with the left eye's
worst answer raised to 361 cycles and the right eye's record placed in its
row_load cycle (three `FAIL` lines, exit 1). The release's logs now fail
too, because they have no row setup figures.

### Routed delays

Seed 1 of the upgrade netlist had routed when this record was written, and
flow/timing_summary.py and flow/check_crossings.py pass on it. pix_clk
reaches 88.79 MHz, against 96.80 MHz on seed 1 of the release netlist:

```
  $glbnet$pix_clk                           71.2860 MHz  88.79 MHz     2.765 ns    0.463 ns
  $glbnet$rx_l_clk                          69.7204 MHz 101.57 MHz     4.498 ns    0.418 ns
  $glbnet$rx_r_clk                          69.7204 MHz 107.40 MHz     5.032 ns    0.600 ns
  result: PASS
```

`flow/residency_check.py --routed` on the detailed report of seed 1:

| Crossing | Bound | Left | Right |
|---|---|---|---|
| row_count_gray to count_sync.meta | 14.0 ns | 1.41 ns | 1.14 ns |
| mailbox quaternion to render_pose | 28.0 ns | 1.54 ns | 1.19 ns |
| mailbox C0 to frame_c0 | 28.0 ns | 1.38 ns | 1.34 ns |
| mailbox toggle to mailbox_receive | 14.0 ns | 1.40 ns | 0.91 ns |
| error toggles, link_up | 14.0 ns | 0.97 to 1.74 ns | 0.76 to 1.19 ns |
| eye search status copy | 28.0 ns | 0.91 to 1.77 ns | 0.96 to 1.33 ns |
| rx_enable, HOST_ROWS, DESKEW, override, sweep toggle | 14.3 ns | 0.94 to 1.87 ns | 0.92 to 1.62 ns |

The Gray count arrives well within a pix_clk period, so the worst-phase
figures above stand. The row setup request, the record and row_load are
all on pix_clk, so their timing is covered by the clock's own setup slack.

### Not checked

- The requests always met in the same cycle, and the right eye was always
  served first. Other phases between the eyes were not reached at gate
  level. The warp bench covers them on the RTL (Display bridge
  specification, section Scale range).
- The lock band was again seen at its centre only, and the worst phase of
  the overwrite is again built by arithmetic from the measured parts.
- The case runs short frames. Their lines have the full 720 clocks, so the
  row setup deadline is that of full-size frames, but no full-size frame
  was run at gate level.
- The spare values were not probed. The pixel comparison against the model
  covers them.
- Seeds 2 and 4 had also routed but were not checked here, and seed 3 was
  still routing. No bitstream was packed.

## Release 2.1 netlist

The figures were measured again on the netlist of the RTL of commit
82f4117 (the operand transport, each eye's request copy and the line phase
check), with the same command on the case gate_measure_chroma:

```
MEASURE=1 NETLIST=netlist_82f4117.json OUT=build/residency-21 CASE=gate_measure_chroma JOBS=2 tb/gate/run.sh
```

The netlist is byte for byte the one that the release 2.1 run synthesized
and placed (SHA-256 beginning 1e4d10efc0c3). The netlist testbench took
950 s to build, and the case passes with every row of both eyes exact, its
poses now ranked with the static and chromatic offsets counted. The RTL
side was not run again.

```
pass  left   row setup request to record, pix_clk                315 to 348 (row 1)        <= 360
pass  left   same as above, both eyes asking at once             348 (143 requests)        <= 360
pass  left   record to the row_load that takes it, pix_clk       371 to 404                >= 1
pass  left   worst-phase first write into row n - 34, pix_clk    748.37                    >= 716 and > 659
pass  left   worst-phase last EBR write to first read, rx        25.54                     >= 7
pass  right  row setup request to record, pix_clk                161 to 194 (row 1)        <= 360
pass  right  record to the row_load that takes it, pix_clk       525 to 558                >= 1
PASS: every residency and row setup figure within the specification's
```

| Worst-case figure | Bound | Release 2.0 netlist | Release 2.1 netlist | Margin |
|---|---|---|---|---|
| request to record, both eyes at once | 360 | 347 (314 when locked) | 348 (315 when locked) | 12 (45) |
| record before its row_load | 1 | 372 | 371 | 370 |
| snapshot to first write into row n - 34, worst phase | 716 | 748.4 | 748.4 | 32.4 |
| last EBR write to the first read of the row, worst phase | 7 rx | 25.5 rx | 25.5 rx | 18.5 rx |
| snapshot to last strip read | about 660 | 659 | 659 | |

Every record comes one cycle later than on release 2.0, as the operand
transport's staging register makes it, and the strip figures are
unchanged. The committed seed of the release 2.1 run did not route, so
`flow/residency_check.py --routed` was run on the detailed reports of its
routed seeds 2 and 3. Every crossing endpoint is within its bound on both,
the worst being spi_sck to pix_clk at 10.03 and 10.39 ns against 28.0 ns
and the receivers' count and mailbox paths at 0.91 to 1.71 ns against
14.0 and 28.0 ns (seed 3):

```
  rx_l_clk  -> pix_clk   core.eye_left.control.count_sync.meta                        1.12 ns  bound 14.0  within  (M)
  rx_l_clk  -> pix_clk   core.eye_left.control.render_pose                            1.34 ns  bound 28.0  within  (M)
  rx_l_clk  -> pix_clk   core.eye_left.control.frame_c0                               1.16 ns  bound 28.0  within  (M)
  spi_sck   -> pix_clk   (worst endpoint of the pair)                                10.39 ns  bound 28.0  within  (CE)
PASS: every crossing endpoint within its bound
```


## Release 2.1 netlist of the third attempt

The figures were measured again on the netlist that the release 2.1
second run synthesized, placed and routed (commit 9ae2456, SHA-256
beginning 4754eb114d6e), after that run had ended, with the same case:

```
MEASURE=1 NETLIST=rel22/build/flow/bridge_top.json OUT=build/residency-a3 CASE=gate_measure_chroma JOBS=3 tb/gate/run.sh
```

The netlist testbench took 694 s to build, and the case passes with every
row of both eyes exact. The RTL side was not run again.

```
pass  left   row setup request to record, pix_clk                315 to 348 (row 1)        <= 360
pass  left   same as above, both eyes asking at once             348 (143 requests)        <= 360
pass  left   record to the row_load that takes it, pix_clk       371 to 404                >= 1
pass  right  worst-phase first write into row n - 34, pix_clk    748.37                    >= 716 and > 659
pass  right  worst-phase last EBR write to first read, rx        25.54                     >= 7
pass  right  row setup request to record, pix_clk                161 to 194 (row 1)        <= 360
PASS: every residency and row setup figure within the specification's
```

Every figure equals that of the second attempt's netlist (request to
record 348 of 360 with both eyes asking, record 371 cycles before its
row_load, first write into row n - 34 at 748.4 against 716, last EBR
write to first read 25.5 rx cycles against 7), as the third attempt
changes no cycle of the row setup, strip or panel timing. The warp bench
of the same run gives the row setup's answer bound on the RTL: 315 cycles
with the other eye asking in every phase and 351 for a request in its
own frame-start cycle, against 360.

`flow/residency_check.py --routed` passes on the detailed reports of the
routed seeds 1 (committed) and 3. The worst endpoints are spi_sck to
pix_clk at 11.01 and 10.85 ns against 28.0 ns, and the receivers' count,
C0 and pose paths at 1.13 to 2.15 ns against 14.0 and 28.0 ns:

```
  rx_l_clk  -> pix_clk   core.eye_left.control.count_sync.meta                        1.14 ns  bound 14.0  within  (M)
  rx_l_clk  -> pix_clk   core.eye_left.control.render_pose                            1.41 ns  bound 28.0  within  (M)
  rx_r_clk  -> pix_clk   core.eye_right.control.frame_c0                              1.13 ns  bound 28.0  within  (M)
  spi_sck   -> pix_clk   (worst endpoint of the pair)                                11.01 ns  bound 28.0  within  (CE)
PASS: every crossing endpoint within its bound
```

## Release 2.2 netlist

The figures were measured again on the netlist that the release 2.2 run
synthesized, placed and routed (commit 448ca09, SHA-256 beginning
55ed4d25b6d3), beside that run's seeds 2 and 3 after its simulations had
ended, with the same case:

```
MEASURE=1 NETLIST=rel23/build/flow/bridge_top.json OUT=build/residency-r22 CASE=gate_measure_chroma JOBS=2 tb/gate/run.sh
```

The run took 16 min 47 s, and the case passes with every row of both eyes
exact:

```
pass  left   row setup request to record, pix_clk                315 to 348 (row 1)        <= 360
pass  left   same as above, both eyes asking at once             348 (143 requests)        <= 360
pass  left   record to the row_load that takes it, pix_clk       371 to 404                >= 1
pass  right  worst-phase first write into row n - 34, pix_clk    748.37                    >= 716 and > 659
pass  right  worst-phase last EBR write to first read, rx        25.54                     >= 7
pass  right  row setup request to record, pix_clk                161 to 194 (row 1)        <= 360
PASS: every residency and row setup figure within the specification's
```

Every figure equals that of release 2.1, as release 2.2 changes no cycle
of the row setup, strip or panel timing. The release run's gate-level run
read SETUP_WORST over SPI in gate_smoke, 315 cycles against 360.
`flow/residency_check.py
--routed` passes on the detailed reports of the routed seeds 1 (committed)
and 4, with spi_sck to pix_clk at 9.68 and 9.69 ns against 28.0 ns and
the receivers' count, C0 and pose paths at 1.12 to 1.91 ns against 14.0
and 28.0 ns.

## Release 2.3 netlist

The figures were measured again on the netlist that the release 2.3 run
synthesized, placed and routed (commit 66fefbb, SHA-256 beginning
18f741201b9f), after its place and route had ended and beside the end of
its long cases and its coverage run, with the same case:

```
MEASURE=1 NETLIST=rel24/build/flow/bridge_top.json OUT=build/residency-r23 CASE=gate_measure_chroma JOBS=2 tb/gate/run.sh
```

The run took 22 min 13 s (19:20:34 to 19:42:47 UTC), netlist and RTL
agree over 100,000 cycles, and the case passes with every row of both eyes
exact:

```
pass  left   row setup request to record, pix_clk                315 to 348 (row 1)        <= 360
pass  left   same as above, both eyes asking at once             348 (143 requests)        <= 360
pass  left   record to the row_load that takes it, pix_clk       371 to 404                >= 1
pass  right  worst-phase first write into row n - 34, pix_clk    748.37                    >= 716 and > 659
pass  right  worst-phase last EBR write to first read, rx        25.54                     >= 7
pass  right  row setup request to record, pix_clk                161 to 194 (row 1)        <= 360
PASS: every residency and row setup figure within the specification's
```

Every figure equals that of releases 2.1 and 2.2, as the panel test unit
changes no cycle of the row setup, strip or panel timing. `flow/residency_check.py
--routed` passes on the detailed reports of all four routed seeds, with
spi_sck to pix_clk at 9.72 ns on seed 1 against the bound of 14.0 ns that
release 2.3 sets (Display bridge specification, Clock crossings).

## Repaired release 2.3 netlist

The receiver's four-word aligner gives a new netlist (commit b101e59,
SHA-256 beginning d247eea0dafa), measured with the same case beside the
release's remaining checks:

```
MEASURE=1 NETLIST=build/flow/bridge_top.json OUT=build/residency-r9 CASE=gate_measure_chroma JOBS=2 tb/gate/run.sh
```

The run took 24 min 3 s (16:06:00 to 16:30:03 UTC), netlist and RTL agree
over 100,000 cycles, and the case passes with every row of both eyes
exact:

```
pass  left   row setup request to record, pix_clk                315 to 348 (row 1)        <= 360
pass  left   record to the row_load that takes it, pix_clk       371 to 404                >= 1
pass  right  worst-phase first write into row n - 34, pix_clk    748.37                    >= 716 and > 659
pass  right  worst-phase last EBR write to first read, rx        25.54                     >= 7
pass  right  row setup request to record, pix_clk                161 to 194 (row 1)        <= 360
PASS: every residency and row setup figure within the specification's
```

Every figure equals that of release 2.3, as the aligner keeps its latency.
`flow/residency_check.py --routed` passes on the reports of all four routed
seeds, with spi_sck to pix_clk at 9.61 ns on seed 1 against 14.0 ns.
