Closure of the second review's open items
=========================================

Fill unit against the Line write rule
-------------------------------------

The "Line write" rule of the interface specification used to drop a line
only when it finished while both line buffers held finished lines that
were not yet written. New cases in the ``fill_rate`` run
(``line_write_cases``) retire short programs after a miss and look every
line up afterwards. A case that pauses inside a line waits longer than the
write bound and reads the fills counter first, so the line open during the
pause finishes with no line waiting, and the line after it with at most
that one. The first check required both to be written. All results below
are from the RTL of commit ``f0fe98e``, which was not changed.

====================================================  ================  =========================
case                                                  rate (micro-ops)  result, first check
====================================================  ================  =========================
line C starts while A and B wait, pause in C          8                 fail, C dropped
the same lines two micro-ops later in each group      8                 pass, C written
four-slot C starts while A and B wait, pause in C     4                 pass, C written
pause in D, after C was dropped                       8                 pass, D written
split line waits, the lines after it reach its slots  4                 pass, split line whole
line M starts while only a split line waits           4                 fail, M dropped
start PC found while a split line waits (both sides)  4                 pass, split line whole
second line holds the fifth branch of the group       8                 fail, second line dropped
====================================================  ================  =========================

The three failures of the first check::

  cycle 3014: line 6e47d3a05018 finished after the pause with no line waiting and was not written (Line write)
  cycle 5450: line 6e47d3a05320 finished after the pause with no line waiting and was not written (Line write)
  cycle 6848: line 6e47d3a0560c finished after the pause with no line waiting and was not written (Line write)

The fill unit places every retired micro-op in a 16-entry slot log that
both buffers share by position, and a line keeps to one buffer. A line is
dropped when one of its micro-ops lands on a position that its buffer
still holds for a waiting line, or for slots lent to a waiting split line.
The buffer is chosen from the first retire group of the line, or without
looking at any lane when the line before it ends at the last lane of a
group. Line C of the first case was placed in the buffer of line A in that
way, and its first micro-ops arrived one cycle before A's write freed it.
The same lines retired two micro-ops later go to B's buffer, where they
fit, and are written. A line that starts while both buffers wait is also
kept when the lines are short, and line M is dropped with only one line
waiting, because that line is split and M reaches the slots that it
borrowed. A line that finishes while its own buffer still holds a line
being written is dropped as well. Each buffer's branch ring has four
entries and takes at most four branches of one retire group, so a line
that holds the fifth conditional branch of a group is dropped, although
the line end rules let the rest of such a group start a line when it holds
fewer than three branches.

Restated rule
~~~~~~~~~~~~~

The RTL was kept, and the interface now states what the fill unit does.
The retire port rules out an instruction with more than one conditional
branch micro-op, and the block's behaviour for one is not specified. An
instruction with two or more made the fill unit drop a line that would go
past three branches, with nothing waiting (``head_excess``), where the
reference model ended the line before the instruction.

"Line end rules" now defines the finishing group of a line once. For a
line that ends before an instruction that does not fit, it is the group
that holds the first micro-op of that instruction past the slots, because
the fill unit sees the overflow only when that micro-op arrives. The rest
of the group that is checked for a second line end then runs from the
first micro-op of that instruction to the end of the finishing group. An
oversize instruction that ends in the group of its first micro-op past the
slots has the rest of that group past it checked in the same way, also
when that group finishes the line before it.

"Line write" now writes a line unless (a) another finished line waits in
some cycle from the group holding the line's first micro-op to its
finishing group, (b) the line holds the fifth or a later conditional
branch of one retire group, or (c) the group holding the line's first
micro-op finishes two other lines. Lines under (b) are always dropped, and
which lines under (a) or (c) are dropped is left open. The write bound of
11 edges counts from the finishing group. Condition (c) was found by the
fuzz below with spanning instructions, where a line began in a group that
finished a line and the spanning line after it, both dropped under (a),
and lost slots to their positions.

Under the restated rule the first and the sixth case's dropped lines are
under (a), and the fifth-branch line is under (b). All three cases stay in
the bench.

Check before and after
~~~~~~~~~~~~~~~~~~~~~~

The bench now follows the retire port with its own line tracker, which
applies the line end rules with the finishing group above. Every line
that it finishes in a case is judged. A line under (b) must not be
resident, a line that is under neither (a), (b) nor (c) must be resident
and whole, and a line under (a) or (c) is free. The ports do not show
when a line waits, so the tracker takes every other finished line to wait
from its finishing group until the write bound has passed. The
fifth-branch case also fails unless it finishes exactly one line under
(b). The driver fails a run that retires an instruction with a second
conditional branch.

==============================================================  ============  ============
``fill_rate`` run                                               first check   new check
==============================================================  ============  ============
RTL of ``f0fe98e``, two-state and four-state simulator          3 failures    pass
bench copy that never excuses (a) or (c)                        --            9 failures
RTL copy with ``ring_lost`` stuck at 0                          not run       1 failure
==============================================================  ============  ============

The bench copy and the RTL copy were made outside the checkout and run in
the two-state simulator only. Lines from their reports::

  cycle 3054: line 6e47d3a05018 finished with no other line waiting since its first micro-op and was not written (Line write)
  cycle 6874: line 6e47d3a0560c holds the fifth conditional branch of a retire group and was written (Line write)

A bench copy that gives every micro-op of a conditional branch instruction
the conditional kind made the driver's check fail 5 times in the
``branches`` run::

  cycle 176: bench: instruction 7c219e400828 retires a second conditional branch (Retire port)

Two new cases retire a 12-slot line and a six-micro-op instruction at
four micro-ops a cycle, with 30 idle cycles after the group that holds the
instruction's first micro-op. Its fifth micro-op, the first past the
slots, comes in the next group with two more instructions. Without a line
end among them the rest starts the next line, which must be resident. With
a serializing micro-op among them the rest is dropped, and the line at the
instruction must not be resident. A third step offers the 12-slot line to
the takeover probes and checks the bound from the finishing group, which
counting from the instruction's first group would miss by 24 edges::

  line 6e47d3a05700: spanning instruction began at edge 7237, finishing group at edge 7268, first probe hit at edge 7273, bound allows edge 7281

Fuzz against the reference model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A unit testbench drives ``lb_fill`` alone with random retire streams, one
conditional branch per instruction, frees each presented line after a
random delay of up to 12 cycles, and compares the written lines with the
reference model run with unbounded buffers. A written line must be a line
of the model, and a model line that is not written must be under (a),
(b) or (c). The testbench and its script are scratch tools outside the
repository.

==================================  =====  ===========  =======  ===========  ===========  ===========  =======
streams                             count  model lines  written  dropped (a)  dropped (c)  (b) lines    outside
==================================  =====  ===========  =======  ===========  ===========  ===========  =======
whole instructions, seeds 0-2999    3,000  80,182       47,545   32,637       0            not counted  0
spanning, seeds 0-2999              3,000  77,395       46,616   30,774       5            not counted  0
spanning, seeds 5000-5999           1,000  25,923       15,622   10,299       2            not counted  0
whole, half branches, 3000-3999     1,000  18,771       11,255   7,516        0            1,104        0
spanning, half branches, 4000-4999  1,000  17,160       10,723   6,437        0            1,255        0
==================================  =====  ===========  =======  ===========  ===========  ===========  =======

"Model lines" excludes the (b) lines, which the model drops, and no (b)
line was written. "Dropped (c)" counts lines under (c) and not under (a),
and every such line was dropped. Before this change the same comparison
found lines that differ in 79 of 1,000 spanning streams. With only the
finishing group changed, 34 of 3,000 still differed, from oversize
instructions, and the oversize rest rule above removed them. Without (c),
5 of 3,000 spanning streams break the rule, and none of the whole
instruction streams. The retire streams of the new reference model tests
for the finishing group, the rest of the group, oversize instructions and
the fifth branch were driven into the same testbench as well, and the
unit wrote exactly the model's lines.

Write bound
~~~~~~~~~~~

"Line write" gives the bound of 11 edges from the edge that samples a
line's finishing group to its tag write, with 2 more per threshold invalidation
and 8 more per redirect or takeover hit. The worst case is two lines
that finish in one group while the lookup runs. The first line's
staggered write probes at a free edge one or two cycles later, the second
line probes six cycles after that, and its tag write follows two cycles
later. The step
``probe_until_written`` checks the bound from the ports, with the front
end probing line B from the edge it finishes::

  line 6e47d3a0500c finished at edge 2556, first probe hit at edge 2563, bound allows edge 2569

Run with ``+write_bound=4``, the step fails as it must::

  cycle 2563: line 6e47d3a0500c finished at edge 2556 and a probe first hit at edge 2563, later than edge 2561 (Line write)

The bench also holds a check of every line write and of the line buffer
interface inside the block. The sign-off bench must not reach inside the
design, so it compiles only with ``+define+LB_FILL_PROBES`` and does not
run in the sign-off bench or in ``make bench-verilator``. With it, all
twelve runs timed 8,208 writes, the longest 11 edges in ``random`` and 8
elsewhere, and ``random`` with ``+write_bound=10`` fails once::

  cycle 84010: line a2c53e105118 finished at edge 84000 and its tag write came 11 edges later, beyond the bound of 10 (Line write)

The interface check found the words of absent branches changing while a
line waits (2,235 times in ``random``), so the microarchitecture's fill
interface now excludes them with the slots past the length, which change
in seven of the twelve runs. Nothing else changed while a line waited. A
hand change that lets a buffer take lanes over a waiting line made the
check fail in seven runs.

Survivors
~~~~~~~~~

Each change was made by hand in a copy of the RTL outside the checkout and
run through every bench run in the two-state simulator. "Before" is the
bench of commit ``f0fe98e``, "after" the bench with the new cases.

===========================================================  ======  ==================================================
change                                                       before  after
===========================================================  ======  ==================================================
``free_buffer[~head_buffer]`` inverted in the buffer select  lives   killed: line D not written after the pause
``lend_kept[0]`` stuck at 0 in ``head_buffered``             lives   killed: start PC line delivers a split line's micro-op
``lend_kept[1]`` stuck at 0 in ``head_buffered``             lives   killed: the same, split line in buffer 0
``lend_kept`` stuck at 0, stuck at 1 or inverted everywhere  --      killed, by the split line cases and other runs
===========================================================  ======  ==================================================

``lend_kept`` matters only while a split line waits, that is a line whose
first instruction began in an earlier group and whose first slots stayed
in the buffer of the line before it, because its own buffer still held a
waiting line when they retired. The
cases reach it at four micro-ops a cycle with a 14-slot line, a 2-slot
line and a 16-micro-op instruction. In ``head_buffered`` it matters when
the fill unit finds its start PC while the split line waits, which the
cases reach by ending the split line in a group that holds a second line
end. The stuck mutant then stores the new line over lent slots that it
cannot write, and the lookup delivers the split line's micro-op::

  line 6e47d3a0541c slot 0 (packet 0 lane 0): micro-op 25dcca2ec98cb829 (micro-op 3 of 6e47d3a05418), expected 5ec848638aa7340e (Lookup)

Sixteen more hand changes of the buffer select and of ``free_buffer``
were run. Three live: ``~guarded`` or ``writing`` dropped from
``free_buffer``, and ``head_fits`` dropped from the select. The first is
equivalent by reasoning, because ``guarded`` of the buffer other than the
head buffer is always low. The other two were not analysed.

Not checked
~~~~~~~~~~~

The sign-off mutant draw was not rerun on this bench. The bench cannot see
when a line waits, so it takes every finished line to wait until the
write bound has passed, and most lines after the first two of a case are
free under (a). The Line write bound is checked from the ports only for
line B of the first probe step and for the line before the spanning
instruction. Other required lines are checked to be resident after the
case, not within the bound. Which lines under (c) the fill unit drops
rests on 7 fuzz lines, and (c) was not reached by a bench case. The fuzz
sends no retire stream with two branches in one instruction, an
invalidate-all, a redirect or a takeover.
