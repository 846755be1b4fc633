# Top hold ECO

source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir $::env(ECO_DIR)

# Read the routed top as the final stage left it
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_dir/before.odb
read_sdc $eco_dir/before.sdc
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Read the extraction into each corner on its own
# A single read leaves hold at the fast corner a few ps off, as in the final report.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/before.spef
}
set_propagated_clock [all_clocks]

# Read the constraints again on the extracted layout, so that port budgets count from the routed tree
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)

# Print setup and hold at both corners
proc report_slack { label } {
  foreach name { slow fast } {
    set corner [sta::find_corner $name]
    puts [format "eco: %s at %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $label $name \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
report_slack "before"

# Return the worst slack at a pin over both corners
proc pin_slack { pin check } {
  set slack 1e30
  foreach corner { slow fast } {
    set path [lindex [find_timing_paths -to $pin -path_delay $check -corner $corner] 0]
    if { $path ne "" } {
      set slack [expr { min($slack, [get_property $path slack]) }]
    }
  }
  return $slack
}

# Open the routing for edits
remove_fillers
global_route -start_incremental

# Return the delay of a cell on the worst path to a pin at a corner, and the slack of that path
proc cell_delay { pin check corner cell } {
  set path [lindex [find_timing_paths -to $pin -path_delay $check -corner $corner] 0]
  set arrivals [dict create]
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    dict set arrivals [get_full_name $point_pin] [get_property $point arrival]
  }
  set delay [expr { [dict get $arrivals $cell/Y] - [dict get $arrivals $cell/A] }]
  return [list $delay [get_property $path slack]]
}

# Take back hold cells that a setup miss does not need for hold
# Hold repair before routing pads some clk_cfg to clk_core crossings for clock arrivals that the routed tree no
# longer has, and their setup then misses at the slow corner. A chain of hold cells just ahead of such an endpoint, with
# only registers behind each, loses cells, nearest the endpoint first, while hold at both corners keeps the margin and
# a guard at every register.
set margin $::env(ECO_HOLD_MARGIN_PS)
set guard $::env(ECO_HOLD_GUARD_PS)
set touched_nets {}
set removed 0
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 \
  -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  set net [[$block findITerm $pin] getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    if { ![string match hold* [$cell getName]] || ![regexp {^(HB|BUF)} [[$cell getMaster] getName]] } {
      break
    }
    set name [$cell getName]

    # Take a cell back only where every load of its net is a register that keeps its hold
    set keeps 1
    foreach load [$net getITerms] {
      if { [$load getInst] eq $cell } {
        continue
      }
      if { ![string match SDF* [[[$load getInst] getMaster] getName]] } {
        set keeps 0
        break
      }
      set load_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
      foreach corner { slow fast } {
        lassign [cell_delay $load_pin min $corner $name] delay slack
        if { $slack - $delay < $margin + $guard } {
          set keeps 0
        }
      }
    }
    if { !$keeps } {
      break
    }
    set input_net [[$cell findITerm A] getNet]
    foreach load [$net getITerms] {
      if { [$load getInst] ne $cell } {
        $load disconnect
        $load connect $input_net
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    lappend touched_nets [$input_net getName]
    incr removed
    set net $input_net
  }
}
puts "eco: $removed hold cells taken back ahead of setup misses"

# Collect the hold endpoints under the margin at either corner
set margin $::env(ECO_HOLD_MARGIN_PS)
set endpoints {}
foreach corner { slow fast } {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    if { [lsearch -exact $endpoints $pin] < 0 } {
      lappend endpoints $pin
    }
  }
}
puts "eco: [llength $endpoints] endpoints under $margin ps of hold at the slow or fast corner"

# Free the delay cells, which the platform bars with every xp cell
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set delay_cells $::env(ECO_DELAY_CELLS)


# Pad each endpoint with a delay cell beside its register
# Pad an endpoint only where setup keeps ECO_SETUP_ROOM_PS at both corners, about what the smallest delay cell takes
# at the slow corner. The cell grows along ECO_DELAY_CELLS until the estimate meets the margin, and never so far that
# setup falls under ECO_SETUP_FLOOR_PS; the new wires are not extracted yet.
set setup_room $::env(ECO_SETUP_ROOM_PS)
set dbu [$block getDbUnitsPerMicron]
set new_insts {}
set skipped {}
foreach pin $endpoints {
  set setup [pin_slack $pin max]
  if { $setup < $setup_room } {
    lappend skipped $pin
    puts [format "eco: %s keeps its hold miss, setup slack %.1f ps" $pin $setup]
    continue
  }
  set iterm [$block findITerm $pin]
  lappend touched_nets [[$iterm getNet] getName]
  set location [[$iterm getInst] getLocation]
  set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $pin] \
    -location [list [expr { double([lindex $location 0]) / $dbu }] [expr { double([lindex $location 1]) / $dbu }]] \
    -buffer_name eco_hold -net_name eco_hold]
  set inst [$block findInst [get_full_name $buffer]]
  lappend new_insts $inst
  lappend touched_nets [[$iterm getNet] getName]
  foreach cell [lrange $delay_cells 1 end] {
    if { [pin_slack $pin min] >= $margin } {
      break
    }
    set previous [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster $cell]
    if { [pin_slack $pin max] < $::env(ECO_SETUP_FLOOR_PS) } {
      $inst swapMaster $previous
      break
    }
  }
  puts [format "eco: %s padded with %s, hold %.1f ps, setup %.1f ps" $pin [[$inst getMaster] getName] \
    [pin_slack $pin min] [pin_slack $pin max]]
}
puts "eco: [llength $new_insts] delay cells added, [llength $skipped] endpoints left without setup room"

# Legalise the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the touched nets again
# A net that went with a taken-back cell is gone.
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
set report [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
set violations [llength [regexp -all -inline -line {^violation type} [read $report]]]
close $report
puts "eco: violations left by detailed routing: $violations"

# Fill the rows and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect

# Extract the new wires and time them at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_slack "after"

# Write the layout and netlist under the final stage's names
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
puts "eco: wrote 6_final.odb, .def, .v and .spef"

if { $violations > 0 } {
  utl::error FLW 961 "The hold ECO left $violations routing violations."
}
puts "eco: finished with [llength $new_insts] delay cells"
