Display bridge interface
========================

This manual describes what is seen at the ports and registers of the
bridge. The link word, the host row format and the datapath arithmetic are
given in the Display bridge specification.

Ports
-----

Differential pairs are listed by their true (P) side. The complement pin of
each pair is fixed by the package and given in the pin plan.

================= ===== ========== ============================================
Port              Dir   Standard   Function
================= ===== ========== ============================================
osc_clk           in    LVCMOS33   25 MHz board oscillator
reset_n           in    LVCMOS33   board reset, active low, asynchronous
spi_sck           in    LVCMOS33   SPI clock, up to 25 MHz
spi_cs_n          in    LVCMOS33   SPI chip select, active low
spi_mosi          in    LVCMOS33   SPI data in
spi_miso          out   LVCMOS33   SPI data out, high impedance while
                                   spi_cs_n is high
host_vsync_l      out   LVCMOS33   left panel vertical sync, as sent to the panel
host_vsync_r      out   LVCMOS33   right panel vertical sync
rx_l_clk_p        in    LVDS25     left host forwarded clock, 69.696 MHz
rx_l_data_p[7:0]  in    LVDS25     left host data, 7 bits per clock
rx_r_clk_p        in    LVDS25     right host forwarded clock
rx_r_data_p[7:0]  in    LVDS25     right host data
tx_l_clk_p        out   LVDS25     left panel clock, pattern 1100011
tx_l_data_p[7:0]  out   LVDS25     left panel data
tx_r_clk_p        out   LVDS25     right panel clock
tx_r_data_p[7:0]  out   LVDS25     right panel data
panel_l_reset_n   out   LVCMOS33   left panel reset, low while pix_clk is in
                                   reset
panel_r_reset_n   out   LVCMOS33   right panel reset
led[3:0]          out   LVCMOS33   led[0] left up, led[1] right up, led[2]
                                   left receiver up, led[3] right receiver
                                   up
================= ===== ========== ============================================

SPI protocol
------------

The target uses SPI mode 0. MOSI is sampled on the rising edge of spi_sck
and MISO changes after the falling edge. Every byte is sent most
significant bit first. A transfer starts with spi_cs_n falling and consists
of:

========= =====================================================================
Byte      Contents
========= =====================================================================
0         bit 7: 1 for a read, 0 for a write. Bits 6:0: address 14:8.
          MISO returns the status byte.
1         address 7:0. MISO returns 0.
2         read only: dummy byte. MISO returns 0.
then      data words of four bytes, most significant byte first
========= =====================================================================

The status byte has bit 7 set while pix_clk is in reset (not ready), bit 1
set while the right eye shows video and bit 0 set while the left eye shows
video.

A write transfer writes each complete data word, the first to the given
address and each following one to the next address. A word cut short by
spi_cs_n rising is discarded. A read transfer returns the word at the
address, then the following addresses, as long as spi_cs_n stays low. The
address of a burst wraps from 0x7FFF to 0x0000. Raising spi_cs_n clears
the target's bit counter and shift register at once, so every transfer
starts clean.

The write of a word takes place in pix_clk between 2 and 4 pix_clk cycles
after the rising spi_sck edge of its last bit. A read of a word samples the
register between 2 and 4 pix_clk cycles after the rising edge of the last
address bit (first word) or of the first bit of the previous word, so a
burst read also samples the register after its last word. Reads have no
side effects.

While pix_clk is in reset the target ignores writes and returns zero data.
A write or read request that reaches pix_clk while it is in reset is
dropped and never performed later.

Registers
---------

Registers are 32 bits wide at word addresses. Unused bits, unmapped
addresses, POSE_COMMIT and the gamma table addresses read as zero, and
unmapped addresses ignore writes.

Global registers:

======= ================= ==== ========== =========================================
Address Name              Acc  Reset      Contents
======= ================= ==== ========== =========================================
0x0000  ID                RO   0x42524447 identification
0x0001  STATUS            RO   0          1:0 left state, 3:2 right state
                                          (0 down, 1 armed, 2 up), 8 left receiver
                                          up, 9 right receiver up
0x0002  CONTROL           RW   0x3        0 left enable, 1 right enable
0x0003  VERSION           RO   0x02030003 31:24 release major, 23:16 release
                                          minor, 15:0 capabilities (bit 0
                                          lateral chromatic correction, bit 1
                                          panel test)
0x0004  PARAM_STATUS      RO   0          global rule bits 1:0 (Field status)
0x0005  SETUP_WORST       RC   0          8:0 longest row setup answer in
                                          pix_clk cycles, 511 held on overflow
0x0010  H_TOTAL           RW   720        11:0 clocks per panel line
0x0011  H_ACTIVE          RW   640        11:0 active clocks per line
0x0012  H_SYNC_START      RW   660        11:0
0x0013  H_SYNC_END        RW   680        11:0
0x0014  V_TOTAL           RW   1100       11:0 nominal lines per panel frame
0x0015  V_ACTIVE          RW   1024       11:0 active lines
0x0016  V_SYNC_START      RW   1080       11:0
0x0017  V_SYNC_END        RW   1084       11:0
0x0018  HOST_ROWS         RW   1088       11:0 active rows per host frame
0x0019  WATCHDOG_ROW      RW   900        15:0 pix_clk cycles
0x001A  WATCHDOG_FRAME    RW   9540       15:0 pix_clk cycles
======= ================= ==== ========== =========================================

Timing registers act at once and should be changed only while both eyes
are disabled. A disabled eye is held down and its receiver is held in
hunt. The receiver keeps its alignment, so STATUS bit 8 or 9 and the eye's
receiver led can show it up while the eye is disabled, and only its rows
are refused. The eye sends black, or the test pattern that its PATTERN
selects (Panel test).

H_TOTAL must be 360 or more, because the row setup answers each line's
request within 360 cycles and reads the eye's frame parameters until it
answers. With a shorter line a frame start can come during a row of its
eye, and that row may combine the parameters of two frames.

Eye registers, at 0x0100 for the left eye and 0x0200 for the right eye:

====== ================== ==== =========== =========================================
Offset Name               Acc  Reset       Contents
====== ================== ==== =========== =========================================
0x00   POSE_START_W       RW   0x40000000  frame-start quaternion, s1.30, shadow
0x01   POSE_START_X       RW   0
0x02   POSE_START_Y       RW   0
0x03   POSE_START_Z       RW   0
0x04   POSE_END_W         RW   0x40000000  frame-end quaternion, s1.30, shadow
0x05   POSE_END_X         RW   0
0x06   POSE_END_Y         RW   0
0x07   POSE_END_Z         RW   0
0x08   POSE_COMMIT        WO               15:0 tag; commits the shadow
0x09   POSE_STATUS        RO   0           15:0 tag of the pose last taken,
                                           16 a committed pose is pending
0x0A   POSE_FRAME         RO   0           frame number that took the last pose
0x0B   FRAME_COUNT        RO   0           frame starts since reset
0x0C   RENDER_W           RO   0           last render quaternion from the host
0x0D   RENDER_X           RO   0
0x0E   RENDER_Y           RO   0
0x0F   RENDER_Z           RO   0
0x10   FOCAL_X            RW   0x280000    u12.12, 640.0
0x11   FOCAL_Y            RW   0x1D5296    u12.12, 469.16
0x12   PANEL_CX           RW   0x27F800    u12.12, 639.5
0x13   PANEL_CY           RW   0x1FF800    u12.12, 511.5
0x14   SOURCE_CX          RW   0x29F800    u12.12, 671.5
0x15   SOURCE_CY          RW   0x21F800    u12.12, 543.5
0x16   ROW_TIME_STEP      RW   0x4000      u0.24, 1/1024
0x17   LEAD               RW   50          11:0 lines
0x18   DESKEW_LOW         RW   0x29292929  7-bit input delay taps, lane k in
                                           bits 8k+6:8k, lanes 0 to 3
0x19   DESKEW_HIGH        RW   0x29292929  lanes 4 to 7
0x1A   PLANE_RED          RW   0           red against green, 1/64 pixel, two's
                                           complement: 8:0 horizontal, 24:16
                                           vertical
0x1B   PLANE_BLUE         RW   0           blue against green, same layout
0x1C   EYE_CONTROL        RW   0           0 override: DESKEW taps, no sweep,
                                           1 write 1 to request a sweep (reads 0)
0x1D   EYE_STATUS         RO   0           1:0 phase, 15:8 sweeps completed
                                           (wrapping), 16 + k pair k found
0x1E   TAPS_LOW           RO   0x29292929  kept taps, pair k in bits 8k+6:8k,
                                           pairs 0 to 3
0x1F   TAPS_HIGH          RO   0x29292929  pairs 4 to 7
0x20   COLOR_00           RW   0x400       s3.10 in 13:0, row-major 3x3 matrix
...    ...
0x28   COLOR_22           RW   0x400
0x29   WIDTHS_LOW         RO   0           window width in taps, pair k in bits
                                           8k+6:8k, pairs 0 to 3
0x2A   WIDTHS_HIGH        RO   0           pairs 4 to 7
0x2B   LENS_CX            RW   0x27F800    lens center on the panel, u12.12 in
                                           23:0, 639.5
0x2C   LENS_CY            RW   0x1FF800    u12.12 in 23:0, 511.5
0x2D   RED_SCALE          RW   0           radial scale of red about the lens
                                           center, two's complement in 13:0,
                                           2^-20 per unit
0x2E   BLUE_SCALE         RW   0           radial scale of blue, same format
0x30   STRIP_CLAMPS       RC   0           counters: read, write clears
0x31   IMAGE_CLAMPS       RC   0
0x32   CRC_ERRORS         RC   0
0x33   SEQUENCE_ERRORS    RC   0
0x34   ALIGN_LOSSES       RC   0
0x35   WATCHDOG_TRIPS     RC   0
0x36   SCHEDULE_MISSES    RC   0
0x37   LINK_DOWNS         RC   0           entries into the down state
0x38   FRAMES_SHOWN       RC   0           frames whose row 0 started in up
0x39   RECEIVER_DOWNS     RC   0           falls of receiver up
0x3A   OFFSET_SATURATIONS RC   0           lane samples with a saturated red or
                                           blue offset
0x3B   PARAM_STATUS       R/C  0           live rule bits 5:0, 8 sticky, which a
                                           write clears (Field status)
0x3C   PATTERN            RW   0           2:0 source of the panel pixels
                                           (Panel test)
0x3D   PATTERN_COLOR      RW   0xFFFFFF    panel codes for modes 1 and 3: red
                                           23:16, green 15:8, blue 7:0
0x3E   FRAME_SIGNATURE    RO   0           CRC-32 of the last complete panel
                                           frame
====== ================== ==== =========== =========================================

COLOR_01 to COLOR_21 reset to 0. The gamma tables are write-only at
0x1000 + 0x1000*eye + 0x400*channel + index (eye 0 left, 1 right; channel
0 red, 1 green, 2 blue; index 0 to 1023), data in bits 7:0.

Each receiver sets its input delays by the eye search (Receiver eye search
below). DESKEW_LOW and DESKEW_HIGH hold the taps used while EYE_CONTROL bit 0
is set. Their reset value of 41 taps of 25 ps, half a bit at 487.9 Mb/s,
centers the sampling edge for a host that sends its clock aligned with the
data edges, and the kept taps of the search start from the same value.

The frame parameters (FOCAL_X to ROW_TIME_STEP, PLANE_RED, PLANE_BLUE, the
color matrix and LENS_CX to BLUE_SCALE) are copied to the eye's active
buffer at its frame start and act from the next row 0. A write reaches the
copy under the same cut-off as a pose commit (Pose timing). LEAD and DESKEW
act at once. At the copy each plane offset is saturated to -128 to +128
horizontally (2 pixels) and -80 to +80 vertically (1.25 pixels), which is
the range that the strip residency allows. A read returns the offsets as
written. A reset of pix_clk returns the frame parameters and the active
buffer to their reset values.

LENS_CX, LENS_CY, RED_SCALE and BLUE_SCALE set the lateral chromatic
correction. Red and blue are sampled at positions scaled radially about the
lens center by 1 + RED_SCALE x 2^-20 and 1 + BLUE_SCALE x 2^-20, in
addition to the plane offsets (Display bridge specification, section
Upgrade arithmetic). A scale of 2561 moves its plane by 2 pixels at the panel
corners with the reset geometry and lens center. The scales range from
-8192 to 8191 without a clamp, and the lens center may take any value of
its field. With both scales at zero, their reset value, every spare value
of the row record is zero and the output is bit for bit that of the bridge
without the correction. A read returns bits 23:0 of a lens center and bits
13:0 of a scale as written, and the bits above read as zero.

A reset of pix_clk alone does not change EYE_STATUS, TAPS or WIDTHS, and
from configuration until the receiver's first report they read the reset
values in the table.

STRIP_CLAMPS and IMAGE_CLAMPS count lane samples. A sample adds one when
any of its three planes is clamped, and it is counted in the cycle in which
its pixel enters the transmitter, 1 pix_clk cycle (left eye) or 9 (right
eye) before the pixel reaches the ODDR71B gearing cells, only if that pixel
is sent as video. For pixel cycle k of row v this is 2 + v lines and 34 + k
pix_clk cycles after the eye's frame start (Pose timing). Every counter of
samples counts in that cycle. Pixels sent black (an eye that is down or
armed, or blanked after a fault) add nothing.

ALIGN_LOSSES and RECEIVER_DOWNS count the receiver's events whether or not
CONTROL enables the eye. A disabled eye's receiver takes no rows, so it has
no CRC or sequence errors.

Field status
------------

VERSION, PARAM_STATUS, OFFSET_SATURATIONS and SETUP_WORST tell a host which
image it drives and whether it drives it inside the rules of the Display
bridge specification (section Field status). They report and never refuse
a write, because a host passes through illegal values while it changes
several registers with both eyes disabled.

VERSION holds the release number of the image and its capability bits. It
comes from one constant of the RTL (``VERSION_WORD`` in bridge_pkg), which
is set to the number of the release that the RTL is built for, so release
2.3 reads 0x02030003: major 2, minor 3, chromatic correction and panel test
present. Release 2.2 reads 0x02020001.
Images before release 2.2 read zero at 0x0003, because unmapped addresses
read zero.

Rule bits, set while the rule is broken:

========= ===== ====== ==========================================================
Register  Bit   Rule   Set while
========= ===== ====== ==========================================================
global    0     G0     H_TOTAL < 360, so a row setup answer may exceed the line
global    1     G1     V_SYNC_END <= V_SYNC_START, so no frame carries a vertical
                       sync
eye       0     E0     LEAD lies outside 48 to 51, the range of the strip
                       residency
eye       1     E1     V_ACTIVE + LEAD + 1 >= HOST_ROWS, so the next host frame's
                       row 0 may overwrite rows that the last output rows read
eye       2     E2     V_ACTIVE > V_TOTAL - LEAD + 1, so the relock line lies
                       inside the active lines
eye       3     E3     V_SYNC_START < V_TOTAL - LEAD + 1, so a frame shortened by
                       a relock may carry no vertical sync
eye       4, 5  G0, G1 the global bits, as the eye takes them
eye       8            sticky: one of bits 5:0 was set in a cycle in which
                       CONTROL enabled the eye, since the last write to the
                       register or reset
========= ===== ====== ==========================================================

The live bits follow the registers as written. They change within 4 pix_clk
cycles of the write strobe of the register that breaks or restores a rule,
and a read samples them as it samples any register. The sticky bit is set
in every pix_clk cycle in which the eye is enabled and one of its live bits
is set, so an illegal value that a frame of an enabled eye ran on stays
visible after a later write makes the values legal again. A write to the
eye's PARAM_STATUS clears the sticky bit whatever its data, unless the bit
is set again in the same cycle. The global PARAM_STATUS ignores writes.

OFFSET_SATURATIONS counts lane samples, as STRIP_CLAMPS does. A sample adds
one when the offset of red or of blue is saturated on either axis, only if
its pixel is sent as video.
An offset is saturated when the static offset written in PLANE_RED or
PLANE_BLUE lies beyond -128 to +128 across or -80 to +80 down, or when the
lane's sum of the static and chromatic offsets does (Display bridge
specification, section Field status). With both scales at zero and the
static offsets inside their limits the counter stays at zero.

SETUP_WORST holds the longest time from a row setup request to the record
that answers it, in pix_clk cycles, since the last write to it or reset.
Each eye requests a row at most once per line, one for each row that it
shows, and the specification bounds the answer at 360 cycles while H_TOTAL
is 360 or more. A value of 511 means 511 or more.

A host uses the new registers as follows:

1. Read VERSION until the status byte has bit 7 clear. A non-zero value
   gives the release, and the other new registers may be used. Zero with
   bit 7 clear is an image before release 2.2, whose PARAM_STATUS,
   OFFSET_SATURATIONS and SETUP_WORST addresses read zero and mean nothing.
2. To tell whether an older image has the chromatic correction, disable
   both eyes, write a non-zero value to left.RED_SCALE and read it back,
   then restore it. An image without the correction reads zero there.
3. After changing timing values, LEAD or HOST_ROWS with the eyes disabled,
   read the global and both eyes' PARAM_STATUS and enable an eye only
   while its bits 5:0 read zero. Write each eye's PARAM_STATUS to clear
   its sticky bit after enabling it.
4. In operation, read each eye's PARAM_STATUS, OFFSET_SATURATIONS and
   SETUP_WORST from time to time. A set sticky bit means that the eye ran
   on values outside the rules at some time since the last clear.

Panel test
----------

Each eye has a panel test unit, which replaces the pixels sent to the panel
by a test pattern and signs every complete panel frame (Display bridge
specification, section Production test). A test station uses it to check
the panel, the cable and the optics without a host, and the datapath by
comparing one register with the model. A host uses PATTERN, PATTERN_COLOR
and FRAME_SIGNATURE only after VERSION reads with bit 1 set and the
not-ready bit clear. Images before release 2.3 read zero at these offsets
and ignore writes to them.

PATTERN bits 2:0 select the source of the panel pixels, and the bits above
read as zero. PATTERN_COLOR holds the color C of modes 1 and 3, and bits
31:24 read as zero. The pixel of column x and active line y, as 24 bits of
red, green and blue, is:

==== ==========================================================================
Mode Pixel
==== ==========================================================================
0    video, as in release 2.2, black while the eye is not UP
1    C
2    bar b = floor(x / 160): b = 0 to 7 give 0xFFFFFF, 0xFFFF00, 0x00FFFF,
     0x00FF00, 0xFF00FF, 0xFF0000, 0x0000FF and 0x000000, and b >= 8 gives
     0x000000
3    C xor 0xFFFFFF where x = CX or y = CY (the cross), else C where
     x mod 64 = 0 or y mod 64 = 0 (the grid), else 0x000000
4    g:g:g with g = min(floor(x / 5), 255), a ramp from 0 to 255 across 1280
     columns
5-7  0x000000
==== ==========================================================================

CX = floor(LENS_CX / 4096 + 1/2) and CY = floor(LENS_CY / 4096 + 1/2) are
the lens center rounded to the nearest pixel, halves up, from the values
that the frame-start copy took for the chromatic correction. They range
from 0 to 4096, and a center outside the panel draws no cross line on that
axis. The reset lens center (639.5, 511.5) gives CX 640 and CY 512, both
grid lines, so the cross shows there only by its complement color.

x runs from 0 to 2 x H_ACTIVE - 1 (1279 at the reset timing) and y from 0
to V_ACTIVE - 1. Both are counted from the DE and VS that travel with the
pixels to the transmitter. Word k of an active line, the k-th word with DE
set, carries columns 2k (bits 23:0) and 2k + 1 (bits 47:24). y is 0 for
the first active line after a pix_clk reset, after any VS and after the
end of line V_ACTIVE - 1, and counts the active lines from there. In a
normal frame y is the panel line of the active line, at full size and at
the short geometry of the testbench. The panel timing's own column and line
lead the pixels by the datapath's 34 cycles, so they are not used.

Modes 1 to 7 are shown while the eye's CONTROL bit is clear, or while the
eye is enabled and UP. An enabled eye in DOWN or ARMED sends black in every
mode, so the two-line black rule and the relock hold as in mode 0. The
choice follows CONTROL and the eye state in every pix_clk cycle, as the
black of mode 0 does. A disabled eye never relocks, so its panel timing
runs free at V_TOTAL lines per frame.

PATTERN and PATTERN_COLOR are copied for the frame one pix_clk cycle after
the eye's frame start, in the cycle in which the frame parameters are
copied. A write whose strobe reaches pix_clk in the frame-start cycle or
before is taken by that frame, and a later one by the next, under the same
cut-off as a pose commit (Pose timing). The copy lies in the vertical
blanking, so every active pixel of a frame has one mode and one color. A
read returns the values as written, not the frame's copy. A pix_clk reset
returns PATTERN to 0 and PATTERN_COLOR to 0xFFFFFF, their copies included,
so the frame that follows the reset is in mode 0.

The pattern replaces only the pixels sent. STRIP_CLAMPS, IMAGE_CLAMPS and
OFFSET_SATURATIONS count the lane samples of an eye in UP as in mode 0,
although their pixels are replaced by the pattern, and FRAMES_SHOWN and the
link counters do not depend on PATTERN.

Frame signature
~~~~~~~~~~~~~~~

FRAME_SIGNATURE is the CRC of the host row (Display bridge specification,
section Host row format) taken over a panel frame:

=============== ==============================================================
Item            Value
=============== ==============================================================
polynomial      0x04C11DB7, reflected 0xEDB88320
initial value   0xFFFFFFFF
final XOR       0xFFFFFFFF
input           bits 47:0 of each word as six bytes, least significant byte
                first, each byte bit 0 first
words           every word with DE set, in order, as the transmitter's input
                word register holds it, whatever its source (video, black or
                pattern)
frame           a complete frame, whose active lines 0 to V_ACTIVE - 1 all
                arrived after a frame boundary: a pix_clk reset, a VS or the
                end of line V_ACTIVE - 1 of the frame before
=============== ==============================================================

The transmitter's input word register is the last register before the
right eye's clock crossing to tx_r_clk and the left eye's gearing. The
register changes once per complete frame, a few cycles after the frame's
last word, that of line V_ACTIVE - 1, enters the transmitter, which is 34
pix_clk cycles after the panel timing ends the active part of that line
(Where requests meet gives the cycle). A frame cut by a relock never
reaches line V_ACTIVE - 1 and is not signed, so the register keeps the
signature of the last complete frame. FRAME_SIGNATURE reads zero after a
pix_clk reset until the first complete frame, and a reset of the
transmitter's clock domain does not change it.

FRAME_COUNT advances at the frame-start copy, at the start of panel line
V_TOTAL - 2, and the frame that it counts sends its active lines from two
lines later. That frame's signature arrives in its line V_ACTIVE - 1,
about V_TOTAL - V_ACTIVE - 2 lines before the next frame start (74 lines,
0.75 ms, at the reset timing). A read of FRAME_SIGNATURE between two reads
of FRAME_COUNT that return B and A therefore returns the signature of one
of the frames counted B - 1 to A, or of an older one if a frame in between
was not complete. FRAME_COUNT cannot tell whether a read came before or
after the change within a frame, so a station keeps its source constant
over at least two frames and compares two reads that belong to different
frames:

1. Set the source, then read FRAME_COUNT (F). Every frame from F + 1 on
   uses it.
2. Once FRAME_COUNT reads F + 2 or more, read FRAME_SIGNATURE, then
   FRAME_COUNT (A). The signature belongs to a frame from F + 1 to A.
3. Once FRAME_COUNT reads A + 2 or more, read FRAME_SIGNATURE again. This
   signature belongs to a later frame than the first.
4. Both values must be equal, and equal to the model's.

The signature is formed before the clock crossing, so it does not cover the
crossing, the gearing or the ODDR71B bit order. A station keeps one capture
of the LVDS output per headset for those.

Test station procedures
~~~~~~~~~~~~~~~~~~~~~~~

Panel test without a host:

1. Read VERSION until the status byte has bit 7 clear, and check bit 1.
2. Clear the eye's CONTROL bit.
3. Write PATTERN and PATTERN_COLOR. The pattern shows from the next frame
   start, within one frame (11.1 ms at the reset timing).

Datapath check with a known host frame:

1. Enable the eye with PATTERN 0. The host streams one fixed frame and
   commits one fixed pair of poses, and sends the same render pose in every
   row 0.
2. Once STATUS shows the eye up, take the signature by the steps of Frame
   signature, so the first read comes after two frames.
3. Compare it with the model's frame_signature of the panel frame for that
   host frame, those poses and the eye's register values.

Lens center check:

1. Clear the eye's CONTROL bit, or run it as for the datapath check.
2. Write LENS_CX and LENS_CY with the headset's calibration, and write
   PATTERN 3 with a PATTERN_COLOR whose complement stands out from the
   color and from black, such as 0x00FF00 (a green grid with a magenta
   cross). With the reset color 0xFFFFFF the cross is black and shows only
   as gaps in the grid.
3. A camera on the lens axis, at the eye position, finds the cross by its
   complement color against the grid. Its offset from the axis, measured
   against the grid lines 64 pixels apart, is the calibration's error in
   panel pixels.

Receiver eye search
-------------------

Each eye's receiver sets the input delay of its eight data pairs itself.
After a board reset, after CONTROL enables the eye, and on request, it
sweeps every pair's delay over taps 0 to 127, one tap on the sync word of
each of 128 host rows, and sets each pair to the middle of its eye. The sweep, its rules
and its timing are given in the Display bridge specification, section
Receiver. While a sweep runs the eye's receiver is down (STATUS bit 8 or 9
low) and the panel is black.

================ ======= =================================================
Register         Offset  Behaviour
================ ======= =================================================
EYE_CONTROL      0x1C    bit 0 set: the DESKEW taps are loaded within about
                         5 us and no sweep runs. A sweep in progress is
                         ended. Bit 0 cleared: the kept taps are loaded and
                         no sweep starts. Writing 1 to bit 1 requests a
                         sweep, and bit 1 reads as 0
EYE_STATUS       0x1D    bits 1:0 phase: 0 trained or idle, 1 sweeping or
                         about to sweep, 2
                         the last sweep left some pair without a bounded
                         window (placed from one edge or not), 3 override.
                         Bits 15:8 count completed
                         sweeps and wrap. Bit 16 + k is set when pair k had
                         a bounded window in the last completed sweep
TAPS_LOW,        0x1E,   kept taps, which the receiver loads after every
TAPS_HIGH        0x1F    receiver reset while the override is off. They
                         change only when a sweep completes. 41 on every
                         pair from configuration until the first sweep
WIDTHS_LOW,      0x29,   per pair, in the last completed sweep: the width
WIDTHS_HIGH      0x2A    in taps of its bounded window, the length of the
                         passing run it was placed in from one edge, or 0
                         when it kept its tap
DESKEW_LOW,      0x18,   override taps, used only while EYE_CONTROL bit 0
DESKEW_HIGH      0x19    is set. A write then acts once the value has been
                         stable for 16 receiver cycles
================ ======= =================================================

EYE_STATUS, TAPS and WIDTHS are copies of the receiver's status, taken a
few pix_clk cycles after each change, so their fields always belong to one
state of the receiver. TAPS, WIDTHS, the found bits and the sweep count
change together when a sweep completes. A host that requests a sweep reads
EYE_STATUS until the count has advanced and the phase is 0 or 2, then reads
TAPS and WIDTHS. A request that arrives during a sweep adds a second one,
and the phase stays 1 from the request until the second sweep completes,
so this procedure returns the results of the sweep that followed the
request.

A sweep needs host rows. Without them it stays in phase 1 and completes
once rows arrive. A pair is found only when a whole eye lies inside the
delay range. A pair that is not found but shows a single bit edge is set
half a bit from that edge, and any other pair keeps its previous tap
(specification, section Receiver). The found bit and the width of a pair
tell the three outcomes apart:

========= ========= ==================================================
Found bit Width     Outcome of the last completed sweep
========= ========= ==================================================
1         16 to 127 bounded window, tap at its middle
0         16 to 127 placed half a bit from one measured edge
0         0         tap kept from before the sweep
========= ========= ==================================================

Phase 2 reports both cases with the found bit clear. When the kept taps
give no aligned row for a whole host frame (HOST_ROWS lines), the receiver
sweeps again by itself.

================================ ==============================================
Case                             Outcome
================================ ==============================================
sweep request while a sweep      a second sweep follows the running one, the
runs                             count advances twice and the phase stays 1
                                 until the second completes
sweep request while the          ignored, the sweep count does not advance
override is set
sweep request while the          dropped, the sweep count does not advance
receiver is in reset and its
clock runs
sweep request while the receive  taken in the first receiver cycle after the
PLL is unlocked (clock stopped)  reset, because its synchronizer runs on the
                                 stopped clock
sweep request in the first       taken, and because the reset ended a sweep,
receiver cycle after a reset     a second sweep follows the restarted one
that ended a sweep
CONTROL enable raised while the  the sweep starts when the reset ends
receiver is in reset
CONTROL enable raised, or a      RECEIVER_DOWNS counts one fall or none. The
board reset ended, with host     receiver may align on the kept taps before
rows arriving                    the sweep that the rise of rx_enable starts,
                                 and the sweep holds the aligner. The order is
                                 free
CONTROL enable cleared during a  the sweep ends unfinished, the kept taps are
sweep                            loaded, TAPS and the sweep count are
                                 unchanged and the phase returns to that of
                                 the last completed sweep. No row is accepted
                                 and no sweep starts until the enable is set
                                 again, which starts a sweep
override set during a sweep      the sweep ends unfinished, the DESKEW taps are
                                 loaded within about 5 us, TAPS and the sweep
                                 count are unchanged, and the eye shows the
                                 first host frame whose row 0 follows the load
DESKEW written during a sweep    no effect on the sweep. The value is used
without the override             once the override is set
DESKEW written in override       loaded once stable for 16 receiver cycles,
                                 and the eye shows the first host frame whose
                                 row 0 follows the load
EYE_CONTROL write that clears    the kept taps are loaded. The two bits cross
bit 0 and sets bit 1 while the   to the receiver on separate synchronizers,
override is set                  so the request starts a sweep when it
                                 arrives with or after the cleared override
                                 and is ignored when it arrives a cycle
                                 before it. The order is free, and a host that
                                 needs the sweep sets bit 1 in a later write
receiver reset during a sweep    the kept taps are loaded and the sweep starts
                                 again when the reset ends. The phase stays 1
                                 and the count advances once
host rows stop during a sweep    the sweep waits at its tap. After HOST_ROWS
                                 lines without a row it starts again from the
                                 line phase search. In both cases it stays in
                                 phase 1 and completes once rows return
host rows return within          the sweep starts again from the line phase
HOST_ROWS lines with another     search after at most 50 tested lines, because
line phase                       pair 7 no longer shows the sync word where
                                 the line phase puts it. It stays in phase 1
                                 and completes on the new line phase
receive PLL relock (cable        the kept taps are loaded, no sweep runs, and
returns with the same skew)      the eye shows the next host frame
host restarts its line timing    the link stays aligned, the kept taps stay
with another phase while the     and no sweep runs. A row cut by the restart,
link runs                        from right after its sync word to its last
                                 data word, counts as a CRC error, the eye is
                                 black within two lines and shows the next
                                 host frame from its row 0 with no register
                                 access. A restart at a row's first word
                                 drops the row, and the next row counts as a
                                 sequence error, with the same outcome. A
                                 restart at the word after a CRC word loses
                                 the next row too (a sequence error), because
                                 a row starts only after an idle word. A
                                 restart from the second idle word on loses
                                 no row, and the eye keeps showing video
                                 (Display bridge specification, Receiver)
================================ ==============================================

Pose timing
-----------

The host writes the frame-start and frame-end quaternions of an eye to its
shadow registers and then writes POSE_COMMIT with a tag. The commit copies
the whole shadow to the committed buffer, so later shadow writes never
change it. At the eye's frame start, the start of panel line V_TOTAL - 2,
the last committed pose is copied to the active buffer and steers the whole
next frame from row 0.

A commit whose last rising spi_sck edge comes at least 4 pix_clk cycles
(56 ns, less than two spi_sck periods at 25 MHz) before the frame start is
taken by that frame. One whose last edge comes less than 2 cycles before it,
or after it, is taken by the following frame. Between the two, either frame
may take it, and POSE_STATUS and POSE_FRAME say which. The frame start comes
V_TOTAL - 2 - V_SYNC_END lines after the fall of host_vsync (14 lines, about
141 us, at the reset timing) while the eye is locked. From the frame start
the first pixel of row 0 reaches the ODDR71B gearing cells two lines and 35
pix_clk cycles later in the left eye and two lines and 43 cycles later in
the right eye, within the limit of three lines. The right eye's 8 further
cycles are those of its clock crossing. The write pointer reaches the
reader 4 cycles after the word stands in the transmitter's input word
register (the slot write with the Gray register, two synchronizer flops and
the conversion to binary), and the reader, which runs four words behind
it, sends the word 4 cycles after that. tx_r_clk is the pix_clk net, so the
figure is fixed, after a tx_r_clk reset too.

Where requests meet
-------------------

================================ ==============================================
Case                             Outcome
================================ ==============================================
commit and frame-start copy in   the copy takes the pose being committed
the same pix_clk cycle
shadow write after a commit      the committed pose is unchanged
counter read and increment in    the read returns the value before the
the same cycle                   increment
counter clear and increment in   the counter becomes 0 and the increment is
the same cycle                   lost. This includes OFFSET_SATURATIONS
SETUP_WORST write and a record   SETUP_WORST becomes 0 and the answer time of
in the same cycle                that record is lost
SETUP_WORST read and a record    the read returns the value before the record
in the same cycle
PARAM_STATUS write in a cycle    the sticky bit stays set
in which a rule is broken on
the enabled eye
left and right row setup         the row setup answers one eye first and the
requests in one cycle            other after it, and SETUP_WORST takes the
                                 later answer, which includes the wait
left and right saturated         each eye's OFFSET_SATURATIONS counts its own
samples in one cycle             samples, up to two per cycle
read of VERSION in the first     returns 0x02030003. Its status byte still
cycle after a pix_clk reset      has bit 7 set, because the status byte
                                 leaves before the request reaches pix_clk,
                                 and the next transfer's has it clear
gamma write during active video  held and written at the next cycle in which
                                 the eye is outside its active pixels
request while pix_clk is in      dropped, reads return zero, status bit 7 set
reset
frame parameter write and        the copy takes the written value, as for a
frame-start copy in the same     commit. This includes LENS_CX, LENS_CY,
pix_clk cycle                    RED_SCALE and BLUE_SCALE
frame parameter write one        the copy keeps the previous value, and the
pix_clk cycle after the frame    write acts from the following frame
start
EYE_CONTROL write with bits 0    override set, sweep request dropped
and 1 set
EYE_CONTROL write that clears    override cleared. The sweep request may be
bit 0 and sets bit 1             taken or ignored (Receiver eye search)
eye status change between the    each word shows one receiver state, and the
words of a burst read            words of one burst can show two. TAPS and
                                 WIDTHS read between two reads of EYE_STATUS
                                 with the same sweep count and phase 0 or 2
                                 belong to that sweep
PATTERN or PATTERN_COLOR write   the frame takes the written value, as for a
in the eye's frame-start cycle   frame parameter. A write one cycle later acts
                                 from the following frame
FRAME_SIGNATURE read as a frame  let t be the cycle in which the frame's last
is signed                        word is in the transmitter's input word
                                 register. The signature register changes at
                                 the end of cycle t + 2 and the unit's read
                                 word at the end of t + 3, so a read whose
                                 strobe reaches pix_clk in cycle t + 4 or later
                                 returns the new signature, and an earlier
                                 read the value before it
read of PATTERN, PATTERN_COLOR   returns 0, 0xFFFFFF and 0. The status byte
or FRAME_SIGNATURE in the first  still has bit 7 set, as for VERSION
cycle after a pix_clk reset
tx_r_clk reset alone in the      FRAME_SIGNATURE signs the frame's words as
middle of a right-eye frame      they were sent into the crossing. The panel
                                 receives zero words from the reset until the
                                 reader restarts four words behind (Display
                                 bridge specification, Clock domains and
                                 reset), so the frame that it shows differs
                                 from the signed one
CONTROL bit set or cleared in    the source changes at the pixel that enters
the middle of a frame in modes   the transmitter as the new value reaches the
1 to 7                           eye: a disabled eye that is enabled turns
                                 black, an enabled eye in DOWN or ARMED that
                                 is disabled shows the pattern, and an eye in
                                 UP that is disabled keeps showing it. That
                                 frame mixes the two sources, and if it is
                                 complete its signature is that of the mixed
                                 frame
================================ ==============================================

Interface timing budgets
------------------------

Figures marked (assumed) are not given by this design and must be
confirmed against the board and the connected devices. The routed figures
are nextpnr's worst arrival times on the committed seed of the full design
(run record Strip residency against the routed design), from the launching
clock edge or the pad buffer to the last cell inside the device. The tool
times the fabric up to the gearing cells and the pad buffers, but not the
pads, the input delays, the gearing or the clock networks, so those are
device figures.

Host link input, per data pair, at 487.87 Mb/s (bit time 2.050 ns). The eye
search sets every pair on its own eye, so the static skew of a pair against
the forwarded clock is trained out whatever its size. Whole bits of skew are
taken by the word alignment, which accepts sync words of the eight pairs up
to 15 bit slots (30.75 ns) apart as sampled at their taps. What is left in
the bit is the sampling window, the jitter, the drift after the sweep and
the placement error:

==================================================== ==============
Item                                                 Budget
==================================================== ==============
host serializer skew, pair to pair (assumed)         trained out
board skew between pairs (assumed)                   trained out
IDDR71B sampling window (assumed)                    0.50 ns
receive PLL jitter and phase error (assumed)         0.15 ns
skew drift after the sweep, pair to pair (assumed)   +/- 0.10 ns
placement of a found pair, half a tap                +/- 0.013 ns
placement from one edge, one tap (assumed symmetric) +/- 0.025 ns
total, pair set from one edge                        0.90 ns
margin left in the bit time                          1.15 ns
IDDR71B word to first flop, routed (rx_l, rx_r)      1.91, 2.51 ns
==================================================== ==============

The delay range is 127 steps of 25 ps, 3.175 ns or 1.55 bits, so a bit
edge of every pair lies inside it at any phase. With a failing band of one
tap at each edge and a bit of 82 taps, a pair whose edge lies at taps 0 to
45 has a whole eye inside the range and is found. A pair whose edge lies at
taps 46 to 81 has passing runs of at least 46 taps on both sides of it, so
it is set half a bit from that edge by the rule of the Display bridge
specification, section Receiver, Pairs without a window. Both runs stay at
16 taps or more for a failing band up to 58 taps wide, so every phase is
covered by one of the two rules. The placement from one edge takes half of
the mean period of the found pairs, rounded to a tap, and is off by the
asymmetry of the failing band. The word path into the fabric is timed by
the receiver clock constraint, which it meets with 5.46 ns of slack on the
slower eye.

Panel link output, per pair, at 498.97 Mb/s (bit time 2.004 ns):

============================================== ============
Item                                           Budget
============================================== ============
ODDR71B output skew, pair to pair (assumed)    +/- 0.20 ns
board skew between pairs (assumed)             +/- 0.05 ns
transmit PLL cascade jitter (assumed)          0.20 ns
panel receiver skew margin needed (assumed)    0.40 ns
total                                          1.10 ns
margin left in the bit time                    0.90 ns
last flop to ODDR71B, routed (tx_l, tx_r)      2.04, 3.01 ns
============================================== ============

The words reach the ODDR71B cells on pix_clk, within its constraint with
3.70 ns of slack. The phase of pix_clk against the bank 6 edge clock at the
left ODDR71B cells is not in the tool's model (specification, Clock domains
and reset).

SPI at 25 MHz (period 40 ns). MOSI and spi_cs_n are sampled on the rising
edge of spi_sck and MISO is launched on the falling edge, so each direction
has the half period of 20 ns:

======================================================== ============
Item                                                     Budget
======================================================== ============
MISO: falling spi_sck to the spi_miso pad buffer, routed 3.66 ns
input and output buffers and clock input (assumed)       6.0 ns
board delay both ways (assumed)                          2.0 ns
controller setup time (assumed)                          5.0 ns
MISO total against the half period                       16.66 ns
MOSI: spi_mosi pad buffer to first flop, routed          3.15 ns
spi_cs_n pad buffer to the spi_sck flops, routed         3.28 ns
input buffer less the spi_sck clock input (assumed)      1.0 ns
setup needed at the pins, worst of the two               4.28 ns
controller clock-to-out and board delay (assumed)        6.0 ns
MOSI setup given in the half period                      14.0 ns
======================================================== ============

At 25 MHz the MISO path leaves 3.34 ns of the half period, so a controller
with more than 8.34 ns of setup time must read MISO at a lower clock. MOSI
has 9.72 ns to spare.

The sideband outputs are launched on pix_clk:

================================= ======================================
Output                            Flop to pad buffer, routed
================================= ======================================
host_vsync_l, host_vsync_r        2.88, 1.39 ns
led[3:0]                          2.10 to 4.32 ns
panel_l_reset_n, panel_r_reset_n  4.76, 4.99 ns
================================= ======================================

host_vsync follows the panel's VS at line resolution, and the leds and the
panel resets are levels, so no device samples them against a clock. With
an output buffer and board delay of 6 ns (assumed) every one is settled
within one pix_clk cycle of its flop. osc_clk and reset_n have no timing
relation to another device beyond their synchronizers.
