# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cluster contents: name, cell, and the tie level of its inputs, or a tie cell's own level
# The first list is the cluster's lower row and the second its upper row.
set rows_of_cells [list \
  [list \
    {flop_0 SDFHx1_ASAP7_75t_R low} {flop_1 SDFHx1_ASAP7_75t_R low} \
    {tielo TIELOx1_ASAP7_75t_R low} {tiehi TIEHIx1_ASAP7_75t_R high}] \
  [list \
    {nand2_0 NAND2x1_ASAP7_75t_R high} {nand2_1 NAND2x1_ASAP7_75t_R high} \
    {nor2_0 NOR2x1_ASAP7_75t_R low} {nor2_1 NOR2x1_ASAP7_75t_R low} \
    {and2_0 AND2x2_ASAP7_75t_R high} {and2_1 AND2x2_ASAP7_75t_R high} \
    {or2_0 OR2x2_ASAP7_75t_R low} {or2_1 OR2x2_ASAP7_75t_R low} \
    {inv_0 INVx1_ASAP7_75t_R low} {inv_1 INVx1_ASAP7_75t_R low} \
    {xor2 XOR2x2_ASAP7_75t_R low} {aoi22 AOI22x1_ASAP7_75t_R high} \
    {buf_0 BUFx4_ASAP7_75t_R low} {buf_1 BUFx4_ASAP7_75t_R low}]]
set flop_clock_pin CLK
set flop_output_pin QN

# Measure each row of the cluster in sites
set row_sites {}
foreach cells $rows_of_cells {
  set width 0
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 1]]
    if { $master eq "NULL" } {
      utl::error FLW 950 "Spare cell [lindex $cell 1] is not in the library."
    }
    incr width [$master getWidth]
  }
  lappend row_sites [expr { $width / $site_width }]
}
set cluster_width [expr { [tcl::mathfunc::max {*}$row_sites] * $site_width }]
set cluster_height [expr { [llength $rows_of_cells] * $row_height }]

# Collect the standard-cell area as rectangles of rows with equal ends
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [list [$box xMin] [$box xMax]] [$box yMin]
}
set rectangles {}
dict for { span bottoms } $spans {
  lassign $span x_low x_high
  set bottoms [lsort -integer $bottoms]
  set y_low [lindex $bottoms 0]
  set y_last $y_low
  foreach y [lrange $bottoms 1 end] {
    if { $y - $y_last > $row_height } {
      lappend rectangles [list $x_low $y_low $x_high [expr { $y_last + $row_height }]]
      set y_low $y
    }
    set y_last $y
  }
  lappend rectangles [list $x_low $y_low $x_high [expr { $y_last + $row_height }]]
}

# Find the register banks that take the finer pitch, as spans of their flops along each rectangle's long side
# Flops of one bank lie within the gap of each other; the window runs the margin beyond its first and last flop.
set reach [expr { $::env(SPARE_REACH_UM) * $dbu }]
set bank_pitch [expr { $::env(SPARE_BANK_PITCH_UM) * $dbu }]
set bank_margin [expr { $::env(SPARE_BANK_MARGIN_UM) * $dbu }]
set bank_gap [expr { 2 * $bank_margin }]
set bank_flops {}
foreach pattern $::env(SPARE_BANK_REGISTERS) {
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      lappend bank_flops [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
}
puts "spares: [llength $bank_flops] register bank flops match '$::env(SPARE_BANK_REGISTERS)'"

# Return evenly spaced centres over a span, each the middle of its share
proc even_centres { low high count } {
  set centres {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend centres [expr { $low + round(($high - $low) * ($index + 0.5) / $count) }]
  }
  return $centres
}

# Lay a grid over each rectangle whose farthest point lies within the reach of a cluster
# Each rectangle takes the fewest clusters that keep w / 2nx + h / 2ny within the reach, then the finer pitch over
# the windows of its register banks.
set targets {}
foreach rectangle [lsort -index 1 -integer [lsort -index 0 -integer $rectangles]] {
  lassign $rectangle x_low y_low x_high y_high
  set width [expr { $x_high - $x_low }]
  set height [expr { $y_high - $y_low }]
  if { $width < $cluster_width || $height < $cluster_height } {
    puts "spares: rectangle [expr { $x_low / $dbu }] [expr { $y_low / $dbu }] is too small for a cluster"
    continue
  }
  set best {}
  set long_x [expr { $width >= $height }]
  for { set across 1 } { $across * $cluster_height <= [expr { $long_x ? $height : $width }] } { incr across } {
    set short [expr { $long_x ? $height : $width }]
    set long [expr { $long_x ? $width : $height }]
    set room [expr { $reach - $short / (2.0 * $across) }]
    if { $room <= 0 } {
      continue
    }
    set along [expr { max(1, int(ceil($long / (2.0 * $room)))) }]
    if { $best eq "" || $along * $across < [lindex $best 0] * [lindex $best 1] } {
      set best [list $along $across]
    }
  }
  lassign $best along across
  set long_low [expr { $long_x ? $x_low : $y_low }]
  set long_high [expr { $long_x ? $x_high : $y_high }]
  set short_low [expr { $long_x ? $y_low : $x_low }]
  set short_high [expr { $long_x ? $y_high : $x_high }]
  set long_centres [even_centres $long_low $long_high $along]

  # Refine the pitch over each register bank in the rectangle
  set positions {}
  foreach flop $bank_flops {
    lassign $flop x y
    if { $x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high } {
      lappend positions [expr { $long_x ? $x : $y }]
    }
  }
  set windows {}
  foreach position [lsort -integer $positions] {
    if { [llength $windows] > 0 && $position - [lindex $windows end 1] <= $bank_gap } {
      lset windows end 1 $position
    } else {
      lappend windows [list $position $position]
    }
  }
  foreach window $windows {
    set low [expr { max($long_low, [lindex $window 0] - $bank_margin) }]
    set high [expr { min($long_high, [lindex $window 1] + $bank_margin) }]
    set kept {}
    foreach centre $long_centres {
      if { $centre < $low || $centre > $high } {
        lappend kept $centre
      }
    }
    set count [expr { max(1, int(ceil(double($high - $low) / $bank_pitch))) }]
    set long_centres [lsort -integer [concat $kept [even_centres $low $high $count]]]
    puts "spares: register bank from [expr { $low / $dbu }] to [expr { $high / $dbu }] um takes $count clusters"
  }
  foreach short_centre [even_centres $short_low $short_high $across] {
    foreach long_centre $long_centres {
      if { $long_x } {
        lappend targets [list $long_centre $short_centre $rectangle]
      } else {
        lappend targets [list $short_centre $long_centre $rectangle]
      }
    }
  }
}
puts "spares: [llength $targets] clusters over [llength $rectangles] rectangles"

# Give spare flops only to the grid points that a working flop lies near, where the level asks for it
# Every grid point keeps its gates, since repair and the clock tree put buffers in the strips after this step. A spare
# flop in a strip without registers would draw a branch of the clock tree there and spread the registers' clock.
set working_flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
    set box [$inst getBBox]
    lappend working_flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
set flop_reach [expr { $::env(SPARE_FLOP_REACH_UM) eq "" ? 0 : $::env(SPARE_FLOP_REACH_UM) * $dbu }]
set flop_targets {}
foreach target $targets {
  lassign $target x y
  set near [expr { $flop_reach == 0 }]
  foreach working $working_flops {
    if { $near } {
      break
    }
    set near [expr { abs([lindex $working 1] - $x) + abs([lindex $working 2] - $y) <= $flop_reach }]
  }
  lappend flop_targets $near
}
if { $flop_reach > 0 } {
  puts "spares: [llength [lsearch -all $flop_targets 0]] of [llength $targets] grid points have no working flop within\
    $::env(SPARE_FLOP_REACH_UM) um and take a cluster without flops"
}

# Mark the sites of fixed cells, so that no cluster overlaps a tap or another cluster
set taken [dict create]
proc take_sites { taken_name box } {
  upvar 1 $taken_name taken
  upvar 1 site_width site_width
  for { set x [$box xMin] } { $x < [$box xMax] } { incr x $site_width } {
    dict set taken [list $x [$box yMin]] 1
  }
}
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    take_sites taken [$inst getBBox]
  }
}

# Return whether a span of sites from x on the row at y is inside the row and free
proc span_free { taken x y width row } {
  upvar 1 site_width site_width
  set box [$row getBBox]
  if { $x < [$box xMin] || $x + $width > [$box xMax] } {
    return 0
  }
  for { set site $x } { $site < $x + $width } { incr site $site_width } {
    if { [dict exists $taken [list $site $y]] } {
      return 0
    }
  }
  return 1
}

# Index the rows by their bottom edge and left end
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
proc row_at { rows_at x y } {
  if { ![dict exists $rows_at $y] } {
    return ""
  }
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    if { $x >= [$box xMin] && $x < [$box xMax] } {
      return $row
    }
  }
  return ""
}

# Place each cluster on the nearest free sites to its grid point, all its rows on adjacent rows
set def_orients {R0 N MX FS MY FN R180 S}
set list_file [open $::env(RESULTS_DIR)/spare_cells.csv w]
puts $list_file "instance,master,cluster,x_dbu,y_dbu,orientation"
set cluster 0
set cells_placed 0
set area 0.0
set spare_flops {}
set search [expr { int($reach / $site_width) }]
foreach target $targets with_flops $flop_targets {
  lassign $target x_centre y_centre rectangle
  lassign $rectangle x_low y_low x_high y_high

  # Search outward from the grid point, row by row, then site by site
  set x_start [expr { $x_centre - $cluster_width / 2 }]
  set x_start [expr { $x_low + (($x_start - $x_low) / $site_width) * $site_width }]
  set y_start [expr { $y_low + (($y_centre - $cluster_height / 2 - $y_low) / $row_height) * $row_height }]
  set found ""
  for { set step 0 } { $step <= $search && $found eq "" } { incr step } {
    foreach row_offset [list 0 $row_height [expr { -$row_height }] [expr { 2 * $row_height }] [expr { -2 * $row_height }]] {
      foreach site_offset [lsort -unique [list [expr { $step * $site_width }] [expr { -$step * $site_width }]]] {
        set x [expr { $x_start + $site_offset }]
        set y [expr { $y_start + $row_offset }]
        if { $y < $y_low || $y + $cluster_height > $y_high } {
          continue
        }
        set fits 1
        set index 0
        foreach sites $row_sites {
          set row_y [expr { $y + $index * $row_height }]
          set row [row_at $rows_at $x $row_y]
          if { $row eq "" || ![span_free $taken $x $row_y [expr { $sites * $site_width }] $row] } {
            set fits 0
            break
          }
          incr index
        }
        if { $fits } {
          set found [list $x $y]
          break
        }
      }
      if { $found ne "" } {
        break
      }
    }
  }
  if { $found eq "" } {
    utl::error FLW 951 "No free sites for a spare cluster near ([expr { $x_centre / $dbu }], [expr { $y_centre / $dbu }]) um."
  }
  lassign $found x y
  set prefix [format "spare_c%02d" $cluster]

  # Create the tie nets and the cells, each row from the cluster's left edge
  set tie_nets [dict create]
  foreach level {low high} {
    dict set tie_nets $level [odb::dbNet_create $block ${prefix}_tie_$level]
  }
  set index 0
  foreach cells $rows_of_cells {
    set row_y [expr { $y + $index * $row_height }]
    set row [row_at $rows_at $x $row_y]
    set cell_x $x
    foreach cell $cells {
      lassign $cell role cell_name level
      if { !$with_flops && [string match flop_* $role] } {
        continue
      }
      set master [$db findMaster $cell_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      take_sites taken [$inst getBBox]
      foreach term [$master getMTerms] {
        set type [$term getSigType]
        if { $type eq "POWER" || $type eq "GROUND" } {
          continue
        }
        set name [$term getName]
        if { [string match tie* $role] } {
          [$inst findITerm $name] connect [dict get $tie_nets $level]
        } elseif { [$term getIoType] eq "INPUT" && $name ne $flop_clock_pin } {
          [$inst findITerm $name] connect [dict get $tie_nets $level]
        }
      }
      if { [string match flop_* $role] } {
        lappend spare_flops $inst
      }
      puts $list_file "[$inst getName],$cell_name,$prefix,$cell_x,$row_y,[dict get $def_orients [$row getOrient]]"
      set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
      set cell_x [expr { $cell_x + [$master getWidth] }]
      incr cells_placed
    }
    incr index
  }
  incr cluster
}
close $list_file

# Put each spare flop on the clock of the nearest working flop, as a leaf of that clock's tree
# The clock is traced through buffers and clock gates to its port, so that the flop joins the ungated tree.
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq "" } {
      return $net
    }
    set input [$driver findITerm CLK]
    if { $input eq "NULL" } {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return $net
}
set clock_counts [dict create]
foreach flop $spare_flops {
  set box [$flop getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set nearest ""
  set distance 0
  foreach working $working_flops {
    lassign $working inst working_x working_y
    set here [expr { abs($working_x - $x) + abs($working_y - $y) }]
    if { $nearest eq "" || $here < $distance } {
      set nearest $inst
      set distance $here
    }
  }
  set clock [clock_root [$nearest findITerm $flop_clock_pin]]
  [$flop findITerm $flop_clock_pin] connect $clock
  dict incr clock_counts [$clock getName]
}
dict for { clock count } $clock_counts {
  puts "spares: $count spare flops on $clock"
}

# Keep the spare gates and their tie nets from repair, and leave the flops free for the tree builder
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![string match spare_*_flop_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [string match spare_*_tie_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}
global_connect

# Report the spare area against the level's own standard-cell area
set own 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match spare_* [$inst getName]] } {
    continue
  }
  if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set own [expr { $own + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
puts [format "spares: %d clusters, %d cells, %d flops, %.1f um2, %.2f%% of the level's own %.1f um2" \
  $cluster $cells_placed [llength $spare_flops] $area [expr { 100.0 * $area / $own }] $own]
