# Barmouth-RTF probe partition, 1.25 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Twice the partition's estimate of 24,000 cells
cells = 48000

# Core clock at 1.25 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# The partition's share of 2.4% at virus power (3% at 1.25 times virus power, with the top's 2.0%)
[limits]
ir_drop_pct = 0.4

# M7 and above belong to the top
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at the specification's 52% starting utilization, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 18100
