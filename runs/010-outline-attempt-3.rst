===================================================================
Run 010: outline attempt 3, line buffers facing the window (run E3)
===================================================================

The third attempt keeps attempt 2's turned fit sums and gives the west
region what the two earlier attempts showed it needs, on the RTL of commit
``81d0dbb``. It took three runs, E3a to E3c, of which E3c is the run E3 of
the table. Commit ``71e3c39`` holds its arrangement together with the two
changes that came from the runs on the new RTL (run 011): the memory
columns on whole sites and the inputs crossing over memory bodies.

E3a held the east logic to the area below the turned macros and moved them
to 10 um from the last tile. The fit-sum cells stayed at the ends, but the
reset tree then had no rows on its way from the band into the east region,
and its path to the solver's registers took 31 buffers and missed recovery
by 0.859 ns. E3b gave that corner 20 um, widened the east channels to 76.8
um for the 170 macro wires of each pair, and the middle region and window
strip by 10 and 8 um. It read 81 gcells over by 90 tracks, all in the
middle region and the window strip. A further 8 and 4 um there read 260
gcells over by 380 tracks, so width alone did not converge.

E3c, the recorded layout, changes the arrangement rather than the widths:

- The line buffers either side of the window logic face it: line buffer 2
  stands mirrored above the pair of buffers 0 and 1, and line buffer 3
  upright below the pair of buffer 4 and the gain table. The window logic
  takes the 433 um between them, level with the first tile's reference
  pins, and two line buffers' read data reach it without a channel.
- The fit sums' tops are level with the tiles', so that the band above the
  tiles continues over them into the east region and the trunks turn down
  its channels. The fit sums stand a halo from the last tile, whose pins
  beside them are unused.
- The renderer's region is sized by query for the cells of its zone at 60%
  of the zone's core outside the coverage memories, the share at which the
  middle region of E3b routed.
- The band takes as many rows as the aspect limit needs.

::

    pass  outline aspect             3.295 (4484.16 x 1360.80 um, limit 2.7 to 3.3)
    pass  outline area               6.102 mm2 (limit 7.0)
    info  utilization                0.432 (1002251 um2 of cells in 2319123 um2 of core outside macros)
    pass  memory orientation         18 memories, 4 of them turned as the flow sets
    pass  logic at the ends          no logic between x 1839.36 and 3748.80 um

The global routes of the three attempts are compared below.

=========================  =============  =============  =============  =============
figure                     E0             E1             E2             E3c
=========================  =============  =============  =============  =============
outline                    6.362 mm2      6.137 mm2      5.963 mm2      6.102 mm2
utilization                36.8%          42.4%          46.0%          43.2%
overflow, gcells / tracks  859 / 1,951    401 / 758      780 / 1,652    2 / 2
setup slack, slow          +0.030 ns      +0.439 ns      +0.365 ns      +0.493 ns
hold slack, fast           +0.060 ns      +0.064 ns      +0.064 ns      +0.058 ns
hold-buffer share          0.82%          0.40%          0.59%          0.57%
=========================  =============  =============  =============  =============

With E3b's middle region and window strip, both cleared and two gcells
remain, one at the coverage column and one in the window strip, over by one
track each. This arrangement was
kept and taken to the new RTL (run 011).

.. image:: images/010-top-groute.png
   :width: 640
