Layout runs
===========

Each run below starts from a synthesized netlist and goes as far as the
stage given. Timing is the flow's own report at both corners
(``flow/timing_report.tcl``): setup at SS, hold at FF, extracted once the
design is routed and estimated from placement before (est). Figures marked
so are the sign-off command's. Overflow is the global router's last count
of tracks over the adjusted capacity, after its repairs. DRC counts the
detailed router's violations. Area is the standard-cell area without fill.
A dash marks a figure that the run did not produce.

==========  =======  =============  =========  ========  =========  ========  ===  ==========  ===========================
run         netlist  stage reached  WNS (ps)   TNS (ps)  hold (ps)  overflow  DRC  area (um2)  record
==========  =======  =============  =========  ========  =========  ========  ===  ==========  ===========================
cts-trials  first    clock tree     --         --        --         --        --   --          cts_macro_clock_pins.rst
grt-stock   second   global route   +45.2 est  0         +14.9 est  190       --   5,654       global_route_congestion.rst
grt-gap     second   global route   --         --        --         320       --   --          global_route_congestion.rst
route-1     second   GDS            +26.0      0         +5.0       2         0    5,837       scan_port_hold.rst
route-2     third    GDS            +33.9      0         +12.3      0         0    5,846       scan_port_hold.rst
signoff-1   fourth   sign-off       +54.5 so   0         +10.0 so   1         0    5,764       signoff_1.rst
route-3     fourth   GDS            +48.8 so   0         +9.4 so    1         0    5,820       signoff_1.rst
full-1      fifth    GDS            +50.3      0         +6.4       5         0    5,771       rtl_freeze.rst
full-2      sixth    GDS            +30.8      0         +9.6       2         0    6,338       rtl_freeze.rst
full-3      sixth    GDS            +43.2      0         +8.8       6         0    6,234       rtl_freeze.rst
signoff-3   sixth    sign-off       +57.0 so   0         +8.1 so    6         0    6,234       signoff_3.rst
full-4      seventh  GDS            +32.1      0         +4.1       3         0    6,305       second_review.rst
signoff-4   seventh  sign-off       +44.6 so   0         +6.1 so    3         0    6,305       signoff_4.rst
full-5      eighth   GDS            +33.2      0         +10.6      1         0    6,490       second_review.rst
signoff-5   eighth   sign-off       +45.5 so   0         +9.7 so    1         0    6,491       signoff_5.rst
full-6      eighth   GDS            +33.2      0         +10.6      1         0    6,490       hold_repair.rst
full-7      eighth   GDS            +33.0      0         +8.2       9         0    6,062       hold_repair.rst
full-8      eighth   GDS            +38.4      0         +9.6       3         0    5,994       hold_repair.rst
signoff-6   eighth   sign-off       +49.9 so   0         +11.0 so   3         0    5,996       signoff_6.rst
signoff-7   eighth   sign-off       +49.9 so   0         +11.0 so   3         0    5,996       release_1_1.rst
eco1-1      patched  ECO GDS        -16.3      -58.5     +8.0       --        0    --          release_1_1.rst
eco1-3      patched  ECO GDS        -696.0     -1,803.0  +8.8       --        0    --          release_1_1.rst
eco1-4      patched  ECO GDS        -14.5      -27.0     +8.8       --        0    --          release_1_1.rst
eco1-6      patched  ECO GDS        +6.0       0         +10.3      3         0    6,229       release_1_1.rst
sig-eco1    patched  sign-off       +6.1 so    0         +11.4 so   3         0    6,229       release_1_1.rst
base-1      folded   global route   -95.6 est  -13,950   +9.6 est   6         --   6,148       baseline_1ghz.rst
slvt-1      folded   GDS            +27.6      0         +6.9       5         0    6,149       release_2_0.rst
ctrl-1      ctrl     clock tree     --         --        --         --        --   --          rtl_1ghz_control.rst
fill-3      fill     clock tree     0.0 est    0         --         --        --   --          rtl_1ghz_fill.rst
ghz-1       2.0      GDS            +31.0      0         +9.6       11        0    6,342       release_2_0.rst
ghz-2       2.0      GDS            +41.2      0         +6.1       8         0    6,395       release_2_0.rst
spare-2     2.0      GDS            +29.6      0         +10.8      22        0    6,417       spare_cells.rst
signoff-8   2.0      sign-off       +33.8      0         +11.9      18        0    6,391       release_2_0.rst
signoff-9   2.0      sign-off       +33.9 so   0         +10.8 so   18        0    6,395       release_2_0.rst
eco2-all-1  2.0      ECO GDS        +30.8      0         +12.4      --        0    --          eco2_all_layer_trial.rst
signoff-10  2.0      sign-off       +33.9 so   0         +10.8 so   18        0    6,395       release_2_1.rst
eco2-1      2.1      ECO GDS        -509.3     -109,705  +12.4      --        0    --          release_2_1.rst
eco2-2      2.1      ECO GDS        -270.6     -33,625   +12.4      --        0    --          release_2_1.rst
eco2-3      2.1      ECO GDS        -228.8     -22,263   +12.4      --        0    --          release_2_1.rst
eco2-4      2.1      ECO GDS        -242.5     -26,281   +12.5      --        0    --          release_2_1.rst
base-2.2    2.1      GDS            +29.5      0         -15.0      --        --   --          release_2_2.rst
base-2.2b   2.1      GDS            +30.3      0         +9.9       3         0    --          release_2_2.rst
mend-1      mend     GDS            +40.1      0         +12.2      31        0    6,600       release_2_2.rst
mend-2      2.2      GDS            +27.5      0         +12.2      23        0    6,505       release_2_2.rst
signoff-11  2.2      sign-off       +28.3 so   0         +12.2 so   23        0    6,508       release_2_2.rst
==========  =======  =============  =========  ========  =========  ========  ===  ==========  ===========================

The timing of ``grt-stock`` is that of its clock tree stage. The netlists
are successive outputs of synthesis during the work, in the order given.
``signoff-1`` and ``route-3`` share a netlist, and ``route-3`` adds the
scan enable naming fix. The flow rebuilt the layout of ``full-3`` the same
(50,632 cells, setup +43.2 ps, hold +8.8 ps), and sign-off's slack,
electrical and parasitics checks passed on it, with setup +57.0 ps at SS
and hold +8.1 ps at FF. Its global router ended with 6 tracks over after
the repairs, 1 after the first route.

Runs ``full-1`` to ``full-5`` are rebuilds from the RTL with an empty
build folder (``make final``). ``full-3`` is the first on the frozen RTL
and outline, and ``full-4`` carries the second review's RTL changes in the
same outline, with 15% in place of 20% of global-route reserve on M4. Its
first global route ended with no overflow, and the repairs left three
tracks over on three edges. ``full-5`` adds the fill unit's last two
fixes. Its repairs at global route inserted about 2,100 hold buffers, and
left one track over on one edge. ``signoff-5`` rebuilt ``full-5`` exactly
from a clean checkout and passed the sign-off command.


``full-6`` is ``make final`` of commit ``f0fe98e`` and rebuilt ``full-5``
exactly. ``full-7`` repaired hold once, at global route, with the
library's hold cells, and stitched the scan chains by clock gate. Its
routed layout had three slew violators, which the first version of the
ECO stage repaired (figures here are before it). ``full-8`` is ``make
final`` of commit ``c515763``: hold cells, chains nearest flop first
within each gate group, and the ECO stage, which changed one cell. It has
2,593 hold cells against 7,341 in ``full-6`` (record "Hold repair cost").
The trials between them are listed in that record and in "Global route
congestion in the slot array".

``signoff-6`` rebuilt ``full-8`` exactly from a clean checkout of commit
``7c65ac7`` and passed the sign-off command.

The ``eco1`` runs are release 1.1's ECO on the routed database of
``full-8`` with the patched, resynthesized netlist; their timing is the
flow's report with the router's extraction, except ``eco1-6``, which is
timed on the hand-off extraction. ``sig-eco1`` is the sign-off run
``signoff-eco1``. The record "Release 1.1" lists every ECO run.

Until ``signoff-9``, ``runs/signoff.csv`` held the main figures of
``signoff-7`` (equal to ``signoff-6``'s) and of ``signoff-eco1`` for the
sign-off command's record check, which the command wrote with
``--record``.

The runs from ``base-1`` on are release 2.0's, at 1,000 ps ("Release
2.0"). ``base-1`` and ``slvt-1`` carry release 1.1's RTL as folded
(``folded``), ``ctrl-1`` and ``fill-3`` each the first restructure of
their units (``ctrl``, ``fill``) and ``ghz-1`` onwards the frozen RTL of
commit ``6248f59`` (``2.0``). Routed timing is the router's own
extraction up to ``ghz-2`` and the open extractor's, the hand-off's
method, from ``spare-2`` on. ``signoff-8`` was stopped after its grid
check failed on the fill cells' supply pins, and its figures are those of
the flow's report. ``signoff-9`` rebuilt the same layout with that fault
mended and passed the sign-off command, and its ``runs/signoff.csv`` rows
(``lowick_lb``) replace those of ``signoff-7``; the ``lowick_lb_eco1``
rows are release 1.1's. The release run ``release-2.0`` on the build of
``signoff-9`` passed with 29 checks, the record check among them.

``eco2-all-1`` tries the all-layer method of release 2.1's ECO with its
trial list on a copy of the build of ``signoff-9``. Its timing is the ECO's
own report on the hand-off SPEF, not the flow's, and it reads the same
+30.8 ps of setup at SS for the metal-only trial list.

``signoff-10`` is release 2.0's configuration run again, with the
sign-off command alone, on a build of release 2.0 whose final DEF matches
``runs/release_2_0_def.sha256``, while release 2.1 was under way. It
passed with 29 checks and the same figures as ``signoff-9``. Runs
``eco2-1`` to ``eco2-4`` are release 2.1's ECO on that build, timed by the
ECO's own report on the hand-off SPEF: ``eco2-1`` with rewired spares,
the others with new cells by the all-layer method. ``eco2-1`` to
``eco2-3`` carry the group rest and the armed-line rule while the lookup
runs, and ``eco2-4`` adds the rule for a stopped block. Area is left out
for them, because the ECO adds at most 48 cells.

The runs from ``base-2.2`` on are release 2.2's new layout ("Release
2.2"). ``base-2.2`` and ``base-2.2b`` carry release 2.1's RTL synthesized
again (``2.1``), ``base-2.2b`` with hold repair free to buffer the port
nets. ``mend-1`` carries the six mends at 16 slots of commit ``b9ded25``
(``mend``), and ``mend-2`` the RTL of release 2.2, which adds the two
12-slot mends of commit ``67894c8``. ``signoff-11`` is ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``47063f1`` with an
empty build folder, and its ``make final`` gave the same final DEF as
``mend-2``. Its ``runs/signoff.csv`` rows (``lowick_lb``) replace those of
``signoff-9``.
