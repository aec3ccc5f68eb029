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
``s_ref_tlast`` high ends a row slot (section 4.2).

The record types are given in the following table.

======  ==========  ==========================================================
[31:30] type        fields
======  ==========  ==========================================================
00      idle        none, the record is ignored
01      span        [29:28] subrow, [25:13] start, [12:0] end; [27:26] are 0
10      frame start [11:0] frame height H in rows; [29:12] are 0
11      config      [29:24] address, [15:0] data; [23:16] are 0
======  ==========  ==========================================================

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

  ``bright = diff > T_bright``, ``dark = -diff > T_dark``

``>>>`` is an arithmetic shift, so rounding is half up for both signs.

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

3.6 Initial pair
----------------

A region reads the frame's initial gain and offset until its first refresh of
that frame that does not keep the old values. The initial pair and the
kernel have a shadow copy, written by configuration records, and an active
copy. Both active copies load from their shadows when the frame's first
window is issued. The thresholds load their active copy at the frame's first
camera beat.

4. Frames and timing rules
==========================

4.1 Frames
----------

A frame start record opens a frame of ``H`` rows (8 to 4095). Its row slots
follow, one for each row, each ending with a beat that has ``s_ref_tlast``
set. The frame start record is the first record of row slot 0.
Configuration records may stand in any row slot and count within its beats.

The reference side pairs each frame with a camera frame. A camera beat with
``s_cam_tuser`` starts a camera frame only when the reference side is primed,
which means that it has taken the frame start record and rendered rows 0, 1
and 2 of a frame that has no camera frame yet. Camera beats are otherwise
dropped, until the next beat with ``s_cam_tuser``. A started camera frame
accepts the next ``256 * H`` beats and drops beats after them until the next
frame start. When a beat with ``s_cam_tuser`` is dropped while a reference
frame is waiting, that frame is flagged late on every result (section 4.4).

4.2 Reference deadlines
-----------------------

Coverage has two row buffers. The renderer takes a row slot only when a
buffer is free, and the first beat of a slot waits for it. ``T(R)`` is the
cycle in which beat 0 of camera row ``R`` is sampled. The buffer for row
``R`` frees at ``T(R-3) - REF_AHEAD - F`` and row ``R`` is first read at
``T(R-2) - REF_AHEAD - F``, with ``REF_AHEAD = 12`` and ``F`` given in the
interface specification. A row is in time when its last write lands before
that read. The records of a row slot are rendered at one record a cycle on
each subrow and one coverage-word write a cycle on each subrow. Writes to one
word are merged, so a word is written at most once a row.

A row renders in time when, for every subrow, the records of that subrow in
beats ``b`` to the end of the slot cause at most ``256 - b - F`` writes and
records, for every ``b``. A row of 512 records, two a beat on two different
subrows, with each record inside one or two words, meets it.

4.3 Configuration spacing
-------------------------

Configuration records for a frame stand after the beat that ends row slot 3
of the previous frame and before the frame's own frame start record. Because
a slot waits for its buffer, such a record is taken after the previous
frame's first window and first camera beat, so one shadow copy suffices.
The minimum frame height is 8 rows.

4.4 Late reference
------------------

The reader takes coverage row ``R`` at the cycle given in section 4.2,
whether or not it is complete. When it is not, the reference-late flag is set
on every window from then to the end of the frame, and the results of those
windows carry ``m_res_tuser[1]``. The renderer then drops the rest of the
frame's records, both coverage buffers are freed, and the next frame starts
clean.

5. Memories
===========

The 18 SRAM macros belong to ``rrc_top``. Each sits behind a wrapper that
registers its read data at the DOUT pins. Their use is listed below.

=============  =====  =========  ============================================
group          count  macro      use
=============  =====  =========  ============================================
coverage       8      1P 256x32  two buffers by four subrows, word k holds
                                 pixels 8k to 8k+7, 4 subsamples each
line buffers   5      1P 256x48  one row each, 8 coverage values of 5 bits
fit sums       4      2P 256x32  Sx, Sy, Sxx, Sxy of region k at address k
gain table     1      2P 256x32  {gain, offset} of region k at address k
=============  =====  =========  ============================================

No single-port macro is read and written in one cycle. No two-port macro
reads and writes one address in one cycle. The newest line buffer is written
in the cycle in which the four others are read.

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
