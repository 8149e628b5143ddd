# Stage-2 ownership checker sign-off

include = "signoff/stage2_checker.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Reset ports
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized by two flip-flops on clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "resets are held inactive during scan shift"

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis"

# Reserved request and command fields
[[allow]]
what = "unread_input"
names = ["lane_req_data"]
reason = "bits 11:0, 103:102 and 127:112 of each lane are reserved or below the page"

[[allow]]
what = "unread_input"
names = ["inval_data"]
reason = "bits 63:60 are reserved"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and cfg_clk flip-flops"

# Kit macros with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[power]
workload = "test=workload"

# Clock and reset inputs
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "cfg_rst_n"
driver = "BUFx2_ASAP7_75t_R"

# Functional ports while scan shifts
[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "fault_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "inval_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_phase"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports in functional mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
