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

After the hold repair fixes
---------------------------

The closure of the hold repair cost (record "Hold repair cost") cut the
hold cells from 7,341 to 2,593, most of them at the mouths of the slot
array's row gaps, and route again was run on the new flow. The first
route of the same netlist then overflowed more than before, because the
chains by clock gate first laid more scan wire (a U over each group,
70.0 mm of half-perimeter in placement against 57.5 mm). Ordering each
group nearest flop first brought it to 64.2 mm and the first route back
to three edges.

=========  ===================================================  =============  ============  ===============
run        flow                                                 first route    after repair  setup WNS SS
=========  ===================================================  =============  ============  ===============
full-6     commit ``f0fe98e`` (as ``full-5``)                   3 on 3 edges   1 on 1 edge   +33.2 ps
full-7     hold at global route only, U chains by gate          5 on 5         9 on 9        +33.0 ps
trial-10   full-7, cells capped at 40% in the row gaps          7 on 6         5 on 5        not routed
           (soft partial blockages)
trial-11   full-7, 100 congestion iterations in place of 30     5 on 5         3 on 3        not routed
trial-12   full-7, reserve on M6 5% in place of 10%             5 on 5         9 on 9        not routed
trial-13   full-7, slew repair after the hold repair            5 on 5         9 on 9        +35.5 ps
trial-14   trial-13, full route again after the repairs         5 on 5         6 on 6        +25.5 ps
trial-15   trial-13, nearest flop first within each group       3 on 3         2 on 2        +37.0 ps
full-8     trial-15, hold repaired again after the slew         3 on 3         3 on 3        +38.4 ps
           repair (commit ``c515763``)
=========  ===================================================  =============  ============  ===============

Setup is the flow's extracted figure after routing. Trials 10 to 12 ran
global route only. Trial-10 moved about half the cells out of the row
gaps and overflowed more, so the cells in the gaps are not the cause.
Trial-14 cut three edges but cost 10 ps of setup, and was not kept.

The edges over capacity in ``full-8`` after the repairs are two in the
row gap between slot banks 2 and 0 of the first slot column (x = 95.8 um,
y = 95.8 to 96.9 um), one track each over 18 and 23, and one at the west
edge beside the retire ports (x = 5.1 um, y = 84.4 um), 28 used of 28,
mostly retire address nets. The first route's three are in the same row
gap and one at the metadata bank 3's lower edge. The detailed router
finished ``full-8`` with no violation.

Trial-12 also showed that a change of ``flow/route_layers.tcl`` alone
reran only global route, which reads the layer reserves stored by the
floorplan stage, so the change had no effect. The floorplan stage now
counts that file among its inputs.
