Lowick-LB microarchitecture
===========================

This page describes how the block is built inside. The port-level
behaviour is in the interface specification ("Lowick-LB interface"), and
the floorplan and clocking are in the design plan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - job
   * - ``lowick_lb``
     - top level, instances and wiring only
   * - ``lb_lookup``
     - fetch PC register, predictor request, tag read and 4-way compare,
       way encode, takeover probes
   * - ``lb_storage``
     - the 24 SRAM wrappers and their per-cycle port schedule between
       lookup, fill and invalidation
   * - ``lb_path``
     - direction compare, matching prefix length, exit and next index
       select, mismatch flag, predictor update
   * - ``lb_xbar``
     - 16 slot outputs to two 8-lane packets, lanes past the prefix
       cleared, packet 1 staged for the next cycle, ``dec_`` output
       registers
   * - ``lb_fill``
     - retire input registers, folding of direct jumps, 8-lane to 16-slot
       compaction into two line buffers, line end rules
   * - ``lb_ctrl``
     - redirect, takeover restart, reset walk, phase, replacement,
       mismatch counts and invalidation, register file, statistics
   * - ``lb_regport``
     - ``reg_clk`` side of the register handshake
   * - ``lb_sync``
     - two-flop synchronizer
   * - ``lb_clock_gate``
     - integrated clock gate with test enable
   * - ``lb_sram_32x46``, ``lb_sram_128x64``
     - SRAM wrappers

SRAM words
----------

The tag word of way *w* at set *s* is 46 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 42:0
     - tag, ``PC[47:5]`` of the start PC
   * - 43
     - valid
   * - 45:44
     - spare, written as zero

Metadata bank *k* (0 to 3) holds exit *k* of each line at address
``{way, set}``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - exit *k* target PC
   * - 52:48
     - set index of the exit target, hashed at fill time
   * - 56:53
     - slot of conditional branch *k* (zero in bank 3)
   * - 57
     - recorded outcome of branch *k*, 1 for taken (zero in bank 3)
   * - 58
     - branch *k* present (zero in bank 3)
   * - 62:59
     - line length minus one (bank 3 only, zero elsewhere)
   * - 63
     - zero

A line with fewer than three branches leaves bit 58 clear in the banks of
the absent ones, and their other bits hold don't-care data.

Slot bank *i* holds slot *i* of each line at address ``{way, set}``.
Slots past the line's length hold don't-care data.

SRAM schedule
-------------

A global phase flop toggles every cycle once the reset walk ends. Lookup
edges are the edges at which the phase is 1. A lookup reads the tags at
a lookup edge *T*, the metadata at *T+1* and the slots at *T+2*.

Fill writes and invalidations use the opposite parity while the lookup
runs: tag accesses at non-lookup edges, metadata at lookup edges and slots
at non-lookup edges. A line write is staggered: tag at edge *W*, metadata
at *W+1* and slots at *W+2*. A lookup whose tag read comes before *W*
reads old metadata and old slots, and one whose tag read comes after *W*
reads new ones, so every lookup sees one whole line. The tag port
priority at a free edge is threshold invalidation, then invalidate-all,
then fill.

While the lookup is stopped, fill may use the tag arrays at every edge,
and a takeover probe takes a lookup edge only when fill does not need it.
A takeover probe that was refused at a lookup edge reserves the next one:
fill then starts no probe or write pair that would use it, so the front
end is never starved by a loop that retires at full rate.
A line is then written in two tag cycles so that fill keeps up with a
16-slot line every two cycles: the probe reads the tags at edge *P*, and
the tag, metadata and slot writes all happen at *P+1*, with the way taken
straight from the probe's compare. No lookup is in flight then except a
takeover probe, and a write is never placed at the metadata or slot read
of a takeover probe that hit, so every lookup still sees one whole line.
Once the lookup runs again, lines that are still waiting are written
staggered in the free cycles. The line that the fill unit completes after a
takeover, while armed for its start PC, is written the same way.

Invalidate-all first stops ``lb_storage`` from starting another line
write and waits until a write in progress has finished. It then raises
``purge`` to ``lb_fill`` and walks the sets at the non-lookup edges that
threshold invalidation leaves free. The register write is owed its
acknowledge only while ``lb_ctrl`` sees the request high, and it is
acknowledged when the walk ends. ``purge`` stays high until that
acknowledge has fallen again after the request, so no group retired
before ``reg_ack`` rises builds a line. If the request falls during the
walk, as in a register-domain reset, nothing is owed, the walk runs to its
end and ``purge`` falls with it.

Fill interface
--------------

``lb_fill`` hands finished lines to ``lb_storage`` and knows nothing of
the SRAM schedule. It writes each retired micro-op into a 16-entry slot
log, and each conditional branch into a four-entry branch ring, at
positions given by running counts that both buffers share. A group's fifth
branch therefore finds no ring entry. The unit learns the size of an
instruction only as its micro-ops arrive, so it ends a line before an
instruction that does not fit in the group where the overflow shows.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - ``core_clk``
   * - ``rst``
     - in
     - synchronous core-domain reset, active high
   * - ``scan_en``
     - in
     - test enable of the clock gates
   * - ``ret_valid`` .. ``ret_eoi``
     - in
     - the top-level retire ports, unregistered
   * - ``accept``
     - in
     - the block is ready; retire groups are dropped while it is low
   * - ``enable``
     - in
     - ready and fill enabled; while low, the partial line is dropped and
       retire groups are dropped
   * - ``build``
     - in
     - ready, stopped and fill enabled; while low, the unit only completes
       the line at its armed start PC
   * - ``purge``
     - in
     - invalidate-all; while high, both buffers, the partial line and
       retire groups are dropped, and the unit then waits for its start PC
   * - ``flush``
     - in
     - a redirect was sampled; drops the partial line
   * - ``start_load``, ``start_pc[47:0]``
     - in
     - latch a new start PC (miss or redirect), and wait for it; a miss
       of the armed start PC without ``flush`` is ignored
   * - ``line_valid``
     - out
     - the oldest finished line is waiting to be written
   * - ``line_pc[47:0]``
     - out
     - its start PC
   * - ``line_uop[SLOTS*64-1:0]``
     - out
     - its slots, slot-major
   * - ``line_meta[255:0]``
     - out
     - its four metadata words, bank-major, in the format above
   * - ``line_done``
     - in
     - ``lb_storage`` has written the oldest line and its buffer is free

The start PC, the exit 3 word, the words of the branches that the line
holds and the slots up to the line's length stay stable from
``line_valid`` until ``line_done``. Slots past the length and the words of
absent branches may change meanwhile, because the compaction and the
branch ring share them with the next line, and their SRAM words are don't
care.
``line_done`` is high for one cycle, the cycle in which the pins of the
line's last SRAM write are driven, so the fill unit may reuse the buffer
from the next edge and present its next finished line in the following
cycle.

Fill timing structure
---------------------

The line end decision and the buffer write enables are formed in the cycle
after a group is sampled, and the clock gates of the line buffers need
their enables about 125 ps ahead of the flops (run ``base-1``). The fill
unit therefore prepares part of that work a cycle ahead, without moving
any port event:

* The slot and branch counts ahead of each lane, and the log positions
  that they give, are registered from the retire ports together with the
  lanes (``slot_counts``, ``branch_counts``, ``slot_ahead`` and
  ``ring_ahead``). Every possible count is added to the held log pointers
  before the counts arrive, and the counts only select a sum.
* The start PC compare of each lane enters the seek logic last. The seek
  hits, the first hit and the head line's lanes are sums over the matching
  lanes, with terms that depend only on the lanes.
* Each lane is tested against every place where the head line can end
  (at the group's first slot, after any lane, or at the open
  instruction's first slot), and the line
  end only selects a result for the write enables and the buffer choice.
* The drop count sums the finished lines from four registered flags
  (``finished``), one cycle after the group, so ``line_drop`` still
  changes at the same edge as before.

If you change the line end rules, you must keep these precomputed tables in
step with the rules, because the tables, not the selected line end, feed
the write enables.
