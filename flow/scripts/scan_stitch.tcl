# Scan chain stitch

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_CHAIN_LIMIT)
set first_port $::env(SCAN_FIRST_PORT)
lassign $::env(SCAN_PORT_BUFFER) buffer_cell buffer_in buffer_out
set buffer_master [[ord::get_db] findMaster $buffer_cell]

# Return the clock port behind a clock pin, through clock gates and buffers
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq "" } {
      return [$net getName]
    }
    set input [$driver findITerm CLK]
    if { $input eq "NULL" } {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Buffer a scan port's net from its chain, inside the core beside the pin
proc add_port_buffer { block master name from_net to_net input output pin } {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm $input] connect $from_net
  [$buffer findITerm $output] connect $to_net
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set box [$pin getBBox]
  set x [$box xMin]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set edges [list \
    north [expr { [$die yMax] - [$box yMax] }] \
    south [expr { [$box yMin] - [$die yMin] }] \
    west [expr { [$box xMin] - [$die xMin] }] \
    east [expr { [$die xMax] - [$box xMax] }]]
  switch [lindex [lsort -integer -stride 2 -index 1 $edges] 0] {
    north { set y [expr { [$core yMax] - [$master getHeight] }] }
    south { set y [$core yMin] }
    west { set x [$core xMin] }
    east { set x [expr { [$core xMax] - [$master getWidth] }] }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Collect the scan flops at their placed centres, by clock
set groups [dict create]
set count 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    dict lappend groups [clock_port [$inst findITerm CLK]] \
      [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] \
        [[[$inst findITerm CLK] getNet] getName]]
    incr count
  }
}
puts "scan: stitching $count flops into $chains chains, on [join [dict keys $groups] {, }]"

# Give each clock the chains that its flops need, then the rest one at a time to the clock with the longest chains
set shares [dict create]
dict for { clock flops } $groups {
  dict set shares $clock [expr { ([llength $flops] + $limit - 1) / $limit }]
}
set spare [expr { $chains - [tcl::mathop::+ {*}[dict values $shares]] }]
if { $spare < 0 } {
  utl::error FLW 921 "$count scan flops need more than $chains chains of $limit."
}
for { } { $spare > 0 } { incr spare -1 } {
  set longest ""
  dict for { clock share } $shares {
    set length [expr { double([llength [dict get $groups $clock]]) / $share }]
    if { $longest eq "" || $length > $most } {
      set longest $clock
      set most $length
    }
  }
  dict incr shares $longest
}

set record [open $::env(RESULTS_DIR)/3_3_scan_chains.txt w]
# Number the chains clock by clock, in the order given or else by name
set clock_order [lsort [dict keys $groups]]
if { [info exists ::env(SCAN_CLOCK_ORDER)] } {
  set clock_order $::env(SCAN_CLOCK_ORDER)
  if { [lsort $clock_order] ne [lsort [dict keys $groups]] } {
    utl::error FLW 923 "SCAN_CLOCK_ORDER names $clock_order, but the scan flops are clocked from [dict keys $groups]."
  }
}

set c 0
foreach clock $clock_order {
  set flops [lsort -integer -index 1 [dict get $groups $clock]]
  set share [dict get $shares $clock]
  set size [llength $flops]
  for { set k 0 } { $k < $share } { incr k } {
    set port [expr { $first_port + $c }]

    # Take an equal strip of the clock's flops from west to east
    set strip [lrange $flops [expr { $k * $size / $share }] [expr { ($k + 1) * $size / $share - 1 }]]

    # Run down the west half of the strip and back up the east half
    set half [expr { [llength $strip] / 2 }]
    set order [concat \
      [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr { $half - 1 }]]] \
      [lsort -integer -increasing -index 2 [lrange $strip $half end]]]

    # Where SCAN_GROUP_CLOCK_NETS is 1, keep the flops of one clock net together, in the order in which the run above
    # first reaches each net. The tree builder balances the registers behind one clock gate or leaf net against each
    # other more closely than against those behind another gate, so a link between two nets is the one that misses
    # hold on the clock skew.
    if { [info exists ::env(SCAN_GROUP_CLOCK_NETS)] && $::env(SCAN_GROUP_CLOCK_NETS) } {
      set by_net [dict create]
      foreach entry $order {
        dict lappend by_net [lindex $entry 3] $entry
      }
      set order [concat {*}[dict values $by_net]]
    }

    # Feed the first flop from scan_in through a buffer
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set port_net [$scan_in getNet]
    if { $port_net eq "NULL" } {
      set port_net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $port_net
    }
    set net [odb::dbNet_create $block "scan_chain_${port}_in"]
    add_port_buffer $block $buffer_master "scan_in_buffer_$port" $port_net $net $buffer_in $buffer_out $scan_in

    # Link each flop's QN to the next flop's SI
    set names {}
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "scan_chain_${port}_[llength $names]"]
        [$inst findITerm QN] connect $net
      }
      lappend names [$inst getName]
    }

    # Replace the tie cell on scan_out by a buffer from the last flop
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set port_net [$scan_out getNet]
    set drivers [$port_net getITerms]
    if { [llength $drivers] != 1 || ![string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
      utl::error FLW 922 "scan_out\[$port\] is not driven by a tie cell alone."
    }
    odb::dbInst_destroy [[lindex $drivers 0] getInst]
    add_port_buffer $block $buffer_master "scan_out_buffer_$port" $net $port_net $buffer_in $buffer_out $scan_out

    puts $record "chain $port clock $clock length [llength $names]"
    puts $record "  [join $names "\n  "]"
    puts "scan: chain $port on $clock, [llength $names] flops"
    incr c
  }
}
close $record
puts "scan: wrote the chain order to 3_3_scan_chains.txt"
