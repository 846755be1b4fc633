# Stage reports

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_SDC)
set block [ord::get_db_block]
set stage $::env(REPORT_STAGE)
set dbu [$block getDbUnitsPerMicron]
set clocks_built $::env(REPORT_CLOCKS)

# Time the wires as the stage left them
if { $clocks_built } {
  set_propagated_clock [all_clocks]
}
switch $::env(REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction { extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing }
  spef {
    # Read the extraction into each corner on its own, because a single read leaves fast-corner hold a few ps off
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
    }
  }
}

# Read the level's constraints again where port budgets must count from the tree as it stands
if { [info exists ::env(REPORT_FRESH_SDC)] && $::env(REPORT_FRESH_SDC) ne "" } {
  set ::clock_tree_built 1
  source $::env(REPORT_FRESH_SDC)
}

# Count cells by kind and threshold voltage, taps, fill and macros apart
set cells 0
set flops 0
set gates 0
set slvt 0
set hold_buffers 0
set clock_buffers 0
set cell_area 0
set macro_area 0
set spares 0
set spare_flops 0
set spare_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$master getType] eq "CORE_SPACER" || [string match DECAP* $name] } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    incr spares
    if { [string match SDF* $name] } { incr spare_flops }
    set spare_area [expr { $spare_area + $area }]
    continue
  }
  incr cells
  if { [string match SDF* $name] } { incr flops }
  if { [string match ICG* $name] } { incr gates }
  if { [string match *_SL $name] } { incr slvt }
  if { [string match hold* [$inst getName]] } { incr hold_buffers }
  if { [regexp {^(BUF|INV)} $name] } {
    set net [[$inst getFirstOutput] getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } { incr clock_buffers }
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]

set summary [list \
  [format "core                %.3f x %.3f um" [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }]] \
  [format "cells               %d, taps, fill, macros and spares apart" $cells] \
  [format "scan flops          %d" $flops] \
  [format "clock gates         %d" $gates] \
  [format "spare cells         %d (%d flops), %.1f um2" $spares $spare_flops $spare_area] \
  [format "SLVT share          %.1f%%" [expr { 100.0 * $slvt / $cells }]] \
  [format "cell area           %.1f um2, taps included" $cell_area] \
  [format "macro area          %.1f um2" $macro_area] \
  [format "utilization         %.1f%%" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]]

# Time setup at the slow corner once the cells are placed
if { $::env(REPORT_TIMING) } {
  set corner [sta::find_corner slow]
  lappend summary \
    [format "worst setup slack   %.1f ps at the slow corner" [sta::worst_slack -max -corner $corner]] \
    [format "total negative      %.1f ps at the slow corner" [sta::total_negative_slack -max -corner $corner]]

  # List the worst path to each of the latest endpoints
  set out [open $::env(REPORTS_DIR)/$stage.paths.txt w]
  puts $out [format "%10s  %-60s  %s" "slack ps" startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    puts $out [format "%10.1f  %-60s  %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $out
  report_checks -path_delay max -corner slow -fields {slew cap input_pins fanout} -digits 1 \
    > $::env(REPORTS_DIR)/$stage.worst_path.txt
}

# Return the clock arrival of each pin at a corner, midway between early and late
proc clock_arrivals { pins corner { clock clk_core } } {
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if { [regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late] } {
      dict set arrivals [get_full_name $pin] [expr { ($early + $late) / 2 }]
    }
  }
  return $arrivals
}

# Format the least, mean and largest of a group's arrivals
proc arrival_line { label arrivals } {
  set values [dict values $arrivals]
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  format "  %-18s %5d  least %6.1f  mean %6.1f  largest %6.1f  spread %5.1f ps" $label [llength $values] \
    $least [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] $most [expr { $most - $least }]
}

# Report the tree, hold and the fast corner once the clock is built
if { $clocks_built } {
  lappend summary \
    [format "clock buffers       %d" $clock_buffers] \
    [format "hold buffers        %d" $hold_buffers]
  foreach name { slow fast } {
    set corner [sta::find_corner $name]
    lappend summary \
      [format "%-19s setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" "slack at $name" \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }

  # Measure the registers, banks and clock gates against the registers' mean
  set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == CLK"]
  set bank_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "lib_pin_name == clk"]
  set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == CLK"]
  set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == rtf_partition" *] -filter "lib_pin_name == clk_core"]
  set data_inputs [get_ports -filter "direction == input && name != clk_core && name != scan_en && name != test_mode" *]
  set port_registers [concat \
    [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  foreach corner { slow fast } {
    set registers [clock_arrivals $register_pins $corner]
    set mean [expr { [tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers] }]
    set port_offset 0
    foreach inst $port_registers {
      set pin [get_full_name $inst]/CLK
      if { [dict exists $registers $pin] } {
        set port_offset [expr { max($port_offset, abs([dict get $registers $pin] - $mean)) }]
      }
    }
    lappend summary "clock arrival at $corner"
    foreach { label arrivals } [list \
      registers $registers \
      banks [clock_arrivals $bank_pins $corner] \
      "clock gates" [clock_arrivals $gate_pins $corner] \
      partitions [clock_arrivals $partition_pins $corner] \
      "clk_cfg registers" [clock_arrivals $register_pins $corner clk_cfg]] {
      if { [dict size $arrivals] > 0 } {
        lappend summary [arrival_line $label $arrivals]
      }
    }
    lappend summary [format "  port registers     at most %.1f ps from the registers' mean" $port_offset]
  }

  # Write the skew between related registers and the worst hold paths
  set out [open $::env(REPORTS_DIR)/$stage.clock.txt w]
  foreach corner { slow fast } {
    foreach check { setup hold } {
      puts $out "== $check skew at $corner"
      with_output_to_variable text [list report_clock_skew -$check -scenes $corner -digits 1]
      puts $out $text
    }
    puts $out "== latency at $corner"
    with_output_to_variable text [list report_clock_latency -scenes $corner]
    puts $out $text
  }
  close $out
  report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
    > $::env(REPORTS_DIR)/$stage.hold_paths.txt
}

set out [open $::env(REPORTS_DIR)/$stage.summary.txt w]
puts $out [join $summary \n]
close $out
puts "reports: $stage\n  [join $summary "\n  "]"

# Write the layout and netlist for tools that cannot read this database
if { $::env(REPORT_LAYOUT) } {
  write_def $::env(RESULTS_DIR)/$stage.def
  write_verilog $::env(RESULTS_DIR)/$stage.v
  puts "reports: wrote $stage.def and $stage.v"
}
