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
- The fill unit harness of the mutant proofs drives its clock from an
  undriven ``(* gclk *)`` wire. In the runs here that construct gave a free
  clock, not one that toggles at every step, so the ``chain_hit`` unit proof
  should be checked for the same effect.
