# Top clock tree finish

set block [ord::get_db_block]
set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == CLK"]

# Return the mean arrival of a clock at its registers at the slow corner, midway between early and late
proc mean_arrival { pins clock } {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if { [regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late] } {
      set total [expr { $total + ($early + $late) / 2 }]
      incr count
    }
  }
  return [expr { $total / $count }]
}

# Put a buffer between a clock port and its tree, beside the pin
proc delay_clock_port { block master port index } {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  set net [odb::dbNet_create $block ${port}_delay_$index]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  set buffer [odb::dbInst_create $block $master ${port}_delay_buffer_$index]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set pin_box [$bterm getBBox]
  set x [expr { [[$block getCoreArea] xMin] + $index * [$master getWidth] }]
  $buffer setLocation $x [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
}

# Delay the clk_cfg tree to the latency of the clk_core registers
# The tree builder gives the 128 clk_cfg registers a tree of their own about 350 ps shorter than the clk_core tree,
# and every path between the two clocks then needs that much hold or setup. A chain of buffers at the clk_cfg
# port closes the gap. It stops CLOCK_DELAY_LEAD_PS short, because extraction puts the chain later against the
# long clk_core tree than these estimates do.
set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set core_mean [mean_arrival $register_pins clk_core]
set config_mean [mean_arrival $register_pins clk_cfg]
puts [format "clock: clk_core registers at %.1f ps, clk_cfg registers at %.1f ps at the slow corner" \
  $core_mean $config_mean]
delay_clock_port $block $master clk_cfg 0
estimate_parasitics -placement
set stage [expr { [mean_arrival $register_pins clk_cfg] - $config_mean }]
set chain [expr { max(1, int(($core_mean - $::env(CLOCK_DELAY_LEAD_PS) - $config_mean) / $stage)) }]
for { set index 1 } { $index < $chain } { incr index } {
  delay_clock_port $block $master clk_cfg $index
}
estimate_parasitics -placement
set config_mean [mean_arrival $register_pins clk_cfg]
puts [format "clock: %d buffers of %.1f ps at clk_cfg bring its registers to %.1f ps" $chain $stage $config_mean]
set_dont_touch [get_cells clk_cfg_delay_buffer_*]
detailed_placement

# Read the constraints again, so that port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "clock: constraints read again with the tree built"

# Let hold repair take the delay cells, where it runs here
# The platform bars every cell with xp in its name, the delay cells too. Each of these holds a north input as long
# as two or three of the smallest buffers, and the north inputs need about 40 ps at the fast corner. Setup repair
# alone keeps them barred, or it takes the smallest as buffers (793 of run top-9's setup buffers were HB1xp67).
if { $::env(HOLD_REPAIR_BEFORE_ROUTE) } {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

# Hold the north inputs in their port buffers
# A north input reaches its registers through the port buffer and one gate, some 30 ps at the fast corner, and
# misses hold by up to 40 ps, because its budget counts from the early mean arrival and its register takes the late
# one. A delay cell as port buffer covers every register behind the port, where hold repair pads each one.
set delay_master [[ord::get_db] findMaster $::env(PORT_DELAY_BUFFER)]
set swapped 0
foreach port [get_ports -filter "direction == input" {s_build_* s_probe_*}] {
  set hold [lindex [find_timing_paths -from $port -path_delay min -corner fast] 0]
  set setup [lindex [find_timing_paths -from $port -path_delay max -corner slow] 0]
  if { $hold eq "" || $setup eq "" } {
    continue
  }
  if { [get_property $hold slack] >= 0 || [get_property $setup slack] < $::env(PORT_DELAY_SETUP_PS) } {
    continue
  }
  set loads [[[$block findBTerm [get_full_name $port]] getNet] getITerms]
  if { [llength $loads] != 1 } {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if { [[$buffer getMaster] getName] ne [$delay_master getName] && [string match BUF* [[$buffer getMaster] getName]] } {
    $buffer swapMaster $delay_master
    incr swapped
  }
}
estimate_parasitics -placement
puts "clock: $swapped north inputs held in a [$delay_master getName] port buffer"

# Move the capture of s_probe_tvalid's count and ready registers later
# They hang on the ungated tree some 80 ps before the registers' mean arrival that the north budget counts from, so
# the count's adder from s_probe_tvalid had the least setup of the top at 800 ps (run top-31: +6.2 ps in sign-off).
# A chain of clock buffers before their clock pins, one chain for each leaf net and length, gives part of that back.
# The carry's last bit takes the longest chain: its hold comes from the sent flag, not from s_probe_tvalid. Their own
# paths run among themselves, to the ready port and to the ingress clock gates, all with more room.
set skew_stages [dict create]
foreach {pattern stages} $::env(USEFUL_SKEW_REGISTERS) {
  foreach pin [get_pins -of_objects [get_cells $pattern] -filter "lib_pin_name == CLK"] {
    set name [get_full_name $pin]
    if { ![dict exists $skew_stages $name] } {
      dict set skew_stages $name $stages
    }
  }
}
set skew_pins [get_pins [dict keys $skew_stages]]
set skew_before [mean_arrival $skew_pins clk_core]
set chains [dict create]
dict for {name stages} $skew_stages {
  dict lappend chains [list [get_full_name [get_nets -of_objects [get_pins $name]]] $stages] $name
}
dict for {chain loads} $chains {
  for { set stage 0 } { $stage < [lindex $chain 1] } { incr stage } {
    set buffer [insert_buffer -buffer_cell $::env(USEFUL_SKEW_BUFFER) -load_pins $loads -buffer_name skew_buffer \
      -net_name skew_net]
    set_dont_touch $buffer
  }
}
estimate_parasitics -placement
dict for {name stages} $skew_stages {
  puts [format "clock: %s after %d buffers at %.1f ps at the slow corner" $name $stages \
    [mean_arrival [get_pins $name] clk_core]]
}
puts [format "clock: %d registers on %d chains moved from %.1f to %.1f ps at the slow corner, the registers' mean %.1f ps" \
  [llength $skew_pins] [dict size $chains] $skew_before [mean_arrival $skew_pins clk_core] $core_mean]

# Repair setup on the built tree, and hold too unless the hold ECO on the routed layout repairs it alone
# Hold repaired here pads for the estimated tree, whose arrivals differ from the routed tree's by tens of ps.
if { $::env(HOLD_REPAIR_BEFORE_ROUTE) } {
  repair_timing_helper
} else {
  repair_timing_helper -setup
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
