# Top level at the 1.25 GHz grade: the same layout, modes and constraints as the 1.125 GHz grade, timed at 800 ps

include = ["signoff/rtf_top_1250.limits.toml", "flow/rtf_top/power_sources.toml"]
design = "designs/rtf_top_1250.json"

# clk_cfg is clk_core divided by 2 outside the block, with aligned rising edges
related_clocks = [["clk_core", "clk_cfg"]]

# Partition views, from the partition's own run
[vars]
partition_views = "build/rtf_partition/views"

[files]
synth = "build/rtf_top/synth.v"
def = "build/rtf_top/final.def"
gds = "build/rtf_top/final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/rtf_top.sdc"]
vars = { timing_mode = "func", core_period_ps = 800 }

[[mode]]
name = "shift"
sdc = ["constraints/rtf_top.sdc"]
vars = { timing_mode = "shift", core_period_ps = 800 }

[[mode]]
name = "bist"
sdc = ["constraints/rtf_top.sdc"]
vars = { timing_mode = "bist", core_period_ps = 800 }

# Scan data at speed, with the core reset's budget at the west pins
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# Banks inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Hardened partition, eight copies, whose power is its rtf_partition_1250 run's at this grade
[[macro]]
name = "rtf_partition"
lef = "$partition_views/rtf_partition.lef"
gds = "$partition_views/rtf_partition.gds"
lib = { slow = "$partition_views/rtf_partition_slow.lib", typical = "$partition_views/rtf_partition_typical.lib", fast = "$partition_views/rtf_partition_fast.lib" }
report = "build/signoff/rtf_partition_1250/report.json"

# Scan stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and the RTL ties scan_out low"

# Power over the workload's virus phase, fed from the bumps
[power]
workload = "+test=workload +period_ns=0.8"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Scan data into the partitions' own chains
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_partition[*].u_partition.scan_in"]
modes = ["func", "bist"]
reason = "scan data only: outside shift scan_en is 0, so no partition register takes its SI pin, and the chains are timed in shift at 100 MHz"
