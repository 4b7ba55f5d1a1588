RTL freeze of release 2.0
=========================

The RTL of release 2.0 is frozen at commit ``6248f59``, the last change
to ``rtl/``: release 1.1's RTL with its dropped-line counter folded in
(``f4fdc6a``), the control, lookup, path and storage restructure
(``62a2f81``) and the fill unit restructure (``6248f59``). No RTL file
has changed since. A later RTL change needs a reason from a report, a
review finding or a failing test, and a record.

The frozen RTL passes the locked bench (12 runs, two of them at the 850
MHz clock ratio, see "Testbench runs at a 1.0 ns core clock"), the bench
with the fill unit's internal checks, the model's 141 tests, the fill
unit fuzz with the same known misses, the lockstep check against release
1.1's RTL and the unit proofs of the control, lookup and path units. The
sign-off command's draw gives 28 of 30 mutants caught and 20 of 20 in
control logic, and its coverage 99.8% of lines.

The outline stays release 1.0's, fixed at its RTL freeze and locked as
the die area goal, because the block's slot on the core spine is the same.
The frozen RTL fills it to 53.6% at placement against the 52% of release
1.0, within the floorplan check's 2 points: the restructure adds 284
registers and setup repair at 1 GHz adds cells.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``signoff-eco1``)
     - release 2.0 (CI build of ``0747162``)
   * - synthesized cells
     - 37,163
     - 39,077
   * - registers
     - 6,344
     - 6,628
   * - ``core_clk`` chains
     - 776 to 816 flops
     - 823 flops (seven), 820 (one)
   * - ``reg_clk`` chain
     - 47 flops
     - 47 flops
   * - utilization at placement
     - 52.2%
     - 53.6%
   * - spare flops, off the chains
     - none
     - 48

The registers are counted before the floorplan by ``make chain-budget``
and divided over the chains as the stitch divides them. The chain figures
of release 2.0 come from that count and from the floorplan check, which
agree.
