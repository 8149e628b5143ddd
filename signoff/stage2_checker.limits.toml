# Stage-2 ownership checker limits

kind = "block"
kit = "asap7"

# Planned size ceiling, twice the 48,000-cell estimate
cells = 96000

[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full load, for static IR drop
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.025]

# Configuration clock, divided by two
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.010, 0.025]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Lookup lanes, abutting IOMMU
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Fault stream, abutting IOMMU
[[timing.port]]
name = "fault_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Invalidation input, abutting IOMMU
[[timing.port]]
name = "inval_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# AXI4 read master, far fabric
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AXI4-Lite, on the configuration clock
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Divided-clock phase, on the core clock
[[timing.port]]
name = "cfg_phase"
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan data in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Four lookups a cycle across the banks
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 4000

# Hit in both caches within 8 cycles
[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# Outline fixed at RTL freeze: 1.6:1, 56% starting utilization of the frozen
# netlist with scan flip-flops, taps and the 20 macros
[[goal]]
figure = "die_area_um2"
max = 69300
