# Spare cell power

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Sum the spares' power by kind, with the clocks toggling and every tied input at rest
# The spare flops' clock pins are the only switching pins, so internal power is the clock's and the rest is leakage.
set spares [get_cells spare_*]
set flops [get_cells -filter "ref_name =~ SDF*" spare_*]
set report $::env(REPORTS_DIR)/6_final.spare_power.txt
report_power -instances $spares > $report
set internal 0.0
set switching 0.0
set leakage 0.0
foreach line [split [exec cat $report] "\n"] {
  if { [llength $line] == 5 && [string match spare_* [lindex $line 4]] } {
    lassign $line cell_internal cell_switching cell_leakage cell_total name
    set internal [expr { $internal + $cell_internal }]
    set switching [expr { $switching + $cell_switching }]
    set leakage [expr { $leakage + $cell_leakage }]
  }
}
set clock_pin [lindex [get_lib_pins */[get_property [lindex $flops 0] ref_name]/CLK] 0]
set pin_cap [expr { [llength $flops] * [get_property $clock_pin capacitance] }]
set summary [open $::env(REPORTS_DIR)/6_final.spare_power.summary.txt w]
puts $summary [format "spares: %d cells, %d flops at the %s corner" [llength $spares] [llength $flops] $::env(CORNERS)]
puts $summary [format "spares: internal %.1f uW, switching %.1f uW, leakage %.3f uW, total %.1f uW" \
  [expr { 1e6 * $internal }] [expr { 1e6 * $switching }] [expr { 1e6 * $leakage }] \
  [expr { 1e6 * ($internal + $switching + $leakage) }]]
puts $summary [format "spares: %.1f fF of clock pins on the tree" $pin_cap]
close $summary
puts [exec cat $::env(REPORTS_DIR)/6_final.spare_power.summary.txt]
