include = ["signoff/lowick_lb.limits.toml", "signoff/lowick_lb_settings.toml"]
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
