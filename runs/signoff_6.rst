Sign-off run signoff-6
======================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``7c65ac7`` with an empty build folder, on 8 threads, while the release
run ran beside it on 6 threads (record "Release 1.0"). The flow first
rebuilt run ``full-8`` exactly (``make final``: 47,837 cells, setup
+38.4 ps at SS and hold +9.6 ps at FF in the flow's report; its final DEF
equals that of ``full-8`` byte for byte). The sign-off command ended
SIGNOFF PASS with 28 checks passed, the die area goal included, and the
project's clock, floorplan, scan shift and reset checks passed after it.
The sign-off command took 45 minutes, 27 of them in the constraint audit
(clocks, sdc, constrained and exceptions).

Report lines
------------

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 43 s
  PASS  placement    4 of 4 items passed, 60 s
  PASS  structure    7 of 7 items passed, 65 s
  PASS  design       14 of 14 items passed, 78 s
  PASS  equiv        6 of 6 items passed, 264 s
  PASS  parasitics   3 of 3 items passed, 264 s
  PASS  electrical   13 of 13 items passed, 265 s
  PASS  slack        36 of 36 items passed, 266 s
  PASS  corners      11 of 11 items passed, 267 s
  PASS  grid         7 of 7 items passed, 273 s
  PASS  lvs          7 of 7 items passed, 283 s
  PASS  crossings    7 of 7 items passed, 631 s
  PASS  coverage     3 of 3 items passed, 727 s
  PASS  power        4 of 4 items passed, 822 s
  PASS  rtl          6 of 6 items passed, 885 s
  PASS  bench        16 of 16 items passed, 1049 s
  PASS  macros       11 of 11 items passed, 1133 s
  PASS  ir           2 of 2 items passed, 1160 s
  PASS  routing      6 of 6 items passed, 1184 s
  PASS  drc          3 of 3 items passed, 1346 s
  PASS  gatesim      24 of 24 items passed, 1358 s
  PASS  mutants      2 of 2 items passed, 1437 s
  PASS  exceptions   3 of 3 items passed, 2645 s
  PASS  clocks       16 of 16 items passed, 2645 s
  PASS  constrained  19 of 19 items passed, 2645 s
  PASS  sdc          23 of 23 items passed, 2647 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lowick_lb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures against signoff-5
-------------------------

=============================  ================================  ================================  ==========
figure                         signoff-5 (full-5)                signoff-6 (full-8)                limit
=============================  ================================  ================================  ==========
setup slack, func, SS          +45.5 ps                          +49.9 ps (a slot clock gate's     0
                                                                 enable from ``lane_valid[0]``)
setup slack, shift, SS         +519.8 ps                         +523.4 ps                         0
hold slack, FF, both modes     +9.7 ps                           +11.0 ps (``split_slot[1]`` to    0
                                                                 ``split_slot[3]``, scan link)
hold slack, SS                 +34.1 ps                          +35.6 ps                          0
static IR drop                 1.49% VDD, 1.16% VSS              1.49% VDD, 1.16% VSS              3%
power (bench workload)         116.44 mW                         115.32 mW (102.70 in the macros)
standard-cell area             6,491 um2                         5,996 um2
placed cells                   53,582                            47,867
hold cells inserted            7,341 (``full-6``)                2,593
wire length                    579,110 um                        577,860 um
mutants, all modules           26 of 30                          28 of 30                          85%
mutants, control               17 of 20, 2 equivalent            20 of 20, 2 equivalent            70%
coverage, lines and branches   99.8%, 99.7%                      99.8%, 99.4%                      90%
insertion delay, skew (SS)     174.7 ps, 46.3 ps, without wires  248.8 ps, 45.0 ps, extracted      350, 80 ps
loop, first packet             8.0 micro-ops a cycle, 6 cycles   8.0, 6 cycles                     8, 6
die area                       27,188 um2                        27,188 um2                        27,189 um2
=============================  ================================  ================================  ==========

The insertion delay and skew are the project's clock check, which since
commit ``9ea639f`` reads the extracted wires back. ``signoff-5``'s figures
were taken with pin loads alone. ``runs/signoff.csv`` was written by the
command with ``--record`` in this run. The run's layout picture equals
``runs/lowick_lb_routed.png`` (``full-8``) byte for byte, and CI passed in
a clean clone of the same commit (12 steps, empty ``HOME``).

The two surviving mutants are ``read_fill`` stuck at 1 in the lookup's
tag read enable and ``~lane_valid[between]`` stuck at 1 in the fill unit's
``chain_hit``. Both are believed unobservable, and their equivalence
proofs ended without an answer (tools folder, mutant proofs).

Not rerun or not judged
-----------------------

The global router's three tracks over capacity on three gcell edges
(``full-8``) are not judged by the sign-off command. They stay open in
the pending list, because the design review's run for R10 asks for none.
The drc check ran the deck on 59 of the die's 294 windows, and set aside
48,024 markers in 14 rules that stock blocks break too. The power and IR
figures rest on the SRAMs' Liberty and the stated macro powers.
