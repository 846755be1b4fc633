# Partition synthesis

# Read the slow-corner libraries and the layout views
set_thread_count $::env(NUM_CORES)
read_liberty -dont_use $::env(SYNTH_DONT_USE_CELLS) {*}$::env(LIB_FILES)
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
flow_source $::env(SET_RC_TCL)
puts "synthesis: $::env(DESIGN_NAME) from [llength $::env(VERILOG_FILES)] sources, [llength $::env(LIB_FILES)] libraries"

# Give each constant output a tie cell of its own, which the scan stitch replaces on scan_out
set_tie_cells -per_port -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)
set_port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]

# Keep every register of the source under its own name and polarity, so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and its constraints, which source the sign-off budget helpers
read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build the netlist, keeping the inner stages as hints for the equivalence check
set stages $::env(RESULTS_DIR)/1_2_stages
file delete -force $stages
synthesize -stages $stages

# Report and write
report_results
report_cell_usage > $::env(REPORTS_DIR)/synth_stat.txt
report_checks -path_count 20 -format end > $::env(REPORTS_DIR)/synth_paths.txt
report_estimate > $::env(REPORTS_DIR)/synth_estimate.txt
write_netlist $::env(RESULTS_DIR)/1_2_yosys.v
puts "synthesis: wrote $::env(RESULTS_DIR)/1_2_yosys.v"
