========================================
Run 005: first whole sign-off of the top
========================================

The top was built from a clean build with the flow of commit ``912bc8e`` and
signed off whole from a copy of that build (``-D build=build/snap3``), with
the tile abstract and GDS that run 004 signed off. Of the 31 checks that
apply, 29 passed and the run ended with SIGNOFF FAIL on ``electrical``
alone. DRC, LVS, the levels check against the signed-off tile, the goals and
slack at every corner and mode all passed. The figures were recorded.

One address pin of a coverage SRAM missed its slew limit at the slow
corner, in both modes:

::

    FAIL  electrical   17 of 19 items passed, 199 s
          fail slew/func/slow_1p08V_125C: 1 pins over; worst
          u_render.g_buffer[1].g_subrow[0].u_sram.u_macro/A_ADDR[6]
          0.6442 ns (at most 0.5952)

The pin is driven straight by the address multiplexer gate
(``sg13g2_o21ai_1``), for which the kit has no larger size. The flow's own
extraction put the slew just under the limit, and sign-off extracts the slow
corner at 1.12 times the nominal capacitance. A first repair by
``repair_design`` with a 15% margin resized 19 cells and left this pin at
0.644 ns. The slew repair stage (commit ``462c3b5``) therefore also puts a
``sg13g2_buf_4`` in front of every SRAM input that a smallest-size gate
drives, 153 pins, and routes them incrementally. A sign-off run of the
electrical and slack checks on the repaired top passed both (setup
+0.241 ns, hold +0.008 ns).

The main figures of the run are given below.

=======================  =================================
figure                   value
=======================  =================================
die                      4,536.48 x 1,402.38 um (6.36 mm2)
outline aspect           3.23
cells, all levels        123,666
top cell area            1,006,179 um2
utilization              75.1% (macros and tiles included)
setup slack              +0.301 ns
hold slack               +0.008 ns
clock latency            3.55 ns
clock skew               0.415 ns
port skew                0.219 ns
IR drop                  0.26%
power (typical)          267.3 mW (200.2 mW in the tiles and SRAMs)
wire length              3.93 m
=======================  =================================

.. image:: images/005-top-place.png
   :width: 640
