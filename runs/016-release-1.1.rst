===================================================================
Run 016: release 1.1, the flag ECO on the routed release 1.0 tile
===================================================================

Release 1.1 flags a pixel bright when its difference is at or above the
bright threshold, and dark when the negated difference is at or above the
dark threshold (specification, section 3.3). Release 1.0 flagged only
differences strictly above. The change is made as an ECO on the routed
release 1.0 databases: the 1.0 RTL, bench, model and flow are unchanged, and
``make`` still builds release 1.0 as run 015 did.

This record gives the patch, the bench's directed stimulus, the synthesized
difference, the layout patch and its timing, the attempts to keep the
router off neighbouring wires, and the verdicts of the release run.

1. Patches
==========

``eco/`` holds three patches, which ``make eco-rtl eco-src`` applies to a
copy of the sources under ``build/eco/src``:

- ``rrc_compare.patch``: ``>`` becomes ``>=`` in both flags of
  ``rrc_compare``.
- ``rrc_model.patch``: the same rule in the model, and five threshold
  frames at the end of the bench run ``frames`` in the case generator.
- ``rrc_tb.patch``: a ``+cases=`` plusarg (default ``tests/cases/``), so
  that the copy's bench reads the regenerated cases from the build folder.

The copy's cases are regenerated there, and ``build/eco/design`` holds the
design descriptions that the release 1.1 sign-off configurations read.

2. Directed stimulus
====================

The threshold frames hold no spans, so the blur is 0, every refresh keeps
the initial gain and offset, and each pixel is predicted at the initial
offset. Both thresholds of a frame are equal and written by configuration
records. Every row puts each listed difference on all 8 pixel positions of
a beat, that is both lanes of every tile, and the generator asserts it.

=========  ==========  ==========================================
threshold  prediction  differences
=========  ==========  ==========================================
0          512         -1, 0 and 1
1          512         -2 to 2
341        512         -342 to -340 and 340 to 342
1023       0           1022 and 1023 (bright only)
1023       1023        -1023 and -1022 (dark only)
=========  ==========  ==========================================

A difference of 1024 or -1024, one above a threshold of 1023, cannot be
reached, since gray and prediction both lie in 0 to 1023. These two points
are not tested. The run ``frames`` grew from 11,067 to 21,307 cycles; the
twelve runs together took 8.0 s against 6.5 s before, each run measured
alone on the build machine (fastest of three).

``make eco-bench-fault`` runs the two crossed benches through the sign-off
command's bench, and passes only if both fail, every error being a flag
with the same difference:

- the release 1.1 bench and cases on the 1.0 RTL: 39,184 errors, every one
  a missing flag;
- the release 1.0 bench and cases on the release 1.1 RTL: 5,322 errors,
  every one an extra flag.

===========  ==================  ==================
run          1.1 bench, 1.0 RTL  1.0 bench, 1.1 RTL
===========  ==================  ==================
workload     1,624               1,624
late_row     59                  59
deadline     161                 161
frames       34,309              447
reset        129                 129
fit          411                 411
ready        37                  37
gaps         301                 301
tuser_drop   1,410               1,410
render_mix   647                 647
render_late  58                  58
frame_seam   38                  38
total        39,184              5,322
===========  ==================  ==================

The runs other than ``frames`` fail equally on both, on the random
differences that land on a threshold. In ``frames``, the 447 are such
differences of the run's 1.0 frames, and the other 33,862 on the 1.0 RTL
are the at-threshold pixels of the threshold frames.

3. Synthesized difference
=========================

The patched tile synthesizes to 23,144 cells against 23,051. Synthesis
restructures logic that the change does not reach: 778 of the 8,946
register inputs and outputs have another cone. ``flow/eco_patch.py``
simulates both netlists' cones on the same 65,536 random leaf values and
finds 4 whose functions differ, the flag bits of the result register:

==========================  ==============
register input              bit
==========================  ==============
``u_ports.res_data[89]``    lane 0 bright
``u_ports.res_data[90]``    lane 0 dark
``u_ports.res_data[102]``   lane 1 bright
``u_ports.res_data[103]``   lane 1 dark
==========================  ==============

Their new cones hold 138 gates, read from 42 registers (the 22 difference
bits of both lanes and the 20 threshold bits). Their old cones hold 87
gates, none of which reaches another register.

=================  ===  ===
cell               new  old
=================  ===  ===
sg13g2_a21o_1      2    -
sg13g2_a21oi_1     25   6
sg13g2_a221oi_1    14   18
sg13g2_a22oi_1     4    6
sg13g2_and3_1      1    -
sg13g2_inv_1       22   23
sg13g2_nand2_1     3    -
sg13g2_nand2b_1    -    1
sg13g2_nand3_1     1    2
sg13g2_nand3b_1    1    -
sg13g2_nand4_1     1    -
sg13g2_nor2_1      23   12
sg13g2_nor2b_1     3    -
sg13g2_nor3_1      8    4
sg13g2_nor4_1      2    -
sg13g2_o21ai_1     9    10
sg13g2_or2_1       1    5
sg13g2_xnor2_1     16   -
sg13g2_xor2_1      2    -
total              138  87
=================  ===  ===

The simulation proves nothing. The patched layout is proved equal to the
patched RTL by the project's equivalence check and by the sign-off
command's ``equiv`` (against the patched synthesis) and ``rtl``.

4. Layout patch
===============

``flow/eco_tile.tcl`` reads the routed 1.0 tile (stage ``route``) and:

- adds the 138 gates, on the nets of their registers, and moves the four
  register inputs to them;
- sweeps the gates that drive nothing any more: the 87 of the old cones,
  and no repair buffer, which the old cones had none of;
- places each new cell at the mean of the cells on its nets, takes the fill
  out, locks every start cell and legalizes the new cells into free sites;
  the fill returns under its own name where no new cell stands (110 fill
  cells removed) and new fill ``ECO_FILL_*`` closes the gaps (76 added);
- takes the wires off the 42 register outputs whose loads changed, routes
  globally and then in detail, incrementally;
- fails if a start cell moved, the router leaves a violation, a net breaks
  the antenna rule or a scan connection (``SCD``, ``SCE``) changed.

Result: 138 cells added, 87 removed, 0 resized, 0 start cells moved, 0
router violations, 0 antenna violations, scan connections unchanged. In
the release run the stage took 10 s, and ``make eco`` 102 s with the
copy's cases, the views, the GDS of both levels, the top's synthesis and
the start databases.

The sign-off command's ``frozen`` check counts 305 nets rerouted: the 138
new nets, the nets of the 87 removed gates, the 42 register outputs, and
38 other nets whose wires the detailed router moved: its first pass left
273 violations around the new cells, which its second pass cleared. Of
the 38, five are output ports (``e_res_o[0]``, ``[27]``, ``[28]``,
``[38]``, ``[51]``) and five are clock nets of ``u_config`` and
``u_ports``.

Targets of the ECO, set as goals of ``signoff/rrc_tile-eco.toml``:

===============  ======  =============================================
figure           goal    derivation
===============  ======  =============================================
cells_added      <= 138  gates of the new cones
cells_removed    = 87    gates of the old cones that reach no other
                         register
cells_moved      0       every start cell locked
cells_resized    0       no sizing in the patch
nets_rerouted    <= 320  138 + 87 + 42 = 267 nets of the difference,
                         and a fifth more (53) for neighbours that the
                         router moves
===============  ======  =============================================

Timing of the changed paths, the flow's extraction, before (1.0 route) and
after the ECO, in ns:

==============  ============  ============  ============  ============
register input  setup slow    setup fast    hold slow     hold fast
==============  ============  ============  ============  ============
res_data[89]    3.54 / 2.27   5.18 / 4.67   0.68 / 0.85   0.24 / 0.31
res_data[90]    4.00 / 1.94   5.36 / 4.51   0.73 / 0.91   0.26 / 0.33
res_data[102]   3.58 / 2.94   5.19 / 4.94   0.67 / 0.73   0.24 / 0.26
res_data[103]   4.07 / 1.86   5.39 / 4.46   0.70 / 0.80   0.25 / 0.29
==============  ============  ============  ============  ============

The new cones are deeper and their cells stand up to 136 um apart
(x 407 to 455 um, y 283 to 420 um), which costs up to 2.2 ns of the 3.5 to
4.1 ns margin. The tile's worst paths lie elsewhere: the flow's worst
slack is +0.233 ns setup and +0.041 ns hold before and after.

The abstract written from the ECO'd tile equals the 1.0 one in size,
class, site, its 1,361 pins (direction, use and 1,385 shapes) and its 5
obstruction shapes (``flow/lef_compare.py``, which fails on a moved pin:
``make eco-lef-fault``). The antenna areas of four output pins differ,
because the router moved their wires inside the tile:

=============  ===============================  ===============================
pin            release 1.0                      release 1.1
=============  ===============================  ===============================
e_res_o[0]     metal 3.741 on Metal3            metal 5.265 on Metal3
e_res_o[27]    metal 7.989 on Metal3            metal 0.478 on Metal4, cut
                                                0.0361 on Via3
e_res_o[38]    metal 12.561 on Metal3           metal 13.233 on Metal3
e_res_o[51]    metal 7.005 on Metal3            metal 7.581 on Metal3
=============  ===============================  ===============================

The top is judged with the new values: its antenna check passed.

.. image:: images/016-eco-window-1.0.png
   :width: 320

.. image:: images/016-eco-window-1.1.png
   :width: 320

The window x 395 to 470 um, y 275 to 430 um of the routed tile before
(first) and after the ECO (``make eco-images``).

5. Attempts to keep the router off other wires
==============================================

Each attempt is a variant of the stage, judged by the start nets whose
wires changed (84 with the kept stage, counted from the two DEFs) and by
whether the router ended clean:

=====  ==============================================  ======================================
try    change                                          result
=====  ==============================================  ======================================
K1     every other net held as fixed special wires     38 to 43 violations from the second
       during detailed routing                         pass on, 98 at the end (8.5 min); the
                                                       stage failed
K2     ports' and clock nets held so                   7 violations in most passes, 34 at the
                                                       end (19 min); the stage failed
K3     new cells no further east than 400, 380 and     180, 189 and 186 start nets changed;
       350 um                                          changed-path slack 0.41, 0.36, 0.14 ns
K4     one or two free sites beside each new cell      80 and 93 start nets changed, 9 and 15
                                                       port nets among them
K5     the router's don't-touch flag on ports' and     no effect: 84 start nets changed
       clock nets
=====  ==============================================  ======================================

The kept stage places the cells unheld at their nets' means. The moved
port wires change only the antenna figures above; the moved clock wires
are inside the tree, whose cells and sinks the frozen check finds
unchanged.

6. The top
==========

The top keeps its routed 1.0 database. ``flow/eco_top.tcl`` reads it with
the release 1.1 tile abstract and Liberty and writes the ECO build's DEF,
equal to the 1.0 DEF byte for byte, and ``flow/gds.py`` merges it with the
release 1.1 tile. The sign-off command's ``frozen`` check takes the 1.0
layouts as databases (``make eco-start``, since it reads no database of the
router's schema) and finds 0 changes on the top's netlist, placement,
clock tree, base layers, pins, pin order, outline and every routing layer.

The top is synthesized again from the patched sources with the new tile
views as the reference of its equivalence: 39,342 cells against 39,278,
because synthesis is timing-driven and the tile's Liberty moved. The
sign-off command's ``equiv`` proves the 1.0 top netlist equal to it.

7. Release run
==============

``make signoff`` ran from a clean checkout of commit ``46299c6`` with an
empty build folder. It rebuilt release 1.0 to GDS, signed off its tile and
top, ran the project's checks on it, applied the ECO, signed off the ECO
build at both levels and ran the checks on it; every sign-off wrote its
figures into ``runs/signoff.csv``. It took 85 minutes. Its summary:

::

    pass  build                    242 s  
    pass  signoff-tile             609 s  SIGNOFF PASS rrc_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    pass  signoff-top             1252 s  SIGNOFF OPEN rrc_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    pass  check-floorplan-tile       4 s  11 passed, 0 failed
    pass  check-floorplan-top       10 s  17 passed, 0 failed
    pass  check-xcheck               2 s  xcheck: PASS
    pass  check-port-skew          147 s  3 passed, 0 failed
    pass  check-tile-links         144 s  7 passed, 0 failed
    pass  check-flat-timing        143 s  5 passed, 0 failed
    pass  check-scan-tile            3 s  scan: PASS
    pass  check-scan-top            16 s  scan: PASS
    pass  check-equiv-tile          12 s  check-equiv-tile: PASS, rrc_tile/route/route.v equal to the RTL in 11 s
    pass  check-equiv-top           12 s  check-equiv-top: PASS, rrc_top/eco/eco.v equal to the RTL in 10 s
    pass  check-handoff-1.0         49 s  check-handoff: 17 passed, 0 failed
    pass  eco                      102 s  
    pass  signoff-tile-eco         627 s  SIGNOFF PASS rrc_tile-eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    FAIL  signoff-top-eco         1291 s  SIGNOFF FAIL rrc_top-eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, faults, record
    pass  check-xcheck-eco           2 s  xcheck: PASS
    pass  check-equiv-tile-eco      31 s  check-equiv-tile: PASS, rrc_tile-eco/route/route.v equal to the RTL in 29 s
    pass  check-equiv-top-eco       11 s  check-equiv-top: PASS, rrc_top/eco/eco.v equal to the RTL in 9 s
    pass  check-scan-tile-eco        4 s  scan: PASS
    pass  check-scan-top-eco        13 s  scan: PASS
    pass  check-tile-links-eco     122 s  7 passed, 0 failed
    pass  check-flat-timing-eco    121 s  5 passed, 0 failed
    pass  check-port-skew-eco      107 s  3 passed, 0 failed
    pass  check-handoff-eco         38 s  check-handoff: 17 passed, 0 failed
    25 passed, 1 failed

The ECO top failed on the outline goal alone:

::

    FAIL  goals        10 of 11 items passed, 0 s
            fail die_area_um2: 6.0656e+06 (at most 5.33e+06)
    SIGNOFF FAIL rrc_top-eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, faults, record

The pending list named the goal for the configuration ``rrc_top``, and the
ECO's configuration ``rrc_top-eco`` is a name of its own. Commit
``38cf107`` adds its row, with the same cause, and the ECO top's sign-off
was run again on the same build, as ``make signoff`` runs it (22 minutes):

::

    PASS  frozen       20 of 20 items passed, 445 s
    OPEN  goals        10 of 11 items passed, 0 s
            fail die_area_um2: 6.0656e+06 (at most 5.33e+06) [open: release 1.1 keeps the outline of release 1.0, ...]
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rrc_top-eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

The ECO tile's frozen table and goals, condensed from its report:

::

    PASS  frozen       4 of 4 items passed: pins, pin_order, outline, clock_tree, 0 changes each
    PASS  goals        6 of 6 items passed
            cells_added 138 (at most 138); cells_removed 87 (at least 87, at most 87)
            cells_moved 0 (at most 0); cells_resized 0 (at most 0); nets_rerouted 305 (at most 320)
    SIGNOFF PASS rrc_tile-eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record

The main 1.0 figures equal run 015's. The ECO build's figures against 1.0's:

==================================  =================  =================
figure                              release 1.0        release 1.1
==================================  =================  =================
setup, tile, slow corner            +0.192 ns          +0.192 ns
hold, tile                          +0.053 ns          +0.053 ns
setup, top, slow corner             +0.341 ns          +0.341 ns
hold, top                           +0.055 ns          +0.055 ns
power, tile, typical corner         27.32 mW           27.37 mW
power, macro, typical corner        265.96 mW          266.15 mW
IR drop, tile / top                 0.30% / 0.26%      0.30% / 0.26%
synthesis, tile / top cells         23,051 / 39,278    23,144 / 39,342
coverage, top lines / branches      99.15 / 99.38%     99.15 / 99.38%
mutants, top all / control          100 / 90%          100 / 90%
mutants, tile all / control         93.3 / 90%         93.3 / 90%
tile links setup slow / fast        +1.323 / +4.299    +1.324 / +4.299
tile links hold slow / fast         +0.440 / +0.128    +0.435 / +0.126
flat setup slow / fast              +0.615 / +4.026    +0.615 / +4.026
flat hold slow / fast               +0.859 / +0.321    +0.859 / +0.321
port skew slow / fast               0.369 / 0.193      0.369 / 0.193
hold buffers, tile / top            0.33% / 0.20%      0.33% / 0.20%
==================================  =================  =================

The ECO top's synthesis count is that of its reference; the top keeps the
1.0 netlist of 39,278 cells. The ECO's checks read the ECO build: the
tile's netlist and parasitics from ``rrc_tile-eco/route``, the patched
sources from ``eco/src``, and the 1.1 hand-off views.

8. Release bars
===============

The release bars of the sign-off command were run on each level of the
same build after the runs above, the tile first:

::

    signoff run signoff/rrc_tile-eco.toml -D build=BUILD --release
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rrc_tile-eco: 30 passed; not applicable: macros, rebuilt, levels, faults

    signoff run signoff/rrc_top-eco.toml -D build=BUILD --release
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        10 of 11 items passed, 0 s
            fail die_area_um2: 6.0656e+06 (at most 5.33e+06) [open: release 1.1 keeps the outline of release 1.0, ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL rrc_top-eco (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

The tile passes the release bars. The top fails them on the outline goal
alone, which the release bars do not admit as an open row. They took 8 and
23 minutes.
