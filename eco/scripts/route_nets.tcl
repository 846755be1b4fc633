# Scratch routing of the ECO's nets

set eco_dir $::env(ECO_DIR)

# Read the placed ECO layout from its DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $eco_dir/placed.def
set block [ord::get_db_block]

# Read the nets to route
set file [open $eco_dir/touched_nets.txt]
set touched [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set touched $name 1
}
close $file

# Hold every other wire as special wiring, so that the router neither moves nor reroutes it
# This covers the clock nets too. The router moves neighbouring wires and clock trunks in an incremental route, whatever
# their wire type, but never special wiring.
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if { [dict exists $touched [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $special $via [expr { [$shape xMin] - [$via_box xMin] }] \
        [expr { [$shape yMin] - [$via_box yMin] }] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: held $held nets as special wiring, $shapes shapes"

# Route the touched nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set report [open $eco_dir/route_drc.rpt]
set violations [llength [regexp -all -inline -line {^violation type} [read $report]]]
close $report
puts "eco: violations left by detailed routing: $violations"

# Write the scratch layout, from which the touched nets' wiring is taken
write_def $eco_dir/scratch_routed.def
if { $violations > 0 } {
  utl::error FLW 974 "The routing of the ECO's nets left $violations violations."
}
puts "eco: finished routing [dict size $touched] nets"
