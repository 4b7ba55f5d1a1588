Baseline at 1 GHz
=================

Run ``base-1`` takes release 1.1's RTL, as folded into ``rtl/`` (commit
``f4fdc6a``), through the released flow with the 1 GHz constraints of
commit ``de1539e``: core_clk at 1,000 ps and the port budgets at their
share of it. It ran ``make cts``, then ``make grt``, on 8 threads with an
empty build folder, before any change for the new clock. Nothing in the
RTL, the flow settings or the floorplan was changed for it.

Synthesis
---------

Synthesis gave 36,888 cells, 6,344 of them registers, and estimated the
clock missed by 194 ps. Its worst paths run from the fill unit's retire
lane registers into the line buffers' ring slots, from a tag array's read
data to ``pred_req_valid``, and from the line buffer select to a slot
bank's write data::

  [FLOW-040] 36888 cells, 6344 of them registers, area 11658.1; the clock
  of 1000 ps is missed by 194 ps, by an estimate of the layout

Path classes
------------

The table groups every endpoint within 300 ps of failing by the classes
of the 1 GHz plan, from the worst path into each endpoint
(``flow/path_classes.tcl`` and ``scripts/path_classes.py``). Slack is
setup at SS with the 5% derates, on placement wire estimates, after the
flow's repairs of each stage. Placement times ideal clocks, and the clock
tree stage times the built tree.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - class
     - placement, failing
     - placement, worst (ps)
     - clock tree, failing
     - clock tree, worst (ps)
   * - slot clock-gate enables
     - 0 of 32
     - +20.1
     - 32 of 32
     - -98.2
   * - ring clock-gate enables
     - 0 of 8
     - +59.4
     - 8 of 8
     - -69.3
   * - line header clock-gate enables
     - 0 of 4
     - +3.2
     - 4 of 4
     - -45.5
   * - drop decision (into ``u_fill.finished``)
     - 2 of 2
     - -47.5
     - 0 of 2
     - +46.0
   * - statistics counters
     - 2 of 67
     - -1.8
     - 2 of 102
     - -7.3
   * - line buffer to slot banks
     - 7 of 1,109
     - -31.8
     - 0 of 1,117
     - +6.1
   * - ``exe_redirect`` paths
     - 0 of 337
     - +34.9
     - 2 of 336
     - -0.5
   * - tag address (predictor response, next line)
     - 0 of 20
     - +121.5
     - 0 of 20
     - +77.6
   * - tag read to ``pred_req_valid``
     - 1 of 1
     - -13.4
     - 1 of 1
     - -18.7
   * - packet registers to ``dec_`` ports
     - 0 of 129
     - +78.7
     - 0 of 263
     - +75.2
   * - other fill unit paths
     - 342 of 2,948
     - -116.7
     - 471 of 3,090
     - -97.9
   * - other endpoints in the fill unit
     - 0 of 283
     - +9.4
     - 0 of 557
     - +1.5
   * - other paths
     - 0 of 422
     - +23.9
     - 0 of 430
     - +48.1

At the clock tree, 522 endpoints fail with a worst slack of -98.2 ps and a
total of -13,725 ps. Global routing, with its repairs, ends at -95.6 ps
and -13,950 ps, hold met at both corners (+9.6 ps at FF), and 6 tracks
over on 5 gcell edges (release 1.0 ended with 3 on 3).

Every clock-gate enable of the line buffers fails once the tree is built,
because each gate is clocked ahead of its flops. The gates of the slot
positions fail worst, from the retire lanes' valid bits through the lane
count and the slot position compare. The start PC compare
(``u_fill.start`` against each lane's PC) heads most of the other fill
unit paths: at placement 341 of the 355 failing endpoints, and 69 of the 70
worst, start at ``u_fill.start``, into the line start registers (``start_slot``,
``start_branch``, ``start``, ``room``, ``older``) and the drop decision.
The classes outside the fill unit are within 20 ps of closing before
routing.

The plan's estimate, which takes release 1.1's sign-off slack less the
176 ps that each path loses, was more pessimistic than this run for every
class. The flow repairs each stage at the 1,000 ps target, which release
1.1's own run at 1,176 ps never needed to do, so the drop decision, the
line buffer writes and ``exe_redirect`` close after the clock tree's
repair. The clock-gate enables, the start PC compare and the compaction
into the ring slots do not, and they are the RTL's work.

What was not run: detailed routing, extraction and sign-off. The
endpoint lists of both stages are kept with the build, not committed.
