Hand-off views
==============

The block is handed to the core as a set of views written from one
routed database, ``HANDOFF_ODB`` in ``flow/handoff.mk``, which is
``6_final.odb``, the final stage's database after the post-route ECO
stage. ``make handoff`` writes the views
into ``build/handoff``, and ``make handoff-check`` times them against the
committed constraints and against the sign-off command. The figures below are from run ``full-6``, the
layout that ``make final`` built from commit ``f0fe98e``, and from the
sign-off command's parasitics and slack checks on it (``signoff run
signoff/lowick_lb.toml -D build=build/r6 --only parasitics,slack``).

The hand-off of release 1.0 was built the same way from run ``full-8``,
and its check passed with every worst slack within 1.2 ps of
``signoff-6`` (record "Release 1.0").

The views
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``lowick_lb.gds``
     - layout
     - copied from the flow's GDS, which is streamed from its own final DEF
   * - ``lowick_lb.v``
     - routed netlist with the stitched scan chains and the physical cells
     - ``write_verilog`` on the database (``flow/handoff_extract.tcl``)
   * - ``lowick_lb.lef``
     - abstract for placement at the core level
     - ``write_abstract_lef`` on the database, before extraction
   * - ``lowick_lb.spef``
     - parasitics of the one RC corner
     - the open extractor on a DEF of the database (``flow/handoff_spef.tcl``)
   * - ``lowick_lb_slow.lib``, ``lowick_lb_fast.lib``
     - timing views at SS and FF
     - ``write_timing_model``, one session a corner (``flow/handoff.tcl``)
   * - ``lowick_lb_func_slow.sdc`` and three more
     - constraints of each mode, resolved at each corner
     - ``flow/handoff_sdc.tcl`` from ``constraints/`` and the database
   * - ``lowick_lb_cells.txt``
     - instances by Vt after every stage, the SLVT share and the off-list count
     - ``scripts/handoff_cells.py`` from the flow's per-stage cell reports

The timing views are timed with the flow's copy of the functional SDC,
without its driving cells. ``scan_en`` is free there, so the scan ports
keep their arcs, and no input's driver counts into an arc.

Constraints
-----------

The committed SDCs count the port budgets from the mean clock arrival at
the registers, through the sign-off command's own procedure, and stay the
source. A hand-off SDC reads on its own. It holds the clocks, the
uncertainty, the case analysis of ``scan_en``, the derates, the
exceptions with their reasons as comments, a driving cell named by cell
alone (each corner's session finds it in its own library), and every port
delay as a number against its clock port. A comment states the clock
latency that the numbers assume, from the clock port to the register
nearest the mean arrival. That latency is added to input delays and taken
off output delays, with the late arrival for setup and the early one for
hold on inputs, and the reverse on outputs.

You get one SDC for each mode and corner, not one for each mode, because
the latency differs by corner. In ``full-6`` the mean ``core_clk``
latency is 223 ps at SS and 130 ps at FF, and the worst hold at both
corners (``scan_in[8]``) and the worst setup at FF (``exe_redirect_valid``)
are port paths. One set of numbers could therefore give the committed
SDC's worst slack at one corner only.

Parasitics
----------

ASAP7 in this flow has one RC corner. The platform's extraction rules
(``RCX_RULES``) hold a single model, ``SET_RC_TCL`` is one set of
placement estimates, and the sign-off command writes the same SPEF for
SS, FF and TT. One SPEF is written, and ``flow/handoff_spef.tcl`` stops if
the rules ever hold more than one model.

The SPEF is extracted by the open tool, which stands in for the router
here. The router's own extraction of the same database gave 7.4% more
total capacitance over 43,093 nets compared by name, and with it the
committed SDC on the routed database read setup 12.3 ps (functional) and
17.4 ps (shift) below sign-off at SS, and 6.9 ps below at FF in shift
mode. The open extractor, given the platform's via
resistance, writes a SPEF that equals the sign-off command's line for
line, apart from its date.

Timing against sign-off
-----------------------

Each mode and corner was timed in a fresh session of the router's timer
that read only the kit's libraries (the cell subset and the SRAM views),
the hand-off netlist, SPEF and SDC. The source column times the routed
database with the committed SDC and the same SPEF. Slacks are in ps.

====== ====== ====== ======== ======== ======== ==========
mode   corner check  source   hand-off sign-off difference
====== ====== ====== ======== ======== ======== ==========
func   SS     setup  45.331   45.331   45.463   -0.132
func   SS     hold   34.104   34.104   34.118   -0.014
func   FF     setup  266.547  266.547  266.545  +0.002
func   FF     hold   9.727    9.727    9.721    +0.006
shift  SS     setup  519.788  519.788  519.806  -0.018
shift  SS     hold   34.104   34.104   34.118   -0.014
shift  FF     setup  868.608  868.608  868.631  -0.023
shift  FF     hold   9.727    9.727    9.721    +0.006
====== ====== ====== ======== ======== ======== ==========

The check also compares each of the 2,194 data ports, setup and hold,
between the two sessions. Every input is within 1 ps. Outputs read 6.6
to 18.1 ps more pessimistic at SS and 3.3 to 11.3 ps at FF, because a
number against the clock port drops the clock reconvergence credit that
the timer gives an output delay counted from a register's clock pin. No
output reads more optimistic.

``make handoff-check`` fails where a worst slack differs from sign-off by
more than 5 ps, where it differs from the source by more than 1 ps, where
an input's slack differs from the source by more than 1 ps, or where an
output reads more optimistic. ``make handoff-check-cases`` shows it
failing. It lowers the FF hold budget of ``scan_in[8]`` by 10 ps (worst
hold -0.273 ps against sign-off's 9.721 ps) and raises the SS setup
budget of the predictor inputs by 10 ps, which moves no worst slack and
is found by the port comparison alone.

The check takes the sign-off figures from ``report.json`` of a run of the
parasitics and slack checks, which it starts into
``build/signoff/handoff`` unless ``HANDOFF_SIGNOFF_OUT`` names the output
folder of an earlier run on the same build.

Timing views
------------

The check reads both views with its own Liberty parser and holds them to
the abstract's pins.

=================  ===========================  ===========================
item               ``lowick_lb_slow.lib``       ``lowick_lb_fast.lib``
=================  ===========================  ===========================
pins               2,196, as in the LEF         2,196, as in the LEF
clock pins         ``core_clk``, ``reg_clk``    ``core_clk``, ``reg_clk``
inputs with setup  1,452                        1,452
inputs with hold   1,450                        1,450
outputs with arcs  714                          714
ports with no arc  28                           28
area               13,618.376 um2               13,618.376 um2
=================  ===========================  ===========================

Both clock pins carry their clock tree latency. The 28 ports with no arc
are ``reg_wdata[4]`` to ``reg_wdata[31]``, which the block never reads and
which the sign-off configuration lists as unread. The two resets have a
setup arc only, because hold is not checked on an asynchronous input.
The case target shows the check failing on a slow view without its area
and with no clock named by the arcs of ``pred_rsp_valid``.

The cell report of ``full-6`` gives 0 off-list instances and an SLVT share
of at most 1.06% (after placement) at every stage, falling to 0.61% after
routing.

What is not checked
-------------------

* The Liberty area is the sum of the cells and the SRAM views'
  areas, not the die's 27,188 um2. Take the size from the LEF.
* The GDS is the flow's. It follows the flow's final stage, not
  ``HANDOFF_ODB``, and it is not compared with the database here.
* The netlist is not proved equal to the RTL here. The LEF is checked
  for its pin names and directions only.
* The timing views' arc values are not compared with flat timing of a
  core, and TT is no hand-off corner.
* The hand-off SDCs are not read by the sign-off command's constraint
  checks, which judge the committed files.
* In the router's timer, the sign-off command's procedure chose another
  register for the mean ``core_clk`` arrival at SS than the sign-off
  command did in its own run. Their arrivals differ by 0.1 to 0.2 ps.
* The cell report starts at placement, because the flow writes no
  per-stage report for synthesis and the floorplan.
* The Liberty check was not seen to fail on a missing clock pin or on
  pins that differ from the LEF.
