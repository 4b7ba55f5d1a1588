Release 2.2
===========

Release 2.2 mends six faults that release 2.1 shows at the ports of
``lowick_lb``, four in the fill unit and two at the register port. Every
cause was in release 2.0 too. The RTL change was laid out once, as a new
layout from synthesis, because release 2.1's fill unit cone already
needed synthesis again to meet setup, and the carried-line guard needed
about 190 patch points in the routed netlist. The outline, pins, macros,
clock, port budgets and scan chains are those of release 2.0.

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - fault
     - cause and mend
     - testbench case (fails on release 2.1)
   * - invalidate-all cut off by a register reset
     - The owed acknowledge was raised at the walk's end whether or not
       its request was still up, so a request raised just after the reset
       completed on it. The owed flag is now a register that clears when
       the core domain sees the request fall, and only a request still
       seen is acknowledged (``rtl/lb_ctrl.sv``).
     - ``reset``, ``owed_ack``: 8 of 8 failed before
   * - instruction start after a core reset
     - Boundaries were tracked only from accepted groups, so the groups of
       the reset walk were never seen. Two flops at the retire ports now
       follow ``ret_eoi`` of every retired group.
     - ``reset``, ``reset_split``: seven timings
   * - retire group at the edge of a redirect, a taken miss or a lookup
       start
     - ``fill_on`` dropped that group. It is now used first with the state
       from before the edge, and the new start PC follows.
     - ``redirects``, ``group_edges``: G-3 to G+4, a miss and a takeover
   * - carried line written with the next line's micro-ops (R21-1)
     - The head buffer's guard lapsed while a carried line borrowed its
       slots. It now holds while the line borrows them, and at 12 slots a
       carried line whose buffer still holds a line under write is
       dropped, as rule (a) allows while that line waits.
     - ``fill_rate``, ``carried_chain``; 12-slot ``carried_full``
   * - invalidate-all acknowledged while lines built before the
       acknowledge stay valid
     - ``purge`` ended with the walk, 10 to 15 core cycles before
       ``reg_ack`` rose. It now holds until ``core_ack`` falls again.
     - ``mismatch``, ``ack_purge``: 11 of 11 failed before
   * - line after a split line finished by the same group dropped (R21-4)
     - The next line lost lanes to the lent span. It now takes over the
       split and borrows back the lender's free part. A split line that
       holds only an instruction longer than the line no longer guards
       its open slot.
     - ``fill_rate``, ``split_lend``; 12-slot ``oversize_lend``

The constraint comment on the scan ports now names the east edge's 400 ps
budget, and the value is unchanged.

Function checks
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result on release 2.2
   * - model tests (``python3 -m pytest model``)
     - 210 passed, releases 2.0, 2.1 and 2.2 in one run
   * - fill unit fuzz, long draw at 16 and 12 slots
     - 5,000 seeds at 16 slots (156,923 lines) and 5,000 at 12 slots (157,723 lines), no failure and no known miss
   * - lockstep check against release 2.1, long draw
     - 200 seeds, 120 M core cycles, every difference traced to one of the eight mended cases and every forced rerun clean, and 40 seeds of the build with the counters preset near the wrap traced as well
   * - testbench, the 12 runs of the sign-off command at 1.0 ns
     - all pass (``signoff-11``)
   * - 12-slot bench, eight directed phases
     - all eight pass. ``carried_full`` and ``oversize_lend`` fail on the RTL before the 12-slot mends, and the other six fail on release 2.1's RTL, except ``split_lend``, which shows its fault only at 16 slots
   * - mutant draw
     - 27 of 30 (90%, at least 85) and 19 of 20 (95%, at least 70) caught, survivors in the text below
   * - unit proofs against release 1.1
     - lookup and path proved. Control and the fill unit's bounded run
       differ, as the mends change both units' function, and were not
       reworked.

Of the draw's four survivors, ``read_fill`` in the lookup is proved
equivalent on its unit, as in release 1.1, and the other three are in the
fill unit. The restart branch of
``armed`` with ``mode != MODE_IDLE`` stuck at 1 is proved equivalent by
``make mutant-proof-armed_idle``, since an idle unit is never armed. The
end place survivor (``slot_ahead[place-1]``) and the inverted free buffer
test in ``next_buffer`` change which lines are dropped only while another
line waits, which Line write rule (a) allows, so no testbench case can
catch them. ``make mutant-proof-next_buffer`` proves that bound for the
second, and the long fuzz draws at 16 and 12 slots did not catch it.

The fuzz on release 2.2 runs each seed twice, once on release 2.1's draw
and once with groups at half of the event edges, longer purges and core
resets whose walk groups reach the fill unit. Release 2.1's fill unit
fails 53 seeds of the short draw, and the mended unit none. At 12 slots
the fuzz found the carried-line and split-lend causes in two more places
(seeds 28311, 5092, 20873 and 26567), both mended before the layout.

Layout runs
-----------

Every run is ``make final`` on 8 threads with an empty build folder.
Setup is at SS and hold at FF and SS, from the flow's report on the open
extractor's parasitics (the sign-off command's for ``signoff-11``, marked
so), and overflow is the global router's count after its repairs.

.. list-table::
   :header-rows: 1
   :widths: 12 36 11 11 11 10 9

   * - run
     - RTL and change
     - setup (ps)
     - hold FF (ps)
     - hold SS (ps)
     - cells
     - overflow
   * - ``base-2.2``
     - release 2.1's RTL, synthesized again
     - +29.5
     - -15.0
     - -12.9
     - --
     - --
   * - ``base-2.2b``
     - the same, hold repair frees the port nets
     - +30.3
     - +9.9
     - +35.7
     - 53,561
     - 3
   * - ``mend-1``
     - the six mends at 16 slots (``b9ded25``)
     - +40.1
     - +12.2
     - +34.9
     - 54,915
     - 31
   * - ``mend-2``
     - with the two 12-slot mends (``67894c8``)
     - +27.5
     - +12.2
     - +36.2
     - 53,005
     - 23
   * - ``signoff-11``
     - the release run on ``47063f1``
     - +28.3 so
     - +12.2 so
     - +36.2 so
     - 53,083
     - 23

In ``base-2.2`` three retire ports drove lane registers with no buffer
between, and setup repair keeps the port nets untouched, so hold at FF
stayed 15 ps short after every repair. Hold repair now frees those nets
and locks them again after it (``flow/grt_repair.tcl``, ``flow/eco.tcl``),
so a hold buffer there keeps the port buffered.

Sign-off
--------

Run ``signoff-11`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
in a clean checkout of commit ``47063f1`` with an empty build folder. Its
``make final`` wrote a final DEF equal byte for byte to that of
``mend-2``, which was built from the same RTL in another folder
(SHA-256 ``cf7c7a82...e4654927b2``, ``runs/release_2_2_def.sha256``). The
sign-off command took 141 minutes, most of them in the constraint
audit of the two modes, and passed::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 843 s
  PASS  bench        16 of 16 items passed, 2540 s
  PASS  coverage     3 of 3 items passed, 3178 s
  PASS  gatesim      24 of 24 items passed, 3185 s
  PASS  drc          3 of 3 items passed, 3292 s
          note: 49725 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 3466 s
  PASS  ir           2 of 2 items passed, 3487 s
  PASS  sdc          23 of 23 items passed, 8446 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lowick_lb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then ran its own checks: the clock check (263.6 ps
insertion delay and 48.6 ps skew at SS), the floorplan check (53.9%
utilization at placement, nine chains of at most 824 flops), the scan
shift simulation through all nine chains (6,633 flops at their reported
places, 53 clock gates), the four-state reset check (RTL and netlist,
three seeds each) and the long fuzz draw at 16 slots, all passed. It was
stopped in its long lockstep check after 56 of 200 seeds, all traced,
because the check takes over an hour and the session had to land. The
long lockstep check, the long fuzz draw at 12 slots and the 12-slot bench
ran as the same make targets on a second clean checkout of ``47063f1``,
started beside the sign-off command, and passed (see Function checks).

.. list-table:: Before and after, sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``signoff-9`` (2.0)
     - ``signoff-11`` (2.2)
   * - setup, func, SS / FF
     - +33.9 / +193.6 ps
     - +28.3 / +192.3 ps
   * - setup, shift, SS / FF
     - +286.0 / +665.2 ps
     - +273.2 / +652.0 ps
   * - hold, FF / SS
     - +10.8 / +35.0 ps
     - +12.2 / +36.2 ps
   * - clock insertion delay and skew at SS (own check)
     - 258.4 / 40.6 ps
     - 263.6 / 48.6 ps
   * - SLVT share
     - 13.70%
     - 11.82%
   * - static IR drop, VDD / VSS
     - 1.75% / 1.36%
     - 1.74% / 1.36%
   * - utilization at placement (own check)
     - 53.6%
     - 53.9%
   * - standard cells (taps and fill aside)
     - 52,280
     - 53,083
   * - scan flops, longest chain
     - 6,628, 823
     - 6,633, 824

``make handoff handoff-check`` on the same build wrote the views and found
them within 0.8 ps of the sign-off slack::

  mode   corner check      source   hand-off   sign-off difference
  func   SS     setup      27.956     27.956     28.294     -0.338
  func   FF     hold       12.233     12.233     12.245     -0.012
  shift  SS     setup     273.143    273.143    273.150     -0.007
  handoff_check: PASS


Clock arrivals
--------------

The FF row of ``core_clk`` was read after the release on ``signoff-11``'s
build, with the clock check's script and a copy of the flow's settings
whose slow libraries are the FF ones (the script's report still says
"slow corner")::

  sed -e '/^SLOW_LIB_FILES:/d' -e 's/^FAST_LIB_FILES:/SLOW_LIB_FILES:/' \
    build/flow/settings.txt > settings_ff.txt
  python3 scripts/clock_check.py --exe <place-and-route tool> \
    --sdc build/flow/lowick_lb_flow.sdc --settings settings_ff.txt \
    --db <flow results>/6_final.odb --extract --work core_ff

  sinks     count      min     mean      max   spread
  flops      6634    131.0    143.2    152.9     22.0
  macros       24    125.6    136.8    145.7     20.1
  all        6658    125.6    143.2    152.9     27.3
  earliest u_storage.g_tag[1].u_tag.u_ram/clk 125.6
  skew 27.3 ps (limit 80)
  clock_check: PASS

The same script with ``--clock reg_clk --macros 0`` stops at the first
SRAM clock pin, which ``reg_clk`` does not reach (``no rising reg_clk
arrival``), so the ``reg_clk`` spread was not measured. The sign-off
command's mean ``reg_clk`` arrival in ``signoff-11`` is 77.4 ps at SS and
44.0 ps at FF.


Not run or not met
------------------

* Global route overflow (review R10): 23 tracks on 22 gcell edges after
  the router's repairs, listed in ``signoff/pending``.
* The end place and free buffer mutants survive the bench, because Line
  write rule (a) lets the unit drop the lines that they change.
* The lockstep check saw the ``carried-full`` and ``split-next`` cases
  differ on only 317 and 86 cycles of its long draw, and its
  first-difference probe is weak for ``open-only``.
* ``make unit-proofs`` against release 1.1 fails for the control unit and
  the fill unit's bounded run, whose function the mends change. Lookup
  and path are still proved. The proofs were not reworked.
* The spread of the ``reg_clk`` arrivals was not measured (see Clock
  arrivals).
* The four-state simulator ran the new testbench cases when they were
  written, but not every bench run on release 2.2. ``make bench-probes``
  runs in CI, not in ``make signoff``.
