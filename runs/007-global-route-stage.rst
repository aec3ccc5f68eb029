=============================================
Run 007: global routing as a stage of its own
=============================================

Global routing and the hold repair on global routes now form the ``groute``
stage of both levels, and the ``route`` stage starts from its database. The
stage writes the congestion report of the full global route
(``groute.congestion.rpt``) and ``groute.overflow.rpt`` with the gcells over
their adjusted capacity, the tracks by which they are over and the
hold-buffer share of the level's own cell area. A floorplan is therefore
judged at global route without detailed routing.

The current top (commit ``da6237f``, the build of runs 005 and 006) was run
through the new stage as run E0. Its global figures equal those of the old
route stage, so the split changes nothing before detailed routing.

=========================  =============  =============
figure                     old route      ``groute``
=========================  =============  =============
setup slack, slow          +0.030 ns      +0.030 ns
hold slack, fast           +0.060 ns      +0.060 ns
hold-buffer share          not reported   0.82%
overflow                   not reported   859 / 1,951
=========================  =============  =============

The overflow is given as gcells over their capacity and the tracks by which
their layers are over. The track count equals the one in the router's own
summary line, which counts 1,079 gcell edges for the same route because it
takes each layer's edge apart. The run table gives the router's edge count
for the runs before E0 and the report's gcell count from E0 on. On the tile, whose global route has one edge
over by one track either way, the detailed route from the saved database
ends at +0.245 ns of setup slack against +0.250 ns from the old single
stage, with the same hold slack (+0.058 ns) and no router violation, because
the timing estimate of the reloaded global routes differs by a few
picoseconds. A rebuilt tile therefore needs its sign-off run again.

The congestion of E0 sits where the buses leave the tile row, not in the
renderer. Of the 1,951 tracks, about 990 lie in the 30 um between
``u_tile3`` and the fit sums, where the logic of the two east channels
reaches the tile's fit and result pins past the fit-sum macros, and 461
run along the east edge, where the outputs were spread over the whole
height. Another 340 are in the 170 um between the line buffers and
``u_tile0``, where the camera bus climbed from the south half of the west
edge to the tile's camera pins and the window logic fans out to the
reference pins. The coverage column and the middle region held 120, and the
renderer's own region, at 68% of its rows, 5.

.. image:: images/007-top-groute.png
   :width: 640
