=====================================
Boirota-RRC integration notes
=====================================

1. Design
=========

Boirota-RRC is one hard macro (``rrc_top``) in IHP SG13G2 that compares a
line-scan camera image with a reference rendered from span records, 8 pixels
a clock at 155 MHz. It holds four identical tiles (``rrc_tile``), all built
from one abstract, and 18 SRAM macros. The processor places the macro twice,
once for each camera. Its function and timing rules are given in the
specification, and its ports, registers and reset behaviour in the interface
specification.

The layout and timing figures of these notes come from the build of commit
``d7c298a`` (run 023), made by ``make signoff`` from a fresh clone with an
empty build folder. Its views were written by ``make handoff`` and read back
by ``make check-handoff`` in the same run. It is called the hand-off build
below, and it is the build of release 3.0. Figures from other runs name
their run, whose record is kept with the project's runs. The tile's
sign-off of the hand-off build passed with 26 checks. The top's passed 28
checks and ended open, because the outline misses the die-area goal
(section 12).

Release 3.0 lowers the power of release 2.2. It is a new layout of both
levels, placed and routed from the RTL of release 3.0, and not an ECO. Its
function equals that of release 2.2 bit for bit on every locked bench case.
The port list, pin order, pins, outline and cycle timing (10 cycles of
latency, 256 cycles a row, 128 sustained rows) are those of release 2.2.
``make check-pins-kept`` compared the die area and every pin of both levels
in the release run with the DEF pins of release 2.2, the 279 pins of the top
with their supply straps and the 1,361 of the tile, and found them equal.
The constraints and port budgets are unchanged. For the chip, the following
differs from release 2.2:

- Power at the typical corner on the testbench's workload is 226.90 mW,
  against 255.41 mW (section 8).
- Registers that hold their value are clocked through clock gates, and
  memory reads whose data are not used are left out (specification, section
  10.2). Every gate is open while ``scan_en`` is high (section 9.1).
- The mean clock arrival at the macro's registers is 2.809 ns at the slow
  corner, 0.576 ns later than in release 2.2 (section 4.1). The port
  budgets count from this arrival (section 4.2).
- Every layout view is new: the GDS, the netlists, the parasitics, the
  Liberty views of both levels and the antenna data of both abstracts
  (section 2.3). The macro still holds 59 antenna diodes, all placed anew by
  the router.
- The scan chains hold 2,397 to 2,403 registers, against 2,386 to 2,392
  (section 9.1).

The abstracts keep their size, blockages and supply straps, and the tile
instances stand where they stood in release 2.2.

Release 2.2 fixed the fit sums' region count as a functional ECO on the
routed release 2.1 top, so that a ``s_cam_tlast`` inside a camera row
changes nothing but the copied ``m_res_tlast``. Release 2.1 left the top's
antenna repair to the router, which reads the gate areas of the tile
abstract, and the top's diodes fell from 558 to 59. Release 2.0 recovered
area. It kept the function of release 1.1 bit for bit, including the 1.1
rule that flags a difference at its threshold as a defect (interface
specification, section 2.3), and shrank the outline from 4,469.76 by
1,357.02 um (6.07 mm2) to the present 4,082.40 by 1,349.46 um (5.51 mm2).

2. Outline and pins
===================

2.1 Outline
-----------

The outline of the hand-off build is a rectangle of 4,082.40 by 1,349.46 um
(5.51 mm2, aspect 3.03), long west to east, with its origin at the lower left
corner. The LEF ``SIZE`` equals the bounding box of the GDS top cell
``rrc_top``. The renderer, the coverage and line-buffer memories and the
window logic lie west of the tile row, and the four fit-sum memories, turned
by 90 degrees, lie east of it. The outline misses the die-area goal
(section 12).

The four tiles stand in one row from x = 1,629.60 um to 3,347.04 um, 4.80 um
apart, with their lower edges at y = 3.78 um. Their positions in the DEF of
the final stage are listed below.

===========  =================  =================
tile         west edge x (um)   east edge x (um)
===========  =================  =================
``u_tile0``  1,629.60           2,055.36
``u_tile1``  2,060.16           2,485.92
``u_tile2``  2,490.72           2,916.48
``u_tile3``  2,921.28           3,347.04
===========  =================  =================

2.2 Pins
--------

All inputs sit on the west edge and all outputs on the east edge, on Metal3,
each pin 1.0 um deep and 0.2 um wide at the edge. The order on each edge is
that of the port table of the interface specification, section 1.1, which is
the order of the neighbours' pins, with bit 0 of a bus to the south. The
positions of the hand-off build, read from its LEF and the DEF of its
final stage, are listed below from south to north.

=====  ================  ====  =================  =====================
edge   port              bits  neighbour          y of pin centres (um)
=====  ================  ====  =================  =====================
west   ``clk_px``        1     chip clock tree    1,031.94
west   ``rst_n``         1     chip reset         1,033.20
west   ``s_cam_tdata``   80    camera front end   1,034.46 to 1,134.00
west   ``s_cam_tvalid``  1     camera front end   1,135.26
west   ``s_cam_tlast``   1     camera front end   1,136.52
west   ``s_cam_tuser``   1     camera front end   1,137.78
west   ``s_ref_tdata``   64    pattern store      1,230.18 to 1,309.56
west   ``s_ref_tvalid``  1     pattern store      1,310.82
west   ``s_ref_tlast``   1     pattern store      1,312.08
west   ``scan_en``       1     test controller    1,313.34
west   ``scan_in``       8     test controller    1,314.60 to 1,323.42
east   ``s_ref_tready``  1     pattern store      257.04
east   ``m_res_tdata``   104   defect merge       259.56 to 519.12
east   ``m_res_tvalid``  1     defect merge       521.64
east   ``m_res_tlast``   1     defect merge       524.16
east   ``m_res_tuser``   2     defect merge       526.68 to 529.20
east   ``scan_out``      8     test controller    531.72 to 549.36
=====  ================  ====  =================  =====================

The 160 west pins are spaced at 1.26 um in two groups, ``clk_px`` to
``s_cam_tuser`` (85 pins) and ``s_ref_tdata`` to ``scan_in`` (75 pins), with
92.40 um between ``s_cam_tuser`` and ``s_ref_tdata[0]``. Each group enters
over the body of a coverage memory, which its wires cross on Metal5, and
1.26 um is the largest pitch at which the camera bits fit over their memory
(run 011). The 117 east pins are spaced at 2.52 um, near the height of the
last tile's result bus. The west pins lie 7.56 um lower than in release 1.1
and the east pins at the same heights. The north and south edges carry no
pins.

2.3 Antenna data
----------------

The macro's LEF gives the antenna data of every signal pin, so that the
chip's router and antenna check count the gates and drivers inside the
macro on the chip's wires. An input pin carries the gate area that it drives
inside the macro (``ANTENNAGATEAREA``, model ``OXIDE1``), the metal and cut
areas of the macro's own wire to those gates (``ANTENNAPARTIALMETALAREA``,
``ANTENNAPARTIALCUTAREA``) and the ratios that this wire reaches
(``ANTENNAMAXAREACAR`` and the like). An output pin carries the diffusion
area of the cell that drives it (``ANTENNADIFFAREA``). The areas are summed
over the cells on each pin's net in the routed macro, and the hand-off
check compares them with the final netlist and the cell views.

The areas of the macro's pins lie in the ranges of the following table.

=======  =====  ==============  ===================
pins     count  area            range (um2)
=======  =====  ==============  ===================
inputs   160    gate            0.1092 to 1.4508
outputs  117    diffusion       0.6324 to 0.7086
=======  =====  ==============  ===================

The tile abstract carries the same data on its 1,359 signal pins. Its
inputs ``w_fit_i[78:76]``, ``w_res_i[25:0]`` and ``w_res_i[107:104]`` reach
no gate inside the tile and carry no gate area. The abstract stage queries
each pin's gate or diffusion area in the routed tile and compares it with
the abstract, and in the hand-off build all 1,326 areas agreed as written.

The top's router reads these areas in its antenna check and repair. In the
hand-off build, the repair inside detailed routing found 177 nets over the
antenna ratio and cured them with 178 jumpers, then found 116 and cured them
with 63 jumpers and 59 diodes. In the slew-repair stage, which routes the
repaired nets again, it put in one jumper and no diode. The router's check
found no violation after either stage, and the DEF of the final stage holds
59 diodes (``sg13g2_antennanp``). The tile's repair put in 43 jumpers and
no diode. The sign-off antenna checks of both levels pass.

3. Layers and power
===================

3.1 Layers
----------

The macro routes its signals on Metal1 to Metal5, and its power grid uses
Metal5, TopMetal1 and TopMetal2. The LEF blocks the whole outline on every
layer that the macro uses, except TopMetal2, which holds nothing but the
supply straps. The layers are listed below.

=========  =========================================  =============================
layer      use inside the macro                       over the macro
=========  =========================================  =============================
Metal1     cells, rails, signals                      blocked
Metal2     signals                                    blocked
Metal3     signals, all signal pins                   blocked
Metal4     signals, clock, SRAM supply pins           blocked
Metal5     signals, clock, straps, tile supply pins   blocked
TopMetal1  grid straps                                blocked
TopMetal2  grid straps, the supply pins               free between the supply pins
=========  =========================================  =============================

No chip-level wire may therefore cross the macro below TopMetal2. Chip
wires on TopMetal2 may run east to west between the straps, at the spacing
of the kit's rules from the pin shapes.

3.2 Supply pins and IR drop
---------------------------

The supply pins ``VDD`` and ``VSS`` are the TopMetal2 straps of the macro's
grid. They run east to west from x = 3.84 um to 4,078.56 um, 2.20 um wide,
at a pitch of 75.60 um for each net, ``VSS`` and ``VDD`` alternating 37.80
um apart. The hand-off build has 18 ``VDD`` straps (centres at y = 55.18 to
1,340.38 um) and 18 such ``VSS`` straps (centres at y = 17.38 to 1,302.58
um), as the LEF of the hand-off views gives them and the DEF of the final
stage agrees. One more ``VSS`` strap, centred at y = 1,334.00 um, runs only
at the east end, from x = 3,342.74 um to 4,078.56 um, and leaves 4.18 um of
space below the northmost ``VDD`` strap. The chip joins the straps on
TopMetal2, at their ends or along them.

The static IR drop inside the macro is held within 3% of the supply per
rail. Because the drops of the two levels add, 1% belongs to the tiles and
2% to the top's grid. The sign-off runs of the hand-off build (run 023)
measured 0.32% in the tile (3.84 mV, on ``VSS``) and 0.22% at the top
(2.64 mV, on ``VSS``), each level fed over its own supply pins. The chip's
own drop up to the TopMetal2 straps comes on top of these figures.

4. Clock
========

4.1 Clock pin
-------------

``clk_px`` is the only clock. It runs at 6.45 ns in operation and at 40 ns
in scan shift, with a setup uncertainty of 0.19 ns and a hold uncertainty of
0.05 ns in both modes. The macro's own tree drives its registers, the SRAM
clock pins and the clock pins of the four tiles. The insertion delay from
the ``clk_px`` pin is given below for the hand-off build, as its hand-off
check read it back (run 023). The earliest and latest arrivals are the
rising-edge clock tree paths of the macro's Liberty views at a 0.1 ns
transition on the pin, and the mean is the mean arrival at the macro's
registers in the timing run that wrote each view.

=======  ==================  =================  ===============
corner   earliest (ns)       latest (ns)        mean (ns)
=======  ==================  =================  ===============
slow     1.838               3.251              2.809
typical  1.242               2.114              1.833
fast     0.884               1.428              1.258
=======  ==================  =================  ===============

4.2 Port budgets
----------------

Every input is sampled by a register at the west edge and every output is
driven by a register at the east edge. The time that the chip may use outside
the macro is listed below for each group of ports. Minimum delays are 0 ns
on every port.

=================================  =================  ==========  ========
ports                              outside            functional  shift
=================================  =================  ==========  ========
``s_cam_*``                        camera front end   2.6 ns      16 ns
``s_ref_*``                        pattern store      3.2 ns      16 ns
``m_res_*``                        defect merge       2.9 ns      16 ns
``scan_en``, ``scan_in``           test controller    2.6 ns      16 ns
``scan_out``                       test controller    2.9 ns      16 ns
=================================  =================  ==========  ========

The budgets count from the mean clock arrival at the macro's registers, not
from the ``clk_px`` pin. The hand-off SDC files give them as plain numbers
against ``clk_px``, which is how they read with an ideal clock. For the
budgets to hold as given, the chip's tree must bring ``clk_px`` to the macro
pin earlier than to the neighbouring registers by the mean arrival of
section 4.1 (2.809 ns at the slow corner in the hand-off build). With the
chip's clock propagated, the Liberty arcs already run from the pin and
include the insertion delay.

The constraints assume that each input is driven as by a ``sg13g2_buf_4``
and that each output drives 20 fF. ``rst_n`` has no clocked budget. It must
reach the reset synchronizer within 6.45 ns of the pin and has no hold
requirement.

5. Reset
========

``rst_n`` is asynchronous and active low. It may be asserted at any time,
also without a running clock, and it clears all control registers at once.
Its release passes a two-stage synchronizer inside the macro and reaches all
control registers at the same clock edge. Edges are counted from the first
rising edge of ``clk_px`` after ``rst_n`` rises (edge 1). The ports behave as
follows around a reset, as measured in simulation of the RTL (interface
specification, section 4).

=================================  ============================  ======================================
port                               while ``rst_n`` is low        after release
=================================  ============================  ======================================
``s_cam_*``                        beats are not accepted        beats sampled at edges 1 and 2 are
                                                                 ignored, later ones are considered
``s_ref_tdata``, ``s_ref_tvalid``  no transfer                   the first beat is taken at edge 5
``s_ref_tready``                   low from the falling edge     high after edge 4
``m_res_tvalid``                   low from the falling edge     first result after edge 551 at the
                                                                 earliest
``m_res_tlast``, ``m_res_tuser``   low from the falling edge     change with the first result
``m_res_tdata``                    holds its last value          holds until the first result
``scan_out``                       last register of each chain   last register of each chain
=================================  ============================  ======================================

A frame in progress is lost on both streams at a reset and is not resumed.
The first camera beat that can start a frame comes at edge 542 at the
earliest, because the reference side needs two passes of 256 cycles first.
``rst_n`` must be held high through scan shift and capture (section 9.1). A
simulation of the macro must start its reset with a falling edge of
``rst_n`` (section 12).

6. Stream rules
===============

The sender of the reference stream must keep the following rules.

* A frame starts with a frame start record and has 8 to 4095 rows, one row
  slot each, every slot ending with ``s_ref_tlast``.
* The records of a row are sent at least three rows ahead of the camera row
  and meet the deadline and on-time condition of the specification, section
  4.2.
* Configuration records for a frame stand between the end of row slot 3 of
  the previous frame and the frame's own frame start record (the
  specification, sections 4.1 and 4.3). Records sent before the first frame
  after reset are taken as well.
* Spans of a row slot are sorted by ``start``, at most 512 records a row,
  idle records and masked spans included.

The camera sends each frame as ``256 * H`` beats with ``s_cam_tuser`` on the
first. Inside a frame ``s_cam_tlast`` is only copied to the result and
``s_cam_tuser`` is ignored, so a camera may raise ``s_cam_tlast`` on any
beat, or on none. The first beat of a frame is accepted only once the
reference side has rendered rows 0 to 2 of the matching frame and read rows
0 and 1 in two passes of 256 cycles. For the first frame after reset, or a
frame that does not follow its predecessor back to back, it must therefore
come at least about 540 cycles after the frame start record is taken. For a
frame whose passes merge with those of the frame before it, the
specification, section 4.2, gives the condition under which its camera frame
can follow that frame's last beat without a gap. An earlier beat with
``s_cam_tuser`` is dropped. When a reference frame waits for its camera at
that time, every result of the camera frame that follows is flagged late
(section 7).

7. Results and latency
======================

Every accepted camera beat gives one result beat 10 cycles later, the same
on every lane, from the camera beat at the west port to its result at the
east port. This is the testbench's workload figure ``latency_cycles`` in the
top's sign-off run 023, and it is fixed by the pipeline of the
specification, section 6.3. ``m_res_tuser[0]`` marks the first result of a
frame and ``m_res_tlast`` copies the camera beat's ``s_cam_tlast``.

``m_res_tuser[1]`` marks results whose reference was late. It is set from
camera row ``R - 2`` to the end of the frame when coverage row ``R`` was not
complete in time, and on every result of a frame that waited through a
dropped beat with ``s_cam_tuser``. Flagged results rest on incomplete
coverage or on a camera frame paired with the wrong reference, so they carry
no defect information. The next frame starts clean.

8. Power
========

Power at the typical corner (1.20 V, 25 C) on the testbench's workload is
226.90 mW for the whole macro in the top's sign-off report of run 023,
against 255.41 mW in release 2.2 (run 020) and the goal of 229.8 mW. The
top's sign-off sums the top's own cells and the 18 SRAMs from the top's
workload simulation, and counts each of the four tiles with the 22.93 mW
that the tile's own sign-off run of the same build measured on its
testbench's workload. Activity comes from a simulation without cell delays,
so glitch power is left out. The sign-off groups are listed below by level,
leakage included in each, with the macro's figures of release 2.2 beside
them.

================  =========  ==========  ==========  =======  ===========
group             top's own  tile, each  four tiles  macro    release 2.2
                  (mW)       (mW)        (mW)        (mW)     macro (mW)
================  =========  ==========  ==========  =======  ===========
clock network     12.00      4.82        19.28       31.28    34.90
registers         30.55      11.18       44.73       75.28    92.57
logic             12.46      6.93        27.72       40.18    38.52
memories          80.16      -           -           80.16    89.42
total             135.17     22.93       91.73       226.90   255.41
================  =========  ==========  ==========  =======  ===========

The tile draws 22.93 mW against 25.88 mW in release 2.2, and the top's own
cells 55.01 mW against 62.46 mW. The 18 SRAMs draw by group as below, from
the power breakdown of the hand-off build.

================  ======  ============  ============
memories          macros  3.0 (mW)      2.2 (mW)
================  ======  ============  ============
fit sums          4       34.54         34.99
line buffers      5       26.63         26.63
coverage          8       17.75         23.96
gain table        1       1.23          3.83
================  ======  ============  ============

The causes of the saving, the clock gates and the memory reads that release
3.0 leaves out are described in the specification, section 10.

9. Test
=======

9.1 Scan
--------

The macro has full scan with 8 chains from ``scan_in`` on the west edge
through the top's west region, the four tiles in order and the east region
to ``scan_out`` on the east edge. Every clock gate, 200 in the top's own
logic and 80 in each tile, is open while ``scan_en`` is high. The project's
scan check shifts a pattern through each chain of the final netlist in
simulation, which passes only with the gates open. The chain lengths of the
hand-off build, traced from its final netlist by that check, are listed
below. The top's own share, 1,113 to 1,115 registers a chain, agrees with
the floorplan check of the hand-off build. No chain inverts its data.

=======  =========  ==========================
chain    registers  of which in the four tiles
=======  =========  ==========================
0        2,397      1,284
1        2,399      1,284
2        2,398      1,284
3        2,399      1,284
4        2,398      1,284
5        2,399      1,284
6        2,398      1,284
7        2,403      1,288
=======  =========  ==========================

Shift runs at 25 MHz (40 ns), so one load of the longest chain takes
2,403 cycles, 96.12 us. ``scan_en`` and ``scan_in`` must arrive within
16 ns of the mean clock arrival in shift, and ``scan_out`` leaves the same
share of the period to the chip. ``scan_en`` is held at 0 in functional
operation, and its tree inside the macro is timed for one shift period, so
it may change only while ``clk_px`` runs at the shift period. ``rst_n`` must
be held high through shift and capture, because the reset synchronizer is
not in the chains and a low pulse would clear the loaded state.

Some stuck-at faults that release 3.0 adds cannot be detected by patterns
(design review, P11). A stuck-at-1 fault on an isolation mask, about 2,100
faults, or on the output of a value compare, about 2,200, only lets a held
data input toggle or a register load the value that it already holds, and
never changes a loaded value. These faults must be listed as redundant for
pattern generation.

9.2 SRAM test pins
------------------

The 18 SRAMs are of the kit's ``bm_bist`` type, and none of their test pins
reaches a port of the macro. Each memory wrapper ties them as listed below,
so the memories are tested only through their functional paths.

===================================  =======  ==========================================
SRAM pins                            tied to  reason
===================================  =======  ==========================================
``A_BIST_EN``, ``B_BIST_EN``         0        built-in test port off
every other ``*_BIST_*`` pin         0        unused while the test port is off
``A_DLY``, ``B_DLY``                 1        as the kit's datasheet requires
``A_BM``                             all 1    whole-word writes
``B_BM`` of the two-port macros      all 0    port B only reads
===================================  =======  ==========================================

10. Hand-off views
==================

``make handoff`` builds the views into ``build/handoff`` after the flow, so
from a clean checkout it runs the whole flow first. It writes the file
``MANIFEST`` beside them, which gives for each view its source stage with the
start of that stage's input hash, the commit, the corner and the size or
cell count. ``make check-handoff`` reads the views back in fresh tool runs
and stops at the first mismatch. It checks that every view of the manifest
is present and every SDC file stands alone, the LEF size against the GDS,
the pin names and directions of the LEF, every Liberty view and the final
netlist, the supply pins and their layer, the clock insertion at each
corner, and a one-instance wrapper timed on every Liberty view. On the
hand-off build all 18 items passed (run 023). The views are listed below.

========================  ============================================================
file                      content
========================  ============================================================
``rrc_top.gds``           macro layout, tiles and SRAMs merged
``rrc_top.lef``           macro abstract, pins, blockages, supply pins on TopMetal2
``rrc_top_slow.lib``      macro timing at 1.08 V, 125 C
``rrc_top_typ.lib``       macro timing at 1.20 V, 25 C
``rrc_top_fast.lib``      macro timing at 1.32 V, -40 C
``rrc_top_final.v``       routed netlist after the slew repair, ``rrc_tile`` as a
                          module of its own instantiated four times
``rrc_top_synth.v``       synthesized netlist, ``rrc_tile`` likewise
``rrc_top.spef``          parasitics of the routed macro, every corner
``rrc_top_func.sdc``      constraints in operation
``rrc_top_shift.sdc``     constraints in scan shift
``rrc_tile.lef``          tile abstract, Metal1 to Metal5 blocked except pins
``rrc_tile_slow.lib``     tile timing at 1.08 V, 125 C, as the top was signed off with
``rrc_tile_typ.lib``      tile timing at 1.20 V, 25 C, likewise
``rrc_tile_fast.lib``     tile timing at 1.32 V, -40 C, likewise
``rrc_tile_final.v``      routed tile netlist
``rrc_tile_synth.v``      synthesized tile netlist
``rrc_tile.spef``         parasitics of the routed tile, every corner
``rrc_tile_func.sdc``     tile constraints in operation
``rrc_tile_shift.sdc``    tile constraints in scan shift
========================  ============================================================

Each Liberty view of the macro was written from the routed database with its
parasitics, in a timing run with that corner alone, so that each corner
carries its own clock-to-output, and from constraints without an input
driving cell, which the timing model would otherwise count into every arc.
The tile views are copies of those of the tile's abstract stage. The SDC
files stand alone and read nothing from the sign-off installation.

The kit has one set of extraction rules, so each level has one SPEF file at
the rules' nominal values, and the same file serves the slow, typical and
fast corners. The timing views were written with these parasitics at every
corner. Sign-off extracts its own parasitics at each corner.

11. Fill and density
====================

11.1 Content of the macro
-------------------------

The macro carries no density fill. Its GDS holds no shape on the filler
datatype of any layer (Activ, GatPoly, Metal1 to Metal5, TopMetal1 and
TopMetal2) and no fill blockage. The gaps in the cell rows are closed with
the kit's filler cells ``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8``, which
the flow places after routing (75,873 of them in the top's own rows of the
DEF of the hand-off build's final stage, the tiles not counted). These are
ordinary standard cells, and their drawn Activ, GatPoly and Metal1 count
toward density like those of any other cell.

No sign-off run checks density. The kit's density rule deck (KLayout,
density rules only, 4 threads) was run to its end on ``rrc_top.gds`` of the
hand-off views of run 023, as if the macro were a whole chip, in 934 s
outside that run. A window is 800 by 800 um, and the windows step by
400 um, 30 of them over the outline. The results are listed below. The
lowest window is the lowest that the deck reports, and the deck reports only
windows under the rule.

=========  ================  ============  =============================  =============
layer      over the outline  global rule   windows under the window rule  lowest window
=========  ================  ============  =============================  =============
Activ      35.46%            35% to 55%    none (25% to 65%)              -
GatPoly    20.21%            at least 15%  (no window rule)               -
Metal1     31.25%            35% to 60%    none (25% to 75%)              -
Metal2     17.23%            35% to 60%    29                             12.0%
Metal3     22.98%            35% to 60%    21                             15.5%
Metal4     19.92%            35% to 60%    22                             12.1%
Metal5     7.69%             35% to 60%    30                             2.8%
TopMetal1  6.81%             25% to 70%    (no window rule)               -
TopMetal2  5.89%             25% to 70%    (no window rule)               -
=========  ================  ============  =============================  =============

Every metal is below its global minimum, and Metal2 to Metal5 are below the
window minimum of 25% in most windows. Activ and GatPoly meet their rules,
Activ by 0.46 points. TopMetal2 holds nothing but the supply straps, 2.20 um
wide at a pitch of 37.80 um. On the GDS of release 2.2 (run 020) the deck
gave each layer within 0.6 points of these figures, one Metal1 window under
the rule, and two more windows under it on Metal3 and three more on Metal4.

11.2 Fill and checks at the chip
--------------------------------

The density rules are those of the chip, so the chip must fill and check
them over the placed macro. The rules are the following, from the kit's
layout rules, sections 5.6, 5.9, 5.16 to 5.18, 5.22 and 5.25.

===================  ====================  ==========================================
rules                layers                bound
===================  ====================  ==========================================
AFil.g, AFil.g1      Activ                 35% to 55% over the chip
AFil.g2, AFil.g3     Activ                 25% to 65% in every 800 um window
GFil.g               GatPoly               at least 15% over the chip
M1.j to M5.k         Metal1 to Metal5      35% to 60% over the chip
M1Fil.h to M5Fil.k   Metal1 to Metal5      25% to 75% in every 800 um window, fill
                                           included
TM1.c, TM1.d         TopMetal1             25% to 70% over the chip
TM2.c, TM2.d         TopMetal2             25% to 70% over the chip
===================  ====================  ==========================================

The macro's abstract blocks Metal1 to TopMetal1 over the whole outline
(section 3.1), so a fill step that reads the abstract puts no fill on these
layers over the macro. An 800 um window fits wholly inside the outline at
many places, and there the macro's own density fails the window rules of
Metal2 to Metal5 (section 11.1). The chip must therefore add
Metal2 to Metal5 fill inside the outline on the merged GDS, with the macro's
shapes present and at the filler spacings of the kit's rules, and bring
every layer of the table to its global bound over the chip as a whole.
TopMetal2 fill may also be placed between the supply straps, where the
abstract leaves the layer free. The density deck must then be run on the
chip's merged GDS with the macro in it. Activ already meets its window
rule inside the macro.

Note that the timing views and the sign-off of the macro were made without
fill. Fill inside the outline adds coupling capacitance to the macro's
wires, which the hand-off parasitics do not contain, so the chip must
extract the macro with its fill, or keep the fill at a distance from the
macro's signal wires that its extraction shows to be negligible.

12. Limitations
===============

The items below are open. Each names the build or run that shows it.

The top's sign-off of the hand-off build (run 023) ended in SIGNOFF OPEN,
so the macro is not signed off. All 28 of its checks that apply passed, and
the goals check stayed open on the die area alone, as described below. Its
other goals passed, among them the power of at most 229.8 mW. With the
release bars (``signoff run --release``) the top gave SIGNOFF FAIL with 30
checks passed and the same goal failed, because the release bars admit no
open row. The tile's sign-off passed with 26 checks, and with 28 under the
release bars.

All 20 of the project's checks in the same run passed. Among them, the
routed netlist of each level was proved equal to the RTL, the tile's in 20 s
and the top's in 7 s.

The outline of the hand-off build covers 5,509,036 um2, 179,036 um2 (3.4%)
over the die-area goal of 5,330,000 um2 in the locked limits of the top, and
the goal is open. Release 3.0 keeps the outlines of release 2.2 at both
levels, and the renderer's region takes what the kept width leaves
(specification, section 9.1). The tile row takes 1,717.44 um of the width
and the east region, whose width the four turned fit-sum memories set,
735.36 um. A narrower renderer's region (outline 4,047.36 um wide) left 11
gcells over after repair (run 017). The area budget of the specification,
section 9.5, needs the cells of the tile and of the renderer's zone 14.65%
below release 1.1. The recovery reached 10.5% and 4.0% at the floorplan of
release 2.2, and these shares were not measured again for release 3.0,
whose clock gates and isolation add cells at both levels.

The top's own logic starts at 47.2% of its free core area, not at the 62% of
the specification (936,731 um2 of cells in 1,983,254 um2, floorplan check of
the hand-off build). The band above the tiles, the channels, the halos and
the read strips count as free core but hold no logic, and the renderer's
zone overflows global routing above about 60% of its rows (run 011).

The tile's cells fill 64.9% of its core at the floorplan (356,818 um2 in
549,959 um2) and 67.7% once placed (372,204 um2, floorplan check of the
hand-off build), against the 62% of the specification. The tile's outline
is kept from release 2.2, so it does not grow with the cells that release
3.0 adds. The tile routed without violations and passed its sign-off.

The top's global route in the hand-off build had 177 gcells over capacity,
by 231 tracks, after its two relief rounds (log of the global-route stage).
Detailed routing then ended with 0 violations, and the sign-off routing and
DRC checks passed.

After synthesis of the release 3.0 sources, the top holds 41,961 cells of
its own against the estimate of 25,000, the 18 SRAMs and the four tile
instances not counted. The renderer takes 25,404 of them, mostly for its
2,048 written-word flags and four subrow engines that each take two records
a cycle and hold a write queue of 9 entries (unit area report of that
synthesis in the hand-off build). The final netlist of the hand-off build
holds 52,960 cells in the top, the SRAMs and tile instances counted and fill
cells not (manifest of the hand-off views), because the layout adds tie
cells, the clock tree and the buffers of timing and slew repair.

Run 004 measured the tile's blur stage of release 1.0 at 5.34 ns from
register to register after routing, over the plan's 5.2 ns for a placed
stage. The blur of release 2.0 forms its products in another way, and its
stage delay was not measured again. The tile meets the clock at every
corner in its sign-off of the hand-off build.

The port-register skew of the hand-off build is 0.356 ns at the slow corner
and 0.171 ns at the fast corner, against the limit of 0.7 ns (port-skew
check of run 023). Release 2.2 had 0.491 ns and 0.237 ns (run 020). At the
slow corner the latest port register is a camera input register
(``u_cam_in.input_data[4]``, 3.095 ns), clocked 0.356 ns after the
earliest, a tile port register (``u_tile2/u_ports.cfg_fields[14]``, 2.739
ns). The margin to the limit is 0.344 ns.

Some stuck-at faults on the isolation masks and value compares of release
3.0 cannot be detected by patterns (section 9.1, design review, P11).

In simulation, the row counters that release 3.0 clocks through a gate
clear only on a falling edge of ``rst_n``. A simulation that starts with
``rst_n`` already low and drives no falling edge keeps them unknown (design
review, P12). The chip resets on the level of ``rst_n``, and every bench and
harness of the project drives reset with an edge.

The tile's value-compare gates are open until the first edge after reset,
so that a register that powers up unknown in a four-state netlist
simulation loads a known value (design review, P13). This serves four-state
simulation alone, and it is not enough for the kit's own cell models. The
four-state bench (``make check-xcheck-netlist-kit``) on the final netlists
of the hand-off build, with those models, left the data of all 2,048
results unknown: at the first edge after reset the reference bus from the
top is still unknown, so each tile's 300 gated bits of its reference window
load an unknown value, and in those models a register whose clock edge is
unknown goes unknown, so their gates never clear it. The same bench passes
on the RTL (``check-xcheck``) and on both netlists with cell models built
from Liberty (``check-xcheck-netlist``), in which such a register loads, as
in RTL. Silicon has no unknown values, and the function is not affected. A
chip's gate-level simulation with the kit's cell models must initialise the
macro's registers, for instance with the simulator's register
initialisation.

Mutants survive in the sign-off runs of the hand-off build, as listed below
from the mutants notes of each report. The top catches all 30 of its
mutants and 16 of its 20 control mutants (80%, at least 70% required). The
tile catches 27 of 30 (90%, at least 85% required) and 15 of its 20 control
mutants (75%), and its sign-off proved two more control mutants
equivalent. The project answers all 12 survivors by its own checks. The
answers to top mutant 108 and tile mutants 16, 27, 91, 103 and 104 were
added after the release commit, so the release run did not contain them.

=====  ======  =======  ==========================================  ===================================  =========
level  mutant  kind     change                                      answered by                          in run
                                                                                                         023
=====  ======  =======  ==========================================  ===================================  =========
top    96      control  the solver's gain-stage busy flag           reset check of the gain table,       yes
                        ``u_fit_solve.gain_busy`` is never reset    ``check-mutant-runs``
top    102     control  the gain table's collision hold             proof under the stream rules,        yes
                        ``write_collides`` never asserted (read     ``check-update-bound``
                        enable held at 0 in its term)
top    107     control  the window sequencer's ``pass_first`` is    proof, ``check-mutant-proofs``       yes
                        never reset
top    108     control  the next frame's height loaded at every     case ``late_header`` with the        no
                        pass start but the take                     height check, ``check-mutant-runs``
tile   16      all      the stage window gate of column 0 always    stage proof and guard check,         no
                        open                                        ``check-tile-mutants``
tile   23      all      update field ``u_ports.upd_fields[17]``     proof, ``check-tile-mutants``        yes
                        inverted
tile   27      all      the bus registers' primed flag              proof, ``check-tile-mutants``        no
                        ``u_ports.gates_primed`` stuck at 1
tile   91      control  ``u_ports.gates_primed`` is never reset     proof, ``check-tile-mutants``        no
tile   101     control  ``rows_valid`` is never reset               stage proof and guard check,         yes
                                                                    ``check-tile-mutants``
tile   103     control  the stage window's primed flag              stage proof and guard check,         no
                        ``stage_primed`` is never reset             ``check-tile-mutants``
tile   104     control  the stage window gate of column 1 not       stage proof and guard check,         no
                        opened after reset                          ``check-tile-mutants``
tile   110     control  ``beat_valid`` held at 1 in the logic of    proof, ``check-tile-mutants``        yes
                        ``u_config.threshold_load``
=====  ======  =======  ==========================================  ===================================  =========

The bench catches mutant 100 of release 2.0, the store condition of
``u_window.line_write`` held at 1, since the case ``line_stall`` joined the
run ``gaps``. The proofs of 107 and of the tile start with every register
at zero and ``scan_en`` held at 0, as the sign-off command's mutant check
does, and the tile's proofs take the camera input, the reset synchronizer
and all four tiles, each changed. The tile's value-compare gates open until
the first edge after reset for four-state simulation alone. From the
zero start of the proofs, a register that such a gate leaves shut holds
either the value that it would load or one that nothing reads before its
next load. Where the proof of the whole tile array
does not close within the time-out (16, 101, 103 and 104), a stage proof
shows the stage registers equal whenever they are valid, and a guard check
shows on both sides that nothing reads them otherwise.

Mutant 96 hands off one stale update after a reset in mid-computation and
writes the gain table's memory before the first window reads it. The port
outputs of the bench runs do not change, because the first window sets the
initial flags again, but a check of the table's memory in the project's
simulations catches the write. Mutant 108 loads the next frame's height at
every pass start but the take. A later pass start of the current frame
loads it again from the header that was taken, so no port differs unless
the header changes in between. The case ``late_header`` sends the frame
start of an 8-row frame in camera row 7 of a 10-row frame, after the pass
before the take has started, and the bound check
``sequencer_height_check`` asserts that the height held at the take is the
header's.

Mutant 102 is equal to the design only while no update meets a read of its
own region (review case A8). The proof ``check-update-bound`` shows by
k-induction over the whole top that this holds for every camera stream of
256 beats a row with ``s_cam_tuser`` on beat 0 after a whole row and
``s_cam_tlast`` on any beat (section 6), and every frame height of 8 to
4,095 rows, from any register state through a reset in the first cycle and
resets at any time after it. It also shows the gain table with the mutant
equal to the design's in every pin and register. On the release 2.1
sources the same proof fails, because a ``s_cam_tlast`` inside a row moved
the fit sums' regions there.

The macro carries no fill, and its metal densities are below the kit's
bounds (section 11). The top's DRC in the hand-off build ran without the
kit's extra rules. The SRAM
timing views of the kit's fast corner are at -55 C against -40 C for the
cells, and sign-off uses them as given.

A reference row whose records break the deadlines of the specification,
section 4.2, can render late, and its frame is then flagged from two rows
earlier on (section 7). The design flags such a frame and does not repair
it. Two bounds remain in the renderer. Each subrow engine writes its macro
through a single port, one entry a cycle from the buffer's release, and
with the camera steady the release comes 254 edges before the buffer must
be full. A subrow can therefore take at most 254 entries, where an entry is
a coverage word or the done mark of a subrow without records, and a row
that needs more on one subrow is late whatever its timing. Records that
share a word count once, so 512 records on one subrow, 16 in each of 32
words, can render in time. The front end runs ahead of the release only
until its write queue of 9 entries and the record queues are full. A slot whose
early records need more than 9 entries on one subrow holds back the records
behind it, of that subrow and of the others, until the release, and they
must then pass the front end at two a cycle at most. Such a slot can be late
whatever its timing, even within the port bound, as the last two slots of
the table in the specification, section 4.2, show.

A beat with ``s_cam_tuser`` that is dropped while a reference frame waits
for its camera flags every result of that camera frame with
``m_res_tuser[1]``, at every cycle offset of the drop (specification,
section 4.1). A dropped beat flags nothing while no reference frame waits.
This is the case after reset and after a camera frame has ended, until the
reader takes the next frame start record (specification, section 4.5).
