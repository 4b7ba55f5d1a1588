# Release 2.1 as an all-layer ECO

# Keep every released cell in place and the released clock tree
# New cells go into free sites, as in release 1.1. A new register is a new
# scan flop on a chain, never a spare flop, and its clock pin is the only
# change that the clock tree may show.
[frozen]
start = "$build/flow/results/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["eco2_*"]
reason = "the new cells and the clock pins of new scan flops carry the ECO's prefix"

# Size of the ECO, stated in the run record before the closing run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
