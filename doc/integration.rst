Lowick-LB integration notes
===========================

Lowick-LB is delivered as one hard block, ``lowick_lb``, for each core of
the die. It is a rectangle, long east to west, with 24 SRAM macros in the
middle and east, the fill unit in a west band at the retire pins and the
packet registers in an east band at the decode pins. It runs on
``core_clk`` at 850 MHz, and its register port runs on ``reg_clk``. The
port and register behaviour is specified in "Lowick-LB interface", and the
sizes and budgets are derived in "Lowick-LB design specification".

Layout figures on this page come from run ``full-8``, the closing layout
of release 1.0 (``make final`` of commit ``c515763``). Sign-off figures
come from run ``check-8``, the sign-off command's logic, timing, layout
and deck checks on ``full-8``. Release 1.1 is an ECO on that layout, and
its figures come from run ``signoff-eco1``. Each table names its run.

.. figure:: ../runs/lowick_lb_floorplan.png
   :width: 100%

   Floorplan of run ``full-8`` after routing: macros, standard cells
   coloured by the unit in their instance name, and pins by edge. The
   netlist is flat, and only registers, clock gates, tie cells and macros
   keep a unit in their name, so most logic cells are grey.

.. list-table:: Outline, run ``full-8``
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
       ``fakeram_32x46`` (tag arrays), all R0 or MY
   * - standard cells, taps and fill aside
     - 47,867 (11,503 LVT, 36,022 RVT, 342 SLVT)
   * - flops
     - 6,304, all scan flops

Release 1.1
-----------

Release 1.1 adds register 8, ``drops``, which counts the finished lines
that the fill unit drops (see "Lowick-LB interface", Line write and
Register port). Software that reads the counters can compare ``fills`` and
``drops`` to measure the cost of the line write rules on a workload. A
read of address 8 returned 0 in release 1.0, and a write to it was
ignored. No port, pin, timing budget or mode changes.

Release 1.1 is an all-layer ECO on the release 1.0 layout. The outline,
the pins and their order, the macros, the power grid and every released
cell keep their places, and the clock tree keeps its buffers. New cells
sit in free sites, and the router rerouted the changed nets and some of
their neighbours on every signal layer, so the base layers and every
metal mask change. Take the GDS, netlist, SPEF and timing views of release
1.1 together. The LEF abstract keeps its pins and size.

.. list-table:: What moved in the views, run ``signoff-eco1`` against ``signoff-6``
   :header-rows: 1

   * - view
     - release 1.1
   * - ``lowick_lb.v``
     - 50,670 standard cells against 47,867, and 6,344 flops against
       6,304: the 40 new flops, 2,208 copied logic cells, 196 isolating
       buffers and 525 repair cells, with 126 gates of the old read
       select gone
   * - ``lowick_lb.lef``
     - the same pins, size and layers; the obstructions follow the new
       wires
   * - ``lowick_lb_slow.lib``, ``lowick_lb_fast.lib``
     - the same 2,196 pins, arcs and clocks; area 13,355.8 um2 against
       13,122.5 (cells and SRAM views, not the die)
   * - hand-off SDCs
     - the same lines; each port delay moves by up to 2.5 ps, because the
       clock latency that the numbers assume moves with the tree's loads
   * - ``lowick_lb.spef``, ``lowick_lb.gds``
     - every net that the router touched, and the new cells on the base
       layers
   * - ``lowick_lb_cells.txt``
     - a row for the ECO: 13,018 LVT, 36,877 RVT and 775 SLVT cells
       (1.53% SLVT), no off-list cell

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``. Every view but
the GDS and the cell report is written from one routed database, the
final stage's ``6_final.odb``. The final stage starts from the post-route
ECO stage, which runs between detailed routing and the final stage and
repairs any setup, hold, slew or capacitance violation left after routing,
with placement-legal changes and an incremental route. In ``full-8`` the
ECO stage found one slew violator and resized that one cell, and setup
and hold kept their figures to 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents and how it is made
   * - ``lowick_lb.gds``
     - the layout with the cells and SRAM abstracts of the ASAP7 kit,
       copied from the GDS that the flow streams at its final stage
   * - ``lowick_lb.v``
     - routed netlist with the stitched scan chains and the physical
       cells, written from the final database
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
outputs. The committed SDCs stay the source, and ``make handoff`` writes
the hand-off copies again whenever the source or the database changes.

The SPEF is not the router's own extraction. On the layout of run
``full-6`` the router's extraction gave about 7% more net capacitance than
the sign-off command's, which put setup at SS 12 to 17 ps below the
sign-off figures. OpenROAD's extractor reads a DEF of the final database,
with the platform's extraction rules and via resistance. For ``full-8``
its SPEF equals the SS SPEF of ``check-8`` line for line, apart from the
date.

``make handoff-check`` checks the views against the block. It times
every mode and corner twice: once in a fresh session that reads only the
corner's libraries of the kit and the hand-off netlist, SPEF and SDC, and
once on the final database with the committed SDC and the same SPEF. It
fails where a worst setup or hold slack of the fresh session differs from
the sign-off command's by more than 5 ps or from the database's by more
than 1 ps, where an input's slack differs from the database's by more than
1 ps, or where an output reads more optimistic. It also reads both timing
views and holds them to the abstract's pins. The sign-off figures come from
a run of the sign-off command's parasitics and slack checks on the same
build. ``make handoff`` does not run this check, so you run it after the
views are written. ``make handoff-check-cases`` shows it failing on changed
port delays and on a poor timing view.

The check passed on the views of ``full-8`` against ``check-8``. Every
worst slack of the views is within 1.2 ps of sign-off (functional mode,
setup at FF, 246.7 against 247.8 ps), every input's slack is within 1 ps
of the database's, and outputs read up to 26.3 ps more pessimistic at SS
and 19.4 ps at FF, never more optimistic. Both timing views have the
abstract's 2,196 pins and both clocks. The 28 pins without an arc are
inputs that the block never reads.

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
   * - SRAM macros
     - typical view only (0.7 V, 25 C)
     - read at both corners, derated by 10% late and early

Every cell and net is derated by 5% (1.05 late, 0.95 early), and the
clocks carry 35 ps of setup and 10 ps of hold uncertainty. The kit has a
single set of RC rules, so the routed wires are extracted once and both
corners are timed on the same parasitics. The sign-off command extracts
again with the same rules for its slow and fast corners.

.. list-table:: Slack
   :header-rows: 1

   * - check
     - ``full-8``, flow report
     - ``check-8``, sign-off command
   * - setup, functional mode, SS
     - +38.4 ps
     - +49.9 ps
   * - setup, functional mode, FF
     - +248.6 ps
     - +247.8 ps
   * - setup, shift mode, SS
     -
     - +523.4 ps
   * - setup, shift mode, FF
     -
     - +869.8 ps
   * - hold, FF, both modes
     - +9.6 ps
     - +11.0 ps
   * - hold, SS, both modes
     - +36.4 ps
     - +35.6 ps

The flow reports its own timing with its copy of the functional SDC. The
sign-off command times each mode with its committed SDC.

Clocks
------

``core_clk`` enters at the middle of the south edge and drives one tree
over every ``core_clk`` flop and the 24 SRAM clock pins. ``reg_clk`` enters
under the metadata block and clocks only the register port's request side
and its reset synchronizer. The two clocks are asynchronous.

.. list-table:: Clock pins, run ``full-8``
   :header-rows: 1

   * - port
     - frequency
     - pin
   * - ``core_clk``
     - 850 MHz (1,176 ps)
     - south edge, M5, x = 100.908 um
   * - ``reg_clk``
     - 200 MHz (5,000 ps)
     - south edge, M5, x = 35.916 um

The core spine must balance the block's registers with decode and the
predictor, so it needs the block's insertion delay at each corner. The
table gives the late arrival of the rising edge from the ``core_clk`` pin
at 6,257 flops and 24 SRAM clock pins, with the 5% derate. The limits of
350 ps insertion delay and 80 ps skew apply at SS.

.. list-table:: ``core_clk`` insertion delay, run ``full-8``
   :header-rows: 1

   * - corner
     - earliest sink
     - mean
     - latest sink
     - skew
   * - SS
     - 203.8 ps
     - 238.0 ps
     - 248.8 ps
     - 45.0 ps
   * - FF
     - 118.9 ps
     - 137.8 ps
     - 148.6 ps
     - 29.6 ps

Both rows come from the clock check (``make clock-check``) on the routed
database with the extracted wires read back, the FF row with the FF
libraries in place of the SS ones. Before commit ``9ea639f`` the check
extracted the wires without reading them back, so the tree was timed
with pin loads alone and read about 90 ps low (159.0 ps and 36.5 ps at SS
for the same layout). Figures given for earlier runs in other records
were taken that way.

The earliest sink at both corners is the clock pin of a tag array, and
the SRAM clock pins alone average 232.0 ps at SS and 133.8 ps at FF. The 47 ``reg_clk`` flops see 68.5 to 70.4 ps at SS and
39.2 to 40.7 ps at FF (48.6 to 51.0 ps and 28.0 to 29.4 ps without wires).
The port budgets count from the sign-off command's mean ``core_clk``
arrival, which is 219.7 ps at SS and 128.0 ps at FF in ``check-8``.

Port budgets
------------

A port budget counts from the mean clock arrival at the block's registers,
not from the clock pin. An input delay is the time from that clock edge to
the arrival of the data at the pin, and an output delay is the time that
the core needs from the pin to its capturing flop. The hand-off SDCs give
these budgets as numbers against the clock ports, resolved for this layout
at each corner.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max
     - output delay, max
   * - ``pred_``
     - ``core_clk``
     - 420 ps
     - 420 ps
   * - ``dec_``
     - ``core_clk``
     -
     - 470 ps
   * - ``ret_``, ``exe_``
     - ``core_clk``
     - 640 ps
     -
   * - ``reg_``
     - ``reg_clk``
     - 2,500 ps
     - 2,500 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, functional mode
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - ``scan_in[8]``, ``scan_out[8]``, functional mode
     - ``reg_clk``
     - 2,500 ps
     - 2,500 ps
   * - ``scan_`` in shift mode
     - the clock of the chain, 100 MHz
     - 3,000 ps
     - 3,000 ps

Every minimum delay is 0. Every input is timed with a ``BUFx4_ASAP7_75t_R``
driver and every output with a 10 fF load. The functional ports keep their
budgets in the shift mode. Paths between ``reg_clk`` and ``core_clk`` and
from ``core_rst_n`` and ``reg_rst_n`` are bounded to 1,176 ps, and their
hold is not checked. ``scan_en`` is held low in the functional SDC and
high in the shift SDC, so its transition is timed in neither mode.

Pins
----

Signal pins sit on the four die edges, grouped by the unit that they
serve. West and east pins take M4 and M6 in turn, because the 1,377 west
pins do not fit on M4 alone. North and south pins are on M5. Positions are
measured along the edge from the die's lower left corner.

.. list-table:: Signal pins, run ``full-8``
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
grid must connect to them on M9. The block has no other supply pins.

.. list-table:: Supply pins, run ``full-8``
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

The static drop was computed by the sign-off command on a simulated
workload at 850 MHz, with each ``fakeram7_128x64`` at 2.0 mW and each
``fakeram_32x46`` at 1.0 mW (44 mW for the macros), as the specification
states. The block was fed at its M9 pins.

.. list-table:: Static IR drop, run ``check-8``
   :header-rows: 1

   * - figure
     - value
     - limit
   * - block power on the workload
     - 115.32 mW
     -
   * - drop on ``VDD``
     - 1.49% (10.4 mV)
     - 3%
   * - drop on ``VSS``
     - 1.16% (8.1 mV)
     - 3%

Note that ``check-8`` counts 102.70 mW for the macros, the 44 mW above
and 58.70 mW that the timer gives the macros' Liberty views, so the block
power is likely on the high side. The 3% limit is for
the block alone. The drop in the core's grid, down to the M9 pins, adds to
it.

Scan
----

Every flop is a scan flop. The chains are stitched after placement, eight
on ``core_clk`` and one on ``reg_clk``, each within the limit of 1,000
flops. The ``core_clk`` flops are taken clock gate by clock gate, the
groups west to east, and nearest flop first within each group, because a
link between the subtrees of two gates sees their skew and needs hold
cells. That sequence is cut into eight chains of equal count. The scan
flop has an inverted output only, so a chain inverts when it holds an odd
number of flops.

.. list-table:: Scan chains, run ``full-8``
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
     - 783 each
     - inverted
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``core_clk``
     - 776
     - not inverted
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 47
     - inverted

In shift mode, you run both clocks at 100 MHz with ``scan_en`` high. The
clock gates pass the clock while ``scan_en`` is high. No chain ends on
the first stage of a synchronizer.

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
high, and you may start a new request only once ``reg_ack`` is low. An
access takes about four ``reg_clk`` and four ``core_clk`` cycles each way.
No request is accepted while either domain is in reset or the reset walk
runs, and ``reg_ack`` stays low meanwhile. Invalidate-all is acknowledged
only after its walk, so no line built before the acknowledge stays valid.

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

* ``check-8`` ran the sign-off command's logic, timing, layout and deck
  checks, which all passed. Its bench, coverage, mutant, gate simulation
  and record checks, among others, were not run on ``full-8``, so the
  command's verdict on it is partial, not a sign-off.
* The SRAM macros have a typical view only. Their timing at SS and FF is
  the typical view with a 10% derate, not a characterized corner.
* The kit has no sign-off DRC deck. The sign-off command runs the flow's
  KLayout deck on a sample of 10 um windows, and allows the markers that
  stock blocks show. In ``check-8`` it checked 59 of the die's 294
  windows and set aside 48,024 markers in 14 such rules. The whole die
  was not checked.
* The static IR drop is fed at the M9 pins as ideal sources. Dynamic drop
  and current density were not checked.
* The kit has one set of RC rules, so no RC corner was analysed.
* The insertion delays and the ``reg_clk`` arrivals are measurements
  made on the routed database of ``full-8``, not figures of the sign-off
  command. The ``reg_clk`` arrivals were read from the clock check's
  session log, because the check itself only judges ``core_clk``.
* The sign-off command does not compare the hand-off views with the
  block. ``make handoff-check`` is their only check.
* The timing views' area is the sum of the cells and the SRAM views, not
  the die's. Take the size from the LEF.
* The GDS view follows the flow's final stage and is not compared with
  the database that the other views are written from.
* The transition of ``scan_en`` is not timed in either mode.
* Release 1.1's views were checked by ``make eco1-handoff-check`` against
  the sign-off command's slack on the ECO's database: every worst slack
  within 0.8 ps, and the hand-off GDS equal to the signed-off GDS by
  checksum. Setup at SS in the functional mode is +6.1 ps there, against
  +49.9 ps in release 1.0, on a released path from
  ``u_fill.lane_pc[1][13]`` to a clock gate's enable in the fill unit.
