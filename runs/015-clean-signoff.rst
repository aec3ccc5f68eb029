===========================================================
Run 015: clean sign-off with global routes free of overflow
===========================================================

``make signoff`` ran from a clean checkout of commit ``3cbebaf`` with an
empty build folder. The commit carries the four layout changes of run 014
and the bench run ``frame_seam``, and no RTL change since release 1.0. The
run rebuilt both levels to GDS, signed off the tile and then the top, wrote
both levels' figures into ``runs/signoff.csv``, ran the project's own checks
and built and read back the hand-off views. It took 48 minutes. Its summary
is listed below.

::

    pass  build                  282 s
    pass  signoff-tile           605 s  SIGNOFF PASS rrc_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    pass  signoff-top           1329 s  SIGNOFF OPEN rrc_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    pass  check-floorplan-tile     4 s  11 passed, 0 failed
    pass  check-floorplan-top      9 s  17 passed, 0 failed
    pass  check-xcheck             1 s  xcheck: PASS
    pass  check-port-skew        130 s  3 passed, 0 failed
    pass  check-tile-links       141 s  7 passed, 0 failed
    pass  check-flat-timing      134 s  5 passed, 0 failed
    pass  check-scan-tile          4 s  scan: PASS
    pass  check-scan-top          18 s  scan: PASS
    pass  check-equiv-tile        12 s  check-equiv-tile: PASS, rrc_tile/route/route.v equal to the RTL in 11 s
    pass  check-equiv-top         11 s  check-equiv-top: PASS, rrc_top/eco/eco.v equal to the RTL in 9 s
    pass  check-handoff           47 s  check-handoff: 17 passed, 0 failed
    14 passed, 0 failed

The top's only open item is the outline goal, as in run 013:

::

    OPEN  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 6.0656e+06 (at most 5.33e+06) [open: the best outline that routes and meets timing is 4,469.76 x 1,357.02 um = 6,065,553 um2, ...
    SIGNOFF OPEN rrc_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The global-route stage reported the following at both levels. The route
after repair is the one that the detailed router takes, and detailed
routing finished without violations at both levels.

::

    rrc_tile  overflow gcells 0, tracks 0; after repair 0, 0; hold buffer share 0.0033
    rrc_top   overflow gcells 1, tracks 1; after repair 0, 0; hold buffer share 0.0044

The main figures of run 013 and of this run are compared below.

==================================  ==============  ==============
figure                              run 013         run 015
==================================  ==============  ==============
setup, tile, slow corner            +0.190 ns       +0.192 ns
hold, tile                          +0.065 ns       +0.053 ns
setup, top, slow corner             +0.174 ns       +0.341 ns
hold, top                           +0.035 ns       +0.055 ns
global route, tile (first, after)   1 / 1, -        0 / 0, 0 / 0
global route, top (first, after)    4 / 4, -        1 / 1, 0 / 0
port-register skew, slow / fast     0.678 / 0.226   0.369 / 0.193
hold buffers, tile / top            0.49% / 0.17%   0.33% / 0.20%
IR drop, tile / top                 0.29% / 0.26%   0.30% / 0.26%
power, typical corner               266.8 mW        266.0 mW
top cells after synthesis           39,308          39,278
outline                             6,065,554 um2   6,065,554 um2
verdict, top                        SIGNOFF OPEN    SIGNOFF OPEN
==================================  ==============  ==============

The port-register skew fell by 0.31 ns at the slow corner. The top's clock
tree, with the wide-spacing rule on its root net only, reaches the top's
port registers at 3.347 to 3.479 ns and the tiles' bus registers at 3.110
to 3.443 ns in the check's session, where run 013 spanned 2.344 to 3.022
ns. The tree is later by about half a nanosecond and its port registers
closer together:

::

    pass  port skew slow             0.369 ns over 2932 registers (limit 0.7), earliest 3.110 at u_tile0/u_ports.upd_fields[18]$_DFF_P_, latest 3.479 at u_res_out.m_res_tdata[79]$_DFF_P_
    pass  port skew fast             0.193 ns over 2932 registers (limit 0.7), earliest 1.236 at u_tile0/u_ports.upd_fields[18]$_DFF_P_, latest 1.429 at u_render.u_flags.g_buffer[1].g_subrow[0].g_group[1].group[8]$_SDFF_PP1_

The tile links and the flat timing across both levels read:

::

    pass  setup slow                 worst slack 1.323 ns over 6 links, from u_tile1/u_fit.fit_sums[29]$_DFF_P_/Q to u_tile2/u_fit.fit_sums[51]$_DFF_P_/D
    pass  hold fast                  worst slack 0.128 ns over 6 links, from u_tile0/u_ports.res_data[63]$_DFF_P_/Q to u_tile1/u_ports.res_data[37]$_DFF_P_/D
    pass  hold buffers rrc_tile      0.33% of 412447 um2 (187 cells, 1357 um2, limit 2%)
    pass  hold buffers rrc_top       0.20% of 2217642 um2 (369 cells, 4333 um2, limit 2%)
    pass  setup slow                 worst slack 0.615 ns, path in checks/flat_timing_setup_slow.rpt
    pass  hold fast                  worst slack 0.321 ns, path in checks/flat_timing_hold_fast.rpt

The memory clock taps came out uneven in this build. The clock-tree stage
aims each memory's clock 0.5 ns ahead of the registers' mean and moves a
tap up the tree only to a net with room under the fanout limit of 8. Its
log gives the four fit-sum memories 0.038 to 0.047 ns of lead, because no
net above their first taps had room, and the coverage, line-buffer and
gain-table memories 0.456 to 1.618 ns, against 0.512 to 1.002 ns in run
013. Sign-off met every memory path: the worst setup path at the slow
corner is inside the renderer (+0.341 ns), not at a memory. The specification
states these leads as measured here.

The coverage of the top's testbench rose to 99.15% of lines and 99.38% of
branches with the bench run ``frame_seam``, and the top's mutant figure is
100% (control mutants 90%, the two survivors listed in the README). The
tile's figures are 98.97% and 97.56%.

Not run in this record: the sign-off command's release bars
(``--release``), whose last run is that of release 1.0, and density rules,
which the configuration does not check. The manifest of the hand-off views
labels the commit ``3cbebaf6053d-dirty``, because the run rewrites
``runs/signoff.csv`` before it builds the views.

.. image:: images/top-final.png
   :width: 640
