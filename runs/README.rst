=====================================
Boirota-RRC runs
=====================================

Every run that decided something is listed below, in order. Slack figures
are in ns at the slow corner for setup and at the fast corner for hold.
Flow figures come from the flow's own extraction at the nominal corner of
the rules; sign-off figures come from the sign-off run's extraction.
Overflow is counted in global-route gcell edges and over-used tracks. Area
is the standard-cell area after routing.

=====  =========  =====  ==============  ======  =======  ======  ===========  ====  ============  ======================================
run    commit     level  stage reached   WNS     TNS      hold    overflow     DRC   area (um2)    decision
=====  =========  =====  ==============  ======  =======  ======  ===========  ====  ============  ======================================
A      2c29d70    tile   route           +0.029  0        +0.064  1 / 1        0     412,986       first full pass of the flow
A      2c29d70    top    route           +0.215  0        0.000   727 / 1950   0     (6.40 mm2     first full pass; hold share 2.58%
                                                                                     outline)
001    e308f78    tile   sign-off        +0.005  0        +0.083  none         0     412,986       configuration and start-state faults
002    81d0dbb    tile   sign-off        +0.005  0        +0.083  none         0     412,986       tile SIGNOFF PASS
B0     81d0dbb    top    route           -0.220  -0.220   -0.016  727 / 1950   0     -             reset to u_tile3 misses by 0.66 ns at
                                                                                                   the clock tree
B1     81d0dbb    top    route           -2.077  -139.7   +0.007  3336 / 7966  3     -             narrowed west region overflows
B2     81d0dbb    top    route           +0.414  0        +0.029  1736 / 3495  0     -             widths back, reset in the north band;
                                                                                                   hold share 2.52%
B3     3cbe012    top    route           +0.380  0        +0.045  1473 / 2734  0     954,797       scan reorder by clock leaf, clock on
                                                                                                   Metal4 and Metal5: hold share 0.54%
003    3cbe012    tile   sign-off        -0.023  -0.023   -       none         -     412,192       blur stage misses at the sign-off
                                                                                                   extraction; run stopped
C      912bc8e    tile   route           +0.250  0        +0.058  -            0     -             setup repair margin of 0.06 ns at
                                                                                                   routing
004    912bc8e    tile   sign-off        +0.199  0        +0.071  none         0     413,493       tile SIGNOFF PASS
005    912bc8e    top    sign-off        +0.301  0        +0.008  none         0     1,006,179     one SRAM pin over its slew limit
D      462c3b5    top    slew repair     +0.308  0        +0.049  -            0     -             153 SRAM inputs buffered
006    462c3b5    top    sign-off        +0.241  0        +0.008  none         0     1,008,326     top SIGNOFF PASS
=====  =========  =====  ==============  ======  =======  ======  ===========  ====  ============  ======================================

The records of the runs are listed below.

- ``001-tile-signoff.rst``: first whole sign-off of the tile.
- ``002-tile-signoff.rst``: the tile signed off.
- ``003-top-closure.rst``: reset distribution, hold-buffer share, channels
  and utilization of the top, and the tile's sign-off miss that followed.
- ``004-tile-signoff.rst``: the tile signed off on the current flow.
- ``005-top-signoff.rst``: first whole sign-off of the top, one slew miss.
- ``006-top-signoff.rst``: the top signed off after the slew repair.

``signoff.csv`` holds the figures of the last recorded sign-off run of each
level, which the sign-off command compares with every later run.
