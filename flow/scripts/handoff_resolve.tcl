# Port budget references of the hand-off constraints

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc [file normalize $::env(HANDOFF_SDC)]
set out $::env(HANDOFF_OUT)
set helper $::env(HANDOFF_HELPER)
set period $::env(HANDOFF_PERIOD_PS)

puts "handoff resolve: $level, mode $mode, corner $corner, clk_core at $period ps"
foreach path [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_LEFS) [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $sdc $helper]] {
  if { ![file readable $path] } {
    puts "handoff resolve: FAIL $path is missing"
    exit 1
  }
}

# Read one corner alone, as sign-off times one corner in a session
# The abstracts tell the timer which cells are macros, which the helper leaves out of the mean.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# Record each call of the helper's budget procedure
# The SDC sources the helper itself, which defines the procedure again, so the wrapper goes on after each source of it.
namespace eval ::handoff {
  variable calls {}
  variable helper [file normalize $::helper]
  variable sdc $::sdc
  variable wrapped 0
}
proc ::handoff::wrap { command code result op } {
  variable helper
  if { [file normalize [lindex $command end]] ne $helper || [info commands ::at_mean_arrival] eq "" } {
    return
  }
  rename ::at_mean_arrival ::handoff::real_at_mean_arrival
  proc ::at_mean_arrival { clock } {
    set words [::handoff::real_at_mean_arrival $clock]
    set line ?
    set caller [info frame -1]
    if { [dict exists $caller file] && [file normalize [dict get $caller file]] eq $::handoff::sdc } {
      set line [dict get $caller line]
    }
    set named {}
    foreach { key value } $words {
      lappend named $key [expr { $key eq "-reference_pin" ? [get_full_name $value] : $value }]
    }
    lappend ::handoff::calls [list $line $clock $named]
    return $words
  }
  incr ::handoff::wrapped
}
trace add execution source leave ::handoff::wrap

# Source the project's SDC with the mode and the grade's period set, after the tree is built, from the project's root
# Make exports the flow's CORE_PERIOD_PS to every recipe, so the period is set here and never taken from there.
set ::clock_tree_built 1
set ::timing_mode $mode
set ::core_period_ps $period
cd $::env(HANDOFF_ROOT)
source $sdc
trace remove execution source leave ::handoff::wrap

if { !$::handoff::wrapped } {
  puts "handoff resolve: FAIL $sdc did not source $helper"
  exit 1
}
if { ![llength $::handoff::calls] } {
  puts "handoff resolve: FAIL $sdc counted no budget from the mean clock arrival"
  exit 1
}

# Write each call with its SDC line, clock and the arguments it returned, then the end mark
# A session that stops early leaves no file, so the hand-off cannot take a part of one.
file mkdir [file dirname $out]
set file [open $out.part w]
foreach call $::handoff::calls {
  lassign $call line clock named
  puts $file [join [list call $line $clock $named] \t]
  puts "handoff resolve: line $line, $clock: $named"
}
puts $file end
close $file
file rename -force $out.part $out
puts "handoff resolve: wrote $out"
exit 0
