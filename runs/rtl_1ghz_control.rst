Control, lookup and storage paths at 1 GHz
==========================================

Run ``ctrl-1`` restructures the control, lookup, path match, storage and
top-level RTL for core_clk at 1,000 ps. Every decode packet, predictor
request and update, register value and acknowledge, line write and
takeover stays at its release 1.1 cycle. The fill unit was restructured
at the same time in its own run, and the synthesis of this run took
whatever ``rtl/lb_fill.sv`` held when it started, so the fill unit's
figures below are not this run's.

The run ran ``make synth`` and ``make cts`` on 4 threads in its own build
folder, then ``flow/path_classes.tcl`` and ``scripts/path_classes.py``
with a 300 ps window on ``3_place.odb`` (ideal clocks) and ``4_cts.odb``
(propagated clocks), both on the placement wire estimate. The flow's
scripts also changed during the run (setup repair with SLVT cells after
the clock tree), so part of the gain at the clock tree stage belongs to
the flow and not to the RTL.

Classes
-------

Slack is setup at SS with the 5% derates. The before column is run
``base-1`` (release 1.1 RTL at 1 GHz), the after columns are ``ctrl-1``.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - class
     - placement, before (ps)
     - placement, after (ps)
     - clock tree, before (ps)
     - clock tree, after (ps)
   * - tag read to ``pred_req_valid``
     - -13.4
     - +46.3
     - -18.7
     - +82.2
   * - statistics counters
     - -1.8
     - +249.7
     - -7.3
     - +193.6
   * - ``exe_redirect`` paths
     - +34.9
     - +34.8
     - -0.5
     - +67.3
   * - tag address (predictor response, next line)
     - +121.5
     - +187.7
     - +77.6
     - +124.9
   * - packet registers to ``dec_`` ports
     - +78.7
     - +75.8
     - +75.2
     - +114.1
   * - line buffer to slot banks
     - -31.8
     - +41.9
     - +6.1
     - +53.0
   * - other paths outside the fill unit
     - not listed
     - +87.8
     - not listed
     - +114.4

At the clock tree stage no endpoint outside ``u_fill`` is below +53 ps.
The synthesis estimate (ideal clocks) of the tag read to
``pred_req_valid`` went from -194.2 ps to -136.7 ps::

  Path from u_storage.g_tag[0].u_tag.u_ram/rd_out[37] to pred_req_valid:
  starts at 0.000, arrives at 391.436, is needed at 254.706, slack -136.730

Causes and changes
------------------

Tag read to ``pred_req_valid``. The request was the AND of ``tag_lookup``
and the shared ``hit``, which also drives the running state, the metadata
enables and the fill way select, and ``tag_pc`` drove the port PC, the
stage 2 PC and the compare. ``lb_lookup`` now keeps its own copy of the
tag (``request_tag``) and of the lookup flag (``request_lookup``), loaded
at the same edges, and the request is the OR of four way matches that
each include the lookup flag. The port leaves the compare through one OR
and a port buffer::

  rd_out[37] (fakeram_32x46)   480.7
  OAI22xp5 .. NOR5xp2          686.0
  OR4x1                        713.2
  output2243/Y (BUFx2)         762.2
  pred_req_valid (out)         778.1   required 837.2 (with a 31 ps tree)

``pred_upd_valid`` had the same problem in the synthesis estimate
(``s3_valid`` at a fan-out of 225 through the packet lane selects), so the
update port now has its own flop, loaded like ``s3_valid``.

Statistics counters. The drop counter added a two-bit step across 32 bits
(``value[0]`` to ``value[31]``, -7.3 ps). Each counter is now a 4-bit low
part and a 28-bit high part. A register ``high_next``, clocked every
cycle, holds the high part plus one, formed from the present value. At an
event only the low part adds its step, and its carry selects
``high_next``. A step is at most 3, so after a carry the low part needs at
least 5 more events to carry again, which leaves at least one cycle to
form the next increment. A clear or reset leaves the low part at zero, so
the same holds after them. The register values, the clear edge and the
drop count's update edge are unchanged.

``exe_redirect`` to the tag enables. The redirect dropped a threshold
invalidation through ``invalidate_write``, which the storage then decoded
by way and ORed into each tag enable, four gates deep after the input
buffer. ``lb_ctrl`` now registers the per-way invalidation
(``invalidate_select``), with the write-over check of ``rewritten_late``
formed a cycle early (``rewritten_now``). With a hit in stage 2 the only
possible line write is a staggered tag write, whose way is a register, so
the early check does not wait for the tag compare. ``lb_storage`` gates
each way's term with the redirect at the last gate. The other
``exe_redirect`` endpoints (the mismatch counts, the ``dec_`` drop, the
redirect PC) were not changed and are at +67 ps or better at the clock
tree stage.

Tag address. The next index was a four-way AND-OR after the branch
direction compare, so every ``pred_rsp_taken`` bit went through the XOR,
the priority and the OR. ``lb_path`` now forms the index for each of the
eight direction patterns from the metadata alone, and ``pred_rsp_taken``
selects among them. ``lb_storage`` selects the next-line index last, with
``continue_lookup & pred_rsp_valid``.

Line buffer to slot banks. The write data comes straight from the fill
unit's buffer select (``u_fill.older``, ``u_fill.full``), which this run
may not change. On the storage side the metadata and slot addresses took
the set from the live ``line_pc``. ``lb_storage`` now holds the set in
``line_set``, loaded in every idle cycle, and uses it while a write is in
progress. The fill unit keeps the PC stable from ``line_valid`` until
``line_done``, so the held set equals the live one, and every write stays
at its edge. The write data paths remain with the fill unit (worst +53.0
ps at the clock tree stage, +41.9 at placement).

Packet registers to ``dec_`` ports. These are flops straight to the port
buffers, and nothing was changed.

Registers added
---------------

.. list-table::
   :header-rows: 1

   * - register
     - module
     - flops
   * - ``request_tag``, ``request_lookup``
     - ``lb_lookup``
     - 44
   * - ``g_counter[*].high_next``
     - ``lb_ctrl``
     - 140
   * - ``g_invalidate[*]`` (``invalidate_select``)
     - ``lb_ctrl``
     - 4
   * - ``line_set``
     - ``lb_storage``
     - 5
   * - ``pred_upd_valid``
     - ``lb_path``
     - 1

The 194 flops bring the synthesized design to 6,628 registers (with the
fill unit's own changes). The ``reg_clk`` chain holds only the 47
``reg_clk`` flops, so each of the eight ``core_clk`` chains takes about
6,581 / 8 = 823, within the limit of 1,000.

Function checks
---------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make bench-verilator`` (12 runs), after each step
     - PASS, 12 of 12, each time
   * - ``python3 -m pytest -q -p no:cacheprovider model``
     - 141 passed
   * - ``make fill-fuzz``
     - 600 seeds, 0 failures, 66 known misses (unchanged)
   * - ``make bench-probes`` (12 runs)
     - PASS, 12 of 12
   * - sign-off, design, bench, coverage and mutants
     - PASS on all four (``SIGNOFF PARTIAL``, the other checks not run)
   * - coverage
     - lines 99.8%, branches 99.4%, nothing uncovered outside the fill unit
   * - mutants
     - 28 of 30 over all modules, 20 of 20 in control logic

The counter comment in ``rtl/lb_ctrl.sv`` was reworded after these runs
started. No logic changed after them.

Three invariants of the changes were checked with scratch probes bound
into the testbench, outside the repository: ``high_next`` equals the high
part plus one at every carry, ``line_set`` equals the live set while a
write is in progress, and ``invalidate_select`` equals the old
``invalidate_write`` without the redirect term. On the 12 bench runs
none of them failed, over 3,383 carries (7 of them one cycle after
another event of the same counter), about 14,000 busy cycles and 648 way
invalidations. Each was then run against a broken copy of the RTL. The
carry check failed on a copy with ``high_next`` formed as plus two, and
the held set check on a copy that loads the set plus one. The select
check did not fail on a copy without ``rewritten_now``, on the workload,
mismatch, random and registers runs, because no invalidation met a write
over its own line there.

The sign-off's two survivors are ``read_fill`` stuck at 1 in the tag PC
load enable of ``lb_lookup``, which is open from release 1.1, and a
constant in ``rtl/lb_fill.sv``. The new ``request_tag`` copy shares that
load enable.

Open points
-----------

* The line buffer to slot bank write data belongs to the fill unit's
  buffer select. A storage-side copy of the line (1,024 flops loaded at the
  probe) was judged too large and was not made.
* The ``line_set`` copy relies on the fill unit's promise of a stable PC
  from ``line_valid`` until ``line_done``. The fill unit's restructuring
  must keep it.
* The counters' high part is seen by the benches only after 16 events of
  one counter. A mutant in ``high_next`` shows only then.
* No bench run reaches an invalidation whose line is written over at the
  next edge, so the ``rewritten_now`` term of ``invalidate_select`` is not
  exercised. A mutant there would survive.
* The packet registers to the ``dec_`` ports were not changed, because
  each is a flop into a port buffer.
* Detailed routing, extraction, hold at the fast corner, equivalence and
  sign-off timing were not run. The 20 to 40 ps that routing is expected
  to cost come off the figures above.
