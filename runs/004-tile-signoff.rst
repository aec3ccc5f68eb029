============================================
Run 004: tile signed off on the current flow
============================================

The tile was rebuilt from a clean build with the flow of commit ``912bc8e``
(setup repair margin of 0.06 ns at routing) and signed off whole from a copy
of that build (``-D build=build/snap3``). The run ended with SIGNOFF PASS,
and its figures were recorded in ``runs/signoff.csv``. The same build gives
the tile abstract of the top's sign-off run.

The setup miss of run 003 (-0.023 ns on the blur stage at the sign-off
extraction) is gone. The figures before and after are compared below.

=====================  ===========  ===========
figure                 run 002      run 004
=====================  ===========  ===========
setup slack            +0.005 ns    +0.199 ns
hold slack             +0.083 ns    +0.071 ns
cell area              412,986 um2  413,493 um2
utilization            67.4%        67.4%
IR drop                0.26%        0.29%
power (typical)        27.6 mW      27.6 mW
clock latency          1.26 ns      1.26 ns
port skew              0.051 ns     0.057 ns
=====================  ===========  ===========

Every check passed: lock, design, size, structure, placement, grid,
antenna, bench, coverage, crossings, equivalence, RTL match, parasitics,
electrical, corners, slack (42 items over both modes and three corners),
exceptions, clocks, constrained, sdc, routing, gate-level simulation,
mutants, power, IR drop, LVS and DRC. Density rules were not checked, and the
run says so.

.. image:: images/004-tile-final.png
   :width: 200
