=====================================
Boirota-RRC release notes
=====================================

1. Release 1.0
==============

Release 1.0 is the hard macro ``rrc_top`` in IHP SG13G2 at 155 MHz: four
instances of the hardened tile ``rrc_tile``, 18 SRAMs and the top's own
logic, in an outline of 4,469.76 x 1,357.02 um. The RTL is frozen at commit
``e473d34``. The release contains the following.

=====================  =========================================================
part                   content
=====================  =========================================================
RTL                    ``rtl/``, one module per file, SRAMs, clock gates and the
                       reset synchronizer behind wrappers
verification           testbench with 11 runs, reference model, case generator
                       and generated cases
constraints            ``func`` and ``shift`` modes for both levels
flow                   synthesis, scan, floorplan, power grid, placement, clock
                       tree, global and detailed routing, slew repair, abstract,
                       GDS, hand-off views
documents              specification, interface, integration notes, design
                       review, these notes
records                run table and run records in ``runs/``, sign-off figures
                       in ``runs/signoff.csv``
=====================  =========================================================

2. Sign-off
===========

The release was judged by ``make signoff`` from a clean checkout of
commit ``71d0813`` with an empty build folder (run 013). The run rebuilt both
levels to GDS, ran the sign-off command on the tile and then on the top,
and ran the project's own checks and the hand-off read-back. The verdicts
are listed below.

=====================  ==========================================================
item                   verdict
=====================  ==========================================================
build                  passed, both levels to GDS in 287 s
sign-off, tile         SIGNOFF PASS, 27 checks passed
sign-off, top          SIGNOFF OPEN, 29 checks passed, the outline goal open
own checks             11 of 11 passed: floorplan (both levels), four-state
                       reset, port skew, tile links, flat timing, scan shift
                       (both levels), equivalence (both levels), hand-off
                       read-back
=====================  ==========================================================

The release bars of the sign-off command (``signoff run --release``) were
run on each level on a build whose stage inputs equal those of run 013. The
tile gave SIGNOFF PASS with 28 checks passed. The top gave SIGNOFF FAIL with
30 checks passed and the outline goal failed, because the release bars admit
no open row.

3. Open items
=============

The open items are listed in the README with their causes. The rows that
sign-off reads stand in ``signoff/pending``: the outline goal (6,065,553
um2 against 5,330,000 um2) and the top's starting utilization (40.8%
against 62%). The renderer's port bound, review case N4 without a bench
case, the two surviving control mutants, the global-route gcells over the
adjusted capacity and the unchecked density rules are described there too.

4. Changes since the first signed-off build
===========================================

- The renderer's subrow engines take two records a cycle and run ahead of
  the buffer release, so that a row is bounded by the single port of a
  coverage macro (254 entries a subrow) instead of 247 records or writes.
- A dropped ``s_cam_tuser`` beat flags every result of the waiting frame at
  any cycle offset.
- The top's floorplan was reworked: turned fit-sum memories, line buffers
  facing the window logic, 4.80 um tile channels and a renderer zone sized by
  query. The outline fell from 6.362 to 6.066 mm2.
- Global routing is a stage of its own, and the hand-off views are built and
  read back by make.

5. Changes after release 1.0
============================

The build of commit ``3cbebaf`` (run 015) has the RTL of release 1.0 and
the changes listed below. Its ``make signoff`` run gave SIGNOFF PASS at the
tile and SIGNOFF OPEN at the top, with the outline goal as the only open
item, and all 11 own checks passed. The hand-off views of that run keep the
outline, pins, power grid and scan chains of release 1.0. The release bars
were not run on it.

- The bench run ``frame_seam`` covers review case N4: a heavy last row of
  one frame and a heavy row 0 or 1 of the next, with the camera frames back
  to back, at the latest offer and one edge after it.
- The coverage gap is kept free of cells, the tile is placed for routes at
  90% of each gcell, only the root net of the top's clock tree has the
  wide-spacing rule, and the global-route stage routes the top without
  timing weights and routes the repaired design again in full. The routes
  that the detailed router takes have no gcell over capacity at either
  level (run 014).
- The top's setup slack at sign-off rose from +0.174 ns to +0.341 ns and
  its port-register skew fell from 0.678 ns to 0.369 ns at the slow corner.
  The memory clock taps are uneven, as the README lists.
