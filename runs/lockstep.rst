Lockstep against release 1.1
============================

The restructured 1 GHz RTL was run in lockstep with release 1.1's RTL
(commit ``f4fdc6a``). Both blocks got the same inputs from reset, and every
output port of ``lowick_lb`` was compared at every ``core_clk`` and every
``reg_clk`` cycle. The testbench, its stimulus and its limits are described
in ``tests/lockstep/README.rst``. Every run was a two-state simulation from
all-zero state, compiled with the simulator's Verilator-compatible command.

The final runs used the RTL of commit ``6248f59``. At that moment
``git diff --stat rtl/`` printed nothing, so the work tree's ``rtl/`` was
that commit. Against ``f4fdc6a`` it differs in six files (384 lines added,
100 removed).

Results
-------

No output port differed in any run.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - run
     - seeds
     - core cycles
     - result
     - RTL
   * - ``make lockstep``
     - 1-8
     - 1,003,501
     - 8 passed
     - ``6248f59``
   * - ``make lockstep``, preset build
     - 1-4
     - 141,747
     - 4 passed
     - ``6248f59``
   * - seeds of ``lockstep-long``
     - 101-140
     - 24,017,500
     - 40 passed
     - ``6248f59``
   * - ``make lockstep-long``
     - 101-300
     - 120,087,459
     - 200 passed
     - work tree before ``6248f59``
   * - ``make lockstep-long``, preset build
     - 1001-1040
     - 4,817,490
     - 40 passed
     - work tree before ``6248f59``

The full ``lockstep-long`` ran on the work tree while ``rtl/lb_fill.sv`` was
still being edited, and its binary was compiled before the last edit of that
file. Only seeds 101 to 140 were run again on the final RTL.

The counts below are summed over the 8 seeds of ``make lockstep`` on the
final RTL. Line writes, invalidations and takeovers are counted inside the
reference design.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event
     - count
   * - lines delivered (``dec_first``)
     - 253,981
   * - mismatching lines delivered
     - 49,884
   * - misses (``dec_miss``)
     - 28,332
   * - line writes
     - 68,377
   * - threshold invalidations
     - 23,670
   * - invalidations dropped by a line write over the same way at the tag read
     - 2,512
   * - invalidations dropped by a line write one cycle after the tag read
     - 0
   * - takeover probe hits
     - 21,734
   * - invalidate-all walks
     - 319
   * - core resets, register resets
     - 100, 80
   * - register reads, register writes
     - 4,468, 4,542
   * - counter reads above 15
     - 2,707
   * - carries out of bit 3 of the five counters
     - 26,897
   * - counter wraps past bit 31 (preset build, 4 seeds)
     - 106

Bad cases
---------

``make lockstep-cases`` copies the work tree RTL, changes one line, and
requires ``LOCKSTEP FAIL`` with a port difference. Both cases failed on both
seeds:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - first difference (seed 1)
   * - ``lb_ctrl.sv``: the counters' high part steps by 2
     - ``reg_rdata`` at core cycle 282, reference ``00000032``, current
       ``00000062``
   * - ``lb_path.sv``: ``pred_upd_valid`` from ``s3_valid``, a cycle late
     - ``pred_upd_valid`` at core cycle 82, reference 1, current 0

Four more one-line changes were tried by hand on 8 seeds each. Two were
found (``finished`` without ``armed_done`` in ``lb_fill.sv``, and
``request_lookup`` without ``lookup_enable`` in ``lb_lookup.sv``). Two
survived, and they are open:

* ``lb_ctrl.sv``: ``invalidate_select`` without ``~rewritten_now``. This
  term drops an invalidation whose line was rewritten in the cycle after the
  mismatching lookup's tag read, which release 1.1 drops with
  ``rewritten_late``. That term was never active in any run, so this
  corner is not reached by the stimulus, and the change that the restructure
  made there is unchecked.
* ``lb_fill.sv``: ``end_pick[LANES]`` tied low. Whether this change is
  visible at the ports at all has not been worked out.

Not covered
-----------

* Four-state simulation, random initial SRAM contents and scan shift.
* Counter values near the wrap are reached only by writing the counter
  flops of both designs through hierarchical names. No run reached bit 31
  from reset.
* The ``reg_clk`` to ``core_clk`` ratio is fixed within a run (half periods
  of 2,301 to 2,699 ps against 500 ps).

Release 2.1 against release 2.0
===============================

Release 2.1's RTL is release 2.0's with ``eco/fill_line_end_rtl.patch``
applied to a copy (``make eco2-src``). Its lockstep check runs that copy
beside ``rtl/`` with the stimulus above, reports every difference, and
traces each to a fixed case of release 2.1 (``tests/lockstep/README.rst``,
table ``tests/lockstep/fixed_2_1.tsv``). A difference is traced when a
decision net of a fixed case differed before it, and when the rerun of the
seed with those nets forced to release 2.0's values shows no difference at
all. The runs below used the patch of commit ``029a30b``, which fixes three
cases: the group rest (``kind_end``), an armed line that ends with its group
(``load_taken``, ``seek_any``, ``armed_end``, ``armed_done``), and the guard
of a carried line's slots (``lane_ok``, ``branch_ok``). They used the check
of commit ``7fd0750`` and ran with three jobs.

Results
-------

Every seed of both draws differed at the ports, and every difference was
traced.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 30 20

   * - run
     - seeds
     - core cycles
     - result
     - run time
   * - ``make lockstep-2.1``
     - 1-8
     - 1,003,501
     - 8 traced, 8 clean reruns
     - 55 s
   * - ``make lockstep-2.1-long``
     - 101-300
     - 120,087,459
     - 200 traced, 200 clean reruns
     - 83 min
   * - ``make lockstep-2.1-cases``
     - 1-2 each
     - 45,435 to 45,437 per seed
     - the patched copy traced on both seeds, both changed copies failed
       on both
     - 22 s

The counts are summed over the seeds. A difference is a run of consecutive
cycles in which a port, or the fill unit's line write, differs.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - count
     - short draw
     - long draw
   * - port differences
     - 2,777
     - 170,274
   * - line write differences
     - 474
     - 55,102
   * - cycles in which ``group-rest`` nets differed
     - 2,098
     - 173,651
   * - cycles in which ``armed-end`` nets differed
     - 3,647
     - 359,442
   * - cycles in which ``carried-guard`` nets differed, ``use_split`` high
     - 0
     - 396, in 48 seeds
   * - untraced differences
     - 0
     - 0

In the long draw the first decision difference came at core cycle 75 to
7,748 (median 525), from ``armed-end`` in 162 seeds and ``group-rest`` in
38, and the first port difference at cycle 81 to 504,872 (median 10,374).
The first divergence of each seed of the short draw:

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 40

   * - seed
     - last decision difference before it
     - first line write difference
     - first port difference
   * - 1
     - ``group-rest``, cycle 3,400
     - 3,404
     - 3,411, ``pred_req_pc``
   * - 2
     - ``group-rest``, cycle 1,522
     - 1,525
     - 1,529, ``pred_req_pc``
   * - 3
     - ``group-rest``, cycle 845
     - 851
     - 852, ``pred_req_pc``
   * - 4
     - ``group-rest`` and ``armed-end``, cycle 100,658
     - 100,659
     - 101,029, ``reg_rdata`` (a counter, ``a2`` against ``a4``)
   * - 5
     - ``group-rest``, cycle 3,673
     - 3,674
     - 3,675, ``pred_req_pc``
   * - 6
     - ``group-rest``, cycle 1,909
     - 1,910
     - 1,915, ``pred_req_pc``
   * - 7
     - ``group-rest``, cycle 15,868
     - 15,871
     - 16,851, ``reg_rdata`` (``04`` against ``02``)
   * - 8
     - ``group-rest``, cycle 1,916
     - 1,920
     - 1,923, ``pred_req_pc``

Seed 2's log, for example::

  lockstep: first decision difference at core cycle 1522: group-rest
  lockstep: fill outputs first differ at core cycle 1525, group-rest last at cycle 1522 (3 before)
  lockstep: difference 1 at core cycle 1529: pred_req_pc (5c54e480ae94 5c54e480ae90); fill outputs last differed at cycle 1529, group-rest last at cycle 1522 (7 before)
  lockstep-2.1: seed 2: TRACED 125435 cycles in 16.1 s
      287 port and 79 fill output differences, decisions first differed at cycle 1522; none with the decisions forced

The table grew with the patch. With ``group-rest`` alone and the patch of
commit ``f82651a``, seed 1's rerun still differed at core cycle 106,061 (a
line write), which the armed-line change of the same patch explains; with
``load_taken`` and ``seek_any`` listed it traced. That table passed the
long draw on that patch (200 seeds). Commit ``029a30b`` then widened the
armed-line rule and added the carried-line guard, and the table gained
their nets before the runs above.

Bad cases
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - line added to the patched copy
     - seed 1
     - seed 2
   * - ``lb_fill.sv``: ``at_boundary`` set at every group end
     - fails in the rerun, a line write at core cycle 197
     - fails in the rerun, a line write at core cycle 107
   * - ``lb_lookup.sv``: ``request_lookup`` without ``lookup_enable``
     - fails in the rerun, ``pred_req_valid`` at core cycle 2,048
     - fails in the rerun, ``pred_req_valid`` at core cycle 7,004

With fewer nets listed, some of these failed already at the probe, with no
decision difference before the first line write or port difference: the
fill case's seed 2 with ``group-rest`` alone, and the lookup case's seed 1
until ``armed_end`` and ``armed_done`` were listed. A copy with
``~slot_block`` removed from ``lane_ok`` (by hand) failed at the probe on
seeds 1 to 3, but its rerun with the nets forced passed, because that
change shows only through a forced net.

Not covered
-----------

* The probe is weak after the first divergence: the decision nets of
  ``armed-end`` differ in many cycles in which nothing else does, and once
  the designs have parted every listed net can differ for other reasons.
  The forced rerun carries the check.
* A change that shows only through a forced net disappears in the rerun,
  as the hand-made case shows. ``seek_any`` and ``armed_end`` are
  registers, so their whole state follows release 2.0 in the rerun.
* Whether the ``carried-guard`` fix itself was reached is not known. Its
  nets differed with ``use_split`` high in 48 seeds of the long draw, all
  after other differences.
* Ports are compared bit for bit, also where the interface leaves a value
  undefined. The first difference of six short seeds is ``pred_req_pc``,
  and whether ``pred_req_valid`` was high then was not read from the logs.
* The limits of the check against release 1.1 hold here too: two states
  from all-zero state, ``scan_en`` low, and a fixed clock ratio per run.
