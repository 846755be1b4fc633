# Top-level flow with gatesyn and laypnr

TOP_SDC ?= $(FLOW_ROOT)/constraints/rtf_top.sdc
TOP_BUILD = $(BUILD_ROOT)/rtf_top
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_RESULTS = $(TOP_BUILD)/results
TOP_CONFIG = $(FLOW_ROOT)/flow/common.mk $(FLOW_ROOT)/flow/rtf_top/config.mk
TOP_PARTITION_VIEWS ?= $(BUILD_ROOT)/rtf_partition/views
TOP_PARTITION_LEF = $(TOP_PARTITION_VIEWS)/rtf_partition.lef
# Every stage of the top times the partition by these views, so a new view lays the top out again
TOP_PARTITION_LIBS = $(addprefix $(TOP_PARTITION_VIEWS)/rtf_partition_,slow.lib typical.lib fast.lib)
# Synthesis needs only the partition's ports and an early timing model, so it takes the views of the placed partition
TOP_SYNTH_VIEWS ?= $(BUILD_ROOT)/rtf_partition/placed_views
TOP_SYNTH_VIEWS_DONE = $(BUILD_ROOT)/rtf_partition/stamps/placed_views.done
TOP_PLAN = $(TOP_BUILD)/plan/rtf_top
TOP_PLANNERS = $(FLOW_ROOT)/flow/top_floorplan.py $(FLOW_ROOT)/flow/bumps.py
TOP_FLOORPLAN_SCRIPTS = $(TOP_PLANNERS) \
  $(addprefix $(FLOW_ROOT)/flow/scripts/,top_floorplan.tcl top_pdn.tcl top_strip_grid.tcl top_grid_check.tcl reports.tcl)
TOP_PLACEMENT_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/scripts/,top_global_place.tcl scan_stitch.tcl wire_rc.tcl top_wire_rc.tcl \
  reports.tcl picture.tcl)
TOP_SPARE_SCRIPTS = $(FLOW_ROOT)/flow/scripts/spare_cells.tcl $(FLOW_ROOT)/flow/rtf_top/spares.mk
TOP_CLOCK_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/scripts/,top_clock_tree_start.tcl top_clock_tree_finish.tcl \
  reports.tcl picture.tcl) \
  $(TOP_SDC)
TOP_ROUTE_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/scripts/,global_route_repair.tcl reports.tcl congestion.tcl)
TOP_FINAL_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/scripts/,top_final_report.tcl reports.tcl picture.tcl)
TOP_VIEW_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/scripts/,timing_view.tcl abstract_view.tcl spare_power.tcl) \
  $(FLOW_ROOT)/constraints/rtf_top_views.sdc $(TOP_SDC)
top_orfs = $(call flow_orfs,rtf_top,$(TOP_SDC)) PARTITION_VIEWS=$(TOP_PARTITION_VIEWS)

.PHONY: top-synth top-floorplan top-ir top-global-place top-place top-tables
top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-ir: $(TOP_STAMPS)/ir.done
top-global-place: $(TOP_STAMPS)/global_place.done
top-place: $(TOP_STAMPS)/place.done

# Synthesize the top with gatesyn, the partition a box with the slow timing view of its placement
$(TOP_STAMPS)/synth.stamp: $(TOP_SYNTH_VIEWS_DONE) flow-force
	$(call flow_stamp,$@,$(FLOW_RTL) $(TOP_SDC) $(TOP_CONFIG) $(FLOW_ROOT)/tools/top_synthesis.tcl $(wildcard $(TOP_SYNTH_VIEWS)/*.lib) $(TOP_SYNTH_VIEWS)/rtf_partition.lef,$(FLOW_TOOLS) $(FLOW_DONT_USE))

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.stamp
	@echo "flow: synthesis of rtf_top"
	@date +%s > $@.start
	mkdir -p $(TOP_RESULTS) $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	$(call flow_orfs,rtf_top,$(TOP_SDC)) PARTITION_VIEWS=$(TOP_SYNTH_VIEWS) run-yosys YOSYS_EXE=$(GATESYN_EXE) RUN_YOSYS_ARGS=$(FLOW_ROOT)/tools/top_synthesis.tcl 2>&1 | \
	  tee $(TOP_BUILD)/logs/1_2_gatesyn.log; test $${PIPESTATUS[0]} -eq 0
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v
	@echo "flow: synthesis of rtf_top took $$(( $$(date +%s) - $$(cat $@.start) )) s"
	@touch $@

# Plan the outline from the partition abstract, then place the partitions and pins and lay the grid
$(TOP_STAMPS)/floorplan.stamp: $(TOP_STAMPS)/synth.done $(BUILD_ROOT)/rtf_partition/stamps/views.done flow-force
	$(call flow_stamp,$@,$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIBS) $(TOP_CONFIG) $(TOP_FLOORPLAN_SCRIPTS),$(FLOW_TOOLS) $(FLOW_DONT_USE_rtf_top))

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.stamp
	@echo "flow: floorplan of rtf_top"
	@date +%s > $@.start
	python3 $(FLOW_ROOT)/flow/top_floorplan.py plan --lef $(TOP_PARTITION_LEF) --plan $(TOP_PLAN)
	$(top_orfs) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(top_orfs) stage-reports REPORT_STAGE=2_floorplan REPORT_SDC=2_floorplan.sdc REPORT_TIMING=0
	cp $(TOP_RESULTS)/2_floorplan.def $(TOP_BUILD)/floorplan.def
	$(top_orfs) layout-picture PICTURE_STAGE=2_floorplan
	@echo "flow: floorplan of rtf_top took $$(( $$(date +%s) - $$(cat $@.start) )) s"
	@touch $@

# Run the drop at floorplan with laypnr, then draw its maps with OpenROAD, which reads the floorplan's DEF
$(TOP_STAMPS)/ir.done: $(TOP_STAMPS)/floorplan.done $(FLOW_ROOT)/flow/scripts/top_ir.tcl
	@echo "flow: drop run of rtf_top at floorplan"
	$(top_orfs) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/top_ir.tcl RUN_LOG_NAME_STEM=2_5_drop \
	  TOP_IR_DIR=$(TOP_BUILD)/ir
	QT_QPA_PLATFORM=offscreen $(top_orfs) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/top_ir.tcl \
	  RUN_LOG_NAME_STEM=2_5_drop_map OPENROAD_EXE=$(PICTURE_EXE) OPENROAD_ARGS=-gui \
	  TOP_IR_DEF=$(TOP_BUILD)/floorplan.def TOP_IR_DIR=$(TOP_BUILD)/ir/map
	@touch $@

$(TOP_STAMPS)/global_place.stamp: $(TOP_STAMPS)/floorplan.done flow-force
	$(call flow_stamp,$@,$(TOP_STAMPS)/floorplan.stamp $(TOP_CONFIG) $(TOP_PLACEMENT_SCRIPTS),$(FLOW_TOOLS))

$(TOP_STAMPS)/global_place.done: $(TOP_STAMPS)/global_place.stamp
	@echo "flow: global placement of rtf_top"
	@date +%s > $@.start
	$(top_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(top_orfs) stage-reports REPORT_STAGE=3_3_place_gp REPORT_SDC=2_floorplan.sdc REPORT_TIMING=1
	cp $(TOP_RESULTS)/3_3_place_gp.def $(TOP_BUILD)/global_placed.def
	@echo "flow: global placement of rtf_top took $$(( $$(date +%s) - $$(cat $@.start) )) s"
	@touch $@

$(TOP_STAMPS)/place.stamp: $(TOP_STAMPS)/global_place.done flow-force
	$(call flow_stamp,$@,$(TOP_STAMPS)/global_place.stamp $(TOP_CONFIG) $(TOP_PLACEMENT_SCRIPTS) $(TOP_SPARE_SCRIPTS),$(FLOW_TOOLS))

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.stamp
	@echo "flow: detailed placement of rtf_top"
	@date +%s > $@.start
	$(top_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(top_orfs) stage-reports REPORT_STAGE=3_place REPORT_SDC=3_place.sdc REPORT_TIMING=1
	cp $(TOP_RESULTS)/3_place.def $(TOP_BUILD)/placed.def
	cp $(TOP_RESULTS)/spare_cells.csv $(TOP_BUILD)/spare_cells.csv
	$(top_orfs) layout-picture PICTURE_STAGE=3_place
	@echo "flow: detailed placement of rtf_top took $$(( $$(date +%s) - $$(cat $@.start) )) s"
	@touch $@

# Rewrite the pin order, the partition feeds and the bump plan that the hand-off carries
top-tables:
	python3 $(FLOW_ROOT)/flow/top_floorplan.py plan --lef $(TOP_PARTITION_LEF) --plan $(TOP_PLAN)
	python3 $(FLOW_ROOT)/flow/top_floorplan.py tables --lef $(TOP_PARTITION_LEF)
	python3 $(FLOW_ROOT)/flow/bumps.py --floorplan $(TOP_PLAN).json --tables

# Take the top from the clock tree to its GDS with the closing stages of a level
top_STAMPS = $(TOP_STAMPS)
top_RESULTS = $(TOP_RESULTS)
top_CONFIG = $(TOP_CONFIG)
$(eval $(call flow_closing,top,rtf_top,$(TOP_SDC),$(TOP_CLOCK_SCRIPTS),$(TOP_ROUTE_SCRIPTS),$(TOP_FINAL_SCRIPTS),$(TOP_VIEW_SCRIPTS)))

# Pad the routed top's hold misses with laypnr and take the padded layout as the final one
# The ECO first lays the routed layout's bump straps (PRE_ECO_TCL in the top's settings).
top_ECO_HOOKS = $(FLOW_ROOT)/flow/scripts/top_bump_grid.tcl
$(eval $(call flow_eco,top,rtf_top,$(TOP_SDC),PARTITION_VIEWS=$(TOP_PARTITION_VIEWS)))
