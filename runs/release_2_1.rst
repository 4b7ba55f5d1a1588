Release 2.1
===========

Release 2.1 corrects the fill unit of release 2.0 as a functional ECO on
2.0's routed layout. The rest of a finishing group now counts every line
end of an instruction that continues into the next group, an armed line
that ends with its group stays armed until its finishing group, and the
fill unit waits for the latched miss or redirect PC after invalidate-all.
The specification states each rule ("Lowick-LB interface", sections Fill
and Line end rules), the model follows it (``release="2.1"``), and the RTL
change is ``eco/fill_line_end_rtl.patch``. Release 2.1 is not signed off:
its layout misses setup at SS, as this record shows.

The change
----------

The patch has three parts, all combinational. No register is added or
changed.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - part
     - change
     - covered by
   * - group rest
     - ``rest_end`` is ORed into ``kind_end``: the end kinds and the third
       conditional branch of the open last instruction of the group count
     - four cases in ``long_instr``; fuzz class ``group-rest`` empty
   * - armed line, running
     - ``load_taken`` ignores a miss of the PC while an ended armed line
       waits for its finishing group, and ``seek_any`` lets the unit go on
       at that line's exit (open seeds 1333, 3883, 3884 of release 2.0)
     - the armed case in ``takeover``
   * - armed line, stopped
     - the same holds when the line ends while the block is stopped, and a
       line still in the mode at its finishing group counts once (design
       review finding R21-2)
     - the stopped case of the patched testbench
   * - restart PC
     - none in the RTL: release 2.0 already waits for ``home_pc``, and the
       specification now says so
     - the restart case in ``registers``; fuzz class ``restart`` empty

The review also found that a carried line could be written with another
line's micro-ops (R21-1, also in release 2.0). Its one-gate RTL fix passed
the long fuzz draw, but it is not in the ECO. Synthesis merged its guard
into every lane's slot and branch checks of both buffers, and the patch
point search found about 190 points for it. Its three fuzz seeds and the
testbench's split-overwrite case stay listed.

Function checks
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - release 2.0
     - release 2.1
   * - model tests (``python3 -m pytest model``)
     - 164 passed, both releases in one run
     - (same run)
   * - fill unit fuzz, long draw (5,000 seeds)
     - 0 failures, 579 known misses
     - 0 failures, 0 known misses
   * - lockstep check, long draw
     - against release 1.1: no difference
     - against release 2.0: 200 seeds, every difference traced to a fixed
       case (``runs/lockstep.rst``)
   * - patched testbench, twelve runs at 1.0 ns
     - fails the new cases
     - all pass but ``fill_rate``, whose split-overwrite case fails as on
       2.0 (``runs/bench_2_1.rst``)

The 2.1 list keeps five seeds outside both draws: three split-overwrite
seeds (R21-1) and two split-lend seeds (R21-4), each failing on 2.0 too.

Method
------

The plan asks for a metal-only change on the spare cells where the change
allows it, and an all-layer change otherwise (finding F1). The patch point
search (``scripts/eco_patch.py``) finds the released nets whose function
the patch changes, proves each equal to a node of the RTL, builds the new
value of each point from proved released nets, maps it onto the spare
cell types, and assigns each gate the nearest free spare of its type. For
the final patch it found seven points and 48 gates (13 INV, 3 AO22, 12
NAND2, 20 NOR2). Every register and output of the patched netlist took
its new value on all 6,836 patterns, and every point was proved.

The rewired spares missed setup badly. The worst path runs from
``u_fill.start`` through the line end logic to ``u_fill.start_slot``, and
reaches the first patch point at 880 ps, where release 2.0 had about
+30 ps left. Eight spare gates follow it (RVT, smallest drive), one of them
a NOR2 driving nine loads with a 262 ps slew, and they add 411 ps::

  80.0   880.0 v remap15575/Y (OA21x2_ASAP7_75t_R)
  58.5   938.5 ^ spare_09_nand_1/Y (NAND2x1_ASAP7_75t_R)
  ...
 128.0  1233.3 ^ spare_26_nor_0/Y (NOR2x1_ASAP7_75t_R)
  57.7  1291.0 v spare_16_nand_0/Y (NAND2x1_ASAP7_75t_R)
        -509.3   slack (VIOLATED)

Spares are fixed and cannot be sized, so the ECO took the all-layer
method. Each spare of the list becomes a new cell of the same function at
the next drive up, at the mean place of the released cells on its nets
(``scripts/eco_new_cells.py``), and the layout step legalizes it with
every released cell locked. The gate count stays the same, so the added
depth does too.

.. list-table:: ECO runs, setup and hold from ``eco/timing.tcl`` on the hand-off extraction
   :header-rows: 1
   :widths: 10 40 12 12 10 16

   * - run
     - change
     - setup, func, SS (ps)
     - TNS (ps)
     - failing
     - hold, FF (ps)
   * - ``eco2-base``
     - release 2.0, same script
     - +30.7
     - 0
     - 0
     - +12.4
   * - ``eco2-1``
     - metal-only, group rest and running armed line, 45 spares
     - -509.3
     - -109,705
     - 369
     - +12.4
   * - ``eco2-2``
     - all-layer, the same 45 gates as LVT
     - -270.6
     - -33,625
     - 365
     - +12.4
   * - ``eco2-3``
     - all-layer, SLVT, cells at the centre of all their nets
     - -228.8
     - -22,263
     - 365
     - +12.4
   * - ``eco2-4``
     - all-layer, SLVT, the final patch with the stopped armed line,
       48 cells
     - -242.5
     - -26,281
     - 407
     - +12.5

In ``eco2-2`` the script read only part of the DEF's cells, so its new
cells sat at the centre of fewer neighbours. ``eco2-4`` is the closing
database. Its 48 new cells took out 212 fillers and added 16, 98 nets were
routed again (7 of them untouched by the list), and the router left no
violation, antenna or open net. Of its 407 failing endpoints, 365 lie
behind new cells and 42 behind released nets that now carry new loads.

None of the three methods reaches the period. The patch adds six to eight
gate levels after the latest signals of the fill unit's control cone,
which had 30 to 40 ps to spare in release 2.0. Closing it needs that cone
synthesized again for timing with the new terms inside it, which changes
most of the fill unit's cells and is a new layout rather than an ECO.

Sign-off
--------

Run ``signoff-eco2`` is ``signoff run signoff/lowick_lb_eco2.toml -D
method=all_layer -j 8 --record`` on the build of ``eco2-4``. It took 42
minutes and gave SIGNOFF FAIL with 23 checks passed::

  OPEN  slack        35 of 36 items passed, 478 s
        fail setup/func/SS: -0.24168 ns (at least 0), u_fill.branch_counts[16]$_SDFF_PP0_/QN
        to u_fill.start_slot[0][3]$_SDFFE_PP0P_/D; 404 of 14951 endpoints miss, by 26.14 ns in all
  PASS  frozen       5 of 5 items passed, 332 s
  FAIL  equiv        5 of 6 items passed, 1488 s
        fail registers: 2473 of 6628 registers' next states differ from the synthesised netlist
  ERROR coverage     1 of 2 items passed, 832 s
  OPEN  bench        15 of 16 items passed, 1476 s
  OPEN  mutants      0 of 1 items passed, 1665 s
  OPEN  gatesim      23 of 24 items passed, 1719 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF FAIL lowick_lb_eco2 (not signed off): 23 passed; failed: coverage, equiv;
  open: bench, mutants, gatesim, slack

The synthesized netlist that this run read was made at 03:26 from the
patch that still held the carried-line guard, and was not made again when
the guard came out, so ``equiv`` compared the ECO with the wrong RTL. Run
``signoff-eco2-synth`` (``--only equiv,gatesim``, with the netlist of the
final patch) passed it on the same database::

  PASS  equiv        6 of 6 items passed, 61 s
  OPEN  gatesim      22 of 24 items passed, 740 s

The failing ``fill_rate`` run also stops the coverage check, which is
listed since. Every other check passed, among them ``rtl``, ``structure``,
``crossings``, ``drc``, ``lvs``, ``clocks``, ``electrical``, ``ir`` and the
frozen table with its goals (48 cells added, none removed, moved or
resized, 98 nets rerouted).

.. list-table:: Before and after, sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``signoff-9`` (2.0, ``signoff-10`` the same)
     - ``signoff-eco2`` (2.1)
   * - setup, func, SS / TT / FF
     - +33.9 / +140.3 / +193.6 ps
     - -241.7 / +107.8 / +193.9 ps
   * - setup, shift, SS
     - +286.0 ps
     - +286.0 ps
   * - hold, FF / SS
     - +10.8 / +35.0 ps
     - +11.1 / +36.8 ps
   * - clock insertion delay and skew (own check, hand-off extraction)
     - 256.5 / 40.1 ps (``eco2-base``)
     - 256.5 / 40.1 ps
   * - SLVT share
     - 13.70%
     - 13.77%
   * - static IR drop, VDD / VSS
     - 1.75% / 1.36%
     - 1.75% / 1.36% (1.7467% / 1.364%)
   * - power at the workload
     - 137.0 mW
     - 137.0 mW
   * - DRC and LVS
     - clean beyond a stock block's markers
     - clean beyond a stock block's markers (51,375 stock markers)
   * - placed standard cells
     - 52,280
     - 52,328


Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result on release 2.1
   * - ``eco2-scan-shift``
     - pass, all nine chains (823 flops at most, 47 on ``reg_clk``)
   * - ``eco2-reset-xcheck``
     - pass, RTL and the ECO's netlist, three seeds each
   * - ``eco2-clock-check``
     - pass, 256.5 ps insertion delay and 40.1 ps skew at SS
   * - ``eco2-timing``
     - fail, setup -242.5 ps at SS in functional mode (see Method)
   * - ``fill-fuzz-2.1-long``
     - pass, 5,000 seeds, 84,883 lines, no miss
   * - ``lockstep-2.1-long``
     - pass on seeds 101 to 160 of the final patch, every difference
       traced; all 200 seeds passed on the patch before the carried-line
       guard came out
   * - rebuild of the ECO's DEF from ``0506b2b``
     - byte for byte (``runs/release_2_1_def.sha256``)


Hand-off
--------

``make eco2-handoff eco2-handoff-check`` on the same build made the
layout again from the committed list, with the same final DEF (SHA-256
``0aea03ce``), and wrote release 2.1's views in ``build/eco2/handoff``.
The check timed the views in a fresh session against the source
constraints and against the sign-off command's slack on them, and passed
once it accepted a slack check whose miss is listed (commit ``4812557``)::

  mode   corner check      source   hand-off   sign-off difference
  func   SS     setup    -242.515   -242.515   -241.676     -0.839
  func   FF     hold       10.550     10.550     11.118     -0.568
  shift  SS     setup     285.874    285.874    285.956     -0.082
  handoff_check: PASS

The hand-off GDS equals the final GDS of that make (SHA-256 ``32af83c1``).
The GDS that ``signoff-eco2`` read came from the first make of the same
DEF and had SHA-256 ``20c5e402``. The merge writes different bytes for
the same DEF, so the two GDS files were not compared shape by shape.

Not run or not met
------------------

* Setup in functional mode, listed in ``signoff/pending``.
* The split-overwrite case of ``fill_rate``, and with it the gate-level
  runs and the mutant draw of release 2.1, listed in ``signoff/pending``.
* ``make signoff`` was not run from a clean checkout for release 2.1. The
  ECO ran on a build of release 2.0 whose final DEF matches
  ``runs/release_2_0_def.sha256``, and ``signoff-10`` passed release 2.0's
  configuration on it with 29 checks.
* ``--release`` was not run for release 2.1, because items stay open.
* The hand-off GDS was not compared with the GDS that ``signoff-eco2``
  read, beyond their checksums, which differ.
