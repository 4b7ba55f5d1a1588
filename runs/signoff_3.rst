Sign-off of the frozen design
=============================

Run ``signoff-3`` judges the layout of ``full-3`` (frozen RTL, outline
195.318 x 130.410 um) with ``signoff run signoff/lowick_lb.toml -D
build=build/r3 -j 8 --record``, after the configuration gained the scan
insertion, the five crossings and the unread register data bits.

Results
-------

::

  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  bench        16 of 16 items passed
  PASS  rtl          6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  power        4 of 4 items passed
  PASS  routing      6 of 6 items passed
  FAIL  gatesim      22 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  FAIL  mutants      2 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          23 of 23 items passed
  PASS  goals        3 of 3 items passed
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL lowick_lb (not signed off): 26 passed; failed: mutants, gatesim

==========================  ==============================  ===========
figure                      signoff-3                       limit
==========================  ==============================  ===========
setup slack, func, SS       +57.0 ps                        0
setup slack, shift, SS      +515.5 ps                       0
hold slack, FF              +8.1 ps                         0
hold slack, SS              +25.5 ps                        0
static IR drop              1.48% VDD, 1.16% VSS            3%
==========================  ==============================  ===========

The mutants failure is the pending row of an earlier draw, which nothing
failed under any more (28 of 30 and 15 of 17 decided caught); the row was
removed after the run started. The whole run took 62 minutes on 8
threads, most of it in the clocks check. ``runs/signoff.csv`` is written
by the sign-off command with ``--record`` in this run, for later runs'
record check.

Gate simulation from all ones
-----------------------------

The ``random`` run fails from the all-ones start on the synthesized and
the final netlist, and also on the RTL with the same start::

  cycle 46485: line a2c53e105048, directions 001: 16 micro-ops delivered;
  allowed: [whole line: 13 slots, count 1, next a2c53e10509c]

A trace showed the cause in the run's stimulus. The all-ones start changes
the testbench's own random choices. At cycle 46464 it redirects to
``...048`` but moves its retire stream there only at the next instruction
boundary, four cycles later, so the old path retires ``...048`` and a
direct jump, and then ``...048`` retires again where the jump's target
should follow. The fill unit starts its line at the first ``...048`` and
stores what it is given, 16 slots, and the line is written whole. The RTL
keeps to the fill rules. The stimulus must align the restart with the
redirect; until then the run stays in as a listed miss.
