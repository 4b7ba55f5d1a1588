Directed phases and proofs for the second review's survivors
============================================================

The run record "Second review cases" names six survivors of the sign-off
mutant draw, one mutant that only two steps of a sweep caught, and two
cases that no phase checked exactly. This record covers the directed
phases and proofs that answer four of the survivors, the weakly caught
mutant and both cases. ``lend_kept`` (draw 28) and the free-buffer select
(draw 98) were not part of this work and still survive. The draw numbers
are those of the sign-off command's mutant draw on the RTL of
``signoff-5`` (``signoff run signoff/lowick_lb.toml -D build=build/r6
--only design,bench,mutants``), which caught 27 of 30 over all modules and
17 of 20 in control.

=====  ===========  ==========================================================  =============
draw   name         change                                                      outcome
=====  ===========  ==========================================================  =============
95     fill_busy    ``fill_busy`` stuck at 0 where the control unit reads it    killed by a new phase
102    count_reset  the reset clear of the mismatch count of line 85 always on  killed by a new phase
106    count_write  the clear of line 85's count by a line write only in reset  killed by a new phase
2      read_fill    ``read_fill`` stuck at 1 in the tag PC register's enable    open, no answer
25     chain_hit    ``~lane_valid[between]`` stuck at 1 in ``chain_hit``        open, no answer
=====  ===========  ==========================================================  =============

Line 85 is way 2 of set 21. Every kill below was shown with the change
made by hand in a copy of the RTL outside the checkout, with the new phase
run alone (``+test=directed +phase=NAME``). The RTL was not changed.

Invalidate-all in the cycle of a tag probe
------------------------------------------

The phase ``probe_command`` of the ``mismatch`` run places the
invalidate-all command in the cycle in which a running line write reads
the tags. The bench cannot see that cycle at the ports, and the sign-off
bench rules allow no reference inside the block, so the phase finds it
from the ports.

A one-line loop in set 0 runs, and the fill unit, armed by the redirect,
writes the line again when it is retired. The command is started just
after a ``reg_clk`` edge, so that it is accepted 8 cycles after that
alignment. The retire stream then starts 0, 1, 2 cycles after the
alignment, and so on. The write goes ahead when the command is accepted
in or after the cycle of its tag probe, and the fills counter then moves
by one. A command accepted earlier drops the line, and the counter stays.
A running write probes only at free edges, so one cycle of retire offset
moves the probe by none or two cycles. With the command accepted in a
free cycle, the last offset at which the write goes ahead therefore has
its probe exactly in the cycle of the acceptance. The phase runs this
search for both parities of the alignment, picks the parity whose last
written trial misses one cycle later (the walk waits for the whole write),
and places the command there once more.

Every trial checks the rules of "Mismatch counts and invalidation" in the
interface specification: the loop stops after the acknowledge, and its
line misses when it was retired before the acknowledge.

On the RTL the search gave (``mismatch`` run)::

  probe trial parity 0 offset 4: write went ahead, first miss 18 cycles after the alignment
  probe trial parity 0 offset 5: write dropped, first miss 16 cycles after the alignment
  probe trial parity 1 offset 5: write went ahead, first miss 19 cycles after the alignment
  probe trial parity 1 offset 6: write dropped, first miss 15 cycles after the alignment
  invalidate-all accepted in the cycle of the tag probe of 48e6b2f02000 (parity 1, offset 5)

The first miss 19 cycles after the alignment also agrees with the
schedule in the microarchitecture description (acceptance at 8, tag,
metadata and slot writes, the walk's first step at the next free edge,
and the loop's next lookup). The bench built with the fill unit's
internal checks (``make bench-probes``) also compares the two cycles
inside the block when the placement is repeated, and they agree::

  probes: invalidate-all and the tag probe both in cycle 20689

With ``fill_busy`` stuck at 0, the phase alone failed in its fourth
trial, before it reached the probe cycle, because the walk no longer
waits for a write in progress and cuts its slot write::

  cycle 912: line 48e6b2f02000 slot 0 (packet 0 lane 0): micro-op d39a795335192b1f (micro-op 2 of 48e6b2f02000), expected 282026b8b9159fd4 (Lookup)

Run on past that failure, the trials of parity 1 near the probe cycle
also left the line valid after the acknowledge, which is the failure that
the sweep steps had found::

  cycle 2733: lookup of 48e6b2f02000 hit while no line can be resident (Reset and start-up, Mismatch counts and invalidation)

The held redirect's miss
------------------------

The phase ``held_redirect_cycle`` of the ``reset`` run checks the cycle
of the ``dec_miss`` that answers a redirect held during the reset walk.
Let edge *E* be the first edge that samples ``core_rst_n`` high. The core
domain leaves reset at edge *E+2* and walks for 32 cycles, so the first
ready edge is *E+34*, and the held redirect is taken there. The interface
specification did not say which edges are lookup edges after a reset, so
the tag read could be at *E+35* or *E+36*. One sentence was added to its
Redirect section: the first lookup edge after a core reset is the edge
after the first ready edge. The miss is therefore due in cycle *E+38*.

The phase redirects at *E+4*, *E+19* and *E+33*, at *E+20* and again at
*E+34* (the second replaces the first), and at *E+34* alone, each after
its own core reset. It requires ``dec_miss`` with the right PC at edge
*E+38* and at no other edge up to *E+46*. All five cases passed on the
RTL. The scoreboard keeps its own window of 36 to 43 edges for redirects
from other phases.

A line write displaced by a redirect
------------------------------------

The phase ``displaced_write`` of the ``mismatch`` run stops the block on
a missing PC, retires one line so that it is written while the block is
stopped, and starts invalidate-all as above. A write made while stopped
probes the tags at one edge and writes at the next, unless a redirect
lookup reads the tags at that edge. As in ``probe_command``, the retire
offset is moved until the write goes ahead of the command with its probe
in the cycle of the acceptance. The phase then redirects to a resident
loop line in set 5, sampled 9 to 13 cycles after the alignment, while
the command waits for the write. Each trial checks that the redirect's
stream is right (the scoreboard judges every packet and miss), that the
loop stops, that neither line hits after the acknowledge, that the hit,
miss and mismatch counters agree with the ports, and that the fills
counter moved by one, because a write that has begun when the command is
accepted is completed first.

On the RTL, the redirect sampled one cycle after the acceptance, at the
parity where its tag read falls on the write edge, dropped the write. The
first version of the check failed there::

  displaced_write: cycle 6820: a line write that had begun when invalidate-all was accepted was dropped by a redirect sampled 9 cycles after the alignment; it must be completed first (Mismatch counts and invalidation, Line write)

The line is not valid after the acknowledge either way, because the walk
clears its set, so only the fills counter shows the difference, one line
short. The other nine redirect offsets and every trial without a
redirect passed.

The storage unit's description of the write says that a redirect lookup
at the write edge cancels the write, which then probes again, and that
once invalidate-all is pending no new probe starts, so the line is purged.
"Line write" in the interface specification already let a redirect or a
takeover hit cancel a write begun while the lookup was stopped. The
specification now says, under "Mismatch counts and invalidation", that a
cancelled write is no longer under way and its line is dropped with the
line buffers, and that with the lookup stopped only a redirect sampled at
the edge after the acceptance can cancel a write whose probe was in the
acceptance cycle. The RTL did not change. The check now fails a dropped
write at every redirect offset but that one (9 cycles after the
alignment), and passes on the RTL. It was seen to fail before, at that
offset, under the old rule.

Mismatch counts of line 85
--------------------------

The survivors 102 and 106 change only the count of line 85 (way 2 of set
21), which no phase used. The phase ``count_line_rewrite`` of the
``mismatch`` run fills three lines into set 21, so that the third lands
in way 2. That line mismatches at its first branch and exits to a missing
PC, so every redirect gives one lookup of it, four or more cycles apart
from the next. At threshold 1 the first two lookups must hit and the
third must miss. At threshold 3 two more mismatches leave a count of 2,
the line is written again, and at threshold 1 it must again hit twice
before it misses, because the write clears its count.

The phase passed on the RTL. It killed both mutants alone::

  count_reset  cycle 509: line in way 2 of set 21 at threshold 1 after two mismatches: expected it to miss, invalidated by its mismatch count (Mismatch counts and invalidation)
  count_write  cycle 779: line in way 2 of set 21 written again, second lookup at threshold 1; the write must clear its count: expected one mismatching delivery and the miss of its exit (Mismatch counts and invalidation)

Fixed replay programs
---------------------

The ``random`` run replayed the programs of seeds 10 and 40 by drawing
them again from the bench's random numbers after aligning both clocks to
their phase at time zero. Any change to the order of those numbers would
have replaced them with other programs. They are now fixed files,
``tests/cases/random_program_10.hex`` and ``random_program_40.hex``,
which the run reads from the project root, where the sign-off command
runs the bench. ``design.json`` lists them as bench data.

Each file holds the program's code and every stimulus of the replay
window, one line each, by cycle offset in the window: redirects, fetch
addresses, predictor responses, retire groups (first instruction and
micro-op, lane count and branch outcomes), and register requests. The
bench's own drivers stay idle in the replay and the file's values replace
theirs. Inputs that the interface leaves free (idle lanes and the PC of
an invalid redirect) still come from the bench's random numbers. The
replay still aligns the clocks, so that each register request meets the
same core edges, and every request is compared with the recorded cycle.
The replays therefore need the default ``core_clk`` period of 1.176 ns,
and fail at another.

A shifted register request and a missing file were each tried on a copy
outside the checkout, and each failed the run::

  cycle 97773: bench: a register request rose 171 cycles into the replay, recorded at 172
  cycle 97500: bench: cannot open the program file tests/cases/random_program_10.hex

The files were written by the bench itself, with the plusarg
``+program_dump=SEED``, which runs the former replay of that seed and
prints every line behind ``PROGRAM``. Each file's first line gives the
command.

The replays were compared with the runs they replace by tracing the
``random`` run (``+trace``) before and after the change and comparing the
two replay windows line by line, from the alignment to the closing
summary, with the cycle numbers taken from the alignment:

====  ===========  ================================  =========
seed  trace lines  lines with a retire group         identical
====  ===========  ================================  =========
10    31238        26672                             yes
40    31108        26972                             yes
====  ===========  ================================  =========

Both replays still end with the same summary (6322 lines, 830 misses,
714 takeovers and 227 redirects for seed 10, and 5341 lines, 1000
misses, 867 takeovers and 234 redirects for seed 40).

Proofs of read_fill and chain_hit
---------------------------------

No test can kill these two, for reasons that follow from the interface
specification.

``read_fill`` stuck at 1 makes the lookup stage load its tag PC and tag
set at every edge instead of only at tag reads. The tag PC is the
``pred_req_pc`` output, which then changes in cycles without
``pred_req_valid``, where the interface defines no value. The tag set
reaches only the metadata address, which then changes while the metadata
macros are idle. Everything that reads the two registers with effect
(``pred_req_valid``, the stage-2 registers, the fill unit's way choice)
does so in the cycle after a tag read, which loads them alike. A check
of ``pred_req_pc`` without ``pred_req_valid`` would test a value that the
specification leaves free, so no such check was added. The sign-off draw
counts an output in every cycle, valid or not, so it cannot set this
mutant aside either.

``chain_hit`` with ``~lane_valid[between]`` stuck at 1 lets a direct jump
at the start PC reach past a valid lane that is not a jump. The first
such lane after the jumps always starts an instruction, because a direct
jump is a whole instruction with ``ret_eoi`` set, and retire lanes are
contiguous from lane 0 (interface specification, Ports). That lane is
therefore found first, as in the RTL, and the later lanes that the
mutant adds are never used, since only the first hit, whether any lane
hit and whether the hit came through a jump are read.

The proofs run on a harness that passes only legal retire groups and
shows ``pred_req_pc`` only with ``pred_req_valid``, with the SRAMs taking
their address only while enabled. The make target and the harness are
described in the tools folder, with each result and its log lines. In
short:

=============  ====================================  ==============================
mutant         harness                               result
=============  ====================================  ==============================
read_value     whole block                           different, as required
read_fill      whole block                           open, no answer
chain_hit      fill unit alone                       open, no answer
=============  ====================================  ==============================

``read_value`` (draw 24, a bit of the invalidate register's read data,
which the ``branches`` run catches) is there to show that the setup
fails on a mutant that is observable: the equivalence tool finds the
difference on ``reg_rdata[5]`` in about 20 s.

Runs
----

Every run below was made on the RTL of the checkout, unchanged, with the
testbench as changed here.

=================================================  ====================================================
command                                            result
=================================================  ====================================================
``make bench-verilator`` (two-state simulator)     12 of 12 runs pass
the four-state simulator's target (tools folder)   12 of 12 runs pass
``make bench-probes`` (internal checks)            12 of 12 runs pass
``+test=directed +phase=NAME``, each phase         pass
``make equiv-mutants``                             ``read_value`` different as required; ``read_fill`` and ``chain_hit`` no answer, so the target fails
=================================================  ====================================================

The twelve runs took 3.9 s together in the two-state simulator, against
the bench's budget of 40 s. ``mismatch`` now runs 29817 cycles (17524
before) and ``reset`` 2985 (2623 before). The four-state simulator gave
other traffic than the two-state one in the first phases of ``random``,
as before, but the same summary for both fixed replays.

Open items
----------

* The proofs of ``read_fill`` and ``chain_hit`` are open: the equivalence
  tool gave no answer within its budget (see the table above). Both
  mutants still survive the sign-off draw.
* The bench first read a list of its own misses (``tb/pending``), under
  which a listed check printed ``MISS`` and the run went on. That list
  was removed with the decision on ``displaced_write``, because a bench
  that passes with a failing check hides it from the sign-off command,
  whose pending list is the project's only one.
* The reference model does not model the cycle of a cancelled write
  under invalidate-all.
* The reference model still accepts either lookup edge after the walk;
  the added sentence lets its reset tests expect the edge after the first
  ready edge.
* The sign-off command's bench, coverage, mutants and gatesim checks ran
  on the changed bench in the closing run (record "Sign-off run
  signoff-6").
