Lowick-LB design review
=======================

The plan was reviewed against the requirements before design work began,
by readers who had no part in it and who worked concrete cases through
it. Each finding below has its failing case, its severity, the fix that is
now in the design, and the testbench run (``+test=NAME``), script or
layout run that covers it. The testbench runs are listed in
``design.json`` and run by the sign-off command's bench check.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The kit's model of ``fakeram_32x46`` ORs each write into the old
       word. From a random power-up the reset walk cannot clear the valid
       bits, a replaced tag becomes old OR new, and an invalidation never
       takes effect.
     - high
     - Own plain-write models of both macros, named in the sign-off
       configuration.
     - ``reset`` (random SRAM contents, then lookups that must miss);
       gate simulation from random starts (sign-off ``gatesim``); the
       four-state reset check
   * - R2
     - After a miss the lookup restarted only on a redirect, and fill
       started lines at arbitrary offsets, so a loop entered on the
       predicted path was never served.
     - high
     - ``pred_fetch_valid`` and ``pred_fetch_pc`` let the stopped block
       probe its tags and take over on a hit. Fill starts lines at the
       latched miss or redirect PC.
     - ``takeover``, ``workload``
   * - R3
     - The mismatch count shared the tag word and was written back two
       cycles after the read. A one-line loop lost increments, and a
       count write after a fill restored the old tag over the new line.
     - high
     - Counts in 256 flops, cleared when fill writes the way. Tags are
       written only by fill, threshold invalidation, invalidate-all and
       the reset walk. An invalidation whose way was rewritten after the
       read is dropped.
     - ``mismatch`` (one-line loop invalidated after exactly the
       threshold count, invalidate-all during mismatching traffic),
       ``fill_race`` (fill and threshold invalidation of one set and way
       in consecutive cycles)
   * - R4
     - The tag arrays had one free cycle per line, but a fill needs a
       probe and a write, so one line buffer was overrun by the third
       line.
     - medium
     - Fill builds lines only while the lookup is stopped, and then
       writes a line in two tag cycles. Two line buffers.
     - ``fill_rate`` (retire at 8 micro-ops a cycle after a miss, every
       finished line written and later hit)
   * - R5
     - The predictor was never told how many of its three directions a
       line used, so its speculative history drifted off the fetched
       path.
     - medium
     - ``pred_upd_valid`` and ``pred_upd_count``, one cycle after the
       direction compare.
     - ``branches`` (lines with 0 to 3 branches, a mismatch at each)
   * - R6
     - A late predictor response after a redirect was paired with the
       next lookup.
     - medium
     - Responses are positional, and an unanswered request is sent again.
     - ``predictor`` (``pred_rsp_valid`` low for several cycles, with a
       redirect during the wait)
   * - R7
     - The register port accepted transfers while its logic was in reset,
       and a core reset during a read let ``reg_ack`` rise with reset
       data.
     - high
     - Request, address and data are registered under ``reg_rst_n`` and
       only those flops cross. The core-side acknowledge and read-data
       hold flops are not cleared by a core reset. ``reg_ack`` stays low
       after a register-domain reset until the core's acknowledge is seen
       low. The acknowledge of an invalidate-all is owed only while its
       request is seen in the core domain, so a request raised after a
       register-domain reset during the walk waits for the walk and is
       served normally, and no acknowledge rises without a request.
     - ``reset`` (each reset alone in mid-transfer and mid-traffic, an
       access in the first cycle after each reset ends, and ``owed_ack``:
       a register-domain reset 0 to 3 core cycles into an invalidate-all,
       then a read and a write, and no ``reg_ack`` without a request at
       the walk's end or at a core reset), ``registers``
   * - R8
     - An instruction with more micro-ops than a line produced a zero-slot
       line that looped the front end, or a truncated instruction.
     - high
     - No zero-slot line is written. The oversize instruction drops the
       line that it starts, and the next line starts after it.
     - ``long_instr`` (``SLOTS`` + 1 micro-ops, and exactly ``SLOTS``)
   * - R9
     - The flop estimate left out named registers and taps, so an outline
       built from it would be over 52% utilized.
     - high
     - Estimate raised to about 5,700 flops, taps counted, outline fixed
       at RTL freeze from the measured area.
     - floorplan check script on the placed design (utilization)
   * - R10
     - Over the slot array M6 is the only free horizontal layer, so the
       fill bus and the packet data cannot both cross the columns, and
       the west pins do not fit on M4 alone.
     - medium
     - Row gaps carry the fill data on M2 and M4, only the 512 packet
       bits cross the east columns, and west and east pins use M4 and
       M6.
     - global route with no overflow, congestion map in the run record
   * - R11
     - The insertion delay target of 350 ps is missed with RVT clock
       buffers and the platform's clock wire estimate.
     - medium
     - LVT clock buffers and clock wires estimated on M5.
     - insertion delay and skew script over all flops and the 24 macro
       clock pins at the slow corner

The one-cycle budgets at the slow corner, the I/O budgets, the
fetch-to-first-packet count, the macro area, static IR at the stated
macro powers, the SLVT share and the scan chain split were worked through
without a finding.

Results
-------

Every testbench run above passes on the current RTL, in Verilator as the
sign-off command runs it and in the four-state simulator. The layout
findings were checked on run ``full-8``, the closing layout:

.. list-table::
   :header-rows: 1

   * - id
     - result
   * - R9
     - utilization 52.2% after placement in the outline derived at RTL
       freeze (51.9% in ``full-3``, before the second review's changes)
   * - R10
     - the first global route has three gcell edges one track over their
       adjusted capacity, and its repairs end with three (each still has
       free tracks), so the run does not meet "no overflow"; the detailed
       router then finishes with no violation. Ten attempts are listed in
       the record "Global route congestion in the slot array".
   * - R11
     - 248.8 ps of insertion delay and 45.0 ps of skew over every flop and
       the 24 macro clock pins at the slow corner, with the extracted wires
       read back. Earlier runs were timed without them (175 ps and 46 ps
       for ``full-5``), which the clock check no longer does.

Second review
-------------

A second reading of the plan against the requirements worked five more
cases through it. Each held for the plan as it then stood, and the fix is
now in the specification, the reference model and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A direct jump folded in mid-line (0x1000 add, 0x1004 jmp 0x8000,
       0x8000 load) left decode no way to learn the load's PC, because a
       slot holds only the micro-op and ``dec_pc`` is the line's start. A
       fault on the load would report 0x1004, and the core could not drive
       the right ``ret_pc`` when it retired.
     - high
     - A direct jump still takes no slot but ends the line, and exit 3
       skips it, so a line never holds a jump and every micro-op's PC
       follows from ``dec_pc`` and the predicted directions (interface,
       "Micro-op PCs").
     - ``branches`` (micro-op PCs recovered across mid-line and chained jumps, and a fill that starts at a jump)
   * - S2
     - During a 200-cycle back-end stall in a loop at full rate, decode has
       no backpressure and the plan named only a redirect to stop the
       stream, so a decode queue of any depth overflows.
     - high
     - No change to the design: an unanswered predictor request is
       repeated and nothing is delivered, so holding ``pred_rsp_valid``
       low pauses the stream. The interface now states this and bounds
       the packets that follow at three.
     - ``predictor`` (``pred_rsp_valid`` low for 200 cycles in a loop at full rate)
   * - S3
     - A loop of a resident line A and a missing line B, with a retire
       latency of 20 cycles: the takeover at A restarts the lookup before
       B retires, fill stops, B misses again, and the same phase repeats
       on every pass, so B is never written.
     - medium
     - After a takeover the fill unit stays armed for its start PC until
       that line is finished, a miss of the same PC does not restart it,
       and the line is written in free cycles while the lookup runs.
     - ``takeover`` (two-line loop with the second line missing, at three retire lags)
   * - S4
     - A finished line of old micro-ops waits in a line buffer when
       software writes invalidate-all after changing the code. The walk
       clears the set, the buffered line is written after it, and the
       next lookup hits the old micro-ops.
     - high
     - A line write in progress completes, then both buffers and the
       partial line are dropped, retire groups are dropped from the start
       of the walk until the handshake of the register write has ended in
       the core domain, and the write is acknowledged only after the walk.
     - ``mismatch`` (invalidate-all with a line waiting in a buffer, and during a fill at full rate)
   * - S5
     - Clearing lookup enable while a loop is delivered stopped the block
       without ``dec_miss``, so the front end, told to stop its own path,
       never learned where to fetch. A redirect during the reset walk was
       ignored the same way.
     - high
     - With lookup disabled every lookup misses and raises ``dec_miss``
       with its PC. A redirect during the walk is held and answered when
       the walk ends.
     - ``registers`` (lookup enable cleared while a loop runs, redirect while disabled), ``reset`` (two redirects during the walk)

The phases for S1, S3, S4 and S5 failed on the RTL before the fixes, and
the phase for S2 passed, because the design already paused on an
unanswered request. Every phase passes on the current RTL in both
simulators. The run record "Second review cases" gives the failing lines
and the figures.

Release 1.1 review
------------------

Release 1.1 adds the dropped-line counter (register 8) as a functional
ECO on the released layout. Its plan (the register, its event, and the
ECO method) was given with the requirements to a reviewer who had no
part in it, as the RTL and the ECO scripts were begun, and its findings
changed both. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Eight returns in one retire group while another finished line
       waits would finish eight lines in one cycle, all dropped, so a
       two-bit drop count would undercount.
     - high
     - Under the Line end rules a rest of a group that holds a further
       line end is dropped without starting a line, so one group
       finishes at most two lines, and at most two drops count at one
       edge. The count is two bits wide.
     - the model's random runs (no group finishes more than two lines,
       two drops at one edge seen 3,844 times) and its two-drop test;
       the patched bench's two-drop case in ``fill_rate``
   * - E2
     - The plan put the fill unit's new flops under the counter's clock
       gate, which opens on a non-zero count only, so the count would
       never be captured.
     - high
     - Only the 32 counter flops sit behind the new clock gate. The fill
       unit's eight new flops are clocked from the core clock tree's
       leaf nets beside them, as the resynthesized netlist clocks them.
     - the ECO's clock report, the equivalence check of ``signoff-eco1``
   * - E3
     - ``fills + drops`` equals the finished lines only while no waiting
       line is purged or lost at a reset, and the two counters are read
       and cleared at different times.
     - medium
     - The specification lists the lines that are neither written nor
       counted. The model checks every count at its edge, and the bench
       checks the sum only where no line waits.
     - model tests of the identity with invalidate-all; the patched
       bench's identity checks
   * - E4
     - An unreset drop register could count after a reset a drop made
       before it, and start unknown.
     - medium
     - Every new fill unit flop is reset with the core reset, and a drop
       whose counting is under way when the reset takes effect is lost.
     - model test of a reset within three edges of a drop; the patched
       bench's core reset case; the reset check on the ECO netlist
   * - E5
     - The plan gave the read timing at an internal edge that the
       register port cannot see.
     - medium
     - The specification says that a read or clear accepted within
       about a cycle of a drop may fall on either side of it.
     - the patched bench's clear sweep, which finds the acceptance edge
       from reads before judging each clear
   * - E6
     - The frozen checks would fail on objects that the plan did not
       list (new cones, repair cells, the changed clock and scan nets),
       and a goal set from the synthesis difference would be too small,
       since the read select is copied whole.
     - medium
     - The frozen table's exceptions name every class of new or removed
       cell with its reason, and the goals come from the cones as
       copied, with the repair cells on top.
     - ``signoff-eco1`` frozen and goals checks
   * - E7
     - Repairs limited to hold and slew on new nets leave setup and
       capacitance unrepaired, and new loads on released nets change
       timing elsewhere.
     - medium
     - The ECO repairs setup, hold, slew and capacitance on new and
       touched nets, then times the whole block in both modes at both
       corners.
     - ``make eco1-timing``; ``signoff-eco1`` slack and electrical checks
   * - E8
     - A new cell on a filler site can sit under released M1 and M2
       wires.
     - medium
     - Fillers are taken out first, the new cells are legalized among
       locked cells, and the router repairs the nets around them.
     - the ECO's route report (no violation); ``signoff-eco1`` drc
   * - E9
     - The shortest chain (47 flops) is the ``reg_clk`` chain, so core
       flops stitched into it would cross domains in shift.
     - medium
     - The new flops join a ``core_clk`` chain, chain 7, which grows from
       776 to 816 flops.
     - ``make eco1-scan-shift``
   * - E10
     - CI has no plan for the new level, and the ECO's database needs the
       full release 1.0 route.
     - medium
     - CI runs the patched bench, coverage and mutants, and the early
       constraint check on the patched netlist, beside the release 1.0
       steps. The ECO itself runs in ``make signoff``.
     - CI
   * - E11
     - "Rebuilds exactly" had nothing to compare with.
     - low
     - The final DEF's checksum of release 1.0 is committed, and ``make
       signoff`` compares it.
     - ``make release-check``
   * - E12
     - Zero-slot lines, the counter cone's boundary at the new fill
       register, and the views of release 1.1 were not covered.
     - low
     - A line with no slot is not counted, the cone stops at every
       register, new ones included, and ``make eco1-handoff`` writes the
       views from the ECO's database.
     - model tests; ``make eco1-handoff-check``

Two questions were answered from the released design: a read of address 8
returned 0 and a write to it was ignored before release 1.1, because every
address bit is decoded, and the two equivalence checks compare the ECO's
netlist with the resynthesized patched RTL (``equiv``) and with the
patched RTL (``rtl``).

The make targets and CI steps that this table names for release 1.1
(``make eco1-*``, ``make release-check`` and the patched bench in CI) are
those of its commit, ``cba9945``. Release 2.0 folds the patches into the
RTL and takes them out of the head, and the ECO scripts stay for reuse
(``eco/README.rst``, "Functional ECO").

Release 2.0 plan review
-----------------------

The plan for the 1 GHz grade and its limits were reviewed against the
requirements by a reader with no part in them, who looked for faults
against the budgets. Its four findings are fixed in the plan, and each
has the run or check named below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The path classes were taken from release 1.0, but release 2.0
       starts from release 1.1's RTL, in which the lane PC source of a
       slot clock gate's enable, the drop decision and a statistics
       counter's carry had +6, +24 and +60 ps at 1,176 ps, about -170,
       -152 and -116 ps at 1,000 ps, and the last two had no class and no
       lever.
     - serious
     - The classes are rebuilt from release 1.1, with the drop decision
       and the counters added, each with a lever that keeps its cycle at
       the ports.
     - run ``base-1`` ("Baseline at 1 GHz"), which recorded every class
       before any change, and setup at SS in the closing sign-off run
       ``signoff-9``
   * - G2
     - Moving a slot clock gate lower in the tree recovers at most its
       lead of about 125 ps less the gate's own delay, which leaves the
       lane PC source at -45 ps or worse.
     - serious
     - Every source of the enable (lane PC compare, mode, lane valids,
       start) is restructured in the fill unit, with a budget for each
       source set before the change.
     - the per-source slack tables of runs ``base-1`` and ``fill-3``
       ("Fill unit restructure for 1 GHz", ``flow/source_slack.tcl``);
       the locked testbench and the fill unit fuzz, unchanged in outcome;
       the lockstep check against release 1.1's RTL; the unit proofs of
       the control, lookup and path units
   * - G3
     - The macro powers for IR were 850 MHz figures, and the bench ran
       ``core_clk`` at 1.176 ns unless told, so the activity for power
       and the register crossing ratio stayed at 850 MHz.
     - minor
     - The limits scale the macro powers to 2.36 and 1.18 mW, and the
       bench runs at 1.0 ns. Its ``mismatch`` and ``random`` runs hold
       only at the 850 MHz ratio and run at 1.176 ns, listed in the
       pending list.
     - the IR check of ``signoff-9``; the bench runs of ``design.json``
       with the register port's resets and accesses at 1.0 ns
       (``registers``, ``reset``); runs ``ratio-1`` and ``ratio-trace``
       ("Testbench runs at a 1.0 ns core clock")
   * - G4
     - The plan's 800 flops per chain was out of date (release 1.1 has
       816 on chain 7), and spare flops and added registers could take a
       chain to about 960 of 1,000.
     - minor
     - The chains are balanced again for release 2.0, every register
       counts against 1,000 before the floorplan, and the spare flops are
       left off the chains.
     - the chain count before the floorplan (``make chain-budget`` and
       its bad case), the floorplan check's chain lengths, and the scan
       shift simulation through every chain on the netlist of
       ``signoff-9``

Release 2.0 review
------------------

The restructured RTL of release 2.0 (the fill unit, control, lookup, path
match, storage and top level) was reviewed against release 1.1's RTL as
folded, the requirements, the design plan's section on the 1 GHz grade
and the interface specification, by a reader who had no part in the
changes. The claim under review is that every port-visible event keeps
its cycle, that the changes close the 1 GHz budgets and that every chain
stays within 1,000 flops. Each case below was worked through the changed
logic cycle by cycle against the old logic, and then run in simulation
where it could be.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The fill unit's budget gives each enable source its deficit plus
       30 ps for routing. At the clock tree stage of run ``fill-3``, 12
       endpoints stay below +30 ps: the retire ports into
       ``slot_ahead``, ``ring_ahead`` and ``slot_counts`` (+27.2 ps),
       ``start`` into a ring gate (+28.6 ps) and ``start`` into
       ``start_branch`` (+29.1 ps), up to 2.8 ps short. Synthesis still
       estimates the clock missed by 150 ps, and no routed, extracted or
       sign-off timing exists, so the changes are not yet shown to close
       the 1 GHz budgets.
     - medium
     - Setup repair after the clock tree and after global routing closes
       the last picoseconds, with SLVT cells offered to a second pass
       alone. In ``signoff-9`` the slot gate enables have +32.0 ps at the
       clock tree and +40.3 ps after routing with the sign-off
       extraction, and the worst path of the block, a retire port into
       ``ring_ahead``, +33.9 ps at SS in the sign-off command.
     - the per-source slack tables of ``signoff-9`` ("Release 2.0"), its
       setup at SS

   * - V2
     - Each statistics counter's ``high_next`` (28 flops, 140 in all) is
       clocked by the free-running ``core_clk``, outside the counter's
       clock gate, so it is clocked in every cycle without an event,
       while the specification places the statistics counters behind
       clock gates. Its function is not affected. Clocking it from the
       counter's gated clock would keep the carry correct, because the
       event before a carry is never itself a carry or a clear.
     - minor
     - None. The 140 flops stay on the free-running clock, so that the
       increment is right in every cycle whatever the history of events,
       registers preset by the lockstep check included. They are 2% of
       the block's flops and add no path.
     - the lockstep check (``make lockstep``), which presets the counters
       near a carry
   * - V3
     - The run record "Control, lookup and storage paths at 1 GHz"
       spreads the 6,628 registers as about 737 a chain over 9 chains.
       The ``reg_clk`` chain holds only the 47 ``reg_clk`` flops, so the
       eight ``core_clk`` chains carry about 6,581 / 8 = 823 each, the
       figure of the fill unit's run. The limit of 1,000 still holds.
     - minor
     - The record is corrected.
     - the chain count before the floorplan and the floorplan check's
       chain lengths on the 2.0 netlist

Checked without a finding, by working the cases through both RTLs and,
except where noted, in the simulations below:

* the statistics counters, with a carry from 15 to 16, from 0x0FFFFFFF
  to 0x10000000 and from 0xFFFFFFFF to 0, a clear in the cycle of an
  event, a step of 3 on consecutive cycles, and a reset (after a carry
  the low part holds at most 2 and needs at least four more events to
  carry again, and a clear or reset leaves it at 0),
* ``invalidate_select`` against the old ``invalidate_write`` and
  ``invalidate_way``, with the way rewritten in the cycle before, the
  cycle of and the cycle after the lookup's tag read, with and without a
  redirect,
* ``pred_req_valid`` from the copied tag and lookup flag on lookups,
  takeover probes and fill probes, and after a redirect,
* ``pred_upd_valid`` as its own flop across a redirect and a reset, and
  the next index formed per direction pattern,
* ``line_set`` when one line write follows another, after a dropped pair
  write, and while ``line_pc`` changes in idle cycles,
* the fill unit's registered counts and log positions with ``accept``
  low, at reset, on a redirect, with a group that starts with a jump and
  with an instruction that spans two groups,
* the position sums at wrap-around (16 slots, and 12 slots by reasoning
  only), the seek sums, the end-place tables and the four drop flags
  under a core reset,
* the resets and clock gates of every new register (each is reset where
  its old equivalent was, or loaded before use, and none sits behind a
  gate whose enable misses it),
* the Timing budgets table, the port shares, the crossing bound and the
  macro powers for IR, recomputed.

The locked testbench's twelve runs were built with release 1.1's RTL
running beside the new RTL on the same inputs. Once both copies were
ready, every output port, the five counter values, the fill unit's line
outputs and every SRAM enable, write, address and write data were
compared in every cycle. Every run passed, and the only differences were
don't-care data (lanes with ``dec_valid`` low, and the word of an absent
branch) in the first cycles after the random power-up of the random run.
At 1.0 ns the ``mismatch`` and ``random`` runs fail, with no difference
between the two RTLs, so those failures are not caused by the changes. A
lock step of ``lb_ctrl`` alone against release 1.1's, over 8 million
cycles of random inputs, half of them with the counters preset near a
carry, gave no difference over 335,000 invalidations. Of these, 22,000
were dropped for a write-over, which is the case that no testbench run
reaches.

Not run in this review: routing, extraction, hold, equivalence, the
four-state simulator and scan shift. The plain ``make bench-verilator``
build was stopped to keep within the thread limit, so its twelve runs
were taken from the lock-step build, which holds the locked testbench
unchanged.

Release 2.1 plan review
-----------------------

The plan for release 2.1 (the group rest and restart fix as a metal-only
ECO on release 2.0's layout) was reviewed against the requirements and
release 2.0 as landed, by a reader who had no part in it. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With one frozen table for metal-only, a new register or a rewired
       spare that misses setup at SS (spares are fixed and cannot be
       sized) falls back to release 1.1's all-layer method, whose new
       cells fail ``base_layers``, ``clock_tree`` and ``cells_added = 0``.
     - serious
     - Two frozen tables, ``signoff/lowick_lb_eco2_metal.toml`` and
       ``signoff/lowick_lb_eco2_all_layer.toml``, chosen by the variable
       ``method`` of the ECO's configuration, with the reason in the run
       record.
     - the ECO's sign-off run (``signoff-eco2``) with the table that
       "Release 2.1" in ``runs/`` names, its ``frozen`` check and goals
   * - F2
     - A restart PC chosen "for function" may need a new 48-bit input to
       the start mux (about 48 AO22 and wires across the block, against
       48 spare AO22 in all).
     - serious
     - The restart PC is the one that the last miss or redirect latched
       (``home_pc``), which release 2.0's start mux already loads, so
       the fix changes the specification and the model only.
     - the patched bench's restart case in ``registers`` (passes on both
       releases, and fails on a copy that restarts from ``start``); the
       ``restart`` class of the fuzz, empty on release 2.1
   * - F3
     - ``make signoff`` ran the fuzz once, on release 2.0's fill unit with
       one list, so either release's run failed and 2.1's unit was never
       fuzzed.
     - serious
     - Release 2.0 keeps its model reading and list, release 2.1 has its
       own (``--release 2.1``, ``known_misses_2_1.txt``), and the fuzz and
       the lockstep check run once per release.
     - ``make signoff``'s own checks ``fill-fuzz-long`` (release 2.2,
       at 16 and 12 slots) and ``lockstep-long`` (2.2 against 2.1), and
       CI's short forms. Release 2.1 ran its own at commit ``a20d991``
       (``fill-fuzz-2.1-long``, ``lockstep-2.1-long``).
   * - F4
     - The k-th gate of a type comes from the k-th nearest spare group, so
       a cone of several gates of one type reaches 25 um or more, and an
       RVT x1 stage on that wire can take the fill unit's +34 ps.
     - medium
     - Spares are assigned by type from their real positions, and every
       hop is timed at SS with its estimated wire before routing.
     - the pre-route hop tables of runs ``eco2-1`` (rewired spares,
       longest hop 43.5 um) and ``eco2-4``, then the ECO's timing at SS
       and FF on the hand-off extraction and the sign-off run. The
       finding held: ``eco2-1`` missed setup at SS by 509.3 ps, which
       sent the ECO to the all-layer method
   * - F5
     - Three new directed runs would make fifteen, over the twelve that
       the sign-off command takes.
     - minor
     - The new cases join ``long_instr``, ``registers`` and
       ``takeover``. The bench keeps twelve runs, all at 1.0 ns.
     - the ECO's ``design`` and ``bench`` checks; 6.1 s for all twelve
       runs (``runs/bench_2_1.rst``)

Release 2.1 review
------------------

The changed interface specification and the RTL patch were then given
with the requirements to a reviewer with no part in either, who worked
cases through both fill units and the model in simulation.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R21-1
     - A carried 15-slot line that overflows in its turn keeps its first
       slots in the head line's buffer. When the head line loses lanes
       and is dropped, that buffer takes the group's lanes without a
       guard, and the line is written with the next line's micro-ops in
       slots 0 and 1. Release 2.0 has the fault too (fuzz seeds 22110,
       27494 and 61987, outside both draws).
     - high
     - From release 2.2 the head buffer's guard holds while a carried
       line still borrows its slots, so the buffer never takes the
       group's lanes over the borrowed span.
     - ``fill_rate``, ``carried_chain`` (the chain of split lines at 16
       slots and a 12-slot chain, every delivered line checked micro-op
       by micro-op), which fails on release 2.1; the three seeds, which
       pass in the release 2.2 fuzz
   * - R21-2
     - An armed line that ends with its group while the block is stopped,
       and is not kept, leaves the armed state at once. A takeover before
       its finishing group then loses its drop count, and a miss of its
       PC re-arms the unit.
     - medium
     - The armed state holds until the finishing group whether the lookup
       runs or not, and a line still in the mode then counts once.
     - the two stopped-block cases in the patched testbench's ``takeover``, which fail on release 2.0 and pass on 2.1
   * - R21-3
     - The new rest term costs 23 cells if the routed netlist still holds
       the eight "three branches to the group end" comparisons, and 216
       (99 NAND2 against 96 spares) if they must be built again.
     - minor
     - The patch points and their inputs are found in the routed netlist
       and proved before the layout ECO.
     - the patch point search of run ``eco2-4``: 7 points and 48 gates
       for the group rest and both armed-line parts, every point proved,
       and about 190 points for R21-1's guard
   * - R21-4
     - A line that follows a split line finished by the same group is
       dropped although no line waits and its group finishes only one
       other line (seeds 27973 and 39303), which Line write rule (a) does
       not allow.
     - minor
     - From release 2.2 the line after the split line takes over the
       split and borrows back the free part of the lending buffer in its
       first group, so it is written as rule (a) requires.
     - ``fill_rate``, ``split_lend`` (the situations of seeds 27973 and
       39303, each at two idle lengths), which fails on release 2.1; the
       two seeds, which pass in the release 2.2 fuzz
   * - R21-5
     - The rest rule did not say that a line which ends with its group
       leaves no rest in its finishing group, so a bench that follows the
       text would flag a line that both units write.
     - minor
     - The Line end rules say so.
     - model tests of the rest after a line that ends with its group,
       for both releases
   * - R21-6
     - The Fill section named the oversize instruction as the only
       exception to "armed until finished", but a start PC at a direct
       jump ends the armed state too.
     - minor
     - The Fill section says so.
     - model tests of a start PC at a direct jump, for both releases
