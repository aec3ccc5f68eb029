======================================
Run 013: release sign-off
======================================

``make signoff`` ran from a clean checkout of commit ``71d0813`` with an
empty build folder. It rebuilt both levels to GDS, signed off the tile and
then the top, wrote both levels' figures into ``runs/signoff.csv``, ran the
project's own checks and built and read back the hand-off views. The
commit carries the setup repair of the slew repair stage that followed run
012, and nothing else that reaches the layout. The summary of the run is
listed below.

::

    pass  build                  287 s  
    pass  signoff-tile           830 s  SIGNOFF PASS rrc_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    pass  signoff-top           1483 s  SIGNOFF OPEN rrc_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    pass  check-floorplan-tile     3 s  11 passed, 0 failed
    pass  check-floorplan-top     11 s  17 passed, 0 failed
    pass  check-xcheck             2 s  xcheck: PASS
    pass  check-port-skew        218 s  3 passed, 0 failed
    pass  check-tile-links       249 s  7 passed, 0 failed
    pass  check-flat-timing      130 s  5 passed, 0 failed
    pass  check-scan-tile          3 s  scan: PASS
    pass  check-scan-top          19 s  scan: PASS
    pass  check-equiv-tile        36 s  check-equiv-tile: PASS, rrc_tile/route/route.v equal to the RTL in 35 s
    pass  check-equiv-top         15 s  check-equiv-top: PASS, rrc_top/eco/eco.v equal to the RTL in 13 s
    pass  check-handoff           46 s  check-handoff: 17 passed, 0 failed

The top's verdict, with the failing items of the sign-off report:

::

    OPEN  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 6.0656e+06 (at most 5.33e+06) [open: the best outline that routes and meets timing is 4,469.76 x 1,357.02 um = 6,065,553 um2, 735,553 um2 (13.8%) over the goal (runs 008 ...
    SIGNOFF OPEN rrc_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The rows of ``signoff/pending`` are the outline goal (6,065,554 um2 against
5,330,000 um2) and the project's row for the top's starting utilization
(40.8% against 62%). Both are described in runs 008 to 011.

The main figures of run 012 and of this run are compared below.

==================================  ==============  ==============
figure                              run 012         run 013
==================================  ==============  ==============
setup, slow corner                  -0.021 ns       +0.174 ns
hold, fast corner                   +0.029 ns       +0.035 ns
outline                             6,065,554 um2   6,065,554 um2
cell area                           981,939 um2     982,654 um2
power, typical corner               266.9 mW        266.8 mW
IR drop                             0.26%           0.26%
verdict                             SIGNOFF FAIL    SIGNOFF OPEN
==================================  ==============  ==============

The global route of this build leaves 4 gcells over the adjusted capacity
by one track each at the top and one at the tile, none over the layers' own
capacity, and detailed routing finished without violations at both levels.

The tile-link check on the routed build reads as follows, which meets the
exit criterion on tile-to-tile timing and the hold-buffer share:

::

    pass  routed inputs              netlists and parasitics of both levels
    pass  setup slow                 worst slack 1.366 ns over 6 links, from u_tile0/u_fit.fit_sums[29]$_DFF_P_/Q to u_tile1/u_fit.fit_sums[51]$_DFF_P_/D
    pass  hold slow                  worst slack 0.609 ns over 6 links, from u_tile2/u_ports.ref_data[30]$_DFF_P_/Q to u_tile3/u_ports.ref_data[20]$_DFF_P_/D
    pass  setup fast                 worst slack 4.303 ns over 6 links, from u_tile0/u_fit.fit_sums[29]$_DFF_P_/Q to u_tile1/u_fit.fit_sums[51]$_DFF_P_/D
    pass  hold fast                  worst slack 0.216 ns over 6 links, from u_tile2/u_ports.ref_data[30]$_DFF_P_/Q to u_tile3/u_ports.ref_data[20]$_DFF_P_/D
    pass  hold buffers rrc_tile      0.49% of 416780 um2 (284 cells, 2061 um2, limit 2%)
    pass  hold buffers rrc_top       0.17% of 2215324 um2 (417 cells, 3749 um2, limit 2%)

The port-register skew check reads:

::

    pass  port skew slow             0.678 ns over 2928 registers (limit 0.7), earliest 2.344 at u_tile2/u_ports.ref_data[322]$_DFF_P_, latest 3.022 at u_cam_in.input_data[5]$_DFF_P_
    pass  port skew fast             0.226 ns over 2928 registers (limit 0.7), earliest 0.954 at u_tile2/u_ports.cfg_fields[18]$_DFF_P_, latest 1.180 at u_cam_in.input_data[5]$_DFF_P_

Not run in this record: the sign-off command's release bars (``--release``),
which are recorded separately in the README, and density rules, which the
configuration does not check.

.. image:: images/top-final.png
   :width: 640
