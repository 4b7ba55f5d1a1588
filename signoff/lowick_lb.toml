include = "signoff/lowick_lb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/lowick_lb.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lowick_lb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lowick_lb_shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]
