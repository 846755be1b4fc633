# Bump straps of the routed top

# Lay the M8 and M9 straps that carry the bumps' current, with their V7 and V8 cuts, on the routed layout.
# The floorplan's grid keeps the bump straps of release 1.1, because the placer and the repairs read the grid and a
# change there moves the placement and the clock tree. No signal uses M8 or M9, and every new V7 cut lies inside an M7
# strap, so the routed wires stay as they are.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set supplies {VDD VSS}

proc micron_setting { name } {
  return $::env(TOP_${name}_UM)
}

proc to_dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Take out the floorplan's M8 and M9 straps and the cuts from M7 up
set removed 0
foreach name $supplies {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via eq "NULL" } {
          set via [$box getTechVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if { $layer in {M7 M8 M9} && ([$box isVia] || $layer ne "M7") } {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "bump grid: took out $removed M8 and M9 shapes and V7 and V8 cuts of the floorplan's grid"

# Find each net's strap centres on a layer, ground first from the core's edge, as the bump plan counts them
proc strap_centres { layer net low high } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [micron_setting ${layer}_WIDTH]
  set spacing [micron_setting ${layer}_SPACING]
  set pitch [micron_setting ${layer}_PITCH]
  set position [expr { $low / double($dbu) + [micron_setting ${layer}_OFFSET] }]
  if { $net eq "VDD" } {
    set position [expr { $position + $width + $spacing }]
  }
  set centres {}
  while { $position + $width / 2 <= $high / double($dbu) } {
    lappend centres [to_dbu $position]
    set position [expr { $position + $pitch }]
  }
  return $centres
}

# Lay the straps over the whole core, M8 east to west and M9 north to south
set m8_width [to_dbu [micron_setting M8_WIDTH]]
set m9_width [to_dbu [micron_setting M9_WIDTH]]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
foreach name $supplies {
  set strap_wire($name) [odb::dbSWire_create [$block findNet $name] ROUTED]
  set rows($name) [strap_centres M8 $name [$core yMin] [$core yMax]]
  set columns($name) [strap_centres M9 $name [$core xMin] [$core xMax]]
  foreach y $rows($name) {
    odb::dbSBox_create $strap_wire($name) $m8 [$core xMin] [expr { $y - $m8_width / 2 }] [$core xMax] \
      [expr { $y + $m8_width / 2 }] STRIPE
  }
  foreach x $columns($name) {
    odb::dbSBox_create $strap_wire($name) $m9 [expr { $x - $m9_width / 2 }] [$core yMin] [expr { $x + $m9_width / 2 }] \
      [$core yMax] STRIPE
  }
  puts "bump grid: $name on [llength $rows($name)] M8 and [llength $columns($name)] M9 straps"
}

# Make a cut array that fills a crossing, with the cut pitch given and the rest shared out as enclosure
proc cut_array { name rule cut_layer bottom top width height cut spacing bottom_enclosure top_enclosure } {
  set tech [ord::get_db_tech]
  set via [odb::dbVia_create [ord::get_db_block] $name]
  $via setViaGenerateRule [$tech findViaGenerateRule $rule]
  set params [$via getViaParams]
  set cut [to_dbu $cut]
  set spacing [to_dbu $spacing]
  set columns [expr { ($width - 2 * [lindex $bottom_enclosure 0] + $spacing) / ($cut + $spacing) }]
  set rows [expr { ($height - 2 * [lindex $bottom_enclosure 1] + $spacing) / ($cut + $spacing) }]
  set x_enclosure [expr { ($width - $columns * $cut - ($columns - 1) * $spacing) / 2 }]
  set y_enclosure [expr { ($height - $rows * $cut - ($rows - 1) * $spacing) / 2 }]
  $params setCutLayer [$tech findLayer $cut_layer]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  $params setXBottomEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  $params setXTopEnclosure [expr { min($x_enclosure, [lindex $top_enclosure 0]) }]
  $params setYTopEnclosure [expr { min($y_enclosure, [lindex $top_enclosure 1]) }]
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $via setViaParams $params
  puts "bump grid: $name, $rows by $columns cuts"
  return $via
}

# Join M8 to M9 at every crossing of a net's straps
# The V8 cuts keep the floorplan grid's pitch, which sign-off's checks of the drawn layout pass.
set v8 [cut_array bump_v8_array M9_M8 V8 M8 M9 $m9_width $m8_width 0.04 \
  [expr { [micron_setting V8_CUT_PITCH] - 0.04 }] {20 20} {20 20}]
set v8_count 0
foreach name $supplies {
  foreach x $columns($name) {
    foreach y $rows($name) {
      odb::dbSBox_create $strap_wire($name) $v8 $x $y STRIPE
      incr v8_count
    }
  }
}

# Join each M7 strap to the M8 straps of its net that it crosses whole
set v7_count 0
foreach name $supplies {
  set straps {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$box getDX] } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach strap $straps {
    lassign $strap x_min y_min x_max y_max
    set width [expr { $x_max - $x_min }]
    if { ![info exists v7($width)] } {
      set v7($width) [cut_array bump_v7_array_$width M8_M7 V7 M7 M8 $width $m8_width 0.032 \
        [micron_setting V7_CUT_SPACING] {22 0} {11 9}]
    }
    foreach y $rows($name) {
      if { $y - $m8_width / 2 >= $y_min && $y + $m8_width / 2 <= $y_max } {
        odb::dbSBox_create $strap_wire($name) $v7($width) [expr { ($x_min + $x_max) / 2 }] $y STRIPE
        incr v7_count
      }
    }
  }
}
puts "bump grid: $v8_count V8 arrays and $v7_count V7 arrays"

# Check that every feed point of the bump plan lies on an M8 and an M9 strap of its bump's net
source $::env(OBJECTS_DIR)/bumps/bumps.tcl
set off_strap 0
foreach point $top_feed_points {
  lassign $point bump name x y
  set x [to_dbu $x]
  set y [to_dbu $y]
  set on_m8 [expr { [lsearch -exact $rows($name) $y] >= 0 }]
  set on_m9 [expr { [lsearch -exact $columns($name) $x] >= 0 }]
  if { !$on_m8 || !$on_m9 } {
    incr off_strap
    puts "bump grid: feed point of $bump ($name) at [lindex $point 2] [lindex $point 3] is off its straps"
  }
}
puts "bump grid: [llength $top_feed_points] bump feed points, $off_strap off their straps"
if { $off_strap } {
  utl::error FLW 971 "The bump straps miss $off_strap feed points of the bump plan."
}
