=============================================
Run 020: release 2.2
=============================================

Release 2.2 fixes the fit sums' use of ``s_cam_tlast`` as a functional ECO
on the routed release 2.1 top. The fit sums restarted their region count at
every beat that carried the fit bus's last flag, a copy of ``s_cam_tlast``,
so one more flag inside a row shifted the regions of the rest of the frame
(run 019). They now count each beat's region from the frame's first beat,
wrapping every 256 beats, as the camera input counts its columns, and the
last flag's register goes (commit ``d4bb6f2``). Within the camera's stream
rule the function is that of release 2.1 bit for bit. The tile is release
2.1's, unchanged.

Uses of the camera flags
========================

Every unit that reads ``s_cam_tlast`` or ``s_cam_tuser``, or a flag derived
from them, was read against the specification, section 4.1, which says that
inside a camera frame ``s_cam_tuser`` is ignored, ``s_cam_tlast`` is only
copied to the result, and neither flag changes the beat count. The uses are
listed below.

===========================  ==========================================  ===========
unit                         use                                         state
===========================  ==========================================  ===========
``rrc_cam_in``               ``s_cam_tuser`` starts a frame only         right
                             outside one, when primed, and is dropped
                             outside one otherwise; ignored inside
``rrc_cam_in``               frame length from the beats (``column``,    right
                             ``rows_left``), no flag read
``rrc_cam_in``               ``s_cam_tlast`` registered and sent on      right
                             the camera bus with accepted beats only
``rrc_tile_ports``           last flag passed to the next tile and to    right
                             the result bus (``res_last``)
``rrc_tile_ports``           first flag, the frame start of the camera   right
                             input and not ``s_cam_tuser``, loads the
                             thresholds and marks the first result
``rrc_fit_products``         last flag copied to the fit bus             right, no
                                                                         longer read
``rrc_fit_sums``             region count restarted at the fit bus's     wrong, fixed
                             last flag
``rrc_res_out``              ``m_res_tlast`` and ``m_res_tuser[0]``      right
                             from the result bus
``rrc_window_sequencer``     a dropped ``s_cam_tuser`` outside a frame   right
                             flags the waiting frame late
===========================  ==========================================  ===========

The fit sums were the only wrong use. A bench case of ``s_cam_tuser`` inside
a frame was added (``tuser_in_frame``): the flag on beat 0 of rows 5 and 14,
on beat 100 of rows 9 and 15, and on the frame's last beat. It passes on the
release 2.1 sources and on the head's, so it shows no second defect. Edited
copies of the camera input, made only for this test, failed it: without
``~frame_active`` in the frame start it gave 1,642 wrong results, and in the
drop 2,048, while the other bench runs passed on both.

Bench runs
==========

``make check-cam-tlast`` runs both cases with the RTL's assertions and the
gain table's monitors in the project's simulator, 4 threads:

===================  ===========  ===========================  ============
case                 sources      wrong results                held updates
===================  ===========  ===========================  ============
``cam_tlast``        release 2.1  5,187 of 18,432, assertions  3 of 635
                                  ``refresh_not_dropped`` and
                                  ``update_in_time`` fail
``cam_tlast``        release 2.2  0 of 18,432                  0 of 596
``tuser_in_frame``   release 2.1  0 of 8,192                   0 of 190
``tuser_in_frame``   release 2.2  0 of 8,192                   0 of 190
===================  ===========  ===========================  ============

Both cases joined the sign-off bench, chained to the runs ``fit`` and
``tuser_drop`` because the bench admits 12 runs. The bench took 13.8 s at
the top and 14.0 s at the tile, against 11.1 s before. The row
``cam-tlast-mid-row`` left ``tb/pending``, and ``check-cam-tlast`` reports
both items closed. Its fault case fails on the run of the release 2.1
sources, a run without the testbench, a log cut before its verdict, a
time-out, and a passing run with the row listed again.

Synthesized difference
======================

The top's stages up to the slew ECO build release 2.1 from its own sources,
a copy of the head's with ``eco/release-2.1.patch`` applied, and reproduce
its layout. The head's sources are synthesized again with the same script.
``flow/eco_patch.py`` takes each register input, macro input and output
port of both netlists as an endpoint and simulates its cone on 65,536 random
vectors of its leaves, the same in both (seed 1):

::

    endpoints    33808, of which 8 differ in 65536 random vectors (seed 1)
    registers    9036, of which 1 are removed

The 8 endpoints are the inputs of ``u_fit_sums.beat_count[0]`` to ``[7]``,
and the register removed is ``u_fit_sums.in_last``. No other register,
memory input or port differs. The simulation proves nothing. The patched
layout is proved equal to the head's RTL afterwards.

Patch
=====

The patch stage (``flow/patch.tcl``) copies the 45 gates of the new cones
from the head's synthesis into the routed 2.1 database, moves the 8
register inputs to them, and sweeps the old cones back to the registers:
31 gates that reach no other register go. The last-flag register goes with
the hold buffer on its input, and the register after it in scan chain 3
(``u_fit_sums.read_cx[2]``) takes its scan input instead. Two register
outputs, ``u_fit_sums.in_first`` and ``in_valid``, would have driven 11 and
10 loads against the library's fanout limit of 8, so a buffer drives the 5
new loads of each. Fill gives way to the new cells, every start cell is
locked while they are legalized, and the touched nets are routed again
incrementally, with the antenna check after routing.

================================  =====
figure                            value
================================  =====
cells added                       47
gates of the new cones            45
fanout buffers                    2
cells removed                     33
register                          1
its input's hold buffer           1
gates of the old cones            31
start cells moved                 0
cells resized                     0
fill cells removed, added         28, 57
scan inputs changed               1
nets rerouted by the stage        75
router violations                 0
antenna violations                0
================================  =====

The sign-off command counts 115 nets rerouted, the stage's 75 and 40 whose
wires the detailed router moved beside them. The ECO's goals in
``signoff/rrc_top.toml`` are 47 cells added at most, exactly 33 removed,
none moved or resized, and 120 nets rerouted at most. That bound gives the
patch's 75 nets 60% more for the router's neighbours, which is enough for
the 40 seen on the first sign-off of this build. The frozen table keeps the
pins, pin order, outline, clock tree and placement of the routed 2.1 top
(``build/rrc_top/eco/eco.def``), with the 33 removed cells as exceptions.
The last-flag register was a sink of one clock leaf, which is the clock
tree's only change.

The patch's window, before and after, with the removed and the added cells
highlighted (``make eco-images``):

.. image:: images/020-patch-window-2.1.png
   :width: 300

.. image:: images/020-patch-window-2.2.png
   :width: 300

The changed register inputs keep their timing. Their worst slack, from the
stage's own extraction, is given below.

=====================  =================  =================
check                  release 2.1        release 2.2
=====================  =================  =================
setup, slow corner     +2.72 to +4.32     +2.90 to +4.30
hold, fast corner      +0.25 to +0.27     +0.26 to +0.29
=====================  =================  =================

The stage's worst slack over the whole top is unchanged, +0.493 ns for setup
and +0.038 ns for hold.

Abstract and tile
=================

The patch stage writes the top's abstract before and after the patch, and
``flow/lef_compare.py`` requires them to agree in class, size, site, every
pin's direction, use and shapes, and the obstructions:

::

    lef_compare: PASS, 1 macro(s) equal: 279 pins, 314 pin shapes, 7 obstruction shapes; 0 antenna figures differ

``make eco-lef-fault`` moves the clock pin of a copy by 0.48 um and the
comparison fails on that pin alone.

The tile was built again from the release 2.1 commit ``25f0370`` with an
empty build folder, and the digests of its GDS (with the stream's dates left
out), DEF, abstract, three timing views, final netlist and parasitics were
committed as ``eco/release-2.1-tile.sha256``. ``make check-tile-base``
compares the build's tile with them, and all 8 were equal in this build. Its
fault case widens a copy of the abstract and fails on that file alone.

The top of release 2.1 was built from commit ``25f0370`` in the same way.
Its routed DEF after the slew ECO, the patch's start, is identical to that
of the head's build, and ``make release-base`` in the head writes a final
DEF identical to the 2.1 build's and a GDS equal to it but for the
stream's dates. These comparisons were made once, outside the release run.

Equivalence and scan
====================

``make check-equiv-top`` proves the patched top's netlist equal to the
head's RTL in 26 s, and ``make check-scan-top`` shifts all 8 chains of the
patched top, chain 3 one register shorter. The sign-off command's own
checks ``equiv`` (against the head's synthesis) and ``rtl`` passed as well.

Update bound
============

``check-update-bound`` now lets ``s_cam_tlast`` come on any beat. No
invariant needed a change, because none reads the flag. The proof passes
on the head's RTL:

::

    PASS  mutant_102     proved     unbounded, k-induction, 340 pin and 515 register bits of the tables compared, 772 s

Its fault case runs the same proof on the release 2.1 sources, where the
induction fails at ``fit_position`` (67 s), beside an edit that matches
nothing and a proof given no time:

::

    FAIL  release_2_1    unproved   the induction step fails at fit_position, 340 pin and 515 register bits of the tables compared, 67 s
    FAIL  unmatched      error      the edit did not change rrc_gain_table.sv, 0 s
    FAIL  short          undecided  no verdict after 0 s, 7 s

In the failing step, ``s_cam_tlast`` comes in mid-row and nine cycles later
the old fit sums' count returns to 0 while the camera's is at 235, which is
the defect itself.

Mutants
=======

The sign-off command's mutant draw on the head's RTL, with the new bench,
leaves the survivors of release 2.1, with the same numbers and texts: 95,
102 and 108 at the top, and 25, 99 and 104 at the tile. Each is answered as
in release 2.1, mutant 102 now under the wider camera rule.

Density
=======

The kit's density deck (density rules only, 4 threads) was run to its end
on the release build's GDS in 1,589 s, outside the release run. It gave the
figures of release 2.1 (run 018) to two decimals, with the same windows
under the rule and the same lowest windows:

::

    Activ      Density % = 35.13%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 20.65%  [Min = 15.00%]
    Metal1     Density % = 30.66%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 16.79%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 22.38%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 19.45%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % =  7.38%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  6.81%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  5.89%  [Min = 25.00%,  Max = 70.00%]

Windows under the window rule: Metal1 1 (lowest 24.8%), Metal2 29 (11.7%),
Metal3 23 (15.3%), Metal4 25 (12.2%), Metal5 30 (2.9%).

Release run
===========

The release run is ``make signoff`` from a clean clone of commit
``cea7c07`` with an empty build folder, at 8 threads. It took 3,860 s and
ended with ``22 passed, 0 failed``:

::

    pass  build                    270 s
    pass  signoff-tile             715 s  SIGNOFF PASS rrc_tile: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
    pass  signoff-top             1383 s  SIGNOFF OPEN rrc_top (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, faults, record
    pass  check-floorplan-tile       4 s  11 passed, 0 failed
    pass  check-floorplan-top       11 s  17 passed, 0 failed
    pass  check-xcheck               3 s  xcheck: PASS
    pass  check-port-skew          125 s  3 passed, 0 failed
    pass  check-tile-links         121 s  7 passed, 0 failed
    pass  check-flat-timing        114 s  5 passed, 0 failed
    pass  check-scan-tile            8 s  scan: PASS
    pass  check-scan-top            30 s  scan: PASS
    pass  check-equiv-tile          27 s  check-equiv-tile: PASS, rrc_tile/route/route.v equal to the RTL in 24 s
    pass  check-equiv-top           16 s  check-equiv-top: PASS, rrc_top/patch/patch.v equal to the RTL in 13 s
    pass  check-handoff             72 s  check-handoff: 18 passed, 0 failed
    pass  check-assertions          10 s
    pass  check-blur-equiv          33 s
    pass  check-mutant-runs         17 s
    pass  check-tile-mutants       133 s
    pass  check-mutant-proofs       16 s
    pass  check-cam-tlast            3 s  2 passed, 0 failed
    pass  check-update-bound       737 s
    pass  check-tile-base           10 s  check-tile-base: PASS, the tile is release 2.1's

Commit ``3365bef``, between the run and the release commit, only repairs
the unit count report of the head's synthesis, and the synthesis stage and
its netlist are unchanged by it.

The clone stood outside the project's folder, so the lock check of both
levels had nothing to compare and was not applicable. The release bars below
ran from the project's folder on the same build and judged the lock. The
top's only open item is the outline goal. Its ECO goals and frozen table
passed:

::

    PASS  frozen       6 of 6 items passed
            note: clock_tree: frozen.except allows 1 changes
            note: placement: frozen.except allows 33 changes
    OPEN  goals        11 of 12 items passed
            fail die_area_um2: 5.509e+06 (at most 5.33e+06)
    figures: cells_added=47 cells_removed=33 cells_resized=0 cells_moved=0 nets_rerouted=115

The bench, with ``cam_tlast`` and ``tuser_in_frame``, passed on the RTL
(``bench``, 15 items) and on the head's synthesis and the final netlist of
each level from three random starts and from all ones (``gatesim``, 24
items at the top). The top's ``equiv`` and ``rtl`` checks passed, the
latter resting on random cycles for 52 of 33,269 compare points (the
solver's products), as in release 2.1. The mutant draw left the survivors
95, 102 and 108 at the top and 25, 99 and 104 at the tile.

The figures of both levels are those of release 2.1 but for the top's
synthesis, cell area and wires, as the table shows. Power is at the typical
corner on the workload, each tile counted with its own run's 25.88 mW.

==============================  ===========  ===========
figure                          release 2.1  release 2.2
==============================  ===========  ===========
tile setup, hold (ns)           +0.231,      +0.231,
                                +0.076       +0.076
top setup, hold (ns)            +0.426,      +0.426,
                                +0.017       +0.017
top cell area (um2)             935,316      935,367
top wire length (um)            3,512,710    3,513,310
top synthesis, own cells        36,998       36,885
top timed endpoints             52,942       52,935
power (mW)                      255.41       255.41
IR drop, tile and top           0.31%,       0.31%,
                                0.28%        0.28%
port skew, slow and fast (ns)   0.491,       0.491,
                                0.237        0.237
flat setup, hold, slow (ns)     +0.778,      +0.778,
                                +1.032       +1.032
flat setup, hold, fast (ns)     +4.003,      +4.003,
                                +0.386       +0.386
==============================  ===========  ===========

The top's synthesis count is that of the head's sources, which the sign-off
command reads. The layout keeps the synthesis of release 2.1 with the patch,
and its final netlist holds 47,676 cells in the top (the SRAMs and tile
instances counted, fill not), 14 more than release 2.1's 47,662.

The whole top, after the patch:

.. image:: images/020-top-final.png
   :width: 640

Release bars
============

The release bars of the sign-off command (``signoff run --release``) were
run on each level of the release build after the release run, from the
project's folder so that the lock was judged:

::

    SIGNOFF PASS rrc_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    FAIL  goals        11 of 12 items passed
            fail die_area_um2: 5.509e+06 (at most 5.33e+06)
    SIGNOFF FAIL rrc_top (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

The top fails on the outline goal alone, because the release bars admit no
open row.

Continuous integration
======================

``make ci`` now runs the eight proofs three at a time in a second make,
beside the steps and the layout build. A clean clone of commit ``4552e92``
(Release 2.2) with an empty ``HOME`` passed ``.ci/run`` in 1,190 s:

::

    ci: proofs ended after 758 s with status 0
    ci: steps ended after 1183 s with status 0
    ci: 37 passed, 0 failed

The last CI run of release 2.1's checks took 2,208 s for 34 targets (run
019).

Not run
=======

The following was not run or not proved:

- The synthesized difference rests on random simulation, not on a proof.
  The proof is the equivalence of the patched layout with the head's RTL.
- The update-bound proof still takes ``s_cam_tuser`` only on beat 0 after a
  whole row. A ``s_cam_tuser`` inside a frame is checked by the bench case
  ``tuser_in_frame`` alone.
- The stricter antenna deck over the merged layout, run once on release
  2.1, was not run on release 2.2. The router's check and the sign-off
  command's antenna check passed.
- The co-simulation of the window and fit units against release 1.1
  (``area-window-cosim``) drives the fit bus's last flag on beat 255 only,
  where the fixed fit sums equal release 1.1's. It passed on three seeds of
  2,000,000 cycles each, outside the release run, and does not exercise the
  flag elsewhere.
