# Model accuracy and strip residency

The analysis runs the fixed-point model and the double-precision reference over worst-case pose trajectories at full size (1280x1024 panel, 1344x1088 source, fx 640, fy 469.16, principal points at reset). Each trajectory turns at a constant rate with one of the eight sign combinations of pitch 40, yaw 80 and roll 30 degrees/s. The render pose is the prediction for mid-scan, and the true pose differs from it by the rates times a prediction error of -2, 0 or +2 ms. The frame-start and frame-end poses are the true poses at the start of row 0 and at row 1024, and row v is scanned at v line times of 10.101 us. The 24 trajectories are run about two base orientations (identity and 0.7 rad about (0.3, -0.8, 0.5)), and every pixel of every row is evaluated, so the corners are included.

The position error is taken after the edge handling at n = v + LEAD, so it contains the lane 1 row sharing. Strip clamps are counted for n = v + LEAD - 1, v + LEAD and v + LEAD + 1, the lock band of the Display bridge specification (Panel timing and frame lock). The upgrade scales the red and blue positions by +2561 and -2561 in units of 2^-20 about the source image of the panel principal point, after the divide, which moves the panel corners by 2 pixels. The reference scales the panel position about the principal point instead, which is the lens model.

```
model/analysis.sh    # model at commit 5dd4a35
```

Key lines of the run (single core, 109 s):

```
release at the limits
  worst position error    0.0197 px (x 0.0086, y 0.0186), bar 0.0625: met
  worst error of x8, y8   0.0064 px
  lane 1 row sharing      0.0156 px worst, 33310 samples moved
  row excursion, double   -12.22 to +12.20 rows about v + 32
  rows read               v + 19 to v + 45
  lead 50, n = v + 49 to v + 51: 0 strip clamps (0, 0, 0), 0 image clamps
  window margin           2.78 rows below, 3.80 rows above
  lead without clamps     47 to 52
upgrade at the limits
  worst position error    0.0457 px (x 0.0369, y 0.0343), bar 0.0625: met
  source-side chroma scale 0.0321 px from panel-side scaling, 0.0001 px weighted by Wc / W, in double
  row excursion, double   -13.52 to +13.50 rows about v + 32
  rows read               v + 18 to v + 46
  window margin           1.50 rows below, 2.53 rows above
  lead without clamps     48 to 51
 clamps start at 1.223 x limit rates (release), 1.119 x (upgrade), from the double corner rows
bars at the limits: release met, upgrade met
```

## Results

| Figure | Release | Upgrade |
|---|---|---|
| Worst position error | 0.0197 px | 0.0457 px |
| Error before the final rounding (x8, y8) | 0.0064 px | 0.0423 px |
| Lane 1 row sharing, worst | 0.0156 px | 0.0156 px |
| Row excursion about v + 32 (double) | -12.22 to +12.20 | -13.52 to +13.50 |
| Rows read | v + 19 to v + 45 | v + 18 to v + 46 |
| Strip clamps at LEAD 50 | 0 | 0 |
| Window margin at LEAD 50, below and above | 2.78, 3.80 rows | 1.50, 2.53 rows |
| LEAD without clamps | 47 to 52 | 48 to 51 |
| Clamped samples, yaw 95 degrees/s | 0 | 0 |
| Clamped samples, 1.2 x rates | 0 | 1,858 of 283,115,520 |
| Clamped samples, 1.5 x rates | 48,586 of 94,371,840 | 183,800 of 283,115,520 |
| First clamps | 1.223 x rates | 1.119 x rates |

The single-axis corner excursions are 5.17 rows for pitch, 5.20 for yaw and 1.76 for roll.

The release arithmetic meets 1/16 pixel with a third of the bar used. The final rounding to 2^-6 gives up to 1/128 pixel on each axis, and the lane 1 row sharing moved the vertical position by no more than 1/64 pixel in this run. Everything ahead of the rounding (pose interpolation, row setup, the 44-bit accumulators and the reciprocal) stays within 0.0064 pixel.

The upgrade also meets the bar, but 0.032 pixel of its 0.046 comes from scaling red and blue after the divide. The exact offset on the panel maps to k * (Wc / W) * (x - xc) in the source, where Wc is the W of the principal point and W that of the pixel. Multiplying the scale by Wc times the reciprocal r that the divide already forms brings that term to 0.0001 pixel in double precision, at one multiplier per plane and lane.

The zero-clamp range of LEAD is 47 to 52 for the release and 48 to 51 for the upgrade, and the reset LEAD of 50 lies inside both with at least 1.5 rows to spare. No sample clamps at yaw 95 degrees/s, so a testbench case that must show clamped samples needs more than 1.223 times the limit rates at full size, or a smaller LEAD.

## Checks

The analysis returns a non-zero status when a bar at the limits is missed. It was run once with `--lead 53`, which raises the bottom of the window 1.5 rows above the upgrade's lowest sample. It reported 264 release and 17,720 upgrade strip clamps and exited with status 1. The clamp counts for other leads come from a histogram of rows read, and the program reports an error and fails if the histogram disagrees with the direct count at the run's own LEAD.

The trajectories use a constant angular velocity, so slerp of the frame poses gives the true pose of every row exactly. Measured head motion with angular acceleration was not run. The upgrade's fixed-point arithmetic is the model's own scheme, since the specification does not define it yet.
