Unit proofs against release 1.1
===============================

The lockstep run left two restructured terms unexercised: the early way
select of the threshold invalidation in the control unit, and
``end_pick[LANES]`` in the fill unit. Each unit of the work tree was
therefore compared with release 1.1's RTL (commit ``f4fdc6a``) at its own
outputs, from reset, with all inputs free. The harnesses and targets are
described in ``tests/unit_proofs/README.rst``, and the command lines are in
``tools/unit_proofs.mk``. Every run used the RTL of commit ``6248f59``, the
last to change ``rtl/``, with no change to ``rtl/`` in the work tree.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 18 18

   * - unit
     - compared
     - prover
     - result
     - run time
   * - control
     - every output, the tag write invalidation term of each way, and every
       shared register
     - smtbmc, Yices, k-induction at 8 steps
     - proved
     - 21 to 23 s
   * - lookup
     - every output (``pred_req_valid`` from the copied compare included)
       and every shared register
     - ABC PDR
     - proved
     - 29 to 33 s
   * - path
     - every output (``next_index`` for all eight ``pred_rsp_taken``
       patterns, ``pred_upd_valid`` from its own flop) and every shared
       register
     - smtbmc, Yices, k-induction at 4 steps
     - proved
     - 1 s
   * - fill, ``end_pick[LANES]`` tied low
     - every output
     - ABC BMC3
     - counterexample at step 7
     - 889 to 992 s
   * - fill, same change
     - outputs while ``line_valid`` is high
     - ABC BMC3
     - bounded to step 6, no proof
     - time-out at 1700 s

The control proof needed two relations of the new unit's own registers,
both proved with the rest. Each ``invalidate_select[w]`` equals release
1.1's registered invalidation of way ``w`` less a line write over the same
line at that edge, which release 1.1 finds a cycle later with
``rewritten_late``. Each ``high_next`` equals the counter's high part plus
one, or the low part is at most 2 (just wrapped or cleared) and cannot carry
at the next event. The tag terms compared are
``invalidate_write & (invalidate_way == w)`` and
``invalidate_select[w] & ~exe_redirect_valid``. Both storage units OR them
with the same read, clear and line write terms.

The lookup proof first ran on smtbmc with Yices, which ran out of its
1200 s with neither base case nor induction decided. PDR closed it in 32 s.

Fill unit
---------

Tying ``end_pick[LANES]`` low does change an output of the fill unit. The
shortest trace found from reset has four rising edges, and the difference
shows only at ``line_meta`` (bit 56) in a cycle in which ``line_valid`` is
low. The fill unit's harness keeps the retire lanes contiguous and ends the
instruction at every direct jump. Data inputs not listed were zero, and the
full trace is ``bmc/engine_0/trace.vcd`` in the work folder.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - cycle
     - controls
     - retire group (lane 0 first)
   * - 0
     - ``rst``
     - none
   * - 1
     - ``accept``, ``start_load``, ``start_pc`` 0x40000000100
     - all 8 lanes valid, kinds 2 1 2 2 2 3 0 1, taken lanes 3 and 5,
       ``ret_eoi`` lanes 0 to 6 (after the harness), PCs 0x10400000001,
       0xc0000000040, 0x800, 0x102004000401, 0x250000000801,
       0x40000000100, 0x500, 0x100000002, ``ret_alt_pc`` of lane 0
       0x4000000
   * - 2
     - ``accept``, ``enable``, ``build``, ``scan_en``,
       ``start_pc`` 0x161400000100
     - all 8 lanes valid, kinds 0 1 1 1 1 1 3 1, taken lanes 6 and 7,
       ``ret_eoi`` lanes 1 and 7, PCs 0x80008001400, 0x20200001c04, 0x0,
       0x10000011100, 0x22000000000, 0x20000000200, 0x40000000400, 0x500,
       ``ret_alt_pc`` of lanes 0 and 1 0x800000000
   * - 3
     - ``rst``, ``enable``, ``build``, ``scan_en``
     - none
   * - 4
     - none
     - none, and ``line_meta`` differs while ``line_valid`` is low

``line_valid`` is high after edge 3 with equal outputs. The reset at edge 4
drops it, and the stale metadata word then differs. The storage unit
reads ``line_meta`` only during a line write that ``line_valid`` started,
and the same reset clears the storage unit, so this difference is not
expected at the block's ports. That is reasoning, not a proof.

Whether the change can show while ``line_valid`` is high is open. The run on
the masked outputs (``make unit-bound-fill-end-shown``) had found no
difference in prover steps 0 to 6, which cover the reset and the two clock
cycles after it. Step 7 was still undecided when its 1700 s ran out. That
bound is far too short to say anything about whole lines.

Bad cases
---------

Each bad case replaces one line of the work tree and must give a
counterexample from reset.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - change
     - failed check
     - run time
   * - ``~rewritten_now`` removed from ``invalidate_select``
     - tag term of one way, step 11 (five clock cycles after reset)
     - 52 s
   * - ``~exe_redirect_valid`` removed from the ``pred_upd_valid`` flop
     - outputs, step 2
     - 1 s
   * - ``lookup_enable`` removed from ``request_lookup``
     - outputs, step 2
     - 2 s

The control bad case is reachable from reset. Its bounded run leaves out the
register relations, so that the first failure found is at the tag terms.

Equivalence checker
-------------------

The equivalence checker was tried first on the control unit, with both
versions synthesized in wrappers of equal ports and compared from reset
with registers free to differ. It gave no answer after 567 s of a 900 s
budget, because it found no relation for the registers that only one
version has. The excerpt is in ``tools/unit_proofs.mk``.

Open points
-----------

- The fill unit's ``end_pick[LANES]`` change shows at ``line_meta`` while
  ``line_valid`` is low. Whether it can show while ``line_valid`` is high,
  or at the block's ports, is not decided.
- No induction was run for the fill unit.
- The storage unit was not in any miter. Its equal OR structure of the tag
  write enables, and its restructured ``line_set`` and ``follow_line``, were
  checked by reading only.
- The control proof uses the prover's model of the clock gate cell, not the
  library cell.
- Registers that no reset sets start alike in both versions by assumption.
- The fill unit harness of the mutant proofs drove its clock from an
  undriven ``(* gclk *)`` wire, which gave a free clock. It was checked and
  replaced, as described in "Mutant proofs on release 2.0" below.

Mutant proofs on release 2.0
============================

The ``chain_hit`` mutant of release 1.0 drops ``~lane_valid[between]`` from
the test that the lanes between a direct jump at the start PC and a later
lane are all jumps or invalid. Its unit proof had stayed undecided since
release 1.0. These runs used the RTL of release 2.0 (``rtl/`` unchanged
since ``eaaf2a6``) with the prover files of commit ``0dfb557``, and at most
three threads. The targets and the proof method are described in the
mutant proofs' README under ``tools/``.

The harness clock
-----------------

The fill harness took its clock from a flop on an undriven ``(* gclk *)``
wire. The prover turns that wire into a free input, so the clock could hold
still through the whole proof window. A watch that asserts a clock change at
every prover step (``clock_watch.v``) shows it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - harness
     - watch, 8 prover steps
     - run time
   * - undriven ``(* gclk *)`` wire (``cases/fill_clock_free.sv``)
     - fails at step 1
     - 62 s
   * - ``lb_prover_clock`` of the unit proofs
     - passes
     - 149 s

``make mutant-proof-clock`` runs both and requires exactly this. The patch
itself still applied to release 2.0's fill unit, but only with fuzz 2 and an
offset of 134 lines, because release 2.0 moved the test into ``jump_reach``.
It was rewritten to apply there without fuzz, and the proof targets now
refuse fuzz.

The whole-unit miter
--------------------

With the clock toggling, the miter of the two whole fill units, every
register paired by name, gave these results:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - start of the comparison
     - result
   * - any paired state (the harness as it was)
     - base case fails at step 1 after 505 s: the start state holds a
       direct jump in lane 0 with its end of instruction low, which no
       edge with legal inputs leaves, and ``first_hit`` differs at once
   * - any paired state, ``rst`` held through the first clock cycle
     - base case fails at step 1 after 11 min: the reset edge loads
       different values into registers that no reset sets (``start_value``
       and ``first_value`` of line header 1), and ``line_pc``, ``line_uop``
       and ``line_meta`` differ while ``line_valid`` is low
   * - any paired state after the first clock edge (committed harness),
       smtbmc with z3, depth 4
     - base case passed to step 2 after 23 min; step 3 of the base case
       and step 2 of the induction still undecided when stopped at 37 min
   * - as above, ABC PDR
     - output 0 timed out at frame 3 on every pass; stopped at 30 min

The first two are not faults of the mutant at its ports, because they start
from states that only power-up can give. The last two are the same kind of
no-answer as in release 1.0. The miter stays available as ``make
mutant-proof-chain_hit-miter`` with its 1200 s limit, outside
``mutant-proofs``.

The block proof
---------------

The mutant changes one expression, and the rest of the fill unit reads the
changed blocks only through five signals. ``make mutant-proof-chain_hit``
therefore proves those five equal on one fill unit. ``shadow_block.py``
checks that the mutant changes only lines 472 to 523 of ``lb_fill.sv``, adds
the mutant's copy of those blocks beside the original on the same registers,
and asserts ``seek_seen``, ``first_hit``, ``matched``, ``via_jump`` and
``seek_carry`` equal from the first clock edge on::

  shadow_block: the mutant changes lines 472 to 523 only
  shadow_block: 14 signals renamed, compared where read outside: seek_seen first_hit matched via_jump seek_carry
  summary: engine_0 (smtbmc yices) returned pass for basecase
  summary: engine_0 (smtbmc yices) returned pass for induction
  summary: successful proof by k-induction.
  DONE (PASS, rc=0)

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - run
     - result
     - run time
   * - ``chain_hit`` block, from the first edge
     - proved, induction at step 3
     - 14 s
   * - ``chain_hit`` block, compared from step 0 (by hand)
     - fails at step 0
     - 13 s
   * - a chain without its jump term (``cases/chain_hit_jump.patch``)
     - fails at step 1, ``seek_carry``
     - 11 s

Because everything outside the block is the same text, two units that agree
in every register after a clock edge compute the same next state and outputs,
and so agree from then on. That step is reasoning from the checked text, not
part of the prover run. The mutant is therefore equal to the fill unit from
the first clock edge on. It is not a bench case, because no port difference
was found.

The read_fill proof
-------------------

``make mutant-proof-read_fill`` ran as before and failed: the base case
failed at step 1, in about a second. Release 2.0's lookup added
``request_tag``, a copy of the tag PC for the request compare, which the
mutant also loads at every edge. It is used only with ``request_lookup``,
which follows a tag read, so it is now left unpaired and started at zero
like ``tag_pc``. The proof then passed in 1 s, the users proof passed, and
``read_fill`` stuck at 0 still failed at step 1, as ``make
mutant-proof-cases`` requires. The run on the checkout before this change
also failed, so the proof had not passed on release 2.0's lookup.

Open
----

- The first edge after power-up is not covered by the ``chain_hit`` proof.
  From a power-up state whose lane registers break the retire rules, the
  two units can load different values into registers that no reset sets,
  even with ``rst`` held. Whether such a value can reach the block's ports
  is not proved.
- The step from the five equal signals to equal units is argued, not run
  through the prover. The whole-unit miter that would check it gave no
  answer.
- ``make mutant-proof-chain_hit-miter`` itself, with its 1200 s limit, was
  not run. The miter runs above used the same files with a 3000 s limit.
- The equivalence checker's runs of ``chain_hit`` and ``read_fill`` were not
  repeated. They still end without an answer and fail.
