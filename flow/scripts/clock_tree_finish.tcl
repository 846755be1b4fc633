# Bank clocks and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)]

# Find the leaf buffers of the register tree
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver NULL
  set registers 0
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set driver [$pin getInst]
    } elseif { [string match SDF* [[[$pin getInst] getMaster] getName]] } {
      incr registers
    }
  }
  if { $driver ne "NULL" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]] } {
    set box [$driver getBBox]
    lappend leaves [list $driver [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
puts "clock: the register tree has [llength $leaves] leaf buffers"

# Hang each bank on the register tree through a buffer in its pin channel
# The buffer takes the net that feeds the leaf buffer nearest the bank's clock pin, so the bank sits one buffer
# below that net, as the registers of that leaf do.
foreach bank [$block getInsts] {
  if { ![[$bank getMaster] isBlock] } {
    continue
  }
  set pin [$bank findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  set nearest ""
  foreach leaf $leaves {
    lassign $leaf leaf_inst leaf_x leaf_y
    set distance [expr { abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y) }]
    if { $nearest eq "" || $distance < $shortest } {
      set nearest $leaf_inst
      set shortest $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]

  # Put the buffer beside the pin, on the channel side of the bank's keep-out
  set bank_box [$bank getBBox]
  set offset [expr { round(2.5 * $dbu) }]
  if { abs($pin_x - [$bank_box xMax]) < abs($pin_x - [$bank_box xMin]) } {
    set x [expr { [$bank_box xMax] + $offset }]
  } else {
    set x [expr { [$bank_box xMin] - $offset - [$buffer_master getWidth] }]
  }
  set y [expr { $pin_y - [$buffer_master getHeight] }]

  regexp {g_bank\\?\[(\d+)\\?\]} [$bank getName] -> index
  set buffer [odb::dbInst_create $block $buffer_master bank_clock_buffer_$index]
  set net [odb::dbNet_create $block bank_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: bank %s hung on %s, %.1f um from leaf %s" \
    $index [$feed getName] [expr { double($shortest) / $dbu }] [$nearest getName]]
}

# Keep the clock buffers off the ends of the rows
# The last M5 strap before a bank's keep-out joins no rail, so a buffer at a row's end draws its current along the
# 18 nm rails from the strap before it: a leaf buffer there set the partition's drop at 0.477% (run partition-7).
set row_end [expr { round($::env(CLOCK_BUFFER_ROW_END_UM) * $dbu) }]
set moved 0
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if { $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" } {
    continue
  }
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] != [$box yMin] || [$box xMin] < [$row_box xMin] || [$box xMin] >= [$row_box xMax] } {
      continue
    }
    set x [$box xMin]
    if { [$box xMax] > [$row_box xMax] - $row_end } {
      set x [expr { [$row_box xMax] - $row_end - [$box dx] }]
    } elseif { [$box xMin] < [$row_box xMin] + $row_end } {
      set x [expr { [$row_box xMin] + $row_end }]
    }
    if { $x != [$box xMin] } {
      $inst setLocation $x [$box yMin]
      incr moved
    }
    break
  }
}
puts "clock: $moved clock buffers moved [expr { double($row_end) / $dbu }] um or more from the ends of their rows"
detailed_placement

# Read the constraints again, so that port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "clock: constraints read again with the tree built"

# Repair setup on the built tree, and hold too unless the hold ECO on the routed layout repairs it alone
# Hold repaired here pads for the estimated tree, whose arrivals differ from the routed tree's.
if { $::env(HOLD_REPAIR_BEFORE_ROUTE) } {
  repair_timing_helper
} else {
  repair_timing_helper -setup
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
