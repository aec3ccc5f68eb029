=====================================
Boirota-RRC integration notes
=====================================

1. Design
=========

Boirota-RRC is one hard macro in IHP SG13G2, 4,330.08 by 1,402.38 um, that
compares a line-scan camera image with a reference rendered from span
records, 8 pixels a clock at 155 MHz. It holds four identical tiles
(``rrc_tile``) and 18 SRAM macros under the top level ``rrc_top``. Its
function and timing rules are given in the specification, and its ports,
registers and reset behaviour in the interface specification.

2. Hand-off views
=================

The views are built by make from a clean checkout into ``build/``, which is
not part of the repository. They are listed below.

===================================================  ====================================================
file                                                 content
===================================================  ====================================================
``build/rrc_top/final/final.gds``                    macro layout, tiles and SRAMs merged
``build/rrc_tile/abstract/rrc_tile.lef``             tile abstract, Metal1 to Metal5 blocked except pins
``build/rrc_tile/abstract/rrc_tile_slow.lib``        tile timing view, 1.08 V, 125 C
``build/rrc_tile/abstract/rrc_tile_typ.lib``         tile timing view, 1.20 V, 25 C
``build/rrc_tile/abstract/rrc_tile_fast.lib``        tile timing view, 1.32 V, -40 C
``build/<level>/synth/netlist.v``                    synthesized netlist of ``rrc_tile`` or ``rrc_top``
``build/<level>/route/route.v``                      routed netlist, scan chains stitched
``build/<level>/route/route.spef``                   parasitics of the routed level
``constraints/rrc_top.sdc``, ``rrc_tile.sdc``        constraints of both levels, ``MODE`` = func or shift
===================================================  ====================================================

The Makefile has one target for each stage of each level (for example
``route-top``), and ``make abstract-tile`` builds the tile through routing
and writes its abstract and timing views. The SRAM timing
views of the kit's fast corner are at -55 C against -40 C for the cells,
and sign-off uses them as given.

3. Hookup
=========

3.1 Clock and reset
-------------------

``clk_px`` is the only clock, 6.45 ns in operation and 40 ns in scan shift.
``rst_n`` is asynchronous and active low. It may be asserted at any time
without a running clock, and its release is synchronized inside the macro.
The first reference beat is taken at the fifth rising edge after release
(the interface specification, section 4).

3.2 Scan
--------

The macro has 8 scan chains from ``scan_in`` on the west edge to
``scan_out`` on the east edge, and full scan with clock gates that open
under ``scan_en``. ``scan_en`` must be held at 0 in functional operation.
``rst_n`` must be held high through shift and capture, because the reset
synchronizer is not in the chains and a reset pulse would clear the loaded
state.

3.3 Pins and power
------------------

All inputs sit on the west edge and all outputs on the east edge, on Metal3,
in the order of the port table of the interface specification. The supply
pins are the TopMetal2 straps. Static IR drop inside the macro is held within
3% per rail.

4. Stream rules
===============

The sender of the reference stream must keep the following rules.

* A frame starts with a frame start record and has 8 to 4095 rows, one row
  slot each, every slot ending with ``s_ref_tlast``.
* The records of a row are sent at least three rows ahead of the camera row
  and meet the deadline and on-time condition of the specification, section
  4.2.
* Configuration records for a frame stand between the end of row slot 3 of
  the previous frame and the frame's own frame start record (the
  specification, section 4.3). Records sent before the first frame after
  reset are taken as well.
* Spans of a row slot are sorted by ``start``, at most 512 records a row.

The camera sends each frame as ``256 * H`` beats with ``s_cam_tuser`` on the
first. That beat is accepted only once the reference side has rendered rows 0
to 2 of the matching frame and read rows 0 and 1 in two passes of 256
cycles. For the first frame after reset, or a frame that does not follow its
predecessor back to back, it must therefore come at least about 540 cycles
after the frame start record is taken. An earlier beat with ``s_cam_tuser``
is dropped and can flag the frame late.

5. Results and flags
====================

Every accepted camera beat gives one result beat 10 cycles later, the same
for every lane. ``m_res_tuser[0]`` marks the first result of a frame and
``m_res_tlast`` copies the camera beat's ``s_cam_tlast``.
``m_res_tuser[1]`` marks results whose reference was late. It is set from
camera row ``R - 2`` to the end of the frame when coverage row ``R`` was not
complete in time, and on the frame's results when its first camera beat was
dropped because the reference was not ready. Flagged results rest on
incomplete coverage or on a camera frame paired with the wrong reference, so
they carry no defect information. The next frame starts clean.

6. Known limitations
====================

A reference row whose records break the on-time condition of the
specification, section 4.2, renders late, and its frame is flagged from two
rows earlier on. The design detects this and does not repair it, so the
sender must keep to the condition.

A beat with ``s_cam_tuser`` that is dropped in the roughly 15 cycles between
the start of a frame's first window pass and the priming of the reference
side flags only the windows issued after the drop. Up to about 10 results at
the start of the camera frame that is started by a later ``s_cam_tuser``
then carry ``m_res_tuser[1] = 0``, although the frame is late.
