Hold repair cost
================

Run ``full-6`` is ``make final`` on commit ``f0fe98e`` with an empty build
folder. It rebuilt the layout of ``full-5`` exactly (53,552 cells, setup
+33.2 ps at SS, hold +10.6 ps at FF in the flow's report), and it carried
7,341 hold buffers, one for every 7.3 cells and more than one a flop. This
record breaks them down, finds the cause of each large class, and gives
the fixes that the flow now makes. Run ``full-8`` is ``make final`` on
commit ``c515763`` (the fixes) with an empty build folder.

The breakdown comes from ``make hold-report``, which lists every cell that
hold repair inserted (named ``hold*``) in the stage databases, follows it
forward to register and macro pins and back to registers, macros and
ports, and names the stage whose database first holds it. Power is the
timer's ``report_power`` at the final stage with its default switching
activity. Leakage does not depend on that activity.

Breakdown of full-6
-------------------

==========================  ==========  =============  ==========  ==========
path class                  after tree  global route   total       area (um2)
==========================  ==========  =============  ==========  ==========
input port to flop          3,120       1,578          4,698       403.0
scan link (Q to SI)         2,018       468            2,486       192.5
flop to SRAM input          30          53             83          6.3
scan port                   22          6              28          2.4
SRAM read data to flop      2           18             20          1.5
flop to flop                0           16             16          1.2
reset and crossing          3           3              6           0.5
scan enable                 1           3              4           0.3
all                         5,196       2,145          7,341       607.5
==========================  ==========  =============  ==========  ==========

All of them were BUFx2 (4,859) and BUFx4 (2,482) of the RVT library,
because the flow barred the hold cells (``HB*``) from every repair. The
worst endpoints behind them at FF, extracted:

::

  input port to flop    +12.5  u_fill.lane_alt_pc[1][10] D
  input port to flop    +13.2  u_fill.lane_uop[2][55] D
  scan link             +13.4  u_fill.gen_buffer[1].gen_slot[12].data[19] SI
  scan port             +10.6  u_reg_reset_sync.first SI
  flop to SRAM input    +28.6  u_storage.g_meta[2].u_meta.u_ram wd_in[21]
  SRAM read data        +25.4  u_xbar.dec_uop[460] D

Causes
------

**Input ports.** The retire ports' minimum input delay of 0 counts from
the registers' mean clock arrival. The retire input registers sit behind
one clock gate whose subtree is a level deeper than the rest, so at FF
they are clocked about 24 ps after that mean (144 against 120 ps in the
tree estimate). With the library's hold time of 6 to 9 ps, the 10 ps hold
uncertainty and the flow's 15 ps margin, each of the 1,328 retire bits
needed 40 to 55 ps of delay, which took three or four buffers.

**Scan links.** Chains ran by place alone, in stripes, so 2,548 of the
6,278 links joined flops behind two different clock gates. In the tree
estimate those links had a mean hold slack of 12.1 ps and 1,787 of them
were under the 15 ps margin, against 26.1 ps and 150 for the 3,730 links
inside one gate's subtree. The flop's clock-to-output delay covers the SI
pin's hold time, the uncertainty and the margin only where both flops
share a subtree.

**The second batch.** Hold was repaired to the 15 ps margin after the
tree with placement estimates, and again after global routing with its
estimate. Between the two, the hold slack of about 1,200 endpoints moved
by 10 ps or more either way (trial-1 below), so 1,214 endpoints that met
the margin after the tree were under it at global route and got buffers
again, often a second chain.

**The flow's copy of the SDC.** It leaves ``scan_en`` free so that shift
paths get hold repair, and times nothing twice. It gives ``scan_en`` a
minimum delay, so the few scan enable pins with a hold miss get cells
(4 in ``full-6``, 3 in ``full-8``) that neither sign-off mode needs,
because both hold ``scan_en`` constant. They were left.

Fixes
-----

* **Hold cells for hold repair.** The flow offers the library's RVT hold
  cells (HB1xp67 to HB4xp67) to the hold repair alone. HB4xp67 gives about
  42 ps at FF against 12 ps for BUFx2, in 0.10 um2 against 0.07. Every
  other repair still bars them, as they were taken as drivers before. The
  repair also resizes some existing port buffers to hold cells.
* **One hold repair, at global route.** The tree stage repairs setup only.
  Hold is repaired once after global routing, with its wire estimate,
  then the slew of weak hold cells is repaired (a hold cell that drives a
  long net to an SRAM broke the slew limit once routed in ``full-7``), and
  hold is repaired again where that undid a hold cell.
* **Chains by clock gate.** The stitcher takes the core flops gate group
  by gate group, groups west to east, each nearest flop first, and cuts
  the sequence into eight chains of equal count (783, the last 776). The
  scan ports keep their order.

The margins are unchanged: 10 ps hold uncertainty, 5% early derate, 10%
derate on the typical-only SRAM views, and 15 ps of hold margin in every
hold repair.

Results
-------

============================================  ===========  ===========
figure                                        full-6       full-8
============================================  ===========  ===========
hold cells inserted                           7,341        2,593
of which after the tree / at global route     5,196/2,145  68/2,525
area of inserted hold cells (um2)             607.5        200.2
existing buffers resized to hold cells        0            1,076
hold cells' power, SS, default activity       0.475 mW     0.283 mW
hold cells' leakage, SS                       8.71 uW      0.92 uW
cells after routing (flow report)             53,552       47,837
standard-cell area (um2, flow report)         6,490.1      5,994.2
hold WNS at FF, flow, extracted               +10.6 ps     +9.6 ps
hold WNS at SS, flow, extracted               +36.0 ps     +36.4 ps
setup WNS at SS, flow, extracted              +33.2 ps     +38.4 ps
hold WNS at FF, sign-off                      +9.7 ps      +11.0 ps
setup WNS at SS, sign-off                     +45.5 ps     +49.9 ps
clock insertion, skew (SS)                    175, 46 ps   159, 37 ps
============================================  ===========  ===========

The sign-off figures are those of ``signoff-5`` for ``full-5``, which
``full-6`` rebuilt exactly, and of ``check-8``, the sign-off command's
logic, timing, layout and deck checks on ``full-8`` (``signoff run ...
-D build=build/r10 --only logic,timing,layout,decks``), with shift mode
at +11.0 ps as well.

The 68 cells of ``full-8`` after the tree are BUFx2 and BUFx4 that the
setup repair inserts to keep hold where it speeds a path up. By class,
``full-8`` has 2,252 cells on input ports, 184 on scan links, 128 to SRAM
inputs, 11 flop to flop, 8 on resets and crossings, 7 on scan ports and 3
on scan enables. The block's power in ``full-8`` is in the sign-off
record of the closing run. The default-activity total of the whole block
rose from 82.7 to 93.9 mW at SS in these reports, all of it in
combinational switching, which follows the timer's propagated default
activity and not a workload.

The worst endpoints behind hold cells in ``full-8`` at FF, extracted:

::

  input port to flop    +13.7  u_fill.lane_alt_pc[2][27] D
  input port to flop    +18.0  u_fill.lane_alt_pc[0][35] D
  scan link             +17.5  u_fill.gen_buffer[1].gen_slot[9].data[38] SI
  scan link             +20.8  u_fill.lane_end[4] SI
  flop to SRAM input    +31.2  u_storage.g_meta[3].u_meta.u_ram wd_in[43]
  reset and crossing    +25.4  u_fill.lane_valid[3] D

Trials
------

The trials ran on the netlist of ``full-6`` from working copies of the
flow scripts, each from the stage that its change touched, to global
route or further. Counts are inserted hold cells after global route.

========  ==================================================================  ===========  ========================
trial     change                                                              hold cells   note
========  ==================================================================  ===========  ========================
trial-1   hold cells in the repair after the tree, stock repair at global     5,395        2,052 buffers at global
          route                                                                            route
trial-2   trial-1, retire clock gate split four ways by height                4,574        registers still 24 ps
                                                                                           late, not kept
trial-3   trial-1 with a 25 ps margin after the tree                          7,641        6,713 after the tree
trial-4   trial-1 with a 20 ps margin after the tree                          6,317
trial-5   hold cells in both repairs                                          5,087
trial-6   hold repaired at global route only, with hold cells                 4,701        scan links 2,274
trial-7   trial-6, chains by clock gate, a U over each group                  2,200        scan links 158
trial-8   trial-7, retire port buffers made HB4xp67                           2,191        no area gained, not kept
trial-9   trial-7 with the hold repair after the tree as well                 2,117        14 edges over at global
                                                                                           route
========  ==================================================================  ===========  ========================

Run ``full-7`` was the flow of trial-7 rebuilt in full. Three hold cells
that drive long nets to SRAM write data broke the slew limit once routed,
which the slew repair after the hold repair now prevents. The U order of
trial-7 gave 70.0 mm of scan wire in placement half-perimeter against
57.5 mm for the old stripes, and nearest-flop order within each group
64.2 mm (trial-15 in "Global route congestion in the slot array"), with fewer edges over
capacity at global route.

Not checked
-----------

The power figures use the timer's default activity, not the workload's.
The sign-off power figure of ``full-8`` is that of the closing run.
Trials were judged at global route from working copies, and only
``full-8`` rebuilds from a commit.
