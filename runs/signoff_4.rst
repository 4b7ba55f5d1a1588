Sign-off run signoff-4
======================

``make signoff`` on the layout of run ``full-4`` (RTL with the second
review's fixes, frozen outline), on 8 threads, while a separate run of the
bench-based checks and a CI rehearsal shared the machine. The verdict was
SIGNOFF FAIL with 22 checks passed::

  PASS  slack        36 of 36 items passed, 678 s
  PASS  corners      11 of 11 items passed, 678 s
  PASS  electrical   13 of 13 items passed, 676 s
  PASS  ir           2 of 2 items passed, 1246 s
  PASS  drc          3 of 3 items passed, 1438 s
  PASS  lvs          7 of 7 items passed, 463 s
  FAIL  gatesim      24 of 25 items passed, 1356 s
          fail pending/*/test=random*: nothing fails under the pending row lowick_lb:gatesim:*/test=random*: remove the row
  FAIL  mutants      1 of 2 items passed, 1598 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  ERROR clocks       0 of 1 items passed, 4317 s
          error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
  FAIL  record       14 of 16 items passed, 0 s
          fail bench_cycles: 2032, recorded as 1968 (within 39.4)

Figures: setup slack +44.6 ps and hold slack +6.1 ps, 6,305.9 um2 of
cells, 115.9 mW.

Causes and what followed
------------------------

* gatesim: the random run now passes from every start on both netlists.
  Only the pending row of the old failure was left, and it was removed
  during the run.
* mutants: the run compiled the testbench a few minutes before its last
  phase was saved. The same checks on the final testbench (bench,
  coverage, mutants and gatesim, run alone) caught 26 of 30 mutants over
  all modules and 16 of 20 in control, and gatesim failed only on the same
  stale row.
* clocks, sdc, constrained and exceptions share one constraint audit,
  which took most of the 62 minutes of ``signoff-3`` and now ran past the
  command's 60-minute time-out with the machine shared. The configuration
  now sets ``patience = 3``, and the next whole run is to be made alone.
* record: ``runs/signoff.csv`` holds ``signoff-3``'s figures, and the
  testbench now runs 2,032 cycles in its workload against 1,968. The next
  whole run rewrites it with ``--record``.

The audit's four checks were not judged in this run, so the timing
constraints of the changed RTL are checked only by the flow's own reports
and the early check in CI.
