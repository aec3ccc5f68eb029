=============================================
Run 019: checks after release 2.1
=============================================

This run adds two checks to release 2.1 and changes no RTL, constraint or
layout, so the release build of run 018 and its figures stand, and so does
its layout picture (``runs/images/018-top-final.png``). The bench run
``cam_tlast`` shows the fit sums' defect with ``s_cam_tlast`` inside a row.
The proof ``check-update-bound`` shows that no gain-table update meets a
read of its own region while the camera keeps its stream rule, which
settles mutant 102 and review case A8.

Bench run ``cam_tlast``
=======================

The case generator's case ``cam_tlast`` runs four frames. A setup frame of
8 rows is followed by frame A of 28 rows with one more ``s_cam_tlast`` on
beat 200 of frame row 21, frame B of 20 rows with one more on beat 0 of
frame row 12, and frame C of 16 rows whose row 8 has no ``s_cam_tlast`` on
beat 255. The model never reads the flag and only copies it to the
expected result. ``make check-cam-tlast`` runs the case on the RTL with its
assertions and counts every error to the end of the run (2.6 s):

=======  =========================================  ======================
frame    extra or missing flag                      wrong results
=======  =========================================  ======================
setup    none                                       none
A        one more on beat 200 of frame row 21       1,795, from frame row 22
B        one more on beat 0 of frame row 12         3,392, from frame row 13
C        none on beat 255 of frame row 8            none
=======  =========================================  ======================

That is 5,187 errors in 18,432 results, and every ``m_res_tlast`` is right.
The first is at camera row 30 (frame row 22), beat 197, pixel 1576, with a
difference of 26 where the model expects -3. The assertions
``refresh_not_dropped`` (once) and ``update_in_time`` (3 times) fail, and
the gain table held 3 updates and wrote 635. The gate
``checks/cam_tlast_gate.py`` reports the run as open while the defect
``cam-tlast-mid-row`` is listed in ``tb/pending``, and fails once the run
passes with the row still listed. Its fault case (3.7 s) requires a
failure for an unlisted row, a case that is not loaded, a log cut short, a
time-out and a passing log with the row listed. The count of held updates
is printed but not required. The run is not run on the netlists.

Update bound
============

The gain table holds an update for one cycle when it meets a read of its
own region (review case A8), and sign-off mutant 102 removes that hold.
Both rest on one bound: while the camera keeps its stream rule, no update
meets such a read. ``checks/update_bound.py`` reads the whole top from the
RTL and cuts it as follows. Each cut only frees values, so what is proved
of the cut model holds for the top.

- The reference input, the renderer and the coverage reader are cut out,
  and their outputs are free in every cycle.
- Every memory macro is cut out, and its read data is free.
- The solver's keep decision, which rests on the fit sums' data, is free.
- Clock gates become the enables of their registers, and ``scan_en`` is 0.

``checks/update_bound.sv`` holds the rules, the invariants and the bound.
The rules are the following.

- A camera row is 256 beats, ``s_cam_tuser`` comes on beat 0 and only after
  a whole row, and ``s_cam_tlast`` on beat 255 and no other beat
  (integration notes, section 6). The rule holds at the ports and counts
  from the first beat with ``s_cam_tuser``, and a reset of the macro does
  not stop the camera.
- While the renderer offers a frame, its height is 8 to 4,095 rows
  (specification, section 4.1). The renderer passes the height of the frame
  start record unchanged.
- ``rst_n`` is low in the first cycle and free after it, so resets in
  mid-traffic are in the proof. Every register of the design starts at any
  value.

The invariants tie the window to the camera. The next window to leave the
queue has the region of the accepted beats' count plus the credit, the
queue and the sequencer hold the following ones in order, and while the
camera frame runs, its beats left equal the windows entered and not yet
taken plus those still to enter. The lead of credit and queue stays at 5
or more, so a beat always finds a window whose coverage word has
returned, and after the frame's last window has entered, the next frame's
windows come on top. On the other side, the fit sums count regions with
the camera eight cycles later, and every region in the solver and in the
update path to the gain table is 1 to 80 beats behind the camera. The
window is then 0 to 12 beats ahead of it, so an update and a read of the
same region cannot meet.

``make check-update-bound`` proves the invariants and the bound by
k-induction at depth 20, with a copy of the gain table carrying mutant 102
beside the table and fed the same inputs and macro data, and requires the
copy's pins and registers to equal the table's in every cycle:

::

    PASS  mutant_102     proved     unbounded, k-induction, 340 pin and 515 register bits of the tables compared, 680 s

Its fault case requires three failures:

::

    FAIL  bad_last       unproved   the induction step fails at fit_position, 91 s
    FAIL  unmatched      error      the edit did not change rrc_gain_table.sv, 0 s
    FAIL  short          undecided  no verdict after 0 s, 7 s

A camera that may also raise ``s_cam_tlast`` on beat 200 breaks the fit
sums' count, and the induction fails where it should. That failure is not
a trace from reset. The gain table is read only after two passes of 256
entries without windows, and bounded model checking of the same wrong rule
(below) found no trace that deep. The bench run ``cam_tlast`` is the
trace, with three failed ``update_in_time`` assertions.

Two attempts before the invariants had no verdict. The same cut model
(350 registers) under the property alone, in ``pdr`` with and without
register correspondence first, had reached frame 276 after 440 s and frame
126 after 680 s, and bounded model checking of the wrong rule reached depth
294 in 374 s without a counterexample. Both were stopped.

The following are not covered. The frame heights are taken from the
specification, not proved from the reference stream, and the cut units'
other outputs are free, so the proof says nothing about them. The sign-off
draw still lists 102 as a survivor, since the sign-off command counts its
own runs. The commit that added the proof gives the camera rule as that of
the specification, section 4.1; it is that of the integration notes, section
6.

Continuous integration
======================

The checks join ``make ci``, which now has 34 targets, and the own checks
of ``make signoff``. A clean clone of commit ``b87617d`` run by
``.ci/run`` with an empty ``HOME`` took 2,208 s and ended with ``ci: 34
passed, 0 failed``. The proof took 587 s there and its fault case about
100 s, against 1,354 s for the whole run of release 2.1. The sign-off
command's mutant check in that run, at the top, still lists 102 among its
survivors, as it counts only its own runs:

::

    mutants: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    survivor 95 (control): rtl/rrc_fit_solve.sv:88: u_fit_solve.gain_busy is never reset
    survivor 102 (control): rtl/rrc_gain_table.sv:165: u_window.u_gain_table.u_table.read_enable stuck at 0 in 'write_request & read_enable', in the logic of u_window.u_gain_table.write_collides
    survivor 108 (control): rtl/rrc_window_sequencer.sv:207: u_window.u_sequencer.pass_first is never reset

A trial added bounds for the fit sums' stages and made the solver's bounds
follow its step counts, so that the induction might close at a smaller
depth. At depth 12 its last query still ran past five minutes, as at depth
20, and it was stopped. At depths 8 and 10 the induction fails at
``fit_position``, because the camera's flags take 9 cycles or more to reach
the fit sums. The proof keeps depth 20 without the trial's bounds.
