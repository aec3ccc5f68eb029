=====================================
Run 002: tile signed off
=====================================

The tile was signed off whole from a copy of its build (``-D
build=build/snap1``, the layout of the first full pass, rebuilt from the same
tile RTL and scripts) with the sources of commit ``81d0dbb`` and the
configuration committed in ``3bf5a14``. The run ended with SIGNOFF PASS, and
its figures were recorded in ``runs/signoff.csv``.

The fixes since run 001 were all outside the layout: the bench's power-on
reset and clocked assertions, the tile's port budgets and unread-input list
in its configuration, and the reset described as asynchronous at the
registers. Gate-level simulation then passed from three random starts and
from all ones on both netlists.

The check lines of the run are listed below.

===========  ======  ================================================
check        result  items and time
===========  ======  ================================================
bench        PASS    11 of 11, 88 s
coverage     PASS    3 of 3, 86 s
mutants      PASS    2 of 2, 750 s
gatesim      PASS    16 of 16, 684 s
equiv, rtl   PASS    5 of 5 and 6 of 6
structure    PASS    7 of 7
crossings    PASS    4 of 4
slack        PASS    42 of 42 (func and shift, every corner)
sdc          PASS    22 of 22
electrical   PASS    19 of 19
routing      PASS    6 of 6
drc, lvs     PASS    3 of 3 and 9 of 9 (density not checked)
power, ir    PASS    3 of 3 and 2 of 2
===========  ======  ================================================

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
bench latency          10 cycles
bench row interval     256 cycles
sustained rows         128
=====================  ==========

.. image:: images/002-tile-final.png
   :width: 200

Not judged here: flat timing across the hierarchy and the tile's abstract
against its layout (the top's run and the project's checks cover them), and
the kit's density rules, which the sign-off run does not check by default.
