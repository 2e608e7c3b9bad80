# Full place and route

The whole design was placed and routed with nextpnr-ecp5 0.11.1 for the
LFE5U-85F-8BG756 with constraints/bridge.lpf, no allow-fail or
allow-unconstrained option, and reported with flow/timing_summary.py and
flow/check_crossings.py.

## First runs: the static placer did not route

The first run used the flow's first setting, `--placer static` with router1,
on a netlist synthesized from the working tree before commit 404f9f5 (no
commit holds exactly that RTL). Placement estimated pix_clk at 49.81 MHz
against 71.29 MHz, and router1 still had 98,700 of 116,401 arcs unrouted
after 86 minutes, their count hardly falling, so the run was stopped.
router2 on the same static placement and on an analytical placement did
not converge either: about 12,000 and 8,000 wires stayed overused after 11
and 18 iterations. The placement picture showed the logic of both eyes
packed around the EBR and DSP rows of the upper two thirds of the device.

| Run | Placer, router | pix_clk after placement | Routing |
|---|---|---|---|
| 1 | static, router1 | 49.81 MHz | 98,700 arcs left after 86 min, stopped |
| 2 | static, router2 | not reported | 11,940 wires overused at iteration 11, stopped |
| 3 | heap, router2 | 76.14 MHz | 8,272 wires overused at iteration 18, stopped |
| 4 | heap, router1 | 76.14 MHz | routed in 44 min, every clock met |
| 5 | heap with each eye held in its half, router1 | 74.55 MHz | 47,536 arcs left after 32 min against 12,256 for run 4, stopped |

Run 4, on the same netlist as run 1:

```
  clock                                    constraint   achieved  setup slack  hold
  $glbnet$osc_clk$TRELLIS_IO_IN              25.000 MHz 166.50 MHz    33.994 ns  no violation
  $glbnet$pix_clk                            71.286 MHz  96.33 MHz     3.647 ns  no violation
  $glbnet$rx_l_clk                           69.696 MHz 117.33 MHz     5.825 ns  no violation
  $glbnet$rx_r_clk                           69.696 MHz 110.79 MHz     5.322 ns  no violation
  $glbnet$spi_sck$TRELLIS_IO_IN              25.000 MHz 138.27 MHz    32.768 ns  no violation
  utilization: LUT4 23599/83640, TRELLIS_FF 22659/83640, DP16KD 155/208, MULT18X18D 120/156, EHXPLLL 4/4
```

The flow therefore places with the analytical placer (commit cf1e611). The
critical pix_clk path of run 4 was the schedule compare of eye_control
(n against v + LEAD), a carry chain.

## The committed flow on four seeds

`make pnr-seeds` runs the committed flow (analytical placer, router1) on
the committed seed 1 and on seeds 2, 3 and 4 side by side, on the netlist of
commit cf1e611 (the RTL of 4f110f6 is the same). Each seed placed with these
estimates. None had finished routing when the runs were stopped, and the
counts of unrouted arcs had not fallen over the last ten minutes:

| Seed | pix_clk after placement | rx_l_clk | rx_r_clk | Routing when stopped |
|---|---|---|---|---|
| 1 (committed) | 73.37 MHz | 110.90 MHz | 112.45 MHz | 85,744 arcs of 116,401 left after 2594 s |
| 2 | 72.51 MHz | 99.80 MHz | 115.70 MHz | 98,349 arcs of 116,401 left after 2262 s |
| 3 | 69.88 MHz (fails) | 106.33 MHz | 107.75 MHz | 91,154 arcs of 116,401 left after 2464 s |
| 4 | 72.18 MHz | 89.26 MHz | 89.49 MHz | 83,642 arcs of 116,401 left after 2497 s |

The number of unrouted arcs falls as slowly as in run 1, so routability
of this design under this tool is marginal: run 4 routed on one placement
and met every clock with 3.6 ns to spare, while four placements of the
later netlist, whose RTL differs in the receiver's row 0 rule, the eye
state logic, reset values and the units' last changes before their commits,
did not route in the same time. The second comparator of the schedule check (n
above v + LEAD + 1) also lengthened the critical pix_clk path, which is why
the estimates fell from 76 MHz to about 73 MHz.

The cause lies in the placement density around the EBR and DSP rows: each
eye reads all twelve strip banks in every cycle (384 bits from 72 EBRs) into
its crossbar, and 120 of the 156 multipliers are in use. The next run should
register the strip EBR outputs inside the DP16KD, pipeline the schedule
compare, and hold each eye's strip and lanes beside its own EBR and DSP
columns. No bitstream was built, because no run of the committed flow has
routed.

The edge clocks (243.936 and 249.486 MHz) drive only the gearing cells,
which this nextpnr does not time. Hold is checked by nextpnr, which prints
it only when violated; run 4 printed no hold violation. The crossing delays
of run 4, against the bounds of the specification, Clock crossings:

```
  pix_clk    -> rx_l_clk      1.88 ns  bound  14.3 ns  within
  pix_clk    -> rx_r_clk      1.66 ns  bound  14.3 ns  within
  pix_clk    -> spi_sck       4.15 ns  bound  40.0 ns  within
  rx_l_clk   -> pix_clk       1.16 ns  bound  14.0 ns  within
  rx_r_clk   -> pix_clk       1.41 ns  bound  14.0 ns  within
  spi_sck    -> pix_clk       9.59 ns  bound  28.0 ns  within
check_crossings: every crossing within its bound
```

The placement picture of run 4 was replaced by that of the closure runs
(run record Routing closure of the full design).

## Cause found

The router's own congestion reports later located the failure in the
strip banks' read multiplexers and write address fanout, in the register
bus and row setup between the eyes, and in a placement packed into the
upper two thirds of the device. The fixes and the runs that followed are
in the run record Routing closure of the full design.
