=====================================
Boirota-RRC design review
=====================================

1. Scope
========

The plan of the block was reviewed before design work, from the requirements
and the plan alone, by working concrete cases through it. A second reading of
the plan later added the cases R1 to R6. The redesign of the renderer for 512
records a row was reviewed the same way, from the requirements and the
specification, and added the cases N1 to N12. Each finding below names the
failing case, the change made to the design, and the test or run that covers
it. The status column says whether that test or run exists and passes. The
bench runs and their assertions were run at the commit that last changed this
table, and the project's checks at an earlier commit with the same RTL. B1
rests on the tile's passing sign-off runs (runs 002 and 004). B2 to B5 rest on
the top's passing sign-off run (run 006) and the hold-buffer share of the
project's tile-link check. The cases of N1 to N3, N5 to N7 and N12 are parts
of the bench runs ``render_mix`` and ``render_late``, whose expected results
come from the reference model and the rules of the specification, section 6.7.
The case of N4 is the bench run ``frame_seam``, whose offers and late frames
come from the same model, run across the seam between two frames.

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

The cases of the review of the renderer's redesign are listed in the
following table.

=====  ========  =============================================  ==============================================  ==================================================  ========
id     severity  failing case                                   fix                                             covering test or run                                status
=====  ========  =============================================  ==============================================  ==================================================  ========
N1     minor     A span with start > end as the last record of  The text states that empty spans are masked at  Bench run ``render_mix``: empty spans throughout,   passes
                 a subrow leaves the engine without a slot end  issue and that the slot end rides on the last   and an empty last record of subrow 0 in every
                 as the rules read.                             live record. The RTL already did so.            slot.
N2     serious   Configuration records between a frame's last   A configuration record waits, inside or         Bench run ``render_mix``: three frames of one-beat  passes
                 one-beat slot and the next frame start are     between slots, until three rows of the open     slots, each next configuration between the last
                 taken before the frame's first window.         frame are released (specification 6.7, rule     slot and the frame start. Fails on the previous
                                                                9).                                             rule.
N3     serious   A camera gap before row R-2 moves the stated   The deadline is the start of pass R, edge       Bench runs ``render_mix`` and ``render_late``: a    passes
                 deadline T(R-2)-18, while the reader starts    T(R-3)+238, and the release is at T(R-4)+240    gap of 100 cycles before row R-2, 512 records
                 pass R at T(R-3)+239.                          (specification 4.2).                            offered at the latest edge and one later.
N4     serious   A heavy last row delays the next frame start   No change, because a late abort must never      Bench run ``frame_seam``: 512 records on row H-1    passes
                 until the release of row 0's buffer, and a     flush records of the next frame. The merge      at its latest offer, then 499 records on row 0 or
                 heavy row 0 then misses the merged pass.       deadlines of rows 0 and 1 are stated            512 on row 1 at their latest offers, camera frames
                                                                (specification 4.2).                            back to back, merged and bit-exact. One edge
                                                                                                                later, or with 512 records on row 0, the frame is
                                                                                                                flagged. The next frame is bit-exact.
N5     serious   128 records in 32 words on subrow 1, then 112  No change. Deeper queues only move the bound:   Bench run ``render_late``: the slot offered early   passes
                 boundary-crossing records on subrow 0, are     with 16 and 17 entries this slot is in time,    is late, as the rules predict.
                 late whatever their timing.                    and two more records on subrow 0 make it late
                                                                again. The bound and this slot are stated
                                                                (specification 4.2, 4.5).
N6     serious   A configuration record at the start of a slot  Rule 9 lets configuration records in slot 5     Bench run ``render_mix``: slot 5 of 256 beats that  passes
                 stops the run-ahead, so any slot of 249 beats  and later pass once row 2 is released. Only     begins with two configuration records, offered
                 or more is late.                               slot 4 waits for its own buffer.                early, in time. Late on the previous rule.
N7     minor     The figures of 8 to 10 edges and a last beat   Figures recomputed from the rules with the      Bench runs ``render_mix`` and ``render_late``:      passes
                 at T(R-3)+229 or +230 do not hold for every    port's ready decision, offered at the latest    each slot of the table in specification 4.2 in
                 slot.                                          edge, with the range for a last record inside   time at the latest offer, late one edge later.
                                                                one word stated.
N8     minor     The rules leave out the port's ready decision  Rules 1 and 2 give the ready decision, the      The reference model runs rules 1 to 9 from the      passes
                 and the frame start wait, so a model cannot    skid buffer, the header register and the        offers, releases, frame takes and aborts, and
                 run them from the port.                        completion count.                               decides every late row of the bench runs
                                                                                                                ``late_row``, ``deadline``, ``render_mix`` and
                                                                                                                ``render_late``.
N9     minor     The late abort text leaves out the buffer      The text lists every state that the abort       Bench runs ``late_row`` and ``deadline``.           passes
                 pointer, the row counts and the accept in the  clears and the blocked accept. The RTL already
                 abort cycle.                                   did so.
N10    minor     The write queue can stop one entry short of    The text says that the run-ahead stops with     RTL assertion that no queue overflows, in every     passes
                 full.                                          one or no entry free.                           bench run.
N11    minor     The register count of the depth table leaves   The depth table gives the synthesized cells,    Synthesis of the top at the slow corner.            passes
                 out the stages.                                registers and area of each choice.
N12    minor     The depth table cites case L1 without its      Case L1 is a row of the table in specification  Bench runs ``render_mix`` and ``render_late``:      passes
                 mix.                                           4.2.                                            case L1 at the latest offer and one edge later.
=====  ========  =============================================  ==============================================  ==================================================  ========
