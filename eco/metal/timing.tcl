# Extraction and timing of a metal-only ECO

source $::env(SCRIPTS_DIR)/load.tcl
set trial_dir $::env(METAL_TRIAL_DIR)
set name $::env(METAL_TIMING_NAME)

# Read the layout, its libraries and the level's final constraints
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_TIMING_DEF)
read_sdc $trial_dir/start.sdc
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Extract the layout and read it into each corner on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $trial_dir/$name.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $trial_dir/$name.spef
}
set_propagated_clock [all_clocks]

# Read the constraints again on the extracted layout, so that port budgets count from the routed tree
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)

# Read the touched nets
set file [open $trial_dir/touched_nets.txt]
set touched [split [string trim [read $file]] "\n"]
close $file

# Print each touched net's routed length
set report [open $trial_dir/$name.timing.txt w]
foreach net_name $touched {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    set line "$net_name: not in this layout"
  } elseif { [$net getWire] eq "NULL" } {
    set line "$net_name: [llength [$net getITerms]] pins, no wire"
  } else {
    set line [format "%s: %d pins, %.2f um of wire" $net_name [llength [$net getITerms]] \
      [expr { [[$net getWire] getLength] / double([$block getDbUnitsPerMicron]) }]]
  }
  puts "metal timing: $line"
  puts $report $line
}

# Print setup and hold at both corners, and the worst path through each touched net
# A tie net carries a constant and has no timed path. Every other touched net in the layout must have one.
file delete $trial_dir/$name.paths.rpt
set untimed 0
foreach corner_name { slow fast } {
  set corner [sta::find_corner $corner_name]
  set line [format "%s: setup %.1f ps, hold %.1f ps" $corner_name \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  puts "metal timing: $line"
  puts $report $line
  foreach net_name $touched {
    if { [$block findNet $net_name] eq "NULL" || [string match spare_*_tie_* $net_name] } {
      continue
    }
    foreach check { max min } {
      set path [lindex [find_timing_paths -through [get_nets $net_name] -path_delay $check -corner $corner] 0]
      set kind [expr { $check eq "max" ? "setup" : "hold" }]
      if { $path eq "" } {
        set line "$corner_name $kind through $net_name: no timed path"
        incr untimed
      } else {
        set line [format "%s %s through %s: slack %.1f ps, from %s to %s" $corner_name $kind $net_name \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
        report_checks -through [get_nets $net_name] -path_delay $check -corner $corner -fields {slew cap} \
          -digits 1 -format full_clock_expanded >> $trial_dir/$name.paths.rpt
      }
      puts "metal timing: $line"
      puts $report $line
    }
  }
}
close $report
if { $untimed > 0 } {
  utl::error FLW 993 "$untimed checks through the touched nets found no timed path."
}

# Stop on a miss, which a metal-only change cannot repair
foreach corner_name { slow fast } {
  set corner [sta::find_corner $corner_name]
  if { [sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0 } {
    report_checks -path_delay min_max -corner $corner -fields {slew cap} -digits 1 -format full_clock_expanded
    utl::error FLW 994 "The $name layout misses timing at $corner_name."
  }
}

# Write the netlist and the layout under the final stage's names, where the trial asks for them
if { $::env(METAL_TIMING_WRITE) } {
  file copy -force $::env(METAL_TIMING_DEF) $::env(RESULTS_DIR)/6_final.def
  file copy -force $trial_dir/$name.spef $::env(RESULTS_DIR)/6_final.spef
  file copy -force $trial_dir/start.sdc $::env(RESULTS_DIR)/6_final.sdc
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
}
puts "metal timing: finished with the $name layout"
