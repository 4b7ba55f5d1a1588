Release 1.1
===========

Release 1.1 adds register 8, ``drops``, which counts the finished lines
that the fill unit drops under Line write (a), (b) or (c). It is made as a
functional ECO on release 1.0's routed database: the released RTL,
testbench, scripts and layout stay as they are, the RTL and testbench
change is a patch in ``eco/`` that make applies to a copy, and the ECO is
a script on the database after release 1.0's post-route ECO stage.

Runs
----

``signoff-7`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit ``fb5d7d0`` with an empty build folder. Its release 1.0
part rebuilt ``full-8`` exactly and passed the sign-off command. Its
release 1.1 part was stopped, because the ECO of that commit (``eco1-5``)
left setup repair unfinished. ``signoff-eco1`` is ``make final`` then
``make eco1-signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``cba9945`` with an empty build folder. The scripts and files of release
1.0 are the same in both commits, and ``make release-check`` found the
final DEF of both builds equal to release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - run
     - commit
     - result
   * - ``signoff-7``
     - ``fb5d7d0``
     - release 1.0: the final DEF equal to release 1.0's, SIGNOFF PASS
       with 28 checks and the same recorded figures as ``signoff-6``. The
       make recipe around it was stopped with its release 1.1 part, so
       the release, clock, floorplan, scan shift and reset checks and the
       long fill unit fuzz were run by hand in the same build after the
       sign-off command ended; all passed (clock 248.8 ps and 45.0 ps,
       fuzz 5,000 seeds, 85,128 lines, 0 failures, 579 known misses)
   * - ``signoff-eco1``
     - ``cba9945``
     - release 1.0's final DEF rebuilt exactly, then the ECO (``eco1-6``)
       and SIGNOFF PASS with 29 checks; the own checks passed but the
       ECO's timing report (see below)

ECO runs
--------

The ECO copies the fan-in cones of the new and changed registers from the
resynthesized patched netlist: the 40 new flops (32 counter bits and 8 in
the fill unit), the counter's clock gate and the 32 ``core_rdata``
registers whose read select gains address 8. That is 2,208 cells of the
patched synthesis, back to released registers and macro outputs. The 126
gates of the old read select are swept. Every run below starts from
release 1.0's ``5_4_eco.odb``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 16 16 28

   * - run
     - change
     - cells added
     - func setup SS, flow (ps)
     - result
   * - eco1-0
     - a stand-in patch with the same shape, first scripts
     - 3,614
     - -43
     - scripts run end to end; not the real patch
   * - eco1-1
     - the real patch, three repair rounds on new and touched nets, 4
       threads
     - 2,964
     - -16.3 (12 ends)
     - sign-off: setup -2.0 ps on one released clock-gate enable, two
       pins 2% over the slew limit
   * - eco1-2
     - released nets with tight slack held, 10% slew margin, 8 threads
     - 2,626
     - -678
     - setup repair set the worst new paths apart
   * - eco1-3
     - 10% slew margin alone, 8 threads
     - 2,657
     - -696
     - the same; the margin changed how setup repair ran
   * - eco1-4
     - no margin, 4 threads, repair buffers that hold only released
       loads taken out
     - 2,928
     - -14.5 (5 ends)
     - sign-off: setup met, the same two pins 5% over the slew limit
   * - eco1-5
     - the nets of limit violators joined to every repair round
     - 2,440 when stopped
     - -418 after round 1
     - setup repair stopped after a few resized cells; stopped
   * - eco1-6
     - those nets repaired in a round of their own after the others
     - 2,929
     - -15.2 (4 ends); +6.0 on the hand-off extraction
     - sign-off: SIGNOFF PASS, setup +6.1 ps, no slew miss (``signoff-eco1``)

The flow's own timing uses the router's extraction, which reads setup
12 to 17 ps worse at SS than the sign-off command.

Causes and fixes
~~~~~~~~~~~~~~~~

The copied cones come from synthesis with small cells, so the first route
missed setup by up to 745 ps on the new paths. The repairs size and buffer
only new cells and new or touched nets, with every released cell and net
held, and put back any released cell that they move.

In ``eco1-1`` setup repair sped a new path from ``u_fill.lane_valid[0]``
by moving the released loads of that register behind a new buffer, which
cost the released path to ``u_fill.gen_buffer[1].gen_slot[13]``'s clock
gate 27 ps. A repair buffer that holds only released loads is now taken
out, and its loads go back onto the released net (31 in the first round
of ``eco1-4``).

The slew misses are on ``net604``, from the input hold cell ``input604`` to
``hold14635``, a released net that no new cell touches. The router took it
a longer way round among the new cells (0.326 ns in ``eco1-1``, 0.337 ns
in ``eco1-4``, against 0.32). A slew margin in every repair round changed
how setup repair ran, and joining the violators' nets to every round
stopped it early (``eco1-2``, ``eco1-3``, ``eco1-5``). The nets of limit
violators now get one round of their own after the others, with slew and
capacitance repair alone. The ECO runs on four threads whatever the
release build uses, so that it repeats exactly.

Sign-off of release 1.1
-----------------------

``signoff-eco1`` ran the sign-off command with
``signoff/lowick_lb_eco1.toml``, which includes the same locked limits and
settings as release 1.0, reads the patched copy under ``build/eco1``, and
freezes release 1.0's final DEF. Lines of its report::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 62 s
  PASS  structure    7 of 7 items passed, 87 s
  PASS  design       14 of 14 items passed, 151 s
  PASS  parasitics   3 of 3 items passed, 260 s
  PASS  electrical   13 of 13 items passed, 262 s
  PASS  slack        36 of 36 items passed, 265 s
  PASS  corners      11 of 11 items passed, 279 s
  PASS  frozen       7 of 7 items passed, 286 s
  PASS  crossings    7 of 7 items passed, 302 s
  PASS  lvs          7 of 7 items passed, 393 s
  PASS  equiv        6 of 6 items passed, 653 s
  PASS  grid         7 of 7 items passed, 855 s
  PASS  routing      6 of 6 items passed, 957 s
  PASS  rtl          6 of 6 items passed, 958 s
  PASS  placement    4 of 4 items passed, 1046 s
  PASS  macros       11 of 11 items passed, 1188 s
  PASS  coverage     3 of 3 items passed, 1203 s
  PASS  power        4 of 4 items passed, 1227 s
  PASS  bench        16 of 16 items passed, 1234 s
  PASS  ir           2 of 2 items passed, 1478 s
  PASS  gatesim      24 of 24 items passed, 1533 s
  PASS  drc          3 of 3 items passed, 1655 s
  PASS  mutants      2 of 2 items passed, 1735 s
  PASS  exceptions   3 of 3 items passed, 3236 s
  PASS  clocks       16 of 16 items passed, 3236 s
  PASS  constrained  19 of 19 items passed, 3237 s
  PASS  sdc          23 of 23 items passed, 3240 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lowick_lb_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order, outline, placement and the
clock tree; its exceptions allowed the 126 swept gates (placement) and the
41 new flops and clock gate (clock tree). Its figures: 2,929 cells added,
126 removed, 0 resized, 0 moved, 7,248 nets rerouted, within the goals
set before the run (3,300, 126, 0, 0 and 8,000). The 2,929 cells are
2,208 cells of the copied cones, 196 isolating buffers in front of new
loads on released nets, and 525 repair cells (of them one buffer on
``net604`` in the last round). Equivalence compared the ECO's netlist with
the resynthesized patched netlist, and ``rtl`` with the patched RTL. The
mutants draw on the patched RTL left the two survivors of release 1.0,
``read_fill`` and ``chain_hit``; the two survivors of the first release
1.1 draw (the armed line's drop, and lane 6's branch ring check) were
killed by new bench cases first.

The new logic's worst paths, sign-off slack at SS in the functional mode:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - from
     - to
     - slack (ps)
   * - ``u_fill.start[26]``
     - ``u_fill.finished[1]`` (new)
     - +23.6
   * - ``u_fill.mode[1]``, through new cells
     - ``u_fill.gen_buffer[1].gen_slot[13]``'s clock gate
     - +32.1
   * - ``u_ctrl.g_counter[4].value[20]`` (new)
     - ``u_ctrl.g_counter[4].value[2]`` (new)
     - +59.8
   * - ``u_regport.address[2]`` (``reg_clk``)
     - ``u_ctrl.core_rdata[16]``, under the crossing's 1,176 ps maximum delay
     - +355.4

These come from ``make eco1-timing`` on the hand-off extraction (commit
``52a8696``, run by hand in the same build after ``signoff-eco1``); its
worst setup of the whole block, +6.0 ps, equals the sign-off command's
+6.1 ps within 0.1 ps. Hold through the new logic is +59.8 ps at SS and
+20.0 ps at FF. The worst setup path of the block is released logic:
``u_fill.lane_pc[1][13]`` to ``u_fill.gen_buffer[1].gen_slot[13]``'s clock
gate, +6.1 ps at SS (+49.9 ps in ``signoff-6`` on another path to that
gate).

Before and after, ``signoff-6`` (release 1.0) against ``signoff-eco1``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - ``signoff-6``
     - ``signoff-eco1``
   * - setup slack, func, SS (ps)
     - 49.9
     - 6.1
   * - hold slack, func, SS (ps)
     - 35.6
     - 37.5
   * - setup slack, func, TT (ps)
     - 181.9
     - 181.7
   * - hold slack, func, TT (ps)
     - 18.7
     - 19.8
   * - setup slack, func, FF (ps)
     - 247.8
     - 248.0
   * - hold slack, func, FF (ps)
     - 11.0
     - 11.4
   * - setup slack, shift, SS (ps)
     - 523.4
     - 355.4
   * - hold slack, shift, SS (ps)
     - 35.6
     - 37.5
   * - setup slack, shift, TT (ps)
     - 747.7
     - 636.5
   * - hold slack, shift, TT (ps)
     - 18.7
     - 19.8
   * - setup slack, shift, FF (ps)
     - 869.8
     - 795.5
   * - hold slack, shift, FF (ps)
     - 11.0
     - 11.4
   * - placed cells
     - 47,867
     - 50,670
   * - cell area (um2)
     - 5,995.5
     - 6,228.8
   * - synthesized cells
     - 36,575
     - 37,163
   * - registers
     - 6,304
     - 6,344
   * - wire length (um)
     - 577,860
     - 622,944
   * - power (mW)
     - 115.3
     - 115.6
   * - of which SRAMs (mW)
     - 102.7
     - 102.7
   * - leakage (mW)
     - 3.1
     - 3.1
   * - IR drop (%)
     - 1.5
     - 1.5
   * - clock latency, core_clk SS (ps)
     - 219.7
     - 221.0
   * - clock skew at port registers (ps)
     - 20.0
     - 24.2
   * - clock slew (ps)
     - 31.8
     - 31.9
   * - utilisation (%)
     - 53.5
     - 54.4
   * - line coverage (%)
     - 99.8
     - 99.8
   * - branch coverage (%)
     - 99.4
     - 99.4
   * - mutants killed, all (%)
     - 93.3
     - 93.3
   * - mutants killed, control (%)
     - 100.0
     - 100.0
   * - bench cycles (workload)
     - 2,032
     - 2,122
   * - clock insertion delay, core_clk, SS, the project's clock check (ps)
     - 248.8
     - 253.8
   * - clock skew, flops and SRAM clock pins, the clock check (ps)
     - 45.0
     - 48.0
   * - SLVT share of standard cells
     - 0.71%
     - 1.53%


The project's own checks on the ECO's database: the clock check (insertion 253.8 ps, skew 48.0 ps, PASS), the scan shift
simulation through all nine chains (chain 7 now 816 flops, PASS, with the
53 clock gates passing their clock), the reset check on the patched RTL
and the ECO's netlist from three random starts each (PASS), and the cell
report and off-list check after the ECO (PASS, 1.53% SLVT). ``make
eco1-timing`` failed in the run, because it read the router's own
extraction: -15.2 ps at SS on four ends, where the sign-off command
measured +6.1 ps. It times the hand-off extraction since commit
``52a8696`` and then passed. Every own check ran on the ECO's database;
``eco1-timing`` alone ran twice.

Hand-off
~~~~~~~~

``make eco1-handoff`` and ``make eco1-handoff-check`` in the same build
wrote release 1.1's views from the ECO's database and passed: every worst
slack of the fresh session within 0.8 ps of the sign-off command's
(functional mode, setup at FF, 247.3 against 248.0 ps), inputs within 1 ps
of the database, outputs up to 20.0 ps more pessimistic and never more
optimistic, both timing views with the abstract's 2,196 pins. The hand-off
GDS has the same checksum as the GDS that sign-off read
(``e9208485f52f...``).

Incident in the run
~~~~~~~~~~~~~~~~~~~

While the sign-off command ran, a copy of a changed ``eco/eco.mk`` into
the run's checkout made make start the ECO again, because the cone list
depends on that file. It was stopped after 15 minutes, before it wrote a
result, but it had deleted the routed ECO database and the chain report,
and rewritten the ECO's logs and round reports with the same run's
figures. The sign-off command had already read the final DEF, GDS and
netlist, written at 18:31, which stayed unchanged. The routed ECO database
was restored from its copy ``6_1_fill.odb`` and the chain report from
``eco1-4``, whose cones and stitching are the same (its cone list is equal
byte for byte), before the own checks ran; the scan shift simulation then
checked that report against the ECO's netlist.


Picture
~~~~~~~

``runs/lowick_lb_eco1.png`` is ``make eco1-picture`` of ``signoff-eco1``'s
build (OpenROAD's picture of the final DEF with the 2,929 added cells in
magenta), reduced to 900 pixels wide and 64 colours with ImageMagick's
``convert``. The new cells lie in the fill unit's west band and at the
control unit by the south edge. ``runs/lowick_lb_floorplan.png`` is
release 1.0's.

Not run or still open
~~~~~~~~~~~~~~~~~~~~~

* ``signoff run --release`` was not run for release 1.1.
* CI ran on commit ``cba9945`` (16 steps, none failed, the release 1.1
  steps in the background); later commits change records, documents and
  the ECO's timing report only.
* The ECO's last incremental global route lists 8 congested gcells, 3 of
  them one track over, so R10 stays open.
* The ECO's route and repairs rest on the router's behaviour, which moved
  a lot between small changes of the script (``eco1-2`` to ``eco1-5``);
  the closing settings repeat exactly only at four threads.
