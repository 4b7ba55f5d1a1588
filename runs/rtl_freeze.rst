RTL freeze and outline
======================

Runs ``full-1``, ``full-2`` and ``full-3`` rebuild the block from the RTL
with an empty build folder, through synthesis, the layout and GDS
(``make final``, 8 threads, under 8 minutes each).

``full-1`` had the RTL in which the fill unit still dropped lines of the
long-instruction testbench run. ``full-2`` took the fill unit that
finishes both lines when a carried instruction overflows the next line.
That change passes all twelve testbench runs, but it grew the fill unit by
about 4,900 cells and lengthened its buffer-choice paths, so the placed
design rose to 53.8% utilization in the old outline of 191.97 x 127.98 um.

The RTL was then frozen, and the outline derived again from the measured
area of ``full-2``::

  outline: cells 4405.3 um2, 6244 flops adding 455.2 um2 as scan flops
  outline: placement growth 0.150 gives 5589.6 um2 of placed cells
  outline: macros 7495.4 um2, taps 0.53% of the core, utilization 0.52
  outline: core 25423 um2, 195.318 x 130.410 um

The core is 195.318 x 130.410 um (1.498:1) and the die 201.798 x 134.730
um, 27,188 um2, with margins of 3.24 and 2.16 um. ``full-3`` is the first
run in that outline.

==========================  ===========  ===========  ===========
figure                      full-1       full-2       full-3
==========================  ===========  ===========  ===========
cells after routing         45,373       51,912       50,632
cell area (um2)             5,771        6,338        6,234
utilization after placing   52.0%        53.8%        51.9%
setup WNS at SS (ps)        +50.3        +30.8        +43.2
hold WNS at FF (ps)         +6.4         +9.6         +8.8
insertion delay (ps)        163.6        159.6        154.9
skew (ps)                   39.8         38.6         47.4
global route overflow       5            2            6
router violations           0            0            0
SLVT share                  0.06%        --           0.54%
==========================  ===========  ===========  ===========

Timing is the flow's own extracted report, insertion delay and skew the
clock check over all flops and the 24 macro clock pins at the slow corner,
and utilization the floorplan check. The sign-off command's figures for
``full-3`` are in the record of sign-off run ``signoff-3``.

Later RTL changes need a reason from a report, a review or a failing test.
