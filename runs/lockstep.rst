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
