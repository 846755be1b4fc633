# Top grid check

source $::env(TOP_PLAN).tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc supply_boxes {block net_name layer_name} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Write the bump sources and feed points, which the bump straps of the routed layout are checked against
set bump_dir $::env(OBJECTS_DIR)/bumps
puts [exec python3 $::env(PROJECT_ROOT)/flow/bumps.py --floorplan $::env(TOP_PLAN).json --out $bump_dir]

# Compare the M7 straps over each partition with the published feeds
set expected [lsort $top_feeds]
set faults 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtf_partition"} {
    continue
  }
  set box [$inst getBBox]
  set found {}
  foreach net {VDD VSS} {
    foreach wire [supply_boxes $block $net M7] {
      lassign $wire x0 y0 x1 y1
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        lappend found [list $net [format %.3f [expr {($x0 - [$box xMin]) / double($dbu)}]] \
          [format %.3f [expr {($x1 - [$box xMin]) / double($dbu)}]]]
      }
    }
  }
  set found [lsort -unique $found]
  if {$found ne $expected} {
    incr faults
    puts "Top grid check: [$inst getName] has [llength $found] M7 straps, [llength $expected] published"
  }
}
puts "Top grid check: M7 feeds over the partitions [expr {$faults ? "differ" : "match the published pattern"}]"

if {$faults} {
  error "Top grid check failed"
}
