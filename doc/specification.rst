=====================================
Boirota-RRC specification
=====================================

1. Design
=========

Boirota-RRC compares a line-scan camera image with a reference image
rendered from span records. It renders the records into 4x4 subsample
coverage, blurs the coverage with a measured 5x5 kernel, predicts the gray
level of every pixel from a gain and an offset that are fitted per region by
decayed least squares, and emits the signed difference and two defect flags.
It processes 8 pixels per clock of ``clk_px`` (155 MHz), so a row of 2,048
pixels takes 256 clocks. The block is one hard macro in IHP SG13G2, built as
four identical tiles (``rrc_tile``) and a top level (``rrc_top``).

All arithmetic below is exact integer arithmetic. The reference model
implements these rules and the RTL matches it bit for bit.

2. Streams
==========

2.1 Camera input
----------------

A camera beat carries 8 pixels of 10 bits, pixel ``8k+i`` of the row in
``s_cam_tdata[10i+9:10i]``. There is no backpressure. A row is 256 beats,
``s_cam_tlast`` marks its last beat and ``s_cam_tuser`` marks the first beat
of a frame. Beat ``k`` of a row is region ``k``.

2.2 Reference input
-------------------

The reference stream carries two 32-bit records a beat, record 0 in
``s_ref_tdata[31:0]`` and record 1 in ``s_ref_tdata[63:32]``. Record 0 is
processed before record 1. A beat is transferred when ``s_ref_tvalid`` and
``s_ref_tready`` are both high at a rising edge. The beat with
``s_ref_tlast`` high ends a row slot (section 4.2). Outside a frame
``s_ref_tlast`` is ignored.

The record types are given in the following table.

=======  ===========  ==========================================================
[31:30]  type         fields
=======  ===========  ==========================================================
00       idle         none, the record is ignored
01       span         [29:28] subrow, [25:13] start, [12:0] end, [27:26] are 0
10       frame start  [11:0] frame height H in rows, [29:12] are 0
11       config       [29:24] address, [15:0] data, [23:16] are 0
=======  ===========  ==========================================================

A span covers the subsample columns ``start`` to ``end`` inclusive of one
subrow of the current pixel row, in quarter pixels (0 to 8191). A span with
``start > end`` covers nothing. Spans of one row slot are sorted by
``start``. Spans may overlap, and their union is rendered.

The configuration addresses are listed below. Other addresses are ignored.

=========  ==================  ======  =======================================
address    register            bits    format
=========  ==================  ======  =======================================
0 to 24    kernel K[i][j]      12      unsigned Q0.12, address 5i+j
25         bright threshold    10      unsigned gray levels
26         dark threshold      10      unsigned gray levels
27         initial gain        16      U7.9
28         initial offset      16      two's complement, 4 fraction bits
=========  ==================  ======  =======================================

Row ``i`` of the kernel weights pixel row ``r+i-2`` and column ``j`` weights
pixel column ``x+j-2``. Unused high data bits are ignored. Every
configuration register resets to 0.

2.3 Result output
-----------------

A result beat is produced for every accepted camera beat (section 4.1), a
fixed number of cycles later (section 6.3). Its fields are listed below.

=================  ==========================================================
signal             content
=================  ==========================================================
m_res_tdata        pixel i in bits 13i+12:13i as {dark, bright, diff[10:0]}
m_res_tvalid       high for one cycle for each accepted camera beat
m_res_tlast        copy of the camera beat's ``s_cam_tlast``
m_res_tuser[0]     first beat of a frame
m_res_tuser[1]     reference late (section 4.4)
=================  ==========================================================

3. Function
===========

3.1 Coverage
------------

Each pixel has 4x4 subsamples: subrows 0 to 3 of its row and subsample
columns ``4x`` to ``4x+3``. A subsample is set when a span of its subrow and
row covers its column. The coverage ``c(r, x)`` is the number of set
subsamples, 0 to 16. Coverage outside the frame (``r < 0``, ``r >= H``,
``x < 0`` or ``x > 2047``) is 0.

3.2 Blur
--------

The blurred reference is

  ``acc(r, x) = sum over i, j in 0..4 of K[i][j] * c(r+i-2, x+j-2)``

  ``blur(r, x) = min(2047, (acc + 32) >> 6)``

so ``blur`` is U5.6 (11 bits), rounded half up and saturated.

3.3 Prediction and compare
--------------------------

With the region's gain ``g`` (U7.9) and offset ``o`` (S11.4):

  ``p = g * blur + o * 2048``  (signed)

  ``pred = clamp((p + 16384) >>> 15, 0, 1023)``

  ``diff = gray - pred``  (11-bit signed)

  ``bright = diff >= T_bright``, ``dark = -diff >= T_dark``

``>>>`` is an arithmetic shift, so rounding is half up for both signs.

A difference that reaches its threshold is a defect. Release 1.0 flagged
only differences strictly above the threshold (``diff > T_bright`` and
``-diff > T_dark``). A threshold of 0 now flags a difference of 0, and with
both thresholds at 0 a zero difference is flagged both bright and dark.

The testbench run ``frames`` ends with five frames that check the rule on
every pixel of a beat, which covers both lanes of every tile (section 6.1).
The frames hold no spans. Their blur is 0 and every refresh keeps the
initial pair, which predicts each pixel at the initial offset in gray
levels. Both thresholds of a frame are equal and written by configuration.
Each frame puts the differences one below, at and one above its threshold,
for both flags, on every pixel position, as listed in the following table.

=========  ==========  ==========================================
threshold  prediction  differences
=========  ==========  ==========================================
0          512         -1, 0 and 1
1          512         -2 to 2
341        512         -342 to -340 and 340 to 342
1023       0           1022 and 1023 (bright only)
1023       1023        -1023 and -1022 (dark only)
=========  ==========  ==========================================

A difference of 1024 or -1024, one above a threshold of 1023, cannot be
reached, because gray and the prediction both lie in 0 to 1023. These two
points are not tested.

3.4 Running sums
----------------

For camera row ``r`` of a frame and region ``k``, the contributions of the
region's 8 pixels are ``cx = sum blur``, ``cy = sum gray``,
``cxx = sum blur^2`` and ``cxy = sum blur*gray``. The sums ``Sx``, ``Sy``,
``Sxx``, ``Sxy`` of each region and the count ``N`` (one for all regions)
carry 3 fraction bits:

  row 0 of a frame: ``S = c << 3`` and ``N = 8 << 3``

  row r > 0: ``S = S - (S >> 4) + (c << 3)`` and ``N = N - (N >> 4) + 64``

The shifts truncate. The widths are Sx 21, Sy 20, Sxx 32, Sxy 31 and N 11
bits, which hold the steady state of the largest inputs.

3.5 Refresh
-----------

In camera row ``r`` the regions ``k`` with ``k mod 16 = r mod 16`` are
refreshed, from the sums that include row ``r`` and from ``N`` after row
``r``:

  ``den = N*Sxx - Sx*Sx``, ``num = N*Sxy - Sx*Sy``

When ``16*den <= N*Sxx`` the region keeps its gain and offset. Otherwise

  ``g = clamp(trunc(num * 2^15 / den), 0, 65535)``

  ``o = clamp(trunc((Sy * 2^15 - g*Sx) / (N * 2^11)), -32768, 32767)``

where ``trunc`` rounds toward zero. The new pair applies to the region from
row ``r+1`` of the same frame.

The keep rule covers a zero denominator, as the requirements state, and also
a small or negative one. The decay truncates each sum separately, so a region
of constant blur, whose exact denominator is 0, reads a denominator of either
sign. Each truncation lowers a sum by less than one unit of its last bit, and
the errors settle below 16 units, which is at most 1/64 of ``N*Sxx`` once
``N`` passes 1,024 units. The bound of 1/16 keeps every such region and only
refuses fits whose blur varies by less than a quarter of its root mean square
within the region, where the gain is ill-conditioned anyway.

The offset clamp is kept as stated, although legal inputs cannot reach it.
Because the gain is never negative, the offset is at most 16 times the mean
gray level, 16,368 for a gray level of 1,023. The offset falls to -32,768,
which is -2,048 gray levels, only when the gain times the mean blur exceeds
2,048 gray levels, and a fit that the keep rule accepts bounds that product
below about 1,981.

3.6 Initial pair
----------------

A region reads the frame's initial gain and offset until its first refresh of
that frame that does not keep the old values. The initial pair, the kernel
and the two thresholds each have a shadow copy, written by configuration
records, and an active copy that the datapath uses. The kernel and the
initial pair load their active copies with the frame's first window, and the
thresholds load theirs with the frame's first camera beat, which is already
compared against the new thresholds. The interface specification,
section 3, gives the cycle of each load.

4. Frames and timing rules
==========================

4.1 Frames
----------

A frame start record opens a frame of ``H`` rows (8 to 4095). Its row slots
follow, one for each row, each ending with a beat that has ``s_ref_tlast``
set. The frame start record is the first record of row slot 0.
Configuration records may stand before the first frame start, between frames
and in row slot 4 or later, and count within the beats of their slot. They
are not allowed in row slots 0 to 3. In slots 0 to 2 a record stops the
stream until reset, and in slot 3 it makes row 3 late. A frame start record
with ``H = 0`` is ignored, and so is a frame start record inside a frame.
Span records outside a frame are dropped.

The reference side pairs each frame with a camera frame. It is primed for the
camera 10 cycles after the frame's first window leaves the window queue
(section 6.4). By then the frame start has been taken and rows 0, 1 and 2
have been rendered. Priming ends when a camera frame starts. A camera beat
with ``s_cam_tuser`` that arrives outside a camera frame starts one when the
reference side is primed in the cycle after the beat is sampled, and is
dropped otherwise. Beats without ``s_cam_tuser`` outside a camera frame are
dropped. A camera frame takes exactly ``256 * H`` beats, the first beat
included, and then ends. Inside a camera frame ``s_cam_tuser`` is ignored,
and ``s_cam_tlast`` is only copied to the result. Neither flag changes the
beat count.

A beat with ``s_cam_tuser`` that is dropped while a reference frame waits for
its camera flags that frame late, and every result of its camera frame
carries ``m_res_tuser[1]``. A frame waits from the cycle after the reader
takes its frame start record until its camera frame starts, and this
includes the frame whose rows 0 and 1 are read during the last two passes of
the previous frame. The mark is taken when the camera frame starts and joins
the results at the east capture register, not the windows, so it does not
depend on how many windows were issued before the drop. This holds at every
cycle offset of the drop, including the last beat that is dropped before
priming and a beat sampled at the edge just before the beat that starts the
camera frame.

4.2 Reference deadlines
-----------------------

Coverage has two row buffers. ``T(R)`` is the edge that samples beat 0 of
camera row ``R``. From pass 3 of a frame on, the camera paces the reader
(section 6.4). Pass ``R - 1`` issues the windows of row ``R - 3`` and ends as
the last of them is issued, so pass ``R`` starts in the cycle after edge
``T(R-3) + 238``. Its first read needs the buffer of row ``R`` full at that
edge. Pass ``R - 2`` ends in the same way, and the renderer samples the
release of that buffer at edge ``T(R-4) + 240``. These figures hold when
rows ``R - 4`` and ``R - 3`` each arrive without gaps, and gaps between rows
only move them apart. When the camera frame's first beat is sampled at the
17th edge after its pass 2 starts (section 6.4), every figure of that frame
is one edge later. With the camera steady the release is at
``T(R-3) - 16``, 254 edges before the full flag is needed.

A row slot is accepted ahead of its buffer, as far as ``s_ref_tready``
allows. The subrow engines merge the records and assemble coverage words
before the release, and only the writes wait for the buffer (section 6.7).
After the release each engine writes at most one entry a cycle into its
macro. An entry is a coverage word, or the done mark of a subrow that has no
record in the slot. A subrow with ``k`` entries completes at edge
``max(E + k, r(j) + k - j + 1)`` over its entries ``j = 1`` to ``k``, where
``E`` is the edge that samples the release and ``r(j)`` the edge at which
entry ``j`` enters the write queue. ``E + k`` is the port's part, one write a
cycle from the release. The second term is the engine's part. The front end
takes two records a cycle while they push at most two entries together, so
runs of records inside one word pass at two records a cycle and records that
cross a word boundary at one. An entry enters the write queue no sooner than
6 edges after the transfer of the beat of its record, and before the release
only while the queue has room. A subrow can therefore push at most 254
entries, and a row that needs more on one subrow is late whatever its timing.
The previous design began only at the release and took one record and wrote
one word a cycle, which bounded a subrow to 247 records or words.

A row renders in time when the rules of section 6.7 set its buffer's full
flag no later than the edge before the start of its pass. The rules take the
edges at which the beats are offered, the release edges, the edges at which
the reader takes frame start records, and late aborts. For a slot that the
sender offers only once the engines hold nothing of earlier rows, they can
be run for that slot alone.

A row of 512 records needs 256 beats, two more than the window, so its first
beats must be taken before the release. The renderer takes them while every
engine has room in its record queue, and an engine's front end runs ahead
until its write queue has fewer than two free entries of 9. The slots below
show the bounds that remain. The sender offers each slot from a given edge
on, one beat a cycle, two records a beat in order of their start columns.
The buffer is released at ``T(R-3) - 16`` and the engines hold nothing else.
The third column gives the latest edge from which the slot can be offered
and still be in time, and the transfer of its last beat at that offer. Offered
one edge later, each of these slots is late by one edge.

======================================================  ==========================  ==================
slot                                                    latest offer, last beat     offered early,
                                                                                    full at
======================================================  ==========================  ==================
512 one-subsample records on one subrow, 16 in each     ``T(R-3) - 25``,            ``T(R-3) + 178``
of 32 words                                             ``T(R-3) + 230``
128 records of 4 columns on each subrow, at a           ``T(R-3) - 26``,            ``T(R-3) + 219``
64-column pitch                                         ``T(R-3) + 229``
256 one-subsample records on each of subrows 0 and 2,   ``T(R-3) - 25``,            ``T(R-3) + 224``
at a 16-column pitch                                    ``T(R-3) + 230``
one span of 4,096 columns, then 511 records in 32       ``T(R-3) - 25``,            ``T(R-3) + 185``
words of the same subrow                                ``T(R-3) + 230``
review case L1: 128 one-subsample records on each of    ``T(R-3) - 208``,           ``T(R-3) + 232``
subrows 1 to 3 in words 0 to 7, then 124 records on     ``T(R-3) + 191``
subrow 0 that each cross a word boundary (248 words)
508 records at a 16-column pitch on one subrow (254     ``T(R-3) - 23``,            ``T(R-3) + 238``
words)                                                  ``T(R-3) + 230``
127 records on one subrow that each cross a word        ``T(R-3) - 22``,            ``T(R-3) + 238``
boundary (254 words)                                    ``T(R-3) + 193``
512 records at a 16-column pitch on one subrow (256     late                        ``T(R-3) + 240``
words)
128 records in words 0 to 31 of subrow 1, then 112      late                        ``T(R-3) + 257``
records on subrow 0 that each cross a word boundary
(224 words)
8 records on one subrow that each cross a word          late                        ``T(R-3) + 246``
boundary, then 504 one-subsample records in 32 words
of the same subrow
======================================================  ==========================  ==================

Rows six to eight show the port bound. A word assembled early still takes
one write cycle after the release, so a subrow of 254 words is in time only
when its words are ready as the port takes them. The last two rows stay
within the port bound and are late whatever their timing. In the first of
them subrow 1 fills its write queue before the release and holds back the
stream, so the records of subrow 0 reach their engine only as subrow 1
drains. In the second the first records need 16 entries, more than the
write queue holds, so the 504 records behind them must all pass the front
end after the release, two a cycle.

A slot of one beat with one record on each subrow it uses, whose buffer is
released and whose engines hold nothing else, completes 8 edges after the
transfer of that beat when each record lies inside one word and does not end
on bit 31, and 9 edges after it when a record crosses a word boundary or
ends on bit 31. A last beat with one record on each subrow it uses,
each inside one word and not ending on bit 31, completes 8 to 10 edges after
its transfer when the engines hold no other work, depending on the entries
of the interval that it closes. Such a beat is in time up to
``T(R-3) + 228`` whatever came before it. Other last beats follow from the
completion formula above.

Rows 0 and 1 of a frame have no deadline of their own, because passes 0 and
1 wait for them. When the frame follows another, its frame start record is
accepted only once every row of the previous frame is complete, so rows 0
and 1 are taken into the engines no earlier than two edges after the
previous frame's last row is complete. Row 0 must be full at the start of
pass ``H`` of the previous frame, and row 1 at the start of pass ``H + 1``,
for the passes to merge (section 6.4). When passes 0 and 1 of the next
frame merge and its row 2 is full at the start of pass ``H + 2``, its camera
frame can start with the beat that follows the last beat of the frame before
it. A frame whose passes do not merge starts with separate passes, and
section 4.1 applies to its camera frame.

4.3 Configuration
-----------------

Configuration records are taken before the first frame start after reset,
between frames, in row slot 4 or later of a frame, and after a late abort
(section 4.1). They are never dropped.

Configuration records for a frame stand after the beat that ends row slot 3
of the previous frame and before the frame's own frame start record. A
configuration record is issued only once three rows of the open frame have
been released (section 6.7, rule 9), so such a record is taken after the
previous frame's first window and first camera beat, and one shadow copy
suffices. A frame start record waits until every earlier row is complete.
The minimum frame height is 8 rows.

4.4 Late reference
------------------

The reader reads coverage row ``R`` in pass ``R`` (section 6.4). Passes 0, 1
and 2 of a frame wait for their row, and rows 0 to 2 cannot be late. From
pass 3 on, the camera frame has started, because pass 2 needs the credits of
camera beats to finish. A pass then starts when the previous one ends,
whether or not its row is complete. A row that is not complete
then is late, and the late abort is signalled in the cycle after pass ``R``
starts. The reader sets the reference-late flag on all windows from
row ``R - 2`` to the end of the frame, and the results of those windows carry
``m_res_tuser[1]``. It reads rows ``R`` and later as zero coverage and signals
a late abort to the renderer, which drops the rest of the frame's span
records and frees both coverage buffers. The next frame starts clean.

4.5 Limitations
---------------

A row whose records break the condition of section 4.2 can render late. The
design flags such a frame and does not repair it. Two bounds remain in the
renderer. A subrow can write at most 254 entries in the window, which is the
limit of the single port. The front end runs ahead of the release only until
its write queue is full and the record queues are full. A slot whose early
records need more than 9 entries on one subrow therefore holds back the
records that follow, of that subrow and of the others, until the release.
Each entry beyond the 9 delays them by about one cycle, and the records held
back must pass the front end after the release at two a cycle at most. Such
a slot can be late whatever its timing, as the last two rows of the table in
section 4.2 show.

A beat with ``s_cam_tuser`` that is dropped while no reference frame waits
for its camera flags nothing. This is the case after reset and after a
camera frame has ended, until the reader takes the next frame start record.

5. Memories
===========

5.1 Macros
----------

The 18 SRAM macros belong to ``rrc_top``. Each sits behind a wrapper that
registers its read data at the DOUT pins. Data addressed before edge ``n``
is valid after edge ``n + 1``. A single-port wrapper's read register loads
through a clock gate only at the edge after a read, and holds its value
otherwise. The use of the macros is listed below.

=============  =====  =========  ============================================
group          count  macro      use
=============  =====  =========  ============================================
coverage       8      1P 256x32  two buffers by four subrows, word k holds
                                 pixels 8k to 8k+7, 4 subsamples each
line buffers   5      1P 256x48  one row each, 8 coverage values of 5 bits,
                                 bits 47:40 written 0
fit sums       4      2P 256x32  Sx, Sy, Sxx, Sxy of region k at address k
gain table     1      2P 256x32  {gain, offset} of region k at address k
=============  =====  =========  ============================================

No single-port macro is read and written in one cycle. No two-port macro
reads and writes one address in one cycle. RTL assertions check both rules
on all macros. No macro is cleared after reset, because each word is written
before it is used, as the following sections show.

5.2 Coverage buffers
--------------------

The four macros of a buffer belong to the reader while the buffer's full flag
is set and to the four subrow engines of the renderer otherwise. The port of
each macro is selected by that flag alone. A buffer becomes full when all
four engines have finished its row slot. The reader releases it in the
cycle after the macros sample the read of word 255, and the renderer may then
enter it with the next row slot. A word that no span of its subrow touches is not written.
Written-word flags, cleared when a slot enters the buffer, mark such words,
and the reader fills them with bit 31 of the last written word before them
in the same subrow (0 at word 0).

Such a word is not read either. The reader fetches a full buffer's words in
address order and the buffers in turn, so the flags are looked up from a
register that holds the word after the expected one, and registered. When
the reader reaches the expected word, its flags become those of the read,
and a macro is enabled for it only when its subrow's flag is set. A
buffer's flags cannot change while it is full, since no engine writes it
and only its release or a late abort clears them. A lookup counts only if
the buffer was already full when it was made. A read at any other address
enables all four macros and restarts the lookup from that address.

5.3 Line buffers
----------------

The five line buffers form a rotation. In pass ``p`` one of them is the
newest and receives coverage row ``p``, word by word, while the other four
hold rows ``p - 4`` to ``p - 1``. In each cycle of the pass, word ``w`` is
written to the newest buffer and word ``w`` of the four others is read, so
each macro sees one access a cycle. The next pass moves the newest role to
the following buffer. Its first cycle reads word 0 of the four older buffers,
including the one written last, and writes word 0 to the new newest buffer.
The word of row ``p`` is also passed straight into the window as its fifth
row.

5.4 Fit sums
------------

The fit sums take one read-modify-write a beat. For a fit beat at the east
end of the fit bus in cycle 0, the timing is as follows.

====  ==================================================================
edge  action
====  ==================================================================
1     input register, read address of region k presented
2     read of region k sampled by the macros
3     read data register
4     decayed sums and the refresh request registered
5     write of region k, read of the beat three beats later sampled
====  ==================================================================

The write of region ``k`` therefore meets the read of region ``k + 3``, or of
``k + 1`` or ``k + 2`` when beats have gaps, and never of region ``k``. The
first row of a frame ignores the read data, which keeps stale sums from an
earlier frame or from before reset out of the fit, and the macros are not
read there. ``N`` is common to all regions and is kept in a register.

5.5 Gain table
--------------

The table is read once a window. The read of region ``k`` is sampled two
edges before window ``k`` is on the reference bus. An update from the solver
passes an input register and is written at the next edge. When that edge
also samples a read of the same region, the read returns the stored pair and
the update waits one cycle in a hold register before it is written. An
update that is to apply to a window must be sampled by the table at least
four edges before that window is on the reference bus.

Each update carries the parity of the frame whose sums produced it. The
table toggles its own parity with each frame's first window and writes only
updates of matching parity. A late update of the previous frame is thus
dropped. A held update is checked again when it is written. The per-region
initial flags are set with the frame's first window and cleared by the
region's first write. Until then the region reads the active initial pair,
and its read does not enable the macro. The flag of the next expected
region is looked up one edge ahead from the flags' next value, so that a
write or a frame's first window at that edge counts. A read at another
region, the first read after reset and the read of a frame's first window,
whose look-up comes before the frame load, enable the macro.
Both parities are 0 in the first frame after reset.

6. Structure
============

6.1 Tiles
---------

Tile ``t`` (``u_tile0`` to ``u_tile3`` from west to east) computes pixels
``2t`` and ``2t+1`` of every beat. Every bus passes a tile with exactly one
register, so tile ``t`` sees every bus ``t`` cycles after tile 0. A tile
takes its lanes from slot 0 of the camera and reference buses and rotates
them by one slot, so every tile is identical.

6.2 Buses
---------

The bus layouts are fixed in the package ``rrc_pkg``.

=============  ====  =========  ===============================================
bus            bits  direction  content
=============  ====  =========  ===============================================
reference      335   eastward   5x12 window of coverage, gain, offset, valid,
                                first window of frame, late
camera         83    eastward   four slots of two pixels, valid, first, last
configuration  23    eastward   data, address, valid
result         108   eastward   four slots of two results, valid, last,
                                first, late
fit            79    eastward   partial sums of x, y, xx and xy, valid,
                                first, last
update         42    westward   offset, gain, region, frame parity, valid
=============  ====  =========  ===============================================

6.3 Camera pipeline
-------------------

The camera path from the west port to the east port takes 10 cycles for every
lane. A camera beat sampled at the west port at edge 1 is registered as
follows.

=======  ============================================================
edge     register
=======  ============================================================
1        camera input register at the west edge
2        camera pipeline register near tile 0
3 + t    tile t camera input register, also its east camera output
4 + t    tile t difference, with the prediction popped from its FIFO
5 + t    tile t flags, result slot and east result output
9        east capture register
10       output register at the east edge
=======  ============================================================

6.4 Reference side
------------------

The reader turns coverage rows into windows in passes of 256 cycles. A frame
of ``H`` rows takes passes 0 to ``H + 1``. Pass ``p`` reads coverage row
``p`` from a full buffer and writes it to the newest line buffer, for ``p``
below ``H``. From pass 2 on it also issues the 256 windows of row ``p - 2``.
Passes 0 and 1 issue no windows, and passes ``H`` and ``H + 1`` read no
coverage, since rows ``H`` and ``H + 1`` lie outside the frame.

Back-to-back frames share passes. Pass 0 of the next frame merges into pass
``H`` of the current one when its frame start has been taken and its row 0
is full at the start of that pass. Its pass 1 merges into pass ``H + 1`` only
when pass 0 has merged and row 1 is full. A pass that does not merge leaves
the next frame to start with separate passes after pass ``H + 1``.

A pass that waits for its row starts in the cycle after the edge that sets
the row's full flag. A beat with ``s_cam_tuser`` sampled at the 17th edge
after pass 2 starts, or later, starts the camera frame.

Between the coverage read and the window registers, the steps of a pass wait
in a queue of 6 entries. A credit count lets at most ``REF_AHEAD = 12`` windows be issued ahead of the
camera beats accepted at the west edge, and a beat accepted in a cycle
returns its credit in that cycle. A window on the reference bus at edge
``w`` is at the head of the FIFO in tile ``t`` from edge ``w + 6 + t``,
after the tile's input register, window stage, row sums, blur and
prediction. A camera beat that enters the camera input register at edge
``e`` pops that FIFO at edge ``e + 3 + t``. Its window must therefore be on
the reference bus by edge ``e - 4``. With the credit in use, the window of beat
``j`` is on the bus 8 cycles before beat ``j`` enters the camera input
register. The first beat of a frame can enter 7 cycles after the frame's
first window, which leaves 3 cycles of margin.

The credit also bounds each tile's prediction FIFO. A window reaches the
FIFO 6 + ``t`` edges after it is issued, and the beat that pops it enters
the camera input register at least one edge after its acceptance and pops
3 + ``t`` edges later, so the windows in the FIFO were issued ahead of
beats that have not popped it, at most ``REF_AHEAD = 12`` of them. The FIFO
has 13 entries, one spare, and an RTL assertion checks that it never
overflows.

6.5 Refresh pipeline
--------------------

A refresh request leaves the fit sums with the write of its region (section
5.4). The solver takes it as follows, counting edges from the fit beat.

=======  ============================================================
edge     step
=======  ============================================================
5        solver holding register
6        gain stage starts
22       handoff to the offset stage, 16 cycles a region
32       update register, 10 cycles in the offset stage
=======  ============================================================

The gain stage takes exactly 16 cycles a region, and a row refreshes one
region in 16. A request therefore waits at most 15 cycles in the holding
register.
The worst update latency is therefore 47 cycles. The fit beat reaches the
east end 8 cycles after its camera beat is sampled, and the update passes one
register in each tile and the gain table's input register on its way west,
so it is written at most 61 cycles after the camera beat. The region's
window for row ``r + 1`` is issued no earlier than ``256 - 12 = 244`` beats
after that beat and reaches the reference bus 4 cycles later. The update
must be written within 244 cycles. The worst case uses a quarter of that.

6.6 Units
---------

Synthesis at the slow corner, with register names and polarity kept, gives
the cell counts below for release 2.0. The tile holds 19,952 cells, below
the estimate of 24,000, and ``LANES = 2`` was kept. The top holds 36,998
cells of its own, against the estimate of 25,000, mostly because the
renderer needs 2,048 written-word flags and four subrow engines that take
two records a cycle, each with a write queue of 9 entries. With four tiles
the macro holds 116,806 cells before placement. Section 9.5 compares each
unit's area with release 1.1 and with its budget.

====================  =====  ====================================================  ================
unit                  level  function                                              cells
====================  =====  ====================================================  ================
``rrc_blur``          tile   25-tap multiply tree, round, saturate, one per lane   5,239 and 5,219
``rrc_fit_products``  tile   blur squared, blur times gray, adds onto the fit bus  2,580
``rrc_ref_fifo``      tile   prediction FIFO, 13 entries of 43 bits                852
``rrc_predict``       tile   gain times blur plus offset, round, clamp, per lane   755 and 747
``rrc_tile``          tile   window stage, tag registers, clock gates, the         2,764
                             coefficient triples of the blur
``rrc_tile_config``   tile   kernel and thresholds, shadow and active copies       761
``rrc_tile_ports``    tile   bus registers and rotation                            745
``rrc_compare``       tile   difference and flags, per lane                        146 and 144
``rrc_ref_in``        top    skid buffer, record issue                             944
``rrc_render``        top    subrow engines and queues, written-word flags,        21,265
                             coverage buffers
``rrc_cov_read``      top    coverage read, fill, popcount                         717
``rrc_window``        top    pass sequencer, queue, line buffers, credit, gain     5,405
                             table
``rrc_cam_in``        top    camera input and frame acceptance                     281
``rrc_fit_sums``      top    decayed sums and their macro wrappers                 1,819
``rrc_fit_solve``     top    closed-form gain and offset                           6,221
``rrc_res_out``       top    capture, output and ready registers                   224
``rrc_top``           top    reset synchronizer and glue                           122
====================  =====  ====================================================  ================

The blur forms each product from two radix-4 digits of the coverage. Each
digit selects 0, 1, 2 or 3 times the coefficient, and the triples depend on
the kernel alone, so both lanes share them. Coverage 16 is the only legal
value with bit 4 set and takes the high digit 4. Values from 17 to 31 give
other products than a multiplier would, and never reach the blur (section
3.1).

6.7 Renderer
------------

This section is the design of the renderer. ``rrc_ref_in`` writes the
reference port's beats into a skid buffer and issues one beat a cycle, and
``rrc_render`` splits each beat among four subrow engines
(``rrc_render_engine``), one for each subrow and its two coverage macros.
An engine merges its spans into intervals, turns the intervals into coverage
words and writes the words into the buffer of
the slot. Its front end runs ahead of the buffer's release, and only its
write queue waits for the buffer. The stages of one engine are listed below.
The oldest entry of the write queue sits in a head register that drives the
macro pins, because the wire to the coverage column leaves no time for a
read multiplexer, and the other 8 wait behind it.

=================  ===========  ==================================================
stage              holds        work in one cycle
=================  ===========  ==================================================
record queue       4 items      up to two items in from the issue register, up to
                                two out
dispatch register  2 items      the items taken from the record queue
union              1 interval   merges two spans into the open interval and passes
                                the intervals that close
word input         2 items      intervals or a slot end waiting for the word stage
word stage         1 word       up to two items into the pending word, up to two
                                entries out
write queue        9 entries    one entry into the coverage macro
=================  ===========  ==================================================

``rrc_ref_in`` masks idle records and spans with ``start > end``, so only
live spans reach the engines. An engine's items of a beat are the live span
records of its subrow in record order, with the buffer of the slot. A span
in record 0 counts only when the frame was open before the beat. The beat
that ends a slot marks the engine's last item as the slot end, or adds a
bare slot end when it has no live record of the subrow. A beat with two span
records of one subrow is issued in one cycle, and only a beat with two live
configuration records takes two.

A word has an address and 32 bits. An interval's start word holds its
columns in its first word. Its end word is the word of its last column with
the columns up to it, or the next word with no bits set when the last column
is bit 31 of its word. An interval has no end word when it ends at column
8191 or inside its first word short of bit 31. The reader fills the words in
between from bit 31 of the start word, so they are not written.

The rules below fix the timing. Cycle ``n`` lies between edges ``n`` and
``n + 1``, and a state named "at the start of cycle ``n``" is the one after
edge ``n``.

====  ============================================================================
rule  timing
====  ============================================================================
1     A beat is transferred at edge ``n + 1`` when ``s_ref_tvalid`` and
      ``s_ref_tready`` are high in cycle ``n``. ``s_ref_tready`` in cycle
      ``n + 1`` is the ready decision of cycle ``n``, and the decision of cycle
      ``n + 1`` is set when fewer than 5 of the following are counted in cycle
      ``n``: the beats in the skid buffer, a beat transferred at edge ``n``,
      ``s_ref_tready`` and the decision. The transferred beat is written into
      its skid entry at edge ``n + 1`` and counts among the beats in the skid
      buffer from edge ``n + 2``. The issue register loads the oldest beat of
      the skid buffer at edge ``n + 1`` when in cycle ``n`` it was empty or
      its beat was accepted. A beat with two live configuration records loads
      twice, one record each time, and leaves the skid buffer with the second.
2     The renderer accepts the beat of the issue register in cycle ``n``
      unless a late abort is signalled in cycle ``n``, the beat holds a
      configuration record that rule 9 holds back, or the beat belongs to a
      slot (it is inside a frame or opens one) and either some engine has
      fewer than two free entries in its record queue at the start of cycle
      ``n`` or the beat opens a frame while the header register is full or a
      row is accepted and not complete. A row counts as complete from the edge
      after the one that sets its full flag, and the header register is
      emptied at the edge after the reader takes it. The beat's items are in
      the record queues from edge ``n + 1``.
3     In cycle ``n`` an engine moves the first two items of its record queue
      into its dispatch register, or the first alone when it is the only one or
      carries the slot end. It does so when the dispatch register is empty at
      the start of cycle ``n`` or is emptied in cycle ``n``.
4     In cycle ``n`` the union stage empties the dispatch register when no slot
      end is pending and the word input is empty at the start of cycle ``n`` or
      is emptied in cycle ``n``. A span that starts at most one column after
      the end of the open interval extends it, and any other span closes it
      and opens a new one. The closed intervals, none, one or two in record
      order, are the word input from edge ``n + 1``.
5     After a dispatch with the slot end, the union stage passes the open
      interval, if any, and a bare slot end as the word input. It does so in
      the next cycle that meets the condition of rule 4, instead of emptying
      the dispatch register, and then has no open interval.
6     In cycle ``n``, when the write queue has at least two free entries at the
      start of cycle ``n``, the word stage takes both items of the word input
      if together they push at most two entries, and otherwise the first,
      which leaves the second for the next cycle. An interval whose start word
      has the pending word's address merges into it, and otherwise pushes the
      pending word. It then pushes its start word and makes its end word
      pending, or makes its start word pending when it has no end word. A slot
      end pushes the pending word with the done mark, or a bare done mark
      when no word is pending. The entries are in the write queue from edge
      ``n + 1``.
7     In cycle ``n`` the head entry of the write queue leaves when its buffer
      is not full at the start of cycle ``n`` and the engine has not sent its
      done mark to that buffer since the buffer was last released. The macro
      samples the word at edge ``n + 1``.
8     The buffer is full from edge ``n + 1`` when the last of the four done
      marks of its row leaves in cycle ``n``. The edge that samples the
      release clears the full flag.
9     A configuration record, inside a slot or between slots, waits until
      three rows of the open frame have been released. Releases of rows of
      the previous frame that were unreleased when the frame start record was
      accepted do not count. Before the first frame start after reset or a
      late abort no frame is open, and nothing waits.
====  ============================================================================

Rule 9 keeps a configuration record for the next frame behind the open
frame's pass 2. The reader has then issued that frame's first window and
taken its first camera beat, which load the active copies (section 3.6). A
configuration record in row slot 4 waits for the release of slot 4's own
buffer, so the records behind it in that slot reach the engines only from
the release on. In later slots the wait has long passed when the slot is
sent.

With the write queue full before the release, one entry leaves in every
cycle from the release on, so an engine whose words are ready completes
``k`` edges after the release for ``k`` entries.

The two buffers are kept in order by the rules below. RTL assertions check
the first three in every simulation.

- An entry leaves only for a buffer that is not full and whose written-word
  flags have been cleared. The edge that samples a release clears both the
  full flag and the flags, and the first entry of the next row leaves in the
  cycle after it, so the macro samples it one edge later.
- An engine sends nothing to a buffer between its own done mark and the
  buffer's release. Its queues keep slot order, so the next row's entries for
  that buffer wait behind the done mark, and those for the other buffer wait
  behind them.
- No queue overflows. An engine takes items only into free stages, and the
  renderer accepts a beat of a slot only with two free record-queue entries
  in every engine.
- A late abort is signalled for one cycle. At the following edge it clears
  every queue and stage, the open interval, the pending word, the done marks
  sent, the full flags and the written-word flags of both buffers, the count
  of rows left in the frame, each engine's buffer of the next entry (back to
  buffer 0, as in the reader), the counts of rows accepted and not
  complete or not released, and the open frame of rule 9. No beat is accepted in the cycle
  of the abort. No engine holds a record of the next frame, because a frame
  start record waits until every accepted row is complete.

A frame start record and a configuration record hold the stream while they
wait. Before a release an engine stops taking items once its write queue has
fewer than two free entries, which leaves 8 or 9 entries in it, and the
renderer stops accepting beats when any record queue lacks two free entries.
A subrow whose records pile up early can thus hold back the records of other
subrows until its buffer is released.

The depths were chosen against their cost. The table below gives, for each
choice, the synthesized top (cells, registers and area at the slow corner,
macros included) and the effect on the slots of section 4.2 offered early,
from the rules above. The first row is the previous design.

============  ===========  ======  =========  ==============  ================================
record queue  write queue  cells   registers  area (um2)      effect
============  ===========  ======  =========  ==============  ================================
16            2            35,475  10,181     4,437,206       247 records or entries on a
                                                              subrow
4             9            39,330  9,510      4,436,578       chosen, every slot of section
                                                              4.2 in time but the last three
4             17           42,025  10,898     4,519,761       the last slot in time, full at
                                                              ``T(R-3) + 238``
8             17           43,261  11,374     4,548,524       as 4 and 17, 128 records on
                                                              each subrow full 8 edges sooner
============  ===========  ======  =========  ==============  ================================

The 8 more entries of the deeper write queue cost 2,700 cells and 83,000 um2
and gain one cycle an entry only on slots that fill the queue before the
release. The record queue beyond 4 items gains less than 10 edges on any
slot of section 4.2. The chosen depths have fewer registers and the same
area as the previous design, and 3,855 more cells, most of them in the
two-span union and the word stage. The latest path of the renderer in
synthesis runs from the word input through the stage handshakes to the
record-queue count, with 0.05 ns to spare by the estimate of the layout.

7. Reset and test
=================

``rst_n`` is asynchronous and active low. It enters a two-stage reset
synchronizer in ``rrc_top`` whose first stage is fed a constant 1. Both
stages are cleared by ``rst_n`` at once, and the second stage drives a
buffered reset tree to the control registers of the top and, through the
``rst_n`` pin of each tile, of the tiles. Assertion therefore clears all
control registers together without a clock edge, and release reaches all of
them in the same cycle, two edges after ``rst_n`` rises. The tree is timed
for recovery and removal. Pure data registers have no reset, except the gain
table's update input, which loads through a clock gate and is reset so that
the table starts from known values. The interface
specification, section 4, gives the cycle counts at the ports.

All other registers are scan registers, stitched into 8 chains from
``scan_in`` on the west edge through the top's west region, the four tiles in
order and the east region to ``scan_out`` on the east edge. Scan registers
replace the functional ones after the floorplan, and the chains are stitched
by location after a first global placement. The clock gates (``sg13g2_slgcp_1``)
take ``scan_en`` as their test enable and open for shift. The reset
synchronizer is kept out of the chains. ``rst_n`` must therefore be held high
through scan shift and capture, because a low pulse would clear the loaded
state through the synchronizer, which the chains do not control.

8. Clocking
===========

The macro has one clock, ``clk_px``. It runs at 6.45 ns (155 MHz) in the
functional mode and at 40 ns in scan shift. Both modes carry a setup
uncertainty of 0.19 ns, a hold uncertainty of 0.05 ns and an on-chip
variation of 5% on cells and nets. Port budgets are given in the interface
specification, section 1, and count from the mean clock arrival at the
registers.

``clk_px`` enters on the west edge. The top's tree drives the top's
registers, the 18 SRAM clock pins and the ``clk_px`` pins of the four tiles,
which sit on the tiles' north edges below a trunk in the north band. Each
tile has a tree of its own, and the tile's timing views carry its insertion
delay (1.26 ns at the slow corner in the signed-off tile). Top-level timing thus sees the
tile's port registers at their real clock arrival. Port registers must stay
within 0.7 ns of each other across the hierarchy.

The SRAM read path sets the clock plan. At the slow corner the macros give
5.13 ns (1P 256x32) to 5.33 ns (1P 256x48 and 2P 256x32) from clock to
output, or 5.39 to 5.60 ns with the 5% derate. Of the 6.26 ns that remain
after setup uncertainty, the read register's setup takes about 0.33 ns, which
leaves 0.33 to 0.54 ns for the wire from DOUT. Each SRAM clock pin is
therefore taken from an early tap of the tree, about 0.5 ns ahead of the mean
register arrival, which adds that time to each read path. A tap moves up the
tree only to a net with room under the fanout limit, so the leads vary with
the tree. At the clock-tree stage of run 015 the 14 memories west of the
tiles lead the register mean by 0.456 to 1.618 ns, and the four fit-sum
memories by 0.04 ns, because no net above their first taps had room. Their
read paths meet the clock without the lead. Each tap drives its memory's
clock pins through a buf_2 a few microns away, and the leaf buffers that
the taps leave without loads are removed, with any branch that this
empties. The roots that the tree builder puts under the clock gates are
sized down from buf_16 to buf_8 at both levels, since each drives only a
few buffers. The top's
clock nets route on Metal4 and Metal5, because on Metal2 and Metal3 they
detoured around crowded gcells and skewed the gated branches. Only the root
net of the top's tree has the wide-spacing rule, which takes two tracks a
net, because wide-spaced nets filled the last vertical tracks beside the
coverage column. Scan chains are
reordered after the clock tree so that registers of one clock leaf follow
each other, which keeps hold buffers off the shift paths. The early clock
also covers most of the macros' input hold time (0.87 ns at the slow corner
and 0.33 ns at the fast), and the write side keeps its margin because its
setup time is negative.

A pipeline stage with ``L`` ns of logic needs ``1.05 * (0.40 + L) + 0.33 +
0.19 + 0.03`` ns, with 0.40 ns clock to output, 0.33 ns setup and 0.03 ns of
hold margin. That bounds ``L`` at 5.2 ns after placement, and synthesis aims
at 4.7 ns to leave room for wires.

9. Floorplan
============

9.1 Outline and regions
-----------------------

The macro outline is 4,082.40 by 1,349.46 um (5.509 mm2, aspect 3.025), with
core margins of 3.84 um at the sides and 3.78 um at the top and bottom. It is
the layout of release 2.0, recorded in run 017 of the Boirota-RRC runs.
Release 3.0 keeps it and the tile's outline of 425.76 by 1,323.00 um, with
every pin, so the sizing by query below gave release 2.2's widths, and the
floorplans now set the widths. The renderer's region takes what the kept
width leaves, 172.12 um for 370,508 um2 of the zone's cells in the
release build (run 023).

The height follows from the tiles. A tile is 350 rows of 3.78 um (1,323.00
um) and stands on the core bottom, and a band of 5 rows above the tiles
carries the top's trunks, for a core of 355 rows (1,341.90 um).

The width is the sum of the regions from west to east. Each memory column is
as wide as its widest memory, and the tile row and the east region follow
from their macros. The middle region and the window strip keep the widths at
which they routed, 193.52 um and 110.00 um. The renderer's region alone is
sized by query. Its zone, from the west edge to the line-buffer column, holds
the reference input and the renderer without its written-word flags,
352,175 um2 of cells at the floorplan. The zone is made wide enough to hold
these cells at 55% of its core outside the coverage memories and their halos
(449,844 um2). The renderer's region is what the zone leaves after the
coverage column, three halos and the middle region. The band grows one row
at a time until the width is at most 3.3 times the height, which holds at
its least height. The coverage column stands on whole sites, and the
memories, tiles and die width are rounded up to whole sites (0.48 um) from
the die origin. The memories' Metal4 supply pins then meet the grid's vias
on the manufacturing grid, and the tiles' north pins sit on the Metal4
tracks. The regions from west to east are listed below.

====================  ======================  ==================================================
region                x (um)                  content
====================  ======================  ==================================================
renderer              3.84 to 176.24          reference input, renderer
coverage column       186.24 to 602.88        8 coverage macros, renderer cells in the gap
middle                612.88 to 806.48        renderer, camera input
line-buffer column    816.48 to 1,519.31      5 line buffers, gain table, window logic between
                                              line buffers 2 and 3, coverage reader,
                                              written-word flags
window strip          1,519.31 to 1,629.60    window logic, written-word flags
tile row              1,629.60 to 3,347.04    four tiles and three channels
east                  3,347.04 to 4,078.56    4 fit-sum macros turned, fit sums, solver, output
                                              registers
====================  ======================  ==================================================

Global placement holds each unit to a zone. The reference input and the
renderer stay west of the line-buffer column (x up to 806.48 um). The
coverage reader, the window logic and the renderer's written-word flags lie
between there and the first tile. The flags are read by the coverage reader,
and the line-buffer column has room that the window logic leaves free, so
they are placed there instead of widening the renderer's region by their
190,000 um2. Each flag cell keeps a free site on either side, because packed
into the strip beside the line buffers' east ends their own wires overflowed
it. The fit sums, the solver and the output registers stay in the east
region below the turned macros (x = 3,367.04 to 4,078.56 um, y up to 611.14
um). The top's other cells follow most of their neighbours.

The 18 memories are placed as listed below. Positions are the lower left
corners of the placed macros, and the coverage macros are given in subrow
order.

=================  ===================  ================================  ===========  =========
memory             x (um)               y (um)                            orientation  pins face
=================  ===================  ================================  ===========  =========
coverage buffer 0  186.24               5.96, 334.82, 663.68, 1,026.56    MX           north
coverage buffer 1  186.24               204.12, 532.98, 861.84, 1,224.72  R0           south
line buffer 0      816.48               5.96                              MX           north
line buffer 1      816.48               204.12                            R0           south
line buffer 2      816.48               336.42                            MX           north
line buffer 3      816.48               861.84                            R0           south
line buffer 4      816.48               992.54                            MX           north
gain table         816.48               1,205.82                          R0           south
fit sums x, xx     3,357.04, 3,717.78   616.14                            R90          east
fit sums y, xy     3,570.81, 3,931.55   616.14                            R270         west
=================  ===================  ================================  ===========  =========

The two coverage macros of a subrow face each other across a channel of 21
rows (79.38 um), buffer 0 mirrored below buffer 1. The pairs of subrows 0 to
2 are stacked from the core bottom and the pair of subrow 3 hangs from the
core top. The spare height of the column forms one gap (y = 990.62 to
1,016.56 um), through which the renderer's nets cross between its cells on
either side. The gap holds no cells, so that all of its tracks serve those
nets.

Line buffers 0 and 1 form a pair of the same kind on the core bottom, and
line buffer 4 and the gain table another at the core top, across a channel of
25 rows (94.50 um). The camera bus to the first tile and the gain table's
write data leave the east end of that channel together, and at 21 rows its
gcells there were one or two tracks short. Line buffer 2 stands mirrored above
the lower pair and line buffer 3 upright below the upper one. Both face the
window logic between them (y = 455.20 to 861.84 um), which their read data
reach without a channel.

Turned by 90 degrees, a two-port macro is 136.97 um wide and 702.83 um tall.
The four fit-sum macros stand side by side, the first one a halo east of the
last tile, with their tops just below the tiles' tops, so that the band
continues over them into the east region. The x macro faces the y macro
across a channel of 76.80 um and the xx macro faces the xy macro across
another, with y and xx back to back 10 um apart. Each channel carries the 170
macro wires of its pair and opens south onto the east logic, which lies
beside the last tile's fit and result pins.

The read registers of each macro, with the tie cells of its unused pins, are
held to a strip along its pin edge, because the read path leaves no time for
a wire across the channel (section 8). The strip is 20 um deep on an upright
macro and 30 um on a turned one, whose pin edge carries the 10 um side halo.
In the coverage and line-buffer columns the middle of each pair's channel is
kept free of cells for the memory wires that leave it at its ends. Macro
halos are 10 um at the sides and 5 um above and below.

The band above the tiles carries only wires and the buffers that repair puts
there. It holds the clock trunk, the reset and scan-enable trees and the
ready decision, which crosses from ``rrc_ref_in`` to the ``s_ref_tready``
register at the east edge in one cycle. The reset synchronizer is fixed in
the band's middle row at the middle of the die (x = 2,040.96 um, y = 1,334.34
um), so that its buffered output reaches the top's registers and the four
tiles' ``rst_n`` pins within half the die width. No top-level net crosses a
tile, because the tile abstract blocks Metal1 to Metal5.

The top's own logic starts at 44.7% of its free core area (887,071 um2 of
cells in 1,983,254 um2), not at the 62% that the requirements set, which
remains open. The band, the channels, the halos and the read strips count as
free core but hold no logic, and the east region holds 168,000 um2 of cells
in about 597,000 um2 of core outside its macros (28%). The outline misses
the die-area goal of 5,330,000 um2 by 3.4%. Section 9.5 gives the budget
that the goal sets and what limits the outline.

9.2 Tiles and channels
----------------------

The tile height is fixed at 350 rows and its width follows from its cell area
at 62% utilization, 425.76 um with the current netlist. The four tiles stand
upright on the core bottom (y = 3.78 um), tile ``t`` west of tile ``t+1``,
with three channels of 4.80 um (10 sites) between them. Every west pin of a
tile sits at the height of its east partner and the four tiles share one
abstract, so every east pin faces its partner in the next tile across one
channel and its wire runs straight across on Metal3. The channels hold no
rows and carry nothing but these wires, so they need no room for cells or for
a jog, and 4.80 um keeps the row on whole sites well within the 20 um limit.

Each tile-to-tile path runs from a register in one tile to a register in the
next. Of the 6.26 ns after setup uncertainty, 1.80 ns belong to the launching
tile (clock to output and the wire to its east edge), 0.10 ns to the channel
and 4.36 ns to the receiving tile, which holds the three-operand 25-bit add
behind ``w_fit_i`` (about 3.9 ns of logic).

9.3 Pins
--------

The macro's inputs sit on the west edge and its outputs on the east edge,
each in the order of the port table of the interface specification from south
to north, on Metal3 (1.0 um deep and 0.2 um wide). The north and south edges
carry no pins. The pin groups are listed below.

====  ==================================  ====  ==========  ======================
edge  ports                               pins  pitch (um)  y (um)
====  ==================================  ====  ==========  ======================
west  ``clk_px`` to ``s_cam_tuser``       85    1.26        1,031.94 to 1,137.78
west  ``s_ref_tdata`` to ``scan_in``      75    1.26        1,230.18 to 1,323.42
east  ``s_ref_tready`` to ``scan_out``    117   2.52        257.04 to 549.36
====  ==================================  ====  ==========  ======================

The input wires cross the coverage column on Metal5 over the bodies of its
macros, because the column's channels carry the macros' own wires out. The
camera bits cross over the macro nearest the first tile's camera pins (y =
1,057.56 to 1,195.32 um), which is buffer 0 of subrow 3. Their pitch is the
widest whole number of 0.42 um tracks at which the 83 bits fit within that
macro's height less its halos, and ``clk_px`` and ``rst_n`` follow just below
them. The reference and scan inputs cross over the next macro up, buffer 1 of
subrow 3, at the same pitch. The outputs are centred on the last tile's
result pins (y = 313.32 to 493.08 um), so that the output registers need no
wires along the east edge.

A tile has 678 pin pairs on Metal3, each west pin at the height of its east
partner, so one abstract serves all four tiles and the channel wires run
straight. The pairs are spaced at 1.68 um (4 tracks) in bus order from south
to north: scan, update, fit, result, reference, camera and configuration.
``scan_en``, ``clk_px`` and ``rst_n`` sit on Metal4 at the middle of the
north edge, 9.6 um apart.

9.4 Layers and power grid
-------------------------

The layers and grids of the two levels are listed below.

=====  ================  ===================================================  ==========
level  signal layers     grid                                                 supply pins
=====  ================  ===================================================  ==========
tile   Metal1 to Metal4  Metal1 rails, Metal4 and Metal5 straps 2.20 um wide  Metal5
                         at a 100 um pitch
top    Metal1 to Metal5  Metal1 rails, TopMetal1 and TopMetal2 straps         TopMetal2
                         2.20 um wide at a 75.60 um pitch, macro straps
                         2.20 um wide at a 20 um pitch (Metal5 over upright
                         memories, TopMetal1 over turned ones), TopMetal1
                         onto the tiles' Metal5 straps
=====  ================  ===================================================  ==========

The tile needs the vertical Metal4 straps because its Metal1 rails and Metal5
straps both run east to west. At the top, the rails reach TopMetal1 through
via stacks. TopMetal1 straps run north to south and TopMetal2 straps east to
west. The Metal4 supply pins of an upright memory run north to south and the
Metal5 straps of its macro grid cross them. On a turned memory the same pins
run east to west, along Metal5, so its macro grid uses TopMetal1 straps,
which cross them and join TopMetal2. The static IR-drop limit of 3% per rail
is split into 1% inside a tile and 2% at the top, since the drops of the two
levels add.

9.5 Area budget
---------------

The die-area goal is 5,330,000 um2 at an aspect of 2.7 to 3.3. The budget
keeps the height of release 1.1's tiles. Tiles of 350 rows and the band of
5 rows give a core of 355 rows (1,341.90 um) and a die of 1,349.46 um, and
the coverage column needs that height for its four pairs and the gap through
which the renderer's nets cross it. A shorter tile is wider at the same
area, and the outline would leave the aspect limit before it gained. At this
height the goal allows a die of 3,949.44 um (aspect 2.927).

The regions that the memories set keep their widths, which are listed
below. They leave 1,742.28 um for the four tiles and the renderer's region.

=====================================  ===========  =========================================
region                                 width (um)   set by
=====================================  ===========  =========================================
west, without the renderer's region    1,457.40     core margin, coverage column and halos,
                                                    middle region, line-buffer column and
                                                    halos, window strip
east                                   735.36       four turned fit-sum macros, their two
                                                    channels, halos and core margin
tile channels                          14.40        three channels of 4.80 um
four tiles and the renderer's region   1,742.28     what the goal leaves
=====================================  ===========  =========================================

A tile's width is its cell area at the floorplan over 62% of its core
height (1,315.44 um), rounded up to whole sites, plus its core margins of
7.68 um. The renderer's region is what the renderer's zone leaves after the
coverage column, three halos and the middle region, with the zone's cells
at 55% of its core outside the coverage memories (449,844 um2). With the
zone's cell area ``C`` at the floorplan its width is ``C / 738.05 um -
304.94 um``. The cells of release 1.1 on the present floorplan give 474.24
um a tile (380,349 um2) and 192.36 um for the renderer (367,026 um2), 2,089.32
um in all and 347.04 um over. The same share taken off both closes the gap
at 14.65%. The budget of each region is listed below. The line-buffer zone
and the east region are not in the width, and keep at most their 1.1 area.

=========================================  ====================  ===================
region                                     cells at the          budget (um2)
                                           floorplan, 1.1 (um2)
=========================================  ====================  ===================
tile                                       380,349               324,614
renderer's zone (reference input,          367,026               313,243
renderer without the written-word flags)
=========================================  ====================  ===================

Each unit of the tile and of the renderer's zone gets the same share of its
synthesized area, and every other unit keeps at most its 1.1 area. The
table below gives each unit's area after synthesis at the slow corner, in
release 1.1, its budget and in release 2.0. The renderer's row holds its
engines, queues and coverage buffers, and the written-word flags stand in a
row of their own, because they sit in the line-buffer zone.

=============================  =====  =========  =========  =========  ======
unit                           level  1.1 (um2)  budget     2.0 (um2)  change
                                                 (um2)
=============================  =====  =========  =========  =========  ======
``rrc_blur``, lane 0           tile   74,721     63,771     55,360     -25.9%
``rrc_blur``, lane 1           tile   74,990     64,001     55,144     -26.5%
``rrc_ref_fifo``               tile   37,244     31,786     30,643     -17.7%
``rrc_fit_products``           tile   33,459     28,556     33,164     -0.9%
``rrc_tile_config``            tile   32,936     28,110     32,975     +0.1%
``rrc_tile_ports``             tile   30,669     26,175     30,640     -0.1%
``rrc_tile``                   tile   24,549     20,952     32,216     +31.2%
``rrc_predict``, lanes 0, 1    tile   15,988     13,645     16,265     +1.7%
``rrc_compare``, lanes 0, 1    tile   4,331      3,696      3,918      -9.5%
tile                           tile   328,887    280,692    290,325    -11.7%
``rrc_render``                 top    261,142    222,874    252,143    -3.4%
``rrc_ref_in``                 top    29,036     24,781     25,877     -10.9%
``rrc_render_flags``           top    157,593    157,593    155,555    -1.3%
``rrc_window``                 top    132,026    132,026    112,706    -14.6%
``rrc_fit_solve``              top    87,810     87,810     85,099     -3.1%
``rrc_fit_sums``               top    38,974     38,974     37,649     -3.4%
``rrc_cov_read``               top    11,197     11,197     11,315     +1.1%
``rrc_res_out``                top    10,774     10,774     10,774     0.0%
``rrc_cam_in``                 top    10,059     10,059     10,082     +0.2%
``rrc_top``                    top    1,021      1,021      1,070      +4.8%
top                            top    739,632    697,109    702,270    -5.1%
=============================  =====  =========  =========  =========  ======

The tile's own logic grew because the coefficient triples of both blurs
are formed there. Release 2.0 meets the budget of the tile's largest units,
the blurs and the FIFO, but not the tile's total, and takes 3.4% off the
renderer against 14.65%. At the floorplan the tile holds 340,585 um2 of
cells (budget 324,614 um2) and the renderer's zone 352,175 um2 (budget
313,243 um2). The four tiles and the renderer's region then need 1,875.28
um, 133.00 um more than the goal leaves, and the outline is 4,082.40 by
1,349.46 um (5,509,036 um2), 3.4% over the goal.

Registers bound what remains. They are 163,000 um2 of the tile's cells at
the floorplan (2,567 scan registers of 63.5 um2), among them the kernel's
shadow and active copies, the bus registers and the FIFO, and 222,000 um2 of
the renderer's zone (3,494), among them the record queues, the dispatch
registers and the write queues, whose depths decide when a row is late
(section 6.7). A scan register has no smaller form in the library. With
these registers kept, the goal would need the tile's other cells to fall by
another 9% and those of the renderer's zone by another 30%.

10. Power
=========

10.1 Release 2.2
----------------

Power is given at the typical corner (1.20 V, 25 C) in functional mode, with
the activity of the workload run on the final netlist over the whole run
(218,961 ns), and each tile counted with its own run. Release 2.2 draws
255.41 mW. Over the 128 sustained rows alone (7,208 to 218,555 ns) it draws
262.84 mW, 434.0 nJ a row. The groups of the sign-off report are listed
below, leakage included in each.

========================  =========  ==========  ===========  =========  =====
group                     top's own  tile, each  four tiles   macro      share
                          (mW)       (mW)        (mW)         (mW)
========================  =========  ==========  ===========  =========  =====
clock network             13.79      5.28        21.10        34.90      13.7%
registers                 36.97      13.90       55.60        92.57      36.2%
logic                     11.70      6.71        26.82        38.52      15.1%
memories                  89.42      --          --           89.42      35.0%
total                     151.88     25.88       103.53       255.41
========================  =========  ==========  ===========  =========  =====

The clock network's buffers are split below into those that toggle on every
cycle and those under a clock gate. Every gated net of the tile had a buf_16
root, and leaves were sized up to buf_8.

==============  =====================  ======================  =====
level           free-running           under a gate            total
                (buffers, mW)          (buffers, mW)           (mW)
==============  =====================  ======================  =====
tile            150, 1.97              464, 3.07               5.04
top             432, 7.06              1,402, 5.98             13.04
==============  =====================  ======================  =====

The memories draw by group as below. A read costs 26.0 pJ, a write 33.4 pJ
(48x: 37.8 and 48.4 pJ). The share of used reads is counted on the workload
run with the rules of section 5: a coverage read is used when its word was
written, a line-buffer or gain-table read when its window is issued, and a
gain-table read only when the region's initial flag is clear, because the
initial pair replaces the table's data otherwise.

===============  ======  =========  =====================  ============
group            macros  mW         enabled share, port    used reads
===============  ======  =========  =====================  ============
fit sums         4       34.99      0.965, both ports      98.4%
line buffers     5       26.63      0.935 to 0.980         99.0 to 100%
coverage         8       23.96      0.754                  56.2 to 56.5%
gain table       1       3.83       0.965 read, 0.035      56.3%
                                    write
===============  ======  =========  =====================  ============

A scan register that is clocked on every cycle draws about 6.2 uW with an
unchanging output, so the clock edge alone is about 40 fJ. A toggle of its D
input costs about as much, whether the register loads or not. The register
banks with the most power are listed below with the share of cycles that
clock them and the share of those edges that load an unchanged value.

=============================================  ======  =====  ======  =========
bank                                           bits    mW     edges   unchanged
=============================================  ======  =====  ======  =========
tile ``u_ports.ref_data``                      332     2.93   1.000   82.5%
tile ``g_lane[].u_blur.row_sum``               190     1.75   0.965   74.9%
tile ``u_fifo.g_entry[].value``                559     1.67   0.074   61.3%
tile ``stage_window``                          150     1.21   0.965   82.4%
tile ``u_ports.upd_fields``                    41      0.26   1.000   89.8%
tile ``u_ports.cfg_fields``                    22      0.15   1.000   100%
top coverage read registers                    256     2.78   1.000   73.2%
top ``u_window.payload``                       332     2.69   0.965   81.9%
top renderer write queues (``held``)           1,344   2.14   0.033   61.9%
top line-buffer read registers                 200     1.80   1.000   86.9%
top ``u_window.row_word``                      200     1.64   0.980   83.2%
top ``u_gain_table.initial_flag``              256     1.58   1.000   100%
top renderer record queues (``held``)          448     1.41   0.121   61.8%
top fit-sum read registers                     127     1.30   1.000   77.9%
top ``u_ref_in.g_entry[].entry``               325     0.87   0.193   65.3%
top window queue slots                         312     0.69   0.163   84.3%
=============================================  ======  =====  ======  =========

10.2 Power budget
-----------------

Release 3.0 must draw at most 229.8 mW on the same run, 25.6 mW less. The
function, the cycle timing at every port, the memories and every unit stay,
so the saving comes from work that the design does and throws away. Each
cause is listed below with its release 2.2 figure and the planned saving.

=====  =====================================  ==========  ==================================  =======
item   cause                                  2.2 (mW)    change                              planned
                                                                                              (mW)
=====  =====================================  ==========  ==================================  =======
M1     coverage reads of words that no span   23.96       a full buffer's macro is enabled    6.7
       wrote, 43.7% of the reads                          only for a written word
M2     gain-table reads of regions whose      3.83        the read port is enabled only for   1.6
       initial flag is set, 43.7%                         a region with its flag clear
M3     fit-sum reads in a frame's first row   34.99       reads disabled there                0.2
R1     SRAM read registers loaded on every    6.22        loaded through a clock gate only    2.3
       cycle                                              after a read
R2     gain-table initial flags clocked on    1.58        clock gate open when a flag can     1.5
       every cycle, never changing                        change
R3     tile configuration and update fields   1.64        loaded with their valid only        1.5
       clocked on every cycle (four tiles)
R4     gain-table update input and row        0.68        clock gates on their enables        0.5
       counters clocked on every cycle
I1     tile FIFO entries' D inputs toggling   6.67        push data held still between        4.7
       while the entries hold (four tiles)                pushes
I2     top queue and entry banks' D inputs    5.32        write data held still between       3.0
       toggling while they hold                           writes
C1     tile clock tree: buf_16 gated roots,   21.10       no root buffer, buf_4 leaves        2.5
       buf_8 leaves (four tiles)
C2     top clock tree: buf_16 gated roots     13.79       gated roots sized to buf_8, fewer   1.5
                                                          free-running sinks
total                                                                                         26.0
=====  =====================================  ==========  ==================================  =======

The planned total is 10.2% of release 2.2, with little margin. M1 and M2
change when a memory is read, and R1 when its data is registered, so they
are reviewed as the plan was (design review, section 4).

10.3 Release 3.0
----------------

Release 3.0 draws 226.90 mW on the same run, 28.51 mW (11.2%) below release
2.2 and within the goal of 229.8 mW (run 023 of the Boirota-RRC runs). Over
the sustained rows it draws 234.18 mW, 386.7 nJ a row. The groups are
listed below as in section 10.1.

========================  =========  ==========  ===========  =========  =========
group                     top's own  tile, each  four tiles   macro      release
                          (mW)       (mW)        (mW)         (mW)       2.2 (mW)
========================  =========  ==========  ===========  =========  =========
clock network             12.00      4.82        19.28        31.28      34.90
registers                 30.55      11.18       44.73        75.28      92.57
logic                     12.46      6.93        27.72        40.18      38.52
memories                  80.16      --          --           80.16      89.42
total                     135.17     22.93       91.73        226.90     255.41
========================  =========  ==========  ===========  =========  =========

The memories drew 17.75 mW in the coverage group (23.96 in release 2.2),
1.23 mW in the gain table (3.83), 34.54 mW in the fit sums (34.99) and
26.63 mW in the line buffers (26.63). The items of the budget overlap in
the reports, because a gate that stops a bank also stops its branch of the
clock tree; the release notes, section 12, give the figures of each item's
banks and memories. The value-compare gates of the tile's reference window,
stage window and west result slots were added beyond the budget, when the
first two attempts left the macro at 232.10 mW (run 022).
