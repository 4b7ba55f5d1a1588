Sign-off run signoff-5
======================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``fd82320`` with an empty build folder, on 8 threads, with a CI rehearsal
sharing the machine for part of the time. The layout it rebuilt is that of
run ``full-5`` (53,552 cells, setup +33.2 ps at SS and hold +10.6 ps at FF
in the flow's own report). The sign-off command ended SIGNOFF PASS, and the
project's clock, floorplan, scan shift and reset checks passed after it.
The whole target took 91 minutes, 83 of them in the sign-off command and
most of those in the constraint audit (clocks, sdc, constrained and
exceptions), which ran for about 75 minutes with ``patience = 3``.

Report lines
------------

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 74 s
  PASS  placement    4 of 4 items passed, 79 s
  PASS  design       14 of 14 items passed, 91 s
  PASS  structure    7 of 7 items passed, 97 s
  PASS  grid         7 of 7 items passed, 221 s
  PASS  equiv        6 of 6 items passed, 297 s
  PASS  bench        16 of 16 items passed, 370 s
  PASS  crossings    7 of 7 items passed, 440 s
  PASS  lvs          7 of 7 items passed, 517 s
  PASS  electrical   13 of 13 items passed, 683 s
  PASS  parasitics   3 of 3 items passed, 683 s
  PASS  slack        36 of 36 items passed, 687 s
  PASS  corners      11 of 11 items passed, 688 s
  PASS  macros       11 of 11 items passed, 813 s
  PASS  rtl          6 of 6 items passed, 824 s
  PASS  power        4 of 4 items passed, 929 s
  PASS  routing      6 of 6 items passed, 952 s
  PASS  coverage     3 of 3 items passed, 956 s
  PASS  ir           2 of 2 items passed, 1166 s
  PASS  gatesim      24 of 24 items passed, 1331 s
  PASS  drc          3 of 3 items passed, 1526 s
  PASS  mutants      2 of 2 items passed, 1698 s
  PASS  exceptions   3 of 3 items passed, 4969 s
  PASS  clocks       16 of 16 items passed, 4969 s
  PASS  constrained  19 of 19 items passed, 4970 s
  PASS  sdc          23 of 23 items passed, 4974 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lowick_lb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

=============================  ===================================================  ==========
figure                         value                                                limit
=============================  ===================================================  ==========
setup slack, func, SS          +45.5 ps (fill unit, lane_jump to start_branch)      0
setup slack, shift, SS         +519.8 ps                                            0
hold slack, FF                 +9.7 ps (scan_in[8] to the reg_clk synchronizer)     0
hold slack, SS                 +34.1 ps                                             0
static IR drop                 1.49% VDD, 1.16% VSS                                 3%
insertion delay, skew          174.7 ps, 46.3 ps (clock check)                      350, 80 ps
mutants                        26 of 30 all, 17 of 20 control and 2 equivalent      85%, 70%
=============================  ===================================================  ==========

``runs/signoff.csv`` was written by the command with ``--record`` in this
run, for later runs' record check.

After the run
-------------

One testbench phase was added after the run (``long_instr``, a line over
two retire groups that ends before a second line end), which catches one
more mutant. The bench, coverage, mutants and gatesim checks were run
again on the same layout with that testbench: all four passed, with 27
of 30 mutants caught over all modules and 17 of 20 in control. The other
checks do not read the testbench and were not rerun.

The global router's last overflow of one track on one gcell edge
(``full-5``) is not judged by the sign-off command. It stays open in the
pending list, because the design review's run for R10 asks for none.
