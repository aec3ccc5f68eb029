=============================================
Run 022: second and third recovery attempts
=============================================

Run 021 left the macro at 237.48 mW against the goal of 229.8 mW. This run
measures two more attempts, each on a full layout of both levels built from
a clean build folder in a checkout of its commit, with ``signoff run
--only power`` at each level (the top's run counts the tiles at their
Liberty power, so the macro is the top's figure plus four of the tile's).

Attempt 2: reads and loads whose result is not used
===================================================

Commit ``a7266fd`` stops the gain-table reads of regions that read the
initial pair (14,308 of 32,768 on the workload) and the fit-sum reads of a
frame's first row (512), gates the window sequencer's, camera input's and
fit sums' row state, and isolates the D inputs of the renderer's write and
record queues, the window queue and the solver's held sums. ``make
memory-use`` counted 18,461 gain-table reads and 32,256 fit-sum reads a
macro. The build of commit ``61273f0`` (the same RTL and flow) gave the
following.

::

  rrc_top   figures: power_mw=135.66 clock_power_mw=12.47 sequential_power_mw=30.45
            combinational_power_mw=12.60 macro_power_mw=80.13

The macro drew 135.66 + 4 x 24.11 = 232.10 mW, 9.1% below release 2.2: the
memories 3.03 mW and the top's registers 3.18 mW less than in run 021. The
top met setup with 0.345 ns and hold with 0.065 ns at the slew-repair stage.

Attempt 3: wide registers gated when their value repeats
========================================================

A bit of the tile's reference window register keeps its value on 82.5% of
the edges, because coverage repeats across the window, but the whole
332-bit register only on 3.8%. A simulation monitor gave the share of edges
on which a 25-bit column keeps its value: 27% to 47%. Commit ``9299b38``
clocks each column of the tile's reference window and stage window, the
tile's west result slots, and the top's row words and reference payload
through a gate opened when the column's input differs from its value.

=============================  ==========  ============  ==========  ===========
build                          tile (mW)   top (mW)      macro (mW)  top setup
                                                                     (ns)
=============================  ==========  ============  ==========  ===========
``9299b38``, all banks         22.54       133.94        224.10      -0.718
``7697e07``, tile banks only   22.79       135.22        226.39      +0.398
=============================  ==========  ============  ==========  ===========

With all banks the top missed setup by 0.718 ns after extraction, on the
coverage reads' written-word flag look-up: a decode net of 130 fF in the
flags' zone, where the window's comparators also sat, driven by one
``nor3_1`` at a 2.5 ns edge. The top's banks were worth about 1.3 mW
(133.94 against 135.22 mW), so they were removed (``4fb3c0d``); the tile's, 1.3 to 1.6 mW a tile, stayed.
A design review found that a column that powers up unknown keeps its own
gate unknown in a four-state netlist simulation, so the tile's gates now
open until the first edge after reset (``7697e07``). The top's total of
135.22 mW is taken from the power table's instance sum for ``9299b38``,
whose top run was stopped before its report; for ``7697e07`` from the
report.

::

  rrc_tile  figures: power_mw=22.793 clock_power_mw=4.78 sequential_power_mw=11.04
            combinational_power_mw=6.98
  rrc_top   figures: power_mw=135.22 clock_power_mw=12.37 sequential_power_mw=30.41
            combinational_power_mw=12.32 macro_power_mw=80.13

Hold repair after the last routing
==================================

The build of ``7697e07`` left the top at -0.025 ns hold after extraction: a
scan input into a write-queue register and three camera input registers,
whose clocks land after the mean arrival that the port budgets count from.
The slew-repair stage now repairs hold on its extracted wires when the
worst slack is under 0.03 ns (``ed6025d``). It found 4 endpoints and ended
at +0.047 ns hold and +0.398 ns setup.

Not run: the whole sign-off of these builds, and the rows-window variants.

Outline kept, and the flag look-up moved
========================================

The floorplans sized each outline from the cells at the starting
utilization, so the added cells widened the tile to 445 um and the top to
4,186.56 um in the builds above. Commit ``c23c0de`` fixes both outlines at
release 2.2's, and ``make check-pins-kept`` found the die area and every
pin of both levels equal to release 2.2's. The renderer's region shrank
from about 198 um to 172.25 um, and the top's global route had 1,111
gcells over capacity after relief. The sign-off command's slack check of
that build failed.

::

  fail setup/func/slow_1p08V_125C: -0.20188 ns (at least 0),
       u_cov_read.cov_read_address[1]$_DFFE_PP_/Q to u_render.u_flags.ahead_written[0]$_DFF_P_/D;
       4 of 21267 endpoints miss, by 0.6544 ns in all

Commit ``928d209`` looks the flags up from a register two reads ahead, so
the path starts and ends beside the flags. Its build met setup with
+0.593 ns and hold with +0.037 ns at the slew-repair stage, the global
route had 177 gcells over after relief, and the slack check passed.

::

  PASS  slack        48 of 48 items passed, 95 s
  figures: setup_slack_func_slow_1p08V_125C_ns=0.35316 ... hold_slack_ns=0.014174

The tile of the kept outline drew 22.93 mW. The memory-use run counted one
coverage read beyond the written words, after reset.
