=====================================
Boirota-RRC design review
=====================================

1. Scope
========

The plan of the block was reviewed before design work, from the requirements
and the plan alone, by working concrete cases through it. A second reading of
the plan later added the cases R1 to R6. Each finding below names the failing
case, the change made to the design, and the test or run that covers it. The
status column says whether that test or run exists and passes. The bench
runs, the assertions and the project's checks were run at the commit that
last changed this table. B1 rests on the tile's passing sign-off runs (runs
002 and 004). B2 to B5 rest on the top's passing sign-off run (run 006) and
the hold-buffer share of the project's tile-link check.

2. Findings
===========

The findings of the first review are listed in the following table.

=====  ========  =============================================  ==============================================  ==================================================  ========
id     severity  failing case                                   fix                                             covering test or run                                status
=====  ========  =============================================  ==============================================  ==================================================  ========
L1     blocking  384 one-subsample records on subrows 1 to 3,   Writes to one word are merged. The row slot     Bench run ``late_row``: flag from the late row      passes
                 then 124 boundary-crossing records on subrow   condition is stated (specification 4.2). A      to the frame's end, next frame bit-exact.
                 0 render in about 440 cycles against 256.      late row sets the reference-late flag until     Workload run: 512 records a row, no flag.
                                                                the frame ends (specification 4.4).
O1 L2  serious   A sender exactly three rows ahead, or a        The deadline of a row's last record and the     Bench run ``deadline``: sender at the deadline      passes
                 configuration packet between two full rows,    count of configuration beats within a slot are  (bit-exact) and one beat later (flag). Every
                 lands the last records 5 to 20 cycles late.    stated (specification 4.2, 4.3).                run: configuration records inside a row slot.
L3     serious   A configuration packet for frame f+1 changes   Kernel and initial pair have shadow copies      Bench run ``frames``: back-to-back frames with a    passes
                 the last rows of frame f.                      loaded at the frame's first window. Thresholds  new kernel and initial pair sent three rows
                                                                switch at the first camera beat. Updates carry  before the boundary.
                                                                the frame parity.
L4     serious   Reset in mid-frame leaves ports live, takes a  Reset asserts every register at once. Each      Bench run ``reset``: reset in mid-traffic, a        passes
                 mid-frame row as a frame start and pops an     side drops data until its frame marker. The     frame offered in the first cycle after reset, no
                 empty FIFO.                                    first row writes the sums without reading.      transfer during reset.
L5     serious   Truncating decay gives a solid region a        A denominator with 16*den <= N*Sxx keeps the    Bench run ``fit``: flat regions with negative and   passes
                 negative denominator.                          old values (specification 3.5).                 zero denominators, bit-exact.
B1     blocking  Metal1 rails and Metal5 straps are both        The tile grid adds vertical Metal4 straps.      Tile grid and IR checks of the sign-off run, and    passes
                 horizontal, so the tile grid is not joined.                                                    the floorplan check in CI.
B2     serious   The 256x48 and two-port SRAMs leave 0.33 ns    SRAM pin edges face 80 um row channels, read    Placed timing of each SRAM group's read path at     passes
                 on the read path, and a long DOUT wire fails.  registers sit at the DOUT pins, SRAM clocks     the slow corner.
                                                                come from an early tap.
B3     serious   Hold on about 620 SRAM inputs takes the whole  The early SRAM clock covers the SRAM hold       Hold-buffer share script at both levels and         passes
                 2% hold-buffer budget.                         time.                                           corners.
B4     serious   ``s_ref_tready`` on the west edge breaks the   The pin is on the east edge, launched by a      Pin-side check in CI, port timing of                passes
                 pin-side rule, and moved alone it misses its   register there, fed across the north band in    ``s_ref_tready``, bench run ``ready``.
                 budget.                                        one cycle, with a deeper skid buffer.
B5     serious   A stage with 5.5 ns of logic misses by         At most 4.7 ns of logic per stage at            Synthesis and placed timing at the slow corner.     passes
                 0.29 ns.                                       synthesis.
O2     minor     The newest line buffer's last write meets the  The newest line buffer is written in the        RTL assertions on every macro in every bench run.   passes
                 preload read of word 0.                        cycle in which the other four are read.
O3     minor     A 17th divider cycle builds a backlog that     Each divider stage takes at most 16 cycles a    Workload run with the assertion that every update   passes
                 breaks the row r+1 rule.                       region.                                         is written before its region's next read.
=====  ========  =============================================  ==============================================  ==================================================  ========

The cases of the second reading are listed in the following table.

=====  ========  =============================================  ==============================================  ==================================================  ========
id     severity  failing case                                   fix                                             covering test or run                                status
=====  ========  =============================================  ==============================================  ==================================================  ========
R1     serious   Integer decay gives a flat region a positive   Sums and N carry 3 fraction bits, and the keep  Bench run ``fit``: a solid region (blur 16.0,       passes
                 denominator, so a false fit replaces a good    rule refuses any denominator within 1/16 of     gray 740) refreshed at row 15, then bare
                 pair and flags bare substrate.                 N*Sxx (specification 3.5).                      substrate, no false flag.
R2     serious   No frame end: a gap between frames misaligns   The frame start record carries the height.      Bench run ``gaps``: next frame's reference sent     passes
                 the next frame by the windows issued for a     Rows past the end read as zero and nothing is   after the previous camera frame ends.
                 row that does not exist.                       issued until the next frame.
R3     serious   A reset near a frame boundary starts the two   A camera frame starts only when the reference   Bench run ``reset``: reset in a frame's last row    passes
                 sides on different frames.                     side is primed for a frame that has no camera   after the next frame's start record.
                                                                frame yet (specification 4.1).
R4     serious   Scanning the reset synchronizer resets the     The synchronizer is left out of the chains,     Scan shift simulation, and the flow's check that    passes
                 design during shift and capture.               its first stage takes a constant 1, and         the synchronizer registers are not scan cells.
                                                                ``rst_n`` is held high in test.
R5     serious   Regions 255 and 0 reach the 16-cycle solver    One holding register set at the solver input.   Workload run of back-to-back rows, with the         passes
                 one clock apart and one update is lost.                                                        assertion that no refresh is dropped.
R6     serious   A configuration packet for the next frame      The initial pair has a shadow copy loaded at    Bench run ``frames``: blank region across the       passes
                 changes the initial pair still used by the     the frame's first window.                       boundary with a changed initial offset.
                 current frame.
=====  ========  =============================================  ==============================================  ==================================================  ========
