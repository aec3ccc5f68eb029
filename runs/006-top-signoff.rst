=======================
Run 006: top signed off
=======================

The top was taken from run 005's build with the slew repair stage of commit
``462c3b5`` run on its routed database (153 SRAM inputs buffered, 19 cells
resized), and signed off whole from the same copy of the build that run 004
signed off for the tile (``-D build=build/snap3``). The run ended with
SIGNOFF PASS, and its figures were recorded in ``runs/signoff.csv``.

::

    PASS  electrical   19 of 19 items passed, 195 s
    PASS  slack        48 of 48 items passed, 218 s
    PASS  lvs          13 of 13 items passed, 1332 s
    PASS  drc          3 of 3 items passed, 1445 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rrc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures before and after the slew repair are compared below.

=======================  =============  =============
figure                   run 005        run 006
=======================  =============  =============
electrical               1 pin over     passed
setup slack              +0.301 ns      +0.241 ns
hold slack               +0.008 ns      +0.008 ns
top cell area            1,006,179 um2  1,008,326 um2
clock latency            3.55 ns        3.55 ns
clock skew               0.415 ns       0.413 ns
port skew                0.219 ns       0.218 ns
IR drop                  0.26%          0.26%
power (typical)          267.3 mW       267.4 mW
=======================  =============  =============

Setup slack in the functional mode is +0.241 ns at the slow corner and
+2.472 ns at the fast one; hold slack is +0.155 ns at the slow corner and
+0.008 ns at the fast one. The goals of the specification (outline area and
aspect, row interval, sustained rows, latency) all passed. The top's DRC ran
without the kit's extra rules, as the configuration states; density rules
were not checked.

Checked separately on the same build: flat timing across the hierarchy,
tile-to-tile slack, hold-buffer share and port-register skew (README), the
scan shift through all eight chains of both levels, and the equivalence of
both levels' last netlists to the RTL.

.. image:: images/top-final.png
   :width: 640
