# Top clock tree start

# Take the low-threshold clock gate where a north input enables it
# s_probe_tvalid reaches the probe ingress gates within its 320 ps budget, and each gate takes its clock well ahead of
# the registers' mean arrival that the budget counts from. The low-threshold cell's enable setup at the slow corner is
# about 24 ps shorter. The tree is built after the swap, so it balances the faster cell.
set block [ord::get_db_block]
set fast_gate [[ord::get_db] findMaster $::env(CLOCK_GATE_FAST_CELL)]
set swapped 0
foreach name $::env(CLOCK_GATE_FAST_INSTANCES) {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "clock gate $name is not in the netlist"
  }
  puts "clock: $name from [[$inst getMaster] getName] to [$fast_gate getName]"
  $inst swapMaster $fast_gate
  incr swapped
}
puts "clock: $swapped clock gates take [$fast_gate getName]"
