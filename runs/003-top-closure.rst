=================================
Run 003: closure of the top level
=================================

The first full pass left the top with three faults: the synchronized reset
reached ``u_tile3`` 0.66 ns late at the clock tree, hold buffers took 2.58%
of the top's cell area against the 2% limit, and the tile channels were
20.16 um against the 20 um limit. The runs B0 to B3 of the run table fixed
them on the RTL of commit ``81d0dbb``.

The reset synchronizer sat at the west edge, so its output crossed 3.5 mm to
the east registers and the last tile. It is now fixed in the north band at
the middle of the die (2268.0, 1379.7 um), and repair buffers the
distribution. Recovery and removal at route:

======================  ========  ========
check                   slow      fast
======================  ========  ========
recovery, worst         +0.909    +4.046
recovery, u_tile3       +1.570    +4.313
removal, worst          +1.151    +0.448
removal, tile rst_n     +0.818    +0.292
======================  ========  ========

Of the 2,215 hold cells of run B2, 1,689 were added only at routing. The
global router had taken the clock nets through crowded Metal2 and Metal3
gcells, and one clock buffer then took 0.32 ns at the fast corner, about
0.5 ns of skew into gated branches. The top's clock nets now route on Metal4
and Metal5. The scan chains, stitched by location before the tree existed,
hopped between clock branches; they are now reordered after the tree by clock
leaf. Each fix was tried alone from the placement of B2 before both went into
the flow.

================================  ======  ========  ==========
change                            WNS     hold      hold share
================================  ======  ========  ==========
none (B2)                         +0.414  +0.029    2.52%
scan reorder by clock leaf        +0.393  -0.005    1.77%
and clock nets on Metal4, Metal5  +0.188  +0.046    0.54%
both in the flow (B3)             +0.380  +0.045    0.54%
================================  ======  ========  ==========

Clock latency fell from 2.44 to 3.82 ns to 1.99 to 3.33 ns, and the spread
of the registers from 574 to 508 ps. The SRAM early tap moves a buffer one
level up the tree when its lead falls short, and every SRAM clock now leads
the register mean by 0.555 to 0.663 ns (0.40 to 0.86 ns before). A name
clash between each early-clock buffer and its net, which had dropped their
parasitics from the SPEF, was fixed. The channels are 19.68 um (41 sites).

The read paths of the SRAM groups at the slow corner after routing are
listed below. Hold into the macros is +0.045 ns at worst, at the fit sums.

================  ======
read path         slack
================  ======
coverage          +0.997
line buffers      +0.846
fit sums          +0.866
gain table        +0.857
================  ======

The top's own logic starts at 36.7% of its free core area. Narrowing the
west region by 88 um (run B1) placed the renderer at 75% and overflowed
global routing with 3,336 edges, so its width was restored. The die height
follows the tile row, and the line-buffer and east regions are as wide as
their two-port macros with little logic. The 62% start is open.

The tile was rebuilt with the same flow and signed off again (run 003 of the
run table, stopped after the timing group). Its blur stage missed setup by
0.023 ns at sign-off where the flow read +0.020 ns, because sign-off extracts
the slow corner at 1.12 times the nominal capacitance. Run C adds a setup
repair margin of 0.06 ns at the tile's routing stage, which gives +0.250 ns.

.. image:: images/003-top-place.png
   :width: 640

Not run here: IR drop of the top (only the grid's connectivity), and the
flat timing across the hierarchy beyond the project's tile-link and port-skew
checks, which passed (tile links: setup +1.349 ns slow, hold +0.219 ns fast;
port registers within 0.425 ns slow and 0.157 ns fast).
