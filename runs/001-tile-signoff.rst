=========================================
Run 001: first whole sign-off of the tile
=========================================

The tile was taken from the first full pass of the flow (synthesis, scan,
floorplan, grid, placement, clock tree, routing, GDS) and signed off whole at
commit ``e308f78`` with its configuration of that time. The layout held up:
placement, grid, routing, antennas, parasitics, slack at every corner and
mode, clocks, electrical limits, power, IR drop, DRC and LVS all passed. The
failures were in the configuration, the bench and the start state.

The check lines of the run are listed below.

===========  ======  ==========================================================
check        result  line from the report
===========  ======  ==========================================================
slack        PASS    42 of 42 items, setup +0.0046 ns, hold +0.083 ns
drc          PASS    3 of 3 items (density not checked)
lvs          PASS    9 of 9 items
ir           PASS    static, VDD and VSS over their 13 Metal5 pin shapes
structure    FAIL    33 unread inputs not listed (result-bus slot 0, fit-bus
                     control bits)
sdc          FAIL    no [[timing.port]] gives the tile's input and output
                     budgets
rtl          FAIL    the design description says the reset is synchronous, the
                     registers reset asynchronously
bench        FAIL    ``test=deadline``: the renderer in the work tree was being
                     reworked, the deadline moved
gatesim      FAIL    every run fails from seeds 1 and 3 and from all ones
===========  ======  ==========================================================

The gate-level failure was traced in RTL simulation with random start states
(``+verilator+rand+reset+2``). The configuration registers are clock-gated and
reset asynchronously. When the synchronized reset started low, it never fell,
so the gated registers kept their random values and the first frame ran with
a random kernel, thresholds and initial pair. In silicon an asynchronous reset
acts on its level, so this is a property of the simulation start only. The
bench now starts with a falling reset edge and pulses the power-on reset
twice, and the assertions are clocked and disabled in reset. The unread tile
inputs are listed with their reason, the tile's port budgets are stated in its
configuration, and the reset is described as asynchronous at the registers.

The figures of the run are given below.

=====================  ==========
figure                 value
=====================  ==========
synthesized cells      23,051
die area               626,780 um2
cell area              412,990 um2
wire length            1.354 m
power (typical)        27.6 mW
setup slack            +0.0046 ns
hold slack             +0.083 ns
=====================  ==========

Not run in this record: mutants (the bench did not pass), coverage (same
cause), and the record check, which needs a recorded run.
