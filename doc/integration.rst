Lowick-LB integration notes
===========================

Lowick-LB is delivered as one hard block, ``lowick_lb``, for each core.
This page tells you what you receive, how to build it, and what the core
must provide around it. The port and register behaviour is in the
interface specification ("Lowick-LB interface").

Hand-off views
--------------

``make handoff`` rebuilds the block from RTL and writes the views into
``build/handoff``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``lowick_lb.gds``
     - layout, with the cells and SRAM abstracts of the ASAP7 kit
   * - ``lowick_lb.lef``
     - abstract for placement at the core level
   * - ``lowick_lb_slow.lib``, ``lowick_lb_fast.lib``
     - timing views at SS and FF, each written in a session of its own
   * - ``lowick_lb.v``
     - routed netlist with the stitched scan chains
   * - ``lowick_lb.spef``
     - extracted parasitics of the routed block
   * - ``lowick_lb_func.sdc``, ``lowick_lb_shift.sdc``
     - the block's constraints for the functional and the scan shift mode
   * - ``lowick_lb_cells.txt``
     - the cell-list report of the routed block, instances by Vt

The timing views leave out the driving cells of the block's SDC, which
name the slow library, so that each corner's view carries its own
clock-to-output. The views leave out exceptions with ``-through`` or
``-to``, so a view can be slightly pessimistic on those paths.

Placement in the core
---------------------

The block is a rectangle, long east to west. Its pins are placed by edge
to match the core's data flow.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - north
     - ``pred_`` (branch predictor)
     - M5
   * - east
     - ``dec_`` (decode)
     - M4 and M6
   * - west
     - ``ret_`` and ``exe_`` (retire stream and redirect)
     - M4 and M6
   * - south
     - ``reg_``, clocks, resets and ``scan_``
     - M5

Signals use M1 to M7 inside the block. M8 and M9 carry the power mesh,
and the ``VDD`` and ``VSS`` pins are M9 straps across the whole block, so
the core's grid must connect to them on M9 or above. The static IR drop
budget of 3% per rail is for this block alone; a drop in the core's own
grid adds to it.

Clocks and resets
-----------------

``core_clk`` (850 MHz) and ``reg_clk`` (200 MHz) enter at the south edge
and are asynchronous to each other. Every register and the 24 SRAM clock
pins hang on one ``core_clk`` tree, held to at most 350 ps of insertion
delay and 80 ps of skew at the slow corner, so that the block balances
with decode and the predictor on the core spine. The port budgets of the
SDC count from the mean clock arrival at the block's registers.

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted
asynchronously. Each is sampled by a two-flop synchronizer, so you must
hold it for at least four cycles of its clock with the clock running.
After ``core_rst_n`` is released, the block clears every line in 32
cycles before it accepts traffic.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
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
     - 2.5 ns
     - 2.5 ns
   * - ``scan_``
     - shift clocks, 100 MHz
     - 3.0 ns
     - 3.0 ns

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output
with a 10 fF load.

What the core provides
----------------------

Decode has no backpressure on the ``dec_`` ports. The core must size its
decode queue for two packets per cycle, and it pauses the stream by
holding ``pred_rsp_valid`` low. At most three packets arrive from the
cycle in which it goes low, so the queue must raise its pause with three
free entries left.

The block reads no bit of a micro-op. Decode must find the instruction
boundaries, the instruction lengths and the taken target of each
conditional branch in the core's own micro-op encoding, because it
recovers each micro-op's PC from ``dec_pc`` and the directions that the
predictor gave. Lines never hold a direct jump, so no other information is
needed.

After a core reset, a redirect may come at once. The block answers it with
``dec_miss`` once its 32-cycle walk has ended. Invalidate-all is
acknowledged on the register port only after its walk, so software that
has changed code can rely on the acknowledge: no line built before it
stays valid.

Scan
----

The block has full scan with nine chains: ``scan_in[7:0]`` and
``scan_out[7:0]`` on ``core_clk`` and ``scan_in[8]`` and ``scan_out[8]``
on ``reg_clk``, each at most 1,000 flops. The scan flops have an inverted
output only, so most chains invert; the chain report of the layout flow
gives each chain's length and inversion. Shift mode runs both clocks at
100 MHz with ``scan_en`` high, and the clock gates pass the clock while
``scan_en`` is high.
