=====================================
Boirota-RRC design review
=====================================

1. Scope
========

The plan of the block was reviewed before design work, from the requirements
and the plan alone, by working concrete cases through it. A second reading of
the plan later added the cases R1 to R6. The redesign of the renderer for 512
records a row was reviewed the same way, from the requirements and the
specification, and added the cases N1 to N12. The area recovery of release 2.0
was reviewed against release 1.1 and added the cases A1 to A14 (section 3).
Each finding below names the failing case, the change made to the design, and
the test or run that covers it. The status column says whether that test or
run exists and passes. For section 2, the bench runs and their assertions were
run at the commit that last changed its tables, and the project's checks at an
earlier commit with the same RTL. B1 rests on the tile's passing sign-off runs
(runs 002 and 004). B2 to B5 rest on the top's passing sign-off run (run 006)
and the hold-buffer share of the project's tile-link check. The cases of N1 to
N3, N5 to N7 and N12 are parts of the bench runs ``render_mix`` and
``render_late``, whose expected results come from the reference model and the
rules of the specification, section 6.7. The case of N4 is the bench run
``frame_seam``, whose offers and late frames come from the same model, run
across the seam between two frames.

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
                                                                                                                ``check-assertions``: the gain table's memory
                                                                                                                takes no write from each release of reset to
                                                                                                                its first read (``gain_table_reset_check``).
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

3. Release 2.0 area review
==========================

Release 2.0 recovers area with the function of release 1.1 held bit for
bit. Each change to the RTL since release 1.1 (commit ``a0211c4``) was
worked through with a concrete case, step by step, against the
specification, sections 6.4 to 6.7. None of the cases showed a fault, so
each has the severity none and needs no fix. The comparator's
rule for a difference at its threshold, folded in from release 1.1 after
that commit, is not part of this review.

The covering checks compare the present RTL with release 1.1 or with its
own rules. ``check-blur-equiv`` proves the blur equal to that of release 1.1
for coverage 0 to 16. ``area-window-cosim`` and ``area-render-cosim`` run
the window, fit and renderer units beside their release 1.1 sources on
random stimulus and compare every output in every cycle. ``check-assertions``
runs the 12 bench runs with the RTL's assertions evaluated. These four
checks, their damaged copies and ``check-port-skew`` on the routed top of
release 2.0 were run at the commit before this table was added and passed.
The sign-off bench and its mutants were not run for this review. For release
2.1 the two co-simulations moved from Verilator to the project's simulator,
which draws other random stimulus from the same seeds, so their counts in the
table are those of the simulator's runs (``make area-window-cosim
area-render-cosim`` at the commit that moved them).

The cases of the release 2.0 review are listed in the following table.

=====  ========  =============================================  ==============================================  ==================================================  ========
id     severity  case                                           fix or reason for none                          covering test or run                                status
=====  ========  =============================================  ==============================================  ==================================================  ========
A1     none      Coverage 16 at all 25 taps and every           None needed. The products equal those of        ``check-blur-equiv``, proof for coverage 0 to 16,   passes
                 coefficient at 4095. Each product takes the    release 1.1 for coverage 0 to 16, and coverage  and its damaged copy refused. RTL assertion
                 high digit 4 and no low digit, 16 times 4095,  above 16 never reaches the blur (specification  ``coverage_range`` in the 12 bench runs of
                 or 65,520, as in release 1.1, and the row      3.1, 6.6).                                      ``check-assertions``.
                 sums and total fit their widths. The blur
                 saturates at 2047 in both.
A2     none      The camera stalls with the credit at 12, so    None needed. The credit bounds the FIFO to      RTL assertion ``no_overflow`` in the 12 bench runs  passes
                 the FIFO of tile 3 fills to 12 entries. In     REF_AHEAD = 12 entries (specification 6.4),     of ``check-assertions``. With 11 entries every run
                 tile t a window enters the FIFO 9 + t edges    and the 13th entry is spare.                    stops on it (``check-assertions-fault``), so the
                 after its credit is taken, and a beat pops it                                                  runs reach 12.
                 2 + t edges after returning a credit, so the
                 FIFO never holds more windows than the credit
                 and a 13th entry never forms.
A3     none      All six queue slots outstanding. The head      None needed. A slot is entered only when no     ``area-window-cosim``, three seeds of               passes
                 step pops at edge n, a new step enters its     popped step needs it, so its word outlives      2,000,000 cycles, every output compared in every
                 slot at n + 1 and its word is written at       stage 3 by two edges.                           cycle. A copy whose stage 1 reads the head slot
                 n + 5. Stage 3 reads the popped step's word                                                    fails it.
                 for the last time at n + 3.
A4     none      The closing entry of a window pass starts the  None needed. A pass takes at least 256 entries  ``area-window-cosim``, 475 to 482 frames and 250    passes
                 next pass while steps of the old pass wait in  and at most nine steps are in flight, so no     to 269 late aborts a seed.
                 the queue and stages. They find their store    step is two passes old.
                 flag, slot and rows in the copy of the
                 previous pass. A closing entry that starts
                 nothing keeps the old pass bit, and its slot
                 and rows are unused because it reads nothing.
A5     none      Pass 2 of a frame follows two passes that      None needed. Every read of a window pass after  ``area-window-cosim``, reference bus compared in    passes
                 read without issuing, so the last payload is   word 0 issues a window. The last-window flag    every cycle.
                 an old window. Word 0 of pass 2 sets the tail  decodes the read and row start flags that
                 clear, and window 0 has a zero tail. From      release 1.1 registered.
                 word 2 on, and for the closing window, the
                 tail comes from the middle word of the
                 previous window.
A6     none      A frame start taken in pass H, then pass       None needed. The registered counts lagged       ``area-window-cosim``, back-to-back and separate    passes
                 H + 1 and the promoted start of the next       their inputs by one cycle, and the inputs hold  frames and late aborts.
                 frame. The row counts decoded at each start    for a whole pass.
                 equal the registered ones, because their
                 inputs last changed at the start before, at
                 least 256 entries earlier.
A7     none      Fit beats in consecutive cycles. The state     None needed. The state register loads on the    ``area-window-cosim``, refresh outputs compared in  passes
                 register takes the row state of beat k at      same beats as the read stage did.               every cycle.
                 edge n, and the align stage samples it at
                 n + 1 before beat k + 1 changes it, as the
                 read stage register did.
A8     none      An update meets a read of its own region and   None needed. The solver changes the data only   ``check-update-bound``: under the camera stream     passes
                 is held one cycle, then written from the       at the next handoff, so it holds in the cycle   rule of the integration notes, section 6, and the
                 input register, which then carries the         of ``update_valid`` and at least five after     frame heights of the specification, section 4.1,
                 solver's data of one cycle later. The next     (specification 6.5).                            no update meets a read of its own region, proved
                 update reaches the table at least 16 cycles                                                    by k-induction over the whole top with its data
                 later.                                                                                         cut free. A legal stream therefore never holds an
                                                                                                                update, and no bench run can.
                                                                                                                ``area-window-cosim``, 62 to 72 held updates a
                                                                                                                seed on random stimulus outside that timing,
                                                                                                                update data compared in the cycle of its valid and
                                                                                                                the two after. The camera rule lets
                                                                                                                ``s_cam_tlast`` come on any beat. On release 2.1,
                                                                                                                whose fit sums moved their regions at that flag,
                                                                                                                the run ``cam_tlast`` held 3 updates and the same
                                                                                                                proof fails.
A9     none      A region whose offset saturates at -32768.     None needed. Handoffs come at least 16 cycles   ``area-window-cosim``, 60,764 to 61,157 updates a   passes
                 The output step writes it into the quotient    apart and the output step 10 cycles after one,  seed. RTL assertion ``update_data_held`` in the 12
                 register, and the bus shows it with the        so no handoff falls in an update.               bench runs.
                 region, gain and parity of the offset stage
                 from ``update_valid`` to the next handoff.
                 N*Sxx is below 2^43 and loses only its sign
                 bit, which is zero.
A10    none      A record queue of 4 items full, with a count   None needed. Both queue depths are powers of    ``area-render-cosim``, four seeds of                passes
                 of 4. The derived write index is the read      two, so the count fixes the write index.        5,000,000 cycles, every output compared in every
                 index plus 0 modulo 4, where the registered                                                    cycle.
                 index stood. A late abort clears the read
                 index and count, so the write index returns
                 to 0.
A11    none      Late abort with writes held. An engine has     None needed. Every slot ends in one done entry  ``area-render-cosim``, 3,161 to 3,257 late aborts   passes
                 sent its done mark for buffer 0 and waits      per engine, so the k-th slot after reset or an  with writes held a seed. A copy that keeps the
                 with the next slot's entries for buffer 1,     abort goes to buffer k modulo 2 in both         buffer through an abort fails it.
                 which is full. The abort clears its head       designs.
                 register, queues and done marks and returns
                 its buffer to 0, as release 1.1 did with the
                 slot pointer.
A12    none      Span B ends at column 8191 and extends the     None needed. The registered value always        ``area-render-cosim``, 105,356 to 123,098 span      passes
                 open interval. The column after it is 8192 in  equalled the end plus one.                      merges a seed.
                 14 bits, as the register held.
A13    none      A beat transferred while the skid buffer       None needed. On the routed top the port         ``area-render-cosim``, skid buffer full in 760,733  passes
                 holds four. The ready decision keeps the       registers stay within 0.606 ns of each other    to 878,872 cycles a seed. RTL assertion
                 beats in the buffer and in flight, the ready   at the slow corner, against 0.7 ns, the latest  ``skid_not_full`` in the 12 bench runs.
                 and the decision at five or fewer, so with     a skid entry at 3.395 ns.                       ``check-port-skew`` on the routed top.
                 the ready high the beat goes to the fifth
                 entry, which is free. ``s_ref_tdata`` now
                 lands in five gated skid entries, which
                 become port registers.
A14    none      A clear of buffer 0 in the cycle in which      None needed. The keep lines differ from those   ``area-render-cosim``, 95,155 to 100,118            passes
                 engine 1 writes buffer 0 and engine 2 writes   of release 1.1 only in groups whose clock is    written-flag reads a seed.
                 buffer 1. The clear wins in buffer 0, and      closed.
                 buffer 1 loses one flag. A group opened by a
                 clear alone keeps every flag.
=====  ========  =============================================  ==============================================  ==================================================  ========

4. Release 3.0 power review
===========================

Release 3.0 takes power off with the function and the cycle timing at every
port held. Its changes to when memories are read, to when registers load
and to the clock trees were reviewed in three parts against the
specification alone: the coverage reads, read registers, initial flags,
bus fields, FIFO isolation and clock-tree settings (commits ``ebf27e5`` to
``ba6012b``), the gain-table and fit-sum reads, row-state gates and queue
isolation (commit ``a7266fd``), and the value-compare gates of wide
registers (commit ``9299b38``). The reviews worked each case cycle by
cycle, and the second and third also compared the old and new RTL on random
stimulus with the open formal and simulation tools. No case changed the
function or a port. The findings are listed below.

=====  ========  =============================================  ==============================================  ==================================================  ========
id     severity  case                                           fix or reason for none                          covering test or run                                status
=====  ========  =============================================  ==============================================  ==================================================  ========
P1     medium    The written-word flag look-up of the coverage  Fixed: the look-up runs from its own register   Run 022: sign-off slack -0.202 ns at ``c23c0de``,   closed
                 reads runs from the read address through an    two reads ahead, and its result is registered   +0.353 ns at ``928d209``. ``check-assertions``
                 adder and four 512-to-1 flag selects in the    beside the flags (``928d209``).                 (written_word_read).
                 flags' zone into a register, two crossings of
                 the line-buffer column in one cycle.
P2     medium    The look-up adds a second read port to the     None. The flags' cells are counted in the       Run 022: global route 177 gcells over after relief  open
                 2,048 flags, about 18,000 um2 where the        release run's area, and the router must finish  at ``928d209``, against 1,111 at ``c23c0de``; the
                 flags' wires overflowed before.                without violations.                             release run's routing and DRC.
P3     medium    A tile tree without a root buffer and with     Fixed: the tile keeps its root and latency and  Run 021: the deeper tree saved 0.12 mW a tile and   closed
                 buf_4 leaves is about 270 ps later, and the    sizes its gated roots down (``6a093ba``).       cost the top 0.82 mW.
                 top's tree is balanced to it.
P4     medium    The read registers save about 1.4 mW, not the  Budget re-planned from measured figures         Runs 021 and 022, section 10.2.                     closed
                 2.3 mW planned, and the two-port read          (specification, section 10.2).
                 registers stay ungated.
P5     low       The removal of loadless clock buffers could    Fixed: only the drivers of nets that the        Stage log of the top's clock tree: 19 buffers       closed
                 take buffers that the tree builder placed as   memory taps emptied, and their emptied          named and removed.
                 dummy loads.                                   parents, are removed (``6a093ba``).
P6     low       The root sizing used a command that the open   Fixed: the roots are sized by instance name     The clock-tree stage of each level.                 closed
                 router lacks.                                  (``6a093ba``).
P7     low       The FIFO isolation adds about 4,000 um2 to a   None. The tile's outline is fixed, and its      The release run's placement check of the tile.      closed
                 tile already over its area budget.             density is judged at sign-off.
P8     low       The records give a memory lead of 0.5 ns and   Section 7 gives the reset, and section 8 the    Specification, sections 7 and 8.                    closed
                 no reset of the gain table's update input,     leads of the release run.
                 unlike section 8 and section 7.
P9     low       A frame's first window still reads the gain    None. The look-up is made before the frame      ``check-table-lookahead``.                          closed
                 table, whose data the initial pair replaces:   load that sets the flags; section 5.5 states
                 one read of 26 pJ a frame.                     it.
P10    low       The queue isolation puts the row's load        None in the RTL. The path is timed in each      The release run's timing.                           open
                 decode on every data bit, and the write        layout.
                 queues' push count comes late.
P11    low       A stuck-at-1 fault on an isolation mask or a   None. These faults cannot change a loaded       Integration notes, test.                            closed
                 value-compare output cannot be detected,       value; they are listed as redundant for
                 about 2,100 and 2,200 faults.                  pattern generation.
P12    low       Gated row counters clear only on a falling     None. The chip resets on the level. Every       The 12 bench runs of ``check-assertions``.          closed
                 reset edge, so a simulation that starts with   bench and harness of the project drives reset
                 reset low and no edge keeps them unknown.      with an edge.
P13    medium    A value-compare gate whose register powers up  The tile's gates are open until the first       ``check-xcheck`` (RTL) and                          open
                 unknown stays shut in a four-state netlist     edge after reset (``7697e07``). Not enough      ``check-xcheck-netlist`` (netlists, cell models
                 simulation, and the register stays unknown.    for the kit's cell models: the reference bus    from Liberty) pass; ``check-xcheck-netlist-kit``
                                                                is still unknown at that edge (run 023).        (kit's models) fails, every result's data
                                                                                                                unknown.
P14    low       The value-compare gates cost about 11,000 um2  None. The tile's outline is fixed, and the      Run 022: the tile drew 22.54 mW against 24.11 mW    closed
                 a tile and their comparators toggle with       tile's measured power fell by 1.57 mW.          without them.
                 their inputs.
=====  ========  =============================================  ==============================================  ==================================================  ========
