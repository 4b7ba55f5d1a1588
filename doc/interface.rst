Lowick-LB interface
===================

Lowick-LB is the micro-op loop cache of one core. It sits between the
branch predictor and decode. It holds 128 trace lines (4 ways by 32 sets)
of up to ``SLOTS`` micro-ops each, looks a line up by its start PC, matches
the predictor's directions against the directions recorded in the line,
and sends the matching prefix to decode as 8-wide packets. A fill unit
builds lines from the retire stream while the lookup is stopped.

This page specifies what you see at the ports and registers of the top
module ``lowick_lb`` in release 2.2. It is written so that you can verify
the block from it. Where a rule of an earlier release differs, the section
says so. ``SLOTS`` is 16, PCs are 48 bits and micro-ops are 64 bits.

Conventions
-----------

Edges are rising edges of ``core_clk``. Cycle *E* is the clock period that
begins at edge *E*. An input is sampled at an edge, so an input that you
drive during cycle *E* is sampled at edge *E+1*. Every output of the block
is valid for a whole cycle, and the receiver samples it at the end of that
cycle. All ``core_clk`` ports are rising-edge synchronous. Lane *i* of a
packed lane-major bus occupies bits ``[64*i+63:64*i]`` of a micro-op bus,
``[48*i+47:48*i]`` of a PC bus, ``[3*i+2:3*i]`` of ``ret_kind`` and bit *i*
of the one-bit buses.

The set index of a PC is ``PC[4:0] ^ PC[9:5]`` and its tag is
``PC[47:5]``. A line is identified by its start PC, and at most one line
per start PC is resident.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - main clock, 1 GHz
   * - ``core_rst_n``
     - in
     - async
     - core-domain reset, active low, synchronized inside
   * - ``reg_clk``
     - in
     -
     - register-port clock, 200 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - async
     - register-domain reset, active low, synchronized inside
   * - ``exe_redirect_valid``
     - in
     - core
     - redirect from execution
   * - ``exe_redirect_pc[47:0]``
     - in
     - core
     - fetch address of the redirect
   * - ``pred_fetch_valid``
     - in
     - core
     - the front end fetches ``pred_fetch_pc`` on its own path
   * - ``pred_fetch_pc[47:0]``
     - in
     - core
     - front-end fetch address, probed while the block is stopped
   * - ``pred_req_valid``
     - out
     - core
     - the block supplies the line at ``pred_req_pc`` and asks for its
       directions
   * - ``pred_req_pc[47:0]``
     - out
     - core
     - start PC of that line
   * - ``pred_rsp_valid``
     - in
     - core
     - the predictor answers the request of the previous cycle
   * - ``pred_rsp_taken[2:0]``
     - in
     - core
     - predicted direction of conditional branches 0 to 2 of the line
       (1 is taken)
   * - ``pred_upd_valid``
     - out
     - core
     - the line of an answered request was used
   * - ``pred_upd_count[1:0]``
     - out
     - core
     - how many of the three directions the line used
   * - ``dec_valid[7:0]``
     - out
     - core
     - lane valids of the packet, contiguous from lane 0
   * - ``dec_uop[511:0]``
     - out
     - core
     - eight micro-ops, lane-major
   * - ``dec_pc[47:0]``
     - out
     - core
     - start PC of the line that the packet belongs to
   * - ``dec_next_pc[47:0]``
     - out
     - core
     - fetch address after the line, or the missing PC with ``dec_miss``
   * - ``dec_first``
     - out
     - core
     - the packet is the first of its line
   * - ``dec_last``
     - out
     - core
     - the packet is the last of its line
   * - ``dec_mismatch``
     - out
     - core
     - the line's path differs from the prediction
   * - ``dec_miss``
     - out
     - core
     - the lookup of ``dec_next_pc`` missed and the block has stopped
   * - ``ret_valid[7:0]``
     - in
     - core
     - retired micro-op valid, contiguous from lane 0
   * - ``ret_uop[511:0]``
     - in
     - core
     - retired micro-ops
   * - ``ret_pc[383:0]``
     - in
     - core
     - PC of the instruction that each micro-op belongs to
   * - ``ret_alt_pc[383:0]``
     - in
     - core
     - for a conditional branch, the address of the direction not taken
   * - ``ret_kind[23:0]``
     - in
     - core
     - micro-op kind, see below
   * - ``ret_taken[7:0]``
     - in
     - core
     - for a conditional branch, its outcome
   * - ``ret_eoi[7:0]``
     - in
     - core
     - last micro-op of its instruction
   * - ``reg_req``
     - in
     - reg
     - four-phase request
   * - ``reg_write``
     - in
     - reg
     - 1 for a write, 0 for a read
   * - ``reg_addr[3:0]``
     - in
     - reg
     - register address
   * - ``reg_wdata[31:0]``
     - in
     - reg
     - write data
   * - ``reg_ack``
     - out
     - reg
     - four-phase acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - reg
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     -
     - scan shift enable, low in functional mode
   * - ``scan_in[8:0]``
     - in
     -
     - scan chain inputs, eight ``core_clk`` chains and one ``reg_clk``
       chain (bit 8)
   * - ``scan_out[8:0]``
     - out
     -
     - scan chain outputs, tied low in the RTL and driven by the stitched
       chains in the netlist

The micro-op kinds on ``ret_kind`` are:

.. list-table::
   :header-rows: 1

   * - code
     - kind
     - effect on a line
   * - 0
     - plain
     - takes a slot
   * - 1
     - conditional branch
     - takes a slot and records its outcome and exit
   * - 2
     - direct jump
     - folded out, takes no slot
   * - 3
     - return
     - takes a slot and ends the line
   * - 4
     - indirect branch
     - takes a slot and ends the line
   * - 5
     - serializing
     - takes a slot and ends the line

Codes 6 and 7 are treated as plain. A direct jump is the whole of its
instruction, with ``ret_eoi`` set. An instruction holds at most one
conditional branch micro-op. The core guarantees both rules, and what the
block does with a retire stream that breaks either is not specified.

Reset and start-up
------------------

``core_rst_n`` and ``reg_rst_n`` may be asserted and released at any time,
independently, while their clocks run. Each is sampled by a two-flop
synchronizer in its own domain, and all logic behind the synchronizer is
reset synchronously, because no ASAP7 scan flop has an asynchronous reset.
A reset therefore takes effect at the third rising edge of its clock after
it is asserted, and you must hold it asserted for at least four cycles of
its clock.

After ``core_rst_n`` is released, the core domain leaves reset at the
third edge and then walks all 32 sets, clearing the valid bit of every way.
The walk takes 32 cycles. From the third edge after the assertion of
``core_rst_n`` until the walk ends, the block is not ready:

* ``pred_req_valid``, ``pred_upd_valid``, every ``dec_valid`` bit and
  ``dec_miss`` are low.
* Retire groups are dropped and fetch addresses are ignored. A redirect
  during the walk is held until the walk ends (see Redirect).
* No new register request is accepted (see the register port below).

Once ready, the block is stopped and holds no line. The first redirect
starts a lookup. While ready and stopped, takeover probes run as described
below. A core reset clears the control register to its reset value, the
statistics counters to zero and every mismatch count, and
invalidates every line.

A reset of the register domain alone leaves the core domain running. A
reset of the core domain alone leaves the register domain running, and a
register transfer in progress behaves as described under the register
port.

Lookup
------

The block runs one lookup every two cycles. The tag arrays are read for a
lookup only at lookup edges, which are every other edge. Which edges they
are is fixed after reset, and you see it only as the parity of the timing
below.

A lookup whose tag read is at edge *T* behaves as follows, when it is not
cancelled by a redirect.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - what you see
   * - *T*
     - On a hit, ``pred_req_valid`` is high with ``pred_req_pc`` set to the
       line's start PC. On a miss, ``pred_req_valid`` stays low.
   * - *T+1*
     - You answer with ``pred_rsp_valid`` and ``pred_rsp_taken``.
   * - *T+2*
     - ``pred_upd_valid`` is high with ``pred_upd_count``, if the response
       was valid. The next lookup reads its tags at edge *T+2*.
   * - *T+3*
     - On a hit with a valid response, packet 0 of the line is on
       ``dec_``. On a miss, ``dec_miss`` is high with the missing PC on
       ``dec_next_pc``, and every ``dec_valid`` bit, ``dec_first``,
       ``dec_last`` and ``dec_mismatch`` are low.
   * - *T+4*
     - Packet 1 of the line, if the delivered prefix is longer than 8.

Decode samples packet 0 at edge *T+4*. Packet *p* holds slots ``8p`` to
``8p+7`` of the line in lanes 0 to 7. Lanes past the delivered prefix are
not valid. ``dec_pc`` and ``dec_next_pc`` are the same for both packets of
a line. ``dec_first`` is high on packet 0, and ``dec_last`` on the packet
that holds the last delivered slot. ``dec_mismatch`` is high on both
packets of a mismatching line. A cycle in which no packet is delivered has
every ``dec_valid`` bit low and ``dec_first``, ``dec_last``,
``dec_mismatch`` and ``dec_miss`` low, and the other ``dec_`` outputs are
then don't care.

Direction compare
~~~~~~~~~~~~~~~~~

A line holds up to three conditional branches, numbered 0 to 2 in program
order. Branch *k* has a slot, a recorded outcome and an exit *k*, which is
the address of the direction that was not taken when the line was filled.
Exit 3 is the address of the first micro-op after the line that is not a
direct jump.

The block compares ``pred_rsp_taken[k]`` with the recorded outcome of each
present branch *k*. The first branch whose direction differs is the
mismatching branch.

* With no mismatch, the whole line is delivered, ``dec_next_pc`` is exit 3
  and ``pred_upd_count`` is the number of branches in the line.
* With a mismatch at branch *k*, the prefix up to and including the slot
  of branch *k* is delivered, ``dec_mismatch`` is high, ``dec_next_pc`` is
  exit *k* and ``pred_upd_count`` is *k* + 1.

The next lookup is for ``dec_next_pc``. With 16 slots, a loop whose lines
hit in full delivers 8 micro-ops per cycle.

Micro-op PCs
~~~~~~~~~~~~

The block passes micro-ops through unchanged and reads none of their bits,
so decode takes instruction boundaries, instruction lengths and the taken
target of each conditional branch from its own micro-op encoding. A line
never holds a direct jump, because a jump ends the line and its target
becomes exit 3 (see Line end rules). The PC of every delivered micro-op
therefore follows from ``dec_pc`` and the directions that the predictor
gave for the line:

* Slot 0 belongs to the instruction at ``dec_pc``.
* Every later instruction starts at the fall-through address of the
  instruction before it, or at that instruction's taken target if it is a
  conditional branch predicted taken.

A conditional branch that is followed by a delivered slot has a recorded
outcome equal to its prediction, so the predicted directions describe the
delivered path exactly. The same PCs are the ones that the
core drives on ``ret_pc`` when these micro-ops retire.

Predictor not answering
~~~~~~~~~~~~~~~~~~~~~~~

If ``pred_rsp_valid`` is low in cycle *T+1*, the line is not delivered and
nothing is counted for it. The same PC is looked up again at edge *T+2*,
which sends the request again in cycle *T+2*. This repeats until the
predictor answers or a redirect arrives. No ``pred_upd_valid`` is sent for
an unanswered request. ``pred_rsp_valid`` in a cycle that follows one
without ``pred_req_valid`` is ignored, so a predictor can also hold it high
as a level.

Pausing the stream
~~~~~~~~~~~~~~~~~~

Decode has no backpressure on the ``dec_`` ports. To pause the stream for
any length of time, for example during a back-end stall, hold
``pred_rsp_valid`` low. If it is low in every cycle from cycle *C* on, at
most three packets are sent in cycles *C* to *C+2* (packet 1 of one line
and both packets of the next), and none after cycle *C+2* until the
predictor answers again. Decode therefore needs room for three packets
beyond the cycle in which it lowers ``pred_rsp_valid``. When
``pred_rsp_valid`` is high again in cycle *D*, the first packet can follow
in cycle *D+2*. A lookup that misses during a pause still raises
``dec_miss``, which carries no micro-op.

Miss
~~~~

A miss stops the lookup. The block raises ``dec_miss`` once, in cycle
*T+3*, and latches the missing PC as the fill unit's start PC. It is
stopped from edge *T+1*, so the fetch address sampled at *T+1* is probed
at lookup edge *T+2* (see Takeover), before ``dec_miss`` is seen in cycle
*T+3*. It stays stopped until a redirect arrives or a takeover probe hits.
While stopped, ``dec_valid`` and ``pred_req_valid`` are low except for a
takeover.

Redirect
~~~~~~~~

A redirect sampled at edge *R* cancels every lookup in flight. From cycle
*R* on, no packet, ``dec_miss`` or ``pred_upd_valid`` of an older lookup is
seen, and ``pred_req_valid`` for an older lookup is low. The lookup of the
redirect PC reads its tags at edge *T* = *R+1* or *R+2*, whichever is a
lookup edge. Its first packet is therefore sampled by decode 5 or 6 cycles
after *R*, against the specification's limit of 6. A redirect also drops
the line that the fill unit is building and latches the redirect PC as the
fill unit's start PC, after the fill unit has used the retire group
sampled at *R* (see Fill). A redirect while the core domain is in reset is
ignored.

A redirect sampled during the reset walk is held, and a later one during
the walk replaces it. The held redirect is then taken as if it were
sampled at the first edge at which the block is ready, unless a redirect
is sampled at that edge, which replaces it. The first lookup edge after a
core reset is the edge after that first ready edge. Every line is invalid after the
walk, so its lookup misses and raises ``dec_miss`` with the redirect PC,
and the fill unit starts at that PC. A front end that waits for a packet
or ``dec_miss`` after its first redirect therefore gets an answer even when
it redirects before the walk has ended.

A redirect in the same cycle as a predictor response, a miss or a takeover
hit wins over all of them.

Takeover
~~~~~~~~

While the block is ready, stopped and lookup is enabled, it samples
``pred_fetch_valid`` and ``pred_fetch_pc`` at each edge *T-1* that
precedes a lookup edge *T*, and probes the tags with that PC at *T* unless
the fill unit uses the tag arrays at *T*. Fill has priority, and an
address that is not probed is dropped. A sampled address that was dropped
at one lookup edge reserves the next lookup edge, so the fill unit leaves
it free and the next sampled address is probed there. A loop that retires
at full rate is therefore still taken over, and fill writes about one
line every four cycles while the front end keeps offering addresses.
With ``pred_fetch_valid`` low, fill writes a line every two cycles. A probe that misses has no visible
effect. A probe that hits starts the lookup: it is exactly a lookup whose
tag read is at *T*, with ``pred_req_valid`` in cycle *T* telling the front
end to stop its own path. Its first packet is sampled by decode 5 cycles
after ``pred_fetch_pc`` was sampled.

Fill
----

The fill unit builds lines from the retire stream while the block is
ready, stopped, and fill is enabled. It drops retire groups until it sees
the first micro-op of an instruction whose PC equals its start PC, and
starts a line there. The first micro-op of an instruction is one whose
previous retired micro-op had ``ret_eoi`` set, or the first retired after
the core domain leaves reset. Every group retired from then on counts for
this, also one that the fill unit drops, such as a group retired during
the reset walk. It then builds lines back to back. Each line starts at
the exit 3 of the line before it.

Each new start PC, from a miss or a redirect, arms the fill unit, and it
stays armed until the line that starts at that PC is finished, whether
the lookup runs or not. From release 2.1 that includes a line that has
ended and waits for its finishing group, also when it is then dropped,
whether the lookup runs or not. Release 2.0 ends the armed state at the
line end when such a line is not kept. An instruction of more
than ``SLOTS`` micro-ops at the start PC ends the armed state in the group
that holds its first micro-op past the slots, where it drops its line
(see Line end rules). A start PC at a direct jump ends the armed state at
that jump, because the line that starts there holds no slot and is never
finished. When a takeover probe hit starts the lookup
again, the fill unit therefore keeps waiting for its start PC, or
completes the line that starts there, and then stops. A later line that
it is building when the lookup starts again is dropped. A miss of the same
PC while the fill unit is armed changes nothing, so a line that misses on
every pass of a loop is still filled when the retire stream lags the
lookup. A redirect or a miss of another PC replaces the start PC. Clearing
fill enable drops the line being built and ends the armed state. When fill
is enabled again while the block is stopped, the fill unit waits unarmed
for the start PC of the line that it was building or waiting for when fill
was disabled. A miss or redirect taken while fill is disabled replaces
that PC, and an invalidate-all that runs while fill is disabled replaces
it with the PC that the last miss or redirect latched. After a line that
had ended and waited for its finishing group when fill was disabled, the
PC that the unit waits for is not specified. A core reset leaves the fill
unit idle until the first miss or redirect.

From release 2.2, the retire group sampled at the edge at which the fill
unit takes a redirect or a miss, or at which the lookup starts, is used
first, with the fill unit's state as it was before. That edge is *R* for
a redirect sampled at edge *R*, *T+1* for a miss whose tag read is at *T*,
and *T+1* for a takeover hit whose probe reads the tags at *T*. The group
can finish the line that waits for its finishing group and any line that
it finishes, an armed line included, and these lines are written as at
any other edge. The redirect, miss or lookup start takes effect from the
group sampled at the next edge (*R+1* or *T+2*) on. A redirect or miss
drops the line that the group leaves unfinished, and the fill unit seeks
the new start PC from that next group, so a line at that PC never starts
in the group sampled at *R* or *T+1*. Whether the fill unit takes a miss
is decided from its state before that group, so a miss of the armed start
PC is ignored also when that group ends the armed state, and the stopped
fill unit then waits unarmed for the PC again.

When invalidate-all stops dropping retire groups (see Mismatch counts
and invalidation), the fill unit is armed again if fill is enabled. From
release 2.1 it waits for the PC that the last miss or redirect latched,
also when a dropped rest (see Line end rules) had left it waiting for
another PC. No line is resident after the walk, and a stopped lookup still
stands at that PC, so filling from there rebuilds the lines that a
takeover probe or the next redirect to that address finds first, as after
the miss itself. Release 2.0 does not say which PC it waits for.

A retire group is the set of valid lanes in one cycle, contiguous from
lane 0 and in program order. An instruction may span retire groups.

Line end rules
~~~~~~~~~~~~~~

Micro-ops take slots in program order, and direct jumps take none. A line
ends:

* after the instruction that holds its third conditional branch,
* after the instruction that holds a return, an indirect branch or a
  serializing micro-op, which stays in the line,
* at a direct jump, which is folded out, so the line exits to the jump's
  target,
* before an instruction that does not fit in the slots that are left,
* on a redirect, in which case the partial line is dropped.

A line ends only at an instruction boundary. Direct jumps that follow a
line end belong to no line, and exit 3 is the PC of the first micro-op
after them. An instruction with more micro-ops than ``SLOTS`` drops the
line that it starts, and the next line starts at the instruction after it.
A line with no slots is never written. In particular, a line whose start PC
is a direct jump (after a miss or redirect to that address) holds no slot,
and the next line starts at the first micro-op after the jump that is not
a direct jump.

The retire group that finishes a line is the one that holds the first
micro-op after the line that is not a direct jump, and exit 3 is known
from then on. A line that ends before an instruction that does not fit is
the exception. It is finished by the group that holds the first micro-op
of that instruction past the slots, which is a later group than the one
that holds the instruction's first micro-op when the instruction spans
groups. For example, a 10-slot line followed by an 8-micro-op instruction
retired as 4 and 4 micro-ops, 30 idle cycles apart, is finished by the
second of those groups.

A retire group can finish more than one line. After each line that it
finishes, the fill unit looks at the rest of the finishing group. For a
line that ends before an instruction that does not fit, the rest begins
at that instruction's first micro-op, even in an earlier group, and runs
to the end of the finishing group. For any other line it begins past the
direct jumps that follow the line end. No rest is checked when the
finishing group is a later group than the one that holds the line's last
micro-op, where a direct jump that ends the line counts as its last
micro-op. The first micro-op of the finishing group that is not a direct
jump then starts the next line. A line that ends before an instruction
that does not fit is always checked. If the rest holds another line end
(a direct jump, a return, an indirect branch, a serializing micro-op, or
three conditional branches), it is dropped, and the fill unit waits
unarmed for an instruction whose PC is the exit 3 of the finished line. A
takeover hit therefore stops it, and no line at that exit is then built.
Otherwise the rest starts the next line.

From release 2.1, every direct jump, return, indirect branch, serializing
micro-op and conditional branch of the rest counts, including those of an
instruction that continues into the next group. For example, a group
holds a return that ends a line, conditional branches at 0x108 and 0x10C,
and the first two micro-ops of a three-micro-op instruction at 0x110
whose second micro-op is a conditional branch. Its rest holds three
conditional branches, so the rest is dropped and the fill unit waits for
0x108. Release 2.0 counts only the instructions of the rest that end in
the finishing group, here two branches, and starts a line at 0x108.

An instruction with more micro-ops than ``SLOTS`` is handled in the group
that holds its first micro-op past the slots. If it ends in that group,
the rest of the group past it and the direct jumps after it is checked in
the same way, and the fill unit then waits for the instruction after it.
When that group also finishes the line before the oversize instruction,
only this rest past the oversize instruction is checked.

Line write
~~~~~~~~~~

A finished line waits in one of two line buffers from the edge after the
one that samples its finishing group until its tag write. A finished line
is written unless one of these holds:

* (a) another finished line waits in some cycle from the edge that
  samples the group holding the line's first micro-op up to and including
  the edge that samples its finishing group,
* (b) the line holds the fifth or a later conditional branch of one retire
  group, counting every conditional branch of the group,
* (c) the group holding the line's first micro-op finishes two other
  lines.

A line under (b) is always dropped. A line under (a) or (c) may be
dropped, and which ones are is not specified, because the fill unit keeps
each micro-op at a slot position that both buffers share and whether a
line can be stored depends on where the lines before it lie. Finished
lines are written whether the block is stopped or running, and a redirect
does not drop them. Invalidate-all drops them (see below).

From release 1.1, register 8 (``drops``) counts every finished line that
the fill unit drops under (a), (b) or (c). A line that is never finished
is not counted. That covers a line with no slots, the line that an
instruction of more than ``SLOTS`` micro-ops starts, a partial line, and
the retire groups dropped while fill is disabled, during invalidate-all or
while the core domain is not ready. A line that has ended but whose
finishing group has not yet been sampled is not finished either. It can be
lost, and is then neither written nor counted, at a redirect, at a miss
that the fill unit takes, when fill enable is cleared, at invalidate-all,
when the lookup starts while the fill unit is not armed, and at a core
reset. The retire group sampled at the edge at which the fill unit takes
a redirect, a miss or the start of a lookup still finishes it (see Fill).
A finished line that waits and is then dropped by invalidate-all, or lost
at a core reset, is not counted either. Apart from these lines,
``fills`` plus ``drops`` equals the number of finished lines that hold at
least one slot. Check that sum rather than either counter alone, because
which lines under (a) and (c) are dropped is not specified.

The drop of a line whose finishing group is sampled at edge *E* is added
to ``drops`` at edge *E+3*. A read accepted at edge *E+3* returns the old
count, and one accepted at edge *E+4* or later returns the new count. At
most two drops are added at one edge (for example a line that ended with
one group and a line that starts in the next group and is finished by
it), so ``drops`` can step by two. When a write that clears ``drops`` is accepted
at edge *E+3*, the clear wins and that drop is lost. A core reset clears
``drops``, and the drop is lost when the core domain is in reset at edge
*E+1*, *E+2* or *E+3*. A reset of the register domain alone leaves
``drops`` counting.

You can place the acceptance edge of a register access only to within
about one ``core_clk`` cycle, because the request crosses into
``core_clk`` through two synchronizer flops. A read accepted within a
cycle of the edge that adds a drop can therefore return either the old or
the new count, and a clear sent while lines are being dropped can land on
either side of a drop.

The write first probes the tags for the line's start PC. It reuses the way
that holds that start PC, else the lowest-numbered invalid way of the set,
else the pseudo-LRU way. A lookup sees either the whole old line or the
whole new line, never a mix. A line is visible to every lookup or probe
that reads the tags after the line's tag write. Writing a line clears its
mismatch count. The order between a write and a lookup of the same set and
way is free, apart from that.

The tag write of a finished line that is not dropped comes at most 11
edges after the edge that samples its finishing group (see Line end
rules). This holds with the lookup stopped or running, with takeover
probes offered, and with the other buffer's line written first. Each threshold
invalidation in that time adds 2 edges, and each redirect or takeover hit
adds 8, because it can cancel a write that began while the lookup was
stopped. Invalidate-all drops a line whose write has not begun, and a
core reset drops every finished line.

Pseudo-LRU
~~~~~~~~~~

Each set has a three-bit tree. Bit 0 points to the half (ways 0 and 1, or
2 and 3) to replace next, and bits 1 and 2 point within each half. A
lookup hit and a line write make the tree point away from the way used.
Whether a hit that a redirect cancels before its packets moves the tree
is free, and the counters count only what is seen at the ports.

Mismatch counts and invalidation
--------------------------------

Each line has a two-bit mismatch count. A delivered mismatching line
increments its count, saturating at 3. When the new count exceeds the
threshold in the control register, the line is invalidated and its count
cleared, unless the fill unit has written that way since the lookup read
its tags, in which case the invalidation is dropped. A lookup of the same
line in the next two cycles sees the new count. The invalidation takes
effect for every lookup that reads the tags four or more cycles after the
mismatching lookup's tag read, because it has priority over fill and
invalidate-all on the tag arrays. With threshold *t* (0 to 2), a line that
mismatches on every lookup is invalidated by mismatch number *t* + 1.
Threshold 3 never invalidates.

Invalidate-all clears the valid bit of every way, one set per free tag
cycle. The walk steps only at edges that are not lookup edges and that
threshold invalidation leaves free. It therefore never takes a tag cycle
from a lookup or a takeover probe, and its 32 steps take about 64 cycles
or more. The write that starts it is acknowledged only after the walk has
ended, and no line that the fill unit built from micro-ops retired before
the acknowledge is valid after it:

* A line write that has begun when the command is accepted is completed
  first, and the walk starts after it. A write that a redirect or
  takeover hit cancels (see Line write) is no longer under way, so its
  line is dropped with the line buffers. While the lookup is stopped, only
  a redirect sampled at the edge after the acceptance can cancel a write
  whose probe was in the acceptance cycle.
* The fill unit then drops both line buffers and the line that it is
  building. From release 2.2 it drops retire groups from the start of the
  walk until the core domain has seen ``reg_req`` fall and has lowered its
  acknowledge, which is before ``reg_ack`` falls. If ``reg_req`` falls
  before the walk ends, in a reset of the register domain, it drops them
  until the walk ends. No line is written in that time.
* The fill unit is then armed again and waits for its start PC, as after
  a miss. From release 2.1 that is the PC that the last miss or redirect
  latched (see Fill).

Invalidate-all does not stop the lookup. Lookups during the walk may hit
lines not yet cleared, and a lookup that reads the tags after its set was
cleared misses.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the
block raises ``reg_ack`` when the access is done (with ``reg_rdata`` valid
for a read), you lower ``reg_req``, and the block lowers ``reg_ack``. Keep
the inputs stable while ``reg_req`` is high. A new request may start once
``reg_ack`` is low.

The request crosses into ``core_clk`` through two synchronizer flops and
the acknowledge returns through two. At the rated clocks, ``reg_ack``
rises within 4 ``reg_clk`` cycles after the edge that samples ``reg_req``
high, and falls within 4 after the edge that samples it low. This holds
while the core domain is ready, no invalidate-all runs and no reset is
under way or has just ended.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - address
     - name
     - access
     - fields
   * - 0
     - control
     - read, write
     - bit 0 lookup enable (reset 1), bit 1 fill enable (reset 1), bits 3:2
       mismatch threshold (reset 2); other bits read 0
   * - 1
     - invalidate
     - read, write
     - write bit 0 high to start invalidate-all, acknowledged when it has
       ended; bit 0 reads 0
   * - 2
     - status
     - read
     - bit 0 ready, bit 1 running (not stopped)
   * - 4
     - hits
     - read, write
     - lines delivered
   * - 5
     - misses
     - read, write
     - lookups that missed, takeover probes not counted
   * - 6
     - mismatches
     - read, write
     - delivered lines with ``dec_mismatch``
   * - 7
     - fills
     - read, write
     - lines written by the fill unit
   * - 8
     - drops
     - read, write
     - finished lines that the fill unit dropped, see Line write (from
       release 1.1)

Counters are 32 bits and wrap. A write to a counter clears it, whatever
the data. A hit, a miss or a mismatch is added at the edge at which decode
samples the packet 0 or the ``dec_miss`` that it counts. A read accepted
at that edge returns the old count, and one accepted at a later edge
returns the new count, as for ``drops`` (see Line write). Other
addresses read 0 and ignore writes, and are acknowledged.

With lookup disabled, every lookup misses, whatever the tags hold, and no
takeover probe starts. A running block therefore stops at its next lookup
and raises ``dec_miss`` with that lookup's PC on ``dec_next_pc``, and a
redirect is answered with ``dec_miss`` and the redirect PC, with the
timing of a miss. These lookups count as misses, and the fill unit latches
their PCs as after any miss, so the front end always learns where to
fetch. With fill disabled, retire groups are
dropped. A write that changes an enable takes effect from the next
lookup edge, and a fill unit that is enabled again builds from the retire
group sampled at the edge after it.

Resets and the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No transfer is accepted while the logic behind the port is in reset.

* While ``reg_rst_n`` is low, or until the register domain has left reset,
  ``reg_ack`` is low and requests are ignored. A request that is raised
  in the reset and held high is served once the domain has left reset.
  After the register domain leaves reset, ``reg_ack`` stays low until the
  core domain's acknowledge has been seen low, so that an acknowledge of a
  transfer from before the reset is never taken for a new one. A request
  raised in the first ``reg_clk`` cycle after the reset ends is then
  served normally.
* From release 2.2, the acknowledge of an invalidate-all write is owed
  only while the core domain sees its request high. If a reset of the
  register domain lowers ``reg_req`` during the walk, the walk still runs
  to its end and no acknowledge is given for it. A request raised after
  that reset waits until the walk has ended and is then served normally,
  so a read returns the register and a write is performed. ``reg_ack``
  therefore never rises for a request that has fallen.
* While the core domain is in reset or walking its sets, a new request is
  not accepted and ``reg_ack`` stays low. It is served once the block is
  ready, so a request raised in the first cycle after the walk ends
  completes normally.
* A transfer that the core domain has accepted before a core reset
  completes. ``reg_ack`` rises and falls as usual, and a read returns the
  data captured when the request was accepted. A write accepted before
  the reset has been performed, and the reset then clears the register.
  An invalidate-all write whose walk the core reset cuts short is
  acknowledged at once if its request is still high, because the reset
  walk clears every line.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - fill write and lookup on one set and way
     - the lookup sees the whole old or the whole new line, decided by
       whether the line's tag write comes before the lookup's tag read
   * - threshold invalidation and fill of the same way
     - a fill write after the mismatching lookup's tag read wins, and the
       invalidation is dropped
   * - invalidate-all during traffic
     - lookups continue, each hits or misses by the state of its set when
       it reads the tags; a line write in progress completes before the
       walk, buffered and partial lines are dropped, and the write is
       acknowledged after the walk with no line valid
   * - lookup enable cleared while lines are delivered
     - the lookups in flight complete, and the next lookup misses with
       ``dec_miss`` and its PC
   * - redirect during the reset walk
     - held, and answered after the walk with ``dec_miss`` and its PC
   * - miss of the PC that the fill unit is armed for
     - no effect on the fill unit, which keeps waiting or building
   * - ``pred_rsp_valid`` held low while lines are delivered
     - at most three packets follow, then none until it is high again
   * - redirect and a lookup in flight
     - the redirect cancels the lookup in every cycle, see Redirect
   * - redirect, miss or lookup start and a retire group at the same edge
     - the group is used first, with the fill unit's state from before,
       see Fill
   * - takeover probe and fill
     - fill has priority on the tag arrays and the probe is dropped, but a
       dropped probe reserves the next lookup edge for the next one
   * - register access during a reset
     - see Resets and the register port
   * - predictor not answering
     - the request repeats every two cycles until answered or redirected
