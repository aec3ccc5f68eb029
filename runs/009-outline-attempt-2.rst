====================================================
Run 009: outline attempt 2, fit sums turned (run E2)
====================================================

Attempt 1 left the east region as wide as a two-port macro (702.83 um) and
31% full, and its logic in two channels on either side of the stacked y and
xx macros. The macros' LEFs allow a turn by 90 degrees (``SYMMETRY X Y
R90``), which makes a two-port macro 136.97 um wide and 702.83 um tall. Two
of them stacked need 1,405.66 um of core, more than a die of 5.33 mm2 can
have at the aspect limit, so the four stand side by side. The second
attempt (commit ``1839204``, RTL of commit ``81d0dbb``) turns them:

- x and xx are turned by 90 degrees, pins on their east edges, y and xy by
  270 degrees, pins on their west edges. x faces y and xx faces xy across
  channels of 60 um, and y and xx stand back to back.
- The row stands against the core top, and its channels open south onto
  the fit sums, the solver and the output registers, which meet the last
  tile's fit and result pins.
- A turned macro's Metal4 supply pins run east to west, along the Metal5
  straps of the memories' grid. A macro grid of TopMetal1 straps at 20 um
  crosses them instead, and the grid check of the placement passed.
- A turned macro's read strip is 30 um deep, because its pin edge has the
  10 um side halo and a scan register is 16.8 um wide. At 20 um no register
  fitted and detailed placement failed.

The west region kept attempt 1's first, tighter widths (renderer 400 um,
middle 160 um) and the band 5 rows.

::

    pass  outline aspect             3.275 (4418.88 x 1349.46 um, limit 2.7 to 3.3)
    pass  outline area               5.963 mm2 (limit 7.0)
    info  utilization                0.460 (1003657 um2 of cells in 2180761 um2 of core outside macros)
    FAIL  logic at the ends          22 cells over the tile row, u_fit_sums.align_region\[2\]$_DFF_P_ ...

The figures of the global route are compared below.

=========================  =============  =============  =============
figure                     E0             E1             E2
=========================  =============  =============  =============
outline                    6.362 mm2      6.137 mm2      5.963 mm2
utilization                36.8%          42.4%          46.0%
overflow, gcells / tracks  859 / 1,951    401 / 758      780 / 1,652
setup slack, slow          +0.030 ns      +0.439 ns      +0.365 ns
hold slack, fast           +0.060 ns      +0.064 ns      +0.064 ns
hold-buffer share          0.82%          0.40%          0.59%
=========================  =============  =============  =============

The east region routed with 71 tracks over, against about 1,450 at the same
place in run E0. The turned row is 55 um narrower than attempt 1's column
and its halos, and the east logic now sits in one piece beside the tile
pins. The west region at the tighter widths overflowed as attempt 1's first
version did: 802 tracks in the middle region at the height of coverage
pairs 1 and 2, where engines 0 and 1 and the coverage reader hold 77% of
the rows, and 778 in the window strip.

The floorplan check found 22 fit-sum registers in the band above the last
tile. Global placement had put them beside their macros in the north of the
east region, where the channels are all read strip, and legalization moved
them to the nearest free rows, which were in the band. The east zone must
therefore end below the turned row, and the band must reach the east
region with room for the trunks' buffers, which attempt 3 arranges. The
attempt was not routed in detail.

.. image:: images/009-top-groute.png
   :width: 640
