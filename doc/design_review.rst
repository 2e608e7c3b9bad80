Design review
=============

The plan was reviewed against the requirements before design work, and
again later by reading the plan and the requirements alone. Each row gives a
failing case that the review showed, its severity, the fix, and the test or
run that covers it. A case is open until its test exists and passes.

========================================= ======== ============================================ ===================================== ========
Failing case                              Severity Fix                                          Covered by                            Status
========================================= ======== ============================================ ===================================== ========
Relock by stretching only: a link that    serious  while black the panel may end its frame at   testbench cases relock_early,         open
returns at panel line 100 waits a whole            the next line boundary and jump to the       relock_middle, relock_late
frame, so host frame N is never shown              blanking line LEAD - 1 lines before row 0
A frame-start copy between the two        serious  commit register per eye, one-edge copy of    testbench cases commit_before_copy,   open
quaternion writes interpolates a new               the last committed pose, cut-off in SPI      commit_in_copy, commit_after_copy,
start and an old end pose, about 1                 clocks, status of the frame that took it     pose_without_commit
degree wrong for a frame
A reset released on spi_sck eats the      serious  no reset reaches spi_sck, chip select clears testbench cases reset_pix_alone,       open
first two clocks of every transfer                 the bit counter and shift register, not      reset_rx_alone, reset_tx_alone, each
after it                                           ready bit while pix_clk is in reset          with a first SPI access checked
A one-sided reset clears a last-seen      serious  toggles, synchronizers and last-seen copies  the same reset cases after an odd     open
copy and replays the last SPI access or            survive a domain reset, the last-seen copy   number of SPI accesses and a CRC
a CRC error event                                  follows its synchronizer during reset        error
Late-row rule blanks the eye for          serious  link down only when row v + LEAD - 2 is not  model analysis beyond the limits;     open
samples that should clamp, and the lead            complete as row v starts, samples above the  testbench case beyond_limit
was sized for the release only                     newest row clamp and count, lead sized for
                                                   the upgrade
Gray(1087) to Gray(0) flips three bits    serious  free-running 12-bit Gray count never reset   Murphi model of the row protocol;     open
and the frame bit at every frame wrap              at frame start, C0 in the mailbox            testbench case nominal over several
                                                                                                frame wraps with drifting clocks
One gamma EBR per lane cannot make three  serious  three gamma EBRs per eye, one per channel,   full-rate testbench; EBR count of     open
lookups per cycle                                  port A for lane 0 and port B for lane 1      the place-and-route run
A host that stops sending rows is not     serious  row watchdog in pix_clk, 1.25 lines within a testbench cases rows_stopped and      open
blanked within two lines                           frame, 13.25 lines after the last row        clock_stopped
Excursion and drift figures understated   minor    exact corner excursion and 2.3 lines per     model analysis figures quoted in the  open
(12 rows, 2.1 lines)                               frame, derived in the specification          specification
95 MHz is not a third above 71.28 MHz     minor    pix_clk units timed alone at 96 MHz,         out-of-context runs of every unit     open
                                                   receiver units at 93 MHz
A second pose update overwrites the       serious  three pose buffers per eye: shadow,          testbench case second_pose_half_      open
committed pose before frame start copies           committed and active, with a bypass for a    written
it, so a pose written in time does not             commit in the copy cycle
steer row 0
Both panel-clock PLL phase detectors run  serious  cascade 25 MHz x 31 / 73 = 10.616 MHz, then  specification PLL table; place and    open
at about 5 MHz, half the device minimum            x 47 / 2 = 249.486 MHz (+25 ppm), detectors  route run accepts the PLL settings
                                                   at 25 and 10.6 MHz
========================================= ======== ============================================ ===================================== ========
