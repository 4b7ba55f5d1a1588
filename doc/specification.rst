Lowick-LB design specification
==============================

Lowick-LB is the trace-based micro-op loop cache of one server core. There
is one per core and 32 per die. It sits between the branch predictor and
decode, holds 128 trace lines of up to 16 micro-ops, and while a loop hits
it feeds decode with 8 micro-ops per cycle so that the front end can stop.
The block is one flat level, ``lowick_lb``, closed on ASAP7 with the
product's yield-approved cell subset at 850 MHz.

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

The period is 1,176 ps with 35 ps of setup uncertainty and a 5% derate on
cells and nets. The SRAMs have a typical view only, with 218 ps from clock
to output and 50 ps of setup, derated by 10% to 240 ps and 55 ps.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - next-line path: metadata read data, direction compare, first
       mismatch, 4:1 select of the stored index, tag address pins
     - 1,176 - 240 - 55 - 35 = 846 ps, about 800 ps for logic and wire
       after the derate
   * - predictor response to tag address pins
     - 1,176 - 420 - 55 - 35 = 666 ps, about 630 ps after the derate
   * - tag read data to ``pred_req_valid``
     - 1,176 - 420 - 35 - 240 = 481 ps for compare and output buffer
   * - retire inputs to the retire input registers
     - 1,176 - 640 - 35 = 501 ps
   * - ``dec_`` output registers to the east pins
     - 1,176 - 470 - 35 = 671 ps

Storing each exit's hashed index in the metadata takes the hash off the
next-line path, and the 48-bit target goes only to the fetch PC register.
The tag compare of ``pred_req_valid`` is the one path from a macro to a
port, and the tag arrays are placed at the north edge for it.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``core_clk``
     - 1,176 ps
     - every register and all 24 macro clock pins
   * - ``reg_clk``
     - 5,000 ps, asynchronous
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
request, and the acknowledge returns through two flops.

Scan
----

Flops are replaced by ``SDFH`` scan flops after the floorplan and
stitched by placement into eight ``core_clk`` chains and one ``reg_clk``
chain, each of at most 800 flops against the limit of 1,000. The scan flop
has an inverted output only, so the chains invert. No chain ends on the
first stage of a synchronizer. Scan shift runs both clocks at 100 MHz with
``scan_en`` high.

Floorplan
---------

The core is a rectangle at 1.5:1, long east to west, at 52% utilization.
Utilization is the standard-cell area after scan insertion, taps
included, plus the macro area, over the core area. The outline was
derived from the measured area at RTL freeze. Signals route on M1 to M7,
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

Power
-----

The grid uses M1 and M2 rails, M5 and M6 straps where the macros need
them, and M8 and M9 as the main mesh, with block pins on M9. For static IR
analysis each 128x64 macro draws 2.0 mW and each 32x46 macro 1.0 mW, 44 mW
in all. The static drop must stay within 3% on each rail.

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

Derived sizes
-------------

The figures below come from run ``full-3`` of the frozen RTL (see the run
records in ``runs/``). Synthesis gives 35,936 cells, 6,244 of them
flops, and the routed block holds 50,632 standard cells besides fill, taps
and the 24 macros, close to the planned 50,000. ``SLOTS`` stays at 16,
the top of its range: 12 slots gave about 3,300 fewer cells at the first
synthesis and would have cut the loop throughput to 6 micro-ops per cycle.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - flops
     - 6,244, all scan flops
   * - scan chains
     - eight of 772 to 775 flops on ``core_clk``, one of 47 on ``reg_clk``
   * - placed cell area, taps included
     - 5,716 um2
   * - macro area
     - 7,495 um2
   * - core
     - 195.318 x 130.410 um (1.498:1), 25,471 um2
   * - die
     - 201.798 x 134.730 um, 27,188 um2
   * - utilization after placement
     - 51.9%

The core area is the placed cell area, grown by 15% from the synthesized
cells with scan flops, plus the macros, over 52% less the 0.53% that taps
take. Its width is the square root of 1.5 times that area, rounded up to a
whole site, and its height a third less, rounded up to a whole row.

The clock tree of ``full-3`` has 155 ps of insertion delay and 47 ps of
skew over every flop and the 24 macro clock pins at the slow corner,
against 350 ps and 80 ps, which leaves room for the core spine to balance
the block with decode and the predictor.

