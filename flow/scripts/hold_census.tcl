# Hold cell census of one level at one corner
#
# For every hold cell that CENSUS_CELLS lists, find the worst hold path through it in each mode, and write its
# slack, its start and end points and clocks, and the delay that the listed cells add on that path. The slack that
# the path would have without them is that slack less that delay: the chain's cells and the wires between them are
# taken out, the wire from the driver to the endpoint stays. The census is read by scripts/hold_census.py.

set corner $::env(CENSUS_CORNER)
set out $::env(CENSUS_OUT)
set design $::env(CENSUS_DESIGN)
if { ![info exists ::env(CENSUS_PERIOD_PS)] } {
  puts "census: FAIL CENSUS_PERIOD_PS, clk_core's period in ps at the grade under census, is not given"
  exit 1
}
set period $::env(CENSUS_PERIOD_PS)

# Read this corner's libraries alone, since several corners mix clock latencies
define_corners $corner
foreach lib $::env(CENSUS_LIBS) {
  if { ![file readable $lib] } {
    puts "census: FAIL library $lib is missing"
    exit 1
  }
  read_liberty $lib
}
read_verilog $::env(CENSUS_NETLIST)

# Read the listed cells
set cells {}
set list_file [open $::env(CENSUS_CELLS)]
foreach line [split [read $list_file] \n] {
  if { [string trim $line] ne "" } {
    lappend cells [string trim $line]
  }
}
close $list_file
set listed [dict create]
foreach cell $cells {
  dict set listed $cell 1
}

set csv [open $out w]
puts $csv "mode,cell,slack_ps,chain_ps,startpoint,start_clock,endpoint,end_clock"
foreach mode $::env(CENSUS_MODES) {
  # Link again, which drops the mode before, and annotate the extraction
  if { ![link_design -no_black_boxes $design] } {
    puts "census: FAIL $design does not link"
    exit 1
  }
  read_spef $::env(CENSUS_SPEF)
  # Make exports the flow's CORE_PERIOD_PS to every recipe, so the period is set here and never taken from there.
  set ::timing_mode $mode
  set ::clock_tree_built 1
  set ::core_period_ps $period
  read_sdc $::env(CENSUS_SDC)
  set_propagated_clock [all_clocks]
  set unpathed 0
  foreach cell $cells {
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $cell]/Y"]
    if { $pin eq "" } {
      puts "census: FAIL no cell $cell in the netlist"
      exit 1
    }
    set path [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1] 0]
    if { $path eq "" } {
      # A cell on an untimed path in this mode, for example a scan path outside shift
      puts $csv "$mode,$cell,,,,,,"
      incr unpathed
      continue
    }
    # Sum the delay from each listed cell's input to its output, and the wire into the next listed cell
    set chain 0.0
    set previous ""
    set previous_arrival 0.0
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      set name [get_full_name $point_pin]
      set arrival [get_property $point arrival]
      set owner [file dirname $name]
      if { $previous ne "" } {
        set previous_owner [file dirname $previous]
        if { [dict exists $listed $previous_owner] && [file tail $previous] eq "Y" && [dict exists $listed $owner] } {
          set chain [expr { $chain + $arrival - $previous_arrival }]
        } elseif { [dict exists $listed $owner] && $owner eq $previous_owner } {
          set chain [expr { $chain + $arrival - $previous_arrival }]
        }
      }
      set previous $name
      set previous_arrival $arrival
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    puts $csv [format "%s,%s,%.2f,%.2f,%s,%s,%s,%s" $mode $cell [get_property $path slack] $chain \
      [get_full_name $start] [expr { $start_clock eq "" ? "" : [get_name $start_clock] }] [get_full_name $end] \
      [expr { $end_clock eq "" ? "" : [get_name $end_clock] }]]
  }
  puts "census: $corner $mode [llength $cells] cells, $unpathed on no timed hold path"
}
close $csv
puts "census: finished"
