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
apart, with the same tracks. Area is the standard-cell area after routing,
or the outline in brackets for runs that stopped at global route.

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

``signoff.csv`` holds the figures of the last recorded sign-off run of each
level, which the sign-off command compares with every later run.
