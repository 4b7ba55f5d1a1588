Lowick-LB integration notes
===========================

Lowick-LB is delivered as one hard block, ``lowick_lb``, for each core of
the die. It is a rectangle, long east to west, with 24 SRAM macros in the
middle and east, the fill unit in a west band at the retire pins and the
packet registers in an east band at the decode pins. It runs on
``core_clk`` at 1 GHz, and its register port runs on ``reg_clk``.
The port and register behaviour is specified in "Lowick-LB interface", and
the sizes and budgets are derived in "Lowick-LB design specification".

Release 2.2 keeps the outline, the pins and their order, the 24 macros,
the clock, the port budgets, the register map, the cycle timing at every
port and the scan chains of release 2.0. It mends six faults of the fill
unit and the register port (see Release 2.2), and is a new layout from
synthesis with the same floorplan and spare cells. Releases 1.0 and 1.1
run ``core_clk`` at 850 MHz, and release 2.1 was not signed off (see
Earlier releases).

Figures on this page come from run ``signoff-11``, which is ``make signoff
THREADS=8`` in a clean checkout of commit ``47063f1``. Layout figures are
those of its ``make final``, and sign-off figures those of the sign-off
command's full run on that layout. The hand-off figures come from ``make
handoff`` and ``make handoff-check`` on the same build. Each table names
its run.

.. figure:: ../runs/lowick_lb_floorplan.png
   :width: 100%

   Floorplan of run ``signoff-11`` after routing: macros, standard cells
   coloured by the unit in their instance name, spare cells in yellow with
   a frame round each group, and pins by edge. The netlist is flat, and
   only registers, clock gates, tie cells and macros keep a unit in their
   name, so most logic cells are grey.

.. list-table:: Outline, run ``signoff-11``
   :header-rows: 1

   * - item
     - value
   * - die
     - 201.798 x 134.730 um, origin at the lower left corner
   * - core
     - 195.318 x 130.410 um, 3.240 um in from the west and east edges
       and 2.160 um from the north and south edges
   * - macros
     - 20 ``fakeram7_128x64`` (16 slot banks, 4 metadata banks) and 4
       ``fakeram_32x46`` (tag arrays), all R0 or MY, at the places of
       release 1.1
   * - standard cells, taps and fill aside
     - 53,083 (11,330 LVT, 35,476 RVT, 6,277 SLVT), of which 576 are spare
       cells
   * - flops
     - 6,681, of which 6,633 are scan flops and 48 are spare flops

Release 2.2
-----------

What changes for the core is the behaviour in six corner cases, each a
fault of release 2.1 that release 2.0 had too. "Lowick-LB interface"
gives the rules, in sections Fill, Line write, Mismatch counts and
invalidation, and Resets and the register port.

* Invalidate-all is acknowledged once its walk has ended, and the fill
  unit drops retire groups until ``core_ack`` falls again, so no line
  built from micro-ops retired before ``reg_ack`` rises is valid after it.
* After a register-domain reset that cuts an invalidate-all short, the
  next request is served normally, and ``reg_ack`` never rises without a
  request.
* After a core reset, the first micro-op of an instruction is found
  through the groups that retire during the reset walk, so no line starts
  inside an instruction.
* The retire group sampled at the edge of a redirect, of a miss that the
  fill unit takes or of a lookup start is used first, with the state from
  before that edge, so a line that it finishes is written.
* A carried line holds its own micro-ops, and a line that follows a split
  line finished by the same group is written when no other line waits.

The values of ``fills`` and ``drops`` follow these rules, so they can
differ from release 2.1's and 2.0's for the same retire stream. After an
invalidate-all, retire groups are dropped for the 10 to 15 core cycles
more that the end of the handshake takes.

The fill unit was synthesized and laid out again, so the netlist, the
GDS and the parasitics change throughout. The views keep their interface.

Earlier releases
----------------

Release 2.1 changed the fill unit's line end rules as a functional ECO on
release 2.0's layout (run ``eco2-4``). It missed setup in functional mode
at SS by 241.7 ps and was not signed off. Release 2.2 holds its rules.

Release 2.0 (run ``signoff-9``, commit ``eaaf2a6``) took the block from
850 MHz to 1 GHz with the same outline, pins, function and cycle timing
as release 1.1, and added the spare cells.

Release 1.0 was closed at 850 MHz (run ``full-8``), and rebuilt exactly
from commit ``7c65ac7`` by run ``signoff-6``. Release 1.1 added register
8, ``drops``, which counts the finished lines that the fill unit drops (see
"Lowick-LB interface", Line write and Register port), as an all-layer ECO
on the release 1.0 layout. It was signed off at commit ``cba9945`` (run
``signoff-eco1``). To rebuild release 1.0, run ``make final`` in a
checkout of ``7c65ac7``. The page "Functional ECO" in ``eco/`` says how to
rebuild releases 1.1 and 2.1. The head of the tree has no make target for
them.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``. Every view but
the GDS and the cell report is written from one routed database, the
final stage's ``6_final.odb``. The final stage starts from the post-route
ECO stage, which runs between detailed routing and the final stage and
repairs any setup, hold, slew or capacitance violation left after routing,
with placement-legal changes and an incremental route. In ``signoff-11``
the ECO stage found no violation and left the layout unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents and how it is made
   * - ``lowick_lb.gds``
     - the layout with the cells and SRAM abstracts of the ASAP7 kit,
       copied from the GDS that the flow streams at its final stage
   * - ``lowick_lb.v``
     - routed netlist with the stitched scan chains, the spare cells and
       the physical cells, written from the final database
   * - ``lowick_lb.lef``
     - abstract for placement at the core level, written from the final
       database in the same session as the netlist
   * - ``lowick_lb.spef``
     - parasitics of the routed block, one file for the kit's one RC
       corner, extracted by OpenROAD from a DEF of the final database
   * - ``lowick_lb_slow.lib``, ``lowick_lb_fast.lib``
     - timing views at SS and FF. Each corner is written in a session of
       its own with only that corner's libraries loaded, because with
       both loaded the fast view takes the slow clock-to-output and hides
       hold misses at the core level.
   * - ``lowick_lb_func_slow.sdc``, ``lowick_lb_func_fast.sdc``,
       ``lowick_lb_shift_slow.sdc``, ``lowick_lb_shift_fast.sdc``
     - the constraints of the functional and the scan shift mode, each
       resolved at SS and at FF. They stand alone, with every port delay
       a number against its clock port.
   * - ``lowick_lb_cells.txt``
     - the instances by Vt after every stage of the flow, with the SLVT
       share and the count of off-list cells
   * - ``lowick_lb_spare_cells.tsv``
     - the master, placement status and place of every spare cell, from
       a DEF of the final database (see Spare cells)

Release 2.2 is a new layout, so the GDS, netlist and SPEF change
throughout. The interface of the views stays as it was.

.. list-table:: What moved in the views, run ``signoff-11`` against ``signoff-9``
   :header-rows: 1

   * - view
     - release 2.2
   * - ``lowick_lb.v``
     - 53,083 standard cells against 52,280, and 6,681 flops against
       6,676. The mended RTL has 6,633 registers, five more than release
       2.0, and the 576 spare cells include 48 flops that are not scan
       flops.
   * - ``lowick_lb.lef``
     - the same size (201.798 x 134.730 um), the same 2,196 signal pins
       on M4, M5 and M6, and ``VDD`` and ``VSS`` on M9. It was not
       compared pin by pin with release 2.0's abstract. The obstructions
       follow the new wires.
   * - ``lowick_lb_slow.lib``, ``lowick_lb_fast.lib``
     - the same 2,196 pins and clocks, timed at a ``core_clk`` period of
       1,000 ps, and the same 28 pins without an arc. Area 13,634.8 um2
       against 13,521.8 (cells and SRAM views, not the die).
   * - hand-off SDCs
     - the same lines, period, port budgets and bound of 1,000 ps on
       crossings and resets as release 2.0, with the clock latency of the
       new tree in the numbers. The comment on the scan ports now names
       the edge budget that each chain takes, and the values are
       unchanged.
   * - ``lowick_lb.spef``, ``lowick_lb.gds``
     - a new layout on every layer, with the same outline, pins, macros
       and power grid
   * - ``lowick_lb_cells.txt``
     - 11,330 LVT, 35,476 RVT and 6,277 SLVT cells in the final database
       (11.82% SLVT against 13.70% in release 2.0), no off-list cell, and
       a row for the post-route ECO stage, which changed nothing
   * - ``lowick_lb_spare_cells.tsv``
     - the same 576 cells, masters and group centres as in release 2.0,
       all ``FIXED``

Since release 2.0 the layout flow offers SLVT cells to setup repair
alone. Each setup repair runs a first pass without them and a second pass
that may use them. The synthesized netlist holds SLVT cells too, and 455
of them are left after placement. The cell report gives the share after
every stage, against the cap of 25%.

.. list-table:: SLVT share of the standard cells, run ``signoff-11``
   :header-rows: 1

   * - stage
     - SLVT cells
     - share
   * - placement
     - 455
     - 0.92%
   * - clock tree, with setup repair
     - 6,734
     - 13.35%
   * - global route, with setup repair
     - 6,277
     - 11.82%
   * - detailed route, post-route ECO and final
     - 6,277
     - 11.82%

The timing views are timed with the hand-off SPEF and the flow's copy of
the functional SDC, which leaves ``scan_en`` free so that the scan ports
keep their arcs. The ``set_driving_cell`` lines are removed from that
copy, because they name the slow library and the view would otherwise
count the driver into every arc. Every other line of the copy, the
exceptions included, is read as it is.

You get one SDC for each mode and corner, because the port budgets count
from the mean clock arrival at the registers (see Port budgets), and that
arrival differs by corner. A hand-off SDC holds the clocks, the
uncertainty, the case analysis of ``scan_en``, the derates, the
exceptions, a driving cell named by cell alone, and every port delay as a
number. A comment in it gives the clock latency that the numbers assume,
from the clock port to the register nearest the mean arrival. That latency
is added to input delays and taken off output delays, with the late
arrival for setup and the early one for hold on inputs, and the reverse on
outputs. In ``signoff-11`` the ``core_clk`` latency is 209.3 ps early and
247.0 ps late at SS, and 123.5 ps and 143.5 ps at FF. The committed SDCs
stay the source, and ``make handoff`` writes the hand-off copies again
whenever the source or the database changes.

The SPEF is not the router's own extraction. On the layout of run
``full-6`` the router's extraction gave about 7% more net capacitance than
the sign-off command's, which put setup at SS 12 to 17 ps below the
sign-off figures. OpenROAD's extractor reads a DEF of the final database,
with the platform's extraction rules and via resistance. For ``signoff-11``
its SPEF equals the sign-off command's SS SPEF line for line, apart from
the date. Since release 2.0 the flow also times its routed stages on a SPEF
written this way, so its report no longer reads the router's extraction.

``make handoff-check`` checks the views against the block. It times
every mode and corner twice: once in a fresh session that reads only the
corner's libraries of the kit and the hand-off netlist, SPEF and SDC, and
once on the final database with the committed SDC and the same SPEF. It
fails where a worst setup or hold slack of the fresh session differs from
the sign-off command's by more than 5 ps or from the database's by more
than 1 ps, where an input's slack differs from the database's by more than
1 ps, or where an output reads more optimistic. It also reads both timing
views and holds them to the abstract's pins, and fails unless the hand-off
GDS equals the GDS that the sign-off command reads, by checksum. The
sign-off figures come from a run of the sign-off command's parasitics and
slack checks on the same build. ``make handoff`` does not run this check,
so you run it after the views are written. ``make handoff-check-cases``
shows it failing on changed port delays and on a poor timing view.

.. list-table:: Hand-off check, run ``signoff-11``, worst slack in ps
   :header-rows: 1

   * - mode
     - corner
     - check
     - hand-off views
     - sign-off command
   * - functional
     - SS
     - setup
     - +28.0
     - +28.3
   * - functional
     - SS
     - hold
     - +36.2
     - +36.2
   * - functional
     - FF
     - setup
     - +193.0
     - +192.3
   * - functional
     - FF
     - hold
     - +12.2
     - +12.2
   * - shift
     - SS
     - setup
     - +273.1
     - +273.2
   * - shift
     - FF
     - setup
     - +651.9
     - +652.0

The check passed on the views of ``signoff-11``. Hold in the shift mode
reads as in the functional mode at both corners. Every worst slack of the
views equals the database's and is within 0.8 ps of sign-off, every
input's slack is within 1 ps of the database's, and outputs read up to
24.0 ps more pessimistic at SS and 6.8 ps at FF, never more optimistic.
Both timing views have the abstract's 2,196 pins and both clocks. The 28
pins without an arc are inputs that the block never reads. The hand-off
GDS and the GDS that ``signoff-11`` checked have the same SHA-256
(``2adb1ecf...0e884516``).

Corners and extraction
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - corner
     - libraries
     - use
   * - SS
     - 0.63 V, 100 C
     - setup in both modes, and hold
   * - FF
     - 0.77 V, 0 C
     - hold in both modes, and setup
   * - TT
     - 0.7 V, 25 C
     - power on the workload and clock slew, with setup and hold
       reported
   * - SRAM macros
     - typical view only (0.7 V, 25 C)
     - read at every corner, derated by 10% late and early

Every cell and net is derated by 5% (1.05 late, 0.95 early), and the
clocks carry 35 ps of setup and 10 ps of hold uncertainty. The kit has a
single set of RC rules, so the routed wires are extracted once and every
corner is timed on the same parasitics. The sign-off command extracts
again with the same rules for each of its corners.

.. list-table:: Slack, run ``signoff-11``
   :header-rows: 1

   * - check
     - flow report
     - sign-off command
   * - setup, functional mode, SS
     - +27.5 ps
     - +28.3 ps
   * - setup, functional mode, FF
     - +193.7 ps
     - +192.3 ps
   * - setup, shift mode, SS
     -
     - +273.2 ps
   * - setup, shift mode, FF
     -
     - +652.0 ps
   * - hold, FF, both modes
     - +12.2 ps
     - +12.2 ps
   * - hold, SS, both modes
     - +36.2 ps
     - +36.2 ps

The flow reports its own timing with its copy of the functional SDC, on
the final database and the open extractor's SPEF. The sign-off command
times each mode with its committed SDC. The worst setup path at SS runs
from the input ``ret_valid[0]`` into the fill unit
(``u_fill.slot_ahead[7][3]``) in both. The worst setup path of the shift
mode is the register port's crossing from ``u_regport.address[0]`` to
``u_ctrl.core_rdata[10]`` under the bound of 1,000 ps.

Clocks
------

``core_clk`` enters at the middle of the south edge and drives one tree
over every ``core_clk`` flop and the 24 SRAM clock pins. ``reg_clk`` enters
under the metadata block and clocks only the register port's request side
and its reset synchronizer. The two clocks are asynchronous.

.. list-table:: Clock pins, run ``signoff-11``
   :header-rows: 1

   * - port
     - frequency
     - pin
   * - ``core_clk``
     - 1 GHz (1,000 ps)
     - south edge, M5, x = 100.908 um
   * - ``reg_clk``
     - 200 MHz (5,000 ps)
     - south edge, M5, x = 35.916 um

The core spine must balance the block's registers with decode and the
predictor, so it needs the block's insertion delay at each corner. The
table gives the late arrival of the rising edge from the ``core_clk`` pin
at every ``core_clk`` flop and the 24 SRAM clock pins, with the 5% derate.
In ``signoff-11`` these are 6,634 flops (the 6,586 scan flops of
``core_clk`` and the 48 spare flops), and in ``signoff-9`` they were
6,629. The limits of 350 ps insertion delay and 80 ps skew apply at SS.

.. list-table:: ``core_clk`` insertion delay, run ``signoff-11``
   :header-rows: 1

   * - corner
     - earliest sink
     - mean
     - latest sink
     - skew
   * - SS
     - 215.1 ps
     - 246.7 ps
     - 263.6 ps
     - 48.6 ps
   * - FF
     - 125.6 ps
     - 143.2 ps
     - 152.9 ps
     - 27.3 ps

Both rows come from the clock check on the routed database with the
extracted wires read back. The SS row is ``make clock-check`` of
``signoff-11``, which passed. The FF row is the same check's script on
that database with the FF libraries in place of the SS ones (commands in
the run record of release 2.2, section Clock arrivals). The check
extracts with the router's extraction, not with the open extractor.

The earliest sink at both corners is the clock pin of a tag array
(``u_storage.g_tag[1]``), and the SRAM clock pins alone average 237.9 ps
at SS and 136.8 ps at FF. The port budgets count from the sign-off
command's mean ``core_clk`` arrival, which is 228.2 ps at SS and 133.5 ps
at FF in ``signoff-11``. Its mean ``reg_clk`` arrival is 77.4 ps at SS and
44.0 ps at FF. The spread of the ``reg_clk`` arrivals was not measured on
release 2.2.

Port budgets
------------

A port budget counts from the mean clock arrival at the block's registers,
not from the clock pin. An input delay is the time from that clock edge to
the arrival of the data at the pin, and an output delay is the time that
the core needs from the pin to its capturing flop. The hand-off SDCs give
these budgets as numbers against the clock ports, resolved for this layout
at each corner.

The neighbours on the core spine run at 1 GHz with the block, so each
``core_clk`` budget keeps the share of the period that it had in release
1.1 at 1,176 ps, rounded up to the picosecond. The ``reg_`` budgets and
the scan budgets do not change.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max
     - output delay, max
     - release 1.1
   * - ``pred_``
     - ``core_clk``
     - 358 ps
     - 358 ps
     - 420 ps
   * - ``dec_``
     - ``core_clk``
     -
     - 400 ps
     - 470 ps
   * - ``ret_``, ``exe_``
     - ``core_clk``
     - 545 ps
     -
     - 640 ps
   * - ``reg_``
     - ``reg_clk``
     - 2,500 ps
     - 2,500 ps
     - 2,500 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, functional mode
     - ``core_clk``
     - 400 ps
     - 400 ps
     - 400 ps
   * - ``scan_in[8]``, ``scan_out[8]``, functional mode
     - ``reg_clk``
     - 2,500 ps
     - 2,500 ps
     - 2,500 ps
   * - ``scan_`` in shift mode
     - the clock of the chain, 100 MHz
     - 3,000 ps
     - 3,000 ps
     - 3,000 ps

Every minimum delay is 0. Every input is timed with a ``BUFx4_ASAP7_75t_R``
driver and every output with a 10 fF load. The functional ports keep their
budgets in the shift mode. Paths between ``reg_clk`` and ``core_clk`` and
from ``core_rst_n`` and ``reg_rst_n`` are bounded to one ``core_clk``
period, 1,000 ps (1,176 ps in release 1.1), in both modes, and their hold
is not checked. ``scan_en`` is held low in the functional SDC and high in
the shift SDC, so its transition is timed in neither mode.

Pins
----

The pins are those of release 1.0 and 1.1. Every pin of the final DEF of
``signoff-9`` has the name, layer and place that it had in ``full-8``,
compared pin by pin. The final DEF of ``signoff-11`` was not compared pin
by pin, and its pins have the counts, layers and spans of the table below.
Signal pins sit on the four die edges, grouped by the unit that they
serve. West and east pins take M4 and M6 in turn, because
the 1,377 west pins do not fit on M4 alone. North and south pins are on
M5. Positions are measured along the edge from the die's lower left
corner.

.. list-table:: Signal pins, run ``signoff-11``
   :header-rows: 1
   :widths: 10 42 10 12 26

   * - edge
     - ports, in order along the edge
     - pins
     - layers
     - span (um)
   * - west
     - ``exe_redirect_valid`` and ``exe_redirect_pc`` at the top, then
       the retire lanes, lane 0 at the top, each lane's fields together
     - 1,377
     - M4, M6
     - y = 4.188 to 132.684
   * - east
     - ``dec_valid``, ``dec_first``, ``dec_last``, ``dec_mismatch``,
       ``dec_miss`` and ``dec_pc`` at the top, then ``dec_uop`` two lanes
       beside each slot row, lanes 0 and 1 at the top, and
       ``dec_next_pc`` at the bottom
     - 620
     - M4, M6
     - y = 4.240 to 132.636
   * - north
     - ``pred_`` ports above the metadata block
     - 105
     - M5
     - x = 35.820 to 83.916
   * - south
     - ``scan_in`` and ``scan_out`` of chains 0 to 3, the ``reg_`` ports
       with ``scan_in[8]`` and ``scan_out[8]`` under the metadata block,
       ``core_rst_n``, ``core_clk`` and ``scan_en`` at the middle, chains
       4 to 7
     - 94
     - M5
     - x = 7.020 to 194.220

Signals route on M2 to M7 inside the block. M8 and M9 carry the power
mesh.

Power
-----

``VDD`` and ``VSS`` are pins on M9 straps across the whole core, and your
grid must connect to them on M9. The block has no other supply pins. The
straps are those of release 1.1.

.. list-table:: Supply pins, run ``signoff-11``
   :header-rows: 1

   * - net
     - straps
     - width
     - pitch
     - first strap
   * - ``VDD``
     - 18, north to south, 130.428 um long
     - 1.6 um
     - 10.8 um
     - x = 7.84 um
   * - ``VSS``
     - 18, north to south, 130.428 um long
     - 1.6 um
     - 10.8 um
     - x = 5.24 um

The static drop was computed by the sign-off command on the testbench's
workload at 1 GHz (2,164 ns at TT), with each ``fakeram7_128x64`` at
2.36 mW and each ``fakeram_32x46`` at 1.18 mW (51.9 mW for the macros), as
the specification states. The block was fed at its M9 pins.

.. list-table:: Static IR drop, run ``signoff-11``
   :header-rows: 1

   * - figure
     - value
     - limit
   * - block power on the workload
     - 137.09 mW
     -
   * - drop on ``VDD``
     - 1.74% (12.2 mV)
     - 3%
   * - drop on ``VSS``
     - 1.36% (9.5 mV)
     - 3%

Both worst drops lie at a tag array (``u_storage.g_tag[3]``). Note that
``signoff-11`` counts 120.39 mW for the macros, the 51.92 mW above and
68.47 mW that the timer gives the macros' Liberty views, so the block
power is likely on the high side. The 3% limit is for the block alone. The
drop in the core's grid, down to the M9 pins, adds to it.

Spare cells
-----------

Since release 2.0 the block carries 48 spare groups of 12 cells, 576
instances in all, so
that a later fix can be made by changing metal only. Every group holds the
same RVT cells, named ``spare_<group>_<role>`` with a two-digit group
number. A tie cell of the group drives every input, and every output is
open.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - role
     - cell
     - use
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
     - a two-input mux with ``inv_0`` on the select
   * - ``xor``
     - ``XOR2xp5_ASAP7_75t_R``
     - comparison, parity
   * - ``flop``
     - ``DFFHQNx1_ASAP7_75t_R``
     - one register bit, clocked by ``core_clk`` with ``D`` tied low
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - drives every input of the group

Every spare cell has the placement status ``FIXED``. Every spare cell but
the flop is ``dont_touch``, and so is each group's tie net, so no repair
resizes, buffers or removes them. The flop is left free because the clock
tree builder must reconnect its clock pin. The spare flop is not a scan
flop and is on no scan chain, so a flop that a fix takes into use is not
scanned either.

The groups are placed in the floorplan stage, before the standard cells,
and every later stage keeps them where they are. The cell report of each
stage fails if a spare cell is gone, new, moved or no longer fixed. Each
region gets its count of groups, and each new group goes to the free point
farthest from the groups chosen so far, so the spacing is even. A group
centre stays 10 um from the core edge and 5 um from any macro, and no
spare cell comes within 2 um of a macro. The cells of a group take the
free sites nearest its centre on that row and the rows above and below.
The fill unit and control get more groups than an even spread would
give them, and the last region, the whole core, fills the gaps that the
others leave.

.. list-table:: Spare groups by region, run ``signoff-11``
   :header-rows: 1
   :widths: 16 10 12 36 26

   * - region
     - groups
     - numbers
     - box, from the core's lower left corner
     - group centres, x from the die's west edge
   * - control
     - 6
     - 00 to 05
     - between the metadata columns, from the top of the tag arrays to
       the top of the core
     - 53.0 to 67.1 um
   * - fill band
     - 12
     - 06 to 17
     - x from 0 to 30 um
     - 13.1 to 32.5 um
   * - line buffers
     - 12
     - 18 to 29
     - x from 30 um to slot column 2
     - 39.0 to 111.4 um
   * - elsewhere
     - 18
     - 30 to 47
     - the whole core
     - 13.1 to 161.0 um

The groups take 58.8 um2, 0.23% of the core. In ``signoff-11`` all 576
spare cells kept the places that the floorplan gave them through every
stage and in the hand-off DEF, and all are ``FIXED``.

``lowick_lb_spare_cells.tsv`` in the hand-off folder lists every spare
cell with its group, master, placement status, the lower left corner of
the cell in um from the die origin, and its orientation. It begins as
follows in ``signoff-11``:

.. code-block:: text

   name             group  master               status  x_um    y_um     orient
   spare_00_buf_0   00     BUFx2_ASAP7_75t_R    FIXED   60.210  107.190  FS
   spare_00_buf_1   00     BUFx4_ASAP7_75t_R    FIXED   58.752  107.190  FS
   spare_00_flop    00     DFFHQNx1_ASAP7_75t_R FIXED   59.130  107.190  FS
   spare_00_inv_0   00     INVx1_ASAP7_75t_R    FIXED   59.940  106.920  N

The file separates its columns by tabs, and its first three lines are
comments that start with ``#``.

Scan
----

Every flop but the 48 spare flops is a scan flop. The chains are stitched
after placement, eight on ``core_clk`` and one on ``reg_clk``, each within
the limit of 1,000 flops. The ``core_clk`` flops are taken clock gate by
clock gate, the groups west to east, and nearest flop first within each
group, because a link between the subtrees of two gates sees their skew
and needs hold cells. That sequence is cut into eight chains of equal
count. The scan flop has an inverted output only, so a chain inverts when
it holds an odd number of flops.

Release 1.1's ECO had added its 40 flops to chain 7, which held 816 flops.
In release 2.0 the chains are balanced again, and ``make chain-budget``
counts them on the synthesized netlist before the floorplan. In
``signoff-11`` it counted the same lengths that the stitch then gave.

.. list-table:: Scan chains, run ``signoff-11``
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops
     - shifted data
   * - 0 to 6
     - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to
       ``scan_out[6]``
     - ``core_clk``
     - 824 each
     - not inverted
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``core_clk``
     - 818
     - not inverted
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 47
     - inverted

In shift mode, you run both clocks at 100 MHz with ``scan_en`` high. The
clock gates pass the clock while ``scan_en`` is high. No chain ends on
the first stage of a synchronizer. In ``signoff-11`` the scan shift
simulation (``make scan-shift``) passed through all nine chains, with the
6,633 scan flops at their reported places and the 53 clock gates passing
the clock in every shift cycle.

Resets and the register port
----------------------------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted and
released at any time while their clocks run. Each enters its domain
through a two-flop synchronizer, and the logic behind it is reset
synchronously. You must hold a reset asserted for at least four cycles of
its clock. After ``core_rst_n`` is released, the block clears every line
in a 32-cycle walk before it accepts traffic, and a redirect during the
walk is answered with ``dec_miss`` after it.

The register port is a four-phase handshake on ``reg_clk``. You must keep
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable while ``reg_req`` is
high, and you may start a new request only once ``reg_ack`` is low. While
the core domain is ready and no invalidate-all or reset is under way,
``reg_ack`` rises within four ``reg_clk`` cycles after the edge that
samples ``reg_req`` high, and falls within four after the edge that
samples it low. No request is accepted while either domain is in reset or
the reset walk runs, and ``reg_ack`` stays low meanwhile. A request held
high through a reset is served after it.

Invalidate-all is acknowledged only after its walk, and the fill unit
drops retire groups until the handshake has ended, so no line built from
micro-ops retired before the acknowledge stays valid. If a reset of the
register domain cuts the handshake short, the walk still runs to its end
but is not acknowledged, and a request raised after that reset is served
once the walk has ended. "Lowick-LB interface", section Resets and the
register port, gives the exact rules.

Release 2.0 changes none of this. Only the bound on the reset inputs and
on the paths between the two clocks moves to 1,000 ps (see Port budgets).
Release 2.2 adds the rules for a register-domain reset during
invalidate-all, and holds the fill unit's drop of retire groups until the
handshake has ended rather than until the walk ends.

What the core provides
----------------------

Decode has no backpressure on the ``dec_`` ports. The core pauses the
stream by holding ``pred_rsp_valid`` low, and at most three packets
arrive from the cycle in which it goes low, so the decode queue must
raise its pause with three free entries left.

The block reads no bit of a micro-op. Decode finds the instruction
boundaries, the instruction lengths and the taken target of each
conditional branch in the core's own micro-op encoding, because it
recovers each micro-op's PC from ``dec_pc`` and the directions that the
predictor gave. Lines never hold a direct jump.

Not checked, or estimated
-------------------------

* ``signoff-9`` (release 2.0) ran the whole sign-off command, which
  passed with 28 checks. Six did not apply: the kit has no antenna rules,
  so antennas were not checked, and the run wrote its figures to the
  record without comparing them. Frozen views, rebuilt views, hardened
  levels and listed faults do not occur in this block.
* The SRAM macros have a typical view only. Their timing at SS and FF is
  the typical view with a 10% derate, not a characterized corner, so
  slack on paths through the SRAMs, the power and the IR drop are
  estimates.
* The testbench runs all twelve of its runs with a ``core_clk`` period
  of 1.0 ns in ``signoff-11``. In ``signoff-9`` the mismatch and random
  tests ran at 1.176 ns, because their fixed sequences counted cycles at
  the 850 MHz clock ratio.
* The kit has no sign-off DRC deck. The sign-off command runs the flow's
  KLayout deck on a sample of 10 um windows, and allows the markers that
  stock blocks show. In ``signoff-9`` (release 2.0) it checked 59 of the
  die's 294 windows and set aside 51,304 markers in 16 such rules. The
  whole die was not checked.
* The static IR drop is fed at the M9 pins as ideal sources. Dynamic drop
  and current density were not checked.
* The kit has one set of RC rules, so no RC corner was analysed.
* The insertion delays are measurements made on a routed database with
  the router's extraction, not figures of the sign-off command. Only the
  SS row is judged by ``make clock-check``. The FF row was read on
  ``signoff-11``'s database by the same check's script outside ``make
  signoff``. The mean ``reg_clk`` arrivals are the sign-off command's,
  and their spread was not measured.
* The sign-off command does not compare the hand-off views with the
  block. ``make handoff-check`` is their only check.
* The timing views' area is the sum of the cells and the SRAM views, not
  the die's. Take the size from the LEF.
* The GDS view equals by checksum the GDS that the sign-off command
  checked, and that command found no cell, wire, via or pin of the final
  DEF missing from it or different. The GDS is not compared with the
  database that the other views are written from.
* The transition of ``scan_en`` is not timed in either mode.
* No fix has used a spare cell yet, so rewiring one, and the metal-only
  route that would follow, are untried.
