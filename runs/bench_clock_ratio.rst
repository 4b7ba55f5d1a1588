Testbench runs at a 1.0 ns core clock
=====================================

The testbench drives ``reg_clk`` at 5 ns and takes the ``core_clk``
period from ``+period_ns=`` (1.176 ns when it is not given). With the
release 2.0 period of 1.0 ns, two of its twelve runs fail. Runs
``ratio-1`` and ``ratio-trace`` find out why. Both use the RTL and
testbench of commit 48ec286, whose RTL is release 1.1's as folded, built with Verilator 5.046
from the files in ``design.json``, the two SRAM models and the testbench's
cell models. Later changes to ``rtl/`` were not part of these builds.

``ratio-1`` is the plain testbench. ``ratio-trace`` adds a small probe
module that is bound into the testbench and kept outside the repository.
At every busy ``core_clk`` cycle it prints the register request, both
synchronizer flops, ``clear_all_start`` and ``clear_all_pending`` of
``lb_ctrl``, and the fill state, tag probe and pair write of
``lb_storage``. Waves were not used, because Verilator stops with an
internal error (``V3Localize.cpp:210: AstVarRef not under function``) when
this testbench is built with ``--trace``. The probe leaves the
testbench's own output unchanged.

Results
-------

Every run had the plusargs of its line in ``design.json``, which include
``+verilator+error+limit+100``, with ``+period_ns=`` set to the period of
the column. A run passes when it ends with ``BENCH PASS`` and shows no
error. A failing run gives its count of failed checks in brackets.

============================  ========  ========  =================
run                           1.176 ns  1.0 ns    cycles at 1.0 ns
============================  ========  ========  =================
mismatch                      pass      fail (1)  31,809
random, seed 3                pass      fail (2)  98,139
workload                      not run   pass      2,164
takeover                      not run   pass      30,719
reset                         not run   pass      3,699
fill_race                     not run   pass      2,339
fill_rate                     not run   pass      18,774
branches                      not run   pass      2,119
predictor                     not run   pass      2,024
long_instr                    not run   pass      1,979
registers                     not run   pass      4,894
redirects                     not run   pass      1,414
============================  ========  ========  =================

Random run
----------

Both failures of the random run are the testbench declining to replay its
two fixed programs (``tb/lb_tb_directed.svh``, lines 683 to 686)::

  cycle 98136: bench: the fixed program tests/cases/random_program_10.hex needs the core_clk period of 1.176 ns that it was recorded at
  cycle 98136: bench: the fixed program tests/cases/random_program_40.hex needs the core_clk period of 1.176 ns that it was recorded at

Every check before the replays passed at 1.0 ns. That covers the random
traffic, the eight fills under takeover probes, the two further seeds
after a core reset and every counter check. The last line before the
refusals is ``[98136] random: 15320 lines, 3372 misses, 2324 takeovers,
1356 redirects``. The programs hold register and retire events by core
cycle as recorded at 1.176 ns, so a replay at another period would not
repeat the recording.

Mismatch run
------------

The single failure is in the displaced-write sweep
(``tb/lb_tb_directed.svh``, lines 268 to 278)::

  cycle 25201: a line write that had begun when invalidate-all was accepted was dropped by a redirect sampled 10 cycles after the alignment, which cannot read the tags at its write edge; it must be completed first (Mismatch counts and invalidation, Line write)

Each trial starts at the first ``core_clk`` falling edge that lies less
than 0.3 cycles after a ``reg_clk`` falling edge (``align_to_registers``,
``tb/lb_tb_tests.svh``, lines 943 to 956). Two cycles later the register
write raises ``reg_req`` at the next ``reg_clk`` falling edge, 5 ns after
the alignment, and the ``reg_clk`` rising edge at 7.5 ns samples it. The
comment at line 269 takes the command to be accepted 8 cycles after the
alignment, so line 276 allows a dropped write only for the redirect at 9.

In the trace, the acceptance cycle is the cycle in which
``clear_all_start`` is high. It begins at the second ``core_clk`` edge
after the ``reg_clk`` edge that samples ``reg_req``, and the third edge
sets ``clear_all_pending``. This count is the same at both periods. Only
the position relative to the alignment moves.

===================================================  =================  ================
figure (run ``ratio-trace``, displaced-write sweep)  1.176 ns           1.0 ns
===================================================  =================  ================
trials traced                                        25                 27
``core_clk`` cycles per ``reg_clk`` cycle            4.25               5.00
sampling ``reg_clk`` edge to next ``core_clk`` edge  0.206 to 0.486 ns  0.230 ns
``reg_req`` rise to start of acceptance cycle        3.88 to 4.16 ns    3.73 ns
acceptance cycle, counted from the alignment         8 in every trial   9 in every trial
edges from sampling ``reg_clk`` edge to pending      3                  3
===================================================  =================  ================

The shift follows from the clock ratio. With *p* the core period and *d*
the alignment gap (below 0.3 *p*), core edge *start+k* lies
*d* + *p*/2 + (*k*-1) *p* after the alignment. The first synchronizer flop
takes the request at the first such edge after 7.5 ns. At 1.176 ns,
(7.5 - 0.588 - *d*) / 1.176 lies between 5.58 and 5.88, so that edge is
*start+7* and the acceptance cycle is *start+8*, whatever the phase. At
1.0 ns the ratio is exactly 5, so the phase is fixed. With the 0.77 ns
offset of ``reg_clk``, *d* is always 0.23 ns, the request is sampled
0.23 ns before edge *start+8*, and the acceptance cycle is *start+9*.

The failing trial (parity 0, retire offset 6, aligned at cycle 24906)
shows the write and the redirect in the same place relative to the
acceptance as the trial at redirect 9, parity 1, at 1.176 ns (aligned at
cycle 27505), which the testbench allows::

  1.0 ns    cycle 24915 seen 1 start 1 pend 0 redir 1 rlook 0 lcyc 0 state 0 probe 1 pair 0
            cycle 24916 seen 1 start 0 pend 1 redir 0 rlook 1 lcyc 1 state 1 probe 0 pair 0
  1.176 ns  cycle 27513 seen 1 start 1 pend 0 redir 1 rlook 0 lcyc 0 state 0 probe 1 pair 0
            cycle 27514 seen 1 start 0 pend 1 redir 0 rlook 1 lcyc 1 state 1 probe 0 pair 0

In both, the tag probe of the finished line is in the acceptance cycle.
The redirect is driven in that cycle and sampled at the edge after it.
The next cycle is a lookup cycle, so the redirect reads the tags at the
pair write's own edge and holds ``pair_write`` low. The write is
cancelled, and the line is purged with the line buffers.
At 1.0 ns that edge is 10 cycles after the alignment. With the redirect at
11 to 13 the pair write came first and went ahead. The run went on to its
end after the failure, and no other check failed.

The other drops in the sweep are allowed too. At 1.0 ns in parity 1, the
redirect at 9 is sampled at the edge that begins the acceptance cycle,
together with the line's finishing retire group. That cycle is a lookup
cycle and the block is then running, so the line is never probed and
invalidate-all drops it as a write that has not begun. At 1.176 ns in
parity 0 the edge after the acceptance is not a lookup edge, so no
redirect from 9 to 13 can cancel the write.

The interface specification (Mismatch counts and invalidation) says that
a write cancelled by a redirect is no longer under way and is dropped
with the line buffers. It also says that, while the lookup is stopped,
only a redirect sampled at the edge after the acceptance can cancel a
write whose probe was in the acceptance cycle. Line write places the
acceptance of a register access only to within about one ``core_clk``
cycle, and Register port gives only the two synchronizer flops. Nothing
fixes the acceptance at 8 core cycles after a ``reg_clk`` edge. The block
therefore behaves as specified at 1.0 ns, and the failure comes from the
testbench's fixed count of 8, which holds at the 4.25:1 ratio of
1.176 ns but not at 5:1.

Not checked
-----------

* Waves were not recorded, because of the ``--trace`` error above. The
  figures come from the probe's printed trace.
* Only the displaced-write sweep was analysed in the trace. The other
  invalidate-all phases of the mismatch run passed at 1.0 ns, and their
  trace was not read.
* The two fixed programs were not replayed at 1.0 ns, so the two fill
  unit cases that they hold were not exercised at that period.
* The ten runs that pass at 1.0 ns were not run at 1.176 ns here, the
  four-state simulator was not run, and the bench with the fill unit's
  internal checks was not built.
* The mismatch and random runs still fail at 1.0 ns. The testbench is
  locked, and no change to it was made or tried.
