# Spare flop clock detach

set block [ord::get_db_block]

# Take the spare flops off their clocks until the tree stands, keeping each one's clock root
# As sinks of the tree builder, the flops of clusters in empty strips drew branches there, and the registers' spread
# rose from 42.5 to 49.9 ps (run top-22). The tree's finish hangs each on the nearest ungated leaf of its clock.
set ::spare_clock_roots [dict create]
foreach inst [$block getInsts] {
  if { ![string match spare_*_flop_* [$inst getName]] } {
    continue
  }
  set pin [$inst findITerm CLK]
  dict set ::spare_clock_roots [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "clock: detached [dict size $::spare_clock_roots] spare flops from their clocks"
