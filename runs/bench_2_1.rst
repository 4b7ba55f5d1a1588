Testbench for release 2.1
=========================

The release 2.1 testbench is release 2.0's locked testbench with
``eco/fill_line_end_bench.patch`` applied to a copy of ``tb/`` and
``design.json`` (``patch -p1`` from the top of the checkout). It checks the
fill unit's line end rules of release 2.1 at the ports, runs ``mismatch``
and ``random`` at any ratio of the two clocks, and keeps twelve runs, all
at the 1.0 ns core clock. The rules are those of "Lowick-LB interface"
(sections Fill, Line end rules, Line write, and Mismatch counts and
invalidation) as they stand for release 2.1.

New cases
---------

The cases join existing runs, so the bench still has twelve. Each group
rest case retires one pass at eight micro-ops a cycle from a missed start
PC and then looks every line up alone. The pass never returns to the PC
that the fill unit is left waiting for, so a line written after a dropped
rest shows at once as a hit, and as one fill too many.

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - run
     - case
     - expected
     - checked by
   * - ``long_instr``
     - a 12-slot line ends before an oversize instruction, and the rest of
       its finishing group begins at that instruction and holds its
       serializing micro-op, while the instruction goes on for two groups
     - 1 fill, the line after the oversize instruction misses
     - fills and drops, lookups
   * - ``long_instr``
     - an oversize instruction at the start PC ends in a group whose rest
       holds the serializing micro-op of an instruction that ends in the
       next group
     - no fill, both later lines miss
     - fills and drops, lookups
   * - ``long_instr``
     - the rest of a finishing group holds the return of an unfinished
       instruction (the return is its third micro-op of six)
     - 1 fill, the unfinished instruction's line misses
     - fills and drops, lookups
   * - ``long_instr``
     - the rest holds two branches and the branch of an unfinished
       instruction, three in all
     - 1 fill, the line at the first branch misses
     - fills and drops, lookups
   * - ``registers``
     - invalidate-all comes while the fill unit waits for the exit 3 of a
       line whose finishing group held a return in its rest; passes from
       that exit and then from the missed start PC follow
     - no fill from the exit, 1 fill from the start PC
     - fills and drops, lookups

The program model places a branch or a return at any micro-op of an
instruction (``cond_at``, ``ret_at``), and the retire driver, the replay
and the expected line follow that position. Programs made before keep the
last micro-op, so their stimulus is unchanged.

Runs at any clock ratio
-----------------------

The displaced-write sweep of ``mismatch`` used to take the acceptance of
invalidate-all as 8 core cycles after its alignment, which holds only at
the 4.25:1 ratio of 1.176 ns (record "Testbench runs at a 1.0 ns core
clock"). Two changes remove the fixed count:

* A step now starts where the first ``core_clk`` edge after the
  ``reg_clk`` edge that samples its request comes exactly 7 edges after
  the start, and where neither ``reg_clk`` edge lies within a tenth of a
  cycle of a ``core_clk`` edge. Every step then meets the command at the
  same cycle, whatever the ratio, and no step depends on two edges at one
  instant.
* Before its sweep, each parity finds the acceptance edge from the ports:
  a read of ``drops`` is swept over a dropped line, whose count is added at
  edge *E+3*, until the read returns the old count. The redirect sweep then
  covers the five edges from the acceptance edge on, and only the redirect
  sampled at the acceptance edge may cancel the write.

``random`` replays two fixed programs recorded at 1.176 ns. At that period
the replay still repeats the recording cycle for cycle, and the cycle of
every register request is compared as before. At another period the core
ports are driven at their recorded cycles, each register access rises at
the first ``reg_clk`` edge after its recorded cycle less two, and the
window starts later by an even number of cycles when the start-up takes
longer, so that every input keeps its side of the lookup parity. The
scoreboard judges the outputs as in any run. The programs hold two fill
unit faults that the RTL of commit ``01f4e99`` fixed, so they were
replayed alone (directed phase ``replay``) on the RTL before and after that
fix:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - RTL
     - period
     - program 10
     - program 40
   * - parent of ``01f4e99``
     - 1.176 ns
     - fail (26)
     - fail (10)
   * - parent of ``01f4e99``
     - 1.0 ns
     - fail (26)
     - fail (10)
   * - ``01f4e99``
     - 1.176 and 1.0 ns
     - pass
     - pass
   * - release 2.0 (``rtl/``)
     - 1.176 and 1.0 ns
     - pass
     - pass

Both faults show at 1.0 ns on the same lines as at 1.176 ns, for example::

  cycle 31214: line a2c53e105154 slot 2 (packet 0 lane 2): micro-op c13e1a153cca9da7 (micro-op 0 of a2c53e105178), expected 2c43678d4d4a9650 (Lookup)
  cycle 29082: line a2c53e1050fc slot 0 (packet 0 lane 0): micro-op 1bb17144a990a01a (micro-op 2 of a2c53e105030), expected b659620e2d011873 (Lookup)

At 1.0 ns the windows start 6 cycles later than recorded, and register
requests rise up to 99 cycles (program 10) and 49 cycles (program 40) after
their recorded cycles, because back-to-back accesses take 5 core cycles per
``reg_clk`` cycle instead of 4.25. Both ``+period_ns=1.176`` are gone from
the plusargs, and the bench's own default period is now 1.0 ns. Release
2.0's locked bench keeps both runs at 1.176 ns, as its pending row
``bench_ratio_checks`` says.

Results
-------

Runs ``bench21-20`` and ``bench21-21`` are ``make bench-verilator``
(Verilator 5.046, 4 threads) in a copy of the checkout at commit
``a9ebe7d`` with the patch applied, the second with
``eco/fill_line_end_rtl.patch`` applied to ``rtl/`` as well. That RTL patch
was not committed yet, and its SHA-256 began with ``6209eed15a260d7c``.
Every run went at 1.0 ns. Cycles are the runs' ``FIGURE cycles``, and the
time is the wall time of each run, measured again on the same binaries.

============  ========  ===========================  ===========================
run           cycles    ``bench21-20``, release 2.0  ``bench21-21``, release 2.1
============  ========  ===========================  ===========================
workload      2,164     pass (0.08 s)                pass (0.05 s)
takeover      30,719    pass (0.60 s)                pass (0.61 s)
reset         3,699     pass (0.08 s)                pass (0.07 s)
mismatch      31,629    pass (0.58 s)                pass (0.53 s)
fill_race     2,339     pass (0.05 s)                pass (0.06 s)
fill_rate     18,774    pass (0.34 s)                pass (0.40 s)
branches      2,119     pass (0.05 s)                pass (0.04 s)
predictor     2,024     pass (0.05 s)                pass (0.04 s)
long_instr    3,859     fail (12) (0.06 s)           pass (0.07 s)
registers     5,879     pass (0.12 s)                pass (0.12 s)
redirects     1,414     pass (0.04 s)                pass (0.04 s)
random        162,994   pass (4.28 s)                pass (4.07 s)
total                   6.33 s                       6.10 s
============  ========  ===========================  ===========================

The make target took 7.56 s and 6.70 s for all twelve runs, its own
overhead included, against the limit of 40 s. On release 2.0 each of the
four group rest cases fails with three checks, as it must::

  cycle 2346: fills counter reads 2, expected 1 lines finished by a 12-slot line finished by the group of an oversize instruction's fifth micro-op, whose rest holds its serializing micro-op (Fill, Line write)
  cycle 2413: a line at 19d47b209010 was written, but the fill unit waits for the exit of the line before the oversize instruction once the rest of its finishing group is dropped (Line end rules)
  cycle 2838: a line at 19d47b20a004 was written, but the rest past the oversize instruction holds a serializing micro-op, so it is dropped (Line end rules)
  cycle 3303: a line at 19d47b20b008 was written, but the return of the unfinished instruction is a second line end in the rest of the group (Line end rules)
  cycle 3743: a line at 19d47b20c008 was written, but the three conditional branches of the rest, one in an unfinished instruction, are a second line end (Line end rules)

The restart case passes on release 2.0 as well, because release 2.0's RTL
already waits for the PC that the last miss latched. On a copy of the
release 2.1 RTL whose invalidate-all restarts at the PC that the unit was
waiting for (``start`` instead of ``home_pc`` in the start mux of
``lb_fill.sv``), ``registers`` fails with five checks, among them::

  cycle 5471: fills 1 and drops 0 after a pass from 3a6b5c002208, the exit that the fill unit waited for when invalidate-all came; after the walk it must wait for 3a6b5c002200, the start PC of the last miss (Mismatch counts and invalidation, Fill)
  cycle 5696: fills counter reads 0, expected 1 lines finished by a pass from the start PC of the last miss after invalidate-all (Fill, Line write)
  cycle 5763: a line at 3a6b5c002208 was written, but after invalidate-all the fill unit waits for the start PC of the last miss, not for the exit it waited for before (Line end rules)

The new acceptance check was seen to fail once as well: with the measured
acceptance edge moved one edge early in a scratch copy, ``mismatch`` fails
at the redirect that legally cancels the write.

``mismatch`` and ``random`` also pass on release 2.0 at 1.176 ns and
1.1 ns, where every parity found its acceptance at edge +9, as at 1.0 ns.

The end place survivor
----------------------

The sign-off draw of release 2.0 left the mutant that inverts bit 2 of
the read address in ``end_place[place] = slot_ahead[place-1]`` of
``lb_fill.sv``. The draw's netlist places it at place 7, so the mutant
reads ``slot_ahead[2]`` instead of ``slot_ahead[6]`` for ``end_place[7]``.
A copy of each RTL with that one change passes every run of the patched
bench (release 2.0's copy fails only the four group rest cases, as release
2.0 does), so the mutant survives this bench too. No check at the ports
was added for it, because none that keeps to the specification can catch
it:

* The changed cover matters only when the head line ends in lane 6 and
  the next line, starting in lane 7, cannot go to the other buffer. A trace
  of the mutant's fill unit over 40 seeds of the lockstep stimulus found
  194 such groups. In every one the other buffer held a finished line that
  waited, and the head line itself was finished by that group. Both wait
  while the next line is built, so Line write rule (a) lets the fill unit
  drop it, which the mutant does and release 2.0 does not.
* In the lockstep check against release 1.1 with don't-care outputs
  masked (``--relaxed``), the mutant differed at no port in 40 seeds and
  5.0 million cycles. Unmasked, seed 6 differs first in ``pred_req_pc``
  while ``pred_req_valid`` is low and then in ``dec_uop`` lanes whose
  valid bit is low. The line that the mutant drops is written on the next
  pass of the same loop, so fills, drops and residency agree again.
* The fill unit fuzz does not catch it either. The long draw (5,000 seeds,
  579 known misses) gave the same output line for line with and without
  the mutation, both with the committed harness and with its version for
  release 2.1, which was being changed at the time. The README of release
  2.0 says that the fuzz catches this mutant, and these runs do not bear
  that out.

A check could only catch the mutant by fixing which line rule (a) drops,
which the specification leaves free. That choice belongs to the
specification, and the mutant stays a survivor of the bench.

Not checked
-----------

* The sign-off command's coverage and mutant draw were not run on the
  patched bench, so its figures for release 2.1 are not known. The patch
  removes no check. It moves the aligned steps of ``mismatch`` and
  ``fill_rate`` to other ticks at 1.0 ns, and ``mismatch`` and ``random``
  now run at 1.0 ns instead of 1.176 ns, so their traffic differs.
* The four-state simulator was not run. Only ``bench21-20`` and
  ``bench21-21`` used Verilator. The mutant copies, the replays of the
  pre-fix RTL, the runs at 1.176, 1.1 and 0.9 ns and the internal checks
  were built with the simulator's two-state compile, which takes
  Verilator's options.
* With the fill unit's internal checks (``bench-probes``, same compile),
  release 2.0 passes every run but ``long_instr``. Release 2.1 fails one
  check in ``random`` at 1.0 ns (``line a2c53e105014 finished at edge 97140
  and its tag write came 12 edges later, beyond the bound of 11``). Its
  cause was not analysed.
* The armed state of an oversize instruction at the start PC, which the
  interface specification gives for release 2.1 in section Fill, has no
  directed case.
* At 0.9 ns, faster than the specified clock, ``random`` on release 2.0
  failed twice in its fill under probes (fills and drops above the lines
  that the bench's tracker finished) and passed on release 2.1. The cause
  was not analysed.
