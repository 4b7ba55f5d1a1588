Spare cells and routed-stage extraction
=======================================

Release 2.0 carries spare cells, so that a later fix can be made by
changing metal only. Each spare group is a cluster of gates and one flop
of the allowed cell list, all inputs tied low by the group's own tie cell
and all outputs open. ``flow/spare_cells.tcl`` places the groups in the
floorplan stage, once the taps and the power grid stand (it runs as
``POST_PDN_TCL`` and ends with the supply check). Every later stage must
keep them where they are, and the cell report of each stage fails if one
is gone, new, moved or no longer fixed.

This record also covers two changes that came with it: the routed stages
are now timed with the hand-off's extraction, and the scan chains are
counted on the synthesized netlist before the floorplan.

Spare groups
------------

Every group holds the same twelve cells. All are RVT, like the bulk of
the logic, and each is named ``spare_<group>_<role>`` with a two-digit
group number, from ``spare_00_flop`` to ``spare_47_tie``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - role
     - cell
     - use in an ECO
   * - ``inv_0``, ``inv_1``
     - ``INVx1_ASAP7_75t_R``, ``INVx2_ASAP7_75t_R``
     - inversion, the select inverter of the mux
   * - ``buf_0``, ``buf_1``
     - ``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``
     - buffering, delay on a hold path
   * - ``nand_0``, ``nand_1``
     - ``NAND2x1_ASAP7_75t_R``
     - two-input logic
   * - ``nor_0``, ``nor_1``
     - ``NOR2x1_ASAP7_75t_R``
     - two-input logic
   * - ``mux``
     - ``AO22x1_ASAP7_75t_R``
     - a two-input mux with ``inv_0`` on the select (the kit has no mux cell)
   * - ``xor``
     - ``XOR2xp5_ASAP7_75t_R``
     - comparison, parity
   * - ``flop``
     - ``DFFHQNx1_ASAP7_75t_R``
     - one register bit
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - drives every input of the group

The flop is a plain ``DFFHQN`` and not a scan flop, because the scan
stitch chains every ``SDFH`` it finds. Spare flops are therefore never on
a scan chain, and a flop that an ECO takes into use is not scanned
either. Its clock pin is joined to ``core_clk`` before the clock tree is
built, so the tree builder treats it as an ordinary sink with a constant
``D`` and no timing path. It is not ``dont_touch``, because the tree
builder must reconnect its clock pin. Every other spare cell, and each
group's tie net, is ``dont_touch``, so that no repair resizes, buffers or
removes it. All spare cells have the placement status ``FIXED``.

Count and placement
-------------------

There are 48 groups of 12 cells, 576 instances in all, with 48 flops.
That is 1.2% of the 48,553 standard cells at placement and 1.1% of the
52,454 after routing (run ``spare-2``). The free standard-cell area is
about 18,000 um2 (core less macros), or 375 um2 a group, so any point of
it lies within about 14 um of a group. The groups take 58.8 um2, 0.23% of
the core, so utilization at placement stays at 52% (the floorplan check
read 53.6% with them, target 52% +/- 2).

The groups are spread by region. The fill unit (west band and line
buffers) and control (north centre, between the metadata columns) get
more of them, as the design specification asks in its Floorplan section.
Within and across regions each new group goes to the candidate point
farthest from all groups chosen so far, so the spacing is even. The last
region is the whole core and fills the gaps that the others leave.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - region
     - groups
     - box, from the core's lower left corner
   * - control
     - 6
     - between the metadata columns, from the top of the tag arrays to the
       top of the core
   * - fill band
     - 12
     - x from 0 to 30 um
   * - line buffers
     - 12
     - x from 30 um to slot column 2
   * - elsewhere
     - 18
     - the whole core

A group centre stays 10 um from the core edge, clear of the port buffers
at the pin edges, and 5 um from any macro. No spare cell comes within
2 um of a macro, which leaves the room that the macro pins need for hold
buffers. The cells of a group take the free sites nearest its centre on
that row and the rows above and below, in the row's orientation, around
the taps that are already there.

The picture of the placed design (``make picture``) and of the routed one
(``make final``) marks each group with a magenta box, and
``flow/floorplan_picture.py`` draws the spare cells yellow with a yellow
frame round each group. ``make handoff`` writes
``lowick_lb_spare_cells.tsv`` into the hand-off folder, with the master,
status and place (lower left corner, um) of every spare cell, for the
integration notes.

Scan chain budget
-----------------

``scripts/chain_budget.py`` reads the synthesized netlist before the
floorplan (``make chain-budget``, and the floorplan waits for it). It
sorts the registers as the scan swap does, traces each flop's clock back
through buffers and clock gates to its port, and divides the flops as
``flow/scan_stitch.tcl`` will: the ``core_clk`` flops into eight chains
of equal count, the ``reg_clk`` flops into one chain. It reads the chain
counts and the limit of 1,000 flops from the stitch script. It fails on a
chain over the limit, on a flop clocked from another source and on a
register without a scan twin. Spare flops are added later and never
chained, so they are not counted.

The floorplan check no longer holds the chains to 800 flops. That target
dates from before release 1.1, whose longest chain already held 816, and
the limit of the specification is 1,000.

.. list-table::
   :header-rows: 1

   * - clock
     - flops
     - chains
     - longest chain, counted before the floorplan
     - longest chain, stitched
     - headroom to the limit
   * - ``core_clk``
     - 6,581
     - 8
     - 823
     - 823 (seven chains), 820 (chain 7)
     - 1,419 flops
   * - ``reg_clk``
     - 47
     - 1
     - 47
     - 47
     - 953 flops

``make chain-budget-cases`` runs the check on
``tests/cases/chain_budget_long``, a small netlist with nine ``core_clk``
flops behind the port, a clock gate and a buffer, three ``reg_clk``
flops, one flop on a third clock, a latch and a flop with an asynchronous
reset. With two core chains of at most four flops it must fail:

.. code-block:: text

   FAIL chain 0 on core_clk: 5 flops
   pass chain 1 on core_clk: 4 flops
   pass chain 8 on reg_clk: 3 flops
   FAIL 1 scan flops clocked from test_clk, such as flop[12]
   FAIL 1 registers without a scan twin, such as latch (DHLx1_ASAP7_75t_R)

Routed-stage timing
-------------------

The stage timing report (``flow/timing_report.tcl``) used to time routed
stages with the router's own extraction, which read setup at SS 12 to
17 ps below the sign-off figures on run ``full-6``, where the hand-off
SPEF came within 1.2 ps of them. The routed stages
(``5_route``, ``5_4_eco`` and ``6_final``) are now timed with a SPEF that
``flow/handoff_spef.tcl``, the hand-off's script, writes with the open
extractor from the stage's DEF. The report reads it once for each corner
and names it in its ``wires`` line. The placement estimate of the earlier
stages is as before. The extraction adds about 70 s to each routed
report.

The two extractions of the same final database of run ``spare-2``:

.. list-table::
   :header-rows: 1

   * - figure
     - router's extraction
     - open extractor
   * - total net capacitance
     - 114.3 pF
     - 106.2 pF (the router's is 7.6% more)
   * - setup WNS at SS
     - +29.7 ps
     - +29.6 ps
   * - hold WNS at FF
     - +9.3 ps
     - +10.8 ps
   * - setup slack at SS of the 775 endpoints that both list among the
       500 worst of each path group
     - the reference
     - open less router: median +10.3 ps, mean +8.6 ps, from -1.2 to +25.5 ps

The worst endpoint (``u_fill.ring_ahead[7][1]``) hardly depends on wire
capacitance, so its slack moved by 0.1 ps while most paths gained about
10 ps. In the first build of the same folder (run ``spare-1``, an earlier
state of the RTL) the two read +12.8 ps and +15.5 ps.

The sign-off command read +31.8 ps of setup at SS and +8.4 ps of hold at
FF on the same layout in the functional mode. Its constraints are the
committed mode files, while the flow's report uses the flow's copy with
``scan_en`` free, so these figures are close but not the same check.

Runs
----

``spare-1`` and ``spare-2`` are ``make final THREADS=4`` in one build
folder on commit ``48ec286`` with these changes and the uncommitted RTL
restructure of release 2.0 of that moment. ``spare-2`` started from a
netlist synthesized again after the RTL changed, and its make was given
``-o`` on that netlist so that no further RTL change restarted it. Both
reached the GDS. The figures above and below are from ``spare-2``.

Every stage kept the 576 spare cells at the places that the floorplan
gave them, although the post-route ECO stage of ``spare-2`` resized two
cells and rerouted four nets:

.. list-table::
   :header-rows: 1

   * - stage
     - spare cells
     - not fixed
     - gone, new or moved
   * - ``2_floorplan``
     - 576
     - 0
     - the reference
   * - ``3_place``, ``4_cts``, ``5_1_grt``
     - 576
     - 0
     - 0
   * - ``5_route`` (fill cells in), ``5_4_eco``, ``6_final``
     - 576
     - 0
     - 0
   * - hand-off DEF
     - 576
     - 0
     - 0

The clock check counts the 48 spare flops among the ``core_clk`` sinks
(6,629 flops, 6,581 of them scan flops). It passed with 259.2 ps of
insertion delay and 41.2 ps of skew. ``make floorplan-check`` passed,
and so did ``make floorplan-check-cases``, ``make chain-budget-cases``
and ``make spare-cells-cases``. The last takes the placed DEF, removes
``spare_00_nand_0`` and moves ``spare_00_flop`` by one site as ``PLACED``,
and the cell report must fail:

.. code-block:: text

   cell_report: spare spare_00_nand_0 is gone
   cell_report: spare spare_00_flop moved from 59.130 107.190 FS
   cell_report: FAIL: 1 spare cells not fixed, such as spare_00_flop; 2 spare cells gone, new or moved, ...

The floorplan stage ran once more in the same folder after comment edits
to ``flow/spare_cells.tcl`` and placed all 576 cells exactly as before.
``make equiv-placed`` then proved the globally placed netlist, spare flops
included, equal to the RTL that ``spare-2`` was synthesized from (exit 0,
with ``SYNTH_RTL`` pointed at the synthesis copy of the RTL, because the
working tree had moved on).

The sign-off command ran on the GDS and DEF of ``spare-2`` with ``--only``
the checks that could object to spare cells:

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - check
     - result
     - note
   * - ``structure``
     - PASS
     - 7 of 7 items; the open spare outputs and tied inputs raise nothing
   * - ``placement``
     - PASS
     - 4 of 4 items
   * - ``lvs``
     - PASS
     - 7 of 7 items; the kit has no LVS deck, so metal and vias were traced
       to the cell pins and no device was extracted
   * - ``equiv``
     - PASS
     - 6 of 6 items, with the 48 spare flops in the final netlist and not in
       the synthesized one
   * - ``slack``
     - PASS
     - 36 of 36 items; worst setup at SS +31.8 ps and worst hold at FF
       +8.4 ps (functional mode)
   * - ``electrical``
     - FAIL
     - 12 of 13 items; ``port_buffers`` finds ``ret_kind[3]`` driving two
       repair cells (``rebuffer14899``, ``remap12938``) with no port buffer
       between. No spare cell is on that net.
   * - ``clocks``
     - no result
     - still running after 59 minutes, behind the constraint audit
   * - ``constrained``
     - no result
     - the constraint audit ran at one thread for each mode and had not
       ended after 59 minutes, when this record was written

Not checked
-----------

- The ``clocks`` and ``constrained`` checks of the sign-off command gave
  no result on ``spare-2`` (see above), so neither has judged the spare
  flops as clock sinks or their tied inputs as constrained yet. The flow's
  own clock check did pass with them.
- No ECO has used a spare cell yet, so rewiring one, and the metal-only
  route that would follow, are untried.
- In ``spare-2`` most control cells were placed along the north edge above
  the first slot columns and along the south edge, not between the
  metadata columns where the specification places control. The six
  control groups there sit beside lookup and path match, and the nearest
  group to the north control cells is about 10 to 15 um away.
- The post-route ECO stage (``flow/eco.tcl``) and the clock check still
  time routed databases with the router's own extraction.
- The chain budget reads a flat netlist of the cells that the swap knows
  (``DFFHQN``, ``SDFH``, ``DFFASRHQN``, latches and other flops). A
  register of another cell family would pass it uncounted.
