# Probe partition flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = rtf_partition
export DESIGN_NICKNAME = rtf_partition

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(LEVEL_SDC)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan plan from the synthesized netlist
export FLOORPLAN_PLANNER = $(PROJECT_ROOT)/flow/floorplan.py
export FLOORPLAN_PLAN = $(WORK_HOME)/plan/rtf_partition.tcl
-include $(WORK_HOME)/plan/rtf_partition.mk

# Pins, placed in the floorplan step so that the flow's own pin placer is skipped
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl

# Scan flops
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Banks and their keep-outs
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60

# Scan chains, stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_CHAIN_LIMIT = 400
export SCAN_FIRST_PORT = 0
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG) A Y

# Spare cells, placed and fixed after scan stitching, ahead of the design repair and legalization
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
include $(PROJECT_ROOT)/flow/rtf_partition/spares.mk

# Clock tree of low-threshold buffers, priced on M5
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# Banks off the tree builder, then hung on the register tree with timing repair after it
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_start.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(SDC_FILE)

# Bank clock buffer, the size that brings the banks nearest the registers' mean arrival
export BANK_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# Distance in um that clock buffers keep from the ends of the rows, the M5 strap pitch
export CLOCK_BUFFER_ROW_END_UM = 2.7

# Setup margin in ps that timing repair keeps after the tree and at global route
# With none, repair turned 1,335 cells to a slower threshold after the tree, and the merge stream's rank flag ended at
# +22.3 ps at SS (run partition-6), which flat timing reads as the whole block's setup against the 25 ps asked.
export SETUP_SLACK_MARGIN = 30

# Hold margin in ps, for the gap between estimated and extracted wires and for the top's flat timing, where hold is
# repaired before routing
export HOLD_SLACK_MARGIN = 10

# Repair hold only in the ECO on the routed layout, where the clock arrivals are those of the routed tree
# Run partition-4 repaired hold after the tree and at global route as well, and carried 964 hold buffers where 185
# endpoints need one (runs/hold_census_1.rst). Global route repairs setup alone, with the stock step's design repair.
export HOLD_REPAIR_BEFORE_ROUTE = 0
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_repair.tcl
export GLOBAL_ROUTE_REPAIR_DESIGN = 1

# Hold ECO on the routed partition
# Endpoints under the hold margin in ps get a delay cell where setup keeps the room in ps. Each takes the first cell
# of the list that meets the margin, or the largest that keeps the setup floor in ps, and up to ECO_PAD_CELLS in a
# row. The margin covers the 4 to 6 ps by which hold inside the top's flat timing can read below the partition's own.
export ECO_HOLD_MARGIN_PS = 10
export ECO_HOLD_GUARD_PS = 10
export ECO_SETUP_ROOM_PS = 36
# The floor keeps the specification's 25 ps of setup at sign-off, which read the partition 5.6 ps above the flow in
# release 1.3 (run partition-5, +32.3 ps against +26.7 ps), with 5 ps in hand. A cell that would leave setup under it
# moves up the hold path to a pin with room.
export ECO_SETUP_FLOOR_PS = 25
export ECO_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export ECO_PAD_CELLS = 3
export ECO_ROUNDS = 2

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Route in detail only while setup at global route misses by 2% of the 800 ps period at most, in ps
export ROUTE_SLACK_FLOOR = -16

# Timing views, one corner a session
export VIEW_SDC = $(PROJECT_ROOT)/constraints/rtf_partition_views.sdc
export VIEW_CORNERS = fast typical slow
