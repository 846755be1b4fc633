# One-spare ECO trial of the probe partition, at the grade that the layout is built at

include = ["signoff/rtf_partition_1250.limits.toml", "signoff/rtf_partition.sources.toml"]
design = "designs/rtf_partition_1250.json"

# The level's synthesized netlist as the ECO's start copied it, and the ECO's layout
[files]
synth = "build/eco/rtf_partition/start_synth.v"
def = "build/eco/rtf_partition/final.def"
gds = "build/eco/rtf_partition/final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/rtf_partition.sdc"]
vars = { timing_mode = "func", core_period_ps = 800 }

[[mode]]
name = "shift"
sdc = ["constraints/rtf_partition.sdc"]
vars = { timing_mode = "shift", core_period_ps = 800 }

[[mode]]
name = "bist"
sdc = ["constraints/rtf_partition.sdc"]
vars = { timing_mode = "bist", core_period_ps = 800 }

# Test ports, 60% of the period outside: they come from the top's west pins with no register on the way
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
input_pct = [0, 60]
output_pct = [0, 60]

# Spine-edge ports, 40% of the period outside: the top's spine register sits at the pin edge
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Banks
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and the RTL ties scan_out low"

# Power from the top's workload, over its virus phase
[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# The ECO starts from the level's final layout and changes only wires and vias
[frozen]
start = "build/eco/rtf_partition/start.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "a metal-only ECO trial: one spare buffer joins a data net and drives part of its loads, and no cell is added, moved or removed"
