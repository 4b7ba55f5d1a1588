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
rest shows at once as a hit, and as one fill too many. The armed cases
follow the Fill section's rule that a line which has ended stays armed
until its finishing group, also when it is dropped, whether the lookup
runs or not. Their line holds the fifth branch of its group, so rule (b)
of Line write drops it whatever the buffers hold. The carried line case
checks the micro-ops of a line that is written while two finished lines
wait. Release 2.1 no longer fixes that fault, so the case fails on it
and is a listed miss (see below).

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
   * - ``long_instr``
     - the same rest, beginning in each lane from 1 to 5 with the third
       branch in lane 7
     - 1 fill each, the line at the first branch misses
     - fills and drops, lookups
   * - ``registers``
     - invalidate-all comes while the fill unit waits for the exit 3 of a
       line whose finishing group held a return in its rest; passes from
       that exit and then from the missed start PC follow
     - no fill from the exit, 1 fill from the start PC
     - fills and drops, lookups
   * - ``takeover``
     - a redirect arms the fill unit for a line and starts its lookup; the
       line ends with its group holding the group's fifth branch, and its
       PC misses (a mismatch at threshold 0) before its finishing group
     - 1 drop for the line, 1 fill for the line at its exit
     - fills and drops, lookups
   * - ``takeover``
     - a miss arms the fill unit for a line that ends with its group,
       holding the group's fifth branch, while the block is stopped; a
       takeover hit on a one-line loop starts the lookup 4 or 5 edges
       after the edge that samples that group, and in a second trial 5
       edges later, before the finishing group
     - 1 drop, no fill, the line at its exit misses
     - fills and drops, lookups
   * - ``takeover``
     - the same, with the takeover hit on a line whose exit is the armed
       line, so the lookup misses the armed PC again before the finishing
       group
     - 1 drop, 1 fill for the 3-slot line at its exit, whose exit 3 is
       the micro-op after its return
     - fills and drops, lookups
   * - ``fill_rate`` with ``+carried_line``, a listed miss
     - line A (a 13-micro-op and a 2-micro-op instruction) ends at a
       direct jump in the last lane of its second group; the third group
       finishes A and the one-slot line B, and begins the 4-slot line C
       and the 15-micro-op instruction that starts line D; groups of 8,
       8, 8, 0 to 3 idle cycles, 8, 1 and 7 micro-ops follow, and the last
       finishes C and D
     - 4 lines finished, A and B written, C and D written or dropped
       (rules (a) and (c)), D delivered with its own 15 micro-ops if it
       hits
     - fills and drops, lookups, micro-ops

The program model places a branch or a return at any micro-op of an
instruction (``cond_at``, ``ret_at``), and the retire driver, the replay
and the expected line follow that position. Programs made before keep the
last micro-op, so their stimulus is unchanged. A case can also give the
retire driver the width of each group, one a cycle, with 0 for an idle
cycle (``retire_plan``, and ``case_plan`` in a line write case). Cases
that give none are driven as before.

The carried line case retires its stream at such fixed widths. Line D
starts at the 15-micro-op instruction that does not fit after line C, so
its first slots lie in C's buffer while A and B wait, and D overflows in
its turn at the second micro-op of the next instruction. When C is
dropped, release 2.0 lets that next instruction overwrite D's first
slots, so D is written with the wrong micro-ops and fails at its packets.
At the ports this shows in release 2.0 only with no idle cycle after the
third group. The fill unit's trace under the internal checks
(``+fill_trace``) shows why. With no idle cycle, B's tag write comes a
cycle after the last group, and in the cycle of the last group C loses
its lanes (``head_lost``) while D borrows C's first slots
(``use_split``). With one idle cycle or more, B's write ends in the cycle
of the last group and C does not lose its lanes. The case keeps all four
widths. On release 2.0 and on release 2.1's RTL of commit ``029a30b`` the
passes with no idle cycle and with one drop C, and those with two and
three write all four lines.

The RTL patch of commit ``029a30b`` kept the guard of D's first slots
while D borrows them, and passed the case. Commit ``fcffb44`` took that
guard out of the patch, because the patch point search found about 190
points for it in release 2.0's routed netlist, and listed the fault as
``split-overwrite`` among the fill unit fuzz's known misses of release
2.1. On that RTL the case fails as on release 2.0. It stays in
``fill_rate`` and fails there, and ``signoff/pending`` lists that run, the
gate-level runs of it and the mutant draw that its failure stops. Commit
``d2a5972`` had made the case run only with the plusarg
``+carried_line``, and commit ``4dce12a`` runs it in every ``fill_rate``
again, because a failing case stays in the runs.

Runs at any clock ratio
-----------------------

The displaced-write sweep of ``mismatch`` used to take the acceptance of
invalidate-all as 8 core cycles after its alignment, which holds only at
the 4.25:1 ratio of 1.176 ns (record "Testbench runs at a 1.0 ns core
clock"). Two changes remove the fixed count:

* A step now starts where the first ``core_clk`` edge after the ``reg_clk``
  edge that samples its request comes exactly 7 edges after the start, and
  where neither ``reg_clk`` edge lies within a tenth of a
  cycle of a ``core_clk`` edge. Every step then meets the command at the
  same cycle, whatever the ratio, and no step depends on two edges at one
  instant.
* Before its sweep, each parity finds the acceptance edge from the ports: a
  read of ``drops`` is swept over a dropped line, whose count is added at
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
``reg_clk`` cycle instead of 4.25. The programs were not regenerated. The
program dump of release 2.0's bench no longer writes the committed files
at 1.176 ns (seed 10's code differs from the file's line 14 on), and the
dumps of seeds 10 and 40 at 1.0 ns pass on the RTL before ``01f4e99``, so
they would lose both faults. Both ``+period_ns=1.176`` are gone from
the plusargs, and the bench's own default period is now 1.0 ns. Release
2.0's locked bench keeps both runs at 1.176 ns, as its pending row
``bench_ratio_checks`` says.

Results
-------

Runs ``bench21-22`` and ``bench21-23`` are ``make bench-verilator``
(Verilator 5.046) in a copy of ``rtl/``, ``sim/``, ``tb/`` and
``design.json`` with the patch of commit ``3d94e02`` applied, the second
made by ``make eco2-src`` and so with ``eco/fill_line_end_rtl.patch`` of
commit ``029a30b`` applied to ``rtl/`` as well. The two benches were built
side by side on two threads each. Every run went at 1.0 ns. Cycles are the
``FIGURE cycles`` of release 2.1's runs, and the time is the wall time
that each run's log gives. A failing run gives its count of failed checks
in brackets. They follow runs ``bench21-20`` and ``bench21-21`` on the
patch of commit ``0694518``, which had neither the carried line case nor
the armed case of a stopped block. Apart from those cases, the verdicts
are the same.

============  ========  ===========================  ===========================
run           cycles    ``bench21-22``, release 2.0  ``bench21-23``, release 2.1
============  ========  ===========================  ===========================
workload      2,164     pass (0.08 s)                pass (0.05 s)
takeover      33,274    fail (8) (0.59 s)            pass (0.75 s)
reset         3,699     pass (0.08 s)                pass (0.07 s)
mismatch      31,629    pass (0.65 s)                pass (0.50 s)
fill_race     2,339     pass (0.05 s)                pass (0.05 s)
fill_rate     21,534    fail (4) (0.35 s)            pass (0.41 s)
branches      2,119     pass (0.04 s)                pass (0.04 s)
predictor     2,024     pass (0.04 s)                pass (0.04 s)
long_instr    6,059     fail (25) (0.11 s)           pass (0.12 s)
registers     5,879     pass (0.10 s)                pass (0.08 s)
redirects     1,414     pass (0.03 s)                pass (0.03 s)
random        162,994   pass (3.78 s)                pass (3.79 s)
total                   5.90 s                       5.93 s
============  ========  ===========================  ===========================

The make target took 8.70 s and 8.54 s for all twelve runs, its own
overhead included, against the limit of 40 s, on a machine shared with
other work. The two new cases add 2,760 cycles to ``fill_rate`` and 1,990
to ``takeover``. On release 2.0 ``long_instr`` stops at the bench's limit
of 25 failed checks, in the sweep's lane 5, after three failed checks for
each earlier case. In ``takeover`` the armed miss case fails with two
checks and the armed case of a stopped block with six, one for each loop
trial and two for each trial into the entry line. In ``fill_rate`` the
carried line case fails in the pass with no idle cycle, where line D is
delivered with micro-op 1 of the next instruction in slot 0, once at the
lookup of every line and once at the lookup of D alone. Each lookup fails
the micro-op check and the micro-op PC check, four checks in all. Some of
the lines::

  cycle 2346: fills counter reads 2, expected 1 lines finished by a 12-slot line finished by the group of an oversize instruction's fifth micro-op, whose rest holds its serializing micro-op (Fill, Line write)
  cycle 2413: a line at 19d47b209010 was written, but the fill unit waits for the exit of the line before the oversize instruction once the rest of its finishing group is dropped (Line end rules)
  cycle 2838: a line at 19d47b20a004 was written, but the rest past the oversize instruction holds a serializing micro-op, so it is dropped (Line end rules)
  cycle 3303: a line at 19d47b20b008 was written, but the return of the unfinished instruction is a second line end in the rest of the group (Line end rules)
  cycle 3743: a line at 19d47b20c008 was written, but the three conditional branches of the rest, one in an unfinished instruction, are a second line end (Line end rules)
  cycle 5503: a line at 19d47b20d408 was written, but the rest from lane 4 holds three conditional branches, one in an unfinished instruction (Line end rules)
  cycle 31156: fills rose by 0 and drops by 0, expected 1 and 1: line 6e47d3a06110, dropped as the fifth branch of its group, stays armed until its finishing group although its PC missed, and line 6e47d3a0611c at its exit is then written (Fill, Line write)
  cycle 31666: fills rose by 0 and drops by 0, expected 0 and 1: armed line 6e47d3a06700 ended while stopped, takeover at 6e47d3a05d00 0 cycles later, stays armed until its finishing group, where it is dropped as the fifth branch of its group, and the fill unit then stops (Fill, Line write)
  cycle 32151: fills rose by 0 and drops by 0, expected 1 and 1: armed line 6e47d3a06700 ended while stopped, takeover at 6e47d3a06800 0 cycles later and a miss of the line after it, stays armed until its finishing group, where it is dropped as the fifth branch of its group, and the miss of its own PC changes nothing, so line M at its exit is written (Fill, Line write)
  cycle 32170: line 6e47d3a06710 was not written whole, but the armed fill unit ignores the miss of its own start PC and goes on at the exit of the dropped line (Line end rules, Line write)
  cycle 19262: line 6e47d3a06418 slot 0 (packet 0 lane 0): micro-op 0e07532076801601 (micro-op 1 of 6e47d3a0641c), expected c216021ac944b7c0 (Lookup)
  cycle 19262: line 6e47d3a06418 slot 0, directions 000: recovered PC 6e47d3a06418 micro-op 0, but the micro-op retired at 6e47d3a0641c as micro-op 1 (Micro-op PCs)

Runs ``bench21-24`` and ``bench21-25`` repeat both with the patch of
commit ``d2a5972``, which ran the carried line case only with
``+carried_line``, the second on the RTL patch of commit ``fcffb44``,
which no longer holds the carried-line guard. They were made and timed in
the same way, and the last row is ``fill_rate`` with ``+carried_line`` on
the same binaries.

==========================  ========  ===========================  ===========================
run                         cycles    ``bench21-24``, release 2.0  ``bench21-25``, release 2.1
==========================  ========  ===========================  ===========================
workload                    2,164     pass (0.05 s)                pass (0.03 s)
takeover                    33,274    fail (8) (0.60 s)            pass (0.67 s)
reset                       3,699     pass (0.08 s)                pass (0.07 s)
mismatch                    31,629    pass (0.57 s)                pass (0.58 s)
fill_race                   2,339     pass (0.05 s)                pass (0.04 s)
fill_rate                   18,774    pass (0.34 s)                pass (0.36 s)
branches                    2,119     pass (0.04 s)                pass (0.04 s)
predictor                   2,024     pass (0.03 s)                pass (0.03 s)
long_instr                  6,059     fail (25) (0.12 s)           pass (0.11 s)
registers                   5,879     pass (0.10 s)                pass (0.10 s)
redirects                   1,414     pass (0.03 s)                pass (0.03 s)
random                      162,994   pass (3.58 s)                pass (3.28 s)
total                                 5.59 s                       5.36 s
fill_rate, +carried_line    21,534    fail (4)                     fail (4)
==========================  ========  ===========================  ===========================

The make target took 9.12 s and 7.70 s for the twelve runs. On release
2.1 the carried line case fails with the same four checks as on release
2.0, at the same cycles, and the armed case of a stopped block still
passes.

The restart case passes on release 2.0 as well, because release 2.0's RTL
already waits for the PC that the last miss latched. On a copy of the
release 2.1 RTL whose invalidate-all restarts at the PC that the unit was
waiting for (``start`` instead of ``home_pc`` in the start mux of
``lb_fill.sv``), ``registers`` fails with five checks, among them::

  cycle 5471: fills 1 and drops 0 after a pass from 3a6b5c002208, the exit that the fill unit waited for when invalidate-all came; after the walk it must wait for 3a6b5c002200, the start PC of the last miss (Mismatch counts and invalidation, Fill)
  cycle 5696: fills counter reads 0, expected 1 lines finished by a pass from the start PC of the last miss after invalidate-all (Fill, Line write)
  cycle 5763: a line at 3a6b5c002208 was written, but after invalidate-all the fill unit waits for the start PC of the last miss, not for the exit it waited for before (Line end rules)

On that copy ``mismatch`` fails too, with lines that hit after
invalidate-all (``lookup of 48e6b2f00008 hit while no line can be
resident``).

The new acceptance check was seen to fail once as well: with the measured
acceptance edge moved one edge early in a scratch copy, ``mismatch`` fails
at the redirect that legally cancels the write.

``mismatch`` and ``random`` also pass on release 2.0 at 1.176 ns and
1.1 ns, where every parity found its acceptance at edge +9, as at 1.0 ns.

Coverage and mutants
--------------------

The sign-off command's bench, coverage and mutant checks ran on release
2.1's configuration (``signoff/lowick_lb_eco2.toml`` with
``--only design,bench,coverage,mutants``) in a clone of commit ``ae1499f``,
after ``make eco2-src``, pinned to three cores. Run ``so21-patched`` used
the patched bench, and run ``so21-locked`` the same sources with the
bench entry of release 2.0's ``design.json``. Both see the same draw, since
the draw follows the RTL. These figures predate the carried line case and
the armed case of a stopped block (commit ``3d94e02``), and the checks were
not run again with them.

==========================  ==========================  ==========================
figure                      ``so21-locked``             ``so21-patched``
==========================  ==========================  ==========================
bench                       16 of 16, 7.59 s            16 of 16, 9.98 s
lines covered               1,183 of 1,185 (99.831%)    1,183 of 1,185 (99.831%)
branches covered            349 of 351 (99.430%)        349 of 351 (99.430%)
mutants, all                28 of 30                    28 of 30
mutants, control            19 of 20                    19 of 20
survivors                   2, 24, 91                   2, 24, 97
==========================  ==========================  ==========================

The times are the command's own simulation figure, on three shared cores.
Survivor 2 is ``read_fill``, whose unit proof passes, and 24 is the end
place mutant below. Mutant 91 inverts ``next_lane[4]`` in the fill unit's
rest check for three branches. It survived a patched bench whose only
three-branch rest began in lane 3, and the sweep over lanes 1 to 5 now
catches it (``long_instr`` fails three checks on a copy with that one
change). Mutant 97 inverts ``free_buffer[~head_buffer]`` in the choice of
the buffer for the next line. The locked bench caught it in ``random`` at
1.176 ns, where the replay of program 40 saw a register request rise 4
cycles after its recorded cycle, behind an invalidate-all whose walk had
taken one ``reg_clk`` cycle longer. That comparison is exact only at the
period of the recording, and the walk's length follows the fill unit's
writes, which Line write leaves free under rule (a). Twelve seeds of
``random`` at 1.0 ns and the patched bench found nothing on a copy with
mutant 97. On a copy of release 2.0 with it, the lockstep check against
release 1.1 (``--relaxed``) finds packets that differ within the first
thousand cycles. Whether one of those packets breaks a rule was not
analysed, so mutant 97 stays a survivor that the patched bench lost.

The end place survivor
----------------------

The sign-off draw of release 2.0 left the mutant that inverts bit 2 of the
read address in ``end_place[place] = slot_ahead[place-1]`` of
``lb_fill.sv``. The draw's netlist places it at place 7, so the mutant
reads ``slot_ahead[2]`` instead of ``slot_ahead[6]`` for ``end_place[7]``,
and release 2.1's draw holds the same mutant as number 24. A copy of each
RTL with that one change passes every run of the patched bench (release
2.0's copy fails only the cases that release 2.0 fails), so the mutant
survives this bench too. No check at the ports was added for it, because
none that keeps to the specification can catch it:

* The changed cover matters only when the head line ends in lane 6 and the
  next line, starting in lane 7, cannot go to the other buffer. A trace of
  the mutant's fill unit on release 2.0 over 40 seeds of the lockstep
  stimulus found 194 such groups. In every one the other buffer held a
  finished line that waited, and the head line itself was finished by that
  group. Both wait while the next line is built, so Line write rule (a) lets
  the fill unit drop it, which the mutant does and release 2.0 does not.
* In the lockstep check of release 2.0 with the mutant against release 1.1,
  with don't-care outputs masked (``--relaxed``), the mutant differed at no
  port in 40 seeds and 5.0 million cycles. Unmasked, seed 6 differs first in
  ``pred_req_pc`` while ``pred_req_valid`` is low and then in ``dec_uop``
  lanes whose valid bit is low. The line that the mutant drops is written on
  the next pass of the same loop, so fills, drops and residency agree again.
* The fill unit fuzz does not catch it either. The long draw (5,000 seeds,
  579 known misses) gave the same output line for line with and without the
  mutation, both with the committed harness and with its version for release
  2.1, which was being changed at the time. The README of release 2.0 says
  that the fuzz catches this mutant, and these runs do not bear that out.

A check could only catch the mutant by fixing which line rule (a) drops,
which the specification leaves free. That choice belongs to the
specification, and the mutant stays a survivor of the bench.

The internal check in random
----------------------------

With the fill unit's internal checks, release 2.1 failed one check in
``random`` at 1.0 ns::

  cycle 97151: line a2c53e105014 finished at edge 97140 and its tag write came 12 edges later, beyond the bound of 11 (Line write)

The fault lies in the check's bound, not in the RTL. The failure shows
when the internal checks are built with the simulator's two-state
compile, which gives the message above on the RTL of commit ``029a30b``
(8,477 tag writes timed). ``make bench-probes``, which builds them with
Verilator, passes ``random`` on both releases with the longest write at
11 edges (8,172 writes timed on release 2.1 and 8,011 on release 2.0). The
two compiles do not drive the same traffic. Their first random choice
after start-up (cycle 108) differs already, as it does in Verilator when
the run starts from other initial values (``+verilator+rand+reset+1``), so
that run of ``random`` is a different test of the same rules rather than
the same stimulus seen two ways.

The bench trace (``+trace +fill_trace``) of the failing build shows the
line finish at edge 97140 in one buffer while the other buffer's line
waits, with the front end offering a probe address at every edge. A
redirect is sampled at edge 97142 and starts the lookup, a takeover hit
follows at edge 97147, the other line is written first, and the tag write
of a2c53e105014 comes at edge 97152. Line write adds 8 edges to the bound
for each redirect or takeover hit in that time, so the specification
allows 27 edges here. The check adds them only when it sees a write pair
cancelled (the storage unit in its pair state without ``pair_write``),
and neither event cancelled one, so the message gives the bound as 11. A
scratch copy whose check adds 8 edges for every redirect and takeover hit
that the bench counts passed ``random`` in the same two-state build, where
no write came later than 11 edges plus its allowances. The bound of 11 is
the specification's, in edges, so the clock ratio plays no part. The check
itself was left as it is, so the two-state build of the internal checks
still fails ``random``.

Not checked
-----------

* ``mismatch`` ran at 1.0, 1.1 and 1.176 ns only. At a whole even ratio such
  as 4:1 every register request would cross on the same lookup parity, so
  the alignment of the other parity would fail the run after 1,000 cycles
  rather than sweep at a wrong cycle. This follows from the alignment and
  was not run.
* The four-state simulator was not run. Only ``bench21-22`` and
  ``bench21-23``, and ``bench21-20`` and ``bench21-21`` before them, used
  Verilator. The mutant copies, the replays of the pre-fix RTL and the
  runs at 1.176, 1.1 and 0.9 ns were built with the simulator's two-state
  compile, which takes Verilator's options.
* With the fill unit's internal checks built by Verilator (``make
  bench-probes`` on the copies of ``bench21-22`` and ``bench21-23``),
  release 2.1 passes every run, and release 2.0 passes every run but
  ``takeover``, ``fill_rate`` and ``long_instr``, which fail in the new
  cases only, with the same checks as at the ports. Built with the
  simulator's two-state compile, release 2.1 fails one internal check in
  ``random``, whose cause is in the check's bound (section above).
* The carried line case and the armed case of a stopped block ran on
  release 2.0's RTL and on release 2.1's RTL patches of commits
  ``029a30b`` and ``fcffb44`` only, and on no mutant. The carried line
  case is not in any run of ``design.json``, so the sign-off command's
  bench does not run it.
* The rule of section Fill that an oversize instruction at the start PC ends
  the armed state in the group of its first micro-op past the slots has no
  directed case.
* At 0.9 ns, faster than the specified clock, ``random`` on release 2.0
  failed twice in its fill under probes (fills and drops above the lines
  that the bench's tracker finished) and passed on release 2.1. The cause
  was not analysed.
