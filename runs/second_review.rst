Second review cases
===================

Five cases from a second reading of the plan (S1 to S5 in the design
review) were turned into testbench phases and run on the RTL before and
after the fixes. The testbench was written from the changed interface
specification, and the reference model was brought to the same rules
first (108 tests, all pass).

Before the fixes
----------------

The new phases ran on the RTL of commit ``d11ce55`` (the frozen RTL with
the changed specification). Nine of the twelve runs failed, in the
cycle-based simulator and the four-state simulator alike. First lines of
each::

  takeover   cycle 907: line 73b14d80020c missed on each of 12 passes with retire 12 cycles behind the lookup, and was never filled (Fill)
  mismatch   cycle 1676: invalidate write acknowledged 15.0 ns after reg_req (lookups running), before a walk of 32 sets could have ended
  registers  cycle 2115: a redirect to 3a6b5c000100 with lookup disabled gave 0 dec_miss, last at 0bad00007700; expected one with the redirect PC
  reset      cycle 1404: redirects sampled 8 and 20 edges after the reset release gave 0 dec_miss, last at 3a6b5c000124
  branches   cycle 1333: line 2d580e601000, directions 000: packet 0 has 8 lanes, last 0, mismatch 0, next 2d580e608090; allowed: [whole line: 2 slots, count 0, next 2d580e608000]

``workload``, ``fill_race``, ``fill_rate`` and ``random`` failed on the
same rules (folded jumps in mid-line, no ``dec_miss`` with lookup
disabled, no fill of the armed line while running). ``predictor``, which
holds ``pred_rsp_valid`` low for 200 and 150 cycles in a loop at full
rate, passed: at most three packets followed the pause, as the design
already behaved (S2). ``long_instr`` and ``redirects`` passed as well.

Fixes
-----

* S1: the fill unit ends a line at a direct jump and takes exit 3 past the
  jumps, and a line that would start at a jump is not written.
* S3: every start PC arms the fill unit until its line is finished, while
  the lookup runs too, and a miss of the armed PC does not restart it.
* S4: the control unit holds the storage's line writes, waits for a write
  in progress, purges the fill unit's buffers, walks the sets and
  acknowledges after the walk.
* S5: a lookup with lookup enable clear misses, and a redirect during the
  reset walk is held.

After the fixes
---------------

=============  ======  =====================================================
run            before  after
=============  ======  =====================================================
workload       fail    pass (8.0 micro-ops per cycle)
takeover       fail    pass (second line filled after 3, 4 and 5 passes)
reset          fail    pass
mismatch       fail    pass
fill_race      fail    pass
fill_rate      fail    pass
branches       fail    pass
predictor      pass    pass (3 and 2 packets after the pauses)
long_instr     pass    pass
registers      fail    pass
redirects      pass    pass
random         fail    pass (all-zeros, all-ones and three random starts)
=============  ======  =====================================================

The sign-off command's bench check passed 16 of 16 items on the new RTL.
Its mutant draw first killed 26 of 30 over all modules and 16 of 20 in
control. Three more phases followed: a sweep of invalidate-all across a
staggered line write in sets 0 and 5 (``mismatch``), and two more random
programs after core resets (``random``). The draw then caught 27 of 30
over all modules and 18 of 20 in control, with 2 more proved equivalent,
against bars of 85% and 70%, on the RTL of ``full-4``. On the final RTL
(``signoff-5`` and the check after it) it caught 27 of 30 and 17 of 20. Survivors, none of them changed away:

* ``lend_kept`` in the fill unit is not reached by 130 random programs
  that pass on the unchanged RTL, nor by a fill under a continuous probe
  flood. The lending logic was not analysed by hand.
* The reset clear of the mismatch counts, ``read_fill`` stuck at 1 and
  ``chain_hit`` appear unobservable at the ports by reasoning (every valid
  line has been written, which clears its count; a tag read enable; valid
  lanes come before invalid ones). None of this is proved.

* The free-buffer select mutant in the fill unit was caught by random
  traffic on the RTL of ``full-4`` and survives on the final RTL. It
  changes which buffer the next line takes when one is still waiting, and
  so which line is dropped. A check at the ports would need a bound on
  when a waiting line is written, which the interface does not give, and
  the unchanged fill unit also drops a line that finishes while only one
  buffer waits, which the "Line write" rule does not allow for.

The ``fill_busy`` mutant in storage is caught only by the two of the 48
sweep steps that land the command in the cycle of the fill's tag probe.

Two fill unit faults found by more random programs
--------------------------------------------------

The random run passed at its own program seed, but 11 of 60 other program
seeds failed on the RTL with the fixes above, three causes in all::

  seed 40  cycle 27606: line a2c53e1050fc slot 0 (packet 0 lane 0): micro-op 1bb17144a990a01a (micro-op 2 of a2c53e105030), expected b659620e2d011873 (Lookup)
  seed 10  cycle 29738: line a2c53e105154 slot 2 (packet 0 lane 2): micro-op c13e1a153cca9da7 (micro-op 0 of a2c53e105178), expected 2c43678d4d4a9650 (Lookup)
  seed 24  cycle 52024: bench: expected the miss at 0bad00007700, saw a2c53e1050f4

* When the fill unit found its start PC and that line ended in the same
  retire group, the next line in the same buffer kept the old start slot,
  so its write read the slots from one position too early (seeds 13, 28,
  38 and 40). The start slot now moves to the next line.
* A line that lost lanes to a line waiting in its buffer, and was
  therefore dropped, still guarded its slots, so the next line placed
  there kept a micro-op of the dropped line (seed 10). The guard now
  holds only while the line is kept.
* The testbench counted a ``dec_miss`` of an older lookup, legal before
  the redirect is sampled, as the redirect's own miss (seeds 7, 18, 23,
  24, 26 and 44). The testbench now counts misses from the redirect on.

With both fill unit fixes and the testbench fix, all 60 program seeds
pass. The programs of seeds 10 and 40 now run in ``random`` as regression
programs. The fix adds logic on the fill unit's slot guard and start slot
paths, and run ``full-5`` closes at +33.2 ps setup at SS and +10.6 ps hold
at FF after layout.

What was not checked
--------------------

The held redirect after the reset walk is accepted anywhere from 36 to 43
edges after the release, so its exact cycle is not checked. The drain of
a line write displaced by a redirect while invalidate-all waits is not
hit by any phase. The fill unit alone lost about 100 ps in one trial
synthesis script and gained 89 ps in another; the whole block closes
after layout (run ``full-4``).
