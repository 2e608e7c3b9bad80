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
the last four 7-bit words and finds the rotations (0 to 21 slots) under
which the pair shows the sync pattern 1111000. It locks on the first clock
in which all eight pairs show it, each at its lowest matching rotation. In
that clock the sync word of the last pair ends in the newest word, at a
rotation of 15 to 21 slots by the word phase, so the sync words of the pairs
may start up to 15 bit slots (two words and a slot) apart at every word
phase. While locked, the first HDR word after an idle word must be the sync
word, or alignment is lost and the search starts again. link_up is high
while locked.

After a receiver reset, an error, a loss of alignment or while rx_enable is
low, the receiver hunts. It accepts only a row with index 0 and ignores
other rows without an error. After a completed row it expects the next index
with the same frame bit, or index 0 with the other frame bit after row
HOST_ROWS - 1. Any other index is a sequence error. An unexpected row 0 is
still reported but starts a frame, so an eye whose rows stopped relocks on
the next frame. A row whose words come in the wrong order (the CRC word
early or late, a data word missing, a sync word or an idle word in the place
of the I word) counts as a CRC error; the sync word is told from an I word
by its bit 48. A row starts only at a sync word in the first header word
after an idle word, so a sync word that directly follows another row word is
not taken and that row is lost. A host that restarts its line timing while
the receiver takes its rows therefore gives these outcomes, each followed by
a hunt for the next row 0 unless no row is lost:

================================ ===============================================
Restart at word W of a row       Outcome
================================ ===============================================
0 (the line is dropped)          the next row comes in its place: a sequence
                                 error at that row's I word
1 (right after the sync word)    the next line's first word takes the place of
                                 the I word: a CRC error, and a row whose sync
                                 word was taken so is lost with it
2 to 677 (inside the row)        the row is cut: a CRC error at the first word
                                 after the cut
678 (right after the CRC word)   the next row follows the CRC word and is
                                 lost: a sequence error at the row after it
679 and later                    no row is lost, and no hunt
================================ ===============================================

Rows that are not accepted are not written to the strip.

Input delays
~~~~~~~~~~~~

Each data pair passes through a DELAYF of 128 taps of 25 ps before its
IDDR71B, so a bit of 2.050 ns spans about 82 taps. The receiver finds the
tap of every pair itself by an eye search and holds the result in the kept
taps. When the override is selected (``use_deskew``, EYE_CONTROL bit 0) the
DESKEW taps are used instead and no sweep runs.

A tap set is applied by a load: every DELAYF is reset to tap 0 and then
stepped up to its tap, which takes 258 receiver cycles, and the aligner is
held meanwhile. A load follows every change of the selected taps and every
receiver reset, so a reset always returns the delays to the kept taps, or
to the DESKEW taps in override. DESKEW is taken once it has been stable for
16 receiver cycles. The link locks at the first sync word after the load.

Eye search
~~~~~~~~~~

A sweep tests one tap per host row on the sync word of the row, with all
eight pairs at the same tap. The sync word is the only word with an edge on
every pair, because idle words are zero on pairs 0 to 6, and every pair
shows 1111000 in it.

The sweep starts with a line phase search on pair 7, the only pair on which
the sync word can be told from every other word by itself: only the sync
word has four ones in a row there, and the word after it is the I word. The
receiver looks on pair 7 for the 15 bits 0000 0001111 0001 in wire order
(the end of an idle word, the sync word and the start of the I word) at
every bit offset. Pair 7 is set in turn to taps 0, 32, 64 and 96, the other
pairs to tap 0, and each setting is loaded and then watched for 720 cycles,
so at least one of them lies 25 taps or more from a bit edge. The clock of
the first match fixes the line phase, and a host line is taken as 704
receiver cycles from then on.

All pairs are then loaded with tap 0. Every following line tests the
current tap and then loads the next one, up to tap 127. In each line every
pair is read in a window of seven words (49 bits), placed so that the first
bit of pair 7's sync word as seen in the phase search falls on one of
bits 18 to 24 of the window. A sync word is therefore seen on any pair that
is within 18 bit slots of pair 7, which covers the 15 slots that the
aligner accepts and the 2 slots that the sweep moves a pair. Each window is
read in wire order, and on each pair:

* the tap passes when the earliest run of four ones in the window follows
  at least three zeros inside the window. The window slot of the first of
  these ones is the position of the tap;
* otherwise the tap fails.

A line in which pairs 0 to 6 read only zeros in their windows carries no
row (vertical blanking). It tests no tap, and the tap is tested in the next
line. The two middle ones of the sync word have no edge next to them, so a
row is recognized at every tap. When no row is seen for HOST_ROWS lines the
sweep starts again with the line phase search.

A window is a run of consecutive taps that pass at the same position. A tap
that fails, or that passes at another position, ends the run. When the
delay crosses a bit edge, the neighbouring bit's pattern appears one slot
away, and the aligner would accept it under another rotation. The sweep
counts such a tap as failing, so a run ends at every bit edge, whether the
sampler there returns a broken word or a shifted one. A window counts only
when it has a failing tap on both sides and is at least 16 taps (0.4 ns)
wide. A run that starts at tap 0 or still passes at tap 127 therefore does
not count, and neither does the short run at the old position that a
sampler returning the neighbouring bit on both sides of an edge leaves
inside the edge. Each pair takes the widest window that counts (the first
of equal ones), and its kept tap becomes start + floor((width - 1) / 2).
Such a pair is found. A pair without a window that counts is placed from a
single bit edge or keeps its tap, as given under Pairs without a window.

A window that counts holds a whole eye within taps 0 to 127. With a failing
region of one tap at each edge and a bit of 82 taps, a pair is found when
one of its eye centers lies between taps 41 and 86. Centers repeat every 82
taps, so 46 of the 82 phases of a pair against the receive clock are found,
and more when the failing region at each edge is wider. A host that sends
its clock aligned with the data edges puts the centers near tap 41, at the
lower end of this range, so many of its pairs see only one bit edge inside
the range. Those pairs are placed half a bit from that edge.

While a sweep runs the aligner is held, link_up is low and no row is
accepted. Once the host sends rows, a sweep takes:

================================ ======================== ===============
Step                             Receiver cycles          Full size
================================ ======================== ===============
line phase search                at most 4 x 990          5.6 lines
taps 0 to 127                    128 host rows            1.293 ms
host blanking lines inside       blanking of the frame    12 lines
placement and final load of the  33 + 258                 0.4 lines
kept taps
total                                                     146 lines,
                                                          1.48 ms
================================ ======================== ===============

The receiver bench measures full-size sweeps with a nominal host clock,
from the first cycle of the sweep to the end of the final load. A sweep
started at host row 1000, which crosses the 12 blanking lines, took
1.445 ms (143.0 lines), and a requested sweep inside a frame took
1.323 ms (131.0 lines). In both the line phase search matched at the
second setting of pair 7 (1,769 cycles), where the table allows all four
(3,960 cycles, 2,191 or 3.1 lines more), and the placement took 33 cycles
and the final load 259 to 260 cycles. A sweep that needs all four settings
(pair 7 reading zeros at taps 0, 32 and 64) and starts at host row 988
took 3,929 cycles in the line phase search and 1.4755 ms (146.1 lines) in
all, within the 1.48 ms of the table.

A sweep starts on any of these events, while rx_enable is high and the
override is off:

* a rise of rx_enable. reset_n holds rx_enable low, so this covers the end
  of a board reset too. The last-seen copy of rx_enable is not cleared by a
  receiver reset, so a receiver reset alone never looks like an enable. A
  rise that comes while the receiver is in reset is kept, and the sweep
  starts when the reset ends;
* a change of ``sweep_toggle`` (a write of 1 to EYE_CONTROL bit 1). A
  request that reaches the receiver while it is in reset is dropped, like
  every other toggle crossing;
* a whole host frame without an aligned row on the kept taps, measured as
  HOST_ROWS times 704 receiver cycles (10.99 ms at full size) since the end
  of the last receiver reset, sweep or aligned row. An aligned row is a sync
  word found in place while the aligner is locked, whatever its CRC.

A receiver reset during a sweep ends it. The kept taps are loaded when the
reset ends, and the sweep then starts again from the line phase search. A
sweep request that reaches the receiver in the last cycle of its reset is
dropped, and one that reaches it in the first cycle after the reset is
taken, so a second sweep follows the restarted one. A fall of rx_enable or
a set override ends a sweep without a repeat, and while either lasts no
event starts one. The kept taps are loaded at once after a fall of
rx_enable, and no row is accepted until the sweep that its next rise
starts has completed. A DESKEW write without the override has no effect
on a running sweep. Clearing the override loads the kept taps and starts
no sweep.

Rows that stop during a sweep leave it at its current tap, because a line
without a row tests no tap. When rows return within HOST_ROWS lines the
sweep goes on from that tap. When no row is seen for HOST_ROWS lines it
starts again from the line phase search, stays in phase 1 and completes
once rows return. The first row accepted after a sweep, or after a load in
override, is the first row 0 whose sync word follows the load.

Every tested line also looks for pair 7's phase pattern in cycles 3 to 5
of the line, within a word of cycle 4, on which the line phase search
matched, because the sweep moves pair 7 by at most two bit slots. Pixel
words never show the pattern, since DE is 1 and HDR 0 in them. After 50
tested lines in a row without the pattern the sweep starts again from the
line phase search, which covers rows that return within HOST_ROWS lines
with another line phase. A tap of pair 7 that lies 25 taps or more from a
bit edge samples the pattern cleanly, the premise of the line phase
search, so in the right line phase at most 49 taps in a row can miss it.
A sweep whose rows return out of phase takes up to 50 tested lines longer
than the table before it starts again, and the restarted sweep then takes
the table's time.

Pairs without a window
~~~~~~~~~~~~~~~~~~~~~~

A pair that is not found is placed half a bit from the bit edge that the
sweep measured on it, when there is exactly one. A long run is a run of at
least 16 taps that pass at one position, whether it counts as a window or
not. Every long run that neither starts at tap 0 nor reaches tap 127 counts
as a window, so a pair that is not found has at most two long runs. The
pair has a measured edge when it has two long runs at different positions,
a lower run from tap 0 to tap a and an upper run from tap b to tap 127.
Its band is taps a + 1 to b - 1. The band can hold failing taps and short
runs at either position, and it is empty when the position changes from one
tap to the next. Every other pair that is not found keeps its kept tap from
before the sweep, which includes a pair on which every tap passes at one
position and a pair on which no tap passes.

The bit width P, in taps, is the mean period of the pairs found in the same
sweep. The period of a found pair whose window starts at tap s and is w taps
wide is the window plus the band on one side of it:

* when a long run follows the window, the first tap of the next one minus
  s (the window and the band above it). The run that still passes at
  tap 127 counts;
* otherwise, when a long run precedes the window, s + w - 1 minus the last
  tap of the nearest one (the window and the band below it);
* otherwise the pair gives no period.

With n periods that sum to S, P = floor((S + floor(n / 2)) / n), the mean
rounded to the nearest tap with halves rounded up. P is 82 when n is 0.

The pair is set on the side of its longer run, the lower one when both are
equally long (a + 1 and 128 - b taps). On that side it takes the middle of
a window of v taps next to its band, by the rule for a found pair, and the
result is limited to the chosen run:

.. code-block:: text

   v     = P - (b - a - 1)
   lower: tap = clamp(a - v + 1 + floor((v - 1) / 2), 0, a)
   upper: tap = clamp(b + floor((v - 1) / 2), b, 127)

floor rounds toward minus infinity. As an example, a pair whose eye center
lies at tap 38, with a bit of 82 taps and a band of taps 75 to 83 (a = 74,
b = 84), gets v = 73 from P = 82. Its lower run is the longer, and its tap
is 2 + 36 = 38. A pair placed from one edge keeps its found bit clear, its
width is the length of its chosen run (16 taps or more), and its tap becomes
its kept tap as for a found pair.

The mean and the placement take 33 receiver cycles after the result of
tap 127, and the status changes at their end.

Kept taps and reload
~~~~~~~~~~~~~~~~~~~~

The kept taps, the sweep results and the status are held in flops that no
reset clears. They are set at configuration (every kept tap 41, half a bit)
and changed only by a completed sweep. After every receiver reset, a PLL
unlock included, the kept taps are loaded again once the receive PLL has
relocked, so a cable that is pulled and returns with the same skew locks at
the next sync word and the eye shows the next host frame, even when it
returns late in a host frame (at host row 1000, for example). A cable that
returns with another skew can fail to align for a host frame, then sweeps,
and is shown from the first host frame after the sweep.

Status
~~~~~~

The receiver reports the search in ``search_status`` (eye_search_status_t)
on its own clock:

=============== ===== ========================================================
Field           Bits  Contents
=============== ===== ========================================================
taps            8x7   kept taps, pair k in taps[k]
widths          8x7   in the last completed sweep, the width in taps of a
                      found pair's window, the length of the chosen run of a
                      pair placed from one edge, and 0 for a pair that kept
                      its tap
found           8     bit k set when pair k had a window that counts in the
                      last completed sweep
phase           2     3 override, else 1 while a sweep runs or is due to
                      start, else 2 when the last completed sweep left a pair
                      without a window that counts (placed from one edge or
                      not), else 0
sweeps          8     completed sweeps, wrapping
update_toggle   1     changes with every change of another field
=============== ===== ========================================================

taps, widths, found and sweeps change together, in the cycle in which a
sweep completes. Every field is held stable from a change of update_toggle
to the next, and update_toggle changes at most once in 16 receiver cycles,
so the pix_clk side can copy the record as a mailbox. No field is cleared
by a receiver reset.

A sweep is due to start during a receiver reset that ended one or in
which rx_enable rose, and after a request or a missing frame until its
first cycle. The phase therefore stays 1 through a reset that interrupts
a sweep and between a sweep and the one that a request made during it
adds, while the sweep count and the kept taps change as each sweep
completes. The phase can show 1 one receiver cycle before link_up falls.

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
36-bit words and eight 16-bit spare values (Upgrade arithmetic) for the two
lanes of that eye.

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

Operand transport
~~~~~~~~~~~~~~~~~

The row setup runs one program for both eyes on a shared multiply-accumulate
and takes each eye's parameters from that eye's active buffer through a
frame operand port. Each eye has its own port, which is part of the row
setup but placed in the eye's region beside its register file (Floorplan).
A port holds the eye's two reciprocal units and two registered
multiplexers over the active buffer. The first gives the operand word of
the first multiplier input (FX, FY, PCX, PCY, the twelve pose words, the
lens center and the two scales), the second that of the second input (TS,
FX, FY, IFX and IFY), in the formats of the table above.

The sequencer stages each micro-op from the program EBR in a fabric
register, because the EBR's output is too slow to cross to an eye's region
in the same cycle. Beside the staging register each port has its own code
register, which takes the micro-op's register codes when the step belongs
to the port's eye and REG_ROW (no frame operand) otherwise, so the two
ports' multiplexers share no decode logic. Each port registers its words at the end of that cycle,
and one cycle later, when the micro-op reaches the operand stage, the
operand registers take the word of the port of the eye that the row
belongs to. The staging register makes the pipeline one cycle longer than
in the first release, so every record comes one cycle later: at most 315
cycles after its request with the other eye asking, and 351 for a request
in its own frame-start cycle (warp bench). Between the regions each eye has 14 code
bits out, and two 36-bit words and one busy flag back, each a
register-to-register path of one pix_clk cycle. The reciprocal start
(reset to one, so the reciprocals also run after reset) stays in the
sequencer, and a grant waits for the eye's frame start, the reciprocal
start and the busy flag.

The ports read the active buffer while the row runs, for 154 cycles from
the grant, so the buffer must not be copied during a row of the same eye,
or the row would combine two frames. The panel timing guarantees this. An
eye's requests and its frame start come only in the first cycle of a line,
and from different lines unless V_ACTIVE >= V_TOTAL. A request is answered
within 360 cycles, so with H_TOTAL at 360 or more (720 in operation) the
row has ended before the next line starts. When V_ACTIVE >= V_TOTAL puts a
request in the frame-start cycle, the grant waits for the copy and the
reciprocals, and the row uses the new frame throughout. The row setup
reports in simulation any frame start of an eye while a row of that eye
runs, and the warp bench shows the report once (``make -C tb/unit/warp
row-guard``).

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

(x6, y6) is the position of green. Red and blue are sampled at green's
position plus a plane offset in 1/64 pixel. Each lane holds one more
accumulator for each offset (red x, red y, blue x, blue y), loaded and
advanced like XA, YA and WA. S is the offset's start value, spare[j] of the
record (2^-8 pixel), and T its step per cycle, spare[j + 4] (2^-20 pixel),
both signed 16-bit words that the release row setup sets to zero:

======= ======== ===================== ===================================
Name    Width    Units                 Lane 0 start, lane 1 start
======= ======== ===================== ===================================
OA_j    28       2^-20                 S << 12, (S << 12) + (T >>> 1)
======= ======== ===================== ===================================

With P_j the eye's saturated static offset (PLANE_RED and PLANE_BLUE), each
sample uses:

.. code-block:: text

   o_j   = P_j + ((OA_j + 2^13) >>> 14)                  1/64 pixel
   o_j   = clamp(o_j, -128, 128)                         red x, blue x
   o_j   = clamp(o_j, -80, 80)                           red y, blue y
   red   = (x6 + o_0, y6 + o_1)                          s14.6, 21 bits
   blue  = (x6 + o_2, y6 + o_3)

The sums are taken at 21 bits and never wrap. With every spare value zero
the offsets are the static ones. A lane presents the red, green and blue
positions 12 cycles after its active cycle, and each plane then goes
through the edge handling below on its own.

A lane holds the record's spare values from its row load and loads the
offset accumulators from them nine cycles later, so two row loads must be
at least nine cycles apart. Rows load once per line (720 cycles).

Edge handling and strip window
------------------------------

Each of the three planes goes through these steps with its own position,
so red and blue get their own rows, columns, fractions and flags. COLS =
1344, ROWS is the register HOST_ROWS (1088). n is the number of rows of the
current host frame complete at the start of the output row (see Strip
buffer). Lane 0 with the plane's position (x6, y6), 21 bits:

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
final yi and yi + 1 of the same plane, and its vertical fraction is
clamp(y6_1 - 64*yi, 0, 64). Its image flag follows the same tests on its
own x6 and y6. The plane's read window covers columns 4*wb to 4*wb + 7 with
wb = xi_0 >>> 2 of that plane, so lane 1 is clamped into it:

.. code-block:: text

   if xi_1 < 4*wb:          xi_1 = 4*wb,     fx_1 = 0,  strip flag
   elif xi_1 > 4*wb + 6:    xi_1 = 4*wb + 6, fx_1 = 64, strip flag

Lane 1's strip flag is also set whenever lane 0's row window clamp of the
same plane fired.

A lane sample has one strip flag, set when the strip flag of any of its
three planes is set, and one image flag formed in the same way. The eye's
STRIP_CLAMPS counter adds one for every lane sample whose strip flag is set,
and IMAGE_CLAMPS one for every lane sample whose image flag is set, never
three. The flags are delayed to the output cycle of the pixel that the
sample produces and gated by the same select that sends that pixel as video
or black, so a sample is counted exactly when its pixel is sent as video,
across changes of the eye state too. With all plane offsets zero the three
planes clamp together, and the output and both counters are those of a
single position per lane.

Bilinear filter
---------------

Each channel is filtered at its own plane's position, with that plane's
indices and fractions, from that plane's four banks. With p00 and p01 from
row yi (columns xi and xi + 1) and p10, p11 from row yi + 1:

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
(g_0, g_1, g_2), or (0, 0, 0) while the eye is black. A test pattern
replaces it in PATTERN modes 1 to 7 (Production test).

Strip buffer
------------

Each eye's strip is planar. Each of the red, green and blue planes has four
banks, selected by row parity and by the parity of a word of four
consecutive columns. Each bank is 3072 words of 32 bits in eight EBRs of
4096 x 4 bits, with its write port on the receiver's clock and its read port
on pix_clk. The bank registers its write port, so a write reaches the EBRs
one receiver cycle after the receiver issues it, and every EBR output drives
one flop with no multiplexer behind it (Floorplan).

A source row r (0 to ROWS - 1) goes to slot s = r mod 36. Column word
w = c >>> 2 (0 to 335) of row r is in bank (r & 1, w & 1) of each plane at
address (s >>> 1) * 168 + (w >>> 1). Byte b of the word (bits 8b+7:8b) is
column 4w + b.

Every plane is read at its own position. For an output cycle the reader
reads rows yi and yi + 1 and words wb and wb + 1 of each plane's own edge
handling from that plane's four banks, each bank at its own address, so all
twelve banks are read once per cycle. Lane 0 takes columns xi_0 and
xi_0 + 1 and lane 1 columns xi_1 and xi_1 + 1 of the same plane from the
eight columns read in each row.

The read path takes 15 pix_clk cycles from the positions to the filtered
pixel, and every plane runs through it alone:

===== ===============================================================
Cycle Work
===== ===============================================================
1     positions and n registered
2     image clamp of both lanes
3     row window clamp, lane 1 column window
4     lane 1 vertical fraction, crossbar selects, slot digit sum
5     slot modulo 9
6     bank addresses registered
7, 8  bank read, the second register outside the EBR
9     crossbar: each of a lane's four bytes is chosen from the eight
      bytes of the two banks of one row parity
10    rows put in order, horizontal differences
11    horizontal products
12    horizontal lerps
13    vertical differences
14    vertical products
15    vertical lerps, flags
===== ===============================================================

The crossbar selects (bank word parity and byte) are worked out in cycle 4
and travel with the sample, so the multiplexers after the banks have only
registered selects and eight inputs.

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
of the corners moves green by 5.17 rows for pitch alone, 5.20 for yaw alone
and 1.76 for roll alone, and by -12.22 to +12.20 rows with all three at the
worst signs.

Red and blue add the vertical part of their plane offsets. The static
offsets reach 1.25 pixels vertically and 2 pixels horizontally, and a
horizontal offset moves no row. The upgrade's chromatic offset of 2 pixels
at a panel corner has a vertical part of 1.25 pixels on the panel, which
the keystone stretches to 1.30 rows in the source at the limit rates. The
lanes saturate the sum of the static and chromatic offsets to the same
limits, so no plane reaches more than 1.25 rows beyond green. The
excursions about v + 32 are:

==================================================== ================== ==================
Planes and offsets                                   Excursion, rows    Rows read
==================================================== ================== ==================
green, or any plane with horizontal offsets only     -12.22 to +12.20   v + 19 to v + 45
release, vertical static offsets of +/-1.25 pixels   -13.47 to +13.45   v + 18 to v + 46
upgrade, chromatic offsets alone (exact positions)   -13.52 to +13.50   v + 18 to v + 46
upgrade, chromatic and static offsets, saturated     -13.47 to +13.45   v + 18 to v + 46
==================================================== ================== ==================

The figures come from the model's analysis over every sign combination of
the three rates, prediction errors of -2, 0 and +2 ms, and static offsets
at their limits along each axis with both signs on red and on blue (run
record Model accuracy and strip residency).

At the start of row v the window is rows n - 34 to n - 1, and the frame
lock keeps n between v + LEAD - 1 and v + LEAD + 1. Rows up to v + b are in
the window when v + LEAD - 2 >= v + b, and rows from v + a when
v + LEAD + 1 - 34 <= v + a. Hence b + 2 <= LEAD <= a + 33:

=========================================== ================ ============= ==========================
Case                                        Rows read        LEAD range    Margin at LEAD 50, rows
=========================================== ================ ============= ==========================
no vertical offsets                         v + 19 to v + 45 47 to 52      2.78 below, 3.80 above
release and upgrade, offsets at the limits  v + 18 to v + 46 48 to 51      1.53 below, 2.55 above
vertical offset of 2 pixels (not allowed)   v + 17 to v + 47 49 to 50      0.78 below, 1.80 above
=========================================== ================ ============= ==========================

The range that holds for every offset the registers allow, in the release
and in the upgrade, is LEAD 48 to 51, and LEAD resets to 50. A vertical
offset of 2 pixels would leave only 49 and 50, so the vertical part of
every plane offset (static, chromatic or their sum) is limited to 1.25
pixels. The margins are taken from the fixed-point rows read, in which the
upgrade's saturated sum keeps the release's figures.

Beyond the limits, samples clamp and are counted. Without vertical offsets
they start at 1.22 times the limit rates, with vertical offsets at the
limit at 1.12 times, and with the exact chromatic offsets alone at 1.12
times. None clamp at yaw 95 degrees/s with the other two rates at their
limits, offsets included.

Position error budget
---------------------

The bar is 1/16 pixel (0.0625) between the position at which the bridge
samples a plane and a double-precision reference that interpolates the
poses spherically and divides exactly. The reference for red and blue is
green's reference plus the static offset in the release. In the upgrade it
is the panel position scaled radially about the lens center and then
reprojected with the row's rotation, plus the static offset, with the sum
saturated to the offset limits wherever a static offset is set.

================================================ ============ ============
Contribution, pixels                             Release      Upgrade
================================================ ============ ============
rounding of x6 and y6 to 1/64, each axis         0.0078       0.0078
rounding of the offset to 1/64, each axis        none         0.0078
lane 1 clamped into lane 0's row pair            0.0156       0.0312
pose interpolation, row setup, accumulators and  0.0064       0.0064
reciprocal, before the rounding
offset line along the row, before the rounding   none         0.0179
vertical sum saturated at 1.25 rows              none         0.050
worst measured total                             0.0201       0.0587
================================================ ============ ============

The measured totals come from every pixel of every row over the
trajectories of Strip residency, with every set of static offsets. A static
offset is a whole number of 1/64 pixel, so the release places red and blue
exactly as accurately as green. In the upgrade the two lanes round their
offsets apart, so lane 1 can sit one more 1/64 step from lane 0's row pair.
The offset line is the largest difference between the lanes' accumulated
offset and the exact offset, found at the ends of rows. The saturation term
appears only at the panel corners, where the exact vertical offset reaches
1.30 rows. Without it the upgrade's worst error is 0.0377 pixel. With it
the bar is met with 0.004 pixel to spare at the reset lens center and
scale, and with 0.0014 pixel at the corners of the lens center and scale
range (Chromatic upgrade).

The linear interpolation of the raw quaternion components assumes that the
host sends frame poses with a non-negative dot product, which it can always
do by negating one of them.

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
V_SYNC_START    1080    VS asserted from h = 0 of this line
V_SYNC_END      1084    VS deasserted from h = 0 of this line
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
row cut short (words in the       at the first word after the cut, plus 8 rx and
wrong order)                      3 pix_clk cycles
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

==================== ============ ========= ============ =========================================
Clock                Nominal      Tolerance Constrained  Use
==================== ============ ========= ============ =========================================
osc_clk              25 MHz       50 ppm    25.0013 MHz  reset sequencing, PLL reference
cascade_clk          10.6164 MHz  50 ppm    10.6170 MHz  PLL_LR output, PLL_LL reference
tx_eclk              249.4863 MHz 50 ppm    249.4988 MHz transmit gearing, PLL_LL fed by PLL_LR
pix_clk              71.2818 MHz  50 ppm    71.2854 MHz  every panel-side unit, row setup, registers
tx_r_clk             71.2818 MHz  50 ppm    pix_clk      right transmitter gearbox, same net as pix_clk
rx_l_eclk, rx_r_eclk 243.936 MHz  300 ppm   244.0092 MHz receive gearing, PLL_UL and PLL_UR
rx_l_clk, rx_r_clk   69.696 MHz   300 ppm   69.7170 MHz  receiver, strip write ports
spi_sck              <= 25 MHz    none      25.0000 MHz  SPI shift register
==================== ============ ========= ============ =========================================

The board oscillator is specified to +/-50 ppm and the host oscillator to
+/-300 ppm (the testbench drifts the host clocks by up to about 270 ppm).
Every clock is constrained at the fastest rate that its oscillator allows,
the nominal rate times (1 + tolerance), rounded up in the fourth decimal
place of a MHz, and every clock of the panel side follows the board
oscillator through the PLLs and dividers. spi_sck is bounded by the SPI
controller's highest rate, which carries no tolerance.

The transmit edge clock leaves PLL_LL through the edge clock bridge
(ECLKBRIDGECS and BRGECLKSYNC1 on the left edge), which drives ECLK1 of
banks 6 and 3. The routing graph reaches CLKDIV1 on both edges from that
bridged clock, so a divider on each side, as planned, is possible in the
device. The place and route tool cannot build it: its packer gives every
CLKDIVF on an edge clock net the first divider site that the net reaches
without checking that the site is free, so a second divider on the bridged
clock lands on the site of the first and packing stops with "failed to
route bank 3 ECLK1 to X126/Y46/CLKDIV1.CLKI". One CLKDIVF therefore makes
pix_clk, and tx_r_clk is the same net. The packer places that divider on
the right edge (CLKDIV1 at X126/Y46, fed from bank 3 ECLK1), so the right
transmitter takes its slow clock from a divider of the edge clock it
receives, and the left transmitter takes pix_clk from the right edge
through the primary clock network.

The gearing needs the slow clock of every ODDR71B to come from a CLKDIVF on
its own edge clock, started with it by the ECLKSYNCB stop and divider reset
sequence, so that each word is taken on a fixed edge clock cycle. The
routed insertion delays that would check the left side cannot be taken
from this tool: its timing model gives 0 ps from a DCCA to every clocked
pin and from an edge clock buffer to every gearing cell, and fixed figures
for the hops before them (150 ps from CLKDIVF to DCCA, 200 ps from
ECLKSYNCB to an edge clock buffer). The phase between pix_clk and the bank 6
edge clock at the left ODDR71B cells is therefore not checked. The right
eye's crossing FIFO and its reset are kept, so a second divider needs no
logic change.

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
                                             line 0, counters zero, row setup   crossing's write pointer, the
                                             idle, panel_*_reset_n low, SPI     sweep request toggle, the eye
                                             writes dropped, not-ready set      search status copy and its
                                                                                synchronizer
rx_l, rx_r   reset_n low, the eye's receive  parser back to hunt, link_up low,  Gray row count, mailbox and
             PLL unlocked                    no rows accepted and no strip      its toggle, error toggles, the
                                             writes, input delays reloaded to   kept taps, the eye search
                                             the kept taps (258 cycles) and     status and its toggle, the
                                             realigned                          last-seen copies of rx_enable
                                                                                and of the sweep request
tx_r_clk     reset_n low, PLL_LR or PLL_LL   the right crossing's reader        the crossing's write pointer
             unlocked                        restarts four words behind the
                                             write pointer and sends zero
                                             words meanwhile
spi_sck      no reset                        spi_cs_n high clears the bit       nothing else is kept on spi_sck
                                             counter and shift register
osc_clk      reset_n low                     the three edge clock start         the four PLLs and their lock.
                                             sequences return to their first    No pin or register resets a
                                             step: dividers and gearing cells   PLL (RST tied low)
                                             held in reset, then, once the
                                             lock of its PLLs is seen, the edge
                                             clock stopped, the dividers and
                                             gearing released and the edge
                                             clock started (Pin and bank
                                             plan). The pix_clk, tx_r_clk and
                                             receiver resets last until their
                                             sequence ends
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
                                                     complete; the count changes one
                                                     rx cycle after the row's last
                                                     EBR write
rx         pix      row_count_gray (12)              Gray code, two flops (sync_bits)  14.0 ns
rx         pix      mailbox quaternion and C0 (140)  held from row 0 to the next row   28.0 ns
                                                     0, sampled on the toggle
rx         pix      mailbox, error toggles, link_up  two flops, toggle_receive         14.0 ns
pix        rx       rx_enable, HOST_ROWS, DESKEW     two flops; quasi-static, DESKEW   14.3 ns
                                                     taken after 16 stable cycles
pix        rx       EYE_CONTROL use_deskew and       two flops (level), toggle_receive 14.3 ns
                    sweep request toggle (2)         (request)
rx         pix      eye search status (130)          held at least 16 rx cycles from   28.0 ns
                                                     each change of its toggle,
                                                     copied on the synchronized
                                                     toggle
spi_sck    pix      write and read requests with     toggle and mailbox held for at    14.0 ns
                    address and data (32, and 39     least 32 spi_sck periods; the
                    in each eye's copy)              panel test unit's read word
                                                     samples the copy in every
                                                     cycle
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

The panel test unit registers its read word from the eye's request copy in
every cycle, and the register file takes that word in the cycle of the read
strobe. The strobe comes one cycle after the second flop of the request
toggle's synchronizer takes the toggle, and the first flop takes it at the
earliest one pix_clk period (14.03 ns) before that second flop. The copy
changes at the same spi_sck edge as the toggle, so its routed delay to the
read word must stay within one pix_clk period, and the bound of every
spi_sck to pix_clk path is 14.0 ns from release 2.3 on (28.0 ns before).

The status byte is sampled without a synchronizer. Each of its bits is a
level that changes rarely, and a sample taken while one changes returns
either value.

Floorplan
---------

Each eye is held in its own half of the device, beside its links: the left
eye (receiver on bank 7, strip, lanes, color stage, panel test unit and
transmitter on bank 6) in columns 1 to 66 of the place and route grid, and the right eye (banks 2
and 3) in columns 60 to 125. Each eye's part of the register bus (its
register file and pose buffers) and the row setup's frame operand port of
the eye go with the eye. The register bus core
and the row setup are held in columns 40 to 86 and rows 1 to 45, in the
middle of the top edge near the SPI pins. The regions are set by
flow/floorplan.py before placement, and the placer is free inside them.
The carry-in cells that the packer puts at the head of each carry chain
have no instance name, so each takes the region of the first named cell
down its chain.

The address decode and read multiplexers of an eye's register file reach
several hundred LUT inputs from a few address bits, so each eye's register
file keeps its own copy of every SPI request to that eye: the data word,
and for each group of 16 registers (word offsets 0x00 to 0x0F, 0x10 to
0x1F, 0x20 to 0x2F and 0x30 to 0x3F) the offset within the group and a flag
that the request is for the group. Each group's copy drives only that
group's write decode and read multiplexer, and the eye's read word is the
word of the flagged group. The copies are loaded at the same spi_sck edge
as the request mailbox of the register bus core and cross to pix_clk in
the same way, so register timing is unchanged. Each loads only for
requests to its own group, which keeps synthesis from merging the copies
with each other or with the mailbox. The register bus core keeps the mailbox for
the global registers, the gamma tables and the read source, with 16 data
bits. The frame-start copy strobe of each eye's register file also starts
the row setup's frame for that eye, so its clock enables are driven from
inside the eye's region (run record Routing margin).

Per-eye logic stays per eye. Synthesis merges flops and logic of the two
eyes when they compute the same thing from the same inputs, and such a
merged cell drives both eyes across the device. Where an eye derives
values from a global register (the panel control's line and frame limits
from H_TOTAL and V_TOTAL, the strip's row limits from HOST_ROWS), it keeps
its own copy of the register, one pix_clk cycle later, whose initial value
differs by eye, so nothing after the copy can be merged. A global register
takes effect in the eye one cycle later than before, which only matters
in the cycle of a write. flow/cross_eye_nets.py (``make cross-eye``, a CI
stage) lists every net of the synthesized netlist with cells of both eyes
and fails on any net without a reason in flow/cross_eye_reasons.tsv; the
reasons are the shared signals of this specification and the interface:
the SPI request and its decode, the global registers, the gamma write
bus, the spare values of the row record and the pix_clk clock and reset.

A free head on a chain held in a region left the
analytical placer unable to legalize the chain on one seed.
nextpnr does not keep every constrained cell inside its region: on each
placement checked by flow/check_regions.py (``make floorplan-check``), 15 to
33 of the 61,603 constrained cells, register bus decode logic and a few row
record flops, sit outside it, by up to 15 columns or 14 rows among the
cells that the check lists (run record Release
2.0, section Routing of the committed seed).

The EBRs lie in four rows (grid rows 22, 46, 70 and 82) and the multipliers
in three (rows 10, 34 and 58), 52 sites to a row. Each strip bank of 3072
words of 32 bits is eight EBRs of 4096 x 4 bits. The same bank in six EBRs
of 1024 x 18 bits needs a three-way multiplexer on every read bit, and its
EBR outputs alone made 2,304 of the design's fabric connections, so the
two extra EBRs per bank are spent to avoid it.

========== ======= ============================== ========= ========== =======
Resource   Device  Per eye                        Left half Right half Shared
                                                  (x <= 62) (x >= 64)
========== ======= ============================== ========= ========== =======
EBR        208     101 (96 strip, 3 gamma,        108       100        1
                   2 reciprocal)
Multiplier 156     58                             81        75         4
========== ======= ============================== ========= ========== =======

The right half holds 100 EBRs against the 101 of an eye, so the two regions
overlap in columns 60 to 66, which hold 12 EBRs. The design uses 203 of the
208 EBRs and 120 of the 156 multipliers.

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
``result_eye``, ``result_row``, the six 36-bit words and the eight spare
values, registered into the eye's next-row buffer on ``result_valid``. The
spare values are valid only in that cycle. Each request is answered within
360 cycles even when both eyes ask at once.
The eye's active buffer must not be copied while a row of that eye runs
(Operand transport).

Register file to panel test unit (pix_clk): the eye's request copy for
group 0x30 (``test_request_t``: write strobe, offset, bits 23:0 of the word)
and bits 23:11 of the active LENS_CX and LENS_CY, and back the registered
read word (32) for offsets 0x3C to 0x3E (Production test).

Chromatic upgrade
-----------------

The field upgrade samples red and blue at positions scaled radially about
each lens center, up to 2 pixels at the corners. It closes on the same
pins, clocks, strip size and floorplan as the first release, keeps full
rotation coverage and grows no unit by more than a tenth. The first release
already sampled every plane at its own position and held the offset
accumulators in every lane (Reprojection), so the upgrade changes only the
row setup, which computes the eight spare values of every row record, and
the register bus, which holds the lens centers and scales. With both scales
at zero (their reset value) every spare value is zero, and the output and
counters are those of the first release.

Upgrade arithmetic
~~~~~~~~~~~~~~~~~~

Scaling a panel position about the lens center by 1 + k moves the
homogeneous source coordinates X, Y and W of the row by k times their
difference from those of the lens center (Xc, Yc, Wc). The exact offset in
the source is therefore

.. code-block:: text

   dx = k * (X*Wc - Xc*W) / (W * W'),   W' = W + k*(W - Wc)

and dy likewise with Y. Both numerators are linear along the row. The row
setup takes W' as W, which changes the offset by less than 10^-4 of itself
at the limits, forms 1/W^2 by two Newton steps from 1, and evaluates the
offset for a unit scale at columns 188 and 1092. A line through a parabola
over columns 0 to 1279 has its smallest largest error when it passes
through these two columns. The line through the two values gives the start
value at column 0 and the step per cycle, and each plane's scale multiplies
them.

The static offsets are not folded into the start values. The lanes add
them as in the release, so the lanes' static inputs need no change. A fold
would give the same sums, since a static offset is a whole multiple of 2^14
in the accumulator's units.

Upgrade inputs per eye, frame parameters copied at frame start like FOCAL_X:

============ ================= ===============================================
Name         Format            Meaning
============ ================= ===============================================
LCX, LCY     u12.12            lens center on the panel, reset 639.5 and 511.5,
                               any value of the field
RS, BS       14 bits, 2^-20    red and blue scale, signed, -8192 to 8191, 2561
                               gives 2 pixels at the corners of the reset
                               geometry
============ ================= ===============================================

For row v, with the named results of Row setup, every result below is a
36-bit word:

.. code-block:: text

   dlx = LCX - PCX                                       s12.12
   dly = LCY - PCY
   b   = (v << 12) - LCY
   Xc  = (m00*dlx + k01*dly + m02*FX) >>> 20             2^-22 units
   Yc  = (k10*dlx + m11*dly + m12*FY) >>> 20
   Wc  = (k20*dlx + k21*dly + (m22 << 22)) >>> 20        2^-32 units
   Px  = (Wc*m00 - Xc*k20) >>> 30                        2^-32 units
   Qx  = (Wc*k01 - Xc*k21) >>> 30
   Py  = (Wc*k10 - Yc*k20) >>> 30
   Qy  = (Wc*m11 - Yc*k21) >>> 30
   for i = 1, 2 with U1 = 188, U2 = 1092:
     ai  = (Ui << 12) - LCX                              s12.12
     Wi  = ((Wc << 20) + k20*ai + k21*b) >>> 24          2^-28 units
     Pi  = (Wi*Wi) >>> 26                                2^-30 units
     Ri  = 2^31 - Pi
     Ei  = (Pi*Ri) >>> 30
     Si  = ((Ri << 31) - Ri*Ei) >>> 30                   1/W^2, 2^-30 units
     NXi = (Px*ai + Qx*b) >>> 24                         2^-20 pixel
     NYi = (Py*ai + Qy*b) >>> 24
     GXi = (NXi*Si) >>> 30                               offset for k = 1
     GYi = (NYi*Si) >>> 30
   AX  = (GX1*KN - GX2*KF) >>> 26                        2^-18 pixel, column 0
   AY  = (GY1*KN - GY2*KF) >>> 26
   BX  = (GX2*KS - GX1*KS) >>> 26                        2^-30 pixel per cycle
   BY  = (GY2*KS - GY1*KS) >>> 26
   spare[0] = (RS*AX + 2^29) >>> 30                      red x start, 2^-8
   spare[1] = (RS*AY + 2^29) >>> 30                      red y start
   spare[2] = (BS*AX + 2^29) >>> 30                      blue x start
   spare[3] = (BS*AY + 2^29) >>> 30                      blue y start
   spare[4] = (RS*BX + 2^29) >>> 30                      red x step, 2^-20
   spare[5] = (RS*BY + 2^29) >>> 30                      red y step
   spare[6] = (BS*BX + 2^29) >>> 30                      blue x step
   spare[7] = (BS*BY + 2^29) >>> 30                      blue y step

KS = 152034241 (2^37 / 904), KN = 20266283 (2^24 * 1092 / 904) and
KF = 3489067 (2^24 * 188 / 904), each rounded to the nearest integer. Every
shift is one that the release program already uses, because W1 and W2 are
kept in 2^-28 and the line's start and step for a unit scale in 2^-18 and
2^-30. Their rounding is far below the last bit of a spare value, and the
figures of Position error budget are unchanged by it. Each spare field
takes bits 15:0 of its result, with no saturation, because no spare value
can leave 16 bits (Scale range below). The lanes then accumulate and add
the offsets as Reprojection states, unchanged. The model's function chroma_row_setup is the bit-exact
reference, and it counts any spare value that leaves 16 bits.

Scale range
~~~~~~~~~~~

For a unit scale the offset at panel position p is J(p) (p - c), where c is
the lens center and J the derivative of the reprojection at p, which is
exact apart from taking W' as W. The source and the panel share their focal
lengths, so J is the identity when the row has not turned. Within the
coverage limits the row turns by at most 0.68 degree from the render pose
(94.3 degrees/s over 7.17 ms), which changes W by less than 2% across the
panel. The start is the offset at column 0 and the step is twice its
slope along the row, so for a scale s in 2^-20:

.. code-block:: text

   start = s * J * (0 - LCX, v - LCY) / 4096              2^-8 pixel
   step  = 2 * s * (J + dJ/du * (p - c))                  2^-20 pixel per cycle

Taking 1.04 for the largest element of J together with its slope term (2%
for 1/W and as much again for its change along the row), a scale of at
most 8192 in size and a lens center on the panel keep the start below
2 x 1279 x 1.04 = 2,660 and the step below 2 x 8192 x 1.04 = 17,040. A
lens center anywhere in its 24-bit field takes the start to about
2 x 4096 and adds to the slope the change of J along the row times the
distance to the center. The model's unit tests sweep every row of the 48
trajectories of Strip residency with both scales at -8192 and at 8191 and
the lens center at the reset position, at the four panel corners and at
the corners of the field:

============================= =========== =========== ============ =======
Spare value                   Panel,      Sweep,      Sweep, all   16-bit
                              derived     panel       centers      limit
============================= =========== =========== ============ =======
start, 2^-8 pixel             2,660       2,637       8,493        32,767
step, 2^-20 pixel per cycle   17,040      16,994      19,002       32,767
============================= =========== =========== ============ =======

No spare value leaves 16 bits, the step keeping a factor of 1.72. RS and BS
are therefore 14-bit fields, which holds them to -8192 to 8191 without a
clamp, and LCX and LCY may take any value without an overflow. Only the
lens centers and scales of Lens center and scale range meet the position
bar. The field is 3.2 times the scale
that gives 2 pixels at the corners about the reset lens center, and the
lanes saturate every offset to 2 by 1.25 pixels in any case. The lanes'
28-bit accumulators cannot wrap either, because the largest start and 640
of the largest steps reach 8,493 x 2^12 + 640 x 19,002 = 4.7 x 10^7, below
2^27. Beyond coverage a step can leave 16 bits and wrap (a row turned 17
degrees from the render pose does at the largest scales), and its offset is
then wrong but still saturated by the lanes, while the samples of such a
row are already clamped and counted.

The arithmetic takes 81 steps of the shared 36x36 multiply-accumulate per
row and eye: 59 products of data, 14 steps that form differences as
products by one, and 8 rounding terms. It uses no other multiplier. A list
schedule that keeps every read five steps behind its write
(model/upgrade_schedule.py) places them after the release program's 69
steps with 2 idle steps (125 and 127), so a row takes 152 steps. Both eyes
then take about 2 x (152 + 8) = 320 cycles, within the 360 cycles in which a
request is answered and the 720-cycle line. The warp bench measures at most
315 cycles from a request to its record with the other eye asking in any
phase, and 351 cycles for a request in its own frame-start cycle, which the
panel timing issues only when V_ACTIVE >= V_TOTAL (one cycle more than
before the operand transport, Operand transport). Steps 69 to 151 of the program are emitted by
``model/upgrade_schedule.py --emit``, and ``make -C tb/unit/warp program``
checks the package against the schedule and replays the allocation. At most 13 of these values are held at a
time, while 18 of the release's named results (t, s, the four q, the four
d, m01, m10, m20, m21, rxy, ryx, du and dv) are no longer read after the
release program. Each held value goes to a freed register that already
feeds the multiplier input on which the value is read: the four d registers
feed both inputs, m01, m10, m20 and m21 only the first, and the other ten
only the second. A first-fit allocation over the schedule places every
value this way, W0 in t and the eight spare values in the registers of
their last steps (red x, red y, blue x and blue y starts in m20, m10, qy and
qw, the steps in m01, qz, qx and s), so no held value adds an operand input.
Register numbers grow to 7 bits, and REG_W0 is no longer a register of its
own.

The record takes its spare fields straight from these result registers, and
the eye's next-row buffer latches them on record_valid. The next row's first
result is written at least three cycles after that, so the row setup does
not register the spare values a second time.

Lens center and scale range
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes saturate the sum of the static and chromatic offsets of every plane
to 128/64 pixel across and 80/64 pixel down (Reprojection), so the rows read
stay those of Strip residency for every lens center and scale, and LEAD 48 to
51 holds without a clamp at the coverage limits. The lens centers and scales
are limited by the position bar instead. Where the exact offset goes beyond a
saturation limit, the sample falls short of the exact position by the excess.
A lens center away from the principal point turns more of the corner offset
into the vertical axis, where the limit is 1.25 rows, so the range is stated
per axis.

For each plane scale S (RS or BS, in 2^-20) the distances from the eye's lens
center to the farthest panel column and row, in pixels, are

.. code-block:: text

   DX = max(LCX, 1279 - LCX)
   DY = max(LCY, 1023 - LCY)

and every sample meets the 1/16 pixel bar at the coverage limits when

.. code-block:: text

   |S| * DX <= 1.90 * 2^20 = 1,992,294
   |S| * DY <= 1.25 * 2^20 = 1,310,720

This limits the panel offset to 1.90 pixels at the farthest column and to 1.25
pixels at the farthest row. With LCX and LCY taken as their u12.12 register
values, the products are limited to 8,160,437,862 and 5,368,709,120. The
reset geometry (S = 2561 about the principal point) gives 1.5619 and 1.2493
pixels and lies inside the range. The limits hold for the reset focal lengths
and principal points.

For a unit scale the offset at panel pixel p is J(p) (p - c) (Scale range).
Over the panel at the 48 trajectories of Strip residency (every eighth row
and column and the eight rows and columns at each edge, where the extremes
lie) the derivative J of the reprojection has these extremes:

================ ====================
Element          Range
================ ====================
dx/du            0.9751 to 1.0262
dy/dv            0.9795 to 1.0214
dx/dv            within +/-0.0123
dy/du            within +/-0.0111
================ ====================

A panel offset of at most HX across and HY down therefore gives an exact
offset of at most 1.0262 HX + 0.0123 HY across and 1.0214 HY + 0.0111 HX
down. With HX = 1.90 and HY = 1.25 these are 1.9652 pixels and 1.2979 rows.
The horizontal offset stays 0.035 pixel inside its limit, so no sample is
saturated on both axes, and the vertical offset exceeds its limit by at most
0.048 row. A saturated offset is exactly 80/64, so that sample carries green's
own error (0.0078 pixel of rounding and 0.0064 before it) plus the excess,
0.062 pixel down. The horizontal error of the same sample adds to it, so the
bar at the corners of the range rests on the model's measurement below.
Horizontal saturation would start at HX = 1.934.

For a given scale the lens center may therefore lie within a rectangle about
the panel center (639.5, 511.5) that reaches 1.90 x 2^20 / abs(S) - 639.5
columns and 1.25 x 2^20 / abs(S) - 511.5 rows to either side:

========= ========== ======= ==============================
abs(S)    Columns    Rows    Note
========= ========== ======= ==============================
2562      138.1      0.1     largest scale in the range
2561      138.4      0.3     2 pixels at the corners
2304      225.2      57.4
2048      333.3      128.5
1536      657.6      341.8
1281      915.8      511.7   any lens center on the panel
========= ========== ======= ==============================

A lens center 20 rows above or below the principal point allows scales up to
2466, which give 1.96 pixels at the farthest corner, so a vertical
decentering costs part of the 2 pixels at the corners. As an example, the reset scale with the
lens center 18.5 rows below the principal point (LCY = 530) puts 1.294 pixels
down at the bottom row, and the worst error at the top and bottom rows of the
limit trajectories is 0.0995 pixel.

The model's analysis runs every pixel of every row of the 48 limit
trajectories with red at +S and blue at -S, so each plane meets both signs,
at the four corners of the rectangle for the largest scale, for 2048 and for
1281. Each corner is run without static offsets, against the exact scaled
and reprojected position, and with static offsets at their limits along
each axis with both signs, against the saturated sum. At 1281 the rectangle
reaches past the panel and the corners are clipped to the registers' lower
bound of zero.

=========== ==================== ============= ============== =============
S           Lens center          Worst error,  Worst error,   Clamps at
                                 chromatic     static offsets LEAD 48 to 51
                                 only          at limits
=========== ==================== ============= ============== =============
2562        (501.368, 511.400)   0.0611        0.0371         0
2562        (777.632, 511.400)   0.0611        0.0374         0
2562        (501.368, 511.600)   0.0611        0.0375         0
2562        (777.632, 511.600)   0.0607        0.0370         0
2048        (306.200, 383.000)   0.0588        0.0361         0
2048        (972.800, 383.000)   0.0595        0.0339         0
2048        (306.200, 640.000)   0.0592        0.0361         0
2048        (972.800, 640.000)   0.0592        0.0336         0
1281        (0, 0)               0.0532        0.0344         0
1281        (1555.265, 0)        0.0574        0.0315         0
1281        (0, 1023.200)        0.0571        0.0324         0
1281        (1555.265, 1023.200) 0.0570        0.0313         0
=========== ==================== ============= ============== =============

The largest exact offsets at the corners are 1.9653 pixels across and 1.2979
rows down, as derived, and no spare value leaves 16 bits. The
worst error in the range is 0.0611 pixel, 0.0014 pixel inside the bar. LEAD
47 and 52 clamp at every corner, as with the static offsets alone.

Outside the range the lanes still saturate each offset to +/-128 across and
+/-80 down in 1/64 pixel. The rows read do not grow, so at the coverage limits
no sample leaves the strip for LEAD 48 to 51, but the saturated samples miss
the bar by the excess. OFFSET_SATURATIONS counts the saturated samples
(Field status). Samples beyond the strip,
which occur beyond the coverage limits or outside LEAD 48 to 51, are clamped
into the window. STRIP_CLAMPS adds one per lane sample sent as video when the
row window clamp of any of its planes or lane 1's column window clamp fires.
It does not count the saturation of an offset, lane 1's vertical fraction
held to lane 0's row pair, image clamps (which IMAGE_CLAMPS counts) or
samples of pixels sent black.

Growth
~~~~~~

The growth of a unit is the logic that the upgrade adds to it, taken
against the unit's size in the first release from its out-of-context run
(run record Out-of-context unit timing, RTL of commit 1137729). LUTs are
counted after packing, carry cells included. The limit is a tenth of each
of LUTs, flip-flops, EBRs and multipliers. The two changed units were run
again out of context on the upgrade's RTL (same record, section Upgrade
RTL).

================================ ===== ===== === ===== ===================== ======================
Unit                             LUT4  FF    EBR Mult. Added                 Growth
================================ ===== ===== === ===== ===================== ======================
host link receiver, per eye      4,009 2,941 0   0     status phase term,    4,063 LUT4 (1.3%),
                                                       line phase check,     2,948 FF (0.2%),
                                                       sync word check       measured
strip buffer and filter, per eye 3,157 4,214 96  18    copy of HOST_ROWS     3,154 LUT4 (-0.1%),
                                                                             4,226 FF (0.3%),
                                                                             measured
row setup, shared                3,383 3,016 1   4     lens parameters,      3,283 LUT4 (-3.0%),
                                                       operands, program,    2,652 FF (-12.1%),
                                                       operand transport     measured
reprojection lane                1,099 1,562 1   11    nothing               none
color matrix and gamma, per eye  646   1,114 3   18    nothing               none
panel control, per eye           1,288 795   0   0     copies of H_TOTAL     1,290 LUT4 (0.2%),
                                                       and V_TOTAL           819 FF (3.0%),
                                                                             measured
transmitter, right eye           112   130   0   0     nothing               none
register bus                     3,218 4,137 0   0     four registers per    3,204 LUT4 (-0.4%),
                                                       eye, request copies   4,529 FF (9.5%),
                                                       per register group    measured
================================ ===== ===== === ===== ===================== ======================

The left transmitter (tx_path without the crossing) is 51 flops and no LUT.
The receiver's line phase check during a sweep (Eye search) adds a 6-bit
count and a flag, and its sync word check of the I word (Receiver) one
term of a LUT. The register bus's request copies of each eye (Floorplan)
add 52 flip-flops per eye while the mailbox drops 16 data bits. The row
setup's code register per frame operand port (Operand transport), the
panel control's copies of H_TOTAL and V_TOTAL and the strip's copy of
HOST_ROWS keep the two eyes' logic apart (Floorplan). The five changed
units were run out of context with the release commands on the RTL of the
third routing attempt (run record Routing margin, section Third attempt):
the receiver reaches 103.82 MHz against 93 MHz, the strip 140.35 MHz, the
row setup 151.33 MHz, the panel control 168.83 MHz and the register bus
190.04 MHz on clk and 159.87 MHz on spi_sck against 96 MHz, each with
hold met. The register bus keeps 21 flip-flops to its tenth (limit
4,550).

The strip buffers with their readers and filters, the reprojection lanes,
the color stages, the panel control and the transmitters add nothing, and
their RTL is that of the first release. The receiver adds nothing for the
upgrade, but two fixes of its eye search came with this release, the status
of a sweep that is due to start (it reads as running) and the line phase
check during a sweep, which add 23 LUT4 and 7 flip-flops together. Every
plane already has its own position, rows, columns, fractions and flags, and
every lane already holds the four offset accumulators with their rounding,
saturation and 21-bit adders. The lanes see the spare values at their ports
in their out-of-context runs, so this logic is part of their release sizes.
In the first release's full netlist the zero spare values let synthesis
remove it, so the full design grows by it with the upgrade although no
lane's out-of-context size changes.

No unit adds an EBR or a multiplier. The row setup's one EBR holds its
program, and the 152 micro-ops of the upgrade, 31 bits wide, still fit its
512 words of 36 bits. The arithmetic runs on the release's four multipliers.

Register bus growth
^^^^^^^^^^^^^^^^^^^

Each eye gets LENS_CX and LENS_CY (u12.12) and RED_SCALE and BLUE_SCALE (14
bits, signed) as frame parameters. Each has its register and an active copy
taken at frame start, and reads back at one of four new addresses per eye.

.. code-block:: text

   FF   = 2 eyes x 2 copies x (24 + 24 + 14 + 14)        = 304     7.3% of 4,137
   LUT  = 152 read inputs + 8 write decodes x 4         ~ 184     5.7% of 3,218

The estimate counts one LUT for each new input of the read multiplexers and
four for each address decode. The active copies load on the frame-start
enable and need no LUT. A sketch of the register bus with these registers
added at 16 bits for the scales packed to 3,422 LUT4 and 4,457 flip-flops,
204 (6.3%) and 320 (7.7%) above the release, and met 96 MHz with 4.94 ns of
slack. The 14-bit scales take 16 of those flip-flops away.

The register bus of the upgrade, before the request copies, packs to 3,410 LUT4 and 4,441 flip-flops,
192 (6.0%) and 304 (7.3%) above the release, with no EBR or multiplier. It
meets 96 MHz on clk with 5.460 ns of setup slack (201.73 MHz) and on spi_sck
with 5.143 ns (189.61 MHz), and hold with 0.745 and 0.870 ns. The flip-flops
are exactly the derived count, and the LUTs are 8 above the estimate.

Row setup growth
^^^^^^^^^^^^^^^^

The row setup adds the 83 program steps, a copy of the granted eye's four
new parameters and twelve operand inputs (LENS_CX, LENS_CY, RED_SCALE and
BLUE_SCALE and the constants 188 x 2^12, 1092 x 2^12, 2^20, 2^29 and 2^31
on the first input, KN, KF and KS on the second). It adds no shift and no
saturation. Register numbers grow to 7 bits, and one flag marks the last
step of the record.

.. code-block:: text

   FF   = 76 (parameter copy) + 1 (step counter of 8 bits)
          + 4 (micro-op register) + 4 x 2 (four pipeline stages)     = 89      3.0% of 3,016
   LUT  = 76 (parameter select) + (120 + 11 + 42) / 2 (operand inputs) ~ 163     4.8% of 3,383

In the LUT formula, LENS_CX and LENS_CY give 24 multiplexer inputs each
and the sign-extended scales 36 each (120), the constants' one bits give 11
inputs on the first side and 42 on the second, and each input costs about
half a LUT, as in the release's operand multiplexers. The program adds no
LUT because it sits in the EBR. If the two record registers held the spare
fields as well, they would add 2 x 8 x 16 = 256 flip-flops, 345 in all
(11.4%), over the tenth.

The estimate was checked by synthesizing and placing sketches of the
upgrade's row setup. A sketch is the release module with the upgrade's
micro-op format, its 152 steps with the register allocation above, the new
operand inputs and the parameter copy, and its record takes the spare
values from the result registers. The sketches size the structure only.
Their arithmetic was not simulated against the model. All runs are out of
context at 96 MHz, and the release was run again beside the second series
with the same figures as its own record:

================================================= ===== ===== ========== ======== =======
Row setup                                         LUT4  FF    Achieved   LUT      FF
                                                                         growth   growth
================================================= ===== ===== ========== ======== =======
first release                                     3,383 3,016 145.16 MHz
with saturation and shifts by 22 and 32
spare values from the result registers            3,809 3,112 138.93 MHz 12.6%    3.2%
same, new register numbers after W0               3,782 3,113 132.89 MHz 11.8%    3.2%
spare values registered again                     3,789 3,368 128.83 MHz 12.0%    11.7%
same, saturation by comparison after the shift    3,664 3,368 88.67 MHz  8.3%     11.7%
as specified, release shifts, no saturation
16-bit scale inputs                               3,607 3,107 135.21 MHz 6.6%     3.0%
same, new register numbers after W0               3,681 3,103 142.78 MHz 8.8%     2.9%
14-bit scale inputs                               3,624 3,103 140.85 MHz 7.1%     2.9%
upgrade RTL, simulated against the model
W0 held in dw                                     3,594 3,103 138.27 MHz 6.2%     2.9%
W0 held in t                                      3,657 3,103 150.01 MHz 8.1%     2.9%
================================================= ===== ===== ========== ======== =======

The first series had the saturation and the shifts by 22 and 32, and every
sketch of it that met 96 MHz grew by 11.8% to 12.6% in LUTs. With the
scales held to 14 bits no spare value can leave 16 bits (Scale range), so
the saturation is gone, and with the rescaled intermediate values the
release's shifts serve. Every sketch of the second series then stays
within a tenth, by 8.8% at most in LUTs and 3.0% in flip-flops, and meets
96 MHz with at least 3.0 ns of slack. The three sketches differ only in
register numbering and scale width, so their spread of 74 LUT4 is that of
synthesis and packing. The sketches grow by 60 to 135 LUT4 more than the
formula counts, which is the widening of the register numbers and of the
step counter throughout the sequencer. The margin to the tenth is 40 LUT4
in the worst sketch, so the row setup has little room left for any logic
that the upgrade's RTL adds beyond this structure.

The upgrade's RTL keeps W0 in t, as the allocation above does. It matches
the model bit for bit in the warp bench, meets 96 MHz with 3.750 ns of
setup and 0.630 ns of hold slack, and stays 64 LUT4 under the tenth (limit
3,721). Holding W0 in dw instead packed 63 LUT4 smaller but reached only
138.27 MHz, so the register allocation alone moves the size by about the
whole margin.

The operand transport (Operand transport) removes the 652-bit copy of the
granted eye's parameters with its multiplexer and adds the two frame
operand ports with their registered multiplexers and the staging register.
The row setup then packs to 3,253 LUT4 and 2,628 flip-flops out of
context, 130 LUT4 (3.8%) and 388 flip-flops (12.9%) below its first
release size, and meets 96 MHz with 3.763 ns of setup and 0.602 ns of hold
slack (run record Routing margin). Each port's own code register (30
LUT4 and 24 flip-flops for both) brings it to 3,283 LUT4 and 2,652 flip-flops, 3.0%
and 12.1% below the first release, at 151.33 MHz with 3.809 ns of setup
and 0.789 ns of hold slack (same record, section Third attempt).

Field status
------------

Release 2.2 reports over SPI which image a host drives and whether the host
drives it inside the rules below (Display bridge interface, Field status).
It changes no datapath result, pin, clock, strip size or floorplan region.

Value rules
~~~~~~~~~~~

Each rule protects a guarantee of this specification. The bridge never
refuses a value that breaks one, and it runs on as the rule's last column
says. A rule on a per-eye register (LEAD) is kept per eye, and a rule on
global registers alone is kept in the register bus core.

===== =============================== ===================================== =====================================
Bit   Rule                            Guarantee and derivation              While broken
===== =============================== ===================================== =====================================
G0    H_TOTAL >= 360                  every row setup answer comes within   answers may come after the row's
                                      360 cycles, and a frame start never   load, the next-row buffer then holds
                                      meets a row of its eye (Row setup,    the previous row and the lanes
                                      Operand transport)                    repeat it, and a frame start during
                                                                            a row may mix two frames' values
G1    V_SYNC_START < V_SYNC_END       every frame carries a vertical sync   no frame carries a vertical sync
E0    48 <= LEAD <= 51                no sample leaves the strip at the     samples beyond the window clamp and
                                      coverage limits with every allowed    count in STRIP_CLAMPS (Strip
                                      offset (Strip residency, b + 2 <=     residency)
                                      LEAD <= a + 33 with a = 18, b = 46)
E1    V_ACTIVE + LEAD + 1 < HOST_ROWS the next host frame's row 0 does not  the last output rows may read rows
                                      overwrite slot 0 while the last       already overwritten by the next host
                                      output rows may still read rows near  frame, clamped or not
                                      the end of the host frame (Eye state)
E2    V_ACTIVE <= V_TOTAL - LEAD + 1  the relock line V_TOTAL - LEAD + 1    a relock jumps into the active lines,
                                      lies in the vertical blanking, so     whose rows then fail the schedule
                                      row 0 follows E by LEAD - 1 to LEAD   check, and the frame start at line
                                      lines (Panel timing and frame lock)   V_TOTAL - 2 may fall in a row
E3    V_SYNC_START >= V_TOTAL - LEAD  vertical sync starts in the last      a frame shortened by a relock may
      + 1                             LEAD - 1 lines, so every frame        carry no vertical sync
                                      shortened by a relock carries it
===== =============================== ===================================== =====================================

The register bus core computes G0 and G1 from the global registers. Each
eye computes E0 to E3 from LEAD, its own copy of V_TOTAL and the global
registers, and keeps its own copy of G0 and G1, one cycle later, whose
initial value differs by eye (Floorplan). Each eye's PARAM_STATUS
holds E0 to E3 in bits 0 to 3 and G0 and G1 in bits 4 and 5, and the
global PARAM_STATUS holds G0 and G1 in bits 0 and 1. The relock line
V_TOTAL - LEAD + 1 is formed with its sign, and the sum of E1 in 13 bits,
so no value of the 12-bit fields wraps. With the reset values (LEAD 50,
V_ACTIVE 1024, V_TOTAL 1100, V_SYNC_START 1080, V_SYNC_END 1084,
HOST_ROWS 1088, H_TOTAL 720) every bit is clear: 1075 < 1088, 1024 <= 1051
and 1080 >= 1051.

The sticky bit (bit 8) of an eye is set in every pix_clk cycle in which
CONTROL enables the eye and one of its bits 5:0 is set, and a write to the
eye's PARAM_STATUS clears it unless it is set in the same cycle. The eye's
copies and rule bits follow the registers three cycles late, and pix_clk
can run for fewer cycles than that during a board reset, so the sticky bit
ignores the rules in the first three cycles after a reset. A frame
that an enabled eye runs between two host writes, the first breaking a rule
and the second restoring it, therefore leaves the sticky bit set. A
disabled eye's rules never set it, so reprogramming one eye's LEAD while
the other runs leaves the running eye's sticky bit clear.

With H_TOTAL below 360 the row setup still serves both eyes in turn and
SETUP_WORST measures the answers as below, so it can exceed 360 and holds
511 when an answer reaches it.

Offset saturation count
~~~~~~~~~~~~~~~~~~~~~~~

A plane offset is saturated twice on its way to a sample (Reprojection and
Chromatic upgrade). At the frame-start copy the register file limits each
static offset to -128 to +128 across and -80 to +80 down, and in the lane
the rounded sum of that value and the chromatic offset is limited again.
A lane sample adds one to OFFSET_SATURATIONS when any of the four offsets
(red and blue, across and down) is changed by either limit:

.. code-block:: text

   s  = static field of PLANE_RED or PLANE_BLUE, 9 bits two's complement
   L  = 128 across, 80 down
   s' = min(max(s, -L), L)                        at the copy
   r  = (accumulator + s' * 2^14 + 2^13) >>> 14   in the lane
   saturated = |s| > L or |r| > L

The copy keeps one bit per eye, set when any static offset was limited, and
the lane combines it with its own comparisons in the cycle in which it
takes the offsets, so the bit and the offsets always come from the same
frame. The flag travels with its sample through the strip and the color
stage like the clamp flags and is counted under the same rules as
STRIP_CLAMPS:

* only a sample whose pixel leaves as video counts, so an eye that is down,
  armed or blanked after a fault adds nothing;
* the offsets, scales and lens center are frame parameters, so a frame
  counts with the values taken at its frame-start copy, and a write in the
  middle of a frame changes the count from the next frame on;
* a pix_clk reset clears the counter and returns the active buffer to zero
  offsets and scales, so the count stays zero until a copy takes new
  values;
* a write to the counter clears it, and an increment in the same cycle is
  lost.

A sample whose offset is exactly at a limit is not saturated, so static
offsets of +/-128 and +/-80 with zero scales count nothing. The corners of
Lens center and scale range limit the panel offset to 1.90 pixels across
and 1.25 pixels down, so on rows that have not turned from the render pose
they count nothing either. At the coverage limits the keystone stretches
the vertical offset to up to 1.2979 rows there, and the samples of the
top and bottom rows that go beyond 80/64 are counted, which the range
allows (0.048 row at most). The model's function lane_offset_saturation is
the bit-exact reference, and its result is bit 2 of the flags of
RenderResult.

Row setup answer time
~~~~~~~~~~~~~~~~~~~~~

The answer time of a record is the number of pix_clk cycles from the
earliest request of its eye that no earlier record answered to the cycle of
the record. A record answers that request and every later request of the
eye up to the one whose row it carries, because a request that arrives
while the eye's earlier request waits for its grant replaces that request's
row. The row setup keeps for each eye the age of its pending request,
started at 1 in the cycle after the request and kept when a later request
replaces the row, the age of its running row, taken from the pending age
at the grant, and the age of its finishing row, taken from the running age
when the sequencer ends the row. The next grant of the same eye can come
in the cycle after that, while the row's last steps are still in the
pipeline, so the running age alone would be overwritten before the record.
At each record SETUP_WORST takes the finishing age if it is larger. The
ages and SETUP_WORST count to 511 and hold there.

While G0 holds, each eye requests at most once per line and every answer
comes within 360 cycles, so no request of an eye meets an earlier one and
each answer time is simply the time from the request to its record. The warp
bench measured at most 315 cycles with the other eye asking in any phase
and 351 for a request in its own frame-start cycle, and the release 2.1
netlist at most 348 (Strip residency against the routed design).

Version
~~~~~~~

``VERSION_WORD`` in bridge_pkg is the one source of VERSION: the release
major number in bits 31:24, the minor number in 23:16 and capability bits
in 15:0, of which bit 0 marks the lateral chromatic correction and bit 1
the panel test of release 2.3. It is set to the number of the release that
the RTL is built for, so an image built from the RTL of a closed release
reports that release.

Room
~~~~

Every unit must stay within a tenth of its release 1.0 out-of-context size
(Growth), so the room left to release 2.2 is that limit less the unit's
release 2.1 size. The register bus has almost no flip-flops left, so the
new state goes to the units beside which it is used, and the register bus
core gains only G0, G1 and read multiplexing. Sizes are LUT4 and
flip-flops, out of context with the release commands:

================================ ============= ============= ============= ========= =============
Unit                             Release 1.0   Limit         Release 2.1   Room      Release 2.2
================================ ============= ============= ============= ========= =============
host link receiver, per eye      4,009 2,941   4,409 3,235   4,063 2,948   346 287   unchanged
strip buffer and filter, per eye 3,157 4,214   3,472 4,635   3,154 4,226   318 409   3,164 4,256
row setup, shared                3,383 3,016   3,721 3,317   3,283 2,652   438 665   3,526 2,715
reprojection lane                1,099 1,562   1,208 1,718   1,099 1,562   109 156   1,101 1,569
color matrix and gamma, per eye  646   1,114   710   1,225   646   1,114   64  111   unchanged
panel control, per eye           1,288 795     1,416 874     1,290 819     126 55    1,197 863
transmitter, right eye           112   130     123   143     112   130     11  13    unchanged
register bus                     3,218 4,137   3,539 4,550   3,204 4,529   335 21    3,345 4,532
================================ ============= ============= ============= ========= =============

========================= ===========================================================
Unit                      Release 2.2 adds
========================= ===========================================================
strip buffer and filter   the saturation flag of each lane, 14 stages to the pixel
row setup                 three answer ages per eye and SETUP_WORST, 9 bits each
reprojection lane         four limit comparisons, the static bit's delay and the flag
panel control             OFFSET_SATURATIONS, E0 to E3, its copy of G0 and G1, the
                          sticky bit with its settling delay and two bits of the relock line
                          (44 flip-flops)
register bus              VERSION, G0 and G1, the new reads and writes, the static
                          saturation bit of each eye
========================= ===========================================================

The panel control's counters used a 32-bit multiplexer each to stop at
2^32 - 1. They now stop by a clock enable on bits 31:1 once these are all
set, while bit 0 can still rise, which gives the same values. A first
version with the multiplexers and a carry chain for every rule packed to
1,516 LUT4, over the limit of 1,416. The eleven counters of each eye count
exactly as before. No unit adds an EBR or a multiplier.

Production test
---------------

Release 2.3 adds a panel test unit to each eye. It replaces the pixels sent
to the panel by a test pattern selected over SPI, and it signs every
complete panel frame with a CRC that the model predicts bit for bit
(Display bridge interface, Panel test). The receiver, eye search, frame
lock, strip, lanes, row setup and counters run as in mode 0, and only the
pixels sent are replaced. The release changes no video result, pin, I/O
standard, clock constraint, strip size or floorplan region. The model's
functions pattern_pixel, lens_pixel and frame_signature are the bit-exact
reference of the pattern and the signature.

Place in the datapath
~~~~~~~~~~~~~~~~~~~~~

The unit (panel_test, one instance in each eye_datapath) runs on pix_clk
between the color stage and the transmitter. Its multiplexer drives the
transmitter's existing input word register, so no register is added to the
path. The unit is placed in the eye's floorplan region beside the
transmitter.

The unit decodes PATTERN and PATTERN_COLOR itself from the eye's own copy
of each SPI request to register group 0x30 to 0x3F (Floorplan), and holds
both with their frame copies. It returns one registered read word, which
the eye's register file selects for offsets 0x3C to 0x3E. Only that word
and bits 23:11 of the active LENS_CX and LENS_CY (the lens center in half
pixels) cross from the register file, whose region overlaps the shared
region where the slow seeds stall (run record Routing margin).

================ ===== ========================================================
Port             Width Meaning
================ ===== ========================================================
clk, rst         1     pix_clk and its reset
enable           1     the eye's CONTROL bit
video            1     eye state UP, registered in the panel control
frame_start      1     the eye's frame start
v_active         12    V_ACTIVE
request          29    the eye's request copy for group 0x30 (test_request_t):
                       write strobe, offset within the group, bits 23:0 of
                       the written word
lens_cx_halves   13    bits 23:11 of the active LENS_CX
lens_cy_halves   13    bits 23:11 of the active LENS_CY
de, vs           1     DE and VS at the transmitter input
video_0, video_1 24    even and odd pixel of the color stage
pixel_0, pixel_1 24    even and odd pixel to the transmitter's input word
                       register, combinational
sent_pixels      48    bits 47:0 of the transmitter's input word register
sent_de          1     its DE bit
read_word        32    registered read word for offsets 0x3C to 0x3E
================ ===== ========================================================

The rounded lens center is (halves + 1) >> 1, which equals
floor(v / 4096 + 1/2) for the u12.12 value v, from 0 to 4096.

Column and line
~~~~~~~~~~~~~~~

The panel timing forms DE, HS and VS from its own counters, and they reach
the transmitter through a delay line of 34 pix_clk cycles (reprojection 12,
strip read 15, color stage 7) beside the pixels that the lanes compute for
them. When a word enters the transmitter the panel timing's counters are 34
cycles, or 68 columns, ahead of it. A pattern formed from them would give
word k the pixel of word k + 34, so the first bar edge would fall at column
160 - 68 = 92 and columns 1212 to 1279 would take the blanking's black.
Delaying both counts with the syncs would take 34 stages of each, so the
unit counts column and line again from the DE and VS at the transmitter
input, and takes its frame boundaries from the same signals:

.. code-block:: text

   word  = 0 at the first word with DE set in a line, + 1 per word with DE set
   x     = 2 * word (bits 23:0), 2 * word + 1 (bits 47:24)
   y     = 0 after a pix_clk reset, a VS or the end of line V_ACTIVE - 1,
           + 1 at the end of each active line before it

The end of an active line is the fall of DE, and the events that set y to
0 are the frame boundaries of the signature.

Signature network
~~~~~~~~~~~~~~~~~

The CRC takes one 48-bit word per pix_clk cycle from the transmitter's input
word register, bits 47:0 of every word with DE set. Here advance(s, w) is
the CRC state after the 48 bits of w are shifted into state s, bit 0 first.
The step is linear, advance(s, w) = advance(s, 0) xor advance(0, w), so the
unit splits it as the receiver's row check does at 69.696 MHz. The word's
term is formed and registered in one cycle and XORed into the state's own
term in the next, so the state's feedback path does not carry the word's
XOR tree:

.. code-block:: text

   data      <= advance(0, word)          word with DE set, else 0
   state     <= advance(state, 0) ^ data  one cycle later
   signature <= ~state                    after the frame's last word

The state is set to 0xFFFFFFFF at every frame boundary. The cycle in which
FRAME_SIGNATURE takes the new value, as a read sees it, is given in the
Display bridge interface, section Where requests meet.

Frame boundaries
~~~~~~~~~~~~~~~~

A frame is signed when the end of line V_ACTIVE - 1 is reached, counted
from a frame boundary, so a frame whose active lines all arrived after the
boundary is complete by construction. Stretching or shortening the vertical
blanking to hold the lock does not touch the active lines. A relock ends a
black frame at the next line boundary and jumps to line
V_TOTAL - LEAD + 1, and VS lies in the lines after it (rule E3), so the cut
frame meets a VS before its line V_ACTIVE - 1 and is not signed.
FRAME_SIGNATURE then keeps the signature of the last complete frame.

A pix_clk reset clears FRAME_SIGNATURE and the unit's counts, and the panel
timing starts again from line 0, so the first frame after the reset is
complete and signed. A reset of tx_r_clk alone does not reach the unit,
which signs the words as they were sent into the crossing.

While E3 is broken a frame cut by a relock can carry no VS. The line count
then runs on into the next frame, whose pattern and signature use shifted
lines until its own VS.

Room
~~~~

The requirements bound the growth of each unit of their table by a tenth of
its release 1.0 size (Growth), and every such unit must stay within that
tenth in release 2.3. The panel test is a function that the requirements'
table does not have, so it is a unit of its own, with no limit and its
flip-flops counted on its own line. The last two lines give each eye's
panel timing and transmitter with the panel test unit added, so that the
growth of that corner is visible. Their release 1.0 sizes are the panel
control's plus the transmitter's, of which the left one is 51 flip-flops
and no LUT. Sizes are LUT4 and flip-flops, out of context with the release
commands:

=============================================== ============= ============= =============
Unit                                            Release 1.0   Limit         Release 2.3
=============================================== ============= ============= =============
host link receiver, per eye                     4,009 2,941   4,409 3,235   4,110 3,076
strip buffer and filter, per eye                3,157 4,214   3,472 4,635   3,164 4,256
row setup, shared                               3,383 3,016   3,721 3,317   3,526 2,715
reprojection lane                               1,099 1,562   1,208 1,718   1,101 1,569
color matrix and gamma, per eye                 646   1,114   710   1,225   646   1,114
panel timing and transmitter, left eye          1,288 846     1,416 930     1,197 914
panel timing and transmitter, right eye         1,400 925     1,540 1,017   1,309 993
register bus                                    3,218 4,137   3,539 4,550   3,388 4,533
panel test, per eye                             none          none          927   260
panel timing, transmitter and panel test, left  1,288 846     none          2,124 1,174
panel timing, transmitter and panel test, right 1,400 925     none          2,236 1,253
=============================================== ============= ============= =============

The register bus, the new unit and the receiver change in release 2.3. The
register bus was run with the RTL of commit 2054e9d, the panel test unit
with that of commit 66fefbb, the transmitter with the first again (112 LUT4
and 130 flip-flops) and the receiver, whose aligner keeps four words, with
that of commit 9f6c272. The other figures are those of the last run of
unchanged RTL: release 2.2 for the row setup, the panel control, the strip
and the lane (run record Out-of-context unit timing, sections Release 2.3
production test and Receiver aligner of four words). The panel timing and transmitter of each eye is the panel
control plus the transmitter, of which the left one is 51 flip-flops and no
LUT, and it is unchanged. Every unit of the requirements' table stays within
its tenth, and the register bus keeps 17 flip-flops to its limit.

The panel test unit has 260 flip-flops: PATTERN and PATTERN_COLOR with
their frame copies (55 with the copy strobe), the CRC's data term and state
and FRAME_SIGNATURE (96, with the absorb flag and two end flags 99), the
column, line, bar and ramp counts with the last DE (48), the rounded lens center (26) and
the read word (32). Its 927 LUT4 are three times the first estimate of
about 300. The CRC's two XOR networks alone hold 669 data terms and 454
state terms, about 390 LUT4 when each LUT4 adds three terms, and the
pattern multiplexer with the cross and grid compares and the read word's
multiplexer take most of the rest. It uses no EBR and no multiplier and
meets 96 MHz out of context at 123.61 MHz. With the unit, each eye's panel
corner has 927 LUT4 and 260 flip-flops more than its panel timing and
transmitter, which the plan accepts because the panel test is a function
of its own. The routing margin is judged on the release 2.3 netlist by the
slow seeds' router2 heatmaps against those of release 2.2 and by the
release run's four seeds, not by the unit sizes (run record Routing
margin, section Release 2.3 netlist).
