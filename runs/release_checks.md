# Four-state run, gate-level smoke and coverage

These three release checks run outside CI. Each was run once on the commit
named in its section, and each was also shown to fail on a planted fault.

## Four-state run

`make fourstate` simulates bridge_top with the cell models in Icarus 13,
idle sync-word host links on both eyes, a reset, the PLL lock and every
domain reset release, then checks every output on every edge of nine clocks
for 40 us, with SPI reads and writes in between (ID reads 0x42524447, LEAD
reads 50, written words read back).

The first run found unknowns on host_vsync_l, host_vsync_r and, after those
were reset, on tx_l_data_p[0] and tx_r_data_p[0] 0.3 ns after pix_clk left
reset. The transmit word registers had no start value, and the gearing takes
its first word on the first edge of the synchronous reset. They now start at
zero (commit 11d0455), and the run passes:

```
5717.708 ns: every domain out of reset, checking outputs
PASS: no unknown output in 40.0 us after reset
pass  four-state run, 35 s
pass  planted x on led[1] rejected
```

The run covers idle links only, samples the ports at clock edges, and does
not check spi_miso in the time step in which spi_cs_n changes.

## Gate-level smoke

`make gate-smoke` synthesizes bridge_top (yosys read_slang, synth_ecp5
-nowidelut), writes the netlist and builds the top-level testbench against
it, with yosys's installed ECP5 cell models, the project's sim/cells models
and project models of DP16KD, MULT18X18D and the tristate buffer (the
installed library has only an empty DP16KD and no MULT18X18D). The models
were checked against their own netlist on a small design at every EBR width
for 100,000 cycles. On commit ba0d003:

| Item | Figure |
|---|---|
| netlist cells | 42,512 (16,099 LUT4, 22,599 FF, 155 DP16KD, 120 MULT18X18D) |
| nominal_drift on the netlist | passes, 216 exact rows per eye, 8.79 ms simulated in 467 to 536 s |
| flipped_pixel on the netlist | fails as planted |
| whole target from clean | 31 min, of which the testbench build is 19 min |

Verilator is two-state and zero-delay, so the netlist run shows neither
unknowns nor timing. The domain-reset cases cannot run on the netlist,
because synthesis turns the reset request nets into constants.

## Line coverage

`make coverage` builds the testbench with Verilator line coverage and runs
the CI cases. The first run, on commit ba0d003 with 13 cases, reached 97.6%
of the lines under rtl/ (1142 of 1170). On commit 9c7528d, with the 20 CI
cases, every case ended with its expected verdict in 466 s and coverage
reached 97.9% (1147 of 1172), against the bar of 90%:

| File | Lines | Covered |
|---|---|---|
| rtl/strip/strip_eye.sv | 167 | 91.0% |
| rtl/rx/rx_link.sv | 141 | 97.9% |
| rtl/panel/eye_control.sv | 121 | 98.3% |
| rtl/regs/control_regs.sv | 229 | 98.3% |
| rtl/warp/row_setup.sv | 181 | 99.4% |
| every other file | | 100% |

The uncovered lines include the left-edge column clamp, lane 1's column
window clamp and the broken-row path of the receiver. The target also fails
when a case deviates from its expected verdict, and its coverage check
rejects a planted figure below the bar.

## Release run

The three checks were run again on the release RTL (commit 1137729, run from
the working tree of commit c68a980 and later, whose RTL is the same), beside
place and route on a shared machine.

`make fourstate` passes:

```
PASS: no unknown output in 40.0 us after reset
pass  four-state run, 26 s (log build/release/fourstate/nominal.log)
pass  planted x on led[1] rejected
```

`make coverage` ran the 26 CI cases, each with its expected verdict, and
reached 97.7% of the lines under rtl/ (1486 of 1521) against the bar of
90%, in 33 minutes:

| File | Lines | Covered |
|---|---|---|
| rtl/strip/strip_eye.sv | 152 | 90.1% |
| rtl/rx/rx_eye_search.sv | 263 | 96.6% |
| rtl/rx/rx_link.sv | 141 | 97.9% |
| rtl/regs/control_regs.sv | 265 | 98.5% |
| rtl/panel/eye_control.sv | 140 | 98.6% |
| rtl/warp/reproj_lane.sv | 91 | 98.9% |
| rtl/warp/row_setup.sv | 182 | 99.5% |
| every other file | | 100% |

The 35 uncovered lines include the image clamps at the left and top edges
and lane 1's column window clamp in the strip reader, the eye search's
restart when the line phase moves and part of its run bookkeeping, and the
receiver's broken-row path (build/release/coverage/uncovered.txt lists
them).

`make gate-smoke` runs the case gate_smoke, which is nominal_drift without
its final counter check: the netlist build binds only the row and frame
probes, and the testbench judges the watchdog, schedule and link-down
counters from the mailbox and count probes, so nominal_drift itself fails
on the netlist with six "cannot be judged" errors while every row is exact.
The netlist was synthesized from the release RTL with the flow's synthesis
command by a first run that failed on nominal_drift's counter check, and
reused ("netlist up to date"); the testbench build took 21 minutes:

```
PASS: 100000 cycles, RTL and netlist agree
PASS gate_smoke                      8.550 ms simulated    707 s
PASS flipped_pixel                   3.603 ms simulated    288 s  fails as planted, verdict inverted
2 passed, 0 failed
```

Every row of the nine frames per eye is exact (196 and 192 rows), and the
planted pixel error fails on the netlist as planted. The whole target took
33 minutes.
