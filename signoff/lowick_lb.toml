include = "signoff/lowick_lb.limits.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/lowick_lb.v"
def = "$build/flow/results/final.def"
gds = "$build/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lowick_lb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lowick_lb_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# Clock and reset ports, driven like the interface
[[timing.port]]
name = "core_*"
driver = "BUFx4_ASAP7_75t_R"

# Functional ports keep their budgets in shift mode
[[timing.port]]
name = "pred_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ret_*"
modes = ["shift"]
input_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "exe_*"
modes = ["shift"]
input_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports in functional mode, where the chains' last flops still drive
# scan_out and scan_en holds every scan input path off
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
