# Drop breakdown of one rail

# Read the inputs of one sign-off drop run
# The run's own script holds the instance powers, layer resistances and bump boxes as data, so only its set lines are
# read, into a namespace of this script.
set inputs $::env(BREAKDOWN_INPUTS)
set net_name $::env(BREAKDOWN_NET)
namespace eval ::inputs {}
set handle [open $inputs/$net_name.tcl]
set found {}
while {[gets $handle line] >= 0} {
  if {[regexp {^set ::so::(watts|ohms|sources|volts) } $line -> name]} {
    namespace eval ::inputs [string map {::so:: ::inputs::} $line]
    lappend found $name
  }
}
close $handle
if {[lsort $found] ne {ohms sources volts watts}} {
  puts "breakdown: FAIL $inputs/$net_name.tcl gives [lsort $found], not ohms, sources, volts and watts"
  exit 1
}
puts "breakdown: $net_name from $inputs: [expr {[llength $::inputs::watts] / 2}] instance powers,\
  [llength $::inputs::sources] bump boxes"

# Read the layout that the run judged
read_db $::env(BREAKDOWN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]

# Set the layer resistances, with the named layers made nearly lossless
set lossless $::env(BREAKDOWN_LOSSLESS)
set scale $::env(BREAKDOWN_LOSSLESS_SCALE)
# A what-if run scales further layers by the factors given, in place of a changed grid.
set factors [expr {[info exists ::env(BREAKDOWN_FACTORS)] ? $::env(BREAKDOWN_FACTORS) : {}}]
foreach {layer ohms} $::inputs::ohms {
  if {$layer in $lossless} {
    set ohms [expr {$ohms * $scale}]
  }
  if {[dict exists $factors $layer]} {
    set ohms [expr {$ohms * [dict get $factors $layer]}]
  }
  [$tech findLayer $layer] setResistance $ohms
}
puts "breakdown: lossless layers {$lossless}, resistance times $scale, factors {$factors}"

# Set the supplies
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $::inputs::volts
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# Give each instance its power
set set_count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $::inputs::watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $::inputs::watts $name]
    incr set_count
  }
}
puts "breakdown: power set on $set_count instances"

# Feed the rail at the bumps only
# The solver feeds a net over all its pins, so the block's own supply pins become wires and the bump boxes the pin.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net bump_feed]
}
set pin [odb::dbBPin_create $port]
foreach source $::inputs::sources {
  odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
}
$pin setPlacementStatus FIRM

# Solve
set stem $::env(BREAKDOWN_OUT)
analyze_power_grid -net $net_name -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv
puts "breakdown: wrote $stem.voltage.csv"
