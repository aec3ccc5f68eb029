=============================================
Run 021: power breakdown and first recovery
=============================================

Release 3.0 must take 10% off the macro's power at the typical corner
without changing what the chip sees. This run breaks release 2.2's power
down, tries clock-tree settings at the clock-tree stage, and measures the
first RTL changes at sign-off's power check on full layouts of both levels.

Breakdown of release 2.2
========================

``signoff run --only power`` was run on a build of commit ``255e641``,
whose layout is release 2.2's, for each level, and ``flow/power_breakdown.py``
read its power table and activity. The sign-off lines were as follows.

::

  rrc_tile  pass total: 25.88 mW on the run test=workload, mode func, corner typ_1p20V_25C
  rrc_top   pass total: 151.9 mW on the run test=workload, mode func, corner typ_1p20V_25C
            note: the power of rrc_tile is only what Liberty and power.macro_mw state

The top's run with ``--only`` counts the tiles at their Liberty power,
which is nil, so the macro's 255.41 mW of the release run is the top's
151.88 mW and four tiles of 25.88 mW. The configurations
``signoff/rrc_tile_rows.toml`` and ``signoff/rrc_top_rows.toml`` cut the
window to the sustained rows (7,208 to 218,555 ns): the tile drew
26.60 mW and the top's own cells and memories 156.44 mW, 262.84 mW and
434.0 nJ a row for the macro. The tables of the specification, section
10.1, come from these runs and from ``make memory-use`` on the release
2.2 sources. The largest findings were:

- 43.7% of the coverage reads and 43.7% of the gain-table reads fetched
  data that the design then replaced;
- the read registers of the memories, the gain table's 256 initial flags
  and several row counters were clocked on every cycle, and the flags
  never changed;
- queue banks clocked on 3% to 19% of the cycles drew most of their power
  from D inputs that toggled on a shared bus while they held;
- every gated clock net of the tile had a buf_16 root, 52 of them.

Clock-tree studies
==================

Settings were judged at the clock-tree stage with ``make
stage-power-LEVEL STAGE=cts``, which applies the release 2.2 workload's
activity to the stage with placement parasitics. On the release 2.2
databases it read the clock group 4% (tile) and 3% (top) above sign-off,
and the registers about 34% low, so only its differences count.

===============================================  ==========  ==========  ==============
tile tree                                        clock (mW)  latency     hold buffers
                                                             (ps)
===============================================  ==========  ==========  ==============
release 2.2 (buf_16 roots, leaves to buf_8)      5.49        1271-1357   138
gated roots sized to buf_8                       5.36        1271-1357   138
no root buffer                                   5.19        1433-1526   122
buf_4 leaves                                     5.30        1600-1698   144
no root buffer, buf_4 leaves                     4.86        1538-1617   148
leaves buf_2 and buf_4                           5.03        1491-1605   176
sink clustering diameter 100 um                  5.32        1446-1575   143
===============================================  ==========  ==========  ==============

At the top, a tree built without the tiles' insertion delay broke the port
skew limit (1.41 ns), and tapping the tile clock pins early put them later,
not earlier. The 18 leaf buffers that fed only memory clock pins were left
without loads by the memory taps; removing them and sizing the taps' own
buffers to buf_2 took 0.16 mW off the top's clock group. Sizing the 177
buf_16 roots under the top's clock gates to buf_8 took 0.36 mW.

First recovery on full layouts
==============================

Commits ``ebf27e5`` (tile fields and FIFO isolation), ``728b849`` (coverage
reads, read registers, initial flags) and the clock-tree settings were
built in full and measured with ``signoff run --only power``. The tile's
tree was first built with no root buffer and buf_4 leaves (commit
``35418f9``), then with its release 2.2 root and latency and gated roots
sized to buf_8 (commit ``6a093ba``).

================  ========  =========  =========  =========  ========  =======
build             level     total      clock      registers  logic     memories
                            (mW)       (mW)       (mW)       (mW)      (mW)
================  ========  =========  =========  =========  ========  =======
release 2.2       tile      25.88      5.28       13.90      6.71      --
release 2.2       top       151.88     13.79      36.97      11.70     89.42
tile tree 4.86    tile      23.99      4.96       12.31      6.72      --
tile tree 4.86    top       141.87     12.71      33.76      12.24     83.17
tile latency      tile      24.11      5.08       12.34      6.69      --
kept
tile latency      top       141.05     12.23      33.63      12.03     83.16
kept
================  ========  =========  =========  =========  ========  =======

The deeper tile tree saved 0.12 mW a tile but cost the top 0.82 mW, because
the top's tree balances its registers to the tiles' insertion delay, so it
was dropped. With the latency kept, the macro drew 141.05 + 4 x 24.11 =
237.48 mW, 7.0% below release 2.2. The coverage memories fell from 23.96 to
17.75 mW, and the gain table's flags and the read registers took 3.2 mW off
the top's registers.

The top took 1,105 hold buffers against 379 in release 2.2, most of them on
scan data inputs at the clock-tree stage and on the result outputs at global
route, where the output registers' clock arrives earlier than the register
mean at the fast corner. They cost 0.56 mW and 0.70% of the top's cell area
(limit 2%). Port skew was 0.640 ns at the slow corner (limit 0.7 ns), flat
setup +0.511 ns and hold +0.316 ns, tile links passed.

Not run: the whole sign-off of these builds, and the rows-window variants.
