# Metal-only ECO trial with laypnr

METAL_TRIAL_BUILD = $(BUILD_ROOT)/metal_trial
METAL_TRIAL_SCRIPTS = $(FLOW_ROOT)/eco/metal
METAL_TRIAL_ROUTE = $(FLOW_ROOT)/eco/scripts/route_nets.tcl $(FLOW_ROOT)/eco/splice_routes.py

# Run the stock flow's make on a trial's own folder: $(1) level, $(2) constraints, $(3) folder
metal_trial_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile -f $(FLOW_ROOT)/tools/orfs.mk \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(3) \
  RESULTS_DIR=$(3)/results LOG_DIR=$(3)/logs REPORTS_DIR=$(3)/reports OBJECTS_DIR=$(3)/objects \
  OPENROAD_EXE=$(LAYPNR_EXE) GATESYN_EXE=$(GATESYN_EXE) EQCHECK_EXE=$(EQCHECK_EXE) PICTURE_EXE=$(PICTURE_EXE) \
  LEVEL_SDC=$(2) SYNTH_DONT_USE_CELLS='$(FLOW_DONT_USE)' DONT_USE_CELLS='$(or $(FLOW_DONT_USE_$(1)),$(FLOW_DONT_USE))' \
  METAL_TRIAL_DIR=$(3) SHELL=/bin/bash

# Trial rules of one level: $(1) target suffix, $(2) level, $(3) constraints, $(4) more settings for the stock flow,
# $(5) more inputs copied at the start, $(6) and $(7) sed expressions that spoil the list for the fault runs
# The start copies the level's final layout, so that a new layout of the level does not change the trial under way,
# and the copy runs again whenever the content of those files changes. Each step must also end on its own last log
# line, so that a session that stops early without an error status does not pass.
define metal_trial_level
$(1)_TRIAL = $(METAL_TRIAL_BUILD)/$(2)
$(1)_TRIAL_LIST = $(METAL_TRIAL_SCRIPTS)/$(2).csv
$(1)_TRIAL_LEVEL = $(BUILD_ROOT)/$(2)/final.def $(BUILD_ROOT)/$(2)/final.v $(BUILD_ROOT)/$(2)/final.gds \
  $(BUILD_ROOT)/$(2)/synth.v $(BUILD_ROOT)/$(2)/results/6_final.sdc $(5)
$(1)_trial_orfs = $$(call metal_trial_orfs,$(2),$(3),$$($(1)_TRIAL)) $(4)

.PHONY: metal-trial-$(1) metal-trial-$(1)-fault
metal-trial-$(1): $$($(1)_TRIAL)/stamps/final.done

$$($(1)_TRIAL)/stamps/start.stamp: flow-force
	$$(call flow_stamp,$$@,$$($(1)_TRIAL_LEVEL),$(2))

# Copy the level's final layout, netlist, constraints and synthesized netlist as the trial's start
$$($(1)_TRIAL)/stamps/start.done: $$($(1)_TRIAL)/stamps/start.stamp
	@echo "metal trial: start from the final layout of $(2)"
	@test -f $(BUILD_ROOT)/$(2)/stamps/eco.done || { echo "metal trial: FAIL $(2) has no final layout yet"; exit 1; }
	mkdir -p $$($(1)_TRIAL)/results $$($(1)_TRIAL)/logs
	cp $(BUILD_ROOT)/$(2)/final.def $$($(1)_TRIAL)/start.def
	cp $(BUILD_ROOT)/$(2)/final.v $$($(1)_TRIAL)/start.v
	cp $(BUILD_ROOT)/$(2)/final.gds $$($(1)_TRIAL)/start.gds
	cp $(BUILD_ROOT)/$(2)/synth.v $$($(1)_TRIAL)/synth.v
	cp $(BUILD_ROOT)/$(2)/results/6_final.sdc $$($(1)_TRIAL)/start.sdc
	cp $(BUILD_ROOT)/$(2)/reports/6_final.summary.txt $$($(1)_TRIAL)/start.summary.txt
	$$($(1)_TRIAL_COPY)
	cmp $$($(1)_TRIAL)/start.def $(BUILD_ROOT)/$(2)/results/6_final.def
	cmp $$($(1)_TRIAL)/start.v $(BUILD_ROOT)/$(2)/results/6_final.v
	sha256sum $$($(1)_TRIAL)/start.def $$($(1)_TRIAL)/start.v $$($(1)_TRIAL)/synth.v
	@touch $$@

# Move the spare buffer onto the net and half its loads onto the spare's output
$$($(1)_TRIAL)/stamps/reconnect.stamp: $$($(1)_TRIAL)/stamps/start.done flow-force
	$$(call flow_stamp,$$@,$$($(1)_TRIAL)/stamps/start.stamp $$($(1)_TRIAL_LIST) $(METAL_TRIAL_SCRIPTS)/reconnect.tcl,$$(FLOW_TOOLS))

$$($(1)_TRIAL)/stamps/reconnect.done: $$($(1)_TRIAL)/stamps/reconnect.stamp
	@echo "metal trial: spare reconnection of $(2)"
	$$($(1)_trial_orfs) run RUN_SCRIPT=$(METAL_TRIAL_SCRIPTS)/reconnect.tcl RUN_LOG_NAME_STEM=1_reconnect \
	  METAL_TRIAL_LIST=$$($(1)_TRIAL_LIST)
	grep -q '^reconnect: finished' $$($(1)_TRIAL)/logs/1_reconnect.log
	@touch $$@

# Route the touched nets in a scratch session that holds every other wire, then splice their wiring into the DEF
$$($(1)_TRIAL)/stamps/route.stamp: $$($(1)_TRIAL)/stamps/reconnect.done flow-force
	$$(call flow_stamp,$$@,$$($(1)_TRIAL)/stamps/reconnect.stamp $(METAL_TRIAL_ROUTE),$$(FLOW_TOOLS))

$$($(1)_TRIAL)/stamps/route.done: $$($(1)_TRIAL)/stamps/route.stamp
	@echo "metal trial: routing of the touched nets of $(2)"
	$$($(1)_trial_orfs) run RUN_SCRIPT=$(FLOW_ROOT)/eco/scripts/route_nets.tcl RUN_LOG_NAME_STEM=2_route \
	  ECO_DIR=$$($(1)_TRIAL)
	grep -q '^eco: finished routing' $$($(1)_TRIAL)/logs/2_route.log
	python3 $(FLOW_ROOT)/eco/splice_routes.py --start $$($(1)_TRIAL)/start.def --placed $$($(1)_TRIAL)/placed.def \
	  --routed $$($(1)_TRIAL)/scratch_routed.def --touched $$($(1)_TRIAL)/touched_nets.txt \
	  --out $$($(1)_TRIAL)/routed.def 2>&1 | tee $$($(1)_TRIAL)/logs/2_splice.log; test $$$${PIPESTATUS[0]} -eq 0
	grep -q '^splice: cells added 0 (), removed 0 (), changed in place 0$$$$' $$($(1)_TRIAL)/logs/2_splice.log
	@touch $$@

# Extract and time the start and the trial alike, then stream the trial's GDS
$$($(1)_TRIAL)/stamps/final.stamp: $$($(1)_TRIAL)/stamps/route.done flow-force
	$$(call flow_stamp,$$@,$$($(1)_TRIAL)/stamps/route.stamp $(METAL_TRIAL_SCRIPTS)/timing.tcl $(FLOW_ROOT)/flow/gds_dates.py,$$(FLOW_TOOLS))

$$($(1)_TRIAL)/stamps/final.done: $$($(1)_TRIAL)/stamps/final.stamp
	@echo "metal trial: extraction, timing and GDS of $(2)"
	$$($(1)_trial_orfs) run RUN_SCRIPT=$(METAL_TRIAL_SCRIPTS)/timing.tcl RUN_LOG_NAME_STEM=3_timing_start \
	  METAL_TIMING_DEF=$$($(1)_TRIAL)/start.def METAL_TIMING_NAME=start METAL_TIMING_WRITE=0
	grep -q '^metal timing: finished with the start layout' $$($(1)_TRIAL)/logs/3_timing_start.log
	$$($(1)_trial_orfs) run RUN_SCRIPT=$(METAL_TRIAL_SCRIPTS)/timing.tcl RUN_LOG_NAME_STEM=3_timing_trial \
	  METAL_TIMING_DEF=$$($(1)_TRIAL)/routed.def METAL_TIMING_NAME=trial METAL_TIMING_WRITE=1
	grep -q '^metal timing: finished with the trial layout' $$($(1)_TRIAL)/logs/3_timing_trial.log
	$$($(1)_trial_orfs) do-gds
	python3 $(FLOW_ROOT)/flow/gds_dates.py $$($(1)_TRIAL)/results/6_final.gds
	for kind in def v gds spef; do cp $$($(1)_TRIAL)/results/6_final.$$$$kind $$($(1)_TRIAL)/final.$$$$kind; done
	@echo "metal trial: $(2) written to $$($(1)_TRIAL)/final.def, .v and .gds"
	@touch $$@

# Show that the reconnection fails on a list that moves a load farther from the spare than one left on the net, and
# on a list that names a cluster beyond the reach of the loads
metal-trial-$(1)-fault: $$($(1)_TRIAL)/stamps/start.done
	@echo "== metal trial reconnection of $(2) on two spoilt lists, each of which must fail"
	rm -rf $$($(1)_TRIAL)/fault && mkdir -p $$($(1)_TRIAL)/fault/nearest $$($(1)_TRIAL)/fault/reach
	sed -e '$(6)' $$($(1)_TRIAL_LIST) > $$($(1)_TRIAL)/fault/nearest/list.csv
	sed -e '$(7)' $$($(1)_TRIAL_LIST) > $$($(1)_TRIAL)/fault/reach/list.csv
	for spoilt in nearest reach; do \
	  ! cmp -s $$($(1)_TRIAL_LIST) $$($(1)_TRIAL)/fault/$$$$spoilt/list.csv || exit 1; \
	  cp $$($(1)_TRIAL)/start.def $$($(1)_TRIAL)/fault/$$$$spoilt/start.def; \
	done
	$$(call metal_trial_orfs,$(2),$(3),$$($(1)_TRIAL)/fault/nearest) $(4) run RUN_SCRIPT=$(METAL_TRIAL_SCRIPTS)/reconnect.tcl \
	  RUN_LOG_NAME_STEM=1_reconnect METAL_TRIAL_LIST=$$($(1)_TRIAL)/fault/nearest/list.csv \
	  > $$($(1)_TRIAL)/fault/nearest/run.log 2>&1; test $$$$? -ne 0
	grep 'FLW-0991' $$($(1)_TRIAL)/fault/nearest/logs/1_reconnect.log
	$$(call metal_trial_orfs,$(2),$(3),$$($(1)_TRIAL)/fault/reach) $(4) run RUN_SCRIPT=$(METAL_TRIAL_SCRIPTS)/reconnect.tcl \
	  RUN_LOG_NAME_STEM=1_reconnect METAL_TRIAL_LIST=$$($(1)_TRIAL)/fault/reach/list.csv \
	  > $$($(1)_TRIAL)/fault/reach/run.log 2>&1; test $$$$? -ne 0
	grep 'FLW-0995' $$($(1)_TRIAL)/fault/reach/logs/1_reconnect.log
	for spoilt in nearest reach; do \
	  ! grep -q '^reconnect: finished' $$($(1)_TRIAL)/fault/$$$$spoilt/logs/1_reconnect.log || exit 1; \
	  test ! -e $$($(1)_TRIAL)/fault/$$$$spoilt/placed.def || exit 1; \
	done
	@echo "the reconnection failed on both spoilt lists, as it must"
endef

# Partition: the faults swap a listed load for one that stays on the net, and name cluster 0, far from the loads
METAL_TRIAL_PARTITION_NEAREST = s/g_fence\[18\]\.key\[11\]/g_fence[20].key[11]/
METAL_TRIAL_PARTITION_REACH = s/spare_c11_/spare_c00_/g
$(eval $(call metal_trial_level,partition,rtf_partition,$(PARTITION_SDC),,,$(METAL_TRIAL_PARTITION_NEAREST),$(METAL_TRIAL_PARTITION_REACH)))

# Top: the partition's views are copied with the start, because the partition may be laid out again meanwhile
# The faults are those of the partition, with cluster 0 in the west margin
top_TRIAL_COPY = rm -rf $(METAL_TRIAL_BUILD)/rtf_top/partition_views && \
  cp -r $(BUILD_ROOT)/rtf_partition/views $(METAL_TRIAL_BUILD)/rtf_top/partition_views
METAL_TRIAL_TOP_NEAREST = s|_25201_/B1|_24754_/A1|
METAL_TRIAL_TOP_REACH = s/spare_c24_/spare_c00_/g
$(eval $(call metal_trial_level,top,rtf_top,$(TOP_SDC),PARTITION_VIEWS=$(METAL_TRIAL_BUILD)/rtf_top/partition_views,$(wildcard $(BUILD_ROOT)/rtf_partition/views/*),$(METAL_TRIAL_TOP_NEAREST),$(METAL_TRIAL_TOP_REACH)))
