# Out-of-context unit timing

Each unit was synthesized alone (yosys read_slang, synth_ecp5 -nowidelut) and
placed and routed alone with nextpnr-ecp5 --out-of-context, the static placer
and seed 1, at a third above its clock: 96 MHz for pix_clk units and 93 MHz
for the receiver. The RTL is that of commit 6610ebf. Command, one per unit:

```
make ooc UNIT=strip_eye FREQ=96 FILES="rtl/common/bridge_pkg.sv rtl/strip/strip_eye.sv"
```

The file lists are the unit's own files and the shared primitives it uses.
The timing summary is flow/timing_summary.py's, which fails on a missing
report section. LUT4 counts are nextpnr's after packing, carry cells
included.

| Unit | Clock | Target | Achieved | Setup slack | LUT4 | FF | EBR | DSP |
|---|---|---|---|---|---|---|---|---|
| rx_link | clk | 93 MHz | 118.55 MHz | 2.317 ns | 1,853 | 1,431 | 0 | 0 |
| strip_eye | clk | 96 MHz | 139.63 MHz | 3.255 ns | 3,598 | 2,503 | 72 | 18 |
| strip_eye | wr_clk | 96 MHz | 184.74 MHz | 5.004 ns | | | | |
| row_setup | clk | 96 MHz | 140.81 MHz | 3.315 ns | 3,409 | 3,016 | 1 | 4 |
| reproj_lane (lane 0) | clk | 96 MHz | 157.65 MHz | 4.074 ns | 661 | 1,077 | 1 | 11 |
| color_gamma_eye | clk | 96 MHz | 156.74 MHz | 4.037 ns | 646 | 1,114 | 3 | 18 |
| eye_control | clk | 96 MHz | 112.02 MHz | 1.490 ns | 1,138 | 687 | 0 | 0 |
| control_regs | clk | 96 MHz | 191.46 MHz | 5.194 ns | 2,686 | 3,723 | 0 | 0 |
| control_regs | spi_sck | 96 MHz | 207.77 MHz | 5.604 ns | | | | |

No hold violation was reported in any run (this nextpnr prints hold only
when it is violated). Every unit meets its target with at least 1.5 ns of
setup slack.

tx_path was not timed by this command: with no combinational path in its
pix_clk-only configuration the static placer did not finish, and the run
was stopped. Its crossing configuration reached 245 MHz on the transmit
side in a bring-up run outside this record, so tx_path has no reproducible
out-of-context figure, and the README lists that.

The unit table's estimates are larger than these counts for the strip
(6,000 LUTs per eye estimated) and the reprojection lanes (2,800 per lane),
and the reprojection lanes use 11 DSPs each against 6 estimated, because the
specified products are 26 by 26 and 26 by 18 bits. Nothing was padded or cut to match the estimates.
