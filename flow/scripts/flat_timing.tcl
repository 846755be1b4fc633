# Flat timing across the hierarchy

set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set partitions $::env(FLAT_PARTITIONS)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set least_slack(setup) $::env(FLAT_SETUP_MARGIN)
set least_slack(hold) $::env(FLAT_HOLD_MARGIN)
set grade $::env(FLAT_GRADE)
file mkdir $out_dir
set report [open $out_dir/$corner.txt w]
set failures {}

# Print a line and keep it in the report
proc note { line } {
  puts "flat timing: $line"
  puts $::report $line
}

# End the session with the verdict of this corner
proc finish { } {
  if { [llength $::failures] } {
    note "FLAT TIMING $::corner FAIL: [join $::failures {; }]"
    close $::report
    exit 1
  }
  note "FLAT TIMING $::corner PASS"
  close $::report
  exit 0
}

# Escape the brackets of a name for a search
proc exact { name } {
  string map {[ \\[ ] \\]} $name
}

# Return the flops of a clock, macros and clock gates apart
proc clock_flops { clock } {
  set flops {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if { [get_property $inst is_macro] || [get_property $inst is_memory] || [get_property $inst is_clock_gate] } {
      continue
    }
    lappend flops $pin
  }
  return $flops
}

note "flat timing of rtf_top at the $corner corner, one corner in this session, grade $grade"

# Check the inputs
set inputs [list \
  "top netlist" $::env(FLAT_TOP_NETLIST) \
  "top parasitics" $::env(FLAT_TOP_SPEF) \
  "partition netlist" $::env(FLAT_PARTITION_NETLIST) \
  "partition parasitics" $::env(FLAT_PARTITION_SPEF) \
  "constraints" $::env(FLAT_SDC)]
foreach lib $::env(FLAT_LIBS) {
  lappend inputs library $lib
}
foreach { what path } $inputs {
  if { ![file readable $path] } {
    lappend failures "$what $path is missing"
  } elseif { $what ne "library" } {
    note [format "  %-21s %s, %s" $what $path [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}]]
  }
}
note "  libraries             [llength $::env(FLAT_LIBS)] files"
if { [llength $failures] } {
  finish
}

# Read this corner's libraries alone
# Several corners in one session mix the latencies of the clock paths.
define_corners $corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Read both levels' netlists
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)

set summary {}
foreach mode $::env(FLAT_MODES) {
  note "mode $mode"

  # Link the whole hierarchy
  # Linking again drops the constraints of the mode before.
  if { ![link_design -no_black_boxes rtf_top] } {
    lappend failures "rtf_top does not link in $mode: a cell has no netlist or library"
    finish
  }

  # Annotate the top and each partition copy
  read_spef $::env(FLAT_TOP_SPEF)
  for { set index 0 } { $index < $partitions } { incr index } {
    set copy "g_partition\[$index\].u_partition"
    if { [get_cells -quiet [exact $copy]] eq "" } {
      lappend failures "no partition copy $copy"
      finish
    }
    read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
  }

  # Check that every loaded net has parasitics
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
       || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
    lappend failures "parasitic annotation report not understood in $mode"
    finish
  }
  set loaded {}
  set section ""
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if { [string match Found* $name] } {
      set section [expr { [string match "*partially*" $name] ? "partial" : "none" }]
      continue
    }
    if { $name eq "" || $section ne "none" } {
      continue
    }
    set driver [get_pins -quiet [exact $name]]
    if { $driver eq "" } {
      set driver [get_ports -quiet [exact $name]]
    }
    set net [get_nets -quiet -of_objects $driver]
    if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
      lappend loaded $name
    }
  }
  note [format "  parasitics: %d drivers without, %d of them with loads, %d in part" \
    $unannotated [llength $loaded] $partial]
  if { [llength $loaded] } {
    note "    first without: [join [lrange $loaded 0 4] {, }]"
  }
  if { [llength $loaded] || $partial } {
    lappend failures "$mode: [llength $loaded] loaded drivers without parasitics and $partial in part"
  }

  # Read the mode's constraints on the built tree, at the grade's period
  # Make exports the flow's CORE_PERIOD_PS to every recipe, so the period is set here and never taken from there.
  set ::timing_mode $mode
  set ::clock_tree_built 1
  set ::core_period_ps $::env(FLAT_PERIOD_PS)
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]

  # Check the period that the constraints gave clk_core
  set period [get_property [get_clocks clk_core] period]
  set wanted [expr { $mode eq "shift" ? 10000.0 : double($::core_period_ps) }]
  note [format "  clk_core period %.1f ps, core_period_ps %s" $period $::core_period_ps]
  if { abs($period - $wanted) > 0.01 } {
    lappend failures [format "%s: clk_core period %.1f ps, %.1f ps wanted" $mode $period $wanted]
  }

  # Time setup and hold
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set setup_total [sta::total_negative_slack -max]
  set hold_total [sta::total_negative_slack -min]
  if { abs($setup) > 1e20 || abs($hold) > 1e20 } {
    lappend failures "$mode: no timed path"
    finish
  }
  foreach { check delay } { setup max hold min } {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    note [format "  worst %-5s %8.1f ps, total %9.1f ps, %s to %s" $check [set $check] [set ${check}_total] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if { [set $check] < $least_slack($check) } {
      lappend failures [format "%s %s %.1f ps, margin %+.0f ps" $mode $check [set $check] $least_slack($check)]
    }
  }

  # Split the worst register slacks between the partitions and the top
  set worst [dict create]
  foreach pin [all_registers -data_pins] {
    set level [expr { [string match g_partition* [get_full_name $pin]] ? "partitions" : "top" }]
    foreach { check property } { setup slack_max hold slack_min } {
      set slack [get_property $pin $property]
      if { [string is double -strict $slack] && (![dict exists $worst $level $check]
           || $slack < [lindex [dict get $worst $level $check] 0]) } {
        dict set worst $level $check [list $slack [get_full_name $pin]]
      }
    }
  }
  foreach level { partitions top } {
    foreach check { setup hold } {
      if { ![dict exists $worst $level $check] } {
        lappend failures "$mode: no $check slack at the registers of the $level"
        continue
      }
      lassign [dict get $worst $level $check] slack pin
      note [format "  %-5s at the registers of the %-10s %8.1f ps at %s" $check $level $slack $pin]
    }
  }
  report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
    > $out_dir/${corner}_${mode}_setup.txt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
    > $out_dir/${corner}_${mode}_hold.txt
  lappend summary [format "%-6s %-6s setup %8.1f ps  hold %8.1f ps" $corner $mode $setup $hold]

  # Measure the spread of clock arrival over every flop of the hierarchy, spare flops included
  # Each arrival is taken midway between early and late, so that the derates do not count as skew. The spare flops
  # are sinks of the tree like any other, so they count in the spread and are shown apart as well.
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set flops [clock_flops $clock]
    if { ![llength $flops] } {
      lappend failures "$mode: $clock reaches no flop"
      continue
    }
    set least ""
    set largest ""
    set sum 0.0
    set levels [dict create]
    set spares {}
    foreach pin $flops {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if { ![string is double -strict $early] || ![string is double -strict $late] } {
        lappend failures "$mode: no $clock arrival at [get_full_name $pin]"
        break
      }
      set arrival [expr { ($early + $late) / 2.0 }]
      if { [string match spare_* [get_name [$pin instance]]] } {
        lappend spares $arrival
      }
      set sum [expr { $sum + $arrival }]
      if { $least eq "" || $arrival < $least } {
        set least $arrival
        set early_pin $pin
      }
      if { $largest eq "" || $arrival > $largest } {
        set largest $arrival
        set late_pin $pin
      }
      set name [get_full_name $pin]
      set level [expr { [string match g_partition* $name] ? [lindex [split $name /] 0] : "top" }]
      dict lappend levels $level $arrival
    }
    set spread [expr { $largest - $least }]
    set count [llength $flops]
    note [format "  %-9s %6d flops, arrival least %6.1f mean %6.1f largest %6.1f, spread %5.1f ps (limit %s)" \
      $clock $count $least [expr { $sum / $count }] $largest $spread $skew_limit]
    if { [llength $spares] } {
      note [format "            %-27s %5d flops, least %6.1f largest %6.1f ps" "spare flops among them" \
        [llength $spares] [tcl::mathfunc::min {*}$spares] [tcl::mathfunc::max {*}$spares]]
    }
    note "            earliest [get_full_name $early_pin]"
    note "            latest   [get_full_name $late_pin]"
    foreach level [lsort [dict keys $levels]] {
      set arrivals [dict get $levels $level]
      note [format "            %-27s %5d flops, least %6.1f largest %6.1f ps" $level [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    lappend summary [format "%-6s %-6s %-9s spread %5.1f ps over %d flops, %d of them spare" $corner $mode $clock \
      $spread $count [llength $spares]]
    if { $clock eq "clk_core" } {
      set reached [llength [lsearch -all -glob [dict keys $levels] g_partition*]]
      if { $reached != $partitions } {
        lappend failures "$mode: clk_core reaches flops in $reached of $partitions partitions"
      }
    }
    if { $spread > $skew_limit } {
      lappend failures [format "%s %s spread %.1f ps" $mode $clock $spread]
    }
  }
}

note "summary"
foreach line $summary {
  note "  $line"
}
finish
