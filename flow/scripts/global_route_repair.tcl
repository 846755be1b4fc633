# Global route repair

# Repair setup on the global routes, and hold where HOLD_REPAIR_BEFORE_ROUTE asks, in place of the stock flow's repair
# Where GLOBAL_ROUTE_REPAIR_DESIGN is 1, slew, capacitance and long wires are repaired first, as the stock step does.
# At the top the stock repair read 1,500 long wires and 400 hold misses and added 11,000 buffers, against the top's
# cell limit, so the top repairs timing alone. Setup repair alone keeps the delay cells barred, or it takes the
# smallest as buffers; hold repair takes them. The routes stay up to date around the changes.
estimate_parasitics -global_routing
global_route -start_incremental
if { $::env(GLOBAL_ROUTE_REPAIR_DESIGN) } {
  repair_design_helper
}
if { $::env(HOLD_REPAIR_BEFORE_ROUTE) } {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing_helper
} else {
  repair_timing_helper -setup
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
