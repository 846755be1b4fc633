# Probe partition at the 1.25 GHz grade: the same layout, modes and constraints as the 1.125 GHz grade, timed at 800 ps

include = ["signoff/rtf_partition_1250.limits.toml", "signoff/rtf_partition.sources.toml"]
design = "designs/rtf_partition_1250.json"

[files]
synth = "build/rtf_partition/synth.v"
def = "build/rtf_partition/final.def"
gds = "build/rtf_partition/final.gds"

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
workload = "+test=workload +period_ns=0.8"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
