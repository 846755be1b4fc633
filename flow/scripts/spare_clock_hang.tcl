# Spare flop clock hang

set block [ord::get_db_block]

# Return the clock root behind a clock net and whether a clock gate lies on the way
proc spare_clock_trace { net } {
  set gated 0
  while { [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set gated 1
    }
    set input [$driver findITerm CLK]
    if { $input eq "NULL" } {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [list [$net getName] $gated]
}

# Find the ungated leaf buffers of each clock
set leaves [dict create]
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
  if { $driver eq "NULL" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  lassign [spare_clock_trace $net] root gated
  if { !$gated } {
    set box [$driver getBBox]
    dict lappend leaves $root [list $net [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}

# Hang each spare flop on the nearest ungated leaf net of its clock
set hung 0
set farthest 0
dict for { name root } $::spare_clock_roots {
  set inst [$block findInst $name]
  if { ![dict exists $leaves $root] } {
    utl::error FLW 952 "Clock $root has no ungated leaf buffer for spare flop $name."
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set nearest ""
  set distance 0
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net leaf_x leaf_y
    set here [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $nearest eq "" || $here < $distance } {
      set nearest $net
      set distance $here
    }
  }
  [$inst findITerm CLK] connect $nearest
  set farthest [expr { max($farthest, $distance) }]
  incr hung
}
puts [format "clock: hung %d spare flops on the nearest ungated leaf of their clocks, the farthest %.1f um away" \
  $hung [expr { double($farthest) / [$block getDbUnitsPerMicron] }]]
