=====================================
Boirota-RRC runs
=====================================

Every run that decided something is listed below, in order. Slack figures
are in ns at the slow corner for setup and at the fast corner for hold.
Flow figures come from the flow's own extraction at the nominal corner of
the rules; sign-off figures come from the sign-off run's extraction.
Overflow is that of the full global route before any repair: from run E0
on, the gcells over their capacity and the tracks by which their layers are
over, as the global-route stage counts them from its congestion report;
before E0, the router's own count of gcell edges, which takes each layer
apart, with the same tracks. From run H21 on, the stage routes the repaired
design again in full for the detailed router, and the column gives the
first route and then, after a comma, that route. Area is the standard-cell
area after routing, or the outline in brackets for runs that stopped at
global route. The H runs are variants of commit c63db8f, described in run
014, with slack at global route unless they reached slew repair. The K runs are
variants of the ECO stage of commit e5dde19, described in run 016, with
the router's violations at the end. The J runs are described in run 017.
Their slack is that at global route, and for the J runs that routed the
top, the stage reached says so and the DRC column gives the detailed
router's violations. From J20 on the overflow after the comma is that
after the global-route stage's relief step.

=====  =========  =====  ==============  ======  =======  ======  =============  ====  ============  ======================================
run    commit     level  stage reached   WNS     TNS      hold    overflow       DRC   area (um2)    decision
=====  =========  =====  ==============  ======  =======  ======  =============  ====  ============  ======================================
A      2c29d70    tile   route           +0.029  0        +0.064  1 / 1          0     412,986       first full pass of the flow
A      2c29d70    top    route           +0.215  0        0.000   727 / 1,950    0     (6.40 mm2     first full pass; hold share 2.58%
                                                                                       outline)
001    e308f78    tile   sign-off        +0.005  0        +0.083  1 / 1          0     412,986       configuration and start-state faults
002    81d0dbb    tile   sign-off        +0.005  0        +0.083  1 / 1          0     412,986       tile SIGNOFF PASS
B0     81d0dbb    top    route           -0.220  -0.220   -0.016  727 / 1,950    0     -             reset to u_tile3 misses by 0.66 ns at
                                                                                                     the clock tree
B1     81d0dbb    top    route           -2.077  -139.7   +0.007  3,336 / 7,966  3     -             narrowed west region overflows
B2     81d0dbb    top    route           +0.414  0        +0.029  1,736 / 3,495  0     -             widths back, reset in the north band;
                                                                                                     hold share 2.52%
B3     3cbe012    top    route           +0.380  0        +0.045  1,473 / 2,734  0     954,797       scan reorder by clock leaf, clock on
                                                                                                     Metal4 and Metal5: hold share 0.54%
003    3cbe012    tile   sign-off        -0.023  -0.023   -       1 / 1          -     412,192       blur stage misses at the sign-off
                                                                                                     extraction; run stopped
C      912bc8e    tile   route           +0.250  0        +0.058  1 / 1          0     -             setup repair margin of 0.06 ns at
                                                                                                     routing
004    912bc8e    tile   sign-off        +0.199  0        +0.071  1 / 1          0     413,493       tile SIGNOFF PASS
005    912bc8e    top    sign-off        +0.301  0        +0.008  1,079 / 1,951  0     1,006,179     one SRAM pin over its slew limit
D      462c3b5    top    slew repair     +0.308  0        +0.049  1,079 / 1,951  0     -             153 SRAM inputs buffered
006    462c3b5    top    sign-off        +0.241  0        +0.008  1,079 / 1,951  0     1,008,326     top SIGNOFF PASS
E0     963413a    top    global route    +0.030  0        +0.060  859 / 1,951    -     (6.362 mm2)   current floorplan at the new global
                                                                                                     route stage (run 007)
E1     6f9d4ad    top    global route    +0.439  0        +0.065  401 / 758      -     (6.137 mm2)   attempt 1: ends trimmed, buses
                                                                                                     level with the tile pins (run 008)
E2     1839204    top    global route    +0.365  0        +0.064  780 / 1,652    -     (5.963 mm2)   attempt 2: fit sums turned; west
                                                                                                     overflows, fit-sum cells in the band
E3     71e3c39    top    global route    +0.493  0        +0.058  2 / 2          -     (6.102 mm2)   attempt 3: line buffers facing the
                                                                                                     window logic (run 010)
F1     71e3c39    top    global route    +0.245  0        +0.057  13 / 15        -     (6.066 mm2)   attempt 3 on the new renderer
F2     71e3c39    top    global route    +0.238  0        +0.066  4 / 5          -     (6.066 mm2)   camera inputs over a memory body
F3     71e3c39    top    global route    -1.762  -9.381   +0.066  254 / 763      -     (6.066 mm2)   engines held to their pairs: rejected
F4     71e3c39    top    global route    -0.162  -2.473   +0.065  18 / 20        -     (6.066 mm2)   channel aprons: rejected
F5     71e3c39    top    global route    +0.414  0        +0.062  9 / 9          -     (6.066 mm2)   other inputs over the next memory
F6     71e3c39    top    slew repair     +0.448  0        +0.036  9 / 9          0     982,923       F5 at 8 threads, kept (run 011)
012    a8abe46    tile   sign-off        +0.190  0        +0.065  1 / 1          0     413,493       clean build, tile SIGNOFF PASS
012    a8abe46    top    sign-off        -0.021  -0.021   +0.029  4 / 4          0     981,939       clean build, one renderer path misses
G      71d0813    top    slew repair     +0.212  0        +0.044  4 / 4          0     -             setup repair at 0.15 ns margin; sign-off
                                                                                                     slack +0.174, hold +0.035
013    71d0813    tile   sign-off        +0.190  0        +0.065  1 / 1          0     413,493       release, tile SIGNOFF PASS
013    71d0813    top    sign-off        +0.174  0        +0.035  4 / 4          0     982,654       release, top SIGNOFF OPEN (outline goal)
H1     c63db8f    top    global route    +0.375  0        +0.051  19 / 22        -     (6.066 mm2)   placed for routes at 100%: rejected
H2     c63db8f    top    global route    +0.160  0        +0.062  3 / 3          -     (6.066 mm2)   coverage gap free of cells: kept
H3     c63db8f    tile   global route    +0.073  0        +0.062  1 / 1          -     -             cells beneath the straps at 50%
H3     c63db8f    top    global route    -0.595  -4.110   +0.065  9 / 11         -     (6.066 mm2)   and beside the line column: rejected
H4     c63db8f    top    global route    +0.179  0        +0.062  5 / 6          -     (6.066 mm2)   H3 without the line column's strip
H5     c63db8f    top    global route    +0.218  0        +0.065  7 / 7          -     (6.066 mm2)   coverage read in the renderer zone
H6     c63db8f    tile   global route    +0.106  0        +0.055  0 / 0          -     -             tile placed for routes at 90%: kept
H7     c63db8f    top    global route    +0.361  0        +0.049  8 / 9          -     (6.066 mm2)   H2 on the H6 tile
H8     c63db8f    top    global route    +0.333  0        +0.064  7 / 7          -     (6.066 mm2)   H5 on the H6 tile: not kept
H9     c63db8f    top    global route    -3.730  -26.81   +0.047  2 / 2          -     (6.066 mm2)   middle region 14.4 um wider: rejected
H10    c63db8f    top    global route    +0.441  0        +0.055  24 / 31        -     (6.066 mm2)   middle region 28.8 um wider: rejected
H11    c63db8f    top    global route    +0.385  0        +0.022  344 / 580      -     (6.066 mm2)   top placed for routes at 90%: rejected
H12    c63db8f    top    global route    +0.389  0        +0.062  17 / 18        -     (6.066 mm2)   H8 placed for routes at 90%: rejected
H13    c63db8f    top    global route    -       -        -       stopped        -     (6.066 mm2)   swelled after the zones: rejected
H14    c63db8f    top    global route    +0.273  0        +0.059  17 / 22        -     (6.066 mm2)   channel ends held to 60%: rejected
H15    c63db8f    top    global route    +0.285  0        +0.065  6 / 6          -     (6.066 mm2)   release floorplan on the H6 tile
H16    c63db8f    top    slew repair     +0.582  0        +0.027  1 / 2          0     -             H7 routed without timing weights: kept
H17    c63db8f    top    global route    +0.123  0        +0.065  6 / 6          -     (6.066 mm2)   H15 routed without timing weights
H18    c63db8f    top    global route    +0.345  0        +0.066  12 / 13        -     (6.066 mm2)   cell-free strip east of the coverage
H19    c63db8f    top    slew repair     +0.651  0        +0.043  0 / 0          0     -             clock rule on the root net only: kept
H20    c63db8f    top    global route    +0.477  0        +0.047  0 / 0          -     (6.066 mm2)   H19 routed with timing weights
H21    c63db8f    tile   route           +0.233  0        +0.041  0 / 0, 0 / 0   0     -             full route after repair: kept
H21    c63db8f    top    slew repair     +0.454  0        +0.064  1 / 1, 0 / 0   0     -             full route after repair: kept
H22    c63db8f    top    slew repair     +0.605  0        +0.037  2 / 2, 2 / 2   0     -             H21 with timing weights: rejected
015    3cbebaf    tile   sign-off        +0.192  0        +0.053  0 / 0, 0 / 0   0     410,220       clean build, tile SIGNOFF PASS
015    3cbebaf    top    sign-off        +0.341  0        +0.055  1 / 1, 0 / 0   0     983,564       clean build, top SIGNOFF OPEN (outline
                                                                                                     goal)
K1     e5dde19    tile   ECO route       -       -        -       -              98    -             other nets held as special wires:
                                                                                                     rejected
K2     e5dde19    tile   ECO route       -       -        -       -              34    -             port and clock nets held: rejected
016    46299c6    tile   sign-off        +0.192  0        +0.053  0 / 0, 0 / 0   0     410,753       release 1.1 ECO, tile SIGNOFF PASS
016    46299c6    top    sign-off        +0.341  0        +0.055  1 / 1, 0 / 0   0     983,564       release 1.1, 1.0 top kept, top
                                                                                                     SIGNOFF OPEN (outline goal)
J0     a0211c4    top    global route    +0.220  0        +0.042  1 / 1, 0 / 0   -     (6.066 mm2)   release 1.1 netlist and floorplan,
                                                                                                     4 threads
J1     a0211c4    top    global route    -0.065  -0.065   +0.062  96 / 198,      -     (5.712 mm2)   flags beside the coverage reader
                                                                  120 / 225
J2     a0211c4    top    global route    -0.065  -0.258   +0.055  32 / 35,       -     (5.768 mm2)   renderer's zone at 55%
                                                                  37 / 46
J3     a0211c4    top    global route    +0.345  0        -0.047  6 / 7, 7 / 8   -     (5.798 mm2)   window strip 110 um: kept
J4     d853f55    top    route           +0.074  0        +0.029  221 / 262,     0     -             8 threads, 1.1 RTL: flags packed
                                                                  214 / 246
J5     6971110    top    route           +0.376  0        +0.066  16 / 16,       0     -             flag cells padded: kept
                                                                  21 / 22
J6     8c8d2d9    top    route           +0.022  0        +0.029  14 / 15,       0     -             window, solver and fit-sum recovery
                                                                  13 / 13
J7     8c8d2d9    top    global route    -0.056  -0.056   +0.042  47 / 50,       -     (5.798 mm2)   gain table's channel 25 rows
                                                                  46 / 47
J8     b1131e2    top    global route    +0.346  0        +0.061  5 / 6, 5 / 5   -     (5.769 mm2)   renderer recovery: kept
J9     b1131e2    top    global route    +0.089  0        +0.066  5 / 6, 5 / 5   -     (5.740 mm2)   window strip 88 um: rejected
J10    cd8888a    top    route           -0.051  -0.194   +0.061  4 / 4, 2 / 2   0     -             blur and FIFO recovery
J11    712a3f5    top    route           +0.235  0        +0.032  0 / 0, 3 / 3   0     -             Metal2 adjustment 0.60
J12    712a3f5    top    route           +0.399  0        +0.058  9 / 12,        0     -             zone at 53%, flags padded 2 sites:
                                                                  13 / 14                             rejected
J13    712a3f5    top    route           +0.366  0        +0.059  11 / 11,       0     -             flags padded 2 sites: rejected
                                                                  9 / 10
J14    712a3f5    top    route           +0.057  0        +0.059  7 / 10,        0     -             pair channels 20 rows: rejected
                                                                  10 / 12
J15    712a3f5    top    route           +0.568  0        +0.043  1 / 1, 3 / 3   0     -             coverage gap lower: not kept
J16    712a3f5    top    route           +0.215  0        +0.035  0 / 0, 1 / 1   0     -             Metal2 0.55, Metal4 0.10
J17    712a3f5    top    route           +0.482  0        +0.066  1 / 1, 1 / 1   0     -             J16 with J15's gap: not kept
J18    712a3f5    top    route           +0.292  0        +0.032  3 / 3, 4 / 4   0     -             coverage column on a gcell edge:
                                                                                                     rejected
J19    712a3f5    top    route           +0.165  0        +0.044  8 / 9,         0     -             J18, zone at 60%: rejected
                                                                  11 / 11
J20    a366dc4    top    route           +0.159  0        +0.034  0 / 0, 1 / 1   0     -             relief step, 0 / 0 after one
                                                                                                     round: kept
017    13dc8ef    tile   sign-off        +0.213  0        +0.063  0 / 0, 0 / 0   0     366,746       first release run, tile SIGNOFF PASS
017    13dc8ef    top    sign-off        +0.204  0        +0.020  0 / 0, 0 / 0   0     934,659       one antenna, one capacitance: FAIL
017    8163d85    tile   sign-off        +0.231  0        +0.076  0 / 0, 0 / 0   0     369,978       release 2.0, tile SIGNOFF PASS
017    8163d85    top    sign-off        +0.426  0        +0.017  0 / 0, 0 / 0   0     938,076       release 2.0, top SIGNOFF OPEN (outline
                                                                                                     goal), 5.509 mm2
018    cac3ebd    tile   sign-off        +0.231  0        +0.076  0 / 0, 0 / 0   0     369,978       release 2.1, tile SIGNOFF PASS
018    cac3ebd    top    sign-off        +0.426  0        +0.017  0 / 0, 0 / 0   0     935,316       release 2.1, 59 diodes instead of 558,
                                                                                                     top SIGNOFF OPEN (outline goal)
020    cea7c07    tile   sign-off        +0.231  0        +0.076  0 / 0, 0 / 0   0     369,978       release 2.2, the tile of release 2.1,
                                                                                                     SIGNOFF PASS
020    cea7c07    top    sign-off        +0.426  0        +0.017  0 / 0, 0 / 0   0     935,367       release 2.2, ECO on the routed 2.1 top
                                                                                                     (47 cells in, 33 out), SIGNOFF OPEN
                                                                                                     (outline goal)
021    6a093ba    both   sign-off power  -       -        -       -              -     -             power recovery round 1: 237.48 mW
                                                                                                     (2.2: 255.41); deeper tile tree
                                                                                                     rejected (top +0.82 mW)
022    61273f0    top    eco             +0.345  0        +0.065  -              -     -             round 2: 232.10 mW
022    9299b38    top    extracted       -0.718  -        -       -              -     -             value-compare gates at both levels:
                                                                                                     224.10 mW; top's gates removed
022    ed6025d    top    eco             +0.398  0        +0.047  -              -     -             tile gates only: 226.39 mW; hold
                                                                                                     repair in the repair stage
022    c23c0de    top    sign-off        -0.202  -0.654   -       -, 1,111 /     -     -             outlines of release 2.2 kept: flag
                                                                  -                                  look-up misses setup
022    928d209    top    sign-off        +0.353  0        +0.014  -, 177 / -     -     -             flags looked up two reads ahead:
                                                                                                     slack met
023    d7c298a    tile   sign-off        +0.339  0        +0.092  0 / 0, 0 / 0   0     387,879       release 3.0, SIGNOFF PASS, 22.93 mW
023    d7c298a    top    sign-off        +0.353  0        +0.014  126 / 150,     0     983,167       release 3.0, 226.90 mW, SIGNOFF OPEN
                                                                  177 / 231                          (outline goal)
=====  =========  =====  ==============  ======  =======  ======  =============  ====  ============  ======================================

The records of the runs are listed below.

- ``001-tile-signoff.rst``: first whole sign-off of the tile.
- ``002-tile-signoff.rst``: the tile signed off.
- ``003-top-closure.rst``: reset distribution, hold-buffer share, channels
  and utilization of the top, and the tile's sign-off miss that followed.
- ``004-tile-signoff.rst``: the tile signed off on the current flow.
- ``005-top-signoff.rst``: first whole sign-off of the top, one slew miss.
- ``006-top-signoff.rst``: the top signed off after the slew repair.
- ``007-global-route-stage.rst``: global routing as a stage of its own, and
  the current floorplan's congestion.
- ``008-outline-attempt-1.rst``: first attempt at the outline goal, ends
  trimmed.
- ``009-outline-attempt-2.rst``: second attempt, fit sums turned.
- ``010-outline-attempt-3.rst``: third attempt, line buffers facing the
  window logic.
- ``011-outline-new-rtl.rst``: the third attempt on the redesigned renderer,
  kept, and the limit of the outline goal.
- ``012-clean-signoff.rst``: the first clean sign-off run of the release
  candidate, one setup miss at the top, and its repair.
- ``013-release-signoff.rst``: the clean sign-off run of release 1.0.
- ``014-route-overflow.rst``: the causes of the global routes' overflow and
  the runs that removed it at both levels.
- ``015-clean-signoff.rst``: the clean sign-off run of the build with global
  routes free of overflow.
- ``016-release-1.1.rst``: release 1.1, the flag ECO on the routed tile,
  its attempts and the clean sign-off run of both releases.
- ``017-release-2.0.rst``: release 2.0, the area recovery at both levels,
  the floorplan and global-route runs, and the clean sign-off run.
- ``018-release-2.1.rst``: release 2.1, the answers to the surviving
  mutants, the router's diodes in place of the ECO's, the density of the
  layout and the clean sign-off run.

- ``019-update-bound.rst``: checks after release 2.1, the bench run
  ``cam_tlast`` and the proof of the gain table's update bound with mutant
  102, with no change of the design.
- ``020-release-2.2.rst``: release 2.2, the fit sums' region count fixed
  as a functional ECO on the routed release 2.1 top, and the clean
  sign-off run.
- ``021-power-breakdown.rst``: release 2.2's power by group, unit, memory
  and register bank, the clock-tree settings, and the first recovery on
  full layouts.
- ``022-power-attempts.rst``: the second and third recovery attempts, the
  outlines kept and the flag look-up moved.
- ``023-release-3.0.rst``: release 3.0, its power, timing, layout and
  mutants, and the clean sign-off run.

``signoff.csv`` holds the figures of the last recorded sign-off run of each
level, which the sign-off command compares with every later run.
