==========================================
Run 012: clean sign-off, one setup miss
==========================================

``make signoff`` ran from a clean checkout of commit ``a8abe46`` with an
empty build folder: the frozen RTL of commit ``e473d34``, the kept floorplan
of run 011 and the pending rows of the outline goal and the top's
utilization. It rebuilt both levels to GDS in 314 s. The tile gave SIGNOFF
PASS. The top gave SIGNOFF FAIL on one setup endpoint, with the outline
goal open, so the project's checks that followed were not taken as a
release.

::

    pass  build                  314 s
    pass  signoff-tile           954 s  SIGNOFF PASS rrc_tile: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
    FAIL  signoff-top           1534 s  SIGNOFF FAIL rrc_top (not signed off): 27 passed; failed: slack; open: goals; not applicable: lock, frozen, rebuilt, faults, record

    FAIL  slack        47 of 48 items passed, 262 s
          fail setup/func/slow_1p08V_125C: -0.021061 ns (at least 0), u_render.g_engine[3].u_engine.dispatch_a[13]$_DFF_P_/Q
               to u_render.g_engine[3].u_engine.open_after[2]$_DFFE_PP_/D; 1 of 22453 endpoints miss, by 0.02106 ns in all

The path runs from the second span of a dispatch pair through the union of
the renderer's fourth engine to its open interval. The flow's slew repair
stage had passed it with +0.074 ns on its own extraction of the routed
wires, at the nominal capacitance of the extraction rules. Sign-off extracts
the slow corner at 1.12 times that capacitance, which took about 0.1 ns from
this path of several long wires in the renderer's zone.

The slew repair stage now also repairs setup on the extracted wires, with a
margin of 0.15 ns that covers the difference (commit ``71d0813``). On the
same build it resized cells on the failing paths and their neighbours and
inserted 19 buffers, and detailed routing finished without violations. The
sign-off slack check on that build then passed.

=========================  ==============  ==============
figure                     run 012         after the fix
=========================  ==============  ==============
setup, flow extraction     +0.074 ns       +0.212 ns
hold, flow extraction      +0.039 ns       +0.044 ns
setup, sign-off            -0.021 ns       +0.174 ns
hold, sign-off             +0.029 ns       +0.035 ns
=========================  ==============  ==============

The figures after the fix come from ``signoff run --only slack,electrical``
on a build of commit ``71d0813``; run 013 is the clean sign-off with the fix. The top's
other figures of this run were an outline of 6,065,554 um2 (aspect 3.294),
981,939 um2 of cells, 266.9 mW at the typical corner and an IR drop of
0.26%. The tile-link check on this build read setup +1.366 ns and hold
+0.609 ns at the slow corner, hold +0.216 ns at the fast one, and
hold-buffer shares of 0.49% in the tile and 0.17% in the top.
