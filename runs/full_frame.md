# Full-size frames in Verilator

The case tests/cases/full_frame.case runs the top-level testbench at the
reset timing: panels of 1100 lines of 720 clocks with 1024 active rows, host
frames of 1100 lines with 1088 rows, LEAD 50 and the reset intrinsics and
watchdogs, with both host clocks drifting by a few hundred ppm. It is on the
long list (`make -C tb/top long_cases`) and was run on commit a3133f5:

```
build/tb/bridge/tb_bridge +case=tests/cases/full_frame.case
```

```
   693.114 us  left frame 0: video, host frame 1, row 0 49.66 lines after host row 0
 11803.945 us  left frame 1: video, host frame 2, row 0 49.83 lines after host row 0
 22914.775 us  left frame 2: video, host frame 3, row 0 50.01 lines after host row 0
 34015.505 us  left frame 3: video, host frame 4, row 0 49.17 lines after host row 0
 45126.335 us  left frame 4: video, host frame 5, row 0 49.34 lines after host row 0
 55607.380 us  left panel: 5 frames, 5 with video, rows 5120 exact, 0 wrong, 3963384 words
 55607.380 us  right panel: 5 frames, 5 with video, rows 5120 exact, 0 wrong, 3963384 words
full_frame.case: PASS, 0 errors, 55.607 ms simulated
```

Every row of the five frames of each eye equals the reference model. The
frames start 11.11 ms apart, which is 90.0 Hz, each with 1024 rows of 1280
pixels sent as two pixels per pix_clk cycle, and row 0 starts 49.1 to 50.0
lines after host row 0 completes. The run took 470 s for 55.6 ms simulated
(118 us per second).

The first attempt reported every row as having more rows complete than the
host had sent. The testbench kept only the last 600 rows sent, fewer than a
full-size frame, so its count of sent rows restarted at zero. It now keeps
2400 rows. The design was not changed.
