# Release 2.1 as an all-layer ECO

# Keep every released cell in place and the released clock tree
# New combinational cells go into free sites, as in release 1.1. The
# layout step refuses new registers, so the tree keeps its sinks, and the
# frozen check counts neither the fillers taken out under new cells nor
# the new ones (trial run eco2-all-1).
[frozen]
start = "$build/flow/results/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]

# Size of the ECO, set to the connection list's new cells before a closing
# run on this table
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
