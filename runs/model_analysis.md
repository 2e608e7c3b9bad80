# Model accuracy and strip residency

The analysis runs the fixed-point model and the double-precision reference over worst-case pose trajectories at full size (1280x1024 panel, 1344x1088 source, fx 640, fy 469.16, principal points at reset). Each trajectory turns at a constant rate with one of the eight sign combinations of pitch 40, yaw 80 and roll 30 degrees/s. The render pose is the prediction for mid-scan, and the true pose differs from it by the rates times a prediction error of -2, 0 or +2 ms. The frame-start and frame-end poses are the true poses at the start of row 0 and at row 1024, and row v is scanned at v line times of 10.101 us. The 24 trajectories are run about two base orientations (identity and 0.7 rad about (0.3, -0.8, 0.5)), and every pixel of every row is evaluated, so the corners are included.

Every plane now has its own position. Each trajectory is run with five sets of static plane offsets: none, and red and blue at opposite limits along one axis ((+2.0, 0) with (-2.0, 0), the reverse, (0, +1.25) with (0, -1.25), and the reverse), so each plane meets every axis limit with both signs. The upgrade runs the same sets on top of chromatic scales of +2561 (red) and -2561 (blue) in 2^-20 about the lens center at the panel principal point, through the row setup arithmetic of the Display bridge specification (Chromatic upgrade) and the lanes' 28-bit offset accumulators. Its reference is the panel position scaled about the lens center and reprojected with the row's rotation, plus the static offset, with the sum saturated to the offset limits where a static offset is set. Without static offsets the reference is the exact scaled position, unsaturated.

The position error is taken per plane after the edge handling at n = v + LEAD, so it contains the lane 1 row sharing. Strip clamps are counted once per lane sample when any plane clamps, for n = v + LEAD - 1, v + LEAD and v + LEAD + 1, the lock band of the Display bridge specification (Panel timing and frame lock). Two checks outside the register range run alongside: a vertical static offset of 2.0 pixels, and the chromatic offsets with the vertical sum left unsaturated.

```
model/analysis.sh --jobs 4
model/analysis.sh --jobs 4 --lead 52
```

Key lines of the first run (4 threads, 234 s):

```
release at the limits
  worst position error    0.0201 px (x 0.0086, y 0.0187), bar 0.0625: met
  worst error of x8, y8   0.0064 px
  lane 1 row sharing      0.0156 px worst, 495890 plane samples moved
  rows read               v + 18 to v + 46
  lead 50, n = v + 49 to v + 51: 0 strip clamps (0, 0, 0), 0 image clamps
  lead without clamps     48 to 51
  no static offsets           error 0.0197 px, rows -12.22 to +12.20, lead without clamps 47 to 52, margin 2.78 below, 3.80 above
  red +2.0 x, blue -2.0 x     error 0.0197 px, rows -12.22 to +12.20, lead without clamps 47 to 52, margin 2.78 below, 3.80 above
  red +1.25 y, blue -1.25 y   error 0.0201 px, rows -13.47 to +13.45, lead without clamps 48 to 51, margin 1.53 below, 2.55 above
upgrade at the limits
  worst position error    0.0587 px (x 0.0327, y 0.0532), bar 0.0625: met
    at red plane, no static offsets, rates -40 +80 +30, error +2 ms, row 1023, column 1278
  offset line, unrounded  0.0179 px from the exact offset
  lane 1 row sharing      0.0312 px worst, 492899 plane samples moved
  row excursion, double   -13.52 to +13.50 rows about v + 32
  row excursion, fixed    -13.47 to +13.45 rows about v + 32
  lead 50, n = v + 49 to v + 51: 0 strip clamps (0, 0, 0), 0 image clamps
  lead without clamps     48 to 51
  red +2.0 x, blue -2.0 x     error 0.0377 px, rows -13.47 to +13.45, lead without clamps 48 to 51, margin 1.53 below, 2.55 above
check: red +2.0 y, blue -2.0 y, unsaturated
  error 0.0197 px (x 0.0086, y 0.0186), rows -14.22 to +14.20, lead without clamps 49 to 50, margin 0.78 below, 1.80 above
check: chromatic only, vertical sum unsaturated
  error 0.0377 px (x 0.0327, y 0.0266), rows -13.52 to +13.50, lead without clamps 48 to 51, margin 1.48 below, 2.50 above
bars at the limits: release met, upgrade met
```

## Results

| Figure | Before, release | Before, upgrade | Release | Upgrade |
|---|---|---|---|---|
| Sampling | one position per lane | red and blue scaled after the divide | per plane, static offsets | per plane, offset line from the row setup |
| Worst position error | 0.0197 px | 0.0457 px | 0.0201 px | 0.0587 px |
| Error before the final rounding | 0.0064 px | 0.0423 px | 0.0064 px | 0.0533 px |
| Offset line against the exact offset | | | | 0.0179 px |
| Lane 1 row sharing, worst | 0.0156 px | 0.0156 px | 0.0156 px | 0.0312 px |
| Row excursion about v + 32 (double) | -12.22 to +12.20 | -13.52 to +13.50 | -13.47 to +13.45 | -13.52 to +13.50 |
| Rows read | v + 19 to v + 45 | v + 18 to v + 46 | v + 18 to v + 46 | v + 18 to v + 46 |
| Strip and image clamps at LEAD 50 | 0 | 0 | 0 | 0 |
| Window margin at LEAD 50, below and above | 2.78, 3.80 rows | 1.50, 2.53 rows | 1.53, 2.55 rows | 1.53, 2.55 rows |
| LEAD without clamps | 47 to 52 | 48 to 51 | 48 to 51 | 48 to 51 |
| First clamps, double corner rows | 1.223 x rates | 1.119 x rates | 1.123 x rates | 1.119 x rates |

The release with static offsets keeps green's accuracy, because an offset is a whole number of 1/64 pixel and each plane goes through its own edge handling. A vertical offset of 1.25 pixels moves the rows read by one at each end and narrows the LEAD range from 47 to 52 to 48 to 51. A vertical offset of 2.0 pixels leaves only LEAD 49 and 50, which is why the registers saturate the vertical field at 80/64.

The upgrade's worst error sits at the bottom-right panel corner. There the exact vertical offset of red is 1.30 rows, the lanes saturate it at 1.25, and the 0.05 pixel difference takes the worst error to 0.0587, within the bar by 0.004 pixel. With the vertical sum unsaturated the worst error is 0.0377 pixel and the LEAD range is still 48 to 51 (margins 1.48 and 2.50 rows). The offset line from the two minimax columns is within 0.0179 pixel of the exact offset, at the end of a row. Lane 1 can sit a further 1/64 pixel from lane 0's row pair, because the two lanes round their offsets apart.

The before columns are the previous run of this record, whose upgrade scaled red and blue about the source image of the panel principal point after the divide, at the release's single position per lane.

## Beyond the limits

| Rates | Release, no offsets | Release, static offsets | Upgrade, chromatic only | Upgrade, chromatic and static |
|---|---|---|---|---|
| yaw 95 degrees/s | 0 | 0 | 0 | 0 |
| 1.2 x limit rates | 0 | 3,780 of 377,487,360 | 1,814 of 94,371,840 | 5,518 of 377,487,360 |
| 1.5 x limit rates | 48,586 of 94,371,840 | 355,572 of 377,487,360 | 123,092 of 94,371,840 | 426,790 of 377,487,360 |

Clamped lane samples at LEAD 50 over the lock band, about the identity base orientation. The static-offset columns add the four sets with offsets.

## Checks

The analysis returns a non-zero status when a bar at the limits is missed. The run with `--lead 52`, a LEAD that holds without offsets but not with vertical offsets at their limit, reported 2,312 release and 4,552 upgrade strip clamps (all at n = v + 53), printed `bars at the limits: release MISSED, upgrade MISSED` and exited with status 1. The clamp counts for other leads come from a histogram of the rows read by each plane sample, and the program reports an error and fails if the histogram disagrees with the direct count of plane clamps at the run's own LEAD. It did not in either run.

The model's unit tests (`tests/model/run.sh`) pass with 106 checks. With the clamp counting changed to add one for every plane instead of one per lane sample, run.sh failed four checks and exited with status 1 (late window clamps every sample, zero offsets give the single-position output and counts, two planes clamped count once per lane sample, red and blue left of the image count one image clamp), and passed again once the model was put back.

The trajectories use a constant angular velocity, so slerp of the frame poses gives the true pose of every row exactly. Measured head motion with angular acceleration was not run, and neither was a lens center away from the panel principal point at full size (the unit tests cover one at the identity pose). The upgrade's row setup is checked against the double-precision reference only through the model. No RTL of it exists.

## Spare values without saturation

The row setup of the upgrade no longer saturates the eight spare values. RED_SCALE and BLUE_SCALE are 14-bit fields (-8192 to 8191 in 2^-20), and within that range no spare value can leave 16 bits (Display bridge specification, Chromatic upgrade). The intermediate values were rescaled at the same time, so that the row setup needs only the release's shifts: W1 and W2 are kept in 2^-28 (shift 24, then 26 for their squares), the line's start and step for a unit scale in 2^-18 and 2^-30 (shift 26), and each spare value is (scale x value + 2^29) >>> 30. chroma_row_setup keeps bits 15:0 of every spare value and counts each one that leaves 16 bits, and the analysis now fails when that count is not zero.

The analysis was run again on the changed model (`model/analysis.sh --jobs 3`, 293 s, and once more with `--jobs 2`, 455 s, after the scales were narrowed to 14 bits). Both runs repeat every figure of the first run above, and print one new line:

```
upgrade at the limits
  worst position error    0.0587 px (x 0.0327, y 0.0532), bar 0.0625: met
  offset line, unrounded  0.0179 px from the exact offset
  lead without clamps     48 to 51
  spare values beyond 16 bits 0
bars at the limits: release met, upgrade met
```

A unit test sweeps every row of the 48 limit trajectories with both scales at -8192 and at 8191 and the lens center at its reset position, at the four panel corners and at the corners of its u12.12 field. It finds no overflow, with the largest start at 8,493 (2^-8 pixel) and the largest step at 19,002 (2^-20 pixel per cycle) against 32,767. With the lens center on the panel the largest values are 2,637 and 16,994. A row turned 17 degrees from the render pose, far beyond coverage, makes steps overflow, and the test checks that they are counted. With the record fields narrowed to 15 bits in a copy of the model, the sweep's check failed as it should (largest step held to 16,384, two checks failed), and the test passes on the model as committed. `tests/model/run.sh` passes with 110 checks.

The sweep covers the limit trajectories and one large turn. Lens centers away from the reset position were not run through the full accuracy analysis, so the 1/16 pixel bar is shown for the reset lens center only.

## Lens center and scale range

The analysis and its unit tests are those of commit 45ee4c2, run from its working tree before the commit with the same files.

The accuracy runs above put the lens center at the panel principal point only. A lens center away from it turns more of the corner offset into the vertical axis, where the lanes saturate every offset at 80/64 pixel. The saturation keeps the rows read at v + 18 to v + 46 whatever the registers hold, so the strip never limits the lens centers and scales at the coverage limits. The position bar does, because a saturated sample falls short of the exact position by the excess. The range is stated per plane scale S and axis, with DX and DY the distances from the lens center to the farthest panel column and row: |S| x DX <= 1.90 x 2^20 and |S| x DY <= 1.25 x 2^20 (Display bridge specification, Chromatic upgrade). It holds the reset scale 2561 at the principal point, but at that scale the lens center may move only 0.3 row vertically. Scales up to 1281 allow any lens center on the panel.

The analysis measures the reprojection's derivative over the panel at the 48 limit trajectories and derives the largest exact offsets at the range's limits. It then runs every pixel of every row of those trajectories at the four corners of the lens center rectangle for the largest scale (2562), for 2048 and for 1281, with red at +S and blue at -S, without static offsets against the exact scaled and reprojected position, and with the four sets of static offsets at their limits against the saturated sum. The clamps per LEAD are plane samples clamped at n = LEAD - 1, LEAD and LEAD + 1, summed over the five offset sets and taken from the histogram of rows read, which is checked against the direct count at LEAD 50. A corner fails when any set misses the bar, clamps a plane sample at any LEAD from 48 to 51, clamps at the image edge, or makes a spare value leave 16 bits. `tests/model/test_model.cpp` checks the top and bottom rows at two corners of each of the three scales in the same way and checks that a lens center 18.5 rows below the principal point at the reset scale misses the bar.

```
model/analysis.sh --jobs 4
model/analysis.sh --jobs 4 --range 1.90 1.28 --range-only
```

The full run took 823 s on 4 threads with the machine shared with other jobs, the twelve corners 41 to 62 s each. An earlier run of the same analysis before a change of its failure message took 836 s and gave the same figures. Every figure of the earlier runs above was repeated exactly. Key lines:

```
lens center and scale range: |scale| x farthest column 1.9000 px, x farthest row 1.2500 px
  reprojection slopes     dx/du 0.9751 to 1.0262, dy/dv 0.9795 to 1.0214, |dx/dv| 0.0123, |dy/du| 0.0111
  exact offset bound      1.9652 px across (limit 2.00), 1.2979 rows down (limit 1.25)
  largest scale 2562, any lens center on the panel up to 1281
 red +2562, blue -2562, lens center (501.368, 511.400), 0x1F55E2 0x1FF666: panel offset 1.9000 x 1.2500 px, exact 1.9652 x 1.2978 px, 43 s
  chromatic only          error 0.0611 px (x 0.0330, y 0.0571), offset line 0.0180 px
    at red plane, no static offsets, rates -40 +80 +30, error +2 ms, row 1023, column 1264
  static offsets at limits error 0.0371 px (x 0.0330, y 0.0281), rows -13.47 to +13.45 (fixed)
  plane clamps per LEAD   47: 4612 48: 0 49: 0 50: 0 51: 0 52: 4552
  lane clamps at LEAD 50  0, image clamps 0, spare values beyond 16 bits 0
  corner met
lens range met
run time 823 s
bars at the limits: release met, upgrade met, lens range met
```

| Scale | Lens center | Exact offset, px | Error, chromatic only | Error, static offsets at limits | Plane clamps, LEAD 48 to 51 | LEAD 47, 52 |
|---|---|---|---|---|---|---|
| 2562 | (501.368, 511.400) | 1.9652 x 1.2978 | 0.0611 | 0.0371 | 0 | 4,612, 4,552 |
| 2562 | (777.632, 511.400) | 1.9652 x 1.2978 | 0.0611 | 0.0374 | 0 | 4,600, 4,564 |
| 2562 | (501.368, 511.600) | 1.9653 x 1.2979 | 0.0611 | 0.0375 | 0 | 4,624, 4,552 |
| 2562 | (777.632, 511.600) | 1.9653 x 1.2979 | 0.0607 | 0.0370 | 0 | 4,600, 4,564 |
| 2048 | (306.200, 383.000) | 1.9652 x 1.2978 | 0.0588 | 0.0361 | 0 | 4,552, 1,168 |
| 2048 | (972.800, 383.000) | 1.9652 x 1.2978 | 0.0595 | 0.0339 | 0 | 4,552, 1,180 |
| 2048 | (306.200, 640.000) | 1.9653 x 1.2979 | 0.0592 | 0.0361 | 0 | 1,252, 4,540 |
| 2048 | (972.800, 640.000) | 1.9653 x 1.2979 | 0.0592 | 0.0336 | 0 | 1,240, 4,540 |
| 1281 | (0, 0) | 1.6188 x 1.2938 | 0.0532 | 0.0344 | 0 | 4,600, 2,248 |
| 1281 | (1555.265, 0) | 1.9652 x 1.2976 | 0.0574 | 0.0315 | 0 | 4,600, 2,276 |
| 1281 | (0, 1023.200) | 1.6189 x 1.2942 | 0.0571 | 0.0324 | 0 | 2,328, 4,564 |
| 1281 | (1555.265, 1023.200) | 1.9653 x 1.2979 | 0.0570 | 0.0313 | 0 | 2,332, 4,560 |

Before this run the bar was shown at the reset lens center only (0.0587 pixel). Over the range the worst error is 0.0611 pixel, 0.0014 inside the bar, at the bottom-right corner region of the largest scale, and every error near the bar sits in the top or bottom row where the vertical offset saturates. The largest exact offsets match the derived bound of 1.9652 pixels across and 1.2979 rows down, so no sample saturates horizontally. LEAD 48 to 51 has no clamp at any corner, and LEAD 47 and 52 clamp as with static offsets alone. The unit tests give 0.0611, 0.0595 and 0.0570 at their corners of the three scales and 0.0995 for the lens center 18.5 rows low.

The check was seen to fail three ways. With the range widened to 1.28 pixels down (`--range 1.90 1.28 --range-only`, 575 s), the largest scale became 2624 and every one of the twelve corners missed the bar (0.0842 to 0.0898 pixel, exact offsets up to 1.3286 rows), and the run printed `lens range MISSED` and exited with status 1. A copy of the analysis whose checked LEAD range was 48 to 52 reported clamps at LEAD 52 on every offset set of the first corner and `corner MISSED`. A copy of the unit tests with one 2048 corner moved to LCY = 368.0, 15 rows outside the range, failed `range corners at scale 2048 within 1/16 pixel` (0.0873 pixel) and exited with status 1. The unit tests as committed pass with 114 checks.

The derivative of the reprojection is sampled at every eighth row and column and at the eight rows and columns at each panel edge, where its extremes lie. The range is derived and checked for the reset focal lengths and principal points, at the limit trajectories with constant rates, for red and blue scales of equal size and opposite sign. Each plane's spare values depend only on its own scale, so unequal scales are covered plane by plane, but no run used them. Other intrinsics and head motion with angular acceleration were not run. The unit tests check only the top and bottom two rows, where the offsets saturate.
