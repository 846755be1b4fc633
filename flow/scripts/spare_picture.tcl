# Spare cluster picture

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# Show cells and macros with the spare cells picked out
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
select -type Inst -name spare_* -highlight 2
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]] \
  -resolution $::env(PICTURE_RESOLUTION) $::env(REPORTS_DIR)/6_final.spares.png
puts "picture: wrote $::env(REPORTS_DIR)/6_final.spares.png"
exit
