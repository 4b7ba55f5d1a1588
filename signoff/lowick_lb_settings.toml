# Modes, ports, crossings and exceptions of every release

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
input_ns = [0.0, 0.358]
output_ns = [0.0, 0.358]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ret_*"
modes = ["shift"]
input_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "exe_*"
modes = ["shift"]
input_ns = [0.0, 0.545]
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

# Clock-domain crossings of the register port and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.core_ack", "u_regport.request"]
reason = "the register port's request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first"]
reason = "asynchronous core reset into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.first"]
reason = "asynchronous register-port reset into its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.write_data", "u_regport.address", "u_regport.write"]
reason = "held in the register domain while the synchronized request qualifies them in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.core_rdata"]
to = ["u_regport.reg_rdata"]
reason = "held in the core domain until the register domain sees the synchronized acknowledge"

# Register write data above bit 3
[[allow]]
what = "unread_input"
names = ["reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every register holds at most four bits, and writes ignore the upper bits as the register map states"

