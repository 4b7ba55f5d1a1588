include = ["signoff/lowick_lb.limits.toml", "signoff/lowick_lb_settings.toml"]
design = "design.json"

# The constraint audit of the flat block takes about 50 minutes on 8 threads
# alone, and ran past its 60-minute time-out when other jobs shared the machine.
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/lowick_lb.v"
def = "$build/flow/results/final.def"
gds = "$build/flow/results/final.gds"
