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

The open items are listed in the README with their causes. At this release
the rows that sign-off read stood in ``signoff/pending``: the outline goal
(6,065,553 um2 against 5,330,000 um2) and the top's starting utilization
(40.8% against 62%). The renderer's port bound, review case N4 without a bench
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

6. Release 1.1
==============

Release 1.1 changes one rule: a pixel is flagged bright when its difference
is at or above the bright threshold, and dark when the negated difference
is at or above the dark threshold (specification, section 3.3; interface
specification, section 2.3). Release 1.0 flagged only differences strictly
above. A threshold of 0 now flags a zero difference, both bright and dark
when both thresholds are 0. Nothing else changes, bit for bit.

The change was made as an ECO on the routed release 1.0 databases, and the
1.0 RTL, bench, model and flow were left unchanged at the release commit,
where ``make`` still builds release 1.0. The release contains the
following.

=====================  =========================================================
part                   content
=====================  =========================================================
patches                ``eco/``: the comparator (``>`` to ``>=``), the model and
                       case generator (the same rule, and five threshold frames
                       in the run ``frames``), and the bench's case folder
ECO stage              synthesis of the patched tile, the functional difference
                       of the two netlists (4 register inputs), the patch on the
                       routed tile (138 cells added, 87 removed, none resized
                       or moved), incremental routing, the tile's views at
                       three corners, the abstract compared with 1.0's
top                    the 1.0 layout, timed and merged with the 1.1 tile
sign-off               ``signoff/rrc_tile-eco.toml`` and ``rrc_top-eco.toml``,
                       each with a frozen table on the 1.0 layout and the
                       ECO's targets as goals
records                run 016, ``runs/signoff.csv`` with both releases' rows
=====================  =========================================================

The release was judged by ``make signoff`` from a clean checkout of commit
``46299c6`` (run 016), which built and signed off release 1.0 and then the
ECO build:

=====================  ==========================================================
item                   verdict
=====================  ==========================================================
release 1.0, tile      SIGNOFF PASS
release 1.0, top       SIGNOFF OPEN, the outline goal open
release 1.1, tile      SIGNOFF PASS, frozen pins, pin order, outline and clock
                       tree, goals met: 138 cells added, 87 removed, 0 moved,
                       0 resized, 305 nets rerouted (at most 320)
release 1.1, top       SIGNOFF OPEN, the outline goal open; frozen: 0 changes on
                       every layer, netlist, placement, clock tree and pins.
                       The run gave SIGNOFF FAIL on that goal alone, as the
                       pending list named it for ``rrc_top`` only; with the
                       row for ``rrc_top-eco`` (commit ``38cf107``) the same
                       sign-off on the same build gave SIGNOFF OPEN
own checks             11 of 11 on release 1.0; 9 of 9 on the ECO build:
                       equivalence (both levels), scan shift (both levels),
                       four-state reset, tile links, flat timing, port skew,
                       hand-off read-back
release bars           ``signoff run --release`` on the 1.1 build of run 016:
                       tile SIGNOFF PASS (30 checks passed); top SIGNOFF FAIL
                       with 31 checks passed and the outline goal failed, as
                       the release bars admit no open row
=====================  ==========================================================

At the release commit the hand-off views of release 1.1 are built by
``make handoff``, and those of release 1.0 by ``make handoff RELEASE=1.0``.
The tile's abstract is equal to 1.0's in size, pins and obstructions; the
antenna areas of four output pins changed, as the README lists. The
hand-off manifest now names a clean commit when only run records changed,
and run records quote paths from the build folder. The integration notes
state that the macro carries no fill, and what the chip must fill and check
over it (section 11).

7. Sources after release 1.1
============================

After release 1.1 its patches were folded into the sources: the
comparator's rule in the RTL, the model, the case generator with the
threshold frames, and the testbench with its case folder. The cases were
generated again and equal the locked copies. The ECO build, its sign-off
configurations and its checks were removed, so ``make signoff``, ``make
handoff`` and ``make check-handoff`` work on one build of the sources. The
open items that the sign-off command reads stand in ``tb/pending``. With
the folded sources the testbench's 12 runs pass at both levels.

8. Release 2.0
==============

Release 2.0 is an area recovery. Its function equals release 1.1's bit for
bit: the testbench and its cases are release 1.1's, locked, and all twelve
runs pass at both levels. The outline falls from 4,469.76 x 1,357.02 um to
4,082.40 x 1,349.46 um (6.066 to 5.509 mm2). The changes are listed below.

=====================  =========================================================
part                   change
=====================  =========================================================
tile                   blur products from two radix-4 digits of the coverage,
                       with the coefficient triples shared by both lanes;
                       prediction FIFO of 13 entries instead of 16; 11.7% less
                       area after synthesis
top                    window queue holding steps and words in its slots, pass
                       fields looked up, derived tail, flags and row counts,
                       gain table and solver without their hold and update
                       registers, fit sums reading their state register,
                       renderer queues and engines without stored indexes,
                       reference beats written straight into the skid buffer;
                       5.1% less area after synthesis
floorplan              written-word flags in the line-buffer column, renderer's
                       zone at 55%, window strip of 110 um, gain table's
                       channel of 25 rows
flow                   flag cells padded in placement, less reserve on Metal2
                       and Metal4, a relief step for gcells left over after
                       repair, diodes beside the tiles' top-driven inputs and
                       larger buffers on far-reaching input ports in the
                       routed top's ECO stage
checks                 proof of the blur against release 1.1 for coverage 0 to
                       16, co-simulations of the window, fit and renderer units
                       against release 1.1, the bench runs with the RTL's
                       assertions
documents              area budget (specification, section 9.5), review cases
                       A1 to A14, integration notes of the new outline
=====================  =========================================================

For the chip, the outline, the abstract and the west pins change: the
macro is 387.36 um narrower and 7.56 um lower, and the west pins sit 7.56
um lower (integration notes, section 2). The east pins, the port order,
the supply pins' layer and the timing budgets are those of release 1.1.

The release was judged by ``make signoff`` from a clean checkout of commit
``8163d85`` (run 017):

=====================  ==========================================================
item                   verdict
=====================  ==========================================================
tile                   SIGNOFF PASS (27 checks passed)
top                    SIGNOFF OPEN, the outline goal open (29 checks passed)
own checks             13 of 13 passed, the equivalence, scan shift, four-state
                       reset, tile links, flat timing, port skew, hand-off
                       read-back, bench runs with assertions and the blur proof
                       among them
release bars           ``signoff run --release`` on the release build: tile
                       SIGNOFF PASS (28 checks passed); top SIGNOFF FAIL with
                       30 checks passed and the outline goal failed, as the
                       release bars admit no open row
=====================  ==========================================================

The outline goal of 5,330,000 um2 is 3.4% over and stays open, with the
top's starting utilization of 44.7% against 62%. The first release run, at
commit ``13dc8ef``, failed at the top on one antenna into the first tile's
camera pin and one capacitance of an input port's buffer, and the tile's
equivalence check found no proof, because the FIFO's read was undefined
past its last entry. Commits ``eaf269d`` and ``8163d85`` mended them.

9. Release 2.1
==============

Release 2.1 keeps the function, outline and targets of release 2.0. The
RTL, constraints and floorplans are those of release 2.0, and so are the
tile's layout and the top's routed layout before its ECO stage. The changes
are listed below.

=====================  =========================================================
part                   change
=====================  =========================================================
testbench              case ``line_stall`` after ``gaps`` in one run (the
                       window stalled in each line buffer's storing pass);
                       ``+then=`` chains cases in one run
flow                   the router's antenna check after detailed routing in
                       the route and ECO stages, with up to three repair
                       rounds; no diodes from the ECO stage beside the tile
                       inputs (59 diodes in the macro instead of 558); the
                       routed top's setup repair only where the worst slack
                       is under its margin; the abstract stage checks the
                       pins' antenna areas against a query of the routed tile
checks                 bench runs on mutated copies of the RTL
                       (``check-mutant-runs``); the gain table's reset rule,
                       bound to its memory in the project's simulations;
                       equivalence proofs of
                       surviving mutants (``check-mutant-proofs``,
                       ``check-tile-mutants``); the hand-off check reads the
                       abstracts' antenna data back; the co-simulations run in
                       the project's simulator
documents              density table of the 2.1 layout (integration notes,
                       section 11), antenna data and diodes (section 2.3),
                       mutant table (section 12), review case A8
=====================  =========================================================

For the chip, the macro's GDS, its final netlist and its timing views change
with the 499 diodes that are gone, and the timing moves by a few
picoseconds. The macro's LEF differs only in the antenna metal areas and
ratios of 28 input pins. The pins, the supply straps, the port budgets and
the tile abstract are those of release 2.0. The tile abstract of
release 2.0 already carried its antenna data, so the diodes beside the tile
inputs were not needed.

The release was judged by ``make signoff`` from a clean checkout of commit
``cac3ebd`` (run 018):

=====================  ==========================================================
item                   verdict
=====================  ==========================================================
tile                   SIGNOFF PASS (27 checks passed), setup +0.231 ns, hold
                       +0.076 ns
top                    SIGNOFF OPEN, the outline goal open (29 checks passed),
                       setup +0.426 ns, hold +0.017 ns
own checks             16 of 16 passed, the bench runs on mutated RTL
                       and the mutant proofs of both levels among them
release bars           ``signoff run --release`` on the release build: tile
                       SIGNOFF PASS (28 checks passed); top SIGNOFF FAIL with
                       30 checks passed and the outline goal failed, as the
                       release bars admit no open row
=====================  ==========================================================

Of the seven survivors of the sign-off command's mutant draw of release
2.0, the sign-off bench now catches one (100), the project's checks catch
one (95) and prove four equal to the design (108 at the top, and 25, 99 and
104 at the tile). Mutant 102, the gain table's collision hold, and the held
update that it guards (review case A8) stay open: no bench run within the
specification's timing reaches the hold, and no proof was found. The
outline goal stays open as in release 2.0.

The fit sums restart their region count at every camera beat with
``s_cam_tlast``, where the specification, section 4.1, only copies the flag
to the result. A ``s_cam_tlast`` inside a row therefore corrupts the fits
and the results of the rest of the frame. This was found during release
2.1 and is not fixed in it: the camera must raise ``s_cam_tlast`` only on
beat 255 of each row (integration notes, section 6).

10. Checks after release 2.1
============================

After release 2.1 the project gained checks and no change of the RTL, the
constraints or the layout, so the release build and its figures stand.
The bench run ``cam_tlast`` (``make check-cam-tlast``) shows the fit sums'
defect with ``s_cam_tlast`` inside a row and is reported as open while the
defect is listed in ``tb/pending``. The proof ``make check-update-bound``
shows that no gain-table update meets a read of its own region while the
camera keeps the stream rule of the integration notes, section 6, and the
reference's frame heights lie in the range of the specification, section
4.1. It also shows the gain table with mutant 102 equal to the design's
under the same rules. This settles mutant 102 and review case
A8, and both rows left ``tb/pending``. Both checks run in CI and in ``make
signoff``. The record is ``runs/019-update-bound.rst``.

11. Release 2.2
===============

Release 2.2 fixes the fit sums' region count. In release 2.1 it restarted at
every camera beat with ``s_cam_tlast``, so a ``s_cam_tlast`` inside a row
corrupted the fits and the results of the rest of the frame. The fit sums
now count each beat's region from the frame's first beat and wrap every 256
beats, as the camera input counts its columns, and the flag is only copied
to the result, as the specification, section 4.1, says. Within the camera's
stream rule of release 2.1 the function is unchanged bit for bit, and every
locked case file passes unchanged. The fix is the only wrong use of the
camera flags found. A beat with ``s_cam_tuser`` inside a frame was ignored
in release 2.1 already, and the new bench case ``tuser_in_frame`` shows it.

The fix was made as a functional ECO on the routed release 2.1 top. The
tile is release 2.1's, byte for byte. The changes are listed below.

=====================  =========================================================
part                   change
=====================  =========================================================
RTL                    ``rrc_fit_sums``: region count from the frame's first
                       beat, the last flag's register removed
top layout             47 cells added (45 gates of the new region count and 2
                       fanout buffers), 33 removed (31 gates, the register and
                       its hold buffer), none moved or resized, 75 nets routed
                       again by the patch stage, one scan input changed
testbench              cases ``cam_tlast`` and ``tuser_in_frame`` in the
                       sign-off bench, chained to ``fit`` and ``tuser_drop``
checks                 ``check-cam-tlast`` runs both cases and closes the
                       defect; ``check-update-bound`` lets ``s_cam_tlast`` come
                       on any beat and fails on the release 2.1 sources;
                       ``check-tile-base`` compares the tile with release
                       2.1's; the abstract before and after the patch is
                       compared in the patch stage
flow                   the top's layout is built from the release 2.1 sources
                       up to its slew ECO, and the patch stage applies the
                       difference of the two syntheses to it; ``make
                       release-base`` writes release 2.1's GDS
CI                     the proofs run beside the layout build
=====================  =========================================================

For the chip, the macro's outline, pins, pin shapes, obstructions and supply
straps are those of release 2.1, and its abstract was compared with release
2.1's in the patch stage. The GDS, the final netlist, the parasitics and the
timing views change with the patch (integration notes, section 1).

The release was judged by ``make signoff`` from a clean clone of commit
``cea7c07`` (run 020):

=====================  ==========================================================
item                   verdict
=====================  ==========================================================
tile                   SIGNOFF PASS (26 checks passed), setup +0.231 ns, hold
                       +0.076 ns
top                    SIGNOFF OPEN, the outline goal open (29 checks passed,
                       the ECO's goals and frozen table among them), setup
                       +0.426 ns, hold +0.017 ns, 255.4 mW at the typical
                       corner
own checks             19 of 19 passed, the bench runs ``cam_tlast`` and
                       ``tuser_in_frame``, the update-bound proof and the
                       comparison of the tile with release 2.1's among them
release bars           ``signoff run --release`` on the release build: tile
                       SIGNOFF PASS (28 checks passed); top SIGNOFF FAIL with
                       31 checks passed and the outline goal failed, as the
                       release bars admit no open row
=====================  ==========================================================

The clone stood outside the project's folder, so the lock check of the
release run was not applicable. The release bars ran from the project's
folder and judged it. The survivors of the sign-off command's mutant draw
are those of release 2.1 and are answered by the same checks. The outline
goal stays open as in releases 2.0 and 2.1.

12. Release 3.0
===============

Release 3.0 lowers the macro's power at the typical corner by 11.2%, from
255.41 mW to 226.90 mW on the sign-off workload, with nothing that the chip
sees changed but the timing views and the clock's insertion delay. It is a
new layout of both levels from the head's RTL, not an ECO. The function is
that of release 2.2 bit for bit on every locked case; the ports, pin order,
pins, the outlines of the macro and of the tile, the 18 memories, the units,
full scan with its 8 chains, the modes and the cycle timing at every port
(10 cycles of latency, 256 cycles a row, 128 sustained rows) are kept.

Breakdown and budget
--------------------

The sign-off power reports of release 2.2 were broken down by group, unit,
memory, clock-tree buffer and register bank (run 021, specification,
section 10.1). Memories drew 35.0% of the macro, registers 36.2%, the clock
networks 13.7% and logic 15.1%. 43.7% of the coverage and gain-table reads
fetched data that no result used, most register banks loaded an unchanged
value on most of their edges, and several banks' data inputs toggled while
they held. The specification's power budget (section 10.2) lists each
cause with its release 2.2 figure and planned saving, 26.0 mW in all.

Causes and changes
------------------

=====  ===========================================  ==============  ==============  =========
item   change                                       2.2 (mW)        3.0 (mW)        planned
                                                                                    (mW)
=====  ===========================================  ==============  ==============  =========
M1     a full coverage buffer's memory is enabled   23.96           17.75           6.7
       only for a written word, the flags looked
       up two reads ahead
M2     the gain table is read only for a region     3.83            1.23            1.6
       whose initial flag is clear
M3     fit-sum reads off in a frame's first row     34.99           34.54           0.2
R1     memory read registers loaded through a       coverage 2.78,  1.21, 1.57,     2.3
       gate after a read                            line buffers    fit sums 1.32
                                                    1.80, fit sums
                                                    1.30
R2     gain-table initial flags clocked when a      1.58            0.06            1.5
       flag can change
R3     tile configuration and update fields         0.41 a tile     0.02 a tile     1.5
       loaded with their valid
R4     gated row state of the window sequencer,     0.68            not split out   0.5
       camera input and fit sums
I1     tile FIFO's push data held still between     1.67 a tile     0.51 a tile     4.7
       pushes
I2     top queues' write data held still            write queues    0.63, 0.78,     3.0
                                                    2.14, record    0.52
                                                    queues 1.41,
                                                    window queue
                                                    0.69
C1     tile clock tree: gated roots sized to        5.04 a tile     4.45 a tile     2.5
       buf_8, the root and latency kept
C2     top clock tree: gated roots sized to buf_8,  13.04           11.19           1.5
       memory-tap leaves removed
V      value-compare gates on the tile's            ref window      2.08, 0.93      --
       reference and stage windows and west         2.93, stage
       result slots                                 window 1.21
=====  ===========================================  ==============  ==============  =========

The figures are those of the banks, memories and clock-tree buffers in the
power reports of runs 020 (release 2.2, read in run 021) and 023 (release
3.0), at the tile for each tile. They overlap: a gate that stops a bank
also stops its clock-tree branch and quiets the logic behind it, so the
rows do not add to the total. The value-compare gates (V) were not in the
budget; they were added in the third attempt (run 022), when the first two
left the macro at 232.10 mW. The same attempt's gates on the top's
window and payload registers were removed, because they broke setup by
0.718 ns for about 1.3 mW.

By group, the macro's registers fell from 92.57 to 75.28 mW, its clock
networks from 34.90 to 31.28 mW and its memories from 89.42 to 80.16 mW,
while its logic rose from 38.52 to 40.18 mW with the comparators and
isolation of the new gates. Each tile fell from 25.88 to 22.93 mW and the
top's own cells and memories from 151.88 to 135.17 mW.

Over the workload's 128 sustained rows (7,208 to 218,555 ns) the macro
draws 234.18 mW, 386.7 nJ a row, against 262.84 mW and 434.0 nJ in
release 2.2.

Checks
------

The memory and pipeline changes were reviewed against the specification
(design review, section 4, findings P1 to P14), and each finding has its
fix or reason and its test. Every new gate of a register bank or memory
enable has an assertion beside the RTL's others that the bank or memory is
enabled on every cycle whose value is later used, and the bench runs them
on the RTL (``make check-assertions``). The case ``table_seam`` puts a gain
table write on the edge of the next frame's first window, and
``check-table-lookahead`` proves the table's read look-ahead. The mutant
draw of the 3.0 RTL left four survivors at the top and eight at the tile,
all answered: the new case ``late_header`` with a bound check of the window
sequencer kills one, and the tile's mutant proofs prove the others equal
(README, Mutants).

Release
-------

The release was judged by ``make signoff`` from a fresh clone of commit
``d7c298a`` with an empty build folder (run 023):

=====================  ==========================================================
item                   verdict
=====================  ==========================================================
tile                   SIGNOFF PASS (26 checks passed), setup +0.339 ns, hold
                       +0.092 ns, 22.93 mW
top                    SIGNOFF OPEN, the outline goal alone open (28 checks
                       passed), setup +0.353 ns, hold +0.014 ns, 226.90 mW
                       against the goal of 229.8 mW
own checks             20 of 20 passed, the pins of both levels compared with
                       release 2.2's among them
release bars           ``signoff run --release`` on the release build: tile
                       SIGNOFF PASS (28 checks passed); top SIGNOFF FAIL with
                       30 checks passed and the outline goal failed, as the
                       release bars admit no open row; the power goal passed
=====================  ==========================================================

The top's setup margin shrank by 0.073 ns, on the new flag look-up of M1,
and its hold margin by 0.003 ns, on a scan input into a write-queue
register; the tile's margins grew (run 023). For the chip, the GDS, the
abstracts' blockages and antenna data, the netlists, the parasitics and the
timing views of both levels are new, the scan chains hold 2,397 to 2,403
registers, and the mean clock arrival at the macro's registers is 0.576 ns
later at the slow corner (integration notes, sections 1 and 4.1). The top's
global route left 177 gcells over capacity after relief, which the detailed
router cleared. These and the other open items are listed in the README.
