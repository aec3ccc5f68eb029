=============================================
Run 018: release 2.1
=============================================

Release 2.1 keeps the function, outline and targets of release 2.0. It
answers the survivors of the sign-off command's mutant draw with bench runs
or proofs, drops the diodes that the routed top's ECO stage put beside the
tile inputs, reads the abstracts' antenna data back at hand-off, runs the
co-simulations in the project's simulator and measures the density of the
released layout.

Mutants
=======

The sign-off draw of release 2.0 left seven survivors, four at the top and
three at the tile. Each is listed below with the check that now answers it.
A proof compares the RTL with a mutated copy in a miter from a start of
zeros, the reset that the sign-off command's mutant check applies, with
``scan_en`` held at 0 and every other input free, and is unbounded (``pdr``
after register correspondence), so no depth needs justifying.

=====  ======  ==============================================  =====================================
level  mutant  change                                          answer
=====  ======  ==============================================  =====================================
top    95      solver's gain-stage busy flag never reset       gain table's reset rule, run
                                                               ``reset`` (``check-mutant-runs``)
top    100     window's line-buffer write enable stuck at 1    case ``line_stall`` after ``gaps``
                                                               (sign-off bench, ``check-mutant-runs``)
top    102     gain table's collision hold never asserted      open, not equivalent, not caught
top    108     window sequencer's ``pass_first`` never reset   proof (``check-mutant-proofs``)
tile   25      camera's last flag inverted in the tile ports   proof (``check-tile-mutants``)
tile   99      ``rows_valid`` never reset                      proof (``check-tile-mutants``)
tile   104     compare's valid stuck at 1 in the threshold     proof (``check-tile-mutants``)
               load
=====  ======  ==============================================  =====================================

Mutant 100 is caught by the sign-off bench itself, and the sign-off run of
the release build lists 95, 102 and 108 as the top's survivors (17 of 20
control mutants caught, 85%). The tile's three stay survivors of its draw
(18 of 20, 90%), as the proofs cannot replace them in the sign-off count.

Mutant 95 hands off one stale update after a reset in mid-computation, and
the gain table writes its memory before the first window reads it. In the
bench runs the outputs at the ports are the same, because the first window
sets every region's initial flag again. The sign-off bench may not look
inside the design, so the rule that the table's memory takes no write between a
release of reset and its first read (interface specification, section 4.1)
is checked by ``checks/gain_table_reset_check.sv``, bound to the table's
memory in the project's simulations. ``check-mutant-runs`` now starts every
register at zero and requires the mutant to fail the run ``reset`` there:

::

          95           test=reset                         0.9 s  2 failed assertions, first gain_table_reset_check.sv:50 rrc_tb.dut.u_window.u_gain_table.u_table.u_macro.gain_table_reset.no_write_before_read
    PASS  95           killed by test=reset
    check-mutant-runs: 6 mutants killed, 2 runs passed on the RTL

From an unknown start the mutant fails that run anyway, because the flag
stays unknown, and says nothing about the bench. Its fault case requires
the mutant to survive the same run without the reset check, and
``check-assertions-fault`` requires a gain table whose held-update flag
resets to 1 to break the rule. ``check-assertions`` checks the rule in all
12 bench runs on the RTL.

Mutant 108 is proved on the window with the gain table cut out and on the
gain table alone, each proof showing what the other takes as given, in
about 20 s. Mutants 25 and 104 are proved over the camera input, the reset
synchronizer and the four tiles, each changed, where the sign-off run puts
them. Mutant 99 is proved in two parts: a miter of the same array shows the
blur stage's valid equal in every cycle and its data equal whenever it is
valid, and a check of the netlist shows that ``rows_valid`` reaches nothing
else and that nothing reads the blur data while the valid is low. Each
proof has a fault case that must fail: a real difference, an edit that
matches nothing and a proof given no time.

Mutant 102 removes the hold that the gain table takes when an update meets
a read of its own region. No bench run reaches that meeting (next section).
Every scope smaller than the whole top frees an input on the update or the
read path that can make the two meet, and the miter of the whole top
(35,905 registers) had no verdict after 300 s. A chain of smaller proofs
failed at its link from the camera's beat count to the fit sums' region,
which follows ``s_cam_tlast`` instead (section on the camera's last flag
below). With one more ``s_cam_tlast`` on beat 200 of camera row 20 in a copy
of the run ``workload``, updates meet reads three times, and the mutant
writes the gain table's memory one cycle early at 6 of 33,948 cycles. The
outputs at the ports stayed the same as the RTL's in that copy. The mutant
is therefore not equivalent, and it is not caught. It stays open in
``tb/pending``.

Held gain-table update
======================

The gain table relies on the solver holding an update's data for at least
five cycles after its valid (review case A8). No bench run holds an update.
The hold is taken only when an update meets a read of its own region, and
the RTL assertion ``update_in_time``, which fails on exactly that meeting,
holds in all 12 bench runs (``check-assertions``). Within the timing of the
specification, sections 6.4 and 6.5, an update is written before the next
row reads its region, so a legal stream cannot reach the hold. That bound
is not proved. A miter of the whole top for mutant 102, which removes the
hold, had no verdict after 300 s. Case A8 stays open, and only the window's
co-simulation, whose random stimulus lies outside the specification's
timing, exercises the held update.

Camera's last flag
==================

The chain of proofs for mutant 102 showed that the fit sums take each
beat's region from ``s_cam_tlast``: ``rrc_fit_sums`` sets its count to 0
after every beat that carries the flag. The specification, section 4.1,
says that inside a camera frame the flag is only copied to the result and
changes no beat count, and the reference model follows it. A copy of the
bench with one more ``s_cam_tlast`` on beat 200 of camera row 20 in the run
``workload`` failed:

::

    ERROR cycle 6438: row 20 (frame row 12) beat 200 m_res_tlast 1 expected 0
    ERROR: .../rtl/rrc_gain_table.sv:175: [ProcAssertFail] immediate assertion failed
    ERROR cycle 6698: row 21 (frame row 13) beat 204 pixel 1632 expected diff 8 bright 0 dark 0, got diff 75 bright 1 dark 0
    BENCH FAIL 92693 errors

The first error is the expected difference of the copied flag, which the
bench's expected results leave out. The others are real: the regions of
the rest of row 20 are summed as regions 0 to 54, the fits of the following
rows carry them, and line 175 is the assertion ``update_in_time``. The same
copy passes without the extra flag. Release 2.1 changes no function, so the
RTL keeps this defect, the integration notes require ``s_cam_tlast`` only
on beat 255 of each row, and the item is open in ``tb/pending``. The copy of
the bench lived in a build folder and is not part of the project, and no
test in the project covers the case.

Antenna data and diodes
=======================

The tile abstract of release 2.0 already carried the antenna data of its
pins. The LEF of the abstract stage is identical in both builds: 648 inputs
with gate area, 678 outputs with diffusion area, and 33 inputs that reach
no gate. The statement of run 017 that the abstract had no gate area was
wrong, and the cause of the antenna that the first 2.0 release run found at
``u_tile0/w_cam_i[37]`` (commit ``13dc8ef``) is not known. It did not
return in either release build.

The abstract stage now queries each pin's gate and diffusion area in the
routed tile and compares them with the LEF that the abstract writer gives:

::

    antenna: 1359 signal pins, 648 with gate area, 678 with diffusion area, 1326 areas as written, 0 added
    antenna: 33 pins reach no gate or driver, such as w_fit_i[76]

The route and ECO stages run the router's antenna check after detailed
routing, with up to three repair rounds, and the ECO stage no longer puts a
diode beside the 499 top-driven tile inputs. The route stage is the same
in both releases (its DEF is identical), and its repair placed 59 diodes:

::

    [INFO GRT-0012] Found 187 antenna violations.
    [INFO GRT-0302] Inserted 189 jumpers for 187 nets.
    [INFO GRT-0012] Found 128 antenna violations.
    [INFO GRT-0302] Inserted 100 jumpers for 128 nets.
    [INFO GRT-0015] Inserted 59 diodes.
    [INFO GRT-0012] Found 0 antenna violations.
    route: 0 antenna violations after detailed routing
    eco: 0 antenna violations after detailed routing

The diodes of the two release builds, counted in the final DEF, are
compared below. The 2.0 build was rebuilt from its release commit
``a63b042`` with an empty build folder for this count.

==========================  ===========  ===========
figure                      release 2.0  release 2.1
==========================  ===========  ===========
diodes, route stage         59           59
diodes, ECO stage           499          0
diodes in the macro         558          59
top's cell area (um2)       938,076      935,316
sign-off antenna check      pass         pass
==========================  ===========  ===========

``make check-handoff`` counts the antenna data of both abstracts and
recomputes the areas from the final netlists and the cell views:

::

    pass  antenna            rrc_top 160 inputs with gate area, 117 outputs with diffusion area, 0 pins with neither; rrc_tile 648 inputs with gate area, 678 outputs with diffusion area, 33 pins with neither

``make check-handoff-fault`` strips the antenna statements from a copy of
the tile abstract and requires the check to fail on it.

The sign-off command's antenna check runs the router's check on the top's
routed database, where each tile is its abstract, as the route stage's own
check does. To see the nets that cross into a tile on the merged layout, the
kit's antenna deck was run once on the top's final GDS, tiles and SRAMs
merged, in a copy whose diode credit was narrowed to a diode on the same
net (the copy lived in the build folder and is not part of the project).
It ran for 2,309 s and reported no violation on release 2.1.

Co-simulations
==============

The window and renderer co-simulations against release 1.1 run in the
project's simulator instead of Verilator. In the build of commit
``e334934`` the window's co-simulation took 11 s and the renderer's 18 s,
each build included, and both passed:

::

    area-window-cosim: PASS 2000000 cycles, seed 3, 475 frames, 262 late aborts, 1276774 windows, 60764 updates, 72 held
    area-render-cosim: PASS seed 4, 5000000 cycles

The window's co-simulation keeps the RTL's assertions off, because its
random stimulus lies outside the specification's timing and breaks
``update_in_time`` by design, and it starts from zeros. The counts in the
review table (cases A4 to A14) are those of these runs.

Density
=======

The kit's density deck (density rules only, 4 threads) ran to its end on
the top's GDS of each release build, in 1,336 s on release 2.1 and
1,694 s on release 2.0. Windows are 800 by 800 um and step by 400 um,
30 of them over the outline. The table gives each layer's density over the
outline, the number of windows under the window minimum of 25%, and the
lowest of those windows.

=========  ============  ===========  =======  =======  ==========  ==========
layer      global rule   window rule  2.0      2.1      2.0 under,  2.1 under,
                                                        lowest      lowest
=========  ============  ===========  =======  =======  ==========  ==========
Activ      35% to 55%    25% to 65%   35.14%   35.13%   none        none
GatPoly    at least 15%  -            20.63%   20.65%   -           -
Metal1     35% to 60%    25% to 75%   30.67%   30.66%   1, 24.8%    1, 24.8%
Metal2     35% to 60%    25% to 75%   16.80%   16.79%   29, 11.7%   29, 11.7%
Metal3     35% to 60%    25% to 75%   22.38%   22.38%   23, 15.3%   23, 15.3%
Metal4     35% to 60%    25% to 75%   19.45%   19.45%   26, 12.2%   25, 12.2%
Metal5     35% to 60%    25% to 75%   7.38%    7.38%    30, 2.9%    30, 2.9%
TopMetal1  25% to 70%    -            6.81%    6.81%    -           -
TopMetal2  25% to 70%    -            5.89%    5.89%    -           -
=========  ============  ===========  =======  =======  ==========  ==========

Both runs end with the same list of violated rules:

::

    Violated rules are : {'M4Fil.h', 'M1Fil.h', 'M3Fil.h', 'M2.j', 'TM2.c', 'M4.j', 'M1.j', 'M5Fil.h', 'M3.j', 'TM1.c', 'M5.j', 'M2Fil.h'}

The macro carries no fill, so these are the chip's to meet with fill over
the merged layout (integration notes, section 11). Activ stays 0.13 points
above its global minimum without the 499 diodes.

Release run
===========

The release run is ``make signoff`` from a clean clone of commit
``cac3ebd`` with an empty build folder, at 8 threads. It took 2,763 s and
ended with ``19 passed, 0 failed``:

::

    pass  build                    232 s
    pass  signoff-tile             640 s  SIGNOFF PASS rrc_tile: 27 passed
    pass  signoff-top             1255 s  SIGNOFF OPEN rrc_top (not signed off): 29 passed; open: goals
    pass  check-floorplan-tile       4 s  11 passed, 0 failed
    pass  check-floorplan-top        9 s  17 passed, 0 failed
    pass  check-xcheck               2 s  xcheck: PASS
    pass  check-port-skew          101 s  3 passed, 0 failed
    pass  check-tile-links         118 s  7 passed, 0 failed
    pass  check-flat-timing        118 s  5 passed, 0 failed
    pass  check-scan-tile            5 s  scan: PASS
    pass  check-scan-top            17 s  scan: PASS
    pass  check-equiv-tile          24 s  check-equiv-tile: PASS, rrc_tile/route/route.v equal to the RTL in 22 s
    pass  check-equiv-top           12 s  check-equiv-top: PASS, rrc_top/eco/eco.v equal to the RTL in 10 s
    pass  check-handoff             50 s  check-handoff: 18 passed, 0 failed
    pass  check-assertions           5 s
    pass  check-blur-equiv          27 s
    pass  check-mutant-runs          9 s
    pass  check-tile-mutants       117 s
    pass  check-mutant-proofs       16 s

The top's only open item is the outline goal:

::

    OPEN  goals        5 of 6 items passed
            fail die_area_um2: 5.509e+06 (at most 5.33e+06)

The top's final DEF is identical to that of an earlier build of commit
``e334934``, on which the density deck, the stricter antenna deck and the
co-simulations above were run. Release 2.0 and 2.1 are compared below, the
2.0 figures from run 017.

======================================  ==============  ==============
figure                                  release 2.0     release 2.1
======================================  ==============  ==============
tile setup, hold (ns)                   +0.231, +0.076  +0.231, +0.076
top setup, hold (ns)                    +0.426, +0.017  +0.426, +0.017
top's cell area, sign-off (um2)         938,076         935,316
power at the typical corner (mW)        255.44          255.41
IR drop, top                            0.26%           0.28%
port-register skew, slow and fast (ns)  0.493, 0.237    0.491, 0.237
hold buffers, tile and top              0.66%, 0.15%    0.66%, 0.15%
top mutants, all and control            100%, 80%       100%, 85%
tile mutants, all and control           96.7%, 90%      96.7%, 90%
======================================  ==============  ==============

The top's worst hold path is still that from the head register of the
subrow 2 engine into a coverage macro at the fast corner.

.. image:: images/018-top-final.png
   :width: 640

Release bars
============

The release bars of the sign-off command (``signoff run --release``) were
run on each level of the release build after the release run:

::

    SIGNOFF PASS rrc_tile: 28 passed
    FAIL  goals        5 of 6 items passed
            fail die_area_um2: 5.509e+06 (at most 5.33e+06)
    SIGNOFF FAIL rrc_top (not signed off): 30 passed; failed: goals

The top fails on the outline goal alone, because the release bars admit no
open row. The sign-off command's own equivalence check rests on 20,000
random cycles for 52 of the top's 33,272 compare points (the solver's
products), and the project's check proves both routed levels equal to the
RTL in full. A clean clone of commit ``25f0370`` (Release 2.1) with an
empty ``HOME`` passed ``.ci/run`` in 1,354 s with ``ci: 30 passed, 0
failed``.

Not run
=======

- Mutant 102 and review case A8 stay open, and no bench run holds an
  update of the gain table (sections above).
- The fit sums' use of ``s_cam_tlast`` does not meet the specification,
  section 4.1, and no test covers it.
- The proofs of the mutants start from zeros, as the sign-off command's
  mutant check does, and not from every power-up state.
- The tile abstract's antenna data was already in release 2.0, so the
  release 2.0 diodes beside the tile inputs were never needed. The antenna
  that the first 2.0 release run found at ``u_tile0/w_cam_i[37]`` was not
  reproduced, and its cause is not known.
- The stricter antenna deck was run once, on release 2.1 only, and is not
  among the project's checks.
- Density is measured on the macro alone. The chip's fill and its density
  check over the merged layout were not run.
