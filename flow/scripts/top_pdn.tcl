# Top power grid

source $::env(TOP_PLAN).tcl
lassign $top_m7 m7_width m7_spacing m7_pitch m7_offset

proc strap_setting {layer name} {
  return $::env(TOP_FLOORPLAN_${layer}_${name}_UM)
}

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Continue the partitions' M7 straps through the north strip and the spine
# Each partition grid counts its straps from the partition's west edge, and a whole number of pairs fills a column,
# so one offset from the core edge lines up the straps of every column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtf_partition"} {
    lappend west_x [lindex [$inst getLocation] 0]
  }
}
set core_x [[$block getCoreArea] xMin]
set pitch_dbu [expr {round($m7_pitch * $dbu)}]
set top_m7_offset [expr {([tcl::mathfunc::min {*}$west_x] + round($m7_offset * $dbu) - $core_x) % $pitch_dbu \
  / double($dbu)}]
puts "Top grid: M7 $m7_width um straps in pairs every $m7_pitch um,\
  M8 [strap_setting M8 WIDTH] um every [strap_setting M8 PITCH] um,\
  M9 [strap_setting M9 WIDTH] um every [strap_setting M9 PITCH] um"

# Lay the rails and straps of the top's own rows
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $top_m7_offset

# Lay the floorplan's bump straps over the whole block
foreach layer {M8 M9} {
  add_pdn_stripe -grid top -layer $layer -width [strap_setting $layer WIDTH] \
    -spacing [strap_setting $layer SPACING] -pitch [strap_setting $layer PITCH] \
    -offset [strap_setting $layer OFFSET]
}

# Connect the layers
# Spread the V6 and V8 cuts further than the vias' own rules, which the deck's spacing rules refuse.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $::env(TOP_V6_CUT_PITCH_UM)
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $::env(TOP_V8_CUT_PITCH_UM)

# Feed the partitions' M6 supply pins from M7 straps counted from each partition's west edge
define_pdn_grid -name partition -macro -cells rtf_partition -grid_over_boundary -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid partition -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $::env(TOP_V6_CUT_PITCH_UM)
add_pdn_connect -grid partition -layers {M7 M8}
