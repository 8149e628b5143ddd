# Stage-2 ownership checker sign-off

include = "signoff/stage2_checker.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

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

# Ignored low bits
[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]"]
reason = "SLVERR and DECERR both set rresp bit 1, which alone marks a failed read"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

# Reserved and fixed output fields
[[allow]]
what = "constant_output"
names = ["lane_rsp_data[39]", "lane_rsp_data[48]", "lane_rsp_data[49]", "lane_rsp_data[50]", "lane_rsp_data[51]",
         "lane_rsp_data[52]", "lane_rsp_data[53]", "lane_rsp_data[54]", "lane_rsp_data[55]", "lane_rsp_data[56]",
         "lane_rsp_data[57]", "lane_rsp_data[58]", "lane_rsp_data[59]", "lane_rsp_data[60]", "lane_rsp_data[61]",
         "lane_rsp_data[62]", "lane_rsp_data[63]",
         "lane_rsp_data[103]", "lane_rsp_data[112]", "lane_rsp_data[113]", "lane_rsp_data[114]", "lane_rsp_data[115]",
         "lane_rsp_data[116]", "lane_rsp_data[117]", "lane_rsp_data[118]", "lane_rsp_data[119]", "lane_rsp_data[120]",
         "lane_rsp_data[121]", "lane_rsp_data[122]", "lane_rsp_data[123]", "lane_rsp_data[124]", "lane_rsp_data[125]",
         "lane_rsp_data[126]", "lane_rsp_data[127]",
         "lane_rsp_data[167]", "lane_rsp_data[176]", "lane_rsp_data[177]", "lane_rsp_data[178]", "lane_rsp_data[179]",
         "lane_rsp_data[180]", "lane_rsp_data[181]", "lane_rsp_data[182]", "lane_rsp_data[183]", "lane_rsp_data[184]",
         "lane_rsp_data[185]", "lane_rsp_data[186]", "lane_rsp_data[187]", "lane_rsp_data[188]", "lane_rsp_data[189]",
         "lane_rsp_data[190]", "lane_rsp_data[191]",
         "lane_rsp_data[231]", "lane_rsp_data[240]", "lane_rsp_data[241]", "lane_rsp_data[242]", "lane_rsp_data[243]",
         "lane_rsp_data[244]", "lane_rsp_data[245]", "lane_rsp_data[246]", "lane_rsp_data[247]", "lane_rsp_data[248]",
         "lane_rsp_data[249]", "lane_rsp_data[250]", "lane_rsp_data[251]", "lane_rsp_data[252]", "lane_rsp_data[253]",
         "lane_rsp_data[254]", "lane_rsp_data[255]"]
reason = "bits 39 and 63:48 of each lane's response are reserved and zero"

[[allow]]
what = "constant_output"
names = ["fault_data[105]", "fault_data[106]", "fault_data[107]", "fault_data[108]", "fault_data[109]",
         "fault_data[110]", "fault_data[111]", "fault_data[112]", "fault_data[113]", "fault_data[114]",
         "fault_data[115]", "fault_data[116]", "fault_data[117]", "fault_data[118]", "fault_data[119]",
         "fault_data[120]", "fault_data[121]", "fault_data[122]", "fault_data[123]", "fault_data[124]",
         "fault_data[125]", "fault_data[126]", "fault_data[127]"]
reason = "bits 127:105 of the fault record are reserved and zero"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_arburst[1]",
         "m_axi_arcache[2]", "m_axi_arcache[3]", "m_axi_arprot[2]", "m_axi_rready"]
reason = "every read is a single 8- or 16-byte aligned INCR beat with arcache 0011 and arprot 011, and rready is always high"

[[allow]]
what = "constant_output"
names = ["m_axi_arid[3]", "m_axi_arid[4]"]
reason = "arid carries the walk context number, below WALKS = 8"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only"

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

# Miss bandwidth in the testbench's miss window, where a read master that
# issues one read every second cycle caps the rate at 500
[[goal]]
figure = "bench_reads_per_kcycle"
min = 600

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

# Hand-off views, copied into views/ by make views-commit
[[rebuilt]]
committed = "views/stage2_checker.lef"
built = "$flow/views/stage2_checker.lef"

[[rebuilt]]
committed = "views/stage2_checker_*.lib"
built = "$flow/views/stage2_checker_*.lib"
