# Top final report setup

# Give the power-only layers the extraction rules' resistance
# The platform leaves M8 and M9 without one, and the drop analysis of the final report stops on them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Read the constraints again on the extracted layout
# Port budgets count from the registers' mean clock arrival, and the constraints of the stage carry the arrival
# that estimates gave after the tree was built.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/final_report.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/final_report.spef
}
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
puts "final report: constraints read again on the extracted layout"
