# Top clock trunk

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::trunk_cell $::env(CLOCK_TRUNK_BUFFER)
set ::trunk_span [expr { round($::env(CLOCK_TRUNK_SPAN_UM) * $::dbu) }]
set core_net [[$::block findBTerm clk_core] getNet]
set ::trunk_buffers {}
set ::trunk_nets {}

# Return the centre of a pin or port in database units
proc centre { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Put one trunk buffer ahead of the given pins, at a place in database units
proc trunk_buffer { name pins x y } {
  set names {}
  foreach pin $pins {
    lappend names "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  set buffer [insert_buffer -buffer_cell $::trunk_cell -load_pins [get_pins $names] -load_pins_on_diff_nets \
    -location [list [expr { $x / double($::dbu) }] [expr { $y / double($::dbu) }]] \
    -buffer_name clock_trunk_$name -net_name clock_trunk_$name]
  set inst [$::block findInst [get_full_name $buffer]]
  lappend ::trunk_buffers $inst
  lappend ::trunk_nets [[$inst findITerm Y] getNet]
  return [$inst findITerm A]
}

# Group the partitions' clock pins by column
# A north and a south partition face each other across the spine, so their clock pins share a column.
set column_pins [dict create]
foreach inst [$::block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set pin [$inst findITerm clk_core]
    lassign [centre $pin] x y
    dict lappend column_pins $x $pin
    lappend spine_y $y
  }
}
set columns [lsort -integer [dict keys $column_pins]]
set trunk_y [expr { round([tcl::mathop::+ {*}$spine_y] / double([llength $spine_y])) }]
puts "clock trunk: [llength $columns] columns of partitions, trunk at y [expr { $trunk_y / double($::dbu) }] um"

# Return the column nearest an instance
proc nearest_column { inst } {
  set x [lindex [$inst getLocation] 0]
  set nearest [lindex $::columns 0]
  foreach column $::columns {
    if { abs($column - $x) < abs($nearest - $x) } {
      set nearest $column
    }
  }
  return $nearest
}

# Split each clock gate by column, and put each copy amid its registers
# One gate of the probe ingress clocks 528 registers along the whole north strip, and a tree from one gate over
# 500 um is some 270 ps long. Every other register then waits for it.
set ::columns $columns
set copies 0
foreach pin [$core_net getITerms] {
  set gate [$pin getInst]
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach load [$gated_net getITerms] {
    if { [$load isInputSignal] } {
      dict lappend groups [nearest_column [$load getInst]] $load
    }
  }
  set first 1
  foreach column [dict keys $groups] {
    set loads [dict get $groups $column]
    if { $first } {
      set copy $gate
      set first 0
    } else {
      set copy [odb::dbInst_create $::block [$gate getMaster] [$gate getName]_copy_$copies]
      # Lift the hold that the bus drops keep on their nets while the copy joins them
      foreach term {CLK ENA SE} {
        set net [[$gate findITerm $term] getNet]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$copy findITerm $term] connect $net
        $net setDoNotTouch $kept
      }
      set net [odb::dbNet_create $::block [$gated_net getName]_copy_$copies]
      [$copy findITerm GCLK] connect $net
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      incr copies
    }
    set x 0
    set y 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $copy setLocation [expr { $x / [llength $loads] }] [expr { $y / [llength $loads] }]
    $copy setPlacementStatus PLACED
  }
}
global_connect
puts "clock trunk: $copies copies of clock gates, one for each column that a gate clocks"

# Hand each top register and clock gate to the column nearest it
set column_loads [dict create]
foreach pin [$core_net getITerms] {
  set inst [$pin getInst]
  if { ![[$inst getMaster] isBlock] } {
    dict lappend column_loads [nearest_column $inst] $pin
  }
}

# Tap each column in the spine between its two partitions
set level_pins {}
set tap_buffers {}
foreach column $columns {
  set loads [concat [dict get $column_pins $column] [dict get $column_loads $column]]
  puts "clock trunk: column at x [expr { $column / double($::dbu) }] um drives [llength $loads] clock pins"
  set tap_pin [trunk_buffer tap_[llength $level_pins] $loads $column $trunk_y]
  lappend tap_buffers [[$tap_pin getInst] getName]
  lappend level_pins [list $column $tap_pin]
}

# Repeat the trunk from a pin at x back toward a driver at driver_x, and return the pin that the driver takes
proc repeat_toward { name pin x driver_x y } {
  set repeats [expr { int(ceil(abs($driver_x - $x) / double($::trunk_span))) - 1 }]
  for { set index 1 } { $index <= $repeats } { incr index } {
    set repeat_x [expr { $x + ($driver_x - $x) * $index / ($repeats + 1) }]
    set pin [trunk_buffer ${name}_$index [list $pin] $repeat_x $y]
  }
  return $pin
}

# Join the taps in pairs up to the middle of the spine, so that every column is the same way from the root
set level 0
while { [llength $level_pins] > 1 } {
  incr level
  set joined {}
  foreach { left right } $level_pins {
    if { $right eq "" } {
      lappend joined $left
      continue
    }
    set x [expr { ([lindex $left 0] + [lindex $right 0]) / 2 }]
    set name branch_${level}_[llength $joined]
    set pins {}
    foreach side [list $left $right] {
      lappend pins [repeat_toward ${name}_[llength $pins] [lindex $side 1] [lindex $side 0] $x $trunk_y]
    }
    lappend joined [list $x [trunk_buffer $name $pins $x $trunk_y]]
  }
  set level_pins $joined
}

# Repeat the wire from the port to the middle of the spine
lassign [lindex $level_pins 0] root_x root_pin
lassign [centre [$::block findBTerm clk_core]] port_x port_y
set root_pin [repeat_toward feed $root_pin $root_x $port_x $trunk_y]
set root_pin [trunk_buffer port [list $root_pin] $port_x $port_y]

# Lay the clk_cfg trunk beside the way to the west column, buffer for buffer
# The clk_cfg registers must meet the clk_core registers' latency. A trunk of the same cells and wires keeps the
# two clocks together at every corner, and before routing the estimates err alike on both.
set path {}
set inst [$::block findInst [lindex $tap_buffers 0]]
while { $inst ne "NULL" } {
  lappend path $inst
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set inst [expr { $driver eq "NULL" ? "NULL" : [$driver getInst] }]
}
set pins {}
foreach pin [[[$::block findBTerm clk_cfg] getNet] getITerms] {
  lappend pins $pin
}
set cfg_tap_net ""
foreach inst $path {
  lassign [$inst getLocation] x y
  set pins [list [trunk_buffer cfg_[llength $::trunk_buffers] $pins $x $y]]
  if { $cfg_tap_net eq "" } {
    set cfg_tap_net [[[[lindex $pins 0] getInst] findITerm Y] getNet]
  }
}
puts "clock trunk: clk_cfg trunk of [llength $path] buffers beside the way to the west column"

# Keep the trunk from the repairs, on wide wires high in the stack
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst $::trunk_buffers {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $::trunk_nets {
  set name [$net getName]
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net $name
  set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $name]
}
puts "clock trunk: [llength $::trunk_buffers] $::trunk_cell buffers, no wire between two of them over $::env(CLOCK_TRUNK_SPAN_UM) um"

# Build the trees behind the clock gates first, the deepest first, then those below the taps and the clk_cfg tree
# Given a list of nets, the tree builder leaves every other net as it stands, and balances a tree against the
# trees that stand behind its gates. So each level goes in a call of its own.
set taps {}
foreach net $::trunk_nets {
  if { [string match clock_trunk_tap_* [$net getName]] || $net eq $cfg_tap_net } {
    lappend taps $net
  }
}
set level_nets [list $taps]
while { 1 } {
  set gated {}
  foreach net [lindex $level_nets end] {
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if { [$pin isInputSignal] && [string match ICG* [[$inst getMaster] getName]] } {
        lappend gated [[$inst findITerm GCLK] getNet]
      }
    }
  }
  if { [llength $gated] == 0 } {
    break
  }
  lappend level_nets $gated
}
set tree_args [list -buf_list $::env(CTS_BUF_LIST) {*}$::env(CLOCK_TREE_ARGS)]
for { set depth [expr { [llength $level_nets] - 1 }] } { $depth > 0 } { incr depth -1 } {
  set names {}
  foreach net [lindex $level_nets $depth] {
    lappend names [$net getName]
  }
  puts "clock trunk: trees behind [llength $names] clock gates at depth $depth"
  clock_tree_synthesis {*}$tree_args -clk_nets $names
}
set tap_names {}
foreach net $taps {
  lappend tap_names [$net getName]
}
set ::env(CTS_ARGS) [concat $tree_args [list -clk_nets $tap_names]]
