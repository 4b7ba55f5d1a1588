First whole sign-off run
========================

Run ``signoff-1`` is one ``make signoff`` in a clean copy of the working
tree with an empty build folder: the cell subset, synthesis, the layout to
GDS, ``signoff run signoff/lowick_lb.toml`` in both modes at SS, TT and FF,
then the clock, floorplan, scan shift and reset checks. It took 55 minutes
on 8 threads, 48 of them in the sign-off command.

Verdict
-------

::

  SIGNOFF FAIL lowick_lb (not signed off): 16 passed; failed: bench, coverage, mutants, gatesim,
  equiv, rtl, structure, crossings, power, ir, parasitics, sdc, record; not applicable: frozen,
  antenna, rebuilt, levels, faults

The 16 passes include slack (36 of 36), clocks (16 of 16), electrical,
routing, drc, lvs, placement, grid, macros and corners. The project's own
checks all passed.

======================  =============================  ==================================
check                   figure                         limit
======================  =============================  ==================================
setup slack, SS         +54.5 ps                       0
hold slack, FF          +10.0 ps                       0
clock latency, SS       199 ps (sign-off mean)         350 ps (clock check: 146.7 ps max)
clock skew              27.3 ps (sign-off)             80 ps (clock check: 41.1 ps)
clock slew, TT          33.1 ps                        60 ps
port skew               10.4 ps                        within the clocks check's bar
router and DRC markers  0 and 0                        0
utilization             54.5% with hold buffers        52% at placement (51.5% measured)
scan shift              9 chains, 6,165 flops          every flop at its place
======================  =============================  ==================================

Failures and causes
-------------------

**Scan enable names.** The chain stitching named each scan enable buffer
and its output net alike (``scan_en_branch_0``, ``scan_en_leaf_0``). The
netlist that sign-off writes then holds a wire and a cell of one name,
which Yosys refuses::

  ERROR: Cannot add cell `\scan_en_branch_0' because a signal with the same name was already created

That stopped equiv, rtl, structure, crossings, power, ir and the final
netlist's gate simulation, and left 361 nets without parasitics::

  fail SS: 361 of 48624 loaded nets have no or partial parasitics (unrouted or open?): scan_en_branch_0, ...

Fixed in ``flow/scan_stitch.tcl``: the nets are now named ``..._net``.
Run ``route-3`` is the layout after the fix.

**Testbench runs.** Two of the twelve runs fail on the RTL, so bench,
coverage, mutants and the synthesized netlist's gate simulation fail::

  fail run/test=fill_rate: cycle 205: fills counter reads 14, expected 21 lines finished ...
  fail run/test=long_instr: cycle 379: fills counter reads 8, expected 20 lines finished ...

**Scan port budgets.** The functional SDC now gives the scan ports a delay,
and no ``[[timing.port]]`` of the functional mode covers them::

  fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns (the SDC has [0, 0.4] ns ...)

**Record.** ``runs/signoff.csv`` has no row yet. The run was made without
``--record``.

Not judged in this run: every check that the netlist fault stopped, and
the DRC windows beyond the 56 of 280 that the deck sampled.

After the fix
-------------

The layout of ``route-3`` (same netlist, scan enable nets renamed) was
judged by the checks that the fault had stopped, plus slack and
electrical, with a trial copy of the configuration that adds a
``[[inserted]]`` entry for the scan ports and ``scan_en``:

======================  ======  =============================================
check                   result  figure or cause
======================  ======  =============================================
parasitics              PASS    every loaded net extracted
slack                   PASS    setup +48.8 ps at SS, hold +9.4 ps at FF
electrical              PASS
equiv                   PASS    compared with scan_en at 0
power                   PASS    115.4 mW
ir                      PASS    1.85% (limit 3%), fed at the M9 pins
structure               FAIL    ``reg_wdata[31:4]`` unread, 28 inputs
crossings               FAIL    884 crossings with no ``[[crossing]]`` entry
rtl                     FAIL    the RTL changed after this netlist
gatesim                 FAIL    the two failing testbench runs alone
======================  ======  =============================================

With five ``[[crossing]]`` entries (request and acknowledge
synchronizers, both reset synchronizers, and the write and read data
qualified by them) crossings passed, 7 of 7 items. With a functional-mode
``[[timing.port]]`` for ``scan_*`` (the south edge's driver and load, and
the SDC's [0, 0.4] ns) sdc passed, 23 of 23 items. None of these entries
is in the committed configuration yet, and these were no whole run.
