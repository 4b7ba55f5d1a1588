Lowick-LB reference model
=========================

The reference model (``model/lowick_model.py``) describes what the loop
cache does with its lines, without a clock. It builds trace lines from a
retire stream as the fill unit does, holds them in 4 ways by 32 sets,
looks them up against predicted directions and cuts the matching prefix
into 8-lane packets for decode. It follows "Lowick-LB interface" for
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

The 70 tests take under a second. Each fill rule, each line end, the
direction compare at each branch, the packets, the replacement order and
the mismatch threshold have a test of their own.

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
   * - ``Redirect``, ``Halt``
     - events between retire groups, see below
   * - ``FillUnit``, ``fill``
     - the fill unit, run over a stream of groups and events
   * - ``FillResult``
     - lines kept in write order, dropped lines with their reason, the
       cycles where a group was cut, the line that still waits for its
       exit 3 and the partial line
   * - ``match_prefix``, ``update_count``
     - direction compare, delivered prefix, next PC and ``pred_upd_count``
   * - ``make_packets``, ``Packet``
     - packets of a delivered prefix as seen on the ``dec_`` ports
   * - ``LoopCache``
     - sets and ways, pseudo-LRU trees, mismatch counts and the four
       statistics counters, with ``write``, ``lookup``, ``probe`` and
       ``invalidate_all``
   * - ``LookupResult``
     - hit, way, prefix, mismatching branch, next PC, update count,
       packets and whether the line was invalidated
   * - ``follow``, ``uops_per_cycle``
     - a chain of lookups that follows ``dec_next_pc``, and its rate at
       one lookup every two cycles
   * - ``Program``, ``Instruction``, ``execute``, ``retire_groups``
     - static code, the executor and the cut into retire groups

Retire stream and fill
----------------------

You give the fill unit a list whose items are retire groups (lists of up to
8 ``RetiredUop``) and events. Each group is one cycle, and an empty group
is a cycle with no retirement. An instruction's micro-ops carry its PC, and
the last one has ``eoi`` set. The model starts with the first micro-op
taken as the start of an instruction, as after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - event
     - effect
   * - ``Redirect(pc)``
     - drops the partial line and latches ``pc`` as the start PC. Use it
       also for a miss, which latches the missing PC in the same way.
   * - ``Halt()``
     - fill stops building (the lookup restarted, or fill was disabled).
       The partial line is dropped and groups are ignored until the next
       ``Redirect``.

A line is finished in the cycle of the group that holds the first
micro-op after it, and then takes one of the two line buffers. The buffer
stays busy until the line has been written, ``write_cycles`` after the
later of its finish and the end of the previous write. The default of 2
cycles is the write while the lookup is stopped: a tag probe, then the
tag, metadata and slot writes together at the next edge. A buffer freed in
a cycle can take a line that finishes in the same cycle.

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
   * - ``oversize``
     - the line started at an instruction of more than ``SLOTS`` micro-ops
   * - ``no slots``
     - the line held only folded jumps when an oversize instruction came
   * - ``redirect``, ``halt``
     - the line was partial, or waited for its exit 3, at the event

Lookup and replacement
----------------------

``LoopCache.lookup(pc, taken)`` takes the three predicted directions as an
integer (bit *k* for branch *k*) or a list. Pass ``None`` for a predictor
that does not answer. The line is then not delivered and nothing is
counted. A miss returns one packet with ``miss`` set and ``next_pc`` equal
to the missing PC, and counts a miss. ``probe`` answers a takeover probe
and changes nothing.

The tree of each set has bit 0 set to 1 when it points to ways 2 and 3,
bit 1 set to 1 when it points to way 1 rather than way 0, and bit 2 set to
1 when it points to way 3 rather than way 2. Trees start at 0. A hit and a
write point the tree away from the way used.

Readings of open cases
----------------------

The specification leaves a few cases open. The model takes the readings
below, and a testbench that checks them must take the same ones.

* A return, indirect branch or serializing micro-op ends the line after
  the instruction that holds it. Micro-ops after it in the same
  instruction stay in the line.
* An instruction that would bring the line past three conditional branches
  does not fit, and one with more than three is treated as oversize.
* A line that ends before an instruction that does not fit ends in the
  group that holds the first micro-op of that instruction. The rest of
  the group starts at that micro-op.
* The rest of a group holds another line end when it contains a return,
  an indirect branch or a serializing micro-op, or three conditional
  branch micro-ops. The check is made after each line end in the group. A
  line that ends in the rest before a large instruction that does not fit
  is finished as usual.
* A redirect drops a line that has ended but still waits for the micro-op
  that gives its exit 3.
* A lookup hit moves the pseudo-LRU tree when the tags are read, also when
  the predictor does not answer.
* Exit words of absent branches (banks 0 to 2) are written as zero.
* Invalidate-all clears valid bits only. A mismatch count is cleared when
  its way is written again.

What the model leaves out
-------------------------

The model has no clock. It does not show the lookup edges, the latency
from a fetch address to the first packet, the cancelling of lookups in
flight by a redirect, or the order between a lookup and a fill write of
the same set. An invalidation takes effect at once, and the case in which
a fill of the same way drops it is not modelled. Invalidate-all clears all
sets at once. Resets, the reset walk, the register port and the enable
bits are not modelled. Slot contents past a line's length are don't care
in the SRAM, and the model does not produce them.
