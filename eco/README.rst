Functional ECO
==============

A functional ECO puts a small RTL change onto a released, routed layout
without a new build. The changed RTL is synthesized on its own, and the
fan-in cones of its new and changed registers are copied from that netlist
onto the released database. Every released cell keeps its site, master and
orientation, the new cells go into free sites, and only the new and
touched nets are routed again.

Release 1.1 added register 8 (``drops``) to release 1.0 in this way.
Release 2.1 changes only combinational logic of the fill unit, so its ECO
was planned as metal-only: spare cells that release 2.0 placed at the
floorplan take the new gates, and only metal and vias change. Where the
change needs more gates or other cell types than the spares offer, or
misses timing on them, the same step runs as an all-layer ECO that adds
new cells in free sites. Release 2.1 took that method: its rewired spares
missed setup at SS by 509 ps (run ``eco2-1``), and ``make eco2-final``
turns each spare of the committed list ``eco/fill_line_end_spares.tsv``
into a new SLVT cell (``scripts/eco_new_cells.py``), as the run record
"Release 2.1" in ``runs/`` describes.

Release 2.2 is a new layout of the mended RTL, so the head has no ECO
target. The make includes of release 2.1 (``eco/eco2.mk``,
``eco/eco2_logic.mk``, ``eco/eco2_signoff.mk`` and
``tools/eco2_logic.mk``), its patches, connection lists and sign-off
configurations are at commit ``a20d991``, and the sections below describe
them there. To rebuild release 2.1, check out ``a20d991`` in a tree of its
own over a build of release 2.0 (``make final`` at ``eaaf2a6``) and run
``make eco2-final``. The scripts in this folder and in ``scripts/`` stay
for the next ECO, which starts from release 2.2's final database and its
576 spare cells.

Release 2.1, metal-only
-----------------------

The ECO starts from release 2.0's final database (``6_final.odb``), which
holds the filler cells, and rewires pins by a connection list. Every cell
keeps its name, master, place and orientation, so the filler cells stay
and the final stage places none. ``make eco2`` runs the layout step, the
final stage, the cell and spare reports, the timing and the clock check in
``build/eco2``. It needs release 2.0's build (``make final``), whose
files it copies and never rebuilds.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - target
     - result
   * - ``make eco2-src``
     - the copy of ``rtl/``, ``tb/``, ``sim/`` and ``design.json`` in
       ``build/eco2/src`` with ``fill_line_end_rtl.patch`` and
       ``fill_line_end_bench.patch`` applied, and its design file
       ``build/eco2/design.json``
   * - ``make eco2-synth``
     - the copy synthesized with the release's script and settings into
       ``build/eco2/synth``
   * - ``make eco2-connections``
     - the connection list ``build/eco2/connections.tsv``
   * - ``make eco2-layout``
     - ``eco/rewire.tcl`` on the released database: the list applied, the
       hop table, the touched nets routed, the checks, and
       ``eco2_2_route.odb`` with its DEF and change report
   * - ``make eco2-final``
     - the stock flow's final stage and GDS merge in the ECO's folder,
       ``build/eco2/flow/results/final.def``, ``.gds`` and ``.v``, and the
       metal-only check of the final DEF against release 2.0's
   * - ``make eco2-cells``
     - the cell report after the ECO, and the spare table by region
       (``build/eco2/flow/spares/use.tsv``)
   * - ``make eco2-timing``, ``make eco2-clock-check``
     - both modes at SS and FF with the constraints' derates, and the clock
       check, on the hand-off SPEF of the ECO's database
   * - ``make eco2-base``
     - the same timing and clock check on release 2.0's final database and
       its own open extraction, for comparison
   * - ``make eco2-picture``
     - ``runs/lowick_lb_eco2.png``, with the rewired spares in magenta,
       the rewired released cells in another colour and the touched nets
   * - ``make eco2-handoff``, ``make eco2-handoff-check``
     - release 2.0's hand-off rules on the ECO's database into
       ``build/eco2/handoff``, with the spare table, and their check against
       ``signoff/lowick_lb_eco2.toml``
   * - ``make eco2-cases``
     - the ECO's checks failing on bad connection lists, on a SPEF of
       another layout or program, on a changed cell and on a wrong region
       count
   * - ``make eco2-all-layer-cases``
     - the checks of the all-layer method failing on bad cell lines, on a
       new cell with an open input or without free sites, and on a changed
       released cell

The router and the timing runs take four threads whatever ``THREADS``
says, and the layout step then repeats exactly.

Connection list
~~~~~~~~~~~~~~~

The list is a tab-separated file that is applied line by line. Blank lines
and lines that start with ``#`` are skipped.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - line
     - effect
   * - ``connect INSTANCE PIN NET``
     - the pin leaves its net, a spare's tie net included, and joins
       ``NET``; a net that starts with ``eco2_`` is created by its first
       line
   * - ``tie INSTANCE PIN [NET]``
     - an input of a removed gate joins a spare tie net: ``NET`` if given,
       else that of the nearest spare group
   * - ``cell NAME MASTER X_UM Y_UM``
     - all-layer method only: a new cell ``NAME`` of ``MASTER`` centred
       near the point, which later ``connect`` lines wire

``ECO2_CONNECTIONS`` names the list, ``ECO2_CONNECT_COMMAND`` is the
command that writes it and ``ECO2_CONNECT_INPUTS`` what that command
reads. By default the command copies ``eco/eco2_trial.tsv``, a trial list
that changes no function: spare group 06 buffers one load of ``_13647_``,
takes over inverter ``_46019_``, and adds a NAND2 whose output drives
nothing.

``eco/rewire.tcl`` checks the whole list before it changes anything, and
stops on an unknown instance, pin or net, a net name without the prefix,
a spare flop (spare flops are not scan flops), a tie on an output, or a
tie net that is no spare's. After the edits, a net with two drivers, or
with loads and no driver, stops it too.

Layout step
~~~~~~~~~~~

The step runs through the stock flow's ``run`` target and writes into
``build/eco2/flow/reports/asap7/lowick_lb/base``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - report
     - contents
   * - ``eco2.hops.rpt``
     - each hop of a moved pin, from its net's driver to each load, with
       the distance, the fanout, the wire delay, the slew at the load and
       the worst setup slack through driver and load, at SS in the
       functional mode, wires estimated from the placement; then the worst
       setup slack through each rewired cell
   * - ``eco2.changes.rpt``
     - the counts of moved pins, rewired cells, new, touched and rerouted
       nets, routing and antenna violations, unrouted nets and changed
       cells, then the rewired cells, the moved pins and the nets by name
   * - ``eco2.drc.rpt``, ``eco2.antennas.rpt``
     - the router's violations and the antenna check
   * - ``eco2.runtime.rpt``
     - the time of each part of the step

Only the touched nets lose their wires. The router may still shift the
wire of a neighbour to make room, which the change report counts as
``untouched_nets_rerouted``. Antennas are cured with metal bridges alone,
because a diode or repeater would be a new cell. The step fails on any
routing or antenna violation, an unrouted net, and any cell added,
removed, moved or resized, and it leaves no database then.

Timing
~~~~~~

``eco/timing.tcl`` reads the hand-off SPEF, which the open extractor
writes from a DEF of the ECO's final database (``flow/handoff_spef.tcl``),
for both corners. It refuses a SPEF that another program wrote, and one
that leaves any driver partly annotated, as a SPEF of another layout
does. The clock check reads the same SPEF (``scripts/clock_check.py
--spef``) with the same refusal. Release 2.0's own targets keep the
router's extraction for their clock check.

Release 2.1, all-layer
----------------------

The all-layer method is the fallback for a change that the spares cannot
take. You select it with ``ECO2_METHOD=all_layer`` on every ``eco2-*``
target (the default is ``metal``, which refuses every ``cell`` line). The
connection list may then hold ``cell`` lines, and the layout step places
their cells in free sites near the given points while every released cell
keeps its site, master and orientation. The rest of the step is the same
as in the metal-only method: the hop table, the route of the touched nets
and the checks. The method is recorded in ``build/eco2/method.txt``, and a
change of method writes the connection list and runs the layout step
again.

A new cell must meet these rules, which the step checks before anything
changes:

* Its name starts with ``eco2_`` and is not taken.
* Its master is in the cell subset of the release
  (``build/cells/allowed.tsv``), and not among the removed cells of the
  subset, which include every SLVT flop, latch and clock gate.
* Its master is combinational. Registers and clock gates are refused,
  because the step neither stitches scan chains nor extends the clock
  tree, so a new register still needs release 1.1's scripts.
* Its point lies inside the core.

The cells are placed in these steps:

#. Each new cell is created centred on its point.
#. The filler cells within ``ECO2_CELL_WINDOW`` (3 um) of a point are
   taken out, because the legalizer treats a filler as a fixed cell.
#. Every other cell is locked, the legalizer moves the new cells into free
   sites of the windows, and every cell gets its own status back.
#. Each filler that was taken out comes back under its own name, place and
   orientation unless a new cell covers it.
#. The gaps beside the new cells are filled again with fillers named
   ``eco2_FILLER_*``, which must lie where removed fillers were.

The step fails if a point has no free site within its window. Any change
other than the new cells, the new fillers and the fillers under new cells
fails it too. The change report then adds these lines:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - line
     - contents
   * - ``new_cells``, ``fillers_removed``, ``fillers_added``
     - the counts of new cells, of fillers under them and of new fillers
   * - ``added NAME MASTER X Y DISTANCE``
     - a new cell, its centre after legalization and its distance from
       the point, in um
   * - ``filler_removed``, ``filler_added``
     - each removed and each new filler with its master

``cells_added`` and ``cells_removed`` count every added and removed
instance, fillers included. In ``make eco2-final``, ``scripts/metal_only.py``
gives way to ``scripts/all_layer.py``. It fails on a released cell that is
removed, moved or resized, unless the cell is a filler that the change
report lists as removed, on an added cell without the prefix, on a changed
pin, and on any new cell or filler that the change report and the final
DEF do not both list.

``eco/eco2_all_layer_trial.tsv`` is the default list of the method and
changes no function. A new buffer takes over the load ``_46020_/B`` of
``_13647_`` beside it, and a new NAND2 loads ``_13675_`` and ``_24062_``
and drives nothing.

Sign-off
~~~~~~~~

``make eco2-signoff-run`` passes the method to the sign-off command
(``-D method=all_layer``), which then reads the all-layer ``[frozen]``
table. The frozen check counts neither removed nor new fillers. In run
``eco2-all-1``, the trial list on release 2.0's build, the layout step
removed 6 fillers and added 2, and the check gave ``cells_added`` 2,
``cells_removed`` 0 and ``cells_moved`` 0 with its placement item passed.
The goal ``cells_removed = 0`` therefore holds for fillers under new cells.

An ``except = ["eco2_*"]`` in the table would only match the clock pins
of new registers, which this method never adds, and the frozen check
fails such an unmatched entry ("1 frozen.except names that match no
change"), as it did in ``eco2-all-1``. The table therefore has none, and
its goal ``cells_added`` holds the connection list's 48 new cells.

Release 1.1 scripts
-------------------

Release 2.0 holds release 1.1's change in its RTL and testbench and is a
new layout, so no make target of this tree runs the scripts below but
``eco/timing.tcl`` and ``eco/picture.tcl``, which release 2.1 uses. They
are kept for the next ECO that adds cells.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - script
     - step
   * - ``scripts/eco_design.py``
     - points the design file of a patched copy at the copied sources
   * - ``eco/dump.tcl``
     - lists the masters, instances and ports of the released database
   * - ``scripts/eco_cones.py``
     - finds the registers that the new netlist adds, follows the cones of
       the new and changed registers back to released registers, macros
       and ports, and writes the cone list
   * - ``eco/layout.tcl``
     - loads the released design, takes the fill out, runs the four steps
       below and writes the database, the change report and the step times
   * - ``eco/netlist.tcl``
     - creates the cone cells, joins their pins, puts a buffer on released
       leaf nets with many new loads or little slack, swaps the new flops
       for scan flops with ``flow/scan_replace.tcl``, and sweeps the gates
       that no longer drive anything
   * - ``eco/place.tcl``
     - places each new cell at the mean of its nets, spreads the cells over
       free room, and legalizes them with every released cell locked
   * - ``eco/scan.tcl``
     - joins the new clock pins to the tree and the scan enables to the
       nearest released register, and stitches the new flops at the end of
       one chain of their clock
   * - ``eco/route.tcl``
     - routes the new and touched nets incrementally, repairs them while
       the rest is held, puts the fill back and writes the change report
   * - ``eco/timing.tcl``
     - times the final database in one mode at both corners on the
       hand-off SPEF, for the whole block and through the new logic
   * - ``eco/picture.tcl``
     - draws the die with the new cells marked, in the GUI off screen
   * - ``scripts/eco_frozen.py``
     - writes the ``[frozen]`` table of the ECO's sign-off from the change
       report

The Tcl scripts read their settings from the environment. ``layout.tcl``
and ``timing.tcl`` run through the stock flow's ``run`` target, which
supplies the flow's own variables (results and reports folders, margins,
hold and fill cells). ``dump.tcl`` runs alone in the router.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - variable
     - meaning
     - release 1.1
   * - ``ECO_NAME``
     - stem of the ECO's results and reports
     - ``eco1``
   * - ``ECO_PREFIX``
     - start of every new cell and net name (also ``--prefix`` of
       ``eco_cones.py``)
     - ``eco1_``
   * - ``ECO_INPUT_ODB``, ``ECO_INPUT_SDC``
     - the released database after the post-route ECO stage and its SDC,
       as file names in the ECO's results folder
     - ``eco1_0_base.odb`` and ``eco1_0_base.sdc``, copies of
       ``5_4_eco.odb`` and ``5_4_eco.sdc``
   * - ``ECO_BASE_CHAINS``
     - the released scan chain report
     - copy of ``scan_chains.rpt``
   * - ``ECO_CONES``
     - the cone list of ``eco_cones.py``
     - ``cones.tsv``
   * - ``ECO_OUTPUT_ODB``
     - the routed ECO database, in the results folder
     - ``eco1_2_route.odb``
   * - ``ECO_CLOCK_SIBLING``
     - released clock gate whose clock net and master a new gate takes
     - ``u_ctrl.g_counter[3].u_gate.u_cell``
   * - ``ECO_CLOCK_GATES``
     - gates whose insertion and slew go into the clock report
     - ``u_ctrl.g_counter*.u_gate.u_cell``
   * - ``ECO_SCAN_ENABLE``
     - scan enable port
     - ``scan_en``
   * - ``ECO_SCAN_CHAIN``, ``ECO_CHAIN_LIMIT``
     - chain that takes the new flops (``auto`` for the shortest of their
       clock), and its longest allowed length
     - ``auto``, 1000
   * - ``ECO_LEAF_LOADS``, ``ECO_LEAF_SLACK``, ``ECO_LEAF_BUFFER``
     - a released leaf net with at least this many new loads, or whose
       driver has less setup slack (ps), gets this buffer
     - 4, 60, ``BUFx4f_ASAP7_75t_L``
   * - ``ECO_ROOM_SHARE``
     - share of the free row area in each 5.4 um bin that new cells may
       take
     - 0.3
   * - ``ECO_ROUTE_ROUNDS``, ``ECO_REPAIR_ROUNDS``
     - detailed route rounds while violations fall, and repair rounds
       before the last round for nets over a limit
     - 4, 3
   * - ``ECO_ROUTE_THREADS``
     - thread count of the detailed router, if set
     - not set

Release 1.1
-----------

Release 1.1 ran the scripts from the make includes ``eco/eco.mk`` and
``eco/signoff.mk``. It was signed off at commit ``cba9945`` (run
``signoff-eco1``), and commit ``52a8696`` holds the last version of both
includes, in which the timing target reads the hand-off SPEF as
``eco/timing.tcl`` does now. You can read them with
``git show 52a8696:eco/eco.mk``. The run record "Release 1.1" in
``runs/`` lists every ECO run and the reasons for the settings above.

To rebuild release 1.1, check out ``cba9945`` in a tree of its own and
run ``make final THREADS=8``, then ``make eco1-layout``. The first
rebuilds release 1.0's layout, which ``make release-check`` compares with
release 1.0's final DEF. The second applies the patches, resynthesizes,
runs the ECO on four threads whatever ``THREADS`` says, writes the cell
report, and fails unless the change report shows no routing violation,
every net routed, no released cell moved and a legal placement.
``make eco1-signoff`` adds the
sign-off command on the ECO's own configuration and the ECO's timing,
clock, scan shift, reset and picture checks. At ``cba9945`` the timing
check still reads the router's own extraction, and it failed in
``signoff-eco1`` (-15.2 ps at SS, where the sign-off command measured
+6.1 ps). The ECO repeats exactly only at four threads.

A next ECO
----------

A next ECO follows the same pattern on its own released database:

#. Put the RTL and testbench changes in ``eco/`` as patches, and apply
   them with ``patch -p1`` to a copy of ``rtl/``, ``tb/``, ``sim/`` and
   ``design.json`` under the build folder, so that the released sources
   stay as they are. Point the copy's design file at it with
   ``scripts/eco_design.py``.
#. Run the bench on the copy (``make bench-verilator`` with
   ``DESIGN_JSON``, ``BENCH_SRC`` and ``BENCH_OUT``) and synthesize it with
   the release's script and settings (``make synth`` with ``SYNTH_DIR`` and
   ``SYNTH_RTL``).
#. Copy the released ``5_4_eco.odb``, ``5_4_eco.sdc``, ``5_route.sdc`` and
   ``scan_chains.rpt`` into the ECO's folder, list the database with
   ``eco/dump.tcl`` and write the cone list with ``scripts/eco_cones.py``.
   List every released register whose cone changes with ``--changed``.
#. Run ``eco/layout.tcl`` through the stock flow's ``run`` target with the
   variables above and a fixed thread count, then the flow's final stage
   (``do-6_1_fill.sdc do-6_final.sdc do-6_report`` and ``do-gds``) in the
   ECO's own folder.
#. Write the hand-off views from the ECO's database with ``make handoff``
   and the ``HANDOFF_*`` variables, then time the ECO in each mode with
   ``eco/timing.tcl`` on the hand-off SPEF.
#. Give the ECO a sign-off configuration of its own. It includes the
   release's limits and settings, names the copy's design file, netlist,
   DEF and GDS, freezes the released final DEF in a ``[frozen]`` table
   written by ``scripts/eco_frozen.py``, and bounds the ECO's size with
   goals fixed before the closing run.

Note that the cone search must stop on bad settings. A changed-register
pattern that matches no register must fail with "matches no register", and
a changed register left off the list with "outside the copied cones".
Release 1.1 had a make target for both cases (``eco1-cases``), and a next
ECO should show them again on its own netlist.

To avoid rerunning the ECO by accident, keep the ECO's make include out of
the dependencies of the cone list. In release 1.1 a changed ``eco/eco.mk``
restarted the ECO during sign-off and deleted its routed database.

``scripts/eco_frozen.py`` fails on a change report without a swept gate,
as an ECO that only adds logic would give. ``scripts/handoff_cells.py``
knows the stage names ``eco1`` and ``eco2`` alone, so a next ECO with
another name needs a row there for its hand-off cell table.

Release 2.1: patch points and spares
------------------------------------

Release 2.1 is made on release 2.0's routed layout with metal only. The
logic side finds where the released netlist must change, maps the change
onto the spare cells and writes the connection list that the layout side
applies. Synthesis kept only register names, so the combinational nets of
the released netlist are found by function.

You run it from a released build folder, given as ``ECO2_RELEASE`` (by
default the build folder itself), which must hold ``synth/``, ``handoff/``,
``flow/`` and ``cells/`` of release 2.0:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - result in ``$(BUILD)/eco2_logic``
   * - ``make eco2-logic-matches``
     - ``matches.tsv``: the released nets equal to RTL signals of the fill
       unit or to their complements, each tree of buffers and inverters
       proved at its root
   * - ``make eco2-logic-patch``
     - ``patch/connections.tsv`` and its tables ``points.tsv`` and
       ``gates.tsv``, and ``patch/patch_mapped.v``
   * - ``make eco2-logic-equiv``
     - ``patched.v``, the released netlist with the list applied as text,
       and its proof against the new RTL in ``equiv/``
   * - ``make eco2-logic-equiv-case``
     - the same proof on the released netlist, which must fail

The search compares two references of the RTL, both written with the probe
wires of ``eco/fill_line_end_probes.patch``, which name values that the RTL
computes inside a loop. Registers and ports are free inputs on both sides,
and ``scan_en`` is held at 0. Random patterns give each net a signature,
the SAT solver adds patterns for rare events, and every candidate is proved
before it is used. An undecided proof is no match.

A patch point is a released net whose function changes. The points are the
fewest roots of buffer trees that give every register and output its new
function on all patterns, and each point's released function is proved
first. A point is patched at its net, where its driver moves to a new net
``eco2_<net>_old``, or at an input pin on the way to it. The new value is
read from the old one, from at most three released nets, and from the
terms in ``eco/fill_line_end_term.v`` and ``eco/fill_seek_any_term.v``
(the ``.tsv`` beside each names the RTL signal of every port). Every point
of the patched netlist is then proved against its new function. A
counterexample joins the patterns and the sites are chosen again.

The patch is mapped onto the spare cell types alone (INV, BUF, NAND2, NOR2,
AO22, XOR2), and each gate takes the nearest free spare of its type to the
mean place of its inputs and loads. ``gates.tsv`` gives the group of each
spare, the rank of that group by distance, and the longest hop from a
driver to the spare (``in_um``) and from the spare to a load (``out_um``),
in um between cell centres.

The connection list is applied line by line, in order:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - line
     - meaning
   * - ``connect INSTANCE PIN NET``
     - the pin leaves its net, a spare's tie net included, and joins
       ``NET``; a net whose name begins with ``eco2_`` is created
   * - ``tie INSTANCE PIN``
     - the pin of a removed gate is tied like a spare, to the net of the
       nearest spare tie cell
