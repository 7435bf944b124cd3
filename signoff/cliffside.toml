include = ["signoff/cliffside.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# the flow's build folder; a copy of a finished run can be judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/cliffside.v"
def = "$flow/final/cliffside.def"
gds = "$flow/final/cliffside.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# power over the workload's steady-state window
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# kit memories, with the models that the project's own simulations use
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.acknowledge"]
reason = "four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.hold_write", "u_reg_port.read_data"]
reason = "held address, data and read data, sampled only under the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous resets, released through reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in test"

# ports without a budget in the specification
[[timing.port]]
name = "clk*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# shift mode keeps the functional port budgets
[[timing.port]]
name = "shot_in_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "shot_out_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
