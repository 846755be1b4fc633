# Top-level flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = rtf_top
export DESIGN_NICKNAME = rtf_top
export PARTITIONS = 8

# Synthesis, with the hardened partition as a box
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(LEVEL_SDC)
export SYNTH_BLACKBOXES = rtf_partition

# Partition views
export PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/rtf_partition/views
export PARTITION_LEF ?= $(PARTITION_VIEWS)/rtf_partition.lef
export ADDITIONAL_LEFS = $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(wildcard $(PARTITION_VIEWS)/rtf_partition_slow.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(PARTITION_VIEWS)/rtf_partition_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(PARTITION_VIEWS)/rtf_partition_fast.lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(wildcard $(PARTITION_VIEWS)/rtf_partition_typical.lib)

# Floorplan plan from the partition abstract
export TOP_PLAN = $(WORK_HOME)/plan/rtf_top
-include $(TOP_PLAN).mk
export TOP_CORE_MARGIN_UM = 1.08
export TOP_WEST_MARGIN_UM = 12.096
export TOP_CHANNEL_UM = 11.52
export TOP_SPINE_UM = 11.88
export TOP_NORTH_STRIP_UM = 30.24

# Partitions, pins and channels, placed in the floorplan step
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TOP_NORTH_PIN_LAYER = M5
export TOP_WEST_PIN_LAYER = M4
export TOP_CLOCK_PIN_LAYER = M6
export TOP_PIN_CORNER_UM = 2.0
export TOP_LANE_PIN_PITCH_UM = 0.384
export TOP_SCAN_PORTS = 148

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_strip_grid.tcl
export TOP_M7_WIDTH_UM = 0.544
export TOP_M7_TARGET_PITCH_UM = 10
export TOP_M7_OFFSET_UM = 1.728
export TOP_V6_CUT_PITCH_UM = 0.08
export TOP_V8_CUT_PITCH_UM = 0.114

# Bump straps that placement and repair see, as at release 1.1
# The placer and the repairs read the whole grid, and any change to it moves the placement and the clock tree. The
# floorplan keeps these, and the routed layout gets the straps below.
export TOP_FLOORPLAN_M8_WIDTH_UM = 1.6
export TOP_FLOORPLAN_M8_SPACING_UM = 1.0
export TOP_FLOORPLAN_M8_PITCH_UM = 5.2
export TOP_FLOORPLAN_M8_OFFSET_UM = 0.6
export TOP_FLOORPLAN_M9_WIDTH_UM = 1.6
export TOP_FLOORPLAN_M9_SPACING_UM = 1.0
export TOP_FLOORPLAN_M9_PITCH_UM = 5.2
export TOP_FLOORPLAN_M9_OFFSET_UM = 0.6

# Bump straps of the routed layout
# M8 and M9 take the deck's widest strap at its spacing for that width, and the pitch divides the bump pitch, so that
# three straps of each net lie under every pad. The offsets centre them on the pads of both nets.
export PRE_ECO_TCL = $(FLOW_SCRIPTS)/top_bump_grid.tcl
export TOP_M8_WIDTH_UM = 2.0
export TOP_M8_SPACING_UM = 1.125
export TOP_M8_PITCH_UM = 6.25
export TOP_M8_OFFSET_UM = 1.675
export TOP_M9_WIDTH_UM = 2.0
export TOP_M9_SPACING_UM = 1.125
export TOP_M9_PITCH_UM = 6.25
export TOP_M9_OFFSET_UM = 0.875
export TOP_V7_CUT_SPACING_UM = 0.046

# North strip straps, doubled within this width over each column's middle, where the bus drops
export TOP_STRIP_STRAP_SHIFT_UM = 2.7
export TOP_STRIP_DENSE_UM = 40

# Bumps
export TOP_BUMP_PITCH_UM = 50
export TOP_BUMP_PAD_UM = 16
export TOP_SUPPLY_V = 0.7

# Virus power for the drop run at floorplan, an estimate
# Logic: 43,600 flops at 2.67 uW (SDFHx1 at TT, clock every cycle, data every other cycle), 136,300 gates at
# 0.87 uW (NAND2, AO22, XOR2, INV and BUF at half a transition a cycle into 2 fF) and 29 mW of clock wiring.
export TOP_PARTITION_BANKS = 8
export TOP_VIRUS_BANK_MW = 3.0
export TOP_VIRUS_LOGIC_MW = 264
export TOP_VIRUS_PARTITION_CELLS = 24000
export TOP_VIRUS_TOP_CELLS = 13000
export TOP_VIRUS_SCALES = 1.0 1.25

# Placement
# Buffer every port, because sign-off asks for a cell of its own at each port that switches.
export PLACE_DENSITY = 0.50
export DONT_BUFFER_PORTS = 0


# Build bus drops and scan chains, after global placement
# The clk_core chains take ports 128 to 146 and the clk_cfg chain port 147. Ports 0 to 127 reach the partitions.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_global_place.tcl
export COLUMN_DROP_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_CHAINS = 20
export SCAN_CHAIN_LIMIT = 400
export SCAN_FIRST_PORT = 128
export SCAN_CLOCK_ORDER = clk_core clk_cfg
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG) A Y
# Keep each clock net's flops together within a chain where this is 1, so that few links cross between clock gates.
# Left off: in run top-17 it came with the placer's own repairs left out, and the clock tree that followed spread
# 114.5 ps over the flops of the whole block (runs/top_10.rst).
export SCAN_GROUP_CLOCK_NETS = 0

# Spare cells, placed and fixed after scan stitching, ahead of the design repair and legalization
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
include $(PROJECT_ROOT)/flow/rtf_top/spares.mk

# Wires priced on M5 before routing, and a clock tree of low-threshold buffers
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/top_wire_rc.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# Setup margin in ps that timing repair keeps after the tree and at global route
# With none, the routed top read +2.8 to +26.0 ps at SS on the flow's extraction in runs top-31 to top-37, and
# sign-off within a few ps of it, against the 10 ps that the 1.25 GHz grade asks. The margin keeps those 10 ps and
# the spread of the routing.
export SETUP_SLACK_MARGIN = 25

# Low-threshold clock gates behind the north inputs, swapped before the tree is built
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_tree_start.tcl
export CLOCK_GATE_FAST_CELL = ICGx1_ASAP7_75t_SL
export CLOCK_GATE_FAST_INSTANCES = u_probe_ingress.u_main_gate.u_icg u_probe_ingress.u_skid_gate.u_icg

# Timing repair after the tree, with the constraints read again
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_tree_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(SDC_FILE)

# Registers whose clock takes a chain of buffers after the tree, as pairs of pattern and chain length, and the buffer
# A register takes the first pattern that names it. With one buffer the carry's last bit kept +7.5 ps of setup and
# +44.5 ps of hold at FF, and the count's low bits and the ready flag +15.5 and +16.9 ps of hold from s_probe_tvalid
# (run top-34). Each of them is a port register, which sign-off holds within 5% of the period of the port registers'
# mean arrival: with three buffers on the last bit and two before each ingress clock gate it read the bit 62.9 ps
# after the mean and 332 of 1,504 port registers over the 44.4 ps at 888.9 ps (run top-41), so each takes one.
# The ingress clock gates take one buffer too, for their enables from s_probe_tvalid: the tree builder places them
# near the middle of their registers, some 280 ps early in the tree, and on release 2.0's spare grid the skid gate's
# enable read -50.0 ps at global route (run top-39) and -43.9 ps with the gate first placed beside its enable's logic
# (run top-42).
export USEFUL_SKEW_REGISTERS = u_probe_ingress.beats_waiting* 1 u_probe_ingress.s_probe_tready* 1 \
  u_probe_ingress.u_skid_gate.u_icg 1 u_probe_ingress.u_main_gate.u_icg 1
export USEFUL_SKEW_BUFFER = BUFx4_ASAP7_75t_L

# Delay buffer of the clk_cfg port, chained until that tree meets the clk_core latency less a lead in ps
# The chain is sized at SS, so its cell must slow down from FF to SS at least as much as the clk_core tree (295 to
# 510 ps). The low-threshold BUFx2 slows less (10.4 to 16.7 ps), so the clk_cfg registers came 12 ps after the
# clk_core registers at FF where the chain put them 30 ps before at SS, and rst_core_n's paths into clk_cfg registers
# kept +0.6 ps of hold in sign-off with 27 ps of setup (run top-33). The regular-threshold buffer slows more.
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_R
export CLOCK_DELAY_LEAD_PS = 30

# Delay cell that stands as port buffer of a north input short of hold, where setup leaves this much in ps
export PORT_DELAY_BUFFER = HB4xp67_ASAP7_75t_R
export PORT_DELAY_SETUP_PS = 150

# Hold margin in ps, for the gap between estimated and extracted wires, where hold is repaired before routing
export HOLD_SLACK_MARGIN = 5

# Repair hold only in the ECO on the routed layout, where the clock arrivals are those of the routed tree
# Run top-9 repaired hold after the tree and at global route as well, on estimated arrivals, and carried 7,312 delay
# cells where about 1,500 endpoints need one (runs/hold_census_1.rst).
export HOLD_REPAIR_BEFORE_ROUTE = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Global route with timing repair alone
# The stock repair at global route read 1,500 long wires and 400 hold misses and added 11,000 buffers, against the
# top's cell limit. The hook repairs setup, and hold where HOLD_REPAIR_BEFORE_ROUTE asks.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_repair.tcl
export GLOBAL_ROUTE_REPAIR_DESIGN = 0

# Route in detail only while setup at global route misses by 2% of the 800 ps period at most, in ps
export ROUTE_SLACK_FLOOR = -16

# Final report, with resistance on the power-only layers M8 and M9
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_report.tcl

# GDS merge with the partition's layout
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/rtf_partition.gds

# Pictures
# The congestion picture routes the whole top again in the drawing tool, which had not ended after 12 minutes.
export CONGESTION_PICTURE = 0

# Hand-off views, each corner in a session of its own
export VIEW_SDC = $(PROJECT_ROOT)/constraints/rtf_top_views.sdc
export VIEW_CORNERS = fast typical slow

# Hold ECO on the routed top
# Endpoints under the hold margin in ps get a delay cell where setup keeps the room in ps, about the slow-corner
# delay of the smallest cell. Each takes the first cell of the list that meets the margin, or the largest that keeps
# the setup floor in ps. The margin covers the 5 to 10 ps by which flat timing on sign-off's parasitics reads hold
# at the north inputs below the flow's reading (run top-8: -4.9 ps at FF against +0.6 ps).
export ECO_HOLD_MARGIN_PS = 12

# Hold margin in ps at scan inputs: sign-off read a scan link between two clock gates 8.5 ps below the flow (run
# top-19, +3.4 ps against +11.9 ps or more)
export ECO_SCAN_HOLD_MARGIN_PS = 16

# Hold margin in ps behind the north inputs: sign-off read s_probe_tdata[23] 8.3 ps below the flow at FF (run top-30,
# +3.5 ps against +11.8 ps), so the flow keeps the 4 ps asked above that gap with a few ps in hand
export ECO_NORTH_PORTS = s_build_* s_probe_* m_mask_tready m_bounds_tready
export ECO_NORTH_HOLD_MARGIN_PS = 15

# Hold margin in ps at the D pins of the registers that sample the other clock: sign-off read the clk_cfg reset
# flag's sample 17.7 ps below the flow at FF (run top-29, -0.4 ps against +17.3 ps), so the flow keeps the 4 ps asked
# above that gap with a few ps in hand. Each may take one more delay cell than other endpoints, since setup there
# keeps over 200 ps.
export ECO_CROSSING_PINS = u_*_receiver.sampled_*/D
export ECO_CROSSING_HOLD_MARGIN_PS = 26
export ECO_CROSSING_PAD_CELLS = 4
export ECO_SETUP_ROOM_PS = 36
# The floor is the specification's 25 ps of setup at sign-off plus the 10 ps by which sign-off read the top below the
# flow in release 1.3 (run eco-5, +42.1 ps against +51.8 ps). A cell that would leave setup under it moves up the
# hold path to a pin with room.
export ECO_SETUP_FLOOR_PS = 35

# A hold cell is taken back where hold keeps the margin and this guard in ps without it; the pad pass then restores
# the margin where one delay cell serves in place of a chain of buffers
export ECO_HOLD_GUARD_PS = 0
export ECO_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Delay cells in a row that the ECO may put before one endpoint that hold repair left under the margin
export ECO_PAD_CELLS = 3

# Input ports padded behind their port buffer, one cell for all the endpoints that they reach, while every path from
# the port keeps the floor in ps of setup. The north inputs' loads stand beside their port buffers, and scan_en is
# timed only in shift. rst_core_n stays out: it runs across the top, and in a trial a delay cell behind its port
# buffer drove that long net and left its path 19 ps of setup. The valid inputs stay out too: they enable the ingress
# clock gates, whose paths the port's setup check does not see, and s_probe_tvalid's pad took its count and ready
# flag to +6.5 ps of setup at 800 ps (run top-36).
export ECO_PORT_GROUPS = s_build_tdata* s_build_tlast s_probe_tdata* s_probe_tuser* scan_en
export ECO_PORT_SETUP_FLOOR_PS = 60

# Partition clock pins brought within the tolerance in ps of the latest one at SS, with up to this many clock buffers
# each, from the cells listed
export ECO_CLOCK_PINS = g_partition*/clk_core
export ECO_CLOCK_PIN_TOLERANCE_PS = 6
export ECO_CLOCK_PIN_CELLS = 3
export ECO_CLOCK_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Rounds of padding, routing and extraction
export ECO_ROUNDS = 2
