# Gating cells of the ECO

source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir $::env(ECO_DIR)

# Read the signed-off top as the final stage left it
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_dir/start.odb
read_sdc $eco_dir/start.sdc
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/start.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Read a list with a header line, one row a line
proc read_rows { path } {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set keys [split [lindex $lines 0] ,]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    set row [dict create]
    foreach key [lrange $keys 0 end-1] value [lrange $fields 0 [expr { [llength $keys] - 2 }]] {
      dict set row $key $value
    }
    dict set row [lindex $keys end] [join [lrange $fields [expr { [llength $keys] - 1 }] end] ,]
    lappend rows $row
  }
  return $rows
}

# Print setup and hold at both corners
proc report_slack { label } {
  foreach name { slow fast } {
    set corner [sta::find_corner $name]
    puts [format "eco: %s at %s: setup %.1f ps, hold %.1f ps" $label $name \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}
report_slack "start"

# Find a start cell by its name as the netlist writes it
proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 971 "The ECO's lists name $name, which the start layout lacks."
  }
  return $inst
}

# Find a net, or create it
proc find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# Check the start pins that the ECO moves
set touched_nets {}
set net_rows [read_rows $::env(ECO_NETS)]
foreach row $net_rows {
  set inst [find_inst [dict get $row instance]]
  set net [[$inst findITerm [dict get $row pin]] getNet]
  if { [[$inst getMaster] getName] ne [dict get $row master] || $net eq "NULL" || [$net getName] ne [dict get $row old_net] } {
    utl::error FLW 972 "[dict get $row instance]/[dict get $row pin] is not a [dict get $row master] on [dict get $row old_net]."
  }
}

# Move the start pins to their new nets
foreach row $net_rows {
  set iterm [[find_inst [dict get $row instance]] findITerm [dict get $row pin]]
  $iterm disconnect
  $iterm connect [find_net [dict get $row new_net]]
  lappend touched_nets [dict get $row old_net] [dict get $row new_net]
  puts "eco: moved [dict get $row instance]/[dict get $row pin] from [dict get $row old_net] to [dict get $row new_net]"
}

# Create the listed cells, each with its connections
set new_insts {}
set near_insts [dict create]
foreach row [read_rows $::env(ECO_CELLS)] {
  set master [$db findMaster [dict get $row master]]
  if { $master eq "NULL" } {
    utl::error FLW 976 "No cell [dict get $row master] in the libraries."
  }
  set inst [odb::dbInst_create $block $master [dict get $row instance]]
  foreach connection [split [dict get $row connections] " "] {
    lassign [split $connection =] pin net_name
    if { [$block findNet $net_name] eq "NULL" && ![string match eco_* $net_name] } {
      utl::error FLW 977 "[dict get $row instance] names $net_name, which the start layout lacks."
    }
    [$inst findITerm $pin] connect [find_net $net_name]
    lappend touched_nets $net_name
  }
  dict set near_insts [$inst getName] [dict get $row near]
  lappend new_insts $inst
  puts "eco: added [$inst getName] ([dict get $row master]): [dict get $row connections]"
}
set touched_nets [lsort -unique $touched_nets]

# Place each new cell in the free site nearest the start cell or the point (@x:y in um) that its row names
# A run of filler and decap cells of exactly the new cell's width is taken out for it, so that no start cell moves and
# no gap is left in the row.
set reach [expr { 20 * [$block getDbUnitsPerMicron] }]
set removed {}
foreach inst $new_insts {
  set width [[$inst getMaster] getWidth]
  set near [dict get $near_insts [$inst getName]]
  if { [regexp {^@([0-9.]+):([0-9.]+)$} $near -> near_x near_y] } {
    set target_x [expr { round($near_x * [$block getDbUnitsPerMicron]) }]
    set target_y [expr { round($near_y * [$block getDbUnitsPerMicron]) }]
  } else {
    set near_box [[find_inst $near] getBBox]
    set target_x [expr { ([$near_box xMin] + [$near_box xMax]) / 2 }]
    set target_y [expr { ([$near_box yMin] + [$near_box yMax]) / 2 }]
  }

  # Gather the filler and decap cells by row
  set rows_of_fill [dict create]
  foreach fill [$block getInsts] {
    set name [[$fill getMaster] getName]
    if { ![string match FILLER* $name] && ![string match DECAP* $name] } {
      continue
    }
    set box [$fill getBBox]
    if { abs([$box yMin] - $target_y) > $reach || abs([$box xMin] - $target_x) > $reach } {
      continue
    }
    dict lappend rows_of_fill [$box yMin] [list [$box xMin] [$box xMax] $fill]
  }

  # Find the nearest window of abutting fill cells whose widths add up to the new cell's
  set best {}
  set best_distance 1e30
  dict for {y cells} $rows_of_fill {
    set cells [lsort -integer -index 0 $cells]
    for {set first 0} {$first < [llength $cells]} {incr first} {
      set x_start [lindex $cells $first 0]
      set x_end $x_start
      for {set last $first} {$last < [llength $cells]} {incr last} {
        if { [lindex $cells $last 0] != $x_end } {
          break
        }
        set x_end [lindex $cells $last 1]
        if { $x_end - $x_start == $width } {
          set distance [expr { abs($x_start + $width / 2.0 - $target_x) + abs($y + [[$inst getMaster] getHeight] / 2.0 - $target_y) }]
          if { $distance < $best_distance } {
            set best_distance $distance
            set best [list $x_start $y [lrange $cells $first $last]]
          }
          break
        }
        if { $x_end - $x_start > $width } {
          break
        }
      }
    }
  }
  if { $best eq {} } {
    utl::error FLW 973 "No run of fill cells as wide as [$inst getName] lies within 20 um of $near."
  }

  # Take out the fill cells and put the new cell in their place, in the row's orientation
  lassign $best x y cells
  set orient [[lindex $cells 0 2] getOrient]
  foreach cell $cells {
    set fill [lindex $cell 2]
    lappend removed [list [$fill getName] [[$fill getMaster] getName] [$inst getName]]
    puts "eco: removed [$fill getName] ([[$fill getMaster] getName]) for [$inst getName]"
    odb::dbInst_destroy $fill
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "eco: placed %s at (%.3f, %.3f) um %s, %.1f um from %s" [$inst getName] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] $orient [expr { $best_distance / 1000.0 }] $near]
}
global_connect
check_placement -verbose

# Take off the wires of the touched nets, which the scratch session routes again
foreach name $touched_nets {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# Write the touched nets and the cells taken out
set file [open $eco_dir/touched_nets.txt w]
puts $file [join $touched_nets "\n"]
close $file
set file [open $eco_dir/removed_cells.csv w]
puts $file "instance,master,for"
foreach entry $removed {
  puts $file [join $entry ,]
}
close $file

# Write the placed layout for the scratch routing session
write_def $eco_dir/placed.def
orfs_write_db $eco_dir/placed.odb
puts "eco: finished placing [llength $new_insts] cells, [llength $touched_nets] nets to route: [join $touched_nets { }]"
