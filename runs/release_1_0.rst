Release 1.0
===========

Release 1.0 is commit ``7c65ac7``, tagged ``v1.0``. From a clean checkout
of that commit with an empty build folder, on one machine:

1. ``make THREADS=8 final`` rebuilt run ``full-8`` exactly (final DEF equal
   byte for byte).
2. ``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` gave run ``signoff-6``
   (record "Sign-off run signoff-6"): SIGNOFF PASS, 28 checks, and the
   project's clock, floorplan, scan shift and reset checks passed.
3. ``signoff run signoff/lowick_lb.toml --release -j 6 --out
   build/signoff/release``, beside step 2, gave run ``release-1.0``:
   SIGNOFF PASS, 29 checks. It is the same set as ``signoff-6`` with the
   record check added, which compared the 20 main figures with the
   ``runs/signoff.csv`` that step 2 had just written.
4. ``make THREADS=8 handoff``, then ``make handoff-check`` against the
   slack of step 2: PASS.

CI (``.ci/run``, 12 steps, empty ``HOME``) passed in another clean clone
of the same commit.

Release run
-----------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 58 s
  PASS  placement    4 of 4 items passed, 62 s
  PASS  structure    7 of 7 items passed, 74 s
  PASS  design       14 of 14 items passed, 79 s
  PASS  equiv        6 of 6 items passed, 163 s
  PASS  lvs          7 of 7 items passed, 333 s
  PASS  crossings    7 of 7 items passed, 409 s
  PASS  grid         7 of 7 items passed, 454 s
  PASS  parasitics   3 of 3 items passed, 806 s
  PASS  electrical   13 of 13 items passed, 806 s
  PASS  slack        36 of 36 items passed, 808 s
  PASS  corners      11 of 11 items passed, 808 s
  PASS  coverage     3 of 3 items passed, 931 s
  PASS  power        4 of 4 items passed, 1111 s
  PASS  routing      6 of 6 items passed, 1154 s
  PASS  bench        16 of 16 items passed, 1156 s
  PASS  rtl          6 of 6 items passed, 1157 s
  PASS  macros       11 of 11 items passed, 1160 s
  PASS  ir           2 of 2 items passed, 1330 s
  PASS  gatesim      24 of 24 items passed, 1472 s
  PASS  drc          3 of 3 items passed, 1674 s
  PASS  mutants      2 of 2 items passed, 1770 s
  PASS  clocks       16 of 16 items passed, 3115 s
  PASS  exceptions   3 of 3 items passed, 3115 s
  PASS  constrained  19 of 19 items passed, 3115 s
  PASS  sdc          23 of 23 items passed, 3118 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lowick_lb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars passed with the global route row still in
``signoff/pending``. That row has the project's own key, which the
command does not judge, so it is open at release and listed below.

Hand-off
--------

``make handoff`` wrote these views into ``build/handoff`` from the final
database (``doc/integration.rst`` describes each):

=================================  ==========  ===============================================
file                               size        contents
=================================  ==========  ===============================================
``lowick_lb.gds``                  102 MB      layout
``lowick_lb.lef``                  2.0 MB      abstract, 201.798 x 134.730 um
``lowick_lb.v``                    21 MB       routed netlist with the scan chains
``lowick_lb.spef``                 110 MB      parasitics, the kit's one RC corner
``lowick_lb_slow.lib``             5.7 MB      timing view at SS
``lowick_lb_fast.lib``             5.9 MB      timing view at FF
``lowick_lb_func_slow.sdc``        5.5 KB      functional mode at SS, stand-alone (and
                                               ``_func_fast``, ``_shift_slow``, ``_shift_fast``)
``lowick_lb_cells.txt``            1.7 KB      cells by Vt after every stage, off-list 0
=================================  ==========  ===============================================

``make handoff-check`` timed the hand-off netlist, SPEF and SDCs in a
fresh session and compared them with the committed SDCs on the routed
database and with ``signoff-6``:

======  ======  =====  =========  =========  =========  ==========
mode    corner  check  source     hand-off   sign-off   difference
======  ======  =====  =========  =========  =========  ==========
func    SS      setup  49.521     49.521     49.918     -0.397
func    SS      hold   35.628     35.628     35.578     +0.050
func    FF      setup  246.655    246.655    247.787    -1.132
func    FF      hold   11.008     11.008     10.980     +0.028
shift   SS      setup  523.336    523.336    523.370    -0.034
shift   SS      hold   35.628     35.628     35.578     +0.050
shift   FF      setup  869.737    869.737    869.763    -0.026
shift   FF      hold   11.008     11.008     10.980     +0.028
======  ======  =====  =========  =========  =========  ==========

Slacks are in ps. Every input port's slack is within 1 ps of the source
constraints, and outputs read up to 26.3 ps more pessimistic at SS,
because a number against the clock port cannot carry the clock-path
pessimism credit of a delay counted from a register's clock pin. Both
Liberty views carry ``core_clk`` and ``reg_clk``, 2,196 pins, and an arc
on every port but the 28 unread ``reg_wdata`` bits.

The cell table of this hand-off lists the ECO stage before detailed
routing and without a step name. The script was corrected after the
release (commit ``90feb49``), and the counts are unchanged.

Open at release
---------------

* Global route (design review R10): three gcell edges stay one track over
  their adjusted capacity after the repairs in ``full-8``, each with free
  tracks, and the detailed router ends with no violation. Ten attempts
  are listed in "Global route congestion in the slot array".
* Mutants ``read_fill`` and ``chain_hit`` survive the sign-off draw. Both
  are believed unobservable, and their equivalence proofs ended without
  an answer within their budgets.
* The drc check ran the kit's deck on 59 of the die's 294 windows. IR
  drop is fed at the M9 pins, and the SRAMs have typical views only.
