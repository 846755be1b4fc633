# Extraction and timing of the ECO's layout

source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir $::env(ECO_DIR)

# Read the spliced layout
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $eco_dir/routed.def
read_sdc $eco_dir/start.sdc
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Extract the layout and read it into each corner on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

# Read the constraints again on the extracted layout, so that port budgets count from the routed tree
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)

# Print setup and hold at both corners, and the paths through the new cells
set report [open $eco_dir/new_cell_paths.txt w]
file delete $eco_dir/new_cell_paths.rpt
foreach name { slow fast } {
  set corner [sta::find_corner $name]
  puts [format "eco: after the ECO at %s: setup %.1f ps, hold %.1f ps" $name \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  set file [open $::env(ECO_CELLS)]
  set rows [lrange [split [string trim [read $file]] "\n"] 1 end]
  close $file
  foreach row $rows {
    set inst [lindex [split $row ,] 0]
    foreach check { max min } {
      set path [lindex [find_timing_paths -through [get_pins $inst/Y] -path_delay $check -corner $corner] 0]
      set line [format "%s %s %s: slack %.1f ps, from %s to %s" $inst $name \
        [expr { $check eq "max" ? "setup" : "hold" }] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      puts "eco: $line"
      puts $report $line
    }
  }
  foreach check { max min } {
    report_checks -through [get_pins eco_*/Y] -path_delay $check -corner $corner -fields {slew cap} -digits 1 \
      -format full_clock_expanded >> $eco_dir/new_cell_paths.rpt
  }
}
close $report

# Stop on a miss, which the ECO would have to repair with new cells
foreach name { slow fast } {
  set corner [sta::find_corner $name]
  if { [sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0 } {
    report_checks -path_delay min_max -corner $corner -fields {slew cap} -digits 1 -format full_clock_expanded
    utl::error FLW 975 "The ECO's layout misses timing at $name; repair it with new cells."
  }
}

# Write the layout and netlist under the final stage's names
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
file copy -force $eco_dir/routed.def $::env(RESULTS_DIR)/6_final.def
file copy -force $eco_dir/start.sdc $::env(RESULTS_DIR)/6_final.sdc
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
puts "eco: finished with the layout's extraction and netlist"
