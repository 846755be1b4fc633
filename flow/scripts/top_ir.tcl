# Top drop run at floorplan

source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(TOP_IR_DEF)]} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(TOP_IR_DEF)
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  load_design 2_floorplan.odb 2_floorplan.sdc
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(TOP_IR_DIR)
file mkdir $out_dir

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the analysis (PSM-0021). 0.01 per um of minimum width is
# 0.4 ohm a square, the figure that sign-off takes for M9.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Take the bump sources that the grid check wrote
set bump_dir $::env(OBJECTS_DIR)/bumps

# Set the supplies
set supply $::env(TOP_SUPPLY_V)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Share the virus power out
set partition_insts {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "rtf_partition"} {
    lappend partition_insts $inst
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
    lappend taps $inst
  }
}
set partition_count [llength $partition_insts]
set partition_cells [expr {$::env(TOP_VIRUS_PARTITION_CELLS) * $partition_count}]
set all_cells [expr {$partition_cells + $::env(TOP_VIRUS_TOP_CELLS)}]
set partition_mw [expr {$::env(TOP_PARTITION_BANKS) * $::env(TOP_VIRUS_BANK_MW) \
  + $::env(TOP_VIRUS_LOGIC_MW) * $::env(TOP_VIRUS_PARTITION_CELLS) / double($all_cells)}]
set top_mw [expr {$::env(TOP_VIRUS_LOGIC_MW) * $::env(TOP_VIRUS_TOP_CELLS) / double($all_cells)}]
puts [format "Virus load: %d partitions at %.2f mW, top rows %.2f mW, total %.1f mW" \
  $partition_count $partition_mw $top_mw [expr {$partition_count * $partition_mw + $top_mw}]]

# Spread the top's share over its taps by the length of row that each one stands for
set rows [dict create]
foreach inst $taps {
  lassign [$inst getLocation] x y
  dict lappend rows $y [list $x $inst]
}
set tap_lengths {}
set total_length 0.0
dict for {y row} $rows {
  set row [lsort -integer -index 0 $row]
  set count [llength $row]
  for {set i 0} {$i < $count} {incr i} {
    set left [lindex $row [expr {max($i - 1, 0)} ] 0]
    set right [lindex $row [expr {min($i + 1, $count - 1)}] 0]
    set length [expr {($right - $left) / 2.0 / $dbu}]
    lappend tap_lengths [list [lindex $row $i 1] $length]
    set total_length [expr {$total_length + $length}]
  }
}
puts [format "Top rows: %d taps over %.0f um of row" [llength $taps] $total_length]

# Run each rail at each scale of the virus power
set results {}
foreach scale $::env(TOP_VIRUS_SCALES) {
  foreach inst $partition_insts {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $partition_mw * 1e-3}]
  }
  foreach entry $tap_lengths {
    lassign $entry inst length
    set_pdnsim_inst_power -inst [$inst getName] \
      -power [expr {$scale * $top_mw * 1e-3 * $length / $total_length}]
  }
  foreach net {VDD VSS} {
    puts "Drop run: $net at $scale times virus power"
    set voltages $out_dir/${net}_x${scale}.voltage.csv
    analyze_power_grid -net $net -vsrc $bump_dir/$net.vsrc -voltage_file $voltages

    # Find the worst drop at the partitions and at the top's rows
    set level [expr {$net eq "VDD" ? $supply : 0.0}]
    set worst [dict create partitions {0.0 {}} rows {0.0 {}}]
    set handle [open $voltages]
    while {[gets $handle line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] < 6 || ![string is double -strict [lindex $fields end]]} {
        continue
      }
      set load [expr {[string match *u_partition* [lindex $fields 0]] ? "partitions" : "rows"}]
      set drop [expr {abs([lindex $fields end] - $level)}]
      if {$drop > [lindex [dict get $worst $load] 0]} {
        dict set worst $load [list $drop [string map {\\ ""} [lindex $fields 0]]]
      }
    }
    close $handle
    foreach load {partitions rows} {
      lassign [dict get $worst $load] drop where
      set percent [expr {100.0 * $drop / $supply}]
      puts [format "Drop run: %s x%s worst at the %s %.2f mV (%.3f%% of %.2f V), %s" $net $scale $load \
        [expr {1e3 * $drop}] $percent $supply $where]
      lappend results [list $net $scale $load $drop $percent $where]
    }
  }
}

# Draw the drop maps of the last scale
# The router draws no pictures, so the maps come from a run of this script in OpenROAD on the floorplan's DEF.
if {[info commands gui::enabled] ne "" && [gui::enabled]} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  gui::set_heatmap IRDrop ShowLegend 1
  gui::fit
  set die [$block getDieArea]
  set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  foreach net {VDD VSS} {
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop Layer M7
    gui::set_heatmap IRDrop rebuild
    save_image -area $area -resolution 0.4 $out_dir/${net}_x[lindex $::env(TOP_VIRUS_SCALES) end]_drop.png
  }
}

# Write the summary
set handle [open $out_dir/drop_summary.txt w]
puts $handle "net scale loads worst_mv worst_pct instance"
foreach result $results {
  lassign $result net scale load worst percent where
  puts $handle [format "%s %s %s %.2f %.3f %s" $net $scale $load [expr {1e3 * $worst}] $percent $where]
}
close $handle
puts "Drop run: summary in $out_dir/drop_summary.txt"
