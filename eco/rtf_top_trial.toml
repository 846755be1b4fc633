# One-spare ECO trial of the top level, at the grade that the layout is built at

include = ["signoff/rtf_top_1250.limits.toml", "flow/rtf_top/power_sources.toml"]
design = "designs/rtf_top_1250.json"

# clk_cfg is clk_core divided by 2 outside the block, with aligned rising edges
related_clocks = [["clk_core", "clk_cfg"]]

# Partition views, as the ECO's start copied them from the partition's own run
[vars]
partition_views = "build/eco/rtf_top/partition_views"

# The level's synthesized netlist as the ECO's start copied it, and the ECO's layout
[files]
synth = "build/eco/rtf_top/start_synth.v"
def = "build/eco/rtf_top/final.def"
gds = "build/eco/rtf_top/final.gds"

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

# Hardened partition, eight copies
[[macro]]
name = "rtf_partition"
lef = "$partition_views/rtf_partition.lef"
gds = "$partition_views/rtf_partition.gds"
lib = { slow = "$partition_views/rtf_partition_slow.lib", typical = "$partition_views/rtf_partition_typical.lib", fast = "$partition_views/rtf_partition_fast.lib" }

# Scan stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and the RTL ties scan_out low"

# Power over the workload's virus phase, fed from the bumps
[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Scan data into the partitions' own chains
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_partition[*].u_partition.scan_in"]
modes = ["func", "bist"]
reason = "scan data only: outside shift scan_en is 0, so no partition register takes its SI pin, and the chains are timed in shift at 100 MHz"

# The ECO starts from the level's final layout and changes only wires and vias
[frozen]
start = "build/eco/rtf_top/start.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "a metal-only ECO trial: one spare buffer joins a data net and drives part of its loads, and no cell is added, moved or removed"
