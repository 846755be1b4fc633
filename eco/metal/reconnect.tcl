# Spare reconnection of a metal-only ECO

set trial_dir $::env(METAL_TRIAL_DIR)

# Read the level's final layout from its DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $trial_dir/start.def
set block [ord::get_db_block]

# Read a list with a header line, one row a line, the last field taking any commas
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

# Find a cell by its name as the netlist writes it
proc find_inst { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 981 "The trial's list names $name, which the start layout lacks."
  }
  return $inst
}

# Find a pin given as instance/pin
proc find_iterm { name } {
  set split [string last / $name]
  set inst [find_inst [string range $name 0 [expr { $split - 1 }]]]
  set iterm [$inst findITerm [string range $name [expr { $split + 1 }] end]]
  if { $iterm eq "NULL" } {
    utl::error FLW 982 "$name is not a pin of the start layout."
  }
  return $iterm
}

# Return the Manhattan distance in um between the centres of two cells
proc distance { first second } {
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr { (abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) + \
    abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax]))) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Count the cells and their places before the edit
proc cell_places { } {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set places_before [cell_places]

set touched_nets {}
foreach row [read_rows $::env(METAL_TRIAL_LIST)] {
  set spare [find_inst [dict get $row spare]]
  set net [$block findNet [dict get $row net]]
  set tie_net [$block findNet [dict get $row tie_net]]
  set new_name [dict get $row new_net]

  # Check the spare, its tie net and the net against the list
  if { ![string match spare_c*_buf_* [$spare getName]] } {
    utl::error FLW 983 "[$spare getName] is not a spare buffer."
  }
  set input [$spare findITerm A]
  set output [$spare findITerm Y]
  if { $tie_net eq "NULL" || [$input getNet] ne $tie_net } {
    utl::error FLW 984 "[$spare getName]/A is not on [dict get $row tie_net]."
  }
  if { [$output getNet] ne "NULL" } {
    utl::error FLW 985 "[$spare getName]/Y already drives [[$output getNet] getName]."
  }
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
    utl::error FLW 986 "[dict get $row net] is not a signal net of the start layout."
  }
  if { [$block findNet $new_name] ne "NULL" } {
    utl::error FLW 987 "$new_name stands in the start layout already."
  }

  # Check that the listed loads are the half of the net's loads nearest the spare, and within its reach
  # A list written for an earlier layout can name a cluster that the spare rules have since placed elsewhere.
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] < 4 } {
    utl::error FLW 988 "[$net getName] has [llength $loads] loads and [expr { $driver eq "" ? "no" : "a" }] driver; the\
      trial needs a driven net of four loads or more."
  }
  set moved [lmap name [dict get $row loads] { find_iterm $name }]
  foreach iterm $moved {
    if { [$iterm getNet] ne $net } {
      utl::error FLW 989 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not a load of [$net getName]."
    }
  }
  set count [llength $loads]
  if { [llength $moved] != $count / 2 && [llength $moved] != ($count + 1) / 2 } {
    utl::error FLW 990 "[llength $moved] of the $count loads of [$net getName] are listed, not half."
  }
  set farthest_moved 0
  set nearest_kept 1e30
  foreach iterm $loads {
    set here [distance [$iterm getInst] $spare]
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { $iterm in $moved } {
      set farthest_moved [expr { max($farthest_moved, $here) }]
      puts [format "reconnect: %s moves, %.1f um from the spare" $label $here]
    } else {
      set nearest_kept [expr { min($nearest_kept, $here) }]
      puts [format "reconnect: %s stays, %.1f um from the spare" $label $here]
    }
  }
  set reach $::env(SPARE_REACH_UM)
  if { $farthest_moved > $reach } {
    utl::error FLW 995 [format "A listed load of %s lies %.1f um from %s, beyond the spares' reach of %s um." \
      [$net getName] $farthest_moved [$spare getName] $reach]
  }
  if { $farthest_moved > $nearest_kept } {
    utl::error FLW 991 [format "A listed load of %s lies %.1f um from the spare, farther than a load left on the net\
      (%.1f um)." [$net getName] $farthest_moved $nearest_kept]
  }
  puts [format "reconnect: %s driven by %s, %.1f um from %s" [$net getName] [[$driver getInst] getName] \
    [distance [$driver getInst] $spare] [$spare getName]]

  # Lift dont_touch from the spare and its tie net for the edit
  # The spare rules set it on the gates and tie nets in the database, and an edit of such a cell or net stops.
  set spare_kept [$spare isDoNotTouch]
  set tie_kept [$tie_net isDoNotTouch]
  $spare setDoNotTouch 0
  $tie_net setDoNotTouch 0

  # Move the spare's input from its tie net to the net, and half the loads to the spare's output
  $input disconnect
  $input connect $net
  set new_net [odb::dbNet_create $block $new_name]
  $new_net setSigType SIGNAL
  $output connect $new_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_net
  }
  $spare setDoNotTouch $spare_kept
  $tie_net setDoNotTouch $tie_kept
  puts "reconnect: [$spare getName]/A from [$tie_net getName] to [$net getName], Y drives $new_name with [llength $moved] loads"
  lappend touched_nets [$net getName] $new_name [$tie_net getName]
}
set touched_nets [lsort -unique $touched_nets]

# Check that no cell was added, removed, moved or changed
if { [cell_places] ne $places_before } {
  utl::error FLW 992 "The reconnection changed a cell or its place."
}
puts "reconnect: [dict size $places_before] cells, none added, removed or moved"

# Take off the wires of the touched nets, which the scratch session routes again
foreach name $touched_nets {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# Write the touched nets and the layout for the scratch routing session
set file [open $trial_dir/touched_nets.txt w]
puts $file [join $touched_nets "\n"]
close $file
write_def $trial_dir/placed.def
puts "reconnect: finished, [llength $touched_nets] nets to route: [join $touched_nets { }]"
