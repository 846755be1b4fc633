# Hold ECO on a routed level

source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir $::env(ECO_DIR)

# Read the routed top as the final stage left it
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_dir/before.odb
read_sdc $eco_dir/before.sdc
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Change the level's supply grid before any repair, where the level asks for it
source_env_var_if_exists PRE_ECO_TCL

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

# Return the worst slack of the paths through a pin, over both corners
proc through_slack { pin check } {
  set slack 1e30
  foreach corner { slow fast } {
    set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $check -corner $corner] 0]
    if { $path ne "" } {
      set slack [expr { min($slack, [get_property $path slack]) }]
    }
  }
  return $slack
}

# Return the cell input nearest the endpoint on its worst hold path whose setup keeps the slack, or nothing
proc upstream_pin { pin needed } {
  set worst ""
  foreach corner { slow fast } {
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -corner $corner] 0]
    if { $path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack]) } {
      set worst $path
    }
  }
  if { $worst eq "" } {
    return ""
  }
  foreach point [lreverse [get_property $worst points]] {
    set name [get_full_name [get_property $point pin]]
    set iterm [[ord::get_db_block] findITerm $name]
    if { $name eq $pin || $iterm eq "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    if { [through_slack $name max] >= $needed } {
      return $name
    }
  }
  return ""
}

# Open the routing for edits
remove_fillers
global_route -start_incremental
set touched_nets {}

# Even out the clock arrival at the pins that ECO_CLOCK_PINS names, the partitions' clock pins at the top
# The tree builder reaches the partitions' clock pins over a spread of about 44 ps at SS (run top-18: 266 to 310 ps),
# and the earliest partition's flops then set the least arrival of the whole block. A pin that arrives more than
# ECO_CLOCK_PIN_TOLERANCE_PS before the latest gets clock buffers before it, each the cell of ECO_CLOCK_CELLS that
# brings it latest without passing the latest by the tolerance, until it is within the tolerance, at most
# ECO_CLOCK_PIN_CELLS of them. A buffer that every cell would take past that is taken out again.
proc mean_clock_arrival { pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin]]
  if { ![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late] } {
    utl::error FLW 962 "No rising clock arrival at $pin."
  }
  return [expr { ($early + $late) / 2 }]
}
set clock_insts {}
set clock_pin_pattern [expr { [info exists ::env(ECO_CLOCK_PINS)] ? $::env(ECO_CLOCK_PINS) : "" }]
if { $clock_pin_pattern ne "" } {
  set clock_pins [lmap pin [get_pins $clock_pin_pattern] { get_full_name $pin }]
  set latest -1e30
  foreach pin $clock_pins {
    set latest [expr { max($latest, [mean_clock_arrival $pin]) }]
  }
  set tolerance $::env(ECO_CLOCK_PIN_TOLERANCE_PS)
  set clock_cells $::env(ECO_CLOCK_CELLS)
  set dbu [$block getDbUnitsPerMicron]
  foreach pin $clock_pins {
    set before [mean_clock_arrival $pin]
    set added 0
    while { [mean_clock_arrival $pin] < $latest - $tolerance && $added < $::env(ECO_CLOCK_PIN_CELLS) } {
      set iterm [$block findITerm $pin]
      set feed [$iterm getNet]
      set box [$iterm getBBox]
      set buffer [insert_buffer -buffer_cell [lindex $clock_cells 0] -load_pins [get_pins $pin] \
        -location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]] \
        -buffer_name eco_clock -net_name eco_clock]
      set inst [$block findInst [get_full_name $buffer]]
      [[$inst findITerm Y] getNet] setSigType CLOCK

      # Keep the cell of the list that brings the pin latest without passing the latest by the tolerance
      set best ""
      foreach cell $clock_cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set arrival [mean_clock_arrival $pin]
        if { $arrival <= $latest + $tolerance && ($best eq "" || $arrival > $best_arrival) } {
          set best $cell
          set best_arrival $arrival
        }
      }
      if { $best eq "" } {
        # Every cell passes the latest by more than the tolerance: take the buffer out again
        set out_net [[$inst findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $feed
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      lappend touched_nets [$feed getName] [[[$inst findITerm Y] getNet] getName]
      lappend clock_insts $inst
      incr added
    }
    puts [format "eco: clock pin %s at %.1f ps, %d buffers, now %.1f ps against the latest %.1f ps at SS" $pin $before \
      $added [mean_clock_arrival $pin] $latest]
  }
  report_slack "after the clock pins"
}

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

# Tell whether a cell was put in for hold, by hold repair or by this ECO
proc hold_cell { inst } {
  return [expr { [regexp {^(hold|eco_hold)} [$inst getName]] && [regexp {^(HB|BUF)} [[$inst getMaster] getName]] }]
}

# Take back the hold cells that hold does not need
# Hold repaired before routing pads for estimated clock arrivals that the routed tree no longer has. Each chain of hold
# cells with only registers and partition pins behind it loses cells, nearest those loads first, while hold at both
# corners keeps the margin and a guard at every load. Every chain is tried, not only those ahead of a setup miss.
set margin $::env(ECO_HOLD_MARGIN_PS)
set guard $::env(ECO_HOLD_GUARD_PS)
set removed 0
set tails {}
foreach inst [$block getInsts] {
  if { ![hold_cell $inst] } {
    continue
  }
  set tail 1
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if { [$load getInst] ne $inst && [hold_cell [$load getInst]] } {
      set tail 0
    }
  }
  if { $tail } {
    lappend tails [$inst getName]
  }
}
foreach name $tails {
  set net [[[$block findInst $name] findITerm Y] getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    if { ![hold_cell $cell] } {
      break
    }
    set name [$cell getName]

    # Take a cell back only where every load of its net is a register or a partition pin that keeps its hold
    set keeps 1
    foreach load [$net getITerms] {
      if { [$load getInst] eq $cell } {
        continue
      }
      set master [[$load getInst] getMaster]
      if { ![string match SDF* [$master getName]] && ![$master isBlock] } {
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
puts "eco: $removed hold cells taken back where hold keeps $margin ps and a guard of $guard ps without them"
report_slack "after the take-back"

# Free the delay cells, which the platform bars with every xp cell
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set delay_cells $::env(ECO_DELAY_CELLS)

# Return the worst setup slack over every path from a port at both corners
proc port_setup { port } {
  set slack 1e30
  foreach corner { slow fast } {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max -corner $corner] 0]
    if { $path ne "" } {
      set slack [expr { min($slack, [get_property $path slack]) }]
    }
  }
  return $slack
}

# Return the worst slack over a group of pins at both corners
proc group_slack { pins check } {
  set slack 1e30
  foreach pin $pins {
    set slack [expr { min($slack, [pin_slack $pin $check]) }]
  }
  return $slack
}

# Return the hold margin of an endpoint: ECO_SCAN_HOLD_MARGIN_PS at a scan input, ECO_HOLD_MARGIN_PS elsewhere
# A scan link often joins flops behind two clock gates, whose arrivals sign-off's extraction reads a few ps apart from
# the flow's (run top-19: a link at +3.4 ps in sign-off that the flow read at +11.9 ps or more).
set scan_margin [expr { [info exists ::env(ECO_SCAN_HOLD_MARGIN_PS)] ? $::env(ECO_SCAN_HOLD_MARGIN_PS) : $margin }]

# The registers that sample the other clock take a margin of their own, where the level gives one
# Sign-off read the clk_cfg reset flag's sample 17.7 ps below the flow at FF (run top-29, -0.4 ps against +17.3 ps).
set crossing_margin [expr { [info exists ::env(ECO_CROSSING_HOLD_MARGIN_PS)] ? $::env(ECO_CROSSING_HOLD_MARGIN_PS) : $margin }]
set crossing_pins [expr { [info exists ::env(ECO_CROSSING_PINS)] ? $::env(ECO_CROSSING_PINS) : "" }]
proc pad_limit { pins } {
  foreach pin $pins {
    foreach pattern $::crossing_pins {
      if { [string match $pattern $pin] && [info exists ::env(ECO_CROSSING_PAD_CELLS)] } {
        return $::env(ECO_CROSSING_PAD_CELLS)
      }
    }
  }
  return $::env(ECO_PAD_CELLS)
}
# Endpoints whose hold path starts at a north input take a margin of their own, where the level gives one
# Sign-off read s_probe_tdata[23] 8.3 ps below the flow at FF (run top-30, +3.5 ps against +11.8 ps).
set north_margin [expr { [info exists ::env(ECO_NORTH_HOLD_MARGIN_PS)] ? $::env(ECO_NORTH_HOLD_MARGIN_PS) : $margin }]
set north_ports [expr { [info exists ::env(ECO_NORTH_PORTS)] ? $::env(ECO_NORTH_PORTS) : "" }]
set north_pins [dict create]
proc pin_margin { pin } {
  if { [dict exists $::north_pins $pin] } {
    return $::north_margin
  }
  foreach pattern $::crossing_pins {
    if { [string match $pattern $pin] } {
      return $::crossing_margin
    }
  }
  return [expr { [string match */SI $pin] ? $::scan_margin : $::margin }]
}

# Return the largest margin over a group of pins
proc group_margin { pins } {
  set most 0
  foreach pin $pins {
    set most [expr { max($most, [pin_margin $pin]) }]
  }
  return $most
}

# Pad and route in rounds
# Each round pads the endpoints under the margin on the extraction of the round before, routes the new cells and
# extracts again, since the estimates of the new wires leave some endpoints a few ps short.
set padded 0
set violations 0
for { set round 1 } { $round <= $::env(ECO_ROUNDS) } { incr round } {
  # Collect the hold endpoints under their margin at either corner
  set endpoints {}
  set under [dict create]
  foreach corner { slow fast } {
    foreach path [find_timing_paths -path_delay min -corner $corner \
      -slack_max [expr { max($margin, $scan_margin, $north_margin) }] -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      set start [get_full_name [get_property $path startpoint]]
      foreach pattern $north_ports {
        if { [string match $pattern $start] && [get_ports -quiet $start] ne "" } {
          dict set north_pins $pin 1
        }
      }
      if { [get_property $path slack] >= [pin_margin $pin] } {
        continue
      }
      if { ![dict exists $under $pin] } {
        lappend endpoints $pin
        dict set under $pin 1
      }
    }
  }
  puts "eco: round $round, [llength $endpoints] endpoints under $margin ps of hold, $scan_margin ps at scan inputs,\
    $north_margin ps behind north inputs, at the slow or fast corner"

  # Open the routing again after the first round, which opened it before the take-back
  if { $round > 1 } {
    if { ![llength $endpoints] } {
      break
    }
    remove_fillers
    global_route -start_incremental
    set touched_nets {}
  }

  # Pad the endpoints with delay cells, on the extracted layout
  # Where several loads of a net are endpoints under the margin, one cell before them serves the group, and the others
  # keep the net; else each endpoint gets its own, beside its register. A group is padded only where setup keeps ECO_SETUP_ROOM_PS at
  # both corners, about what the smallest delay cell takes at the slow corner. The cell grows along ECO_DELAY_CELLS
  # until the group meets the margin, and never so far that setup falls under ECO_SETUP_FLOOR_PS, so that a larger cell
  # takes the place of a chain. A group that the largest leaves short gets another, up to ECO_PAD_CELLS. The stock
  # hold repair, tried here first (run top-10), put 5,766 buffers before 1,690 such endpoints.
  set setup_room $::env(ECO_SETUP_ROOM_PS)
  set dbu [$block getDbUnitsPerMicron]
  set new_insts [expr { $round == 1 ? $clock_insts : {} }]
  set skipped {}
  set grouped 0
  set done [dict create]

  # Pad the input ports that ECO_PORT_GROUPS names ahead of their port buffer, where two or more of their endpoints
  # miss: a north input reaches one to three registers through its port buffer and a gate or two, and scan_en
  # reaches every scan flop, and the endpoints of one port miss hold by about the same amount, since its budget
  # counts from the registers' mean clock arrival. One cell between the pin and the port buffer serves them all and
  # drives only the port buffer, which keeps driving the net (a cell behind scan_en's buffer drove its tree at 397 ps
  # of slew, run top-16). Every path from the port keeps ECO_PORT_SETUP_FLOOR_PS of setup, and the endpoints left
  # short are padded one by one below.
  set port_groups [dict create]
  set port_patterns [expr { [info exists ::env(ECO_PORT_GROUPS)] ? $::env(ECO_PORT_GROUPS) : "" }]
  foreach pin $endpoints {
    if { ![llength $port_patterns] || [$block findITerm $pin] eq "NULL" } {
      continue
    }
    set start ""
    set worst 1e30
    foreach corner { slow fast } {
      set path [lindex [find_timing_paths -to [get_pins -quiet $pin] -path_delay min -corner $corner] 0]
      if { $path ne "" && [get_property $path slack] < $worst } {
        set worst [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
      }
    }
    if { $start eq "" || [get_ports -quiet $start] eq "" } {
      continue
    }
    foreach pattern $port_patterns {
      if { [string match $pattern $start] } {
        dict lappend port_groups $start $pin
        break
      }
    }
  }
  set port_padded 0
  dict for {port members} $port_groups {
    set loads [[[$block findBTerm $port] getNet] getITerms]
    if { [llength $loads] != 1 || [llength $members] < 2 } {
      continue
    }
    set port_buffer [[lindex $loads 0] getInst]
    set net [[$block findBTerm $port] getNet]
    set location [$port_buffer getLocation]
    for { set cell_index 0 } { $cell_index < $::env(ECO_PAD_CELLS) } { incr cell_index } {
      if { [group_slack $members min] >= [group_margin $members] } {
        break
      }
      if { [port_setup $port] < $::env(ECO_PORT_SETUP_FLOOR_PS) + $setup_room } {
        break
      }
      lappend touched_nets [$net getName]
      set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -net [get_nets [$net getName]] \
        -location [list [expr { double([lindex $location 0]) / $dbu }] [expr { double([lindex $location 1]) / $dbu }]] \
        -buffer_name eco_hold -net_name eco_hold]
      set inst [$block findInst [get_full_name $buffer]]
      lappend new_insts $inst
      incr padded
      incr port_padded
      lappend touched_nets [[[$inst findITerm Y] getNet] getName]
      foreach cell [lrange $delay_cells 1 end] {
        if { [group_slack $members min] >= [group_margin $members] } {
          break
        }
        set previous [$inst getMaster]
        $inst swapMaster [[ord::get_db] findMaster $cell]
        if { [port_setup $port] < $::env(ECO_PORT_SETUP_FLOOR_PS) } {
          $inst swapMaster $previous
          break
        }
      }
    }
    puts [format "eco: port %s with %d endpoints padded behind its buffer, hold %.1f ps, setup %.1f ps" $port \
      [llength $members] [group_slack $members min] [port_setup $port]]
  }
  puts "eco: $port_padded delay cells behind [dict size $port_groups] input ports"

  foreach pin $endpoints {
    if { [dict exists $done $pin] } {
      continue
    }
    set iterm [$block findITerm $pin]
    if { $iterm eq "NULL" } {
      # An output port's hold is left to the report below
      lappend skipped $pin
      continue
    }
    set group [list $pin]
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] } {
        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
    set sharing {}
    foreach load $loads {
      if { [dict exists $under $load] && ![dict exists $done $load] } {
        lappend sharing $load
      }
    }
    if { [llength $sharing] > 1 } {
      set group $sharing
      incr grouped
    }
    foreach member $group {
      dict set done $member 1
    }
    for { set cell_index 0 } { $cell_index < [pad_limit $group] } { incr cell_index } {
      if { [group_slack $group min] >= [group_margin $group] } {
        break
      }
      # Move the cell up the hold path where the endpoint's setup has no room for it
      # The cell then delays only the branch that the short path takes, and every path through that pin keeps the
      # room and the floor (run top-22: a cell on the probe ready flop's input took its setup from 51 to 23 ps).
      set load_pins $group
      set setup [group_slack $group max]
      if { $setup < $setup_room + $::env(ECO_SETUP_FLOOR_PS) } {
        set load_pins [upstream_pin $pin [expr { $setup_room + $::env(ECO_SETUP_FLOOR_PS) }]]
        if { $load_pins eq "" } {
          lappend skipped $pin
          puts [format "eco: %s keeps its hold miss, setup slack %.1f ps" $pin $setup]
          break
        }
        puts [format "eco: %s padded at %s up its hold path, setup slack %.1f ps there" $pin $load_pins \
          [through_slack $load_pins max]]
      }
      set box [[$block findITerm [lindex $load_pins 0]] getBBox]
      set location [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      lappend touched_nets [[[$block findITerm [lindex $load_pins 0]] getNet] getName]
      set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $load_pins] \
        -location [list [expr { double([lindex $location 0]) / $dbu }] [expr { double([lindex $location 1]) / $dbu }]] \
        -buffer_name eco_hold -net_name eco_hold]
      set inst [$block findInst [get_full_name $buffer]]
      lappend new_insts $inst
      incr padded
      lappend touched_nets [[[$block findITerm [lindex $load_pins 0]] getNet] getName]
      foreach cell [lrange $delay_cells 1 end] {
        if { [group_slack $group min] >= [group_margin $group] } {
          break
        }
        set previous [$inst getMaster]
        $inst swapMaster [[ord::get_db] findMaster $cell]
        if { [group_slack $group max] < $::env(ECO_SETUP_FLOOR_PS) } {
          $inst swapMaster $previous
          break
        }
      }
      puts [format "eco: %s%s padded with %s, hold %.1f ps, setup %.1f ps" $pin \
        [expr { [llength $group] > 1 ? " and [expr { [llength $group] - 1 }] more" : "" }] \
        [[$inst getMaster] getName] [group_slack $group min] [group_slack $group max]]
    }
  }
  puts "eco: $padded delay cells padded, $grouped groups shared a cell, [llength [lsort -unique $skipped]] endpoints\
    left without setup room"

  # Legalise the new cells alone
  set moving [dict create]
  foreach inst $new_insts {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]] } {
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
  puts "eco: violations left by detailed routing in round $round: $violations"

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
  report_slack "after round $round"
}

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
puts "eco: finished with $padded delay cells padded and $removed taken back"
