Lowick-LB reference model
=========================

The reference model (``model/lowick_model.py``) describes what the loop
cache does with its lines. It builds trace lines from a retire stream as
the fill unit does, holds them in 4 ways by 32 sets, looks them up against
predicted directions and cuts the matching prefix into 8-lane packets for
decode. The fill unit counts retire groups as cycles, and a separate
cycle-timed schedule of the lookup gives the timing of requests, packets,
misses and redirects at the ports. It follows "Lowick-LB interface" for
behaviour and "Lowick-LB microarchitecture" (section "SRAM words") for the
word formats. Partial matching, per-line exit targets and retire-time fill come
from "Alternative Fetch and Issue Policies for the Trace Cache Fetch
Mechanism" (sections 3 and 4).

The model is written in plain Python 3.11 with the standard library only.
You can use it in two ways. Tests call it directly to check a rule. A
testbench author can run it on a program to derive the lines, SRAM words
and packets that the RTL must produce, and then write those values into a
SystemVerilog test.

Running the tests
-----------------

The tests are in ``model/test_lowick_model.py`` and need pytest. Run them
from the top of the repository:

.. code-block:: sh

   python3 -m pip install pytest
   python3 -m pytest -v model

The 210 tests take about three seconds. Each fill rule, each line end, the
direction compare at each branch, the packets, the replacement order, the
mismatch threshold, the armed fill after a takeover, invalidate-all, the
lookup timing, the dropped-line counter and the recovery of micro-op PCs
have a test of their own.

A typical use
-------------

A program is a map from PC to instruction. The executor walks it along a
path that you give (the outcome of each conditional branch, and the target
of each return or indirect branch), and returns the retired micro-ops.
``retire_groups`` cuts them into retire groups of up to 8 lanes, one group
per cycle.

.. code-block:: python

   from lowick_model import *

   program = Program()
   branch = program.block(0x1000, 15)
   program.add(branch, COND, target=0x1000)
   retired = execute(program, 0x1000, {branch: [True] * 5}, limit=80)

   result = fill(retire_groups(retired), start_pc=0x1000)
   cache = LoopCache(threshold=2)
   for line in result.lines:
       cache.write(line)

   lookups = follow(cache, 0x1000, lambda pc: 0b001, 10)
   print(uops_per_cycle(lookups))

This loop of 15 plain instructions and one taken branch gives one line of
16 slots whose exit 3 is its own start PC. Every lookup delivers the whole
line, so at one lookup every two cycles the loop runs at 8 micro-ops per
cycle. With 12 slots the same loop gives 6.

Functions and classes
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - name
     - meaning
   * - ``set_index``, ``tag_of``, ``pc_from``
     - set index ``PC[4:0] ^ PC[9:5]``, tag ``PC[47:5]``, and the PC
       rebuilt from both
   * - ``pack_tag_word``, ``unpack_tag_word``
     - 46-bit tag word (tag, valid bit 43, spare bits)
   * - ``pack_meta_word``, ``unpack_meta_word``
     - 64-bit metadata word of bank 0 to 3
   * - ``Line``, ``Branch``
     - start PC, slot values, branches (slot, recorded outcome, exit) and
       exit 3; ``meta_words`` and ``from_words`` convert to and from the
       four metadata words
   * - ``line_meta_bus``, ``line_uop_bus``
     - the ``line_meta`` and ``line_uop`` buses of the fill interface
   * - ``RetiredUop``
     - one retired micro-op (PC, kind, end of instruction, outcome,
       alternate PC, value)
   * - ``Redirect``, ``Miss``, ``Takeover``, ``Halt``, ``InvalidateAll``,
       ``ClearDrops``, ``CoreReset``, ``RegisterReset``
     - events between retire groups, see below
   * - ``FillUnit``, ``fill``
     - the fill unit, run over a stream of groups and events, with the
       behaviour of the release that ``release`` names (see Releases)
   * - ``FillResult``
     - lines kept in write order, dropped lines with their reason, the
       cycles where a group was cut, the line that still waits for its
       exit 3, the partial line, one ``Purge`` per invalidate-all, one
       ``Reset`` per core reset and the log of register 8 (``drop_log``,
       read with ``drops`` and ``drops_read``)
   * - ``replay``
     - writes a result's lines into a ``LoopCache``, clears it where each
       invalidate-all walk fell, resets it at each core reset and adds the
       result's drops to its counters
   * - ``match_prefix``, ``update_count``
     - direction compare, delivered prefix, next PC and ``pred_upd_count``
   * - ``make_packets``, ``Packet``
     - packets of a delivered prefix as seen on the ``dec_`` ports
   * - ``LoopCache``
     - sets and ways, pseudo-LRU trees, mismatch counts and the five
       statistics counters, with ``write``, ``lookup``, ``probe``,
       ``invalidate_all`` and ``reset``
   * - ``LookupResult``
     - hit, way, prefix, mismatching branch, next PC, update count,
       packets and whether the line was invalidated
   * - ``follow``, ``uops_per_cycle``
     - a chain of lookups that follows ``dec_next_pc``, and its rate at
       one lookup every two cycles
   * - ``run_lookups``, ``Timeline``, ``Cycle``, ``packet_count``
     - the cycle-timed lookup and the ports it drives in each cycle
   * - ``recover_pcs``
     - the PC of every delivered micro-op, from ``dec_pc`` and the
       predicted directions
   * - ``Program``, ``Instruction``, ``execute``, ``retire_groups``
     - static code, the executor and the cut into retire groups

Retire stream and fill
----------------------

You give the fill unit a list whose items are retire groups (lists of up to
8 ``RetiredUop``) and events. Each group is one cycle, and an empty group
is a cycle with no retirement. An instruction's micro-ops carry its PC, and
the last one has ``eoi`` set. The model starts with the first micro-op
taken as the start of an instruction, as after a core reset. ``fill``
raises ``ValueError`` for an instruction with two or more conditional
branches, because the retire port rules them out and the interface leaves
the block's behaviour for them open.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - event
     - effect
   * - ``Redirect(pc)``
     - drops the partial line, latches ``pc`` as the start PC and arms
       the unit for it. The block is taken to be stopped, as after a
       redirect whose lookup misses.
   * - ``Miss(pc)``
     - a lookup missed at ``pc``. If the unit is armed for ``pc`` nothing
       changes except that the block is stopped again. Otherwise it acts
       as ``Redirect(pc)``.
   * - ``Takeover()``
     - a takeover probe hit and the lookup runs. An armed unit keeps
       waiting for, or building, the line at its start PC, finishes it and
       then stops. An unarmed unit drops its partial line and stops.
   * - ``Halt()``
     - fill stops building (fill was disabled). The partial line is
       dropped, the armed state ends and groups are ignored until the next
       ``Redirect`` or ``Miss``.
   * - ``InvalidateAll(walk, handshake)``
     - invalidate-all. A line write that has begun completes, the
       buffered, waiting and partial lines are dropped, and the groups of
       the next cycles are dropped until the walk of ``walk`` cycles (32
       by default) has ended. From release 2.2 they are dropped for
       ``handshake`` cycles more (0 by default), the time until the core
       domain has lowered the acknowledge. A stopped unit then waits for
       its start PC again. While the unit is stopped, a ``Redirect`` one cycle after
       the command cancels the write whose probe is in the command's
       cycle, and that line is dropped with the buffers.
   * - ``ClearDrops()``
     - a write to register 8 clears it at the edge that samples the next
       group.
   * - ``CoreReset(hold, walk)``
     - a core reset takes effect at the edge of the next group. Lines not
       yet written and drops not yet counted are lost, register 8 is
       cleared and the unit is idle. Groups are dropped for ``hold``
       cycles in reset (4 by default) and ``walk`` cycles of the reset
       walk (32). A ``Redirect`` in reset is ignored, the last one in the
       walk is taken at the first ready edge, and other events before then
       raise ``ValueError``.
   * - ``RegisterReset()``
     - a reset of the register domain alone, which changes nothing in the
       fill unit or its counter.

From release 2.2, ``Redirect``, ``Miss`` and ``Takeover`` are taken at the
edge of the next group in the list, and the unit uses that group first,
with its state from before the event. Whether a ``Miss`` is taken is
decided from that state too. Put an empty group after the event for an
edge at which nothing retires. Before release 2.2 the event takes effect
before the next group.

A direct jump ends the line and takes no slot. Jumps that follow a line
end belong to no line, and exit 3 is the PC of the first micro-op after
them that is not a jump. A line that starts at a jump holds no slot and
is dropped, and the next line starts at the first micro-op after the
jump that is not a jump. The end of a line is kept in ``Line.end`` as
``jump``, ``return``, ``indirect``, ``serializing``, ``branches`` or
``full``.

A line is finished in the cycle of its finishing group, as the
interface's "Line end rules" define it. That is the group that holds the
first micro-op after the line that is not a jump, or, for a line that ends
before an instruction that does not fit, the group that holds that
instruction's first micro-op past the slots. The rest of the finishing
group is then checked for another line end as the interface gives. A line
that holds the fifth or a later conditional branch of one retire group is
dropped when it finishes, as the fill unit always does. Any other line
then takes one of the two line buffers. The buffer
stays busy until the line has been written, ``write_cycles`` after the
later of its finish and the end of the previous write. The default of 2
cycles is the write while the lookup is stopped: a tag probe, then the
tag, metadata and slot writes together at the next edge. A buffer freed in
a cycle can take a line that finishes in the same cycle.

The interface lets the fill unit drop a line while another finished line
waits, and a line that begins in a group finishing two other lines, and
leaves open which of those lines are dropped. The model takes one allowed
choice: it drops a line that finishes while both buffers hold lines not
yet written, and keeps every other line. The fill unit drops other lines
as well, depending on slot positions that the model does not keep.

With that write, 16-slot lines retired at 8 micro-ops per cycle, one every
two cycles, are all written (``test_full_rate_lines_keep_up``). A write
that took four cycles would drop every second line after the third
(``test_slow_write_overruns_buffers``). Pass ``write_cycles`` to model
another write path.

Dropped lines are listed with one of these reasons:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reason
     - cause
   * - ``buffers full``
     - the line finished while both buffers held lines not yet written
   * - ``branch ring``
     - the line holds the fifth or a later conditional branch of a group
   * - ``oversize``
     - the line started at an instruction of more than ``SLOTS`` micro-ops
   * - ``no slots``
     - the line started at a direct jump
   * - ``redirect``, ``halt``, ``takeover``
     - the line was partial, or waited for its exit 3, at the event
       (``redirect`` also for a ``Miss`` of another PC)
   * - ``invalidate``
     - the line was buffered and its write had not begun or was cancelled
       by a redirect, waited for its exit 3, or was partial when
       invalidate-all was accepted
   * - ``reset``
     - the line was buffered, waited for its exit 3 or was partial at a
       core reset

Each invalidate-all adds a ``Purge`` to the result with the cycle of the
command, the cycle in which the walk starts (after the write in
progress), the cycle of the acknowledge at the end of the walk, the
number of lines written before it, and the cycle from which groups are
taken again (``end``, which is the acknowledge's cycle before release
2.2). ``replay(cache, result)`` writes the
lines in order and calls ``invalidate_all`` at each purge, so the cache
then holds only lines built after the last acknowledge.

Releases
~~~~~~~~

``FillUnit`` and ``fill`` take ``release="2.0"``, ``"2.1"`` or
``"2.2"``, and 2.2 is the default. The fill unit fuzz passes the release
that it checks, so that each release is compared with its own behaviour
and its own known misses. They differ in these places:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - case
     - release 2.0
     - release 2.1
     - release 2.2
   * - start PC after invalidate-all
     - the start PC as the last dropped rest left it
     - the PC that the last miss or redirect latched
     - as release 2.1
   * - armed state of a line that an oversize instruction starts
     - ends at the instruction's first micro-op
     - ends at its first micro-op past the slots, where the fill unit
       sees the drop, so a miss of the same PC before then changes
       nothing
     - as release 2.1
   * - ``Redirect``, ``Miss`` and ``Takeover``
     - take effect before the next group
     - as release 2.0
     - taken at the edge of the next group, which is used first
   * - groups dropped after invalidate-all
     - until the walk ends
     - as release 2.0
     - ``handshake`` cycles more

The 2.0 column of the second row is a fault of the model, since the
interface ends the armed state where the drop is seen in every release.
It is kept for release 2.0 so that the known misses of release 2.0 stay
as they were signed off. Every release checks the whole rest of a
finishing group, including an instruction that continues into the next group, as
"Lowick-LB interface" (section Line end rules) gives from release 2.1.

Dropped-line counter
~~~~~~~~~~~~~~~~~~~~

Register 8 counts the dropped lines of reason ``buffers full`` and
``branch ring``, which ``FillResult.counted()`` lists. No other reason is
counted, because those lines either never finished or were lost to
invalidate-all or a core reset. ``FillResult.finished()`` lists every
finished line, so without invalidate-all or a core reset the written
lines and ``drops`` add up to its length. The split between the two
follows the model's single choice of dropped lines under (a) and (c) given
above, so a testbench must check only the sum against the RTL.

The model numbers the edge that samples a group by the group's cycle. A
line whose finishing group is sampled at edge *E* adds one to the counter
at edge *E+3*, so a ``CoreReset`` that takes effect at edge *E+1*, *E+2*
or *E+3* loses it. Each count, ``ClearDrops`` and ``CoreReset`` goes into
``drop_log`` with its edge. ``drops_read(edge)`` gives what a read
accepted at that edge returns, which is every count at an earlier edge,
with a clear or reset winning over a count at the same edge, and
``drops`` gives the final value. The counter wraps at 32 bits. The random
streams of ``test_fills_plus_drops_equal_finished_lines`` never put more
than two counts at one edge, and ``test_two_drops_at_one_edge`` shows two.

The model takes the edge at which a read or clear is accepted as exact.
Through the register port you see that edge only to within about one
cycle, so your testbench must accept either the old or the new count for
a read accepted within a cycle of a counting edge, and a clear sent then
may land on either side of that count.

Lookup and replacement
----------------------

``LoopCache.lookup(pc, taken)`` takes the three predicted directions as an
integer (bit *k* for branch *k*) or a list. Pass ``None`` for a predictor
that does not answer. The line is then not delivered and nothing is
counted. A miss returns one packet with ``miss`` set and ``next_pc`` equal
to the missing PC, and counts a miss. ``probe`` answers a takeover probe
and changes nothing. Set ``lookup_enable`` to ``False`` to model lookup
disabled, in which case every lookup misses and counts a miss, whatever
the tags hold, and ``probe`` never hits.

The tree of each set has bit 0 set to 1 when it points to ways 2 and 3,
bit 1 set to 1 when it points to way 1 rather than way 0, and bit 2 set to
1 when it points to way 3 rather than way 2. Trees start at 0. A hit and a
write point the tree away from the way used.

Cycle-timed lookup
------------------

``run_lookups(cache, cycles, ...)`` runs the lookup against ``cache`` edge
by edge and returns a ``Timeline``. Its ``cycles`` list holds, for each
cycle, ``req`` (``pred_req_pc`` while ``pred_req_valid`` is high), ``upd``
(``pred_upd_count`` while ``pred_upd_valid`` is high) and ``packet`` (the
``dec_`` packet, or a packet with ``miss`` set). Its ``starts`` list holds
each start PC that the fill unit latches, with the edge and whether it came
from a redirect or a miss. You drive it with these arguments:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - argument
     - meaning
   * - ``redirects``
     - map from edge to the redirect PC sampled at that edge
   * - ``fetches``
     - map from edge to the ``pred_fetch_pc`` sampled at that edge with
       ``pred_fetch_valid`` high
   * - ``answer``
     - function of (cycle, PC) that gives the directions driven in that
       cycle, or ``None`` for ``pred_rsp_valid`` low. By default the
       predictor agrees with the line.
   * - ``enables``
     - map from edge to the lookup enable written then, applied at the
       first lookup edge from then on
   * - ``phase``
     - parity of the lookup edges (0 or 1) without a reset. With ``ready``
       set it is 1, because the first lookup edge after a core reset is
       the edge after the first ready edge, and 0 raises ``ValueError``.
   * - ``ready``
     - first edge at which the block is ready. The 32 edges before it are
       the reset walk, in which a redirect is held, and earlier edges are
       in reset. A non-zero value invalidates every line first.

The tests use it for the full-rate loop, the latency from a redirect or a
fetch address to the first packet, the repeated request while the
predictor does not answer, the pause bound, lookup disabled, the
redirect held through the reset walk and the exact first lookup edge
after it. For the pause bound, with
``pred_rsp_valid`` low from cycle *C* on, every *C* from 12 to 29 at both
parities gives at most three packets in cycles *C* to *C+2* and none after,
and three is reached (``test_pause_bound``).

Micro-op PCs
------------

``recover_pcs(program, dec_pc, count, taken)`` rebuilds the PCs of the
first ``count`` delivered micro-ops of a line from ``dec_pc`` and the
predicted directions. It reads from ``program`` only what decode takes from
its own micro-op encoding, which is the number of micro-ops, the length
and the taken target of each instruction. It raises ``ValueError`` if it
meets a direct jump or if ``count`` ends inside an instruction. The
executor gives each micro-op a value that holds its PC, so the tests
compare the recovered PCs with the delivered values, on every prefix of
every line filled from 40 random programs with jumps and taken branches,
and with the retire stream of a loop.

Readings of open cases
----------------------

The specification leaves a few cases open. The model takes the readings
below, and a testbench that checks them must take the same ones.

* A return, indirect branch or serializing micro-op ends the line after
  the instruction that holds it. Micro-ops after it in the same
  instruction stay in the line.
* A full line followed by a direct jump ends at the jump, because the jump
  takes no slot and so fits.
* The rest of a group, past the jumps that follow the line end, holds
  another line end when it contains a direct jump, a return, an indirect
  branch or a serializing micro-op, or three conditional branch
  micro-ops, counting the micro-ops of an instruction that continues into
  the next group. The check is made after each line end in the group. A line
  that ends in the rest before a large instruction that does not fit is
  finished as usual.
* The unit is armed from the latch of a start PC until the line at that
  PC is finished or dropped (oversize, no slots or buffers full). A line
  that has ended stays armed until its finishing group, also when it is
  then dropped. After a takeover the unit then stops at once, so a later
  line is never begun.
* ``Redirect`` takes the block to be stopped. A redirect whose lookup
  hits is written as ``Redirect`` followed by ``Takeover()``, so that the
  unit completes the line at the redirect PC, as the interface's Fill
  section gives for every start PC.
* A ``Redirect``, ``Miss`` or ``Takeover`` stands for the event that the
  fill unit takes at the edge of the next group, as the interface's Fill
  section orders them from release 2.2 (see Releases).
* After invalidate-all the unit is armed again and waits for its start
  PC, whether the block runs or not. From release 2.1 it takes the PC of
  the last miss or redirect (see Releases).
* ``Halt`` clears fill enable. The model has no event that sets it again,
  so the interface's rule for re-enabling fill is not modelled.
* A line write has begun when its line finished in a cycle before the
  invalidate-all command. Groups from the command to the end of the walk
  are all dropped, since whatever fill builds from them before the walk
  starts is dropped with the buffers. From release 2.2 the groups up to
  the fall of the core domain's acknowledge are dropped too, and
  ``handshake`` gives that time.
* A redirect drops a line that has ended but still waits for the micro-op
  that gives its exit 3.
* A lookup hit moves the pseudo-LRU tree when the tags are read, also when
  the predictor does not answer.
* The block counts a hit, a miss or a mismatch only from the packet 0 or
  ``dec_miss`` that decode sees, and a mismatch count changes only for a
  delivered line. The timed lookup changes the counters, the tree and the
  mismatch count at the tag read, also when a redirect later cancels the
  lookup's outputs, so its counters and mismatch counts differ from the
  block's there. Compare them only for lookups that no redirect cancels.
* Exit words of absent branches (banks 0 to 2) are written as zero.
* Invalidate-all clears valid bits only. A mismatch count is cleared when
  its way is written again.
* A redirect in the cycle of the invalidate-all command, or two cycles
  after it, does not cancel the write in progress, which completes.
* After a core reset the first micro-op retired after the core domain
  leaves reset is taken as the start of an instruction, and boundaries are
  then tracked through every group, also those that the reset walk drops.
  The model starts tracking at the first group after ``CoreReset``, so it
  also tracks the ``hold`` groups that the block drops in reset. A stream
  that leaves an instruction open at the end of those groups is read
  differently by the two.

What the model leaves out
-------------------------

The fill unit and the cache are not timed against each other. The model
does not time the share of the tag arrays between fill, takeover probes
and invalidation, so a probe is never dropped for fill and no edge is
reserved, and the order between a lookup and a fill write of the same set
is not shown. ``run_lookups`` therefore sees no fill traffic, and a
takeover probe in it always reads the tags. A threshold invalidation takes
effect at once, and the case in which a fill of the same way drops it is
not modelled. Invalidate-all clears all sets at once in the cache, and its
walk length and handshake are parameters of the fill events, not derived
from free tag cycles and the register port. The time that a register
write takes to cross into the core domain, the register port itself, the
reset synchronizers and the fill enable bit's timing are not modelled. A write that a redirect or
takeover hit cancels in any other case than the ``InvalidateAll`` row
gives is not modelled, so a line whose write was cancelled shortly before
invalidate-all is kept in the model. Slot contents past a line's length
are don't care in the SRAM, and the model does not produce them.
