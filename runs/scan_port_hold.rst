Scan input ports after the first route
======================================

Run ``route-1`` was the first to reach GDS (setup +26.0 ps at SS, hold
+5.0 ps at FF, no router violation). A sign-off run of the slack and
electrical checks alone then failed on the scan inputs::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], ...
  FAIL  slack        33 of 36 items passed
          fail hold/shift/SS: -0.058791 ns (at least 0), scan_in[1] to u_fill.lane_uop[7][0]$_DFF_P_/SI; 9 of 14018 endpoints miss
          fail hold/shift/FF: -0.040496 ns (at least 0), scan_in[1] to u_fill.lane_uop[7][0]$_DFF_P_/SI; 9 of 14018 endpoints miss

Diagnosis
---------

The synthesized netlist leaves the scan inputs unread, so port buffering
skipped them, and the chain stitching wired each port straight to the
first flop of its chain. The flow times the functional SDC, in which the
scan ports have no delay, so the nine port-to-SI paths got no hold repair.
The flop-to-flop shift paths did get it, because the flow's copy of the
SDC leaves ``scan_en`` free.

Fix
---

* The stitching puts a ``BUFx2`` beside each unread input port before it
  wires the chain (``flow/scan_stitch.tcl``).
* The flow's copy of the SDC gains the scan ports' shift-mode minimum
  delays (``flow/scan_ports.sdc``). Their maximum delays of 3 ns exceed
  the functional period and stay in the shift mode alone.

Results
-------

===========  =====================  ==================  ============  ===================
run          setup WNS SS (ps)      hold WNS FF (ps)    port buffers  sign-off slack
===========  =====================  ==================  ============  ===================
route-1      +26.0                  +5.0                9 missing     3 of 36 items fail
route-2      +33.9                  +12.3               all present   36 of 36 pass
===========  =====================  ==================  ============  ===================

Flow figures are the flow's own extracted timing at both corners
(``flow/timing_report.tcl``). ``route-2`` also had a new netlist from
synthesis, so its setup gain is not the fix's. Sign-off on ``route-2``,
with the clocks check added, read::

  PASS  electrical   13 of 13 items passed, 265 s
  PASS  slack        36 of 36 items passed, 266 s
  PASS  clocks       16 of 16 items passed, 2288 s
  figures: period_ns=1.176 setup_slack_ns=0.043946 hold_slack_ns=0.011246

The clocks check of ``route-1`` was stopped unfinished, so it was not
judged there.
