Lowick-LB design specification
==============================

Lowick-LB is the trace-based micro-op loop cache of one server core. There
is one per core and 32 per die. It sits between the branch predictor and
decode, holds 128 trace lines of up to 16 micro-ops, and while a loop hits
it feeds decode with 8 micro-ops per cycle so that the front end can stop.
The block is one flat level, ``lowick_lb``, closed on ASAP7 with the
product's yield-approved cell subset at 1 GHz for release 2.0. Releases
1.0 and 1.1 were closed at 850 MHz, and release 2.0 keeps release 1.1's
outline, pins, macros, function and cycle timing at every port.

The port and register behaviour is specified in the interface
specification (``doc/interface.rst``), and the unit split, SRAM words and
SRAM schedule in the microarchitecture page ("Lowick-LB microarchitecture").
This page gives the plan: sizes, pipeline, clocking, floorplan and the
budgets that the implementation is held to.

The partial matching of a line against the predicted path, the per-line
exit targets and the fill at retire time follow "Alternative Fetch and
Issue Policies for the Trace Cache Fetch Mechanism" (sections 3 and 4).
Inactive issue of off-path blocks and two-path lines are left out, because
no shipping core carries them.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - lines
     - 128, as 4 ways by 32 sets
   * - slots per line (``SLOTS``)
     - 16 (legal 12 to 16)
   * - conditional branches per line
     - at most 3
   * - exits per line
     - 4 (one per branch, one after the line)
   * - PC, micro-op
     - 48 bits, 64 bits
   * - decode packet
     - 8 lanes of 64 bits
   * - retire group
     - 8 lanes

Memories
--------

Every macro is single-ported and sits behind a wrapper. Read data is used
only in the cycle after the read.

.. list-table::
   :header-rows: 1

   * - use
     - count
     - macro
     - size (um)
     - address
   * - tag arrays, one per way
     - 4
     - ``fakeram_32x46``
     - 6.08 x 11.20
     - set
   * - slot banks, one per slot
     - 16
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - {way, set}
   * - metadata banks, one per exit
     - 4
     - ``fakeram7_128x64``
     - 16.72 x 21.60
     - {way, set}

The macro area is 4 x 68.1 + 20 x 361.2 = 7,495 um2.

The kit's behavioural model of ``fakeram_32x46`` ORs each write into the
old word, and the kit ships no model of ``fakeram7_128x64``. The project
uses its own models of both (``sim/``), with a plain write and an unknown
read word after a cycle without a read. SRAM contents are random at power
up, so a core reset walks all 32 sets and clears every valid bit.

Pipeline
--------

One line takes two cycles, and each SRAM group is read every other cycle.
The other cycle is free for fill and invalidation writes. For a lookup
whose fetch address is sampled at edge 0:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - fetch PC register, index hash, tag address pins
   * - 1
     - tag read, 4-way compare, predictor request, metadata address pins
   * - 2
     - metadata read, predictor response, direction compare, prefix, next
       index to the tag pins, slot address pins
   * - 3
     - slot read, crossbar, packet stage registers
   * - 4
     - packet 0 on ``dec_``
   * - 5
     - packet 1 on ``dec_``

The next line's cycle 1 begins at edge 3. Lookups keep a fixed parity
after reset, so a redirect that arrives on the other parity waits one
cycle.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

A line of 16 slots every two cycles gives 8 micro-ops per cycle on a loop
that hits on full lines, which is half the slot count per cycle as the
requirements state. From the edge that samples the fetch address to the
edge at which decode samples the first packet, a lookup takes 5 cycles,
and 6 after a redirect on the other parity. A takeover probe is sampled
only on the lookup parity and takes 5 cycles. Both meet the limit of 6
cycles without contention. A repeated predictor request and a fill write
that takes the tag port count as contention.

Timing budgets
~~~~~~~~~~~~~~

The period is 1,000 ps with 35 ps of setup uncertainty and a 5% derate on
cells and nets. The SRAMs have a typical view only, with 218 ps from clock
to output and 50 ps of setup, derated by 10% to 240 ps and 55 ps.

The neighbours on the core spine run at 1 GHz with the block, so each port
budget keeps the share of the period that it had at 850 MHz, rounded up to
the ps. A path through a port where the neighbour takes a share *f* of the
period has 176 ps x (1 - *f*) less than in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 38 44 18

   * - path or port
     - budget at 1,000 ps
     - at 1,176 ps
   * - ``pred_`` input and output delay
     - 420 x 1,000 / 1,176 = 357.1, rounded up to 358 ps
     - 420 ps
   * - ``dec_`` output delay
     - 470 x 1,000 / 1,176 = 399.7, rounded up to 400 ps
     - 470 ps
   * - ``ret_`` and ``exe_`` input delay
     - 640 x 1,000 / 1,176 = 544.2, rounded up to 545 ps
     - 640 ps
   * - ``reg_`` input and output delay, on ``reg_clk``
     - 2,500 ps, half of the 5,000 ps period, unchanged
     - 2,500 ps
   * - maximum delay from ``reg_clk`` to ``core_clk``, from ``core_clk``
       to ``reg_clk``, and from ``core_rst_n`` and ``reg_rst_n``
     - one ``core_clk`` period, 1,000 ps
     - 1,176 ps
   * - next-line path: metadata read data, direction compare, first
       mismatch, 4:1 select of the stored index, tag address pins
     - 1,000 - 240 - 55 - 35 = 670 ps, about 640 ps for logic and wire
       after the derate
     - 846 ps
   * - predictor response to tag address pins
     - 1,000 - 358 - 55 - 35 = 552 ps, about 525 ps after the derate
     - 666 ps
   * - tag read data to ``pred_req_valid``
     - 1,000 - 358 - 35 - 240 = 367 ps for compare and output buffer
     - 481 ps
   * - retire inputs to the retire input registers
     - 1,000 - 545 - 35 = 420 ps
     - 501 ps
   * - ``dec_`` output registers to the east pins
     - 1,000 - 400 - 35 = 565 ps
     - 671 ps
   * - flop to the enable of a clock gate
     - 1,000 - 125 - 60 - 35 = 780 ps, about 740 ps after the derate
     - 956 ps

A clock gate sits nearer the root than the flops behind it and is clocked
about 100 to 125 ps ahead of them in release 1.1's tree. Its enable
therefore has the period less that lead, less the gate's setup and the
uncertainty. The budget takes the 125 ps lead and 60 ps of setup, about
the 61 ps of the ``ICGx5p33DC`` gate on the worst slot gate path of
``signoff-eco1`` at SS. The larger ``ICGx8DC`` needs up to about 90 ps.

The crossing bound keeps the register address and data settled by the
time the synchronized request qualifies them. In ``signoff-eco1`` the
worst crossing, from ``u_regport.address`` to ``u_ctrl.core_rdata``, had
+355 ps under 1,176 ps, which leaves about 355 - 176 = +179 ps under
1,000 ps.

Storing each exit's hashed index in the metadata takes the hash off the
next-line path, and the 48-bit target goes only to the fetch PC register.
The tag compare of ``pred_req_valid`` is the one path from a macro to a
port, and the tag arrays are placed at the north edge for it.

The flow's final timing report must use the same extraction as sign-off,
because the router's own extraction differs from it. In release 1.1 it
read -15.2 ps at SS where sign-off measured +6.1 ps.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty
     - use
   * - ``core_clk``
     - 1,000 ps (1 GHz)
     - 35 ps setup, 10 ps hold
     - every register and all 24 macro clock pins
   * - ``reg_clk``
     - 5,000 ps (200 MHz), asynchronous
     - 35 ps setup, 10 ps hold
     - the register port's request side only

``core_clk`` has one tree over the flops and the 24 macro clock pins, held
to 350 ps insertion delay and 80 ps skew at the slow corner. The farthest
sink is about 225 um from the clock entry at the south edge, so the tree
uses LVT buffers and the flow estimates clock wires on M5. The macro clock
pins are balanced with the registers. Integrated clock gates with their
test enable on ``scan_en`` gate the retire input registers, the line
buffers, the packet registers and the statistics counters.

Each reset is synchronized into its own domain by two flops, and the logic
behind is reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. Only the registered request, address and data cross
from ``reg_clk`` into ``core_clk``, through a two-flop synchronizer on the
request, and the acknowledge returns through two flops. Every path between
the two clocks, and every path from a reset input, is bounded to one
``core_clk`` period (see Timing budgets).

Scan
----

Flops are replaced by ``SDFH`` scan flops after the floorplan and
stitched by placement into eight ``core_clk`` chains and one ``reg_clk``
chain, each of at most 1,000 flops. Release 1.1 has 6,344 registers and
816 flops on its longest chain (``signoff-eco1``), because its ECO added
its new flops to chain 7. The chains are balanced again for release 2.0,
and every register that the release adds is counted against the limit
before the floorplan. Spare flops are not stitched. The scan flop has an
inverted output only, so the chains invert. No chain ends on the
first stage of a synchronizer. Scan shift runs both clocks at 100 MHz with
``scan_en`` high.

Floorplan
---------

The core is a rectangle at 1.5:1, long east to west, at 52% utilization.
Utilization is the standard-cell area after scan insertion, taps
included, plus the macro area, over the core area. The outline was
derived from the measured area at release 1.0's RTL freeze, and release 2.0
keeps it with the same pins and macros. Signals route on M1 to M7,
and M8 and M9 carry power.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west band
     - retire and redirect input registers at the pins, fill compaction,
       line buffers
   * - north centre
     - metadata banks in two facing columns, tag arrays beside them,
       lookup, path match and control between them, ``pred_`` pins above
   * - east
     - slot banks in four columns of four, each pair of columns facing a
       vertical channel, with horizontal gaps between macro rows, and the
       crossbar and stage registers in the channels
   * - east band
     - packet output registers at the ``dec_`` pins
   * - south centre
     - register port, synchronizers, clock entry

Macros stay R0 or MY, so that their M4 pins stay on horizontal tracks and
face the logic. The next-line loop keeps metadata and tag pins within
about 30 um of each other. Over the macros only M5 to M7 are free and M6 is
the only horizontal layer there, so the fill data reaches the slot
channels through the gaps between macro rows on M2 and M4, and only the 512
packet bits cross the east columns. West and east pins use M4 and M6,
because the 1,400 west pins do not fit on M4 alone.

Release 2.0 adds spare cells for metal-only ECOs. They are small groups of
gates and flops from the allowed cell list with their inputs tied off,
spread over the standard-cell area with more of them in the fill unit and
control. They are placed with the floorplan and kept through the flow, and
their count is given in the integration notes ("Lowick-LB integration
notes").

Release 2.1 changes the fill unit's line end rules as a functional ECO on
release 2.0's layout. The change is combinational and lies on the fill
unit's control cone, which keeps 30 to 40 ps of setup at SS in release
2.0. The patch adds six to eight gate levels after that cone's latest
signals, which the spare cells (RVT, smallest drive, fixed places) cannot
carry: rewired spares miss the period by about 510 ps, and new SLVT cells
in free sites by about 240 ps. Release 2.1 therefore uses new cells, as
the all-layer method of the ECO allows, and still misses setup. A
timing-closed version of the change needs the fill unit's control cone
synthesized again with the new terms inside it, in a new layout.

Power
-----

The grid uses M1 and M2 rails, M5 and M6 straps where the macros need
them, and M8 and M9 as the main mesh, with block pins on M9. For static IR
analysis each 128x64 macro draws 2.36 mW and each 32x46 macro 1.18 mW,
51.9 mW in all (20 x 2.36 + 4 x 1.18 = 51.92). These are the 850 MHz
figures of 2.0 and 1.0 mW scaled by 1,176 / 1,000 to 2.352 and 1.176 mW
and rounded up. The static drop must stay within 3% on each rail.

Cell subset
-----------

After yield review, the product allows only a subset of ASAP7. It is built
at build time from the installed libraries, and only removes cells:

* every xp33 drive variant,
* every AOI or OAI cell with a three-input term,
* every full adder, half adder and majority cell,
* every SLVT flop, latch and clock gate.

SLVT cells may be at most 25% of the instances. A report of instances by
threshold voltage, and a check that finds no off-list cell, run after
synthesis, placement, clock tree, routing and every repair.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Flops, clock gates and clock buffers are LVT or RVT, and so are the hold
cells and the spare cells. SLVT is kept for the
combinational cells of paths that miss the clock. Synthesis may mix all
three flavours with a price on leakage, but the floorplan and placement
repairs may not take SLVT, so almost none is left at placement. Setup
repair after the clock tree, after global routing and in the post-route
ECO stage runs twice: first without SLVT cells, then with the subset's
SLVT combinational cells offered, so that only what LVT sizing and
buffering cannot close becomes SLVT. The cell report gives the share
after every stage and fails over 25%.

.. list-table:: SLVT share by stage, run ``signoff-9``
   :header-rows: 1

   * - stage
     - SLVT cells
     - share of standard cells
   * - placement
     - 184
     - 0.38%
   * - clock tree
     - 7,164
     - 14.34%
   * - global route
     - 7,160
     - 13.70%
   * - route, post-route ECO and final
     - 7,160
     - 13.70%

In the final layout of that run the SLVT cells are 3,469 of the 30,887
synthesized logic cells without a unit in their name, 1,976 of the 6,526
buffers and 1,677 of the 2,427 cells that setup repair inserted or
remapped, and 37 of the 1,443 input port buffers. No register, clock gate,
clock buffer, hold cell or spare cell is SLVT.

Derived sizes
-------------

The outline was derived at release 1.0's RTL freeze (run ``full-3``) and
is kept for release 2.0, because the block's slot on the core spine is the
same. The figures below are release 2.0's, from run ``signoff-9`` of its
frozen RTL, with release 1.0's beside them. Synthesis gives 39,053 cells,
6,628 of them registers, and the routed block holds 52,280 standard cells
besides fill, taps and the 24 macros, 576 of them spare cells, close to
the planned 50,000. ``SLOTS`` stays at 16, the top of its range: 12 slots
gave about 3,300 fewer cells at the first synthesis and would have cut the
loop throughput to 6 micro-ops per cycle.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0, ``signoff-9``
     - release 1.0, ``full-3``
   * - flops
     - 6,628 scan flops and 48 spare flops
     - 6,244, all scan flops
   * - scan chains
     - seven of 823 and one of 820 flops on ``core_clk``, one of 47 on
       ``reg_clk``
     - eight of 772 to 775 flops on ``core_clk``, one of 47 on ``reg_clk``
   * - placed cell area, taps included
     - 6,158 um2
     - 5,716 um2
   * - macro area
     - 7,495 um2
     - 7,495 um2
   * - core
     - 195.318 x 130.410 um (1.498:1), 25,471 um2
     - the same
   * - die
     - 201.798 x 134.730 um, 27,188 um2
     - the same
   * - utilization after placement
     - 53.6%
     - 51.9%

The core area is the placed cell area, grown by 15% from the synthesized
cells with scan flops, plus the macros, over 52% less the 0.53% that taps
take. Its width is the square root of 1.5 times that area, rounded up to a
whole site, and its height a third less, rounded up to a whole row. At 1
GHz the placed cells take 8% more area in the same core, from the
registers of the restructure and from setup repair, so utilization after
placement is 53.6%, within the 2 points that the floorplan check allows.

The clock tree of ``signoff-9`` has 258 ps of insertion delay and 41 ps of
skew over every flop and the 24 macro clock pins at the slow corner, with
extracted wires, against 350 ps and 80 ps, which leaves room for the core
spine to balance the block with decode and the predictor.
