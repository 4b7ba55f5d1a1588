Global route congestion in the slot array
=========================================

The first global route of the clock-tree database overflowed with the
platform's layer adjustment of 0.25 on M2 to M7. Both runs below read the
same database (netlist of run ``grt-stock``).

Report lines
------------

Stock adjustment::

  [INFO GRT-9010] 214 gcell edges exceed the adjusted capacity by 222 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (96.9, 91.2) (99.2, 93.5) um: 109% of what detailed routing can fill; 1.6% of the die is above 100%.
  M4              484442        193282           39.90%             2 /  0 / 85
  M6              413427        202218           48.91%             2 /  0 / 123

The overflowing edges lie in the horizontal gaps between the slot-bank
rows over columns 2 and 3, and at the mouth of the channel between columns
1 and 2 (``grt_congestion_stock.png``, router overflow in white). Through
these gaps the fill data reaches the odd-lane banks in the east channel,
while the packet data of the even lanes crosses the same columns on M6,
the only horizontal layer over the macros. The colours give the guide
demand over the raw tracks of each gcell, red from 100%. The guides
count every layer of a pin access box, so the map shows where demand
gathers, not the router's own usage.

Diagnosis and fix
-----------------

Two causes were tried at global route:

* **Wider row gaps.** Gaps of 10.8 um in place of 8.64 um (the array
  stays on the 2.16 um macro grid) raised the overflow to 361 tracks, with
  M6 at 220. The gaps were not the limit, so the floorplan was kept.
* **Layer reserve.** The stock 25% reserve holds back tracks on M6 and M7,
  which carry only long buses over the macros and no pin access. The flow
  now keeps 30% on M2 and M3 (pins and the M2 rails), 20% on M4 and M5 and
  10% on M6 and M7 (``flow/route_layers.tcl``).

Lowering the reserve moves wires into the hot spots, so the router's own
estimate of the crowded area rose (GRT-9011), and detailed routing was
taken as the test of the change.

Results
-------

=======================  ================  ==================  =============  ==============
run                      overflow, first   overflow, repaired  above 100%     detailed route
=======================  ================  ==================  =============  ==============
grt-stock (0.25)         222 on 214 edges  190 on 189 edges    1.6%, 109%     not run
grt-gap (10.8 um gaps)   361 on 346 edges  320 on 315 edges    1.5%, 108%     not run
grt-layers               1 on 1 edge       2 on 2 edges        4.7%, 119%     0 violations
route-2 (new netlist)    0                 0                   2.4%, 119%     0 violations
=======================  ================  ==================  =============  ==============

"above 100%" gives the share of the die and the tightest area that the
router expects detailed routing to find over full. The detailed router
finished ``grt-layers`` and ``route-2`` with no violation in 11 s of
routing, and ``grt_congestion_layers.png`` shows the ``grt-layers`` map.

Residual overflow
-----------------

The layout of ``full-3`` (frozen RTL and outline) ended global routing
with 1 track over after the first route and 6 after the repairs, which
add about 2,000 hold buffers beside the macro pins. Two fixes were tried
on that netlist and neither was kept:

============================================  ==========  ============  ================
trial                                         first       repaired      setup WNS SS
============================================  ==========  ============  ================
flow as committed                             1           6             +37.0 ps est
full route again after the repairs            1           3             +37.0 ps est
soft blockage 2.16 um off each pin edge       4           2             +22.8 ps est
============================================  ==========  ============  ================

The soft blockage cost 14 ps of setup and raised the area that the router
expects over full from 2.8% to 4.1% of the die. ``MACRO_PLACE_HALO`` has
no effect with the project's own macro placement. The router finished
every layout with no violation, and the residual tracks all lie on gcell
edges that still have free tracks (GRT-9010), but the rule of no overflow
before detailed routing is not met.
