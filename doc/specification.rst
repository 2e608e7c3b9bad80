Display bridge specification
============================

The bridge takes two host video links, one for each eye, and drives two
1280x1024 OLED panels at 90 Hz from an LFE5U-85F-8BG756. Each panel is
frame-locked to its own host link with a lead of host rows over panel rows.
Source rows are written into a strip buffer by the receiver. The panel side
reprojects every output row with its own interpolated rotation and samples
the strip bilinearly. There is no frame store, so the depth of the strip
against head rotation limits the design.

Frame geometry
--------------

========== ============= ============= ========================= ========= ==========
Link       Active        Total         Clock                     Pixels    Line time
                                                                 per clock
========== ============= ============= ========================= ========= ==========
Host       1344 x 1088   1408 x 1100   69.696 MHz, host          2         10.101 us
Panel      1280 x 1024   1440 x 1100   71.28 MHz nominal, board  2         10.101 us
========== ============= ============= ========================= ========= ==========

The panel projection covers 90 degrees horizontally and 95 degrees vertically
over the active area, so fx = 640 / tan(45 deg) = 640.0 and
fy = 512 / tan(47.5 deg) = 469.16 pixels. The source uses the same focal
lengths and extends 32 pixels beyond the panel on every side, so output row v
sits nominally over source row v + 32. The principal points are the centers
of the active areas: (639.5, 511.5) on the panel and (671.5, 543.5) in the
source. All of these are per-eye registers with those reset values.

Link word
---------

Both the host links and the panel links carry a 56-bit word in every clock,
seven bits on each of eight data pairs. Bit ``7*k + j`` of the word travels
on data pair k in bit slot j, and slot 0 is sent first. The clock pair
carries the pattern 1100011 (slots 0 to 6) in every word.

========= =========================================================
Bits      Contents
========= =========================================================
23:0      even pixel: red 23:16, green 15:8, blue 7:0
47:24     odd pixel, same order
48        reserved, 0 except in the sync word
49        DE, active pixels
50        HS
51        VS
52        HDR, header or trailer word (host link only, 0 on the panel)
55:53     reserved, 0 except in the sync word
========= =========================================================

Host row format
---------------

Every host row (every line that carries active pixels) has this sequence of
words. The idle words between rows have DE = 0 and HDR = 0 and carry HS and
VS. Idle words fill the rest of the 704-clock line.

====== ======= =================================================================
Word   HDR/DE  Contents
====== ======= =================================================================
S      1 / 0   sync word: every one of the eight data pairs carries 1111000
               (slots 6 to 0), so bits 48 and 52 to 55 are 1
I      1 / 0   bits 10:0 row index, bit 11 frame bit, other bits 0
P0     1 / 0   bits 31:0 render quaternion w, bits 47:32 quaternion x 15:0
P1     1 / 0   bits 15:0 quaternion x 31:16, bits 47:16 quaternion y
P2     1 / 0   bits 31:0 quaternion z, bits 47:32 zero
D      0 / 1   672 words of pixel pairs, columns 2k and 2k+1 in word k
C      1 / 0   bits 31:0 CRC, bits 47:32 zero
====== ======= =================================================================

The words S, I, P0, P1, P2 are consecutive, the first D word follows P2
directly, and C follows the last D word directly. The pose words are only
meaningful in row 0 and are zero in other rows, but every row carries them.
The quaternion components are signed Q1.30 (value = integer / 2^30).

The CRC is CRC-32 as used by IEEE 802.3 (polynomial 0x04C11DB7, reflected
input and output, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF). It covers
bits 47:0 of the words I, P0, P1, P2 and every D word, each word taken as six
bytes, least significant byte first. The sync word is not covered.

Rows of a frame carry indexes 0 to 1087 in order and the same frame bit. The
frame bit toggles from one frame to the next.

Pins and banks
--------------

Each eye's links use its own side of the device in 2.5 V banks: the left
host link in bank 7 with its forwarded clock on the upper-left PLL's input
pair, the left panel link in bank 6, and the right links in banks 2 and 3.
The oscillator, SPI, reset and host sideband are in banks 0 and 1 at the top
and the panel sideband and status outputs in bank 4 at the bottom, all at
3.3 V. IDDR71B and ODDR71B sit on A or C pads, and the panel links use the
true LVDS outputs of A/B pairs. The Pin and bank plan lists every port with
its pin, bank, pad and I/O standard. It and the constraint file are
generated together from the Trellis package database by flow/pinplan.py.

Receiver
--------

Each receiver aligns its eight data pairs in logic. For every pair it keeps
the last three 7-bit words and finds the rotations (0 to 14 slots) under
which the pair shows the sync pattern 1111000. It locks on the first clock
in which all eight pairs show it, each at its lowest matching rotation, so
the pairs may differ by more than a bit of skew. While locked, the first
HDR word after an idle word must be the sync word, or alignment is lost and
the search starts again. link_up is high while locked.

After a receiver reset, an error, a loss of alignment or while rx_enable is
low, the receiver hunts. It accepts only a row with index 0 and ignores
other rows without an error. After a completed row it expects the next
index with the same frame bit, or index 0 with the other frame bit after
row HOST_ROWS - 1. Any other index is a sequence error. An unexpected row 0
is still reported but starts a frame, so an eye whose rows stopped relocks
on the next frame. A row whose words come in the wrong order (the CRC word
early or late, a data word missing) counts as a CRC error. Rows that are
not accepted are not written to the strip.

Every receiver reset also reloads the input delays. Each DELAYF is reset to
tap 0 and stepped to its DESKEW value, which takes 258 receiver cycles, and
the link locks again at the next sync word after that.

Fixed-point notation
--------------------

sM.N is a two's complement number with M integer bits and N fraction bits
(M + N + 1 bits), uM.N is unsigned. ``a >>> s`` is an arithmetic shift right,
which rounds toward minus infinity. Every product is exact. A result stored
in a w-bit word keeps its w least significant bits (it wraps), and a clamp is
stated wherever one applies. With unit quaternions no stored value wraps.

Row setup
---------

Row setup runs once per output row and eye. It takes the eye's active
parameters (copied at frame start) and the row index v and produces six
36-bit words for the two lanes of that eye.

Inputs, all integers:

============ =========== ===============================================
Name         Format      Source
============ =========== ===============================================
q0w..q0z     s1.30       frame-start pose, active buffer
q1w..q1z     s1.30       frame-end pose, active buffer
qrw..qrz     s1.30       render pose from host row 0
FX, FY       u12.12      focal lengths
PCX, PCY     u12.12      panel principal point
TS           u0.24       row time step (reset 2^14, one 1024th)
IFX, IFY     u0.36       reciprocals of FX and FY, computed at frame start
============ =========== ===============================================

At frame start each eye computes IFX = floor(2^48 / FX) and
IFY = floor(2^48 / FY), clamped to 2^35 - 1, and IFX = 2^35 - 1 when FX is
zero (likewise IFY). Then, for row v, every named result below is a 36-bit
word:

.. code-block:: text

   t   = v * TS                                          u11.24
   qc  = q0c + (((q1c - q0c) * t) >>> 24)   for c in w, x, y, z
   dw  = (qrw*qw + qrx*qx + qry*qy + qrz*qz) >>> 30
   dx  = (qrw*qx - qrx*qw - qry*qz + qrz*qy) >>> 30
   dy  = (qrw*qy + qrx*qz - qry*qw - qrz*qx) >>> 30
   dz  = (qrw*qz - qrx*qy + qry*qx - qrz*qw) >>> 30
   m00 = (dw*dw + dx*dx - dy*dy - dz*dz) >>> 30
   m01 = (dx*dy - dw*dz) >>> 29
   m02 = (dx*dz + dw*dy) >>> 29
   m10 = (dx*dy + dw*dz) >>> 29
   m11 = (dw*dw - dx*dx + dy*dy - dz*dz) >>> 30
   m12 = (dy*dz - dw*dx) >>> 29
   m20 = (dx*dz - dw*dy) >>> 29
   m21 = (dy*dz + dw*dx) >>> 29
   m22 = (dw*dw - dx*dx - dy*dy + dz*dz) >>> 30
   rxy = (FX * IFY) >>> 18                               fx/fy, s5.30
   ryx = (FY * IFX) >>> 18                               fy/fx, s5.30
   k01 = (rxy * m01) >>> 30
   k10 = (ryx * m10) >>> 30
   k20 = (m20 * IFX) >>> 26                              m20/fx, 2^-40 units
   k21 = (m21 * IFY) >>> 26                              m21/fy, 2^-40 units
   du  = -PCX                                            s12.12
   dv  = (v << 12) - PCY                                 s12.12
   X0  = (m00*du + k01*dv + m02*FX) >>> 19               2^-23 units
   Y0  = (k10*du + m11*dv + m12*FY) >>> 19               2^-23 units
   W0  = (k20*du + k21*dv + (m22 << 22)) >>> 20          2^-32 units
   DX  = m00 << 1                                        2^-30 units
   DY  = k10 << 1                                        2^-30 units
   DW  = k20 >>> 1                                       2^-38 units

dw..dz is the rotation from the render pose to the row pose, and m is its
rotation matrix scaled by the squared norm of d. The scale cancels in the
division by W, so neither the interpolated quaternion nor d is normalized.
The row pose is the linear interpolation of the two poses at
t = v * TS. The outputs X0, Y0, W0, DX, DY, DW, the row index v and the
eye form a row-parameter record.

Reprojection
------------

Each eye has two lanes. Lane 0 makes the even output columns and lane 1 the
odd ones, one pixel each per pix_clk cycle over the 640 active cycles of a
row. Each lane holds three accumulators:

======= ======== ===================== ===================================
Name    Width    Units                 Lane 0 start, lane 1 start
======= ======== ===================== ===================================
XA      44       2^-30                 X0 << 7, (X0 << 7) + (DX >>> 1)
YA      44       2^-30                 Y0 << 7, (Y0 << 7) + (DY >>> 1)
WA      44       2^-38                 W0 << 6, (W0 << 6) + (DW >>> 1)
======= ======== ===================== ===================================

The record's words are sign-extended. Cycle k of the row uses the start
value plus k steps (XA + k*DX and so on, DX sign-extended). Per pixel:

.. code-block:: text

   Wc  = clamp(WA, 2^37, 2^39 - 1)                       0.5 <= W < 2
   i   = (Wc >>> 29) - 256                               0 .. 767
   y0  = RECIP[i]                                        u1.16
   Wt  = Wc >>> 14                                       2^-24 units
   e   = ((2^41 - Wt*y0) >>> 16)                         2^-24 units
   r   = (y0 * e) >>> 16                                 2^-24 units
   Xt  = XA >>> 18                                       2^-12 units
   Yt  = YA >>> 18
   x8  = ((Xt * r) >>> 28) + (SCX >>> 4)                 2^-8 units
   y8  = ((Yt * r) >>> 28) + (SCY >>> 4)
   x6  = (x8 + 2) >>> 2                                  2^-6 units
   y6  = (y8 + 2) >>> 2

RECIP[i] = floor((2^26 + floor(d/2)) / d) with d = 2*i + 513, the
reciprocal of the midpoint of the table interval, held in one EBR. SCX and
SCY are the source principal point (u12.12). x6 and y6 are kept as 20-bit
signed numbers (s13.6). W below 0.5 only occurs far outside the field of
view, and the clamp keeps the result defined.

Edge handling and strip window
------------------------------

COLS = 1344, ROWS is the register HOST_ROWS (1088). n is the number of rows
of the current host frame complete at the start of the output row (see
Strip buffer). Lane 0 with (x6, y6):

.. code-block:: text

   xi = x6 >>> 6, fx = x6 & 63
   if x6 < 0:               xi = 0,        fx = 0,  image flag
   elif xi >= COLS - 1:     xi = COLS - 2, fx = 64, image flag
   yi = y6 >>> 6, fy = y6 & 63
   if y6 < 0:               yi = 0,        fy = 0,  image flag
   elif yi >= ROWS - 1:     yi = ROWS - 2, fy = 64, image flag
   lo = n - 34, hi = n - 1
   if yi < lo:              yi = lo,       fy = 0,  strip flag
   elif yi > hi - 1:        yi = hi - 1,   fy = 64, strip flag
   if yi < 0:               yi = 0

Lane 1 clamps its own x6 to the image in the same way. Its rows are lane 0's
final yi and yi + 1, and its vertical fraction is
clamp(y6_1 - 64*yi, 0, 64). Its image flag follows the same tests on its
own x6 and y6. The read window covers columns 4*wb to 4*wb + 7 with
wb = xi_0 >>> 2, so lane 1 is clamped into it:

.. code-block:: text

   if xi_1 < 4*wb:          xi_1 = 4*wb,     fx_1 = 0,  strip flag
   elif xi_1 > 4*wb + 6:    xi_1 = 4*wb + 6, fx_1 = 64, strip flag

Lane 1's strip flag is also set whenever lane 0's row window clamp fired.
The eye's strip clamp counter adds the number of strip flags and its image
clamp counter the number of image flags in every active cycle in which the
eye shows video.

Bilinear filter
---------------

For each channel, with p00 and p01 from row yi (columns xi and xi + 1) and
p10, p11 from row yi + 1:

.. code-block:: text

   top    = (p00 << 6) + (p01 - p00) * fx
   bottom = (p10 << 6) + (p11 - p10) * fx
   out    = ((top << 6) + (bottom - top) * fy + 2048) >> 12

Color matrix and gamma
----------------------

C is the eye's 3x3 matrix of s3.10 coefficients (identity is 1024). For each
output channel i and the filtered input (r, g, b):

.. code-block:: text

   s_i = C[i][0]*r + C[i][1]*g + C[i][2]*b
   o_i = clamp((s_i + 128) >>> 8, 0, 1023)
   g_i = GAMMA_i[o_i]

GAMMA_i is the eye's table for channel i, 1024 entries of 8 bits. Its
configuration contents are floor(index / 4). The panel pixel is
(g_0, g_1, g_2), or (0, 0, 0) while the eye is black.

Strip buffer
------------

Each eye's strip is planar. Each of the red, green and blue planes has four
banks, selected by row parity and by the parity of a word of four
consecutive columns. Each bank is 3072 words of 32 bits in six EBRs, with its
write port on the receiver's clock and its read port on pix_clk.

A source row r (0 to ROWS - 1) goes to slot s = r mod 36. Column word
w = c >>> 2 (0 to 335) of row r is in bank (r & 1, w & 1) of each plane at
address (s >>> 1) * 168 + (w >>> 1). Byte b of the word (bits 8b+7:8b) is
column 4w + b.

For an output cycle the reader reads rows yi and yi + 1 and words wb and
wb + 1 from all four banks of every plane, so all twelve banks are read once
per cycle. Lane 0 takes columns xi_0 and xi_0 + 1 and lane 1 columns xi_1
and xi_1 + 1 from the eight columns read in each row.

The receiver keeps a free-running 12-bit count of completed rows. A row is
complete when its CRC word has been checked good and its index was the
expected one. The count is held in Gray code, so every change flips one bit,
the frame wrap included, and is never reset by a frame start. It is
initialized at configuration and not cleared by a receiver reset. When row 0
completes, the receiver writes the count before the increment (C0) and the
render quaternion into a mailbox and toggles the mailbox flag. pix_clk takes
the mailbox when it sees the toggle. n = (C - C0) mod 4096 is then the
number of rows of the current frame complete, with C the synchronized count.

At the start of output row v the panel side samples n once and uses it for
the whole row. The row in progress and the row that it overwrites are never
in the window, which is rows n - 34 to n - 1. The writer can start to
overwrite row n - 34 no sooner than one host line after the snapshot, less
the synchronizer delay and the drift, which is at least 716 pix_clk cycles.
The last strip read of a row comes about 660 cycles after its snapshot.

Strip residency
---------------

Output row v needs the source rows under its pixels. With the reset
intrinsics it sits over source row v + 32, and head rotation moves its
samples up and down. The worst case is at the panel corners, where pitch,
yaw (through the keystone of the projection) and roll add. Over the 7.17 ms
between the render pose and the last or first row at the limit rates (half
the 10.34 ms active scan plus 2 ms of prediction error), the exact rotation
of the corners gives these excursions about v + 32:

=========================== =================== ===================
Rotation                    Release             Upgrade
=========================== =================== ===================
pitch 40 degrees/s alone    5.17 rows           5.17 rows
yaw 80 degrees/s alone      5.20 rows           5.20 rows
roll 30 degrees/s alone     1.76 rows           1.76 rows
all three, worst sign       -12.22 to +12.20    -13.52 to +13.50
rows read (bilinear pairs)  v + 19 to v + 45    v + 18 to v + 46
=========================== =================== ===================

The upgrade adds the lateral chromatic offset of red and blue, up to 2
pixels at the corners. The figures come from the model's analysis over
every sign combination and prediction errors of -2, 0 and +2 ms (run record
Model accuracy and strip residency).

At the start of row v the window is rows n - 34 to n - 1, and the frame
lock keeps n between v + LEAD - 1 and v + LEAD + 1. Rows up to v + b are in
the window when v + LEAD - 2 >= v + b, and rows from v + a when
v + LEAD + 1 - 34 <= v + a. Hence b + 2 <= LEAD <= a + 33:

========= ===================== ================ =============================
Build     Rows read             LEAD range       Margin at LEAD 50, in rows
========= ===================== ================ =============================
Release   v + 19 to v + 45      47 to 52         2.78 below, 3.80 above
Upgrade   v + 18 to v + 46      48 to 51         1.50 below, 2.53 above
========= ===================== ================ =============================

LEAD resets to 50, inside both ranges. The plan gave 49 to 52. The
difference comes from the window and lock rules above, which count the
synchronizer delay and the drift of a frame inside the lock band of three
rows. Beyond the limits, samples clamp and are counted. They start at 1.22
times the limit rates for the release and 1.12 times for the upgrade, and
none clamp at yaw 95 degrees/s with the other two rates at their limits.

Position error budget
---------------------

The bar is 1/16 pixel (0.0625) between the position that the bridge samples
and a double-precision reference that interpolates the poses spherically
and divides exactly.

================================================ ============ ============
Contribution                                     Release      Upgrade
================================================ ============ ============
rounding of x6 and y6 to 1/64 pixel, each axis    0.0078       0.0078
lane 1 clamped into lane 0's row pair            0.0156       0.0156
pose interpolation, row setup, accumulators and  0.0064       0.0064
reciprocal, before the rounding
red and blue scaled after the divide             none         0.032
worst measured total                             0.0197       0.0457
================================================ ============ ============

The measured totals come from every pixel of every row over the same
trajectories. The linear interpolation of the raw quaternion components
assumes that the host sends frame poses with a non-negative dot product,
which it can always do by negating one of them. The upgrade's figure uses
a chromatic scale applied to the source position after the divide. Scaling
it by the reciprocal that the divide already forms removes almost all of
the 0.032 pixel term at one multiplier per plane and lane.

Panel timing and frame lock
---------------------------

Each eye has its own timing generator on pix_clk, with a clock counter h
(0 to H_TOTAL - 1) and a line counter (0 to V_TOTAL - 1).

=============== ======= ===========================================
Register        Reset   Meaning
=============== ======= ===========================================
H_TOTAL         720     clocks per line
H_ACTIVE        640     active clocks, from h = 0
H_SYNC_START    660     HS asserted from this clock
H_SYNC_END      680     HS deasserted from this clock
V_TOTAL         1100    nominal lines per frame
V_ACTIVE        1024    active lines, from line 0
V_SYNC_START    1080    VS asserted from this line
V_SYNC_END      1084    VS deasserted from this line
=============== ======= ===========================================

Line v < V_ACTIVE carries output row v. The eye's frame start is the start
of line V_TOTAL - 2, where the poses and the other frame parameters are
copied to the active buffer. Row setup for row v + 1 is requested at the
start of line v, and for row 0 at the start of line V_TOTAL - 1.

Event E is the arrival of the mailbox toggle in pix_clk. When E is seen
during line k, the line counter takes the value V_TOTAL - LEAD + 1 at the end
of that line instead of k + 1. When locked this changes the frame length by
a line at most, so it is a stretch or shortening of the vertical blanking.
When E arrives in the middle of a black frame it ends that frame at the next
line boundary. Vertical sync lies in the last LEAD - 1 lines, so every frame
carries it. From the load, output row 0 starts between LEAD - 1 and LEAD
lines after E, and at the start of row v the host has completed between
v + LEAD - 1 and v + LEAD + 1 rows, drift and synchronizer delay included.

Eye state
---------

========= ======================================================= =============
State     Output                                                  Next
========= ======================================================= =============
DOWN      black                                                   on E: ARMED
ARMED     black                                                   at line 0: UP
UP        video                                                   on fault: DOWN
========= ======================================================= =============

Faults, each counted:

* receiver not up (PLL unlock, receiver reset or lost alignment), level;
* CRC error or row index out of sequence, event from the receiver;
* lost alignment, event from the receiver (sync word mismatch);
* row watchdog: the count has not changed for WATCHDOG_ROW pix_clk cycles
  (reset 900, 1.25 lines) while n < ROWS, or for WATCHDOG_FRAME cycles
  (reset 9540, 13.25 lines) while n >= ROWS;
* schedule: at the start of row v, n < v + LEAD - 1, or n > v + LEAD + 1,
  which only a stale C0 gives. In ARMED only row 0 is checked.

Each cause is detected within these times of the loss, and the output is
black from the next pixel that leaves the pipeline, so every one meets the
limit of two lines (1440 pix_clk cycles):

================================= ===============================================
Cause                             Detected
================================= ===============================================
receive PLL unlocked              PLL lock detector, then 2 rx and 3 pix_clk
                                  cycles through the reset and the synchronizer
lost alignment                    at the next row's sync word, at most one line
                                  while rows arrive, plus 8 rx and 3 pix_clk
                                  cycles; in the host's vertical blanking the
                                  panel is blank too
CRC error                         at the row's CRC word, plus 8 rx and 3 pix_clk
                                  cycles
row index out of sequence         at the row's index word, plus 8 rx and 3
                                  pix_clk cycles
rows stopped, clock running       row watchdog, 1.25 lines after the last row
forwarded clock stopped           PLL unlock, or the row watchdog at 1.25 lines
late row                          schedule check at the start of the row that
                                  needs it
================================= ===============================================

A fault in ARMED also returns to DOWN. A mailbox taken in the same cycle as
a fault still arms the eye, so a row 0 that arrives just late enough to trip
the watchdog is shown. The watchdog restarts when the mailbox is taken.
LEAD must be at least 3, and V_ACTIVE + LEAD + 1 < HOST_ROWS, because the
next frame's row 0 overwrites slot 0 while the last output rows of a frame
may still read rows near the end of the host frame. The output is black from the first
pixel leaving the pipeline after the fault. A sample above the newest row is
clamped and counted and never causes a fault.

Pose buffers
------------

Each eye has three pose buffers: shadow, committed and active, each holding
the frame-start and frame-end quaternions. Register writes go to the shadow.
A write to POSE_COMMIT copies the whole shadow to the committed buffer on one
pix_clk edge and marks it pending. At frame start a pending committed buffer
is copied to the active buffer on one edge. A commit that reaches pix_clk in
the copy cycle is copied straight from the shadow to the active buffer. A
later write to the shadow never changes a committed pose.

Clock domains and reset
-----------------------

==================== ============ ==============================================
Clock                Frequency    Use
==================== ============ ==============================================
osc_clk              25 MHz       reset sequencing, PLL reference
rx_l_eclk, rx_r_eclk 243.936 MHz  receive gearing, PLL_UL and PLL_UR
rx_l_clk, rx_r_clk   69.696 MHz   receiver, strip write ports
tx_eclk              249.486 MHz  transmit gearing, PLL_LL fed by PLL_LR
pix_clk              71.282 MHz   every panel-side unit, row setup, registers
tx_r_clk             71.282 MHz   right transmitter gearbox, same net as pix_clk
spi_sck              <= 25 MHz    SPI shift register
==================== ============ ==============================================

The transmit edge clock reaches banks 6 and 3 through ECLKBRIDGECS. The
plan gives the right side its own CLKDIVF for tx_r_clk, but the place and
route tool places one divider per edge-clock net and passes only one
bridged net, so a single CLKDIVF makes pix_clk and tx_r_clk is the same
net. The right eye's crossing FIFO and its reset are kept, so a later tool
or a second divider needs no logic change.

The panel line time must equal the host line time, so the transmit edge
clock must be 3.5 x 71.28 = 249.48 MHz from the 25 MHz oscillator. An ECP5
PLL needs its phase detector between 10 and 400 MHz and its VCO between 400
and 800 MHz, so one PLL fed at 25 MHz can divide its input by 1 or 2 only and
reaches 250.000 MHz at best (+2,084 ppm). That would move the panel 2.3
lines against the host within every 1100-line frame, while the frame lock
corrects only once per frame and the lead window allows a fraction of a
line of drift between corrections. A cascade of two PLLs with both phase detectors at
or above 10 MHz gives 249.486 MHz:

========= ========= ======== ========= ========== ============= ==============
PLL       Input     Input    Detector  VCO        Feedback      Output
                    divider                       divider
========= ========= ======== ========= ========== ============= ==============
PLL_LR    25 MHz    1        25 MHz    775 MHz    31            /73: 10.6164 MHz
PLL_LL    10.6164   1        10.6164   498.97 MHz 47            /2: 249.486 MHz
PLL_UL    69.696    2        34.848    487.87 MHz 7 (CLKOP)     /2: 243.936 MHz
PLL_UR    69.696    2        34.848    487.87 MHz 7 (CLKOP)     /2: 243.936 MHz
========= ========= ======== ========= ========== ============= ==============

pix_clk is then 71.2818 MHz, 25 ppm above nominal, and the panel line is
0.03 lines per frame shorter than the host line, which the frame lock
absorbs with the host oscillator's own drift. A cascade with the first
detector at 5 MHz (25 x 126/125 = 31.5 MHz, then x 99/5) is exact but runs
both detectors below the 10 MHz minimum, so it is not used. The design uses
all four PLLs, one more than the three that the requirements mention. The
panel timing is the external figure, so it is kept and the PLL count
follows from it.

Each domain has its own reset, asserted asynchronously and released on its
own clock. Toggle flops, their synchronizers and the last-seen copies of a
crossing are not cleared by a domain reset, and a receiving side's last-seen
copy follows its synchronizer while its domain is in reset. A request that
arrives while the receiving domain is in reset is dropped.

============ =============================== ================================== ===============================
Domain       Asserted by                     Effect                             Kept
============ =============================== ================================== ===============================
pix_clk      reset_n low, PLL_LR or PLL_LL   registers to reset values, pose    strip and gamma contents, the
             unlocked                        buffers to identity, both eyes     gamma write queue, toggles and
                                             down and black, panel timing from  last-seen copies, the right
                                             line 0, counters zero, row setup   crossing's write pointer
                                             idle, panel_*_reset_n low, SPI
                                             writes dropped, not-ready set
rx_l, rx_r   reset_n low, the eye's receive  parser back to hunt, link_up low,  Gray row count, mailbox and
             PLL unlocked                    no rows accepted and no strip      its toggle, error toggles
                                             writes, input delays reloaded
                                             (258 cycles) and realigned
tx_r_clk     reset_n low, PLL_LR or PLL_LL   the right crossing's reader        the crossing's write pointer
             unlocked                        restarts four words behind the
                                             write pointer and sends zero
                                             words meanwhile
spi_sck      no reset                        spi_cs_n high clears the bit       nothing else is kept on spi_sck
                                             counter and shift register
osc_clk      reset_n low                     PLL_LR held in reset               none
============ =============================== ================================== ===============================

No port accepts a transfer while the logic behind it is in reset. The SPI
target drops requests while pix_clk is in reset and reports not-ready, the
receiver accepts no rows and writes nothing while its domain is in reset,
and a right panel word is not taken from the crossing while tx_r_clk is in
reset.

Clock crossings
---------------

Every signal that crosses between clocks is listed here. The bound is the
largest routed delay from the launching flop to the first flop of the
receiving side that the crossing tolerates, and the release checks each one
against the routed design.

========== ======== ================================ ================================= ===========
From       To       Signals                          Method                            Bound
========== ======== ================================ ================================= ===========
rx         pix      strip samples                    dual-clock EBR; a row is read     none, by
                                                     only after the count shows it     protocol
                                                     complete, at least 8 rx cycles
                                                     after its last write
rx         pix      row_count_gray (12)              Gray code, two flops (sync_bits)  14.0 ns
rx         pix      mailbox quaternion and C0 (140)  held from row 0 to the next row   28.0 ns
                                                     0, sampled on the toggle
rx         pix      mailbox, error toggles, link_up  two flops, toggle_receive         14.0 ns
pix        rx       rx_enable, HOST_ROWS, DESKEW     two flops; quasi-static, DESKEW   14.3 ns
                                                     taken after 16 stable cycles
spi_sck    pix      write and read requests with     toggle and mailbox held for at    28.0 ns
                    address and data (48)            least 32 spi_sck periods
pix        spi_sck  read holding register (32)       loaded 3 to 5 pix_clk cycles      40.0 ns
                                                     after a request, shifted one
                                                     spi_sck period before the next
pix        spi_sck  status byte (8)                  sampled at the start of a         40.0 ns
                                                     transfer, not synchronized
pix        tx_r     right panel words (52)           dual-clock FIFO of 16 words,      14.0 ns
                                                     Gray pointers, two flops
osc, PLLs  every    resets                           asynchronous assert, two-flop     none
                                                     release (reset_sync)
========== ======== ================================ ================================= ===========

The status byte is sampled without a synchronizer. Each of its bits is a
level that changes rarely, and a sample taken while one changes returns
either value.

Unit interfaces
---------------

The units meet at these interfaces. Widths are in bits, every signal is on
the named clock, and every valid is a single-cycle qualifier.

Receiver to strip buffer (rx clock, one write per plane per cycle at most):

============== ===== ===================================================
Signal         Width Meaning
============== ===== ===================================================
wr_en          1     write the word below into all three planes
wr_row_parity  1     r & 1
wr_word_parity 1     w & 1
wr_addr        12    (s >>> 1) * 168 + (w >>> 1)
wr_red         32    four red samples, column 4w in bits 7:0
wr_green       32
wr_blue        32
============== ===== ===================================================

Receiver to pix_clk: ``row_count_gray`` (12, registered Gray count),
``mailbox_quat`` (128, w in 31:0 to z in 127:96), ``mailbox_c0`` (12),
``mailbox_toggle``, ``link_up`` (level), ``crc_error_toggle``,
``sequence_error_toggle``, ``align_lost_toggle``. pix_clk to receiver:
``rx_enable`` (level).

Row setup request and result (pix_clk): ``req_valid``, ``req_eye``,
``req_row`` (11) from each eye's panel timing, and ``result_valid``,
``result_eye``, ``result_row`` and the six 36-bit words, registered into the
eye's next-row buffer. Each request is answered within 360 cycles even when
both eyes ask at once.

Upgrade headroom
----------------

The field upgrade samples red and blue at positions scaled radially about
each lens center, up to 2 pixels at the corners. It must close on the same
pins, clocks, strip size and floorplan, keep full rotation coverage and grow
no unit by more than a tenth. The strip residency above already includes
its offsets, and its position error is within the bar.

The expected growth of each unit is estimated from the release's
out-of-context sizes (LUTs as placed, carry cells included):

================================ ============== ================================== ==========
Unit                             Release        Upgrade change                     Growth
================================ ============== ================================== ==========
host link receiver, per eye      1,904          none                               none
strip buffer, reader and filter, 3,840          rows, columns, clamps and bank     about 23%
per eye                                         addresses for red and blue apart
                                                from green
row setup, shared                3,479          two more record words per row      about 2%
                                                (the chromatic scale per plane)
reprojection lane                743 to 904     red and blue positions: four       about 20%,
                                                products and adders per lane       4 DSPs
color matrix and gamma, per eye  752            none                               none
panel control and transmitter    about 800      none                               none
register bus                     2,600          lens centers and scales per eye    about 3%
================================ ============== ================================== ==========

The strip reader and the reprojection lanes would grow by more than a
tenth, because this release reads the three planes at one position per lane
and computes one position per lane. The room that the upgrade needs in
these two units is therefore not left, and the README lists it as a known
issue. The row-parameter record, the residency margin and the timing slack
are left as planned.
