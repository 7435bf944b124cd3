include = "signoff/cliffside.limits.toml"
design = "design.json"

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
