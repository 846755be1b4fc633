# Pin-level spare reconnection

set eco_dir $::env(ECO_DIR)
set list_path $::env(ECO_LIST)
set reach $::env(SPARE_REACH_UM)
file delete $eco_dir/placed.def $eco_dir/touched_nets.txt

# Read the level's final layout from its DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $eco_dir/start.def
set block [ord::get_db_block]

# Read the spare generator's list of the start layout
set spare_cells [dict create]
set file [open $eco_dir/spare_cells.csv]
foreach line [lrange [split [string trim [read $file]] "\n"] 1 end] {
  lassign [split [string trim $line] ,] name master cluster
  dict set spare_cells $name [list $master $cluster]
}
close $file
puts "reconnect: [dict size $spare_cells] spare cells in the generator's list"

# Read the list, the reason taking any commas
set header instance,kind,pin,direction,net,reason
set file [open $list_path]
set lines [split [string trim [read $file]] "\n"]
close $file
if { [string trim [lindex $lines 0]] ne $header } {
  utl::error FLW 1101 "$list_path does not start with the header $header."
}
set rows {}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set line [string trim $line]
  if { $line eq "" } {
    continue
  }
  set fields [split $line ,]
  if { [llength $fields] < 6 } {
    utl::error FLW 1101 "Row $number of $list_path has [llength $fields] fields, not 6: $line"
  }
  lassign $fields instance kind pin direction net
  lappend rows [dict create number $number instance $instance kind $kind pin $pin direction $direction net $net \
    reason [join [lrange $fields 5 end] ,] label "row $number ($instance/$pin to $net)"]
}
if { [llength $rows] == 0 } {
  utl::error FLW 1101 "$list_path has no rows."
}

# Find a cell or net by its name as the netlist writes it
proc find_object { kind name } {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if { $object eq "NULL" } {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

# Return the master's function, its name before the drive
proc kind_of { master_name } {
  if { [regexp {^(.+?)x(p?[0-9])} $master_name -> kind] } {
    return $kind
  }
  return $master_name
}

# Return whether a net is a clock net, by its use or by a clock pin on it
proc clock_net { net } {
  if { [$net getSigType] eq "CLOCK" } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Return the point in dbu from which a pin's distance counts: a cell's centre, or a macro pin or port itself
proc pin_point { term } {
  if { [string match *dbBTerm $term] } {
    set box [$term getBBox]
  } elseif { [[[$term getInst] getMaster] isBlock] } {
    set box [$term getBBox]
  } else {
    set box [[$term getInst] getBBox]
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc distance { first second } {
  lassign [pin_point $first] x1 y1
  lassign [pin_point $second] x2 y2
  return [expr { (abs($x1 - $x2) + abs($y1 - $y2)) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc plural { count word } {
  return "$count $word[expr { $count == 1 ? "" : "s" }]"
}

proc pin_name { term } {
  if { [string match *dbBTerm $term] } {
    return "port [$term getName]"
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Return a net's drivers and loads: output pins and input ports drive, input pins and output ports load
proc net_ends { net } {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    switch [[$iterm getMTerm] getIoType] {
      OUTPUT { lappend drivers $iterm }
      INPUT { lappend loads $iterm }
    }
  }
  foreach bterm [$net getBTerms] {
    switch [$bterm getIoType] {
      INPUT { lappend drivers $bterm }
      OUTPUT { lappend loads $bterm }
    }
  }
  return [list $drivers $loads]
}

# Record every cell's master, place and orientation before the edit
proc cell_places { } {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set places_before [cell_places]

# Check each row against the start layout
# Scan pins are named, because the library marks only the clock pin by its use.
set scan_pins {^(SE|SI|scan_en|scan_in(\[[0-9]+\])?)$}
set listed [dict create]
set used_spares [dict create]
set new_nets [dict create]
set edits {}
foreach row $rows {
  dict with row {}
  set inst [find_object Inst $instance]
  if { $inst eq "NULL" } {
    utl::error FLW 1102 "The list's $label names $instance, which the start layout lacks."
  }
  set master [[$inst getMaster] getName]
  set spare [string match spare_* [$inst getName]]
  if { $spare } {
    if { ![dict exists $spare_cells [$inst getName]] || [lindex [dict get $spare_cells [$inst getName]] 0] ne $master } {
      utl::error FLW 1109 "The list's $label names [$inst getName] ($master), which the spare generator's list does not hold\
        with that master."
    }
  }
  if { [kind_of $master] ne $kind } {
    utl::error FLW 1103 "The list's $label gives kind $kind, but $instance is $master, of kind [kind_of $master]."
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 1104 "The list's $label names pin $pin, which $master lacks."
  }
  set mterm [$iterm getMTerm]
  set present [$iterm getNet]
  if { [$mterm getSigType] in {POWER GROUND CLOCK} || [regexp $scan_pins $pin] || \
    ($present ne "NULL" && [clock_net $present]) } {
    utl::error FLW 1105 "The list's $label names $pin of $master, which is a clock, scan or supply pin."
  }
  set io_type [string tolower [$mterm getIoType]]
  if { $direction ni {input output} || $direction ne $io_type } {
    utl::error FLW 1106 "The list's $label gives $pin as $direction, but it is an $io_type pin of $master."
  }
  if { [dict exists $listed $iterm] } {
    utl::error FLW 1114 "The list's $label names [pin_name $iterm] again, after row [dict get $listed $iterm]."
  }
  dict set listed $iterm $number

  # Check the net that the pin joins
  set target [find_object Net $net]
  if { $target ne "NULL" } {
    if { [$target isSpecial] } {
      utl::error FLW 1107 "The list's $label names $net, which is a special net, not a signal net."
    } elseif { [clock_net $target] } {
      utl::error FLW 1107 "The list's $label names $net, which is a clock net, not a signal net."
    } elseif { [$target getSigType] ne "SIGNAL" } {
      utl::error FLW 1107 "The list's $label names $net, which is a [string tolower [$target getSigType]] net, not a\
        signal net."
    }
  } elseif { ![string match eco_* $net] } {
    utl::error FLW 1108 "The list's $label names $net, which the start layout lacks; a new net's name starts with eco_."
  } else {
    dict set new_nets $net 1
  }

  # Check where the pin sits now
  if { $spare } {
    set cluster [lindex [dict get $spare_cells [$inst getName]] 1]
    dict set used_spares [$inst getName] $cluster
    if { $direction eq "input" } {
      if { $present eq "NULL" || [$present getName] ni [list ${cluster}_tie_low ${cluster}_tie_high] } {
        utl::error FLW 1110 "The list's $label takes [pin_name $iterm], which is not on a tie net of $cluster\
          but on [expr { $present eq "NULL" ? "no net" : [$present getName] }]."
      }
    } elseif { $present ne "NULL" } {
      utl::error FLW 1111 "The list's $label takes [pin_name $iterm], which drives [$present getName] already."
    }
  } elseif { $direction ne "input" } {
    utl::error FLW 1112 "The list's $label moves an output of the working cell $instance; only its inputs may move."
  }
  if { $present ne "NULL" && $present eq $target } {
    utl::error FLW 1113 "The list's $label leaves [pin_name $iterm] on $net, where it is already."
  }
  lappend edits [list $iterm $net $present $label]
  puts [format "reconnect: row %d: %s %s %s %s from %s to %s%s (%s)" $number $instance $kind $pin $direction \
    [expr { $present eq "NULL" ? "no net" : [$present getName] }] $net \
    [expr { [dict exists $new_nets $net] ? ", a new net" : "" }] $reason]
}

# Keep each used spare flop's clock net, which must not change
set flop_clocks [dict create]
dict for { name cluster } $used_spares {
  set clock [[$block findInst $name] findITerm CLK]
  if { $clock ne "NULL" } {
    dict set flop_clocks $name [$clock getNet]
  }
}

# Lift dont_touch from the used spares and their tie nets for the edit
# The spare rules set it in the database, where an edit of such a cell or net stops, though the DEF does not carry it.
set kept_flags {}
dict for { name cluster } $used_spares {
  foreach object [list [$block findInst $name] [$block findNet ${cluster}_tie_low] [$block findNet ${cluster}_tie_high]] {
    if { $object ne "NULL" } {
      lappend kept_flags [list $object [$object isDoNotTouch]]
      $object setDoNotTouch 0
    }
  }
}

# Move each listed pin to its net, creating the new nets
set touched [dict create]
foreach edit $edits {
  lassign $edit iterm net_name present label
  set net [find_object Net $net_name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  if { $present ne "NULL" } {
    $iterm disconnect
    dict set touched [$present getName] $present
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}
foreach kept $kept_flags {
  lassign $kept object flag
  $object setDoNotTouch $flag
}

# Check that every touched net has one driver and a load, each new one driven by a listed output
set drivers [dict create]
dict for { name net } $touched {
  lassign [net_ends $net] net_drivers net_loads
  if { [dict exists $new_nets $name] && ([llength $net_drivers] == 0 || ![dict exists $listed [lindex $net_drivers 0]]) } {
    utl::error FLW 1117 "The new net $name is driven by no listed output."
  }
  if { [llength $net_drivers] != 1 } {
    utl::error FLW 1115 "After the edit $name has [llength $net_drivers] drivers\
      ([join [lmap term $net_drivers { pin_name $term }] {, }]), not one."
  }
  if { [llength $net_loads] == 0 } {
    utl::error FLW 1116 "After the edit $name drives no load."
  }
  dict set drivers $name [lindex $net_drivers 0]
}

# Check that every used spare has each signal input and its output listed
# The flop's clock, scan enable and scan input stay where the spare rules put them.
dict for { name cluster } $used_spares {
  set inst [$block findInst $name]
  set ties [list ${cluster}_tie_low ${cluster}_tie_high]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    set net_name [expr { $net eq "NULL" ? "no net" : [$net getName] }]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getSigType] eq "CLOCK" } {
      if { $net ne [dict get $flop_clocks $name] || ![clock_net $net] } {
        utl::error FLW 1120 "The clock pin [pin_name $iterm] is on $net_name, not on its tree net."
      }
    } elseif { [regexp $scan_pins [$mterm getName]] } {
      if { $net_name ni $ties } {
        utl::error FLW 1120 "The scan pin [pin_name $iterm] is on $net_name, not on a tie net of $cluster."
      }
    } elseif { ![dict exists $listed $iterm] } {
      if { [$mterm getIoType] eq "INPUT" } {
        utl::error FLW 1118 "The list uses $name but leaves its input [$mterm getName] on $net_name."
      }
      utl::error FLW 1119 "The list uses $name but leaves its output [$mterm getName] open."
    }
  }
}

# Read the links that may exceed the reach, each with its length and reason
# A link where the spare grid has no cluster within reach is listed on its own, so that it is a written exception and
# any other long segment still stops the list. Names are compared without the DEF's escapes, as the netlist writes
# them.
set long_links [dict create]
if { [info exists ::env(ECO_LONG_LINKS)] && $::env(ECO_LONG_LINKS) ne "" } {
  set file [open $::env(ECO_LONG_LINKS)]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if { [string trim [lindex $lines 0]] ne "load,net,length_um,reason" } {
    utl::error FLW 1123 "$::env(ECO_LONG_LINKS) does not start with the header load,net,length_um,reason."
  }
  foreach line [lrange $lines 1 end] {
    lassign [split $line ,] load net length
    dict set long_links [string map {\\ {}} $load/$net] $length
  }
}

# Check that every listed load lies within the spares' reach of its net's driver
# A longer link takes spare buffers as repeaters, each a row of the list.
set long_seen {}
foreach edit $edits {
  lassign $edit iterm net_name present label
  if { [[$iterm getMTerm] getIoType] ne "INPUT" } {
    continue
  }
  set net_name [[$iterm getNet] getName]
  set driver [dict get $drivers $net_name]
  set length [distance $driver $iterm]
  set key [string map {\\ {}} [pin_name $iterm]/$net_name]
  if { $length > $reach && [dict exists $long_links $key] } {
    set bound [dict get $long_links $key]
    if { $length > $bound } {
      utl::error FLW 1124 [format "[pin_name $iterm] lies %.1f um from the driver of %s, longer than the %s um listed\
        for that link." $length $net_name $bound]
    }
    puts [format "reconnect: %s %.1f um from the driver [pin_name $driver] of %s, beyond the reach of %s um, a listed\
      link" [pin_name $iterm] $length $net_name $reach]
    lappend long_seen $key
  } elseif { $length > $reach } {
    utl::error FLW 1121 [format "The list's %s puts [pin_name $iterm] %.1f um from the driver [pin_name $driver] of %s,\
      beyond the spares' reach of %s um; a spare buffer must repeat it." $label $length $net_name $reach]
  }
}
foreach key [dict keys $long_links] {
  if { $key ni $long_seen } {
    utl::error FLW 1125 "The long link $key is listed but is no segment of the list beyond the reach."
  }
}
puts "reconnect: [llength $long_seen] listed links beyond the reach of $reach um"

# Check that no cell was added, removed, moved or changed
if { [cell_places] ne $places_before } {
  utl::error FLW 1122 "The reconnection changed a cell or its place."
}
puts "reconnect: [dict size $places_before] cells, none added, removed, moved or resized"

# Print each touched net with its pins and their lengths to the driver
set touched_names [lsort [dict keys $touched]]
foreach name $touched_names {
  set net [dict get $touched $name]
  set driver [dict get $drivers $name]
  lassign [net_ends $net] net_drivers net_loads
  puts [format "reconnect: %s%s, driven by %s, %s" $name [expr { [dict exists $new_nets $name] ? " (new)" : "" }] \
    [pin_name $driver] [plural [llength $net_loads] load]]
  foreach load $net_loads {
    puts [format "reconnect:   %-40s %6.1f um from the driver%s" [pin_name $load] [distance $driver $load] \
      [expr { [dict exists $listed $load] ? ", listed" : "" }]]
  }
}

# Take off the touched nets' wires, which the scratch session routes again
foreach name $touched_names {
  set wire [[dict get $touched $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# Write the touched nets and the layout for the scratch routing session
set file [open $eco_dir/touched_nets.txt w]
puts $file [join $touched_names "\n"]
close $file
write_def $eco_dir/placed.def
puts "reconnect: finished, [plural [llength $rows] row] on [plural [dict size $used_spares] spare],\
  [plural [llength $touched_names] net] to route: [join $touched_names { }]"
