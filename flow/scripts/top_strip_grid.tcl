# North strip grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shift [expr { round($::env(TOP_STRIP_STRAP_SHIFT_UM) * $dbu) }]
set ::strip_reach [expr { round($::env(TOP_STRIP_DENSE_UM) * $dbu / 2) }]
set slack [expr { round(0.1 * $dbu) }]

# Find the strip above the partitions and the middle of each column, where the bus drops
set strip_y 0
set ::strip_middles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set strip_y [expr { max($strip_y, [$box yMax]) }]
    lappend ::strip_middles [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
}
set ::strip_middles [lsort -unique -integer $::strip_middles]

# Return whether a strap at x lies over the middle of a column
proc over_middle { x } {
  foreach middle $::strip_middles {
    if { abs($x - $middle) <= $::strip_reach } {
      return 1
    }
  }
  return 0
}

# Add a strap between each pair of M5 straps over the middle of a column, with every via of its stack
# The bus drop buffers there draw most of the strip's current, and the M1 rails carry it up to 2.7 um to the
# nearest stack. A copy of each strap and its stack half a pitch on halves that way, as in the partition.
set added 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    set doubled_straps {}
    set strip_shapes {}
    foreach box [$wire getWires] {
      if { [$box yMin] < $strip_y } {
        continue
      }
      lappend strip_shapes $box
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [over_middle [$box xMin]] } {
        lappend doubled_straps $box
      }
    }
    foreach strap $doubled_straps {
      set x_min [expr { [$strap xMin] - $slack }]
      set x_max [expr { [$strap xMax] + $slack }]
      foreach box $strip_shapes {
        if { [$box xMin] < $x_min || [$box xMax] > $x_max || [$box yMin] < [$strap yMin] - $slack || \
             [$box yMax] > [$strap yMax] + $slack } {
          continue
        }
        if { [$box isVia] } {
          set via [$box getBlockVia]
          if { $via eq "NULL" } {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] x y
          odb::dbSBox_create $wire $via [expr { $x + $shift }] $y [$box getWireShapeType]
        } else {
          odb::dbSBox_create $wire [$box getTechLayer] [expr { [$box xMin] + $shift }] [$box yMin] \
            [expr { [$box xMax] + $shift }] [$box yMax] [$box getWireShapeType]
        }
      }
      incr added
    }
  }
}
puts "strip grid: $added M5 straps with their stacks added over the column middles, within\
  $::env(TOP_STRIP_DENSE_UM) um of each"

# Check the grid against the published feeds
source $::env(FLOW_SCRIPTS)/top_grid_check.tcl
