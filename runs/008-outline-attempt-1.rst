=================================================
Run 008: outline attempt 1, ends trimmed (run E1)
=================================================

The locked limits hold the outline to 5,330,000 um2. At the aspect limit of
3.3 that allows a die of at most 1,405 um by 4,194 um, against the 4,536.48
by 1,402.38 um of run 006. The first attempt kept the arrangement of the
memories and took out the room that carried no cells, with the settings of
commit ``6f9d4ad`` on the RTL of commit ``81d0dbb``.

- The tiles stand on the core bottom under a band of rows, which removes the
  34 um strip below them. Only the clock, reset, scan-enable and ready nets
  cross from the west region to the east one, so the band needs few rows.
- The channels between the tiles are 4.80 um, the pin pairs facing each
  other straight across.
- The camera inputs sit at the tiles' pin pitch level with the first tile's
  camera pins, and the outputs at 2.52 um around the last tile's result
  pins, so neither bus runs along an edge.
- The fit sums stand against the east edge, x facing y across a channel of
  461 um that meets the last tile's fit and result pins.

With 5 band rows the first run came to 4,572.00 x 1,349.46 um, which
breaks the aspect limit (3.388). Narrowing the renderer's region to 400 um
and the middle region to 160 um met it at 4,453.92 x 1,349.46 um (6.010
mm2), but the renderer's zone then held 76% of its rows and global route
read 1,033 gcells over by 2,322 tracks, most of them in the middle region.
The recorded attempt keeps the middle region at 183.52 um and takes 9 band
rows to stay within the aspect limit.

The floorplan check of the global-routed layout reads:

::

    pass  outline aspect             3.296 (4497.12 x 1364.58 um, limit 2.7 to 3.3)
    pass  outline area               6.137 mm2 (limit 7.0)
    info  utilization                0.424 (996922 um2 of cells in 2353631 um2 of core outside macros)

The global route is compared with run E0 below.

=========================  =============  =============
figure                     E0             E1
=========================  =============  =============
outline                    6.362 mm2      6.137 mm2
utilization                36.8%          42.4%
overflow, gcells / tracks  859 / 1,951    401 / 758
setup slack, slow          +0.030 ns      +0.439 ns
hold slack, fast           +0.060 ns      +0.065 ns
hold-buffer share          0.82%          0.40%
=========================  =============  =============

The ends no longer congest where the buses leave the tiles: the east region
is clean apart from 161 tracks along the east edge beside the fit sums, and
the camera bus no longer climbs the window strip. What is left sits in the
middle region east of the coverage column (170 tracks), where the engines
of subrows 0 and 1 landed, and in the window strip at the height of the
middle line-buffer pair (427 tracks), where the five line buffers' read
data meet the window multiplexers.

The attempt taught that the outline is held by the aspect limit, not by the
height. At 1,349 um the die may be 4,453 um wide, and every um of width
beyond that costs about 2,700 um2, because the height must follow. The
east region holds only 31% of its rows with logic, since its width is that
of a two-port macro, and the tile row, 44% of the width, carries no top
cells at all. The attempt was not routed in detail.

.. image:: images/008-top-groute.png
   :width: 640
