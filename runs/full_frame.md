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

## Release run

Both long cases were run again on a clone of commit e249f3b, whose RTL is
that of the release (commit 1137729), with the testbench's newer checks
(counters, frame registers, leds) and on a machine shared with place and
route:

```
make -C tb/top long_cases JOBS=2 CASE_TIMEOUT=3600
```

```
 45126.335 us  left frame 4: video, host frame 5, row 0 49.34 lines after host row 0
 45247.657 us  right frame 4: video, host frame 5, row 0 49.89 lines after host row 0
 55613.620 us  left panel: 5 frames, 5 with video, 0 video or black, rows 5120 exact, 0 partly black, 0 black, 12 not checked, 0 wrong, 3963829 words
 55613.620 us  right panel: 5 frames, 5 with video, 0 video or black, rows 5120 exact, 0 partly black, 0 black, 22 not checked, 0 wrong, 3963829 words
PASS count_wrap                     47.574 ms simulated   1428 s
PASS full_frame                     55.614 ms simulated   1713 s
2 passed, 0 failed
```

Every row of the five full-size frames of each eye equals the model, at
90.0 Hz (frames 11.11 ms apart) with two pixels per clock, and row 0 starts
49.1 to 50.0 lines after host row 0. The rows not checked are those of the
sixth frame, which the run ends inside. count_wrap shows 49 short frames per
eye, every row exact, across the wrap of the 12-bit row count.
