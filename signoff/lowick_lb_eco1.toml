include = ["signoff/lowick_lb.limits.toml", "signoff/lowick_lb_settings.toml", "signoff/lowick_lb_eco1_frozen.toml"]
design = "$build/eco1/design.json"

# The constraint audit of the flat block takes about 50 minutes on 8 threads
# alone, and ran past its 60-minute time-out when other jobs shared the machine.
patience = 3

[vars]
build = "build"

# The patched sources, their synthesis and the ECO on release 1.0's layout
[files]
synth = "$build/eco1/synth/lowick_lb.v"
def = "$build/eco1/flow/results/final.def"
gds = "$build/eco1/flow/results/final.gds"

# Size of the ECO, fixed before its closing run
# The copied cones hold 2,208 cells of the patched synthesis. Run eco1-1
# added 155 isolating buffers and 560 repair cells to them (2,964 in all),
# so the bound leaves about 10% for the buffers and repairs. No released
# cell may move or change size, only the 126 gates of the old read select
# go, and the router reroutes the touched nets and their neighbours, which
# was 7,190 nets in eco1-1.
[[goal]]
figure = "cells_added"
max = 3300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 126

[[goal]]
figure = "nets_rerouted"
max = 8000
