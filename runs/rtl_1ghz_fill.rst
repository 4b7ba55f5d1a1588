Fill unit restructure for 1 GHz
===============================

Run ``fill-3`` takes release 1.1's RTL with a restructured
``rtl/lb_fill.sv`` through the released flow to the clock tree (``make
synth`` and ``make cts`` on 4 threads), with the 1 GHz constraints of the
baseline (run ``base-1``, "Baseline at 1 GHz"). The other RTL files were
being restructured at the same time, so the netlist holds their state at
the start of synthesis. Nothing in the flow settings or the floorplan was
changed. The change is meant to keep every port event of the fill unit
at its cycle, which the checks under Function test.

Causes
------

At the baseline's clock tree every clock-gate enable of the line buffers
failed, and so did most line start registers, from one cone of logic that
is about 30 gates deep. The gates are clocked about 125 ps ahead of their
flops. The cone has four parts in series:

* the lane count ahead of each lane (a popcount of the lane valid and jump
  bits) and its 4-bit add to the log pointer, which gives the slot and ring
  positions (about 150 ps from ``lane_valid``),
* the start PC compare of each lane (``lane_pc[lane] == start``, about
  155 ps) and the jump chains, seek hits, first hit and head lanes behind
  it,
* the line end (first end of the head line, its end slot) and the
  arithmetic of ``line_covers`` on that end slot,
* the write decision per lane (``base_ok``, ``lane_ok``) and the OR over
  the lanes of a slot.

The line start registers (``start_slot``, ``start_branch``, ``start``,
``room``, ``spare_ok``, ``older``) take the same cone and then the choice
of the next line's buffer, which tests the lanes against the head line's
end slot again. The drop decision added a 2-bit sum of four late flags in
front of ``u_fill.finished``.

Budget
------

The budget per source was set from the baseline's per-source table at the
clock tree (``flow/source_slack.tcl``) before the RTL was changed. Each
source must gain its deficit plus the 30 ps that routing is expected to
take.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - source of a slot gate's enable
     - gain needed (ps)
     - where it comes from
   * - ``lane_valid`` (and lane kind)
     - 128
     - counts and positions registered at the retire ports (about 150),
       the rest of the cone below
   * - ``lane_pc`` compare
     - 123
     - the compare enters the seek last (about 100), line end selects
       precomputed tests (about 80)
   * - ``start``
     - 126
     - as the ``lane_pc`` compare
   * - ``mode``
     - 105
     - head lanes without the prefix chain, line end selects precomputed
       tests

The ring gates needed about 100 ps and the head and exit gates about 75 ps
from the same changes.

Changes
-------

All changes are in ``rtl/lb_fill.sv``. No port of the unit changed.

* The slot and branch counts of the next group are formed from the retire
  ports and registered with the lanes (``slot_counts``,
  ``branch_counts``), and so are the slot and ring positions
  (``slot_ahead``, ``ring_ahead``). The counts are one-hot on the way, and
  every possible count is added to the held log pointers before the
  counts arrive.
* The seek hits, the first hit, the head lanes and the jump chains are
  sums over the lanes whose PC matches, with lane terms that do not wait
  for the compare.
* Each lane is tested against every place where the head line can end,
  and against the open instruction's first slot. The line end then selects
  a result for the write enables (``base_ok``) and for the next line's
  buffer (``head_block``). The carried line's test is formed from both
  possible first slots, and ``use_split`` selects.
* ``u_fill.finished`` holds the four finish flags, and the drop count
  sums them a cycle later. ``line_drop`` changes at the same edge as
  before.

The fill unit has 4,332 registers after synthesis against 4,242 in the
baseline, 90 more: 40 count bits, 48 position bits and 2 drop flags. The
scan chain budget of the build gives 823 flops on the longest chain
(limit 1,000), with the other units' changes of the same netlist.

Results
-------

Synthesis estimated the clock missed by 150 ps, against 194 ps in the
baseline. The worst fill unit path of the estimate is now the line buffer
select into the slot banks' write data (-144 ps), and the port paths into
``slot_ahead`` come next (-128 ps)::

  [FLOW-040] 39077 cells, 6628 of them registers, area 11846.5; the clock
  of 1000 ps is missed by 150 ps, by an estimate of the layout

At the clock tree no endpoint fails (WNS 0, TNS 0, against -98.2 ps and
-13,725 ps). Slack is setup at SS with the 5% derates on placement wire
estimates, grouped by ``flow/path_classes.tcl`` and
``scripts/path_classes.py`` within 300 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - baseline, clock tree
     - fill-3, placement
     - fill-3, clock tree
     - failing at the tree
   * - slot clock-gate enables
     - -98.2
     - -79.5
     - +32.2
     - 0 of 32
   * - ring clock-gate enables
     - -69.3
     - -60.3
     - +28.6
     - 0 of 8
   * - line header clock-gate enables
     - -45.5
     - +14.6
     - +97.0
     - 0 of 4
   * - drop decision
     - +46.0
     - +17.1
     - +208.0
     - 0 of 3
   * - line buffer to slot banks
     - +6.1
     - -150.3
     - +67.8
     - 0 of 1,110
   * - other fill unit paths
     - -97.9
     - -241.4
     - +29.1
     - 0 of 2,070
   * - other fill unit endpoints
     - +1.5
     - -129.9
     - +27.2
     - 0 of 658

Per-source slack into the clock-gate enables (``flow/source_slack.tcl``),
in ps, baseline and fill-3:

.. list-table::
   :header-rows: 1
   :widths: 10 14 19 19 19 19

   * - gate
     - source
     - baseline, placement
     - fill-3, placement
     - baseline, clock tree
     - fill-3, clock tree
   * - slot
     - lane_pc
     - +24.3
     - -79.5
     - -92.7
     - +33.6
   * - slot
     - mode
     - +95.6
     - +16.9
     - -75.2
     - +47.4
   * - slot
     - lane_valid
     - +49.1
     - +52.5
     - -98.2
     - +51.6
   * - slot
     - start
     - +20.1
     - +1.0
     - -95.5
     - +32.2
   * - slot
     - other
     - +58.6
     - -16.1
     - -93.0
     - +42.5
   * - ring
     - lane_pc
     - +63.6
     - -60.3
     - -67.4
     - +39.2
   * - ring
     - mode
     - +136.6
     - +90.8
     - -50.3
     - +80.0
   * - ring
     - lane_valid
     - +71.8
     - +71.9
     - -69.3
     - +78.5
   * - ring
     - start
     - +59.4
     - +16.6
     - -66.5
     - +28.6
   * - ring
     - other
     - +79.3
     - +64.7
     - -61.4
     - +70.8
   * - head
     - lane_pc
     - +61.6
     - +77.9
     - +0.7
     - +127.8
   * - head
     - mode
     - +178.7
     - +203.4
     - +1.0
     - +145.6
   * - head
     - lane_valid
     - +87.0
     - +206.9
     - -45.5
     - +158.9
   * - head
     - start
     - +57.4
     - +160.5
     - -3.9
     - +117.2
   * - head
     - other
     - +104.0
     - +181.0
     - -43.9
     - +100.4
   * - exit
     - lane_pc
     - +7.4
     - +14.6
     - +6.3
     - +112.5
   * - exit
     - mode
     - +134.8
     - +139.8
     - +2.5
     - +142.2
   * - exit
     - lane_valid
     - +32.8
     - +143.3
     - -44.0
     - +155.5
   * - exit
     - start
     - +3.2
     - +97.3
     - +14.5
     - +112.2
   * - exit
     - other
     - +49.8
     - +117.7
     - -36.2
     - +97.0

The registers that now stand for the lane counts (``slot_counts``,
``branch_counts``, ``slot_ahead``, ``ring_ahead``) count as "other" in
this table. At the clock tree, 12 fill unit endpoints stay under the aim
of +30 ps: the retire ports into ``slot_ahead``, ``ring_ahead`` and
``slot_counts`` (+27.2 ps at worst), ``start`` into a ring gate (+28.6 ps)
and ``start`` into ``start_branch`` (+29.1 ps).

The placement figures are taken before the clock tree stage's setup
repair. In this run they are worse than the baseline's at ``lane_pc``,
because one ``lane_pc`` flop drives a 17.6 fF wire with a 226 ps slew
there, and the repair mends it.

Two earlier runs of the same restructure differed from fill-3. In fill-1,
without the drop flags and with binary counts at the ports, the clock tree
had no failure and 90 endpoints under +30 ps (+2.7 ps at worst). In
fill-2, with the drop flags, the binary counts at the ports failed at the
clock tree (-51.3 ps into ``slot_ahead``), which the one-hot counts of
fill-3 closed.

Function
--------

The RTL was checked after each step, and the final RTL was checked again:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - ``make bench-verilator``
     - 12 of 12 runs pass, ``mismatch`` and ``random`` at 1.176 ns
   * - ``make bench-probes``
     - 12 of 12 runs pass, with the fill unit's internal checks
   * - ``python3 -m pytest -q model``
     - 141 passed
   * - ``make fill-fuzz`` (short draw)
     - 600 seeds, 10,352 lines, 0 failures, 66 known misses, the same set
       as on the released unit
   * - ``make fill-fuzz-long``
     - 5,000 seeds, 85,128 lines, 0 failures, 579 known misses, the same
       set as on the released unit
   * - ``signoff run signoff/lowick_lb.toml --only
       design,bench,coverage,mutants``
     - design, bench, coverage and mutants pass (verdict PARTIAL, since the
       other checks were not asked for). Lines 99.83% (1,177 of 1,179),
       branches 99.43% (347 of 349), mutants 28 of 30 caught and 20 of 20
       in control logic

The lines and branches left uncovered (the saturation of the open
branch count and the purge of an idle unit without a new start PC) are in
logic that this change did not touch. One of the two surviving mutants is
in the new logic: bit 2 of the lane index of ``end_place`` inverted, which
tests the lanes against the wrong candidate end. No bench run catches
it, and why none of them reaches it was not looked into. The fill unit
fuzz does catch it (59 of the
600 short seeds fail with the mutant in), but the mutant check counts the
locked testbench alone, so the survivor stands until the testbench gains
such a run. The other survivor is in ``lb_lookup``.

Besides these, the new unit was run in lock step with the released one
over the stored fuzz streams of both draws, also with ``accept`` dropped
at random, and every output (``line_valid``, ``line_pc``, ``line_uop``,
``line_meta``, ``line_drop``) matched in every cycle. The lock-step
harness is kept with the build, not committed.

What was not run
----------------

Global and detailed routing, extraction, hold and the sign-off timing of
this netlist were not run. The margin of +27 ps to +30 ps at the clock
tree on the 12 endpoints above is not enough for the 20 ps to 40 ps that
routing is expected to cost, and the run-to-run spread of the port paths
(fill-2 against fill-3) is larger than that margin. The line buffer to
slot bank paths were left to the storage unit's per-bank registers,
which the plan names.

Two further levers were not taken. The start PC compare could be
registered a cycle ahead, against every value that ``start`` can take
(the lanes' PCs, ``start``, ``start_pc``, ``home_pc``), which would take
about 155 ps off the ``lane_pc`` and ``start`` sources but needs some 90
comparators of 48 bits. Writing the line buffers a cycle after the
decision would free the gate enables, but it is a pipeline stage on the
line write path that can move the cycle in which a lookup or takeover
sees a line, so it is outside this change.
