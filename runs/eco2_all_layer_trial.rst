Release 2.1 all-layer trial
===========================

Release 2.1's ECO is metal-only as long as the spare cells can take the
change. Its all-layer method adds new cells in free sites instead, with
every released cell kept in place. The runs below try that method with its
trial list ``eco/eco2_all_layer_trial.tsv`` on a copy of the build of run
``signoff-9`` (release 2.0), with the scripts of commit ``75edc79``. The
trial list changes no function: a new ``BUFx2_ASAP7_75t_R`` takes over the
load ``_46020_/B`` of ``_13647_``, and a new ``NAND2xp5_ASAP7_75t_R`` loads
``_13675_`` and ``_24062_`` and drives nothing.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - run
     - what ran
     - result
   * - ``eco2-all-1``
     - ``make eco2-layout eco2-final eco2-cells eco2-timing
       eco2-clock-check ECO2_METHOD=all_layer``
     - every target passed
   * - ``eco2-all-1-frozen``
     - ``signoff run signoff/lowick_lb_eco2.toml -D method=all_layer
       --only frozen,goals`` on the build of ``eco2-all-1``
     - SIGNOFF FAIL: the frozen check's ``listed`` item and the goal
       ``cells_added``, see below
   * - ``eco2-all-probe``
     - the same, with a copy of the all-layer table outside the tree that
       has no ``except`` and allows 2 added cells
     - the frozen check and the three cell goals passed
   * - ``eco2-all-cases``
     - ``make eco2-all-layer-cases`` on the same build, and ``make
       eco2-cases`` in the metal method
     - every check failed on its bad input as it must
   * - ``eco2-metal-repeat``
     - ``make eco2-layout eco2-final eco2-cells eco2-timing`` in the metal
       method, before and after the all-layer method was added
     - the same results, see below

The layout step took 9 s:

.. code-block:: text

   eco: 1148 fillers taken out within 3 um of 2 points
   eco: new cell eco2_trial_buf BUFx2_ASAP7_75t_R at 19.143 10.665 um, 0.178 um from its point
   eco: new cell eco2_trial_nand NAND2xp5_ASAP7_75t_R at 15.768 16.065 um, 1.297 um from its point
   eco: 6 fillers under the new cells removed, 1142 put back, 2 new fillers
   eco: 0 routing violations, 0 antenna violations, 0 unrouted nets
   eco: PASS 5 nets rerouted, 2 new cells, 6 fillers removed and 2 added, no released cell changed

Results
-------

The metal-only trial (``eco/eco2_trial.tsv``) is run ``eco2-metal-repeat``
after the change. Timing is ``eco/timing.tcl`` on the hand-off SPEF of each
ECO, the clock check reads the same SPEF, and the cell counts are those of
the change report.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - metal-only trial
     - ``eco2-all-1``
   * - setup WNS at SS, functional mode
     - +30.8 ps
     - +30.8 ps
   * - hold WNS at FF, both modes
     - +12.4 ps
     - +12.4 ps
   * - setup WNS at SS through the new or rewired cells
     - +176.3 ps
     - +239.0 ps
   * - failing endpoints, both modes and corners
     - 0
     - 0
   * - clock insertion and skew at SS
     - not run
     - 256.5 ps, 40.1 ps
   * - new cells, fillers removed, fillers added
     - 0, 0, 0
     - 2, 6, 2
   * - released cells moved or resized
     - 0
     - 0
   * - routing and antenna violations
     - 0, 0
     - 0, 0

Before and after the change, the metal method's trial gave the same final
database, final and routed DEF, netlist, hop table and timing reports byte
for byte, and the same final DEF as the earlier metal-only trial in another
build. The change report, cell report, spare tables and metal-only check
differ only in the name of the build folder, the SPEF only in its date
line, and the GDS files only in their date records.

Sign-off frozen check
---------------------

The sign-off command's frozen check counts neither removed nor new
fillers. ``eco2-all-1-frozen`` measured ``cells_added`` 2,
``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 4, and its items ``placement``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree`` passed with 0 changes. The goal
``cells_removed = 0`` therefore holds for the fillers under new cells and
needs no change. The run failed on two items:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 150 s
           fail listed: 1 frozen.except names that match no change: eco2_*
           fail cells_added: 2 (at most 0)

The ``except`` of the all-layer table covers the clock pins of new
registers, which this method never adds, so it matches nothing. The goal
``cells_added = 0`` is to be replaced by the stated count of the real list.
``eco2-all-probe`` shows that both items pass once the table is settled so.
The goals of the other checks (bench, size) had no figure under ``--only``
and were not judged.

Not run
-------

The picture, the hand-off and its check, the scan shift and reset checks
and the full sign-off (equivalence among them) were not run on
``eco2-all-1``. The check that every new filler lies where a filler was
removed has not been seen to fail, since the released layout leaves no
unfilled site to provoke it. The hand-off cell table still names stage
``eco2`` as the metal-only ECO.
