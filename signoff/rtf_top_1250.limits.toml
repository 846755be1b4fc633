# Barmouth-RTF top level, 1.25 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Twice the top's own estimate of 13,000 cells
cells = 26000

# Core clock at 1.25 GHz and control clock at 625 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_cfg"
modes = ["func", "bist"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["clk_core", "clk_cfg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# North ports, against the abutting column engine
[[timing.port]]
name = ["s_build_*", "s_probe_*", "m_mask_*", "m_bounds_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# Core reset from the reset controller
[[timing.port]]
name = ["rst_core_n"]
modes = ["func", "bist"]
input_ns = [0.0, 0.32]

# AXI4-Lite and its reset on clk_cfg
[[timing.port]]
name = ["s_axil_*", "rst_cfg_n"]
modes = ["func", "bist"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

# Every timed port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The top's share of 2.4% at virus power (3% at 1.25 times virus power, with the partition's 0.4%)
[limits]
ir_drop_pct = 2.0

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Probes per partition per cycle, sustained on uniform random keys
[[goal]]
figure = "bench_probe_rate"
min = 0.88

# Cycles from the last beat of a 1,024-key build until it is searchable
[[goal]]
figure = "bench_build_cycles"
max = 12000

# Cycles from an accepted probe beat to its mask, without bank conflicts
[[goal]]
figure = "bench_probe_latency_cycles"
max = 22

# Outline of eight partitions, channels of at most 12 um, the spine and the north strip, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 187300
