include = ["signoff/cliffside.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# the flow's build folder; a copy of a finished run can be judged with -D flow=FOLDER
[vars]
flow = "build/flow"

# the seven-metal technology, derived from the kit by flow/platform.py, with the kit's cells
[platform]
lef = ["build/platform/asap7_tech_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[files]
synth = "$flow/synth/cliffside.v"
def = "$flow/final/cliffside.def"
gds = "$flow/final/cliffside.gds"

# hand-off views, committed as make views writes them
[[rebuilt]]
committed = "views/cliffside.lef"
built = "$flow/views/cliffside.lef"

[[rebuilt]]
committed = "views/cliffside_*.lib"
built = "$flow/views/cliffside_*.lib"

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

# reserved input bits
[[allow]]
what = "unread_input"
names = ["shot_in_data[93]", "shot_in_data[94]", "shot_in_data[95]", "shot_in_data[96]", "shot_in_data[97]", "shot_in_data[98]", "shot_in_data[99]", "shot_in_data[100]", "shot_in_data[101]", "shot_in_data[102]", "shot_in_data[103]", "shot_in_data[104]", "shot_in_data[105]", "shot_in_data[106]", "shot_in_data[107]", "shot_in_data[108]", "shot_in_data[109]", "shot_in_data[110]", "shot_in_data[111]", "shot_in_data[112]", "shot_in_data[113]", "shot_in_data[114]", "shot_in_data[115]", "shot_in_data[116]", "shot_in_data[117]", "shot_in_data[118]", "shot_in_data[119]", "shot_in_data[120]", "shot_in_data[121]", "shot_in_data[122]", "shot_in_data[123]", "shot_in_data[124]", "shot_in_data[125]", "shot_in_data[126]", "shot_in_data[127]"]
reason = "bits 127:93 of the input shot word are reserved and ignored, as the interface specification says"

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
gated_by = ["u_reg_port.settled"]
reason = "four-phase request and acknowledge levels of the register port; the clk side holds the request's synchronizer clear until settled, 64 clk cycles after the core reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.hold_write", "u_reg_port.read_data"]
reason = "held address, data and read data, sampled only under the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "reset levels, taken on clock edges for assertion and release alike by two-flop reset synchronizers; each port reaches only their first stages and the scan bypass gates"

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

# in functional mode scan_en holds every scan mux on its functional input, so the chain ends carry nothing
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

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
