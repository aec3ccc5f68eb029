=============================================
Run 017: area recovery and release 2.0
=============================================

Release 1.1 met every target but the outline goal of 5,330,000 um2. This
run recovers area at both levels with the function held bit for bit, lays
out the smaller macro and signs it off. The area budget and each unit's area
against it are in the specification, section 9.5.

Logic
=====

Synthesis at the slow corner gives the figures below for the two levels,
release 1.1 against release 2.0 (``synth/area.rpt``, written by
``flow/unit_area.py``). The 1.1 tile is the synthesis of the patched
sources of run 016, and the 1.1 top that of release 1.0, which release 1.1
kept.

=====  ======================  ======================  ======================  ======
level  cells                   registers               area (um2)              change
=====  ======================  ======================  ======================  ======
tile   23,144 to 19,985        2,696 to 2,567          328,887 to 290,562      -11.7%
top    39,278 to 36,848        9,510 to 8,859          739,632 to 702,055      -5.1%
=====  ======================  ======================  ======================  ======

Each gain was found at its cause and is listed below with its unit.

- The blur forms each product from two radix-4 digits of the coverage, with
  the coefficient triples shared by both lanes, because coverage 16 is the
  only legal value with bit 4 set. Each lane fell from 74,800 to 55,300
  um2. ``make check-blur-equiv`` proves the new blur equal to release 1.1's
  for every coverage from 0 to 16, and the same miter is satisfiable
  without that bound.
- The prediction FIFO has 13 entries instead of 16. The reference credit
  bounds it to 12, and every tile peaks at exactly 12 in the bench runs
  (129 registers fewer a tile).
- The window keeps its steps and coverage words in its queue slots, looks up
  a step's pass fields by its pass, and derives the window tail, the
  last-window flag and the next row counts. The gain table takes a held
  update from its input register, the solver drives its update bus from the
  offset stage registers, and the fit sums read their row state from the
  state register (441 registers fewer).
- The renderer derives its queues' write index and the column after the
  open interval, each engine follows the slot buffer in its head register,
  and the reference input writes a transferred beat straight into its skid
  entry (210 registers fewer).

Registers dominate what remains, at 63.5 um2 each once scan is inserted.
Candidates that did not pay are listed in the commits' messages. The depth
of the write and record queues decides when a row is late, so they were
kept.

Layout
======

The floorplan changed first, on the release 1.1 netlist, and then with each
unit's recovery. The runs below are variants described in this record, each
against the one before unless it names another. Overflow is that of the
first full global route, then after a comma that of the repaired design,
and in J20 after "to" that after the relief step. Slack is the
slow corner's setup after global route. J1 to J3 ran at 4 threads, the rest
at 8.

=====  =========================================================  ======================  ==============  ======  =======================================
run    change                                                     outline (um)            overflow        setup   decision
=====  =========================================================  ======================  ==============  ======  =======================================
J0     release 1.1 netlist and floorplan                          4,469.76 x 1,357.02     1 / 1,          +0.220  reference
                                                                                          0 / 0
J1     written-word flags held beside the coverage reader, the    4,233.12 x 1,349.46     96 / 198,       -0.065  flags' nets over in the line column
       renderer's region sized without them                                               120 / 225
J2     J1, renderer's zone at 55% instead of 60%                  4,274.40 x 1,349.46     32 / 35,        -0.065  over beside the line buffers' east ends
                                                                                          37 / 46
J3     J2, window strip 110 um instead of 88 um                   4,296.48 x 1,349.46     6 / 7,          +0.345  kept (commit d853f55)
                                                                                          7 / 8
J4     J3 at 8 threads, release 1.1 RTL folded in                 4,298.40 x 1,349.46     221 / 262,      +0.074  flags packed east of the line buffers
                                                                                          214 / 246
J5     J4, flag cells padded by a site a side                     4,298.40 x 1,349.46     16 / 16,        +0.376  kept (commit 6971110)
                                                                                          21 / 22
J6     J5, window, solver and fit-sum recovery                    4,296.48 x 1,349.46     14 / 15,        +0.022  9 gcells over at the gain table's
                                                                                          13 / 13                 channel, camera bus and table data
J7     J6, gain table's pair channel 25 rows instead of 21        4,296.48 x 1,349.46     47 / 50,        -0.056  channel clear, flags over again
                                                                                          46 / 47
J8     J7, renderer recovery                                      4,275.36 x 1,349.46     5 / 6,          +0.346  kept (commit b1131e2)
                                                                                          5 / 5
J9     J8, window strip 88 um                                     4,253.28 x 1,349.46     5 / 6,          +0.089  rejected, hold share 1.29%
                                                                                          5 / 5
J10    J8, blur and FIFO recovery                                 4,081.44 x 1,349.46     4 / 4,          -0.051  routed +0.110, 0 violations
                                                                                          2 / 2
J11    J10, Metal2 adjustment 0.60                                4,081.44 x 1,349.46     0 / 0,          +0.235  repair leaves 3 gcells over
                                                                                          3 / 3
J12    J11, renderer's zone at 53%, flags padded by 2 sites       4,099.20 x 1,349.46     9 / 12,         +0.399  rejected, window logic crowded
                                                                                          13 / 14
J13    J11, flags padded by 2 sites                               4,081.44 x 1,349.46     11 / 11,        +0.366  rejected, window logic crowded
                                                                                          9 / 10
J14    J11, coverage and line pair channels 20 rows               4,081.44 x 1,349.46     7 / 10,         +0.057  rejected
                                                                                          10 / 12
J15    J11, coverage gap between subrows 1 and 2                  4,081.44 x 1,349.46     1 / 1,          +0.568  not kept
                                                                                          3 / 3
J16    J10, Metal2 0.55 and Metal4 0.10                           4,081.44 x 1,349.46     0 / 0,          +0.215  base of J17 to J19
                                                                                          1 / 1
J17    J16 with J15's gap                                         4,081.44 x 1,349.46     1 / 1,          +0.482  not kept
                                                                                          1 / 1
J18    J16, coverage column's west edge on a gcell edge           4,083.36 x 1,349.46     3 / 3,          +0.292  rejected, the east edge then splits one
                                                                                          4 / 4
J19    J18, renderer's zone at 60%                                4,047.36 x 1,349.46     8 / 9,          +0.165  rejected
                                                                                          11 / 11
J20    J16 with the relief step                                   4,081.44 x 1,349.46     0 / 0,          +0.159  kept (commit a366dc4)
                                                                                          1 / 1 to 0 / 0
=====  =========================================================  ======================  ==============  ======  =======================================

Most of the width came from three causes. The written-word flags (190,000
um2) moved from the renderer's zone to the line-buffer column, where the
window logic left room (J1 to J5). The blur and the FIFO took 38,000 um2
off each tile, 170 um off the row (J10). The renderer's recovery and the
zone's share took 21 um and 41 um more.

In J1 and J4 the flags packed into the strip beside the line buffers' east
ends, and their register groups and clock gates overflowed it. A free site
on each side of each flag cell spread them (J5), and two sites crowded the
window logic instead (J12, J13). The gain table's pair channel at 21 rows
carried the camera bus to the first tile and the table's write data out of
its east end together (J6), and 25 rows cleared it (J7, J8). A narrower
renderer's region left 11 gcells over after repair (J19). The window strip at 88 um saved 22 um but raised
the hold buffers from 0.40% to 1.29% and lost 0.26 ns of setup (J9).

The gcells that stayed over after J11 were one track over on Metal2 and
Metal4, beside the coverage column's west edge at the channel of subrow 2
and beside the flags at the east end of line buffers 0 and 1, and each
variant moved them. Metal2 and Metal4 now keep less reserve (0.55 and
0.10, J16), and the global-route stage relieves what repair leaves: the
cells in and around each gcell over get a free site on each side, detailed
placement spreads them, and the design is routed again in full, at most
twice. In J20 one round padded 7 cells in 1 gcell. The route that the
detailed router takes has no overflow, and the first route has none
either.

The first release run (below) added diodes and resized port buffers in the
routed top's ECO stage and defined the FIFO's read, which changed the tile
and, through its views, the top. The release build of commit ``8163d85``
needed no relief round. Its global-route reports read:

::

    rrc_tile  overflow gcells                  0
              overflow gcells repaired         0
              overflow gcells after repair     0
              relief rounds                    0
              hold buffer share                0.0066
    rrc_top   overflow gcells                  0
              overflow gcells repaired         0
              overflow gcells after repair     0
              relief rounds                    0
              hold buffer share                0.0036

=====  =================  =================  ==============  ==============
level  setup, global      hold, global       setup, routed   hold, routed
       route (ns)         route (ns)         (ns)            (ns)
=====  =================  =================  ==============  ==============
tile   +0.030             +0.081             +0.281          +0.072
top    +0.391             +0.058             +0.493          +0.038
=====  =================  =================  ==============  ==============

The top's figures after routing are those after its ECO stage. The
memories' clock taps, aimed 0.5 ns ahead of the registers' mean, lead by
0.538 to 0.748 ns at the clock-tree stage of the release build, the fit-sum
memories by 0.681 to 0.689 ns (release 1.1: 0.04 ns).

.. image:: images/017-top-final.png
   :width: 640

.. image:: images/017-top-groute.png
   :width: 640

The second picture is the top's first global route, with the congestion
markers of the gcells over, of which there are none.

Release runs
============

The first ``make signoff`` run, from a clean clone of commit ``13dc8ef``
with an empty build folder, took 3,110 s. The tile gave SIGNOFF PASS, and
the top SIGNOFF FAIL on two items besides the open outline goal:

::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: _0439_ on Metal3 at
            u_tile0/w_cam_i[37] (ratio 337.66, at most 200.00)
    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
            input18242/X 300.3 fF (at most 300)

The tile abstract carries no gate area on its inputs, so the router could
not see the antenna of a Metal3 wire into the first tile's camera pin. The
buffer of ``s_cam_tdata[34]`` was the smallest, and its wire crosses the
west region to the camera input registers beside the first tile. The routed
top's ECO stage now puts a diode beside every tile input that a top-level
cell other than a tie drives (499), and resizes the 55 input port buffers
whose loads lie more than 300 um away (commit ``eaf269d``). On the build of
the flow the antenna, electrical and slack checks of sign-off then passed.

The same run's equivalence check of the routed tile ended without a proof
after 423 s. With 13 entries, the FIFO's read pointer never takes the
values 13 to 15, and the indexed read left them undefined, so the designs
differed in states that the registers never reach. The read now takes
entry 0 there (commit ``8163d85``), and the routed tile is proved equal to
the RTL in 24 s. A second run, at ``eaf269d``, was stopped once this cause
was found, since its tile was the same.

The release run is ``make signoff`` from a clean clone of commit
``8163d85`` with an empty build folder. It took 2,641 s and ended with
``16 passed, 0 failed``:

::

    pass  build                    242 s
    pass  signoff-tile             605 s  SIGNOFF PASS rrc_tile: 27 passed
    pass  signoff-top             1270 s  SIGNOFF OPEN rrc_top (not signed off): 29 passed; open: goals
    pass  check-floorplan-tile       4 s  11 passed, 0 failed
    pass  check-floorplan-top        7 s  17 passed, 0 failed
    pass  check-xcheck               2 s  xcheck: PASS
    pass  check-port-skew          111 s  3 passed, 0 failed
    pass  check-tile-links         131 s  7 passed, 0 failed
    pass  check-flat-timing        115 s  5 passed, 0 failed
    pass  check-scan-tile            5 s  scan: PASS
    pass  check-scan-top            24 s  scan: PASS
    pass  check-equiv-tile          25 s  check-equiv-tile: PASS, rrc_tile/route/route.v equal to the RTL in 23 s
    pass  check-equiv-top           17 s  check-equiv-top: PASS, rrc_top/eco/eco.v equal to the RTL in 15 s
    pass  check-handoff             48 s  check-handoff: 17 passed, 0 failed
    pass  check-assertions           5 s
    pass  check-blur-equiv          29 s

The top's only open item is the outline goal:

::

    OPEN  goals        5 of 6 items passed
            fail die_area_um2: 5.509e+06 (at most 5.33e+06)

Its pending row, read from the clone, still gave the outline of the build
of commit ``a366dc4``. The present row gives that of the release build.

Release 1.1 against 2.0
=======================

The two releases are compared below. The 1.1 figures are those of run 016,
the 2.0 figures those of the release run above. Each unit's area is listed
in the specification, section 9.5.

=====================================  ==========================  ==========================
figure                                 release 1.1                 release 2.0
=====================================  ==========================  ==========================
outline (um)                           4,469.76 x 1,357.02         4,082.40 x 1,349.46
outline area                           6,065,554 um2               5,509,036 um2
aspect                                 3.294                       3.025
top's starting utilization             40.9%                       44.7%
tile cells, synthesis                  23,144                      19,952
tile area, synthesis                   328,887 um2                 290,325 um2
top's own cells, synthesis             39,278                      36,998
top's own area, synthesis              739,632 um2                 702,270 um2
power at the typical corner            266.2 mW                    255.4 mW
tile setup, hold (ns)                  +0.192, +0.053              +0.231, +0.076
top setup, hold (ns)                   +0.341, +0.055              +0.426, +0.017
IR drop, tile and top                  0.30%, 0.26%                0.31%, 0.26%
=====================================  ==========================  ==========================

The top's hold slack fell to 0.017 ns, on the path from the head register
of the subrow 2 engine into a coverage macro at the fast corner, because
the memories' clocks are now tapped early as the plan aims. The tile's
figures are those of its sign-off with its own extraction. The power of the
macro counts each tile with its own run's figure, 25.9 mW.

Release bars
============

The release bars of the sign-off command were run on each level of the
release build:

::

    SIGNOFF PASS rrc_tile: 28 passed
    FAIL  goals        5 of 6 items passed
            fail die_area_um2: 5.509e+06 (at most 5.33e+06)
    SIGNOFF FAIL rrc_top (not signed off): 30 passed; failed: goals

The top fails on the outline goal alone, because the release bars admit no
open row. The sign-off command's own equivalence check rests on 20,000
random cycles for 287 of the tile's 8,371 compare points (the blurs'
outputs) and 52 of the top's 33,272 (the solver's products). The project's
check proves both routed levels equal to the RTL in full. A clean clone of
commit ``a63b042`` (Release 2.0) with an empty ``HOME`` passed ``.ci/run``
in 1,374 s with ``ci: 24 passed, 0 failed``.

Not run
=======

The kit's density deck was not run to its end on the 2.0 GDS, so the
integration notes keep release 1.0's density table. The mutants of the
new RTL were drawn by the sign-off command as usual, and the survivors are
listed in the README.
