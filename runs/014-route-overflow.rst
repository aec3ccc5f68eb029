=======================================================
Run 014: global routing without overflow at both levels
=======================================================

The release build (run 013) left the top's full global route 4 gcells over
their adjusted capacity by 4 tracks and the tile's 1 gcell by 1 track. No
gcell was over the layers' own capacity, and detailed routing finished
clean. The runs below looked for the cause of each gcell and removed it.
They are variants of commit ``c63db8f``, the flow and RTL of release 1.0,
and stop at global route or after slew repair. All ran at 8 threads; the overflow is that of the first
full global route, and setup is the slow corner's worst slack after it.

Causes found
============

Four causes were found in the congestion reports, the placed cells and the
power grid.

- The coverage gap between the pairs of subrows 2 and 3, the renderer's
  only crossing of the coverage column besides the memories' own channels,
  held 679 cells. Its two ends were over in the release build (424.8, 1,008.0
  um) and in most runs that followed.
- The tile's gcells over lay beside its Metal4 straps, whose via stacks
  leave a gcell about 10 of its 17 vertical tracks. Holding the cells
  beneath the straps to half density (H3, H4) emptied them and the gcell
  stayed over, so the demand was through-traffic in the densest blur lane.
- 660 of the top's 2,159 clock nets carried the tree builder's
  wide-spacing rule, two tracks a net. The last gcell over, at the east end
  of the channel of coverage subrow 1 (820.8, 525.6 um), used 19 tracks of
  17, and five of its 13 nets were such clock nets.
- After hold and slew repair the global-route stage updated only the
  changed nets. That update left 5 gcells over at the tile and 1 at the top
  in run H19, and its routes were the detailed router's guides.

Runs
====

The runs are listed below in order, each against the release build unless
it names another run.

=====  ====================================================  ===========  ===========  =========  =========================
run    change                                                tile         top          top setup  decision
                                                             overflow     overflow     (ns)
=====  ====================================================  ===========  ===========  =========  =========================
H1     routability-driven placement, aim 100%, both levels   1 / 1        19 / 22      +0.375     rejected, tile unchanged
H2     coverage gap kept free of cells                       (release)    3 / 3        +0.160     kept, gap clear
H3     H2, cells beside the line column's west halo and      1 / 1        9 / 11       -0.595     rejected
       beneath the tile's straps at 50%
H4     H2, cells beneath the tile's straps at 50%            1 / 1        5 / 6        +0.179     rejected
H5     H2, coverage read logic in the renderer's zone        (release)    7 / 7        +0.218     not kept
H6     tile placed for routes at 90% of each gcell           0 / 0        -            -          kept, setup +0.106 ns
H7     H2 and H6                                             0 / 0        8 / 9        +0.361     base of H9 to H18
H8     H2, H5 and H6                                         0 / 0        7 / 7        +0.333     not kept
H9     H7, middle region 14.4 um wider                       0 / 0        2 / 2        -3.730     rejected
H10    H7, middle region 28.8 um wider                       0 / 0        24 / 31      +0.441     rejected
H11    H7, top placed for routes at 90%                      0 / 0        344 / 580    +0.385     rejected
H12    H8, top placed for routes at 90%                      0 / 0        17 / 18      +0.389     rejected
H13    H7, top swelled after its zones are dropped           0 / 0        stopped      -          rejected
H14    H7, rows at the channels' ends held to 60%            0 / 0        17 / 22      +0.273     rejected
H15    H6 on the released top floorplan                      0 / 0        6 / 6        +0.285     gap over again
H16    H7, top routed without timing weights                 0 / 0        1 / 2        +0.287     kept
H17    H15, top routed without timing weights                0 / 0        6 / 6        +0.123     gap over again
H18    H16, 7.2 um cell-free strip east of the coverage      0 / 0        12 / 13      +0.345     rejected
       column
H19    H16, wide-spacing clock rule on the root net only     0 / 0        0 / 0        +0.491     kept
H20    H19, top routed with timing weights                   0 / 0        0 / 0        +0.477     see H22
H21    H19, repaired design routed again in full             0 / 0        1 / 1,       +0.220     kept (commit 3cbebaf)
                                                                          0 / 0 after
H22    H21, top routed with timing weights                   0 / 0        2 / 2,       +0.209     rejected
                                                                          2 / 2 after
=====  ====================================================  ===========  ===========  =========  =========================

Every change to the tile changes its timing views and so the top's
timing-driven placement, and the top's few gcells over then move. H15
differs from the release build only in the tile, and reads 6 gcells
against 4. Without H2 the gap's gcells came back (3 of the 6 in H15). Of
the runs with H2 whose reports were kept (H3 to H5, H9, H10, H12, H21 and
H22), none had a gcell over inside the gap, and three had one or two at
its east end beside the column's halo (820.8, 1,029.6 um).

In H3 the cells held out of the strip west of the line column crowded the
window logic's paths, and in H9 the tile-to-tile update bus of ``u_tile1``
detoured at global route. Swelling cells at the top (H11 to H13) overfilled
its narrow strips: the window strip between the line column and the first
tile in H11, and in H13, with the zones dropped, the band over the tiles,
where global routing stopped with GRT-0116. Holding rows at the channels'
ends (H14) or beside the coverage column (H18) to a lower density pushed
cells into the channels' read strips, and the channels' east ends filled.

The router alone was tried on four fixed placements, with the top's
settings and the report counted as in the stage (3 threads). Without
timing weights it left 3 gcells over instead of 4 (release build), 2
instead of 6 (H8), 1 instead of 7 (H7) and 6 instead of 6 (H15); 100
rounds instead of 50 changed nothing on H16. H16 and H19 share their
placement, so the clock rule alone took the top from 1 gcell over by 2
tracks to none.

Kept layout
===========

H21 is the kept configuration, in four commits: the gap kept free
(``9bf5d74``), the tile's placement for routes at 90% (``0979d1e``), the
clock rule on the top's root net only (``a26c67e``), and the global-route
stage (``3cbebaf``), which routes the top without timing weights and routes
the repaired design again in full. Its overflow report and the figures
after each stage are listed below.

::

    rrc_tile  overflow gcells                  0
              overflow tracks                  0
              overflow gcells after repair     0
              overflow tracks after repair     0
              hold buffer share                0.0033
    rrc_top   overflow gcells                  1
              overflow tracks                  1
              overflow gcells after repair     0
              overflow tracks after repair     0
              hold buffer share                0.0044

=====  =================  =================  ==============  ==============
level  setup, global      hold, global       setup, routed   hold, routed
       route (ns)         route (ns)         (ns)            (ns)
=====  =================  =================  ==============  ==============
tile   +0.070             +0.060             +0.233          +0.041
top    +0.220             +0.042             +0.454          +0.064
=====  =================  =================  ==============  ==============

The top's first route leaves one gcell over by one track, on the column of
via stacks under a TopMetal1 strap in the middle region (957.6, 655.2 um),
where 12 of the renderer's nets use 12 tracks of 11. The route after
repair, which the detailed router takes, has none at either level, and
detailed routing finished with no violation at both. The floorplan checks
of both levels passed (11 and 17 items).

The cross-check of the stage was seen to fail: with the report's pattern
changed in a copy of the flow, the stage stopped on the release build's
placement with ``global route: 3 congestion markers stored, 0 read from
fault.congestion.rpt``.

Not run on H21: sign-off. The clean sign-off run of this configuration is
run 015.

The congestion maps of the kept configuration's global route, drawn by
``flow/image.tcl`` from the clean build of run 015, are shown below: the top
with the first route's one marker in the middle region, and the tile
without a marker.

.. image:: images/014-top-groute.png
   :width: 640

.. image:: images/014-tile-groute.png
   :width: 200
