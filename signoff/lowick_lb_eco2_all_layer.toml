# Release 2.1 as an all-layer ECO

# Keep every released cell in place and the released clock tree
# New combinational cells go into free sites, as in release 1.1. The
# layout step refuses new registers, so the tree keeps its sinks, and the
# frozen check counts neither the fillers taken out under new cells nor
# the new ones (trial run eco2-all-1).
[frozen]
start = "$build/flow/results/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]

# Size of the ECO
# The connection list of release 2.1 holds 48 new cells, one for each
# spare cell of the metal-only list (run eco2-4).
[[goal]]
figure = "cells_added"
max = 48

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
