# Hand-off timing of one level, mode and corner

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set period $::env(HANDOFF_PERIOD_PS)

puts "handoff timing: $level, mode $mode, corner $corner, grade's clk_core at $period ps"
set inputs [concat $::env(HANDOFF_LIBS) [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)]]
foreach path $inputs {
  if { ![file readable $path] } {
    puts "handoff timing: FAIL $path is missing"
    exit 1
  }
}

# Read this corner's libraries alone, then the hand-off netlist and parasitics
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
if { ![link_design -no_black_boxes $level] } {
  puts "handoff timing: FAIL $level does not link: a cell has no library"
  exit 1
}
read_spef $::env(HANDOFF_SPEF)
with_output_to_variable annotation { report_parasitic_annotation }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  puts "handoff timing: FAIL parasitic annotation report not understood"
  exit 1
}

# Read the mode's constraints and time them as sign-off does
# Sign-off propagates every clock after the SDC, times on-chip variation and keeps the recovery, removal and clock
# gating checks among the setup and hold checks. The hand-off SDC must set the grade's period itself, so neither the
# period variable nor the flow's CORE_PERIOD_PS, which make exports, may reach it from this session.
unset -nocomplain ::core_period_ps ::env(CORE_PERIOD_PS)
read_sdc $::env(HANDOFF_SDC)
if { ![info exists ::core_period_ps] || $::core_period_ps != $period } {
  puts "handoff timing: FAIL [file tail $::env(HANDOFF_SDC)] sets core_period_ps to\
    [expr { [info exists ::core_period_ps] ? $::core_period_ps : "nothing" }], not the grade's $period ps"
  exit 1
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set_cmd_units -time ns

# Check the period that the SDC gave clk_core
set clock_period [get_property [get_clocks clk_core] period]
set wanted [expr { $mode eq "shift" ? 10.0 : $period / 1000.0 }]
if { abs($clock_period - $wanted) > 1e-6 } {
  puts "handoff timing: FAIL clk_core has a period of $clock_period ns, not $wanted ns"
  exit 1
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if { abs($setup) > 1e20 || abs($hold) > 1e20 } {
  puts "handoff timing: FAIL no timed path"
  exit 1
}
foreach { check delay } { setup max hold min } {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  puts [format "handoff timing: worst %-5s %10.6f ns, %s to %s" $check [set $check] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 4 > [file rootname $out]_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pins fanout} -digits 4 > [file rootname $out]_hold.rpt

# Write the figures in ns, then the end mark
# A session that stops early leaves no file, which the comparison counts as a failure.
file mkdir [file dirname $out]
set file [open $out.part w]
puts $file "level $level"
puts $file "mode $mode"
puts $file "corner $corner"
puts $file [format "period_ns %.6f" $clock_period]
puts $file "unannotated $unannotated $partial"
puts $file [format "setup_ns %.6f" $setup]
puts $file [format "hold_ns %.6f" $hold]
puts $file end
close $file
file rename -force $out.part $out
puts "handoff timing: wrote $out"
exit 0
