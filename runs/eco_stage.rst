Post-route ECO stage
====================

The ECO stage sits between detailed routing and the final stage. It reads
the routed database after fill cells (``5_route.odb``), times it with
extracted wires at both corners, and repairs whatever violations are left
with placement-legal changes and an incremental route. Its database,
``5_4_eco.odb``, is the one that the final report, the GDS and so sign-off
start from. ``make final`` and ``make signoff`` run it, and you can run
the flow up to it with ``make eco``.

How the stage works
-------------------

``flow/eco.tcl`` runs in the stock flow's make with the flow's settings, so
it loads both corners' libraries, the SDC of the routed stage and the
platform's wire values like every other stage. The stage then takes these
steps:

1. Extract the routed wires with the platform's RCX rules and read the SPEF
   once for the slow corner and once for the fast corner.
2. Report setup and hold at both corners and the slew, capacitance and
   fanout violators. A violation is a negative setup or hold slack at
   either corner, or any violator of the three limits.
3. If there is no violation, copy the routed database unchanged and stop.
4. Otherwise remove the fill cells, open an incremental global route, and
   run only the repairs whose checks failed: ``repair_design`` for a slew,
   capacitance or fanout violator, ``repair_timing -setup`` for a setup
   miss, and ``repair_timing -hold`` with the library's hold cells, as at
   global routing, for a hold miss. They aim at the flow's margins
   (``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN`` of
   ``flow/config.mk``, 0 ps and 15 ps).
5. Put back every unchanged cell that the repair moved, lock all unchanged
   cells, and legalize with ``detailed_placement``, so that only resized
   and new cells move. The stage stops with an error if a kept cell moves.
6. Remove the wires of every net whose pins changed, moved or are new
   (``odb::dbWire_destroy``), close the incremental global route, and run
   ``detailed_route``, then the antenna repair and check.
7. Fill the rows again, connect the supplies, extract again and report the
   same figures after the repair.

Note that the margins apply only once a repair has started. A layout with
hold slack between 0 and 15 ps is closed and passes through unchanged, but
a layout with one hold violation gets every endpoint under 15 ps padded.
The first version of the stage ran all three repairs on any violation, so
that three slew violators in run ``full-7`` padded 1,071 hold paths. Each
repair now waits for its own kind of violation.
Neither the Liberty files nor the SDC set a fanout limit, so the fanout
count is always 0.

If the router stops on a pin without an access point (DRT-1231) on a net
that the ECO did not touch, the stage removes every signal wire and routes
the whole design again from its guides. No run has reached that branch.
The same reroute was run in a separate session on the ECO database of run
``eco-demo`` below. It routed with no violation in 32 s, with setup at SS
5.6 ps worse (+17.2 ps) and hold at FF as before (+15.2 ps against +15.1 ps).

The final stage copies ``5_4_eco.odb`` as its fill database, because the
stock metal fill step only copies ``5_route.odb`` while ``USE_FILL`` is
off. The ECO stage fails if ``USE_FILL`` is on, so that metal fill can
never be skipped without notice.

Files
-----

The stage writes into the stock flow's folders under ``build/flow``
(``results/asap7/lowick_lb/base`` and the like). The paths and ends
reports come in a ``before`` and an ``after`` version.

===========  ================================  ===============================================
folder       file                              contents
===========  ================================  ===============================================
``results``  ``5_4_eco.odb``, ``5_4_eco.def``  the database that the final stage starts from
``cells``    ``5_4_eco.txt``                   cell report and off-list check
``reports``  ``5_4_eco.before.rpt``            WNS, TNS and failing endpoints, limit violators
``reports``  ``5_4_eco.after.rpt``             the same after the repair and route
``reports``  ``5_4_eco.before_paths.rpt``      five worst paths of each group and check
``reports``  ``5_4_eco.before_ends.rpt``       five worst endpoints of each group and check
``reports``  ``5_4_eco.changes.rpt``           resized and added cells
``reports``  ``5_4_eco.drc.rpt``               router violations of the incremental route
``reports``  ``5_4_eco.antennas.rpt``          antenna check of the incremental route
``logs``     ``5_4_eco.log``                   the stage's log
===========  ================================  ===============================================

The stage's stamp covers the routed database, its SDC, the routing
stage's cell report, ``flow/config.mk`` and ``flow/eco.tcl``, so the stage
reruns only when their content changes. On a closed layout the copy is
byte for byte, so the final stage's stamp does not change and the final
stage does not rerun.

Runs of the stage
-----------------

The stage first ran all three repairs on any violation, and without the
hold cells. The runs ``eco-demo`` and ``eco-closed`` below used that first
version. Run ``full-7`` showed its weakness: three hold cells that drive
long nets to SRAM write data broke the slew limit once routed, and the
repairs that followed padded 1,071 hold paths up to the margin. Each
repair now waits for its own kind of violation, and the hold repair takes
the hold cells, as at global route.

==========================  ========  =========================  =========================  ===============================
database                    version   before                     changes                    after
==========================  ========  =========================  =========================  ===============================
``eco-demo`` (below)        first     hold at FF -6.3 ps, 16     2,424 added, 318 resized   hold at FF +15.1 ps
                                      endpoints
``full-7``, routed          first     3 slew violators           1,071 added, 689 resized   no violation
``full-7``, routed          final     3 slew violators           3 resized                  no violation, hold at FF +8.2 ps
                                                                                            as before
``full-8``, routed          final     1 slew violator            1 resized                  no violation, hold at FF +9.6 ps
                                                                                            as before
``eco-closed`` (below)      first     no violation               none, byte for byte        as before
==========================  ========  =========================  =========================  ===============================

The final version's run on the routed database of ``full-7`` kept that
run's routed stages (``make eco`` with ``-o`` on ``5_1_grt``,
``5_route`` and the routing stage's cell report, since the repair at
global route had changed since). It changed only the three drivers, each
HB1xp67 to BUFx2, and routed six nets again::

  eco: before, 3 violations, figures in .../5_4_eco.before.rpt (4 s)
  eco: 3 resized, 0 added, 0 removed, 0 kept cells put back (7 s)
  eco: 6 nets touched, 6 nets to route (8 s)
  eco: after, 0 violations, figures in .../5_4_eco.after.rpt (13 s)

In ``full-8``, the closing flow, the stage met one slew violator,
``hold17609/Y`` at 326 ps against the limit of 320 ps, and changed that
cell from HB1xp67 to BUFx2 (9 s in all). Setup and hold kept their
figures to 0.1 ps.

Demonstration database
----------------------

Every earlier full rebuild closed at the flow's own extracted report
(``full-1`` to ``full-5`` in the run table, all with positive setup and
hold), and sign-off's electrical check passed on ``signoff-3`` to
``signoff-5``. None of them gives a routed layout with violations, so
none was rebuilt.

The demonstration database was therefore made on purpose. Run
``eco-demo`` is the current flow (commit ``f0fe98e`` with the ECO stage
added) with the repair at global route skipped, by
``SKIP_INCREMENTAL_REPAIR=1`` on the make command line of that build
only. Everything else is the current flow. The build folder was copied
from run ``eco-closed`` (below) and the global route stamp removed, so
global and detailed routing ran again without the repair. Synthesis ran
again as well and gave the same netlist, and no stage before global route
changed. The routed layout has 50,770 cells and misses hold at FF.

Results of eco-demo
-------------------

The table gives the worst slack, the total negative slack and the number
of failing endpoints of each check, from ``5_4_eco.before.rpt`` and
``5_4_eco.after.rpt``.

===========  ======  ========================  ========================
check        corner  before                    after
===========  ======  ========================  ========================
setup        SS      +23.2 ps, 0 ps, 0         +22.8 ps, 0 ps, 0
hold         SS      +8.5 ps, 0 ps, 0          +41.5 ps, 0 ps, 0
setup        FF      +275.7 ps, 0 ps, 0        +263.5 ps, 0 ps, 0
hold         FF      -6.3 ps, -52.3 ps, 16     +15.1 ps, 0 ps, 0
slew         both    0 violators               0 violators
capacitance  both    0 violators               0 violators
fanout       both    0 (no limit is set)       0 (no limit is set)
===========  ======  ========================  ========================

The worst endpoints of ``core_clk`` before the repair, with their slack
after it. The hold misses at FF are input paths from the retire port into
the fill unit's lane registers.

=============  ==================================================  ==========  ==========
check, corner  endpoint                                            before      after
=============  ==================================================  ==========  ==========
hold, FF       ``u_fill.lane_uop[6][42]`` D                        -6.30 ps    +35.56 ps
hold, FF       ``u_fill.lane_uop[0][17]`` D                        -6.24 ps    +35.29 ps
hold, FF       ``u_fill.lane_uop[1][31]`` D                        -6.20 ps    +26.68 ps
hold, FF       ``u_fill.lane_uop[6][3]`` D                         -5.81 ps    +22.29 ps
hold, FF       ``u_fill.lane_uop[6][53]`` D                        -4.72 ps    +22.81 ps
hold, SS       ``u_fill.lane_uop[6][42]`` D                        +8.53 ps    +98.18 ps
hold, SS       ``u_fill.lane_uop[6][53]`` D                        +8.66 ps    +69.32 ps
hold, SS       ``u_fill.lane_uop[6][3]`` D                         +8.90 ps    +70.79 ps
setup, SS      clock gate of ``u_fill.gen_buffer[0].gen_slot[9]``  +23.24 ps   +22.81 ps
setup, SS      clock gate of ``u_fill.gen_buffer[1].gen_slot[0]``  +25.94 ps   +25.22 ps
setup, SS      ``u_fill.start_branch[0][0]`` D                     +30.60 ps   +30.30 ps
setup, FF      ``u_storage.g_tag[1]`` SRAM ``ce_in``               +275.66 ps  +263.50 ps
=============  ==================================================  ==========  ==========

After the repair the worst hold endpoints at FF are ``u_fill.lane_pc[7][24]``
D (+15.09 ps) and ``u_fill.lane_pc[7][3]`` SI (+15.30 ps). The worst hold
path at FF before and after, from ``5_4_eco.before_paths.rpt`` and a
report of the ECO database with the stage's SPEF::

  before
       1   16.92   31.21    7.64  124.36 v ret_uop[426] (in)
       1    1.80    9.46   34.21  158.57 v input1402/Y (BUFx2_ASAP7_75t_R)
                    9.50    0.33  158.90 v u_fill.lane_uop[6][42]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                   -6.30   slack (VIOLATED)
  after
       1   16.86   31.10    7.63  124.35 v ret_uop[426] (in)
       1    0.49    7.72   38.66  163.02 v hold18974/Y (BUFx4_ASAP7_75t_R)
       1    0.64    4.99   12.43  175.44 v hold18975/Y (BUFx2_ASAP7_75t_R)
       1    1.84    8.21   13.25  188.69 v input1402/Y (BUFx2_ASAP7_75t_R)
       1    0.69    5.11   12.98  201.67 v hold21234/Y (BUFx2_ASAP7_75t_R)
                    5.11    0.04  201.72 v u_fill.lane_uop[6][42]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                   35.56   slack (MET)

The hold repair found 1,398 endpoints under the 15 ps margin. The changes
from ``5_4_eco.changes.rpt`` and the log:

=============================================  ========================================
change                                         count
=============================================  ========================================
hold buffers added                             2,424 (1,806 BUFx2 and 618 BUFx4, RVT)
existing cells resized                         318 (314 of them BUFx2 to BUFx4)
cells removed                                  0
unchanged cells moved by the repair, put back  33
nets touched by the changes                    5,195
nets routed again                              5,205
cells after the stage                          53,194 (50,770 before)
=============================================  ========================================

Legalization moved 17 new cells by more than 12 rows, the farthest by
5.8 um. The incremental route ended with no violation after
four iterations (59, 14, 1, 0), and the antenna check found none. The
cell report of the stage passed with an SLVT share of 0.67%.

The stage ran three times on this database while the script was being
finished, with the same counts each time, and the last two runs wrote the
same database byte for byte. The last run took 15 s inside the script
(4 s to extract and report, 3 s of repair and legalization, 4 s of
routing, 4 s to fill, extract and report again) on 4 threads. ``make eco``
took 27 s in an earlier run, with the DEF and the cell report.

``make final`` then continued from the ECO database. The final report
showed the same figures (53,194 cells, setup +22.8 ps at SS, hold
+15.1 ps at FF), and the clock check passed (insertion 174.7 ps, skew
46.3 ps). The sign-off command's slack and electrical checks passed on the
final DEF (``--only slack,electrical``), with setup +36.2 ps at SS in the
functional mode and hold +14.9 ps at FF. Its drc and lvs checks passed
too (``--only drc,lvs``). The drc check ran its deck on 59 of the die's
294 windows, drawn by the command, and set aside 48,405 markers in the 15
rules that stock blocks break as well.

Closed layout
-------------

Run ``eco-closed`` is ``make route``, ``make eco`` and ``make final`` of
the current flow with the ECO stage, from an empty build folder on 4
threads. Routing gave the figures of ``full-5`` (53,552 cells, setup
+33.2 ps at SS, hold +10.6 ps at FF). The ECO stage found no violation::

  eco: before, 0 violations, figures in .../5_4_eco.before.rpt (5 s)
  eco: no violation, the layout is unchanged and copied to .../5_4_eco.odb (6 s)

``5_4_eco.odb`` and ``5_4_eco.def`` are byte for byte equal to
``5_route.odb`` and ``5_route.def``, and ``5_4_eco.changes.rpt`` says
``eco unchanged``. The final stage did not run again after the ECO stage,
since its inputs kept their content. A second ``make eco`` and ``make
final`` did nothing. After the routed database and ``flow/eco.tcl`` got
new dates with the same content, ``make eco`` only ran the routing stage's
cell report again, as it does for any stage, and the ECO stage stayed as
it was. The whole ``make eco`` step took 14 s.

The stage was also seen to fail. With ``USE_FILL=1`` on the make command
line the script stops, make reports ``flow: the ECO stage failed`` and
leaves no ``5_4_eco.odb``.

Not checked
-----------

* The DRT-1231 branch has not run in the stage. Only its reroute was run,
  in a separate session, as described above.
* The stage repairs one round. If violations remain after it, the after
  report shows them and sign-off fails, but the stage does not try again.
* Sign-off ran only its slack, electrical, drc and lvs checks on the
  ``eco-demo`` layout, none on ``eco-closed`` and the ``full-7`` ECO, and
  all of them on ``full-8`` in the closing run. The final database of
  ``eco-closed`` is built from a copy of the routed one. The drc deck saw
  59 of 294 windows of ``eco-demo``, so most of its 2,424 new cells and
  their wires were checked only by the router.
