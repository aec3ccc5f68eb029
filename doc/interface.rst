=====================================
Boirota-RRC interface specification
=====================================

1. Ports
========

1.1 Macro ports
---------------

``rrc_top`` has one clock, one reset, three AXI4-Stream interfaces and the
scan ports. Inputs sit on the west edge and outputs on the east edge, each
edge in the order of the following table from south to north.

================  ===  =====  =====  ======================================================
port              dir  width  edge   function
================  ===  =====  =====  ======================================================
``clk_px``        in   1      west   pixel clock, rising edge
``rst_n``         in   1      west   asynchronous reset, active low
``s_cam_tdata``   in   80     west   pixels 8k to 8k+7, pixel i in bits 10i+9:10i
``s_cam_tvalid``  in   1      west   camera beat valid
``s_cam_tlast``   in   1      west   last beat of a row, copied to ``m_res_tlast``
``s_cam_tuser``   in   1      west   first beat of a frame
``s_ref_tdata``   in   64     west   two records, record 0 in bits 31:0
``s_ref_tvalid``  in   1      west   reference beat valid
``s_ref_tlast``   in   1      west   last beat of a row slot
``scan_en``       in   1      west   scan enable, 0 in functional operation
``scan_in``       in   8      west   scan chain inputs
``s_ref_tready``  out  1      east   reference beat ready
``m_res_tdata``   out  104    east   pixel i in bits 13i+12:13i as {dark, bright, diff}
``m_res_tvalid``  out  1      east   result beat valid
``m_res_tlast``   out  1      east   last beat of a row
``m_res_tuser``   out  2      east   bit 0 first beat of a frame, bit 1 reference late
``scan_out``      out  8      east   scan chain outputs
================  ===  =====  =====  ======================================================

1.2 Port timing
---------------

Every input is sampled by a register at the west edge, and every output is
driven by a register at the east edge. The budgets outside the macro are
listed below. They count from the mean clock arrival at the registers, at a
6.45 ns period, and all ports have a minimum delay of 0 ns.

===========================================  ======================  ======
ports                                        outside                 budget
===========================================  ======================  ======
``s_cam_*``                                  camera front end        2.6 ns
``s_ref_tdata``, ``s_ref_tvalid``,           pattern store           3.2 ns
``s_ref_tlast``, ``s_ref_tready``
``m_res_*``                                  defect merge            2.9 ns
``scan_en``, ``scan_in``                     test                    2.6 ns
``scan_out``                                 test                    2.9 ns
all ports in scan shift                      test                    16 ns
===========================================  ======================  ======

The scan shift budget is 40% of the 40 ns shift period. ``rst_n`` has no
clocked budget. It must reach the reset synchronizer within 6.45 ns of the
pin and has no hold requirement. Each input is driven as by a
``sg13g2_buf_4`` and each output drives 20 fF.

2. Streams
==========

2.1 Camera input
----------------

A camera beat is transferred at every rising edge at which ``s_cam_tvalid``
is high. There is no ready signal, and beats may have gaps of any length,
also inside a row. Beats are accepted or dropped by the frame rules of the
specification, section 4.1. Beats sampled at the first two edges after reset
is released are ignored.

2.2 Reference input
-------------------

A reference beat is transferred at a rising edge at which ``s_ref_tvalid``
and ``s_ref_tready`` are both high. ``s_ref_tready`` comes from a register
at the east edge and may fall while ``s_ref_tvalid`` is high. The sender may
hold ``s_ref_tvalid`` high or drop it between beats. Transferred beats are
taken in order, none lost and none repeated. A skid buffer of 5 beats,
into which each transferred beat is written at its edge, absorbs the beats
that arrive before a ready decision reaches the port, so the stream
sustains one beat a cycle.

Without a stall, a beat transferred at edge ``T`` reaches the renderer at
edge ``T + 3``. A configuration record of that beat is on the configuration
bus in the cycle after ``T + 3``. A beat that holds two configuration
records takes two cycles in the renderer, record 0 first. Two span records
of one subrow enter their engine in one cycle. Idle records and spans with
``start > end`` are masked. Inside a frame ``s_ref_tlast`` ends a row slot
and is not checked against the frame height, and outside a frame it is
ignored.

2.3 Result output
-----------------

One result beat leaves for each accepted camera beat, with
``m_res_tvalid`` high for one cycle. A camera beat on the port in cycle 0,
sampled at edge 1, gives its result after edge 10, so the latency is 10
cycles for every lane. There is no ready signal. Between beats
``m_res_tdata``, ``m_res_tlast`` and ``m_res_tuser`` hold the values of the
last beat, and they carry no meaning while ``m_res_tvalid`` is low.

A pixel is flagged bright when its difference is at or above the bright
threshold, and dark when the negated difference is at or above the dark
threshold (specification, section 3.3). Release 1.0 flagged only
differences strictly above the threshold. A threshold of 0 now flags a
difference of 0, and with both thresholds at 0 a zero difference carries
both flags.

``m_res_tuser[1]`` is high on every result of a camera frame whose reference
frame waited while a beat with ``s_cam_tuser`` was dropped (specification,
section 4.1). After a late abort it is also high on the results of the rows
that the abort reaches (specification, section 4.4). It is low on all other
results.

3. Registers
============

The visible registers are the configuration registers. They are written by
configuration records and cannot be read back. Each has a shadow copy, which
the write sets, and an active copy, which the datapath uses. Both copies
reset to 0, and data bits above the width are ignored. The registers are
listed below.

=======  ===============  ====  =====  ===================  ===========================================
address  register         bits  reset  shadow               active copy loads
=======  ===============  ====  =====  ===================  ===========================================
0 to 24  kernel K[i][j]   12    0      each tile            in each tile, at the edge after the frame's
         (address 5i+j)                                     first window is in the tile's input register
25       bright           10    0      each tile            in each tile, at the edge after the frame's
         threshold                                          first camera beat is in the tile's input
                                                            register, and that beat uses the new value
26       dark threshold   10    0      each tile            as the bright threshold
27       initial gain     16    0      gain table           one edge after the read of the frame's first
                                                            window is sampled
28       initial offset   16    0      gain table           as the initial gain
=======  ===============  ====  =====  ===================  ===========================================

Addresses 29 to 63 are ignored. A write whose record is transferred at edge
``T`` sets the shadow of the initial pair at edge ``T + 4`` and the shadows of
tile ``t`` at edge ``T + 5 + t``. A second configuration record of the same
beat lands one edge later. A shadow write at the same edge as the load of the
active copy does not reach that frame. The spacing rule of the
specification, section 4.3, keeps legal writes clear of such loads.

4. Reset
========

4.1 Assertion
-------------

When ``rst_n`` falls, all control registers of the macro are cleared at once,
without a clock edge. The outputs respond as listed below.

================  ===========================================================
output            during reset
================  ===========================================================
``s_ref_tready``  low from the falling edge of ``rst_n``
``m_res_tvalid``  low from the falling edge of ``rst_n``
``m_res_tlast``   low from the falling edge of ``rst_n``
``m_res_tuser``   low from the falling edge of ``rst_n``
``m_res_tdata``   holds its last value, it has no reset
``scan_out``      carries the last register of each chain, for scan only
================  ===========================================================

No port accepts a transfer while reset is asserted. A frame in progress is
lost on both streams, and neither stream resumes it after release.

4.2 Release
-----------

Edges are counted from the first rising edge of ``clk_px`` after ``rst_n``
rises, which is edge 1. The counts below were measured in simulation of the
RTL with the kit's SRAM models, after power-on reset and again after a reset
in mid-traffic, with the same result.

=====================================================  ===========
event                                                  edge
=====================================================  ===========
synchronized reset released                            after 2
control registers leave reset                          3
``s_ref_tready`` high                                  after 4
first reference beat transferred                       5
first camera beat that can be considered               3
configuration record of the first beat in the shadows  9 to 14
first camera beat that can start a frame               542
first result (``m_res_tvalid`` high)                   after 551
=====================================================  ===========

The last two rows hold for the earliest frame: a frame start in the first
beat, one-beat row slots without spans, and the camera's first beat sampled
at the first edge at which the reference side is primed. The reference side
needs two passes of 256 cycles, for rows 0 and 1, before its first window.
Configuration records are taken from the first beat on, and the first frame
after reset can be configured.

5. Shared resources
===================

The following table gives the outcome wherever two requests can meet on one
memory, register or cycle. The RTL checks the rules marked with an assertion
in every simulation.

=======================  ===================================  =========================================================
resource                 requests that meet                   outcome
=======================  ===================================  =========================================================
fit-sum macros           write of region k, read of the beat  The read is of region k+3, or k+1 or k+2 after gaps,
(2P 256x32)              three beats later                    never of region k (assertion).
gain table               update and read of the same region   The read returns the stored pair, and the update is held
(2P 256x32)              at one edge                          one cycle and then written. Legal traffic never does
                                                              this (assertion), because updates arrive in time.
gain table               update of the old frame after the    The update is dropped by its frame parity, also when it
                         new frame's first window             waits in the hold register.
gain table               update of the old frame before the   The update is written, but the region reads the new
                         new frame's first window             initial pair until its first update of the new frame.
newest line buffer       last write of a row, first read of   They fall in different cycles. Word 255 is written in
(1P 256x48)              the next row                         the last cycle of the pass, and the next pass reads
                                                              word 0 of that buffer as an older row (assertion).
coverage buffer          renderer write, reader read          The full flag gives the buffer to one side only. The
(1P 256x32)                                                   renderer writes only when it is clear and the reader
                                                              reads only when it is set (assertions).
configuration bus        configuration record, frame start    Both are taken in record order. The write lands in a
                         in one beat                          shadow long before the frame's first window, so it
                                                              applies to the frame that this frame start opens.
configuration bus        two configuration records in one     Two cycles, record 0 first, so record 1 wins when
                         beat                                 both have one address.
subrow engine            two spans of one subrow in one beat  One cycle. Both enter the engine together, and their
                                                              union is rendered, so the order does not change the
                                                              coverage.
window credit            camera beat accepted, window issued  The credit of the accepted beat is free in the same
                         in one cycle                         cycle, so a full credit count does not stall the window.
=======================  ===================================  =========================================================

6. Tile ports
=============

6.1 Ports
---------

``rrc_tile`` is instantiated four times from one abstract. Every bus enters
on the west edge and leaves on the east edge at the same height, except the
update bus, which runs east to west. The ports are listed below, with widths
for ``LANES = 2``.

============  ===  =====  =====  ==========================================================
port          dir  width  edge   function
============  ===  =====  =====  ==========================================================
``clk_px``    in   1      north  clock, driven by the top's tree
``rst_n``     in   1      north  reset from the top's synchronizer, released synchronously
``scan_en``   in   1      north  scan enable
``scan_in``   in   8      west   scan chain inputs
``scan_out``  out  8      east   scan chain outputs
``w_ref_i``   in   335    west   reference bus from the west
``e_ref_o``   out  335    east   reference bus, rotated by 2 columns
``w_cam_i``   in   83     west   camera bus from the west
``e_cam_o``   out  83     east   camera bus, rotated by one slot
``w_cfg_i``   in   23     west   configuration bus from the west
``e_cfg_o``   out  23     east   configuration bus
``w_res_i``   in   108    west   result bus from the west
``e_res_o``   out  108    east   result bus, the tile's results in slot 3
``w_fit_i``   in   79     west   partial fit sums from the west
``e_fit_o``   out  79     east   partial fit sums with the tile's lanes added
``e_upd_i``   in   42     east   update bus from the east
``w_upd_o``   out  42     west   update bus to the west
============  ===  =====  =====  ==========================================================

At the top, the west result and fit buses of tile 0 are tied to zero. A tile
uses only the data slots 1 to 3 of ``w_res_i`` and only the sums of
``w_fit_i``. Every output is driven by a
register. Tile-to-tile budgets are given in the specification, section 9.2.

6.2 Bus layouts
---------------

The layouts below are those of the package ``rrc_pkg``.

The reference bus carries one window of 5 rows by 12 columns of 5-bit
coverage. Row ``i`` holds pixel row ``r + i - 2``. At tile 0, column ``c``
holds pixel column ``8k + c - 2`` of beat ``k``, and each tile rotates the
columns by 2. A tile uses columns 0 to 5.

=========  ======================================================
bits       field
=========  ======================================================
299:0      window, row i column c in bits 5(12i+c)+4:5(12i+c)
315:300    gain, U7.9
331:316    offset, S11.4
332        valid
333        first window of a frame
334        reference late
=========  ======================================================

The camera bus carries four slots of two pixels. At tile 0, slot ``s`` holds
pixels ``2s`` and ``2s + 1``, and each tile shifts slot ``s + 1`` into slot
``s`` and uses slot 0.

=========  ======================================================
bits       field
=========  ======================================================
79:0       slot s in bits 20s+19:20s, lane l in bits 10l+9:10l
80         valid
81         first beat of a camera frame
82         last beat of a row
=========  ======================================================

The configuration bus carries one write.

=========  ======================================================
bits       field
=========  ======================================================
15:0       data
21:16      address
22         valid
=========  ======================================================

The result bus carries four slots of two results. Each tile shifts slots 1 to
3 into slots 0 to 2 and puts its own results in slot 3, so after tile 3 slot
``s`` holds pixels ``2s`` and ``2s + 1``.

=========  ======================================================
bits       field
=========  ======================================================
103:0      slot s in bits 26s+25:26s, lane l as {dark, bright,
           diff} in bits 13l+12:13l
104        valid
105        last beat of a row
106        first beat of a frame
107        reference late
=========  ======================================================

The fit bus carries the partial sums of one beat. Each tile adds its two
lanes and takes the control bits from its own beat.

=========  ======================================================
bits       field
=========  ======================================================
13:0       sum of blur
26:14      sum of gray
51:27      sum of blur squared
75:52      sum of blur times gray
76         valid
77         first beat of a frame
78         last beat of a row
=========  ======================================================

The update bus carries one refreshed pair westward.

=========  ======================================================
bits       field
=========  ======================================================
15:0       offset, S11.4
31:16      gain, U7.9
39:32      region
40         frame parity
41         valid
=========  ======================================================

6.3 Tile timing
---------------

Each bus passes the tile through one register and follows its input by one
cycle. A window that enters the reference input register at
edge ``n`` is at the head of the tile's prediction FIFO from edge ``n + 5``.
A camera beat in the camera input register at edge ``m`` pops the FIFO and
registers its difference at edge ``m + 1``, and its results and fit sums are
on ``e_res_o`` and ``e_fit_o`` after edge ``m + 2``. The window must
therefore enter the tile at least 5 cycles before its beat. The data fields
of ``e_res_o`` and ``e_fit_o`` hold their last value when the beat is not
valid. A configuration write in the tile's configuration register at edge
``c`` reaches a first window or first camera beat that enters the tile at
edge ``c + 1`` or later.
