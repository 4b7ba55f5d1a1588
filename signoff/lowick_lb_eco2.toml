include = ["signoff/lowick_lb.limits.toml", "signoff/lowick_lb_settings.toml", "signoff/lowick_lb_eco2_$method.toml"]
design = "$build/eco2/design.json"

# The constraint audit of the flat block takes about 50 minutes on 8 threads
# alone, and ran past its 60-minute time-out when other jobs shared the machine.
patience = 3

# Method of the ECO
# "metal" keeps every cell of release 2.0 in place and rewires spares only.
# "all_layer" adds cells in free sites, as release 1.1 did. The rewired
# spares missed setup at SS by 509 ps, so release 2.1 takes the all-layer
# method, and its run record says why.
[vars]
build = "build"
method = "all_layer"

# The patched sources, their synthesis and the ECO on release 2.0's layout
[files]
synth = "$build/eco2/synth/lowick_lb.v"
def = "$build/eco2/flow/results/final.def"
gds = "$build/eco2/flow/results/final.gds"
