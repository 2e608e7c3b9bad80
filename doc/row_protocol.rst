Strip row protocol models
=========================

The strip row protocol of one eye is checked with two Murphi models in
``formal/``. The row protocol model (``row_protocol.m``) follows rows, the
completed-row count and the mailbox from the host through the receiver and
the crossing to the eye state, with every fault and one-sided reset that the
Display bridge specification names. The strip pipeline model
(``strip_pipeline.m``) follows the strip writes and reads cycle by cycle in
normal operation, with the Gray count crossing bit by bit. Both models are
scaled down to the smallest size at which the writer and the reader meet on a
slot.

``make model`` in ``formal/`` runs both models with rumur, compiles the
generated checkers with ``-O2 -mcx16`` and fails on any error, counterexample,
missing tool or run longer than five minutes. It then runs nine variants, each
with one rule broken, and fails unless every variant ends in its own
counterexample. Results and logs are written to ``build/formal/``.

Protocol as modelled
--------------------

The receiver writes row r of a frame into slot r mod D while the row arrives
and publishes it when its CRC word checks good, by incrementing a free-running
count of completed rows. When row 0 completes, the count before the increment
(C0) is written into the mailbox and the mailbox toggle changes. The count and
the toggle cross to pix_clk through two-flop synchronizers, and every bit
reaches the panel side one or two pix_clk cycles after it changes. The panel
side takes the mailbox when it sees the toggle (event E) and computes
n = C - C0 from the synchronized count.

At the start of each active output row the panel side samples n once. The row
reads row pairs yi and yi + 1, with yi clamped into the window n - (D - 2) to
n - 1 exactly as in the Display bridge specification, section Edge handling
and strip window.
The models let an output row ask for any source row, so every row of the
window can be read, as it can beyond the coverage limits. The eye follows the
states DOWN, ARMED and UP of the Display bridge specification, section Eye
state, and the line counter is loaded at the end of the line in which E is
seen.

Sizes
-----

======================== =============== ================ ================
Quantity                 Specification   Row protocol     Strip pipeline
======================== =============== ================ ================
Strip slots D            36              4                4
Window                   n - 34 to n - 1 n - 2 to n - 1   n - 2 to n - 1
HOST_ROWS                1088            7                7
Host lines per frame     1100            8                8
V_TOTAL                  1100            8                8
V_ACTIVE                 1024            2                2
LEAD                     50              3                3
Completed-row count      12-bit Gray     relative, mod 32 5-bit Gray
Host line                704 words       3 steps          8 words
Panel line               720 cycles      3 steps          8 cycles
Row watchdog             1.25 lines      4 steps          10 cycles
Frame watchdog           13.25 lines     7 steps          18 cycles
======================== =============== ================ ================

Four slots with a window of two rows is the smallest strip that holds the row
pair being read, the row in progress and the row that it overwrites. HOST_ROWS
is not a multiple of D, as at full size, so a new frame starts in a slot that
holds one of the newest rows of the previous frame. The count modulus exceeds
twice the host frame. The watchdog limits are the nominal gap between count
changes plus one step or a quarter line, which is more than the crossing
jitter.

Row protocol model
------------------

Both clocks advance by one step together. The receiver starts writing a row's
slot at the first step of the host line and checks the CRC word at the last
step. The environment can, at any step:

* stop the host and resume it at the start of any line, which sets an
  arbitrary phase between host and panel;
* send a late row (an idle line inserted before it), a missing row (a wrong
  index), a row with a bad CRC, or a new frame (row 0 on any line);
* reset the receiver for at least two of its cycles, or reset pix_clk for at
  least one cycle.

The receiver and the panel side are modelled as specified, with the rules and
decisions below. The count is held as the number of increments that the panel
side has not yet seen (0 or 1) and the rows completed since C0, instead of as
Gray bits. The strip pipeline model shows that the Gray crossing behaves this
way.

=========================== ===================================================
Check                       Property
=========================== ===================================================
Ownership and data          Every row pair that the current output row can read
                            is complete, is in its slot and belongs to the frame
                            whose mailbox the eye took.
Order                       Rows complete in index order with no gap, count
                            increments never overlap in the crossing, n is 0 or
                            1 when the mailbox is taken, and neither toggle
                            changes twice within the crossing delay.
Relock                      A row 0 that arrives with both domains out of reset
                            and no later disturbance, a restarted frame
                            included, is taken by the receiver. The eye takes
                            its mailbox, is UP at the next line 0 and has no
                            fault afterwards while the link stays good.
Deadlock                    No state without a move to another state
                            (rumur's stuttering check).
=========================== ===================================================

Strip pipeline model
--------------------

A host line has eight words: sync, index, four data words, the CRC word and
one idle word. The first strip write of a row comes one word after its first
data word, and the count register changes one word after the CRC word. Each
bit of the Gray count and the mailbox toggle has its own synchronizer delay of
one or two cycles. The panel line has eight cycles, and the strip reads of a
row run from cycle 1 to cycle 10 after n is sampled, so they overlap the next
row, and a table of two rows in flight holds the n of each. The host may
lengthen or shorten one line of its vertical blanking by a word in every
frame. The model starts at every host position with the eye DOWN, and there
are no faults or resets.

The model checks ownership and data at every read cycle, that the synchronized
count only ever steps by one, that neither the two-sided schedule check nor
a watchdog would fire, and that the eye is UP within two frames and four
lines.

The reads of a row must end before the first write of row n + 2, since row
n + 1 overwrites row n - D + 1, which is outside the window. With the count
register changing at word c of a host line of W words, the first write at word
f and a crossing delay of up to d cycles, n can be sampled d - 1 cycles after
row n completed without seeing it, so the last read must come no later than

.. code-block:: text

   (W - c) + W + f - d   cycles after n is sampled

The model gives (8 - 7) + 8 + 3 - 2 = 10, and it passes with the last read at
cycle 10 and fails at cycle 11. At full size, with the count register one word
after the CRC word (c = 678), the first write one word after the first data
word (f = 6) and d = 3 pix_clk cycles, the bound is
736 x 71.28 / 69.696 - 3 = 749.7, so the last strip read of a row must come
no later than 749 pix_clk cycles after n is sampled, 29 cycles into the next
line. Every extra cycle of count latency in the receiver takes one cycle off
this bound. On the routed netlist the snapshot copies a register behind the
two synchronizer flops, the Gray decode and the subtraction, so d is 5 (6
with a metastable bit), the measured offsets give 736.9 receiver cycles,
and the bound at host +300 ppm and board -50 ppm is 748.4 cycles against a
measured last read at 659 (run record Strip residency against the routed
design).

Results
-------

Times are wall-clock with three checker threads. A full ``make model``, with
the nine variants, takes about six and a half minutes.

=============== ========== ============ ======== ========
Model           States     Rules fired  Time     Result
=============== ========== ============ ======== ========
Row protocol    6,802,392  37,012,656   109 s    no error
Strip pipeline  285,182    355,154      6 s      no error
=============== ========== ============ ======== ========

=================== ============================================== =============================================
Variant             Change                                         Counterexample
=================== ============================================== =============================================
watchdog_restart    watchdog not restarted when the mailbox is     eye did not relock at the next frame
                    taken
mailbox_after_fault mailbox dropped in a fault cycle               eye did not relock at the next frame
schedule_bound      one-sided schedule check                       reads resident failed
active_lines        V_ACTIVE 3, so V_ACTIVE + LEAD + 1 = HOST_ROWS reads resident failed
window              window n - 3 to n - 1                          reads resident failed
lead                LEAD 2                                         reads resident failed
reset_replay        last-seen mailbox copy cleared by a pix_clk    mailbox read after it was released
                    reset
read_end            last read at cycle 11                          reads resident failed
gray_count          binary count instead of Gray                   count seen out of order
=================== ============================================== =============================================

Findings
--------

The specification as written fails in four ways at model size. Each of the
following rules removes one counterexample and is applied in the models, which
then pass. The first two also fail at full size with the production registers.
The other two need register settings such as short frames.

**The row watchdog restarts when the mailbox is taken.** The eye is DOWN and
no row has completed for more than 1.25 lines, for example after a CRC error
sent the receiver to hunt. Row 0 of the next frame completes, and the count
and the mailbox toggle change on the same receiver edge. The toggle is seen
one pix_clk cycle before the count, so the eye goes to ARMED and loads C0. In
the next cycle n = C - C0 = 0 selects the 1.25-line limit while the watchdog
register still holds its old value, and the watchdog sends the eye back to
DOWN. The count change arrives in the same cycle, but the mailbox has been
used, so the frame is lost, and the race can repeat at every frame. In
locked operation the same race at a frame start takes an UP eye down, because
the watchdog then holds the 13 lines since row 1087.

**A mailbox seen in a fault cycle is taken after the fault.** The eye is UP
and row 0 of the next frame arrives late by the frame watchdog's margin, so
the frame watchdog fires in the cycle in which the mailbox toggle of that row
0 is seen. If the fault wins, the eye goes to DOWN, the mailbox event is lost
and the eye stays black for that frame. Taking the mailbox after the fault
moves the eye from DOWN to ARMED in the same cycle, and it shows that frame.

**The schedule check has an upper bound.** A fault is raised at the start of
row v when n < v + LEAD - 1 or n > v + LEAD + 1. In the counterexample the
last host row of the frame arrives a line late, which the row watchdog misses
at model size because its margin there is one step, and the host then sends
row 0 at once, without its vertical blanking. The mailbox of row 0 is seen in
the cycle in which output row 0 starts. The schedule check of row 0 still uses
the previous frame's C0, n = HOST_ROWS + 1 passes the lower bound, and row 0
is read from a window above the last row of the frame, in slots that the new
frame is overwriting. At full size the row watchdog catches a row that is more
than a quarter line late, so with the production registers the host can fall
behind by about 5 lines after the last checked row, against LEAD - 1 = 49
lines. The case needs short frames with many host rows after the last active
line, and the upper bound costs one compare.

**V_ACTIVE + LEAD + 1 < HOST_ROWS.** The statement that the row in progress
and the row that it overwrites are never in the window holds only within a
frame. Row 0 of the next frame goes into slot 0, which holds row
HOST_ROWS - (HOST_ROWS mod D) of the frame being read (row 1080 at full size).
In the counterexample the last active output row samples n = HOST_ROWS - 1
while its reads run, and the host starts row 0 directly after its last row,
which the receiver takes as the expected next row. Row 0 then overwrites a row
of the window. The rule keeps every active output row at n <= HOST_ROWS - 2.
The production registers give 1024 + 50 + 1 = 1075 < 1088, and 1077 at
LEAD = 52.

The Display bridge specification, section Strip buffer, takes one host line
less the crossing delay and drift, 716 pix_clk cycles, as the earliest
overwrite of row n - 34. The bound derived above is larger by the idle words
after the CRC word and the header words before the first data word, so that
figure is safe, and a last read about 660 cycles after the snapshot meets
both.

Decisions
---------

The specification leaves the following open, and the models fix them.

* A header that does not fit raises a sequence error, sends the receiver to
  hunt and is then judged again in hunt, so a row 0 always starts a frame and
  a restarted frame is shown. In hunt, rows other than row 0 are not written.
  A header that arrives while a row is still being written is a truncated row
  and is handled the same way.
* A fault that the receiver raises at a header reaches pix_clk before the
  first strip write of the row that the header starts. The header is five
  words long and the crossing takes at most three cycles, so a read that
  meets such a write comes after the eye is DOWN. This needs the receiver to
  raise a sequence error by the index word. The row protocol model does not
  check reads made while a fault is crossing.
* ARMED becomes UP only at a line 0 reached after the load, and not in the
  cycle in which E is seen.
* The faults of a cycle are decided on C0 and the watchdog as held before that
  cycle, and the mailbox taken in that cycle acts from the next.
* A receiver reset lasts at least two receiver cycles, so the link-up level is
  seen by pix_clk.
* The fault toggle never changes twice within the crossing delay. This holds
  because a fault sends the receiver to hunt, and only a row that it takes
  later can raise the next one.
* LEAD must be at least 3. The last clamp (yi = 0 when yi < 0) reads rows 0
  and 1, which needs n >= 2 at output row 0.

Left out
--------

The row protocol model keeps the count as increments in flight, not as Gray
bits, leaves out drift between the line clocks (the arbitrary phase after a
stop covers every offset) and does not time the black output against the
two-line limit. Its line is three steps long, so a crossing delay is a third
of a line and the timing within a line is left to the strip pipeline model. The strip pipeline model has no faults, resets or relock after
a loss. Neither model has columns, lanes, the second eye, the pose buffers or
the frame bit, and both see the stopped forwarded clock only as a host that
stops. The window holds a single row pair, so the two clamp branches always
give the same rows.

Testbench cases
---------------

=================================== ===============================================================
Finding                             Testbench case
=================================== ===============================================================
Watchdog restart                    Mailbox toggle crossing one cycle before the count at a locked
                                    frame start and at a relock after a CRC error: the eye stays up
                                    and relocks at that frame.
Mailbox after fault                 Host row 0 delayed until the frame watchdog expires in the cycle
                                    of its mailbox toggle: the eye goes black and shows that frame.
Schedule upper bound                Short frames with the host rows after the last active line each
                                    delayed just inside the row watchdog until row 0's mailbox
                                    follows output row 0: the eye goes black, no row is read
                                    against the old C0, and it relocks.
Frame wrap                          Short frames at V_ACTIVE + LEAD + 1 = HOST_ROWS - 1 with the
                                    host sending row 0 right after its last row: no strip read
                                    meets a slot being written.
Read end                            Count crossing at its longest delay and n sampled one cycle
                                    before row n's count is seen: the last strip read of the row
                                    comes before the first write of row n + 2.
Restarted frame                     Row with a wrong index followed at once by row 0 while the eye
                                    is up: black from the first pixel after the fault, no pixel from
                                    the overwritten slot, relock at the restarted frame.
One-sided pix_clk reset             pix_clk reset alone after an odd number of frames: no mailbox is
                                    taken again after the reset.
=================================== ===============================================================

These are the top-level testbench cases watchdog_restart,
mailbox_after_fault, schedule_upper_bound, frame_wrap, read_end,
restarted_frame and reset_pix_odd_frames, in that order, all on the CI
list. The testbench's synchronizers have a fixed delay, so watchdog_restart
and read_end run the crossing at its usual delay and not at the extra cycle
that a metastable bit can add. schedule_upper_bound delays rows by whole
lines, so the new mailbox arrives a few hundred cycles into the line of
output row 0 rather than in its first cycle. frame_wrap runs at the largest
legal setting, V_ACTIVE + LEAD + 1 = HOST_ROWS - 1.
