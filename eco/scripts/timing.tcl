# Extraction and timing of a metal-only ECO

source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir $::env(ECO_DIR)
set name $::env(ECO_TIMING_NAME)
set endpoint_patterns [regexp -all -inline {\S+} $::env(ECO_ENDPOINTS)]

# Read the layout, its libraries and the level's final constraints
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_TIMING_DEF)
read_sdc $eco_dir/start.sdc
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Extract the layout and read it into each corner on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/$name.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/$name.spef
}
set_propagated_clock [all_clocks]

# Read the constraints again on the extracted layout, so that port budgets count from the routed tree
# The final stage's constraints carry the period of the grade that the layout was built at. The level's own take it
# from CORE_PERIOD_PS, which every run must give, so that the ECO is judged at a period that the run names.
if { ![info exists ::env(CORE_PERIOD_PS)] } {
  utl::error FLW 1134 "CORE_PERIOD_PS is not set: give clk_core's period in ps for the ECO's timing."
}
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set period [get_property [get_clocks clk_core] period]
if { abs($period - $::env(CORE_PERIOD_PS)) > 0.01 } {
  utl::error FLW 1134 "clk_core has a period of $period ps after the constraints, not CORE_PERIOD_PS\
    ($::env(CORE_PERIOD_PS) ps)."
}

# Read the touched nets and open the report
set file [open $eco_dir/touched_nets.txt]
set touched [split [string trim [read $file]] "\n"]
close $file
set report [open $eco_dir/$name.timing.txt w]
proc report_line { line } {
  puts "eco timing: $line"
  puts $::report $line
}
report_line "clk_core at $::env(CORE_PERIOD_PS) ps"

# Print each touched net's routed length
foreach net_name $touched {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    report_line "$net_name: not in this layout"
  } elseif { [$net getWire] eq "NULL" } {
    report_line "$net_name: [llength [$net getITerms]] pins, no wire"
  } else {
    report_line [format "%s: %d pins, %.2f um of wire" $net_name [llength [$net getITerms]] \
      [expr { [[$net getWire] getLength] / double([$block getDbUnitsPerMicron]) }]]
  }
}

# Find the named endpoints, pins or ports
set endpoints {}
foreach pattern $endpoint_patterns {
  set found [get_pins -quiet $pattern]
  if { [llength $found] == 0 } {
    set found [get_ports -quiet $pattern]
  }
  if { [llength $found] == 0 } {
    utl::error FLW 1132 "The endpoint $pattern names no pin or port of the $name layout."
  }
  lappend endpoints {*}$found
}
if { [llength $endpoints] == 0 } {
  report_line "no endpoints named"
}

# Print setup and hold at both corners, the worst path through each touched net and the named endpoints' slack
# A tie net carries a constant and has no timed path. Every other touched net in the layout must have one.
file delete $eco_dir/$name.paths.rpt
set untimed 0
foreach corner_name { slow fast } {
  set corner [sta::find_corner $corner_name]
  report_line [format "%s: setup %.1f ps, hold %.1f ps" $corner_name \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  foreach check { max min } {
    set kind [expr { $check eq "max" ? "setup" : "hold" }]
    foreach net_name $touched {
      if { [$block findNet $net_name] eq "NULL" || [string match spare_*_tie_* $net_name] } {
        continue
      }
      set path [lindex [find_timing_paths -through [get_nets $net_name] -path_delay $check -corner $corner] 0]
      if { $path eq "" } {
        report_line "$corner_name $kind through $net_name: no timed path"
        incr untimed
        continue
      }
      report_line [format "%s %s through %s: slack %.1f ps, from %s to %s" $corner_name $kind $net_name \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
      report_checks -through [get_nets $net_name] -path_delay $check -corner $corner -fields {slew cap} \
        -digits 1 -format full_clock_expanded >> $eco_dir/$name.paths.rpt
    }
    foreach endpoint $endpoints {
      set path [lindex [find_timing_paths -to $endpoint -path_delay $check -corner $corner] 0]
      if { $path eq "" } {
        report_line "$corner_name $kind at [get_full_name $endpoint]: no timed path"
        incr untimed
        continue
      }
      report_line [format "%s %s at %s: slack %.1f ps, from %s" $corner_name $kind [get_full_name $endpoint] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
  }
}
close $report
if { $untimed > 0 } {
  utl::error FLW 1131 "$untimed checks through the touched nets or at the named endpoints found no timed path."
}

# Stop on a miss, which a metal-only change cannot repair
foreach corner_name { slow fast } {
  set corner [sta::find_corner $corner_name]
  if { [sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0 } {
    report_checks -path_delay min_max -corner $corner -fields {slew cap} -digits 1 -format full_clock_expanded
    utl::error FLW 1133 "The $name layout misses timing at $corner_name with clk_core at $::env(CORE_PERIOD_PS) ps."
  }
}

# Write the layout, netlist and parasitics under the final stage's names, for the GDS, reports and views
if { $::env(ECO_TIMING_WRITE) } {
  file copy -force $::env(ECO_TIMING_DEF) $::env(RESULTS_DIR)/6_final.def
  file copy -force $eco_dir/$name.spef $::env(RESULTS_DIR)/6_final.spef
  file copy -force $eco_dir/start.sdc $::env(RESULTS_DIR)/6_final.sdc
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
  write_db $::env(RESULTS_DIR)/6_final.odb
}
puts "eco timing: finished with the $name layout"
