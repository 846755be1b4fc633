# Implementation flow with gatesyn and laypnr

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
BUILD_ROOT ?= $(FLOW_ROOT)/build
GATESYN_EXE ?= $(shell command -v gatesyn)
LAYPNR_EXE ?= $(shell command -v laypnr)
EQCHECK_EXE ?= $(shell command -v eqcheck)
PICTURE_EXE ?= $(shell command -v openroad)
PARTITION_SDC ?= $(FLOW_ROOT)/constraints/rtf_partition.sdc

# Bar DFFHQx4 on the command line, because the platform sets DONT_USE_CELLS itself and the cell has no scan twin
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Let laypnr size the top's scan flops after the swap, so that a flop on a long net takes a stronger drive in place of
# a repair buffer; gatesyn keeps the list above. Run top-13 kept 4,763 repair buffers at global route against 5,633.
FLOW_DONT_USE_rtf_top = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

FLOW_TOOLS = $(shell $(GATESYN_EXE) --version; $(LAYPNR_EXE) --version 2>&1 | head -1)
FLOW_RTL = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))

# Run the stock flow's make for a level, one step at a time: $(1) level, $(2) constraints
flow_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile -f $(FLOW_ROOT)/tools/orfs.mk \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD_ROOT)/$(1) \
  RESULTS_DIR=$(BUILD_ROOT)/$(1)/results LOG_DIR=$(BUILD_ROOT)/$(1)/logs \
  REPORTS_DIR=$(BUILD_ROOT)/$(1)/reports OBJECTS_DIR=$(BUILD_ROOT)/$(1)/objects \
  OPENROAD_EXE=$(LAYPNR_EXE) GATESYN_EXE=$(GATESYN_EXE) EQCHECK_EXE=$(EQCHECK_EXE) PICTURE_EXE=$(PICTURE_EXE) \
  LEVEL_SDC=$(2) SYNTH_DONT_USE_CELLS='$(FLOW_DONT_USE)' DONT_USE_CELLS='$(or $(FLOW_DONT_USE_$(1)),$(FLOW_DONT_USE))' \
  SHELL=/bin/bash

# Rewrite a stamp only when the content of its inputs changed: $(1) stamp, $(2) files, $(3) settings
define flow_stamp
	@mkdir -p $(dir $(1))
	@{ for file in $(2); do sha256sum < $$file; done; echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Stage rules of one level: $(1) target prefix, $(2) level, $(3) constraints, $(4) floorplan scripts, $(5) placement
# scripts, $(6) scripts and settings of detailed placement alone
define flow_level
$(1)_STAMPS = $(BUILD_ROOT)/$(2)/stamps
$(1)_RESULTS = $(BUILD_ROOT)/$(2)/results
$(1)_CONFIG = $(FLOW_ROOT)/flow/common.mk $(FLOW_ROOT)/flow/$(2)/config.mk

.PHONY: $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place $(1)-equivalence
$(1)-synth: $$($(1)_STAMPS)/synth.done
$(1)-floorplan: $$($(1)_STAMPS)/floorplan.done
$(1)-global-place: $$($(1)_STAMPS)/global_place.done
$(1)-place: $$($(1)_STAMPS)/place.done

$(1)-equivalence: $$($(1)_STAMPS)/place.done
	$$(call flow_orfs,$(2),$(3)) eqcheck-netlist EQCHECK_STAGE=3_place EQCHECK_DIR=$$$$(realpath $(BUILD_ROOT)/$(2))/eqcheck

$$($(1)_STAMPS)/synth.stamp: flow-force
	$$(call flow_stamp,$$@,$$(FLOW_RTL) $(3) $$($(1)_CONFIG) $(FLOW_ROOT)/tools/synthesis.tcl $(FLOW_ROOT)/tools/orfs.mk,$$(FLOW_TOOLS) $$(FLOW_DONT_USE))

$$($(1)_STAMPS)/synth.done: $$($(1)_STAMPS)/synth.stamp
	@echo "flow: synthesis of $(2)"
	@date +%s > $$@.start
	$$(call flow_orfs,$(2),$(3)) gatesyn-netlist
	cp $$($(1)_RESULTS)/1_2_yosys.v $(BUILD_ROOT)/$(2)/synth.v
	@echo "flow: synthesis of $(2) took $$$$(( $$$$(date +%s) - $$$$(cat $$@.start) )) s"
	@touch $$@

$$($(1)_STAMPS)/floorplan.stamp: $$($(1)_STAMPS)/synth.done flow-force
	$$(call flow_stamp,$$@,$$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc $$($(1)_CONFIG) $(4),$$(FLOW_TOOLS))

$$($(1)_STAMPS)/floorplan.done: $$($(1)_STAMPS)/floorplan.stamp
	@echo "flow: floorplan of $(2)"
	@date +%s > $$@.start
	$$(call flow_orfs,$(2),$(3)) floorplan-plan
	$$(call flow_orfs,$(2),$(3)) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$$(call flow_orfs,$(2),$(3)) stage-reports REPORT_STAGE=2_floorplan REPORT_SDC=2_floorplan.sdc REPORT_TIMING=0
	cp $$($(1)_RESULTS)/2_floorplan.def $(BUILD_ROOT)/$(2)/floorplan.def
	@echo "flow: floorplan of $(2) took $$$$(( $$$$(date +%s) - $$$$(cat $$@.start) )) s"
	@touch $$@

$$($(1)_STAMPS)/global_place.stamp: $$($(1)_STAMPS)/floorplan.done flow-force
	$$(call flow_stamp,$$@,$$($(1)_STAMPS)/floorplan.stamp $$($(1)_CONFIG) $(5),$$(FLOW_TOOLS))

$$($(1)_STAMPS)/global_place.done: $$($(1)_STAMPS)/global_place.stamp
	@echo "flow: global placement of $(2)"
	@date +%s > $$@.start
	$$(call flow_orfs,$(2),$(3)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$$(call flow_orfs,$(2),$(3)) stage-reports REPORT_STAGE=3_3_place_gp REPORT_SDC=2_floorplan.sdc REPORT_TIMING=1
	cp $$($(1)_RESULTS)/3_3_place_gp.def $(BUILD_ROOT)/$(2)/global_placed.def
	@echo "flow: global placement of $(2) took $$$$(( $$$$(date +%s) - $$$$(cat $$@.start) )) s"
	@touch $$@

$$($(1)_STAMPS)/place.stamp: $$($(1)_STAMPS)/global_place.done flow-force
	$$(call flow_stamp,$$@,$$($(1)_STAMPS)/global_place.stamp $$($(1)_CONFIG) $(5) $(6),$$(FLOW_TOOLS))

$$($(1)_STAMPS)/place.done: $$($(1)_STAMPS)/place.stamp
	@echo "flow: detailed placement of $(2)"
	@date +%s > $$@.start
	$$(call flow_orfs,$(2),$(3)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$$(call flow_orfs,$(2),$(3)) stage-reports REPORT_STAGE=3_place REPORT_SDC=3_place.sdc REPORT_TIMING=1
	cp $$($(1)_RESULTS)/3_place.def $(BUILD_ROOT)/$(2)/placed.def
	cp $$($(1)_RESULTS)/spare_cells.csv $(BUILD_ROOT)/$(2)/spare_cells.csv
	$$(call flow_orfs,$(2),$(3)) layout-picture PICTURE_STAGE=3_place
	@echo "flow: detailed placement of $(2) took $$$$(( $$$$(date +%s) - $$$$(cat $$@.start) )) s"
	@touch $$@
endef

# Stage rules from the clock tree to the views of a hardened level: $(1) target prefix, $(2) level, $(3) constraints,
# $(4) clock tree scripts, $(5) routing scripts, $(6) final scripts, $(7) view scripts and constraints
define flow_closing
.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-final $(1)-views $(1)-final-equivalence $(1)-placed-views
$(1)-placed-views: $$($(1)_STAMPS)/placed_views.done
$(1)-cts: $$($(1)_STAMPS)/cts.done
$(1)-global-route: $$($(1)_STAMPS)/global_route.done
$(1)-route: $$($(1)_STAMPS)/route.done
$(1)-final: $$($(1)_STAMPS)/final.done
$(1)-views: $$($(1)_STAMPS)/views.done

$(1)-final-equivalence: $$($(1)_STAMPS)/final.done
	$$(call flow_orfs,$(2),$(3)) eqcheck-netlist EQCHECK_STAGE=6_final EQCHECK_DIR=$$$$(realpath $(BUILD_ROOT)/$(2))/eqcheck_final

# Views of the globally placed level, with estimated wires and ideal clocks, for the synthesis and early checks above it
$$($(1)_STAMPS)/placed_views.stamp: $$($(1)_STAMPS)/global_place.done flow-force
	$$(call flow_stamp,$$@,$$($(1)_STAMPS)/global_place.stamp $$($(1)_CONFIG) $(7),$$(FLOW_TOOLS))

$$($(1)_STAMPS)/placed_views.done: $$($(1)_STAMPS)/placed_views.stamp
	@echo "flow: placed views of $(2)"
	@date +%s > $$@.start
	rm -rf $(BUILD_ROOT)/$(2)/placed_views && mkdir -p $(BUILD_ROOT)/$(2)/placed_views
	$$(call flow_orfs,$(2),$(3)) timing-views VIEW_STAGE=3_3_place_gp VIEW_DIR=$(BUILD_ROOT)/$(2)/placed_views \
	  VIEW_LOG_STEM=3_view
	$$(call flow_orfs,$(2),$(3)) abstract-view VIEW_STAGE=3_3_place_gp VIEW_DIR=$(BUILD_ROOT)/$(2)/placed_views \
	  VIEW_LOG_STEM=3_view
	@echo "flow: placed views of $(2) took $$$$(( $$$$(date +%s) - $$$$(cat $$@.start) )) s"
	@touch $$@

$$($(1)_STAMPS)/cts.stamp: $$($(1)_STAMPS)/place.done flow-force
	$$(call flow_stamp,$$@,$$($(1)_STAMPS)/place.stamp $$($(1)_CONFIG) $(4),$$(FLOW_TOOLS))

$$($(1)_STAMPS)/cts.done: $$($(1)_STAMPS)/cts.stamp
	@echo "flow: clock tree of $(2)"
	@date +%s > $$@.start
	$$(call flow_orfs,$(2),$(3)) do-4_1_cts do-4_cts
	$$(call flow_orfs,$(2),$(3)) stage-reports REPORT_STAGE=4_cts REPORT_SDC=4_cts.sdc REPORT_TIMING=1 REPORT_CLOCKS=1
	cp $$($(1)_RESULTS)/4_cts.def $(BUILD_ROOT)/$(2)/cts.def
	$$(call flow_orfs,$(2),$(3)) layout-picture PICTURE_STAGE=4_cts
	@echo "flow: clock tree of $(2) took $$$$(( $$$$(date +%s) - $$$$(cat $$@.start) )) s"
	@touch $$@

$$($(1)_STAMPS)/global_route.stamp: $$($(1)_STAMPS)/cts.done flow-force
	$$(call flow_stamp,$$@,$$($(1)_STAMPS)/cts.stamp $$($(1)_CONFIG) $(5),$$(FLOW_TOOLS))

$$($(1)_STAMPS)/global_route.done: $$($(1)_STAMPS)/global_route.stamp
	@echo "flow: global route of $(2)"
	@date +%s > $$@.start
	$$(call flow_orfs,$(2),$(3)) do-5_1_grt
	$$(call flow_orfs,$(2),$(3)) route-overflow
	$$(call flow_orfs,$(2),$(3)) stage-reports REPORT_STAGE=5_1_grt REPORT_SDC=5_1_grt.sdc REPORT_TIMING=1 REPORT_CLOCKS=1 \
	  REPORT_PARASITICS=global_routing
	cp $$($(1)_RESULTS)/5_1_grt.def $(BUILD_ROOT)/$(2)/global_routed.def
	$$(call flow_orfs,$(2),$(3)) congestion-picture PICTURE_STAGE=5_1_grt
	@echo "flow: global route of $(2) took $$$$(( $$$$(date +%s) - $$$$(cat $$@.start) )) s"
	@touch $$@

$$($(1)_STAMPS)/route.stamp: $$($(1)_STAMPS)/global_route.done flow-force
	$$(call flow_stamp,$$@,$$($(1)_STAMPS)/global_route.stamp $$($(1)_CONFIG) $(5),$$(FLOW_TOOLS))

$$($(1)_STAMPS)/route.done: $$($(1)_STAMPS)/route.stamp
	@echo "flow: detailed route of $(2)"
	@date +%s > $$@.start
	$$(call flow_orfs,$(2),$(3)) route-ready
	$$(call flow_orfs,$(2),$(3)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$$(call flow_orfs,$(2),$(3)) route-violations
	$$(call flow_orfs,$(2),$(3)) stage-reports REPORT_STAGE=5_route REPORT_SDC=5_route.sdc REPORT_TIMING=1 REPORT_CLOCKS=1 \
	  REPORT_PARASITICS=extraction
	cp $$($(1)_RESULTS)/5_route.def $(BUILD_ROOT)/$(2)/routed.def
	@echo "flow: detailed route of $(2) took $$$$(( $$$$(date +%s) - $$$$(cat $$@.start) )) s"
	@touch $$@

$$($(1)_STAMPS)/final.stamp: $$($(1)_STAMPS)/route.done flow-force
	$$(call flow_stamp,$$@,$$($(1)_STAMPS)/route.stamp $$($(1)_CONFIG) $(6) $(FLOW_ROOT)/flow/gds_dates.py,$$(FLOW_TOOLS))

$$($(1)_STAMPS)/final.done: $$($(1)_STAMPS)/final.stamp
	@echo "flow: final layout of $(2)"
	@date +%s > $$@.start
	$$(call flow_orfs,$(2),$(3)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$$(call flow_orfs,$(2),$(3)) do-gds
	python3 $(FLOW_ROOT)/flow/gds_dates.py $$($(1)_RESULTS)/6_final.gds
	$$(call flow_orfs,$(2),$(3)) stage-reports REPORT_STAGE=6_final REPORT_SDC=6_final.sdc REPORT_TIMING=1 REPORT_CLOCKS=1 \
	  REPORT_PARASITICS=spef REPORT_LAYOUT=0 REPORT_FRESH_SDC=$(3)
	cp $$($(1)_RESULTS)/6_final.def $(BUILD_ROOT)/$(2)/final.def
	cp $$($(1)_RESULTS)/6_final.v $(BUILD_ROOT)/$(2)/final.v
	cp $$($(1)_RESULTS)/6_final.gds $(BUILD_ROOT)/$(2)/final.gds
	$$(call flow_orfs,$(2),$(3)) layout-picture PICTURE_STAGE=6_final
	$$(call flow_orfs,$(2),$(3)) layout-picture PICTURE_STAGE=6_final PICTURE_CLOCK=1 PICTURE_NAME=6_final.clock
	@echo "flow: final layout of $(2) took $$$$(( $$$$(date +%s) - $$$$(cat $$@.start) )) s"
	@touch $$@

$$($(1)_STAMPS)/views.stamp: $$($(1)_STAMPS)/final.done flow-force
	$$(call flow_stamp,$$@,$$($(1)_STAMPS)/final.stamp $$($(1)_CONFIG) $(7),$$(FLOW_TOOLS))

$$($(1)_STAMPS)/views.done: $$($(1)_STAMPS)/views.stamp
	@echo "flow: views of $(2)"
	@date +%s > $$@.start
	$$(call flow_orfs,$(2),$(3)) timing-views
	$$(call flow_orfs,$(2),$(3)) abstract-view
	$$(call flow_orfs,$(2),$(3)) spare-power
	mkdir -p $(BUILD_ROOT)/$(2)/views
	cp $$($(1)_RESULTS)/$(2)_*.lib $$($(1)_RESULTS)/$(2).lef $(BUILD_ROOT)/$(2)/views/
	cp $$($(1)_RESULTS)/6_final.gds $(BUILD_ROOT)/$(2)/views/$(2).gds
	@echo "flow: views of $(2) took $$$$(( $$$$(date +%s) - $$$$(cat $$@.start) )) s"
	@touch $$@
endef

# Hold ECO of a routed level: $(1) target prefix, $(2) level, $(3) constraints, $(4) more settings for the stock flow
# The ECO writes the final stage's results and copies anew, so the views, the checks and sign-off read it, and the
# level's final target ends with it. Each run starts from the final stage's own layout, kept as eco/before.*.
# The stock flow's run rule returns the status of its tee, not of laypnr, so the log's last line decides.
FLOW_ECO_SCRIPT = $(FLOW_ROOT)/flow/scripts/eco.tcl
FLOW_ECO_SNAPSHOT = odb def v gds spef sdc
define flow_eco
$(1)_ECO = $(BUILD_ROOT)/$(2)/eco
.PHONY: $(1)-eco
$(1)-eco: $$($(1)_STAMPS)/eco.done
$(1)-final: $$($(1)_STAMPS)/eco.done
$$($(1)_STAMPS)/views.stamp $$($(1)_STAMPS)/views.done: $$($(1)_STAMPS)/eco.done

$$($(1)_ECO)/before.odb: $$($(1)_STAMPS)/final.done
	mkdir -p $$($(1)_ECO)
	for kind in $(FLOW_ECO_SNAPSHOT); do cp $$($(1)_RESULTS)/6_final.$$$$kind $$($(1)_ECO)/before.$$$$kind; done
	cp $(BUILD_ROOT)/$(2)/reports/6_final.summary.txt $$($(1)_ECO)/before.summary.txt
	cp $(BUILD_ROOT)/$(2)/reports/6_final.hold_paths.txt $$($(1)_ECO)/before.hold_paths.txt

$$($(1)_STAMPS)/eco.stamp: $$($(1)_ECO)/before.odb flow-force
	$$(call flow_stamp,$$@,$$($(1)_STAMPS)/final.stamp $$($(1)_CONFIG) $(FLOW_ECO_SCRIPT) $$($(1)_ECO_HOOKS) $(FLOW_ROOT)/flow/gds_dates.py,$$(FLOW_TOOLS))

$$($(1)_STAMPS)/eco.done: $$($(1)_STAMPS)/eco.stamp $$($(1)_ECO)/before.odb
	@echo "flow: hold ECO of $(2)"
	@date +%s > $$@.start
	$$(call flow_orfs,$(2),$(3)) $(4) run RUN_SCRIPT=$(FLOW_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_2_eco ECO_DIR=$$($(1)_ECO)
	grep -q '^eco: finished' $(BUILD_ROOT)/$(2)/logs/6_2_eco.log
	$$(call flow_orfs,$(2),$(3)) $(4) do-gds
	python3 $(FLOW_ROOT)/flow/gds_dates.py $$($(1)_RESULTS)/6_final.gds
	$$(call flow_orfs,$(2),$(3)) $(4) stage-reports REPORT_STAGE=6_final REPORT_SDC=6_final.sdc REPORT_TIMING=1 \
	  REPORT_CLOCKS=1 REPORT_PARASITICS=spef REPORT_LAYOUT=0 REPORT_FRESH_SDC=$(3)
	for kind in def v gds spef; do cp $$($(1)_RESULTS)/6_final.$$$$kind $$($(1)_ECO)/final.$$$$kind; done
	for kind in def v gds; do cp $$($(1)_RESULTS)/6_final.$$$$kind $(BUILD_ROOT)/$(2)/final.$$$$kind; done
	$$(call flow_orfs,$(2),$(3)) $(4) layout-picture PICTURE_STAGE=6_final
	$$(call flow_orfs,$(2),$(3)) $(4) layout-picture PICTURE_STAGE=6_final PICTURE_CLOCK=1 PICTURE_NAME=6_final.clock
	@echo "flow: hold ECO of $(2) took $$$$(( $$$$(date +%s) - $$$$(cat $$@.start) )) s"
	@touch $$@
endef

# Draw each level's final layout with its spare cells picked out, for the documents, in OpenROAD's window drawn off
# screen, because laypnr draws no pictures
SPARE_PICTURE = run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/spare_picture.tcl RUN_LOG_NAME_STEM=6_final.spares.picture \
  OPENROAD_EXE=$(PICTURE_EXE) OPENROAD_ARGS=-gui QT_QPA_PLATFORM=offscreen
.PHONY: spare-pictures
spare-pictures: $(BUILD_ROOT)/rtf_partition/stamps/views.done $(BUILD_ROOT)/rtf_top/stamps/views.done
	$(call flow_orfs,rtf_partition,$(PARTITION_SDC)) $(SPARE_PICTURE) PICTURE_RESOLUTION=0.1
	$(call flow_orfs,rtf_top,$(FLOW_ROOT)/constraints/rtf_top.sdc) $(SPARE_PICTURE) PICTURE_RESOLUTION=0.3 \
	  PARTITION_VIEWS=$(BUILD_ROOT)/rtf_partition/views

.PHONY: flow-force
flow-force:

PARTITION_FLOORPLAN_SCRIPTS = $(FLOW_ROOT)/flow/floorplan.py \
  $(addprefix $(FLOW_ROOT)/flow/scripts/,pins.tcl macros.tcl pdn.tcl scan_swap.tcl reports.tcl wire_rc.tcl)
PARTITION_PLACEMENT_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/scripts/,scan_stitch.tcl reports.tcl picture.tcl)
PARTITION_SPARE_SCRIPTS = $(FLOW_ROOT)/flow/scripts/spare_cells.tcl $(FLOW_ROOT)/flow/rtf_partition/spares.mk
PARTITION_CLOCK_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/scripts/,clock_tree_start.tcl clock_tree_finish.tcl reports.tcl \
  picture.tcl)
PARTITION_ROUTE_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/scripts/,global_route_repair.tcl reports.tcl congestion.tcl)
PARTITION_FINAL_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/scripts/,reports.tcl picture.tcl)
PARTITION_VIEW_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/scripts/,timing_view.tcl abstract_view.tcl spare_power.tcl) \
  $(FLOW_ROOT)/constraints/rtf_partition_views.sdc $(PARTITION_SDC)
$(eval $(call flow_level,partition,rtf_partition,$(PARTITION_SDC),$(PARTITION_FLOORPLAN_SCRIPTS),$(PARTITION_PLACEMENT_SCRIPTS),$(PARTITION_SPARE_SCRIPTS)))
$(eval $(call flow_closing,partition,rtf_partition,$(PARTITION_SDC),$(PARTITION_CLOCK_SCRIPTS),$(PARTITION_ROUTE_SCRIPTS),$(PARTITION_FINAL_SCRIPTS),$(PARTITION_VIEW_SCRIPTS)))
$(eval $(call flow_eco,partition,rtf_partition,$(PARTITION_SDC),))
