=============================================
Run 023: release 3.0
=============================================

Release 3.0 takes 11.2% off the macro's power at the typical corner without
changing what the chip sees. It is a new layout of both levels from the
head's RTL, with the outlines and pins of release 2.2 kept. The causes and
the planned savings are those of the specification's power budget (section
10.2); runs 021 and 022 measured the attempts. This run is the release run
of commit ``d7c298a`` and its release bars.

Release run
===========

The release run is ``make signoff THREADS=8`` from a fresh clone of commit
``d7c298a`` with an empty build folder. It ended with ``23 passed, 0
failed``:

::

    pass  build                    168 s
    pass  signoff-tile             418 s  SIGNOFF PASS rrc_tile: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
    pass  signoff-top              823 s  SIGNOFF OPEN rrc_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record
    pass  check-floorplan-tile       2 s  10 passed, 0 failed
    pass  check-floorplan-top        6 s  17 passed, 0 failed
    pass  check-xcheck               1 s  xcheck: PASS
    pass  check-port-skew           90 s  3 passed, 0 failed
    pass  check-tile-links         106 s  7 passed, 0 failed
    pass  check-flat-timing         65 s  5 passed, 0 failed
    pass  check-scan-tile            3 s  scan: PASS
    pass  check-scan-top            15 s  scan: PASS
    pass  check-equiv-tile          21 s  check-equiv-tile: PASS, rrc_tile/route/route.v equal to the RTL in 20 s
    pass  check-equiv-top            9 s  check-equiv-top: PASS, rrc_top/eco/eco.v equal to the RTL in 7 s
    pass  check-handoff             40 s  check-handoff: 18 passed, 0 failed
    pass  check-assertions           7 s
    pass  check-blur-equiv          20 s
    pass  check-mutant-runs         10 s
    pass  check-tile-mutants       122 s
    pass  check-mutant-proofs        8 s
    pass  check-cam-tlast            3 s  2 passed, 0 failed
    pass  check-update-bound       497 s
    pass  check-table-lookahead      2 s
    pass  check-pins-kept            2 s  check-pins-kept-rrc_top: PASS, die area and 279 pins equal, ( 0 0 ) ( 4082400 1349460 )

The top's only open item is the outline goal; its power goal passed. The
clone stood outside the project's folder, so the lock check of both levels
had nothing to compare. The release bars then ran from the project's
folder on the same build (``signoff run ... -D build=... --release``), with
the sign-off record of the release run copied into ``runs/signoff.csv``:

::

    rrc_tile  PASS  record       20 of 20 items passed, 0 s
              SIGNOFF PASS rrc_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    rrc_top   PASS  lock         3 of 3 items passed, 1 s
              FAIL  goals        6 of 7 items passed, 0 s
                      fail die_area_um2: 5.509e+06 (at most 5.33e+06)
              PASS  record       22 of 22 items passed, 0 s
              SIGNOFF FAIL rrc_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The release bars admit no open row, so the outline goal fails them, as in
releases 2.0 to 2.2. A first pass of the release bars at the tile failed
its record check on the wire length, because ``runs/signoff.csv`` still
held release 2.2's figures; it passed once the release run's record was
copied in.

The design checks that the release needs ran in the same run: the locked
bench with its 15 items on the RTL (``bench``) and on the synthesis and
final netlist of each level from three random starts and from all ones
(``gatesim``, 24 items at the top), the equivalence of the final netlists
to the RTL at both levels (the sign-off command's ``equiv`` and the
project's ``check-equiv-tile`` and ``check-equiv-top``), the four-state
reset run (``check-xcheck``) and the scan shift runs through every chain of
both levels (``check-scan-tile``, ``check-scan-top``), in which every clock
gate is open.

Power
=====

Power is at the typical corner (1.20 V, 25 C) in functional mode on the
workload run over the whole run (218,961 ns), each tile counted with its
own run, as for release 2.2. The sign-off lines:

::

    rrc_tile  figures: power_mw=22.932 clock_power_mw=4.82 sequential_power_mw=11.18
              combinational_power_mw=6.93
    rrc_top   figures: power_mw=226.90 clock_power_mw=12.00 sequential_power_mw=30.55
              combinational_power_mw=12.46 macro_power_mw=171.89

The top's macro group holds the four tiles at their run's 22.93 mW and the
18 SRAMs, 80.16 mW. ``flow/power_breakdown.py`` read the power tables:

========================  =========  =========  =========  =========  ==========
group                     top's own  tile,      four       macro      release
                          (mW)       each (mW)  tiles      (mW)       2.2 (mW)
                                                (mW)
========================  =========  =========  =========  =========  ==========
clock network             12.00      4.82       19.28      31.28      34.90
registers                 30.55      11.18      44.73      75.28      92.57
logic                     12.46      6.93       27.72      40.18      38.52
memories                  80.16      --         --         80.16      89.42
total                     135.17     22.93      91.73      226.90     255.41
========================  =========  =========  =========  =========  ==========

======================  ==========  ==========
memory group            2.2 (mW)    3.0 (mW)
======================  ==========  ==========
fit sums (4)            34.99       34.54
line buffers (5)        26.63       26.63
coverage (8)            23.96       17.75
gain table (1)          3.83        1.23
======================  ==========  ==========

The clock tree's buffers at the top: 273 free-running (5.17 mW, 432 and
7.06 mW in release 2.2) and 1,570 under a gate (6.02 mW, 1,402 and 5.98 mW).
At the tile: 59 free-running (1.20 mW, 150 and 1.97 mW) and 544 under a gate
(3.25 mW, 464 and 3.07 mW).

Over the sustained rows
-----------------------

The variants ``rrc_tile_rows`` and ``rrc_top_rows`` cut the power window to
the workload's sustained rows, from its first result at 7,208 ns to its
last at 218,555 ns (211,347 ns, 128 rows); the top's run named the tile's
rows run with ``-D tile_run=rrc_tile_rows``. Both ran in full on the
release build.

The tile drew 23.64 mW over the rows (26.60 mW in release 2.2), and the
top's own cells and memories 139.61 mW (156.44 mW). The top's run counts
a tile at its own run's figure only for the configuration named
``rrc_tile``, so with the variant it counted the tiles at their Liberty
power, which is nil, and the macro's figure is summed by hand, as it was
for release 2.2 (run 021):

::

    rrc_tile_rows  power_mw=23.643  (7208 to 218555 ns)
    rrc_top_rows   power_mw=139.61  note: the power of rrc_tile is only what Liberty
                                    and power.macro_mw state

===========================  =============  =============
over the sustained rows      release 2.2    release 3.0
===========================  =============  =============
macro power (mW)             262.84         234.18
energy a row (nJ)            434.0          386.7
===========================  =============  =============

The macro draws 139.61 + 4 x 23.64 = 234.18 mW, and 234.18 mW over
211,347 ns is 386.7 nJ for each of the 128 rows, 10.9% below release 2.2.
Both variants ran twice, the second time with ``--record``, which wrote
their figures into ``runs/signoff.csv``; the first pass of each failed its
record check for want of a recorded row, and the figures of the two passes
are equal. The tile's variant then gave SIGNOFF PASS (27 checks). The top's
gave SIGNOFF FAIL with 27 checks passed: its ``lvs`` and ``levels`` checks
look for a sign-off of the tile's GDS under the tile configuration's name,
which the variant replaces, and the outline goal fails as in the release
run. Its power check passed.

Timing
======

Setup is at the slow corner and hold at the fast one, from the sign-off
runs; the project's checks read both levels' netlists and parasitics.

==============================  ============  ============
figure                          release 2.2   release 3.0
==============================  ============  ============
tile setup, hold (ns)           +0.231,       +0.339,
                                +0.076        +0.092
top setup, hold (ns)            +0.426,       +0.353,
                                +0.017        +0.014
port skew, slow and fast (ns)   0.491, 0.237  0.356, 0.171
tile links setup, slow (ns)     +1.377        +1.531
tile links hold, fast (ns)      +0.247        +0.222
flat setup, slow (ns)           +0.778        +1.407
flat hold, fast (ns)            +0.386        +0.387
hold buffers, tile and top      0.66%, 0.36%  0.52%, 0.67%
IR drop, tile and top           0.31%, 0.28%  0.32%, 0.22%
==============================  ============  ============

The top's setup margin shrank by 0.073 ns. Its worst path is new: the
renderer's written-word flag look-up, from ``u_render.lookup_address[2]``
to ``u_render.u_flags.ahead_written[2]`` (+0.353 ns), which release 3.0
adds so that a coverage read of an unwritten word leaves the memory
disabled (specification, section 10.2, M1). It reads the flags two reads
ahead from a local register, because the first form of the look-up missed
by 0.202 ns (run 022). The top's hold margin shrank by 0.003 ns: the worst
hold path is now ``scan_in[2]`` into the scan input of a write-queue
register of the subrow 2 engine (+0.014 ns), against the subrow 2
engine's head register into a coverage macro in release 2.2. The tile
links' hold at the fast corner shrank by 0.025 ns, between the reference
bus columns of neighbouring tiles, which release 3.0 clocks through
value-compare gates.

Layout
======

.. image:: images/023-top-final.png
   :width: 640

The top's global route ended with 177 gcells over capacity by 231 tracks
after the stage's two relief rounds (126 by 150 in its first route, 161 by
200 after repair, 130 by 167 after the first round). The gcells lie in the
strip between the line buffers' east ends and the first tile, between x =
1,400 and 1,630 um and y = 100 and 500 um, on nets of the renderer's
written-word flags and of the window, as the congestion map shows:

.. image:: images/023-top-groute.png
   :width: 640

The detailed router ended with 0 violations and 0 antenna violations, and
the sign-off DRC, LVS and antenna checks passed. The tile's global route had
1 gcell over by 1 track after repair, which one relief round cleared. With
the outlines kept, the added cells leave the renderer's region 172.12 um
wide for 370,508 um2 of cells (the floorplan stage's figure), against about
198 um in the builds of run 022 whose outlines grew with the cells. Release 2.2's global routes had no gcell over.

=========================  ============  ============
figure                     release 2.2   release 3.0
=========================  ============  ============
tile cell area (um2)       369,978       387,879
top cell area (um2)        935,367       983,167
tile synthesis, cells      19,952        21,545
top synthesis, cells       36,885        41,961
tile wire length (um)      1,186,110     1,229,895
top wire length (um)       3,513,310     3,814,648
top timed endpoints        52,935        53,441
scan registers, top        19,124        19,191
=========================  ============  ============

The scan register count of release 2.2 is the sum of its chain lengths in
the integration notes of release 2.2, section 9.1.

Mutants
=======

The mutant draw of the 3.0 RTL left four survivors at the top and eight at
the tile (sign-off ``mutants``, in this run and in runs of the head):

::

    rrc_top   survivor 96 (control): rtl/rrc_fit_solve.sv:94: u_fit_solve.gain_busy is never reset
              survivor 102 (control): rtl/rrc_gain_table.sv:187: u_window.u_gain_table.read_enable stuck at 0 ...
              survivor 107 (control): rtl/rrc_window_sequencer.sv:208: u_window.u_sequencer.pass_first is never reset
              survivor 108 (control): rtl/rrc_window_sequencer.sv:319: 'current_more && start_take' inverted ...
    rrc_tile  survivor 16 (all): rtl/rrc_tile.sv:152: '~stage_primed' stuck at 1 ... g_stage_gate[0].column_enable
              survivor 23 (all): rtl/rrc_tile_ports.sv:252: u_ports.upd_fields[17] inverted
              survivor 27 (all): rtl/rrc_tile_ports.sv:71: u_ports.gates_primed stuck at 1
              survivor 91 (control): rtl/rrc_tile_ports.sv:71: u_ports.gates_primed is never reset
              survivor 101 (control): rtl/rrc_tile.sv:192: rows_valid is never reset
              survivor 103 (control): rtl/rrc_tile.sv:132: stage_primed is never reset
              survivor 104 (control): rtl/rrc_tile.sv:152: stage_primed stuck at 1 in '~stage_primed' ... g_stage_gate[1]
              survivor 110 (control): rtl/rrc_tile.sv:105: g_lane[0].u_compare.beat_valid stuck at 1 ... threshold_load

96, 102 and 107 are release 2.2's 95, 102 and 108 under new numbers, and
their checks passed in the release run. 23, 101 and 110 are the tile's
known update-field, ``rows_valid`` and threshold-load mutants, whose proofs
passed. The other six are new, and their answers came after the release
run, in commits that change no file of the design, its constraints or its
flow:

- 108 loads the next frame's height at every pass start but the take. A
  later pass start of the current frame loads it again from the header
  that was taken, so no port differs unless the header changes in
  between. The new case ``late_header`` sends the start of an 8-row frame
  in camera row 7 of a 10-row frame, after the pass before the take has
  started, and the bound check ``sequencer_height_check`` asserts that the
  height held at the take is the header's. ``make check-mutant-runs``
  kills the mutant with it; without the check the mutant survives, which
  the check's fault run shows (commit ``780eedf``). The case runs after
  ``frame_seam`` in the sign-off bench, whose 15 items passed on the head.
- 27 and 91 keep the bus registers' gates from opening after reset. From
  the zero start of the sign-off draw, a column that its gate leaves shut
  already holds the value that the open gate would load, except in the
  west result slots, whose data differs only while their valid is low. The
  miter of the tile array now shows the result bus only with its valid, as
  the result output takes it, and proves both equal.
- 16, 103 and 104 change the stage window's gates. The prover had not
  decided the tile array's miter after more than five minutes and was
  stopped, and a miter of the blurs' row sums neither, so the proof is
  split as for ``rows_valid``:
  a miter shows the stage window equal whenever ``stage_valid`` is set, and
  a check of the netlist shows that the window's columns reach nothing but
  their own gates and the blurs' row sums, which do not read them while
  ``stage_valid`` is 0. Its fault run refuses a column that is never
  clocked, a column read elsewhere and row sums that load a cycle early.

These mutants of the value-compare gates' primed flags are equal to the RTL
only in two-state simulation. The flags exist for four-state simulation of
a netlist, in which a column that powers up unknown would keep its own gate
unknown (design review, P13), and no test kills them.

Four-state netlist runs
=======================

After the release run, the four-state bench ran on the release build's
final netlists of both levels, with the checks ``check-xcheck-netlist``
and ``check-xcheck-netlist-kit`` added for it. Its
check of the RTL now takes the synchronized reset from a model of the
synchronizer, and checks the result data whenever it is valid; it passed
on the RTL. With cell models built from Liberty, in which a register loads
on a clock edge from low to unknown as in RTL, both netlists passed, and a
copy of the top's netlist whose ``m_res_tuser`` registers ignore the reset
failed on that output alone. With the kit's own cell models the bench
failed:

::

    check-xcheck-netlist        xcheck: 3048 cycles checked from cycle 6, 2048 results, 0 with an unknown output
    check-xcheck-netlist-kit    xcheck: 3048 cycles checked from cycle 6, 2048 results, 2048 with an unknown output

Probes of the tile ports showed the cause: the reference bus into
``u_tile0`` is unknown until the first reference beat (cycle 600), long
after the first edge after reset at which the value-compare gates are
open, so the tile's 300 gated bits of the reference window load an unknown
value and stay unknown, since in the kit's models a register whose clock
edge is unknown goes unknown. The fix of P13 therefore does not serve the
kit's models; the item is listed in ``tb/pending``.

Hold-buffer share
=================

The release run's ``check-tile-links`` gave the top's hold buffers as
0.30% of its leaf cells' area (2,217,700 um2 on the rebuild below). That
total held the 18 SRAMs (1,231,491 um2),
because the check took every leaf cell of the flat macro and left out only
fill and decap cells, while the flow's own share leaves macros out. The
figure was 2.2 times too low, and the check would have passed a share of up
to about 4.5%. The check now sums the Liberty area of the standard cells
alone and names the macros it leaves out, and ``check-tile-links-fault``
renames 1,278 of the top's buffers as hold buffers, 3.00% of its standard
cells but 1.34% of the area with the SRAMs. The corrected check fails that
copy on the top's share alone; the former check passed it.

The corrected check ran on a rebuild of this run's commit (``make all
THREADS=8`` at ``cc64606``, whose RTL, constraints and flow are those of
``d7c298a``) and on a rebuild of release 2.2 (commit ``cea7c07``). Both
rebuilds gave the tile-link slacks of their release runs, and the flow's
own share at global routing agrees (0.0068 at the top, 0.0053 at the tile
in 3.0). Hold buffers are the same cells at both corners:

::

    release 3.0
    pass  hold buffers rrc_tile      0.52% of 391363 um2 of standard cells (281 cells, 2039 um2, limit 2%), 0 macros of 0 um2 left out
    pass  hold buffers rrc_top       0.67% of 986209 um2 of standard cells (799 cells, 6641 um2, limit 2%), 18 macros of 1231491 um2 left out
    release 2.2
    pass  hold buffers rrc_tile      0.66% of 370476 um2 of standard cells (339 cells, 2460 um2, limit 2%), 0 macros of 0 um2 left out
    pass  hold buffers rrc_top       0.36% of 937233 um2 of standard cells (379 cells, 3348 um2, limit 2%), 18 macros of 1231491 um2 left out

The tile's figures are unchanged, since it has no macros. Both levels stay
well under the 2% limit.

Density
=======

The kit's density rule deck (KLayout, density rules only) ran to its end
on ``rrc_top.gds`` of this run's hand-off views, outside the run, in 934 s.
Every metal is under its global minimum and Metal2 to Metal5 under the
window minimum in most windows, within 0.6 points of release 2.2's figures
(integration notes, section 11). The macro carries no fill; the chip fills
over it.

::

    Activ 35.46%, GatPoly 20.21%, Metal1 31.25%, Metal2 17.23% (29 windows under),
    Metal3 22.98% (21), Metal4 19.92% (22), Metal5 7.69% (30), TopMetal1 6.81%, TopMetal2 5.89%

Not run
=======

- A passing sign-off of the top's variant over the sustained rows: it
  fails ``lvs`` and ``levels`` by design of the variant (above).
