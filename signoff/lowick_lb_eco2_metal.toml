# Release 2.1 as a metal-only ECO

# Keep every cell, fill included, and the clock tree of release 2.0
# Only the spare cells' pins change nets, so the cells, their places, the
# tree and the pins of the final DEF stay as released.
[frozen]
start = "$build/flow/results/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
