========================================================
Run 011: the kept outline on the redesigned renderer (F)
========================================================

The renderer was redesigned (commit ``e473d34``) and the dropped-frame mark
joined to every result of its frame at the east capture (commit
``9252011``) while the attempts ran. The new top holds 39,330 cells of its
own against 35,505, but 943,717 um2 of cells at the floorplan against
956,837 um2, and the renderer's zone 564,039 um2 against 577,999 um2.
Attempt 3 was run again on the RTL of commit ``6973777``. Its renderer
region is sized by query and came out 14 um narrower, and the outline
shrank to 4,469.76 x 1,357.02 um with a band of 7 rows. The first run
stopped at placement, because the grid generator had dropped the vias
between the memories' Metal4 supply pins and the Metal5 straps (1,001
warnings) and left every upright memory unconnected; the new width had put
the memory columns off the site grid. They now stand on whole sites. The
runs that followed are listed below, each against the one before, all at 4
threads but F6.

=====  ==================================================  ============  ============
run    change                                              overflow      setup, ns
=====  ==================================================  ============  ============
F1     attempt 3 as recorded in run E3                     13 / 15       +0.245
F2     camera inputs over one coverage memory's body       4 / 5         +0.238
F3     engines held to the heights of their coverage       254 / 763     -1.762
       pairs (F2 otherwise)
F4     aprons of 20 um at the coverage channels' ends      18 / 20       -0.162
       (F2 otherwise)
F5     the inputs after the camera bits over the next      9 / 9         +0.414
       memory up (F2 otherwise)
F6     F5 at 8 threads, routed and slew-repaired           9 / 9         +0.414
=====  ==================================================  ============  ============

In F1 the camera bus crossed the top coverage pair along its channel, which
also carries the memories' own wires out of the column, and the crossing
overflowed at the column's edges. The inputs now cross over memory bodies
on Metal5: the camera bits over the memory nearest the first tile's camera
pins at 1.26 um, the largest pitch that fits its height, and the reference
and scan inputs over the memory above it. The engines held to their pairs
(F3) piled up with the reference input at the top, and the aprons (F4)
pushed cells into the middle region.

Eight further runs gave the renderer's zone up to 41 um more width, the
band growing with it to keep the aspect limit, or moved 10 um into its
middle region. They read between 25 and 149 gcells over (30 to 518
tracks), most of it where the renderer's nets cross the top coverage pair,
so more room did not bring the overflow to zero. A run with the coverage column against the west edge and
all the renderer east of it read 550 gcells over by 2,156 tracks, where the
160 inputs had to cross the column. After F6, a run that held the engines
and the reference input east of the column and the written-word flags west
of it read 1,238 gcells over by 2,719 tracks, because the renderer's own
logic between the two then crossed the column. The overflow of F2 to F6 lies in the
renderer's zone, a few tracks in a few gcells that move from run to run.

F6 is the kept layout. Its floorplan check and the flow gate read:

::

    pass  outline aspect             3.294 (4469.76 x 1357.02 um, limit 2.7 to 3.3)
    pass  outline area               6.066 mm2 (limit 7.0)
    info  utilization                0.409 (933456 um2 of cells in 2282770 um2 of core outside macros)
    pass  memory orientation         18 memories, 4 of them turned as the flow sets
    pass  tile channels              4.80, 4.80, 4.80 um (limit 20.0)
    pass  logic at the ends          no logic between x 1824.96 and 3734.40 um
    pass  flow-top-setup           worst slack 0.448 ns
    pass  flow-top-hold            worst slack 0.036 ns
    pass  flow-top-drc             0 router violations
    pass  flow-top-supply          every shape of VDD and VSS connected

The kept layout is compared with the current build below.

=========================  ==============  ==============
figure                     E0              F6
=========================  ==============  ==============
outline                    4,536.48 x      4,469.76 x
                           1,402.38 um     1,357.02 um
outline area               6.362 mm2       6.066 mm2
utilization, placed        36.8%           40.9%
overflow, gcells / tracks  859 / 1,951     9 / 9
setup, global route        +0.030 ns       +0.414 ns
hold-buffer share          0.82%           0.42%
setup, routed              +0.372 ns       +0.448 ns
hold, routed               +0.049 ns       +0.036 ns
router violations          0               0
=========================  ==============  ==============

A sign-off run of the electrical and slack checks on the kept layout
passed both, with the tile timed by its abstract's views:

::

    PASS  electrical   19 of 19 items passed, 199 s
    PASS  slack        48 of 48 items passed, 201 s
    figures: period_ns=6.45 setup_slack_ns=0.423 hold_slack_ns=0.024306

The placement, grid and macro checks of sign-off passed on it too, with
the turned memories reaching the grid, and so did DRC (3 of 3 items,
without the kit's extra rules and density, memories as black boxes). LVS
passed 13 of 14 items; the fourteenth asks for the tile's own sign-off,
which a run on this build alone does not have.

The project's checks on the same layout passed: tile-to-tile setup +1.352
ns slow and hold +0.200 ns fast across the 4.80 um channels, hold buffers
0.19% of the top's cell area, and port-register skew 0.296 ns slow and
0.097 ns fast.

The global route of the kept layout is not free of overflow: 9 gcells
over by one track each, all in the renderer's zone, which the detailed
router cleared without a violation. A global route without overflow was
not reached: on the old RTL the best came within 2 tracks (run E3), on the
new one within 5 (F2), and the layouts with more room did worse.

The goal of 5,330,000 um2 is missed by 735,600 um2 (13.8%). At the kept
height it allows 3,927.7 um of width, 542 um less than the layout. Of the
4,469.76 um, the tile row takes 1,909.44 um and holds no cells of the top,
and the east region takes 735.36 um: four two-port macros turned side by
side, their channels and halos, with 174,000 um2 of cells in about 607,000
um2 of free core (29%). Two turned two-port macros stacked need 1,405.66 um
of core, more than a die of 5.33 mm2 can have within the aspect limit, and
upright they need 702.83 um of width. The west region would then have 1,283
um, whose 1,726,000 um2 of core less its 846,000 um2 of memories would have
to hold the west's 820,000 um2 of cells at 93%, where its renderer zone
routes at 60% and the whole top at 41%. The goal's 62% counts every free
um2 of the core, the tile row and the east region included, where the data
flow puts no logic.

A taller, narrower tile does not pay. The outline is held by the aspect
limit, so a tile of 360 rows (460.8 um wide) would shorten the row by 52 um
but raise the die to 1,394.82 um, for 6.162 mm2.

Not run: the whole sign-off of the kept top, IR drop, antennas, equivalence
and the scan shift simulation on its netlist. The tile was not rebuilt: the
kept top uses the signed-off tile's abstract.

.. image:: images/011-top-groute.png
   :width: 640
