Release 2.0
===========

Release 2.0 is the same block for the core's 1 GHz grade: ``core_clk`` at
1,000 ps, the port budgets at their share of the period, and the same
outline, pins, macros, function and cycle timing at every port as release
1.1, whose dropped-line counter is now part of the RTL. This record
follows the layout runs from the baseline to the sign-off. The RTL changes
have their own records ("Fill unit restructure for 1 GHz" and "Control,
lookup and storage paths at 1 GHz"), and so do the spare cells ("Spare
cells and routed-stage extraction").

Closing runs
------------

Every run below is ``make final`` (or more) on 8 threads with an empty
build folder. Figures are setup at SS and hold at FF from the flow's own
report after routing, the SLVT share from the cell report, and overflow
from the global router after its repairs. Runs ``ghz-1`` onwards carry the
restructured RTL of commit ``6248f59``.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - run
     - change
     - setup (ps)
     - hold (ps)
     - SLVT
     - overflow
   * - ``base-1``
     - release 1.1's RTL at 1 GHz, released flow, to global route
     - -95.6 est
     - +9.6 est
     - 1.1%
     - 6
   * - ``slvt-1``
     - SLVT cells offered to setup repair, release 1.1's RTL
     - +27.6
     - +6.9
     - 17.0%
     - 5
   * - ``ghz-1``
     - the restructured RTL
     - +31.0
     - +9.6
     - 17.7%
     - 11
   * - ``ghz-2``
     - setup repair without SLVT first, then with it
     - +41.2
     - +6.1
     - 9.7%
     - 8
   * - ``spare-2``
     - spare cells, routed stages timed with the open extractor
     - +29.6
     - +10.8
     - 18.9%
     - 22

Setup of ``slvt-1`` to ``ghz-2`` is read with the router's own extraction,
and from ``spare-2`` on with the open extractor, the hand-off's method.
``spare-2`` was made before the two-pass setup repair, so its SLVT share
is that of one pass.

The baseline failed at the clock tree by 98 ps in the fill unit's
clock-gate enables and start PC cone ("Baseline at 1 GHz"), and setup
repair could not move it, because the flow kept SLVT cells from every
repair. Offered to setup repair alone, they closed the baseline's own RTL
at the clock tree with 18% SLVT (17.0% after routing), and the sign-off command's slack check
passed on ``slvt-1`` (setup +33.7 ps, hold +8.2 ps). The restructured RTL
then closed the same classes in logic, and a first setup pass without
SLVT cells halved the share, because repair swaps a cell to its SLVT twin
before it tries anything else. The sign-off command's slack and electrical
checks passed on ``ghz-2`` with setup +36.4 ps and hold +6.1 ps.

The first sign-off run, ``signoff-8`` (commit ``f155848``), failed the
grid check on the supply pins of all 368,583 fill cells. Its setup repair
had held every net at a port, so that repair could not take a port's
buffer away (run ``spare-2`` had lost the buffer of ``ret_kind[3]`` that
way), and that held VDD and VSS too, which ``global_connect`` then left
out. Commit ``eaaf2a6`` holds only the signal nets at the ports, and
``signoff-8`` was stopped.

Global route overflow
---------------------

The global router's overflow after its repairs moves with every change of
the placement: 6 tracks in ``base-1``, 5 in ``slvt-1``, 11 in ``ghz-1``,
8 in ``ghz-2``, 22 in ``spare-2`` and 18 in ``signoff-9``, always one
track over on each edge, at the edges of the slot bank columns and the
row gaps between them, and every detailed route ended with no violation.
Run ``spare-3`` kept the spare groups 8 um from every macro, out of the
14 um channels of the slot array, which the crossbar and the fill write
bus crowd, and ended with 28 tracks over on 28 edges at global route, so
the spare cells are not the cause and the change was not kept. The item
stays in the pending list (design review R10).

Sign-off run signoff-9
----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``eaaf2a6`` with an empty build folder. The flow rebuilt the layout
of ``signoff-8`` with the supply nets free (setup +33.8 ps at SS and hold
+11.9 ps at FF in the flow's report, 13.70% SLVT, 18 tracks over at global
route, no router violation). The sign-off command ended SIGNOFF PASS with
28 checks, and the clock, floorplan, scan shift and reset checks, the long
fill unit fuzz and the lockstep check passed after it. The command took
75 minutes, 47 of them in the constraint audit of the two modes.

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 49 s
  PASS  placement    4 of 4 items passed, 65 s
  PASS  structure    7 of 7 items passed, 71 s
  PASS  design       14 of 14 items passed, 109 s
  PASS  equiv        6 of 6 items passed, 177 s
  PASS  crossings    7 of 7 items passed, 220 s
  PASS  lvs          7 of 7 items passed, 248 s
  PASS  electrical   13 of 13 items passed, 270 s
  PASS  parasitics   3 of 3 items passed, 273 s
  PASS  slack        36 of 36 items passed, 274 s
  PASS  corners      11 of 11 items passed, 274 s
  PASS  grid         7 of 7 items passed, 466 s
  PASS  coverage     3 of 3 items passed, 658 s
  PASS  bench        16 of 16 items passed, 730 s
  PASS  routing      6 of 6 items passed, 794 s
  PASS  macros       11 of 11 items passed, 800 s
  PASS  rtl          6 of 6 items passed, 1353 s
  PASS  power        4 of 4 items passed, 1420 s
  PASS  drc          3 of 3 items passed, 1524 s
  PASS  gatesim      24 of 24 items passed, 1533 s
  PASS  ir           2 of 2 items passed, 1624 s
  PASS  mutants      2 of 2 items passed, 1646 s
  PASS  exceptions   3 of 3 items passed, 4469 s
  PASS  clocks       16 of 16 items passed, 4469 s
  PASS  constrained  19 of 19 items passed, 4470 s
  PASS  sdc          23 of 23 items passed, 4472 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lowick_lb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first attempt at this run started in the folder that ``signoff-8``
was leaving, and was stopped and started again in a new empty folder, but
the first ``make`` was not ended and ran beside the second through cell
subsetting and synthesis into the floorplan, where it stopped on a log
that the other had moved. To show that the layout is the clean one,
``make final THREADS=8`` was run again on a clean checkout of ``eaaf2a6``
with an empty build folder and nothing beside it: its final DEF equals
that of ``signoff-9`` byte for byte (sha256 in
``runs/release_2_0_def.sha256``). The two GDS files differ by checksum,
because the stream-out writes dates into them, and KLayout's layout
comparison found their cells and shapes identical.

The worst setup path at SS runs from a retire port, at its 545 ps budget,
through the fill unit's precomputed ring position into
``u_fill.ring_ahead[7][0]``, with SLVT cells from setup repair's second
pass::

  Startpoint: ret_kind[5] (input port clocked by core_clk)
  Endpoint: u_fill.ring_ahead[7][0]$_SDFF_PP0_
       0.5450    0.7901 ^ input external delay
       0.0199    0.8143 ^ input641/Y (BUFx6f_ASAP7_75t_SL)
       0.0324    0.9106 ^ remap20911/Y (AND3x4_ASAP7_75t_SL)
       0.0423    1.0105 v remap20170/Y (OA221x2_ASAP7_75t_SL)
       0.0158    1.1109 ^ _62291_/Y (OAI22xp5_ASAP7_75t_SL)
                 1.1110   data arrival time
                 1.1449   data required time
                 0.0339   slack (MET)

The worst hold path at FF is a retire input into its lane register,
through the hold cell that the repair put at the port buffer::

  Startpoint: ret_uop[281] (input port clocked by core_clk)
  Endpoint: u_fill.lane_uop[4][25]$_DFF_P_
       0.0317    0.1660 v input1239/Y (HB2xp67_ASAP7_75t_R)
                 0.0108   slack (MET)

Against release 1.1
-------------------

The sign-off command's figures, and the project's own checks where
marked. Releases 1.0 and 1.1 ran at 1,176 ps, release 2.0 at 1,000 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``signoff-6`` (1.0)
     - ``signoff-eco1`` (1.1)
     - ``signoff-9`` (2.0)
   * - setup slack, func, SS / TT / FF (ps)
     - +49.9 / +181.9 / +247.8
     - +6.1 / +181.7 / +248.0
     - +33.9 / +140.3 / +193.6
   * - hold slack, func, SS / TT / FF (ps)
     - +35.6 / +18.7 / +11.0
     - +37.5 / +19.8 / +11.4
     - +35.0 / +21.4 / +10.8
   * - setup slack, shift, SS / TT / FF (ps)
     - +523.4 / +747.7 / +869.8
     - +355.4 / +636.5 / +795.5
     - +286.0 / +536.2 / +665.2
   * - hold slack, shift, SS / TT / FF (ps)
     - +35.6 / +18.7 / +11.0
     - +37.5 / +19.8 / +11.4
     - +35.0 / +21.4 / +10.8
   * - insertion delay and skew, flops and 24 SRAM clock pins, SS, own
       clock check (ps)
     - 248.8, 45.0
     - 253.8, 48.0
     - 258.4, 40.6
   * - mean clock arrival, core_clk, SS (ps)
     - 219.7
     - 221.0
     - 225.7
   * - clock skew at port registers (ps)
     - 20.0
     - 24.2
     - 11.5
   * - synthesized cells, registers
     - 36,575, 6,304
     - 37,163, 6,344
     - 39,053, 6,628
   * - placed standard cells, taps and fill aside
     - 47,867
     - 50,670
     - 52,280, 576 of them spare
   * - hold cells
     - 2,593: 2,252 at input ports, 184 on scan links, 128 to SRAM
       inputs, 29 other
     - as ``signoff-6``, and the ECO's repair cells
     - 2,472: 1,920 at input ports, 281 on scan links, 190 to SRAM
       inputs, 81 other
   * - SLVT share of standard cells
     - 0.71%
     - 1.53%
     - 13.70%
   * - standard-cell area (um2)
     - 5,995.5
     - 6,228.8
     - 6,394.8
   * - utilization at placement, floorplan check
     - 52.2%
     - 52.2%, then the ECO's cells
     - 53.6%
   * - power, bench workload (mW)
     - 115.3
     - 115.6
     - 137.0 (120.3 in the macros, 3.2 leakage)
   * - static IR drop, VDD and VSS
     - 1.49%, 1.16%
     - 1.49%, 1.16%
     - 1.75%, 1.36% (macros at 2.36 and 1.18 mW)
   * - wire length (um)
     - 577,860
     - 622,944
     - 598,443
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.8%, 99.4%
     - 99.8%, 99.4%
     - 99.8%, 99.4%
   * - loop throughput, first packet
     - 8.0 micro-ops a cycle, 6 cycles
     - 8.0, 6
     - 8.0, 6
   * - die area (um2)
     - 27,188
     - 27,188
     - 27,188

The hold cells of ``signoff-9`` come from ``make hold-report`` on its
build (``build/flow/hold/breakdown.txt``): 157 at the clock tree and 2,315
at global route, none in the post-route ECO stage. The own checks of the
run: clock check (258.4 ps, 40.6 ps, PASS), floorplan check (53.6%, nine
chains, PASS), scan shift through all nine chains, the reset check on the
RTL and the netlist from three random starts each, the long fill unit
fuzz (5,000 seeds, 85,128 lines, 0 failures, 579 known misses, the same
as release 1.1's) and the lockstep check (8 seeds and 4 preset seeds, no
difference).

Path classes and enable sources
-------------------------------

The classes of the baseline ("Baseline at 1 GHz") on the routed layout of
``signoff-9``, setup at SS with the open extractor's SPEF
(``flow/path_classes.tcl``, ``scripts/path_classes.py``); no endpoint
fails:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - class
     - ``base-1``, clock tree
     - endpoints
     - ``signoff-9``, routed
     - endpoints
   * - slot clock-gate enables
     - -98.2
     - 32
     - +40.3
     - 32
   * - ring clock-gate enables
     - -69.3
     - 8
     - +57.0
     - 8
   * - line header clock-gate enables
     - -45.5
     - 4
     - +102.8
     - 4
   * - drop decision
     - +46.0
     - 2
     - +207.0
     - 3
   * - statistics counters
     - -7.3
     - 102
     - +274.2
     - 52
   * - line buffer to slot banks
     - +6.1
     - 1,117
     - +118.8
     - 1,104
   * - ``exe_redirect`` paths
     - -0.5
     - 336
     - +62.8
     - 339
   * - tag address (predictor response, next line)
     - +77.6
     - 20
     - +88.0
     - 20
   * - tag read to ``pred_req_valid``
     - -18.7
     - 1
     - +77.8
     - 1
   * - packet registers to ``dec_`` ports
     - +75.2
     - 263
     - +149.1
     - 200
   * - other fill unit paths
     - -97.9
     - 3,090
     - +42.9
     - 2,330
   * - other endpoints in the fill unit
     - +1.5
     - 557
     - +33.8
     - 1,442
   * - other paths
     - +48.1
     - 430
     - +91.8
     - 667

Endpoints are those within 300 ps of failing, so a class counts fewer
where it gained more. The worst slack from each source into the fill
unit's clock-gate enables (``flow/source_slack.tcl``), in ps, on the
placement estimate at placement (ideal clocks) and at the clock tree:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - gate, stage
     - ``lane_pc``
     - ``mode``
     - ``lane_valid``
     - ``start``
     - other
   * - slot, placement
     - -79.5
     - +16.9
     - +52.5
     - +1.0
     - -16.1
   * - slot, clock tree
     - +32.0
     - +44.3
     - +69.2
     - +34.0
     - +38.0
   * - ring, placement
     - -60.3
     - +90.8
     - +71.9
     - +16.6
     - +64.7
   * - ring, clock tree
     - +42.4
     - +77.6
     - +71.9
     - +29.6
     - +59.8

At placement the lane PC source misses by up to 80 ps before any setup
repair, as in run ``fill-3``, and the clock tree stage's repair closes it.
The clock gates were not moved lower in the tree or cloned, because every
enable has at least +29.6 ps once the tree is built.

``runs/lowick_lb_2_0_routed.png`` shows the routed layout of
``signoff-9`` with each spare group in a magenta box, and
``runs/lowick_lb_floorplan.png`` its floorplan with the units coloured and
the spare cells framed.

Hand-off
--------

``make handoff`` and ``make handoff-check`` on the build of
``signoff-9`` passed: every worst slack of the views, timed in a fresh
session, equals the database's and lies within 2.7 ps of the sign-off
command's (functional setup at SS +36.5 ps against +33.9 ps), with the
outputs up to 27.7 ps more pessimistic and never less. The hand-off GDS
and the signed-off GDS have the same sha256
(``c7b67600c2903aaa...``), and the spare cell table lists all 576 cells
with no difference from the floorplan. "Lowick-LB integration notes"
gives the views' figures.

Earlier releases rebuilt
------------------------

Both 850 MHz releases were rebuilt from their commits in this work, each
on a clean checkout with an empty build folder. ``make final THREADS=8``
at ``7c65ac7`` gave release 1.0's final DEF (equal to
``runs/release_1_0_def.sha256``). At ``cba9945``, ``make final THREADS=8``
and ``make release-check`` passed on the same DEF, and ``make
eco1-layout`` gave an ECO final DEF equal byte for byte to the one of the
build that ``signoff-eco1`` signed off, which this machine kept. Its
checksum is now committed as ``runs/release_1_1_def.sha256``.

Release run release-2.0
-----------------------

``signoff run signoff/lowick_lb.toml --release -j 6`` on the build of
``signoff-9``, started while that run's constraint audit went on and
ended after it had written ``runs/signoff.csv``, gave SIGNOFF PASS with 29
checks. It is the same set as ``signoff-9`` with the record check added,
which compared the 20 main figures with that file. Its constraint audit
took 45 minutes.

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 48 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 66 s
  PASS  placement    4 of 4 items passed, 73 s
  PASS  crossings    7 of 7 items passed, 106 s
  PASS  design       14 of 14 items passed, 112 s
  PASS  grid         7 of 7 items passed, 122 s
  PASS  lvs          7 of 7 items passed, 235 s
  PASS  equiv        6 of 6 items passed, 248 s
  PASS  parasitics   3 of 3 items passed, 636 s
  PASS  electrical   13 of 13 items passed, 636 s
  PASS  slack        36 of 36 items passed, 638 s
  PASS  corners      11 of 11 items passed, 638 s
  PASS  macros       11 of 11 items passed, 684 s
  PASS  bench        16 of 16 items passed, 686 s
  PASS  rtl          6 of 6 items passed, 1029 s
  PASS  routing      6 of 6 items passed, 1276 s
  PASS  coverage     3 of 3 items passed, 1295 s
  PASS  power        4 of 4 items passed, 1501 s
  PASS  gatesim      24 of 24 items passed, 1604 s
  PASS  ir           2 of 2 items passed, 1671 s
  PASS  drc          3 of 3 items passed, 1761 s
  PASS  mutants      2 of 2 items passed, 1847 s
  PASS  clocks       16 of 16 items passed, 4526 s
  PASS  exceptions   3 of 3 items passed, 4526 s
  PASS  constrained  19 of 19 items passed, 4526 s
  PASS  sdc          23 of 23 items passed, 4528 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lowick_lb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
