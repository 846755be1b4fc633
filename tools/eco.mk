# Metal-only ECO of each level's final layout with laypnr

ECO_ROOT = $(BUILD_ROOT)/eco
ECO_SCRIPTS = $(FLOW_ROOT)/eco/scripts
ECO_ROUTE = $(ECO_SCRIPTS)/route_nets.tcl $(FLOW_ROOT)/eco/splice_routes.py
ECO_TRIAL_GENERATOR = $(FLOW_ROOT)/eco/trial_list.py
ECO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
ECO_LEFS = $(wildcard $(ECO_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) $(ECO_LEF_DIR)/fakeram_256x64.lef

# Time every ECO at the grade that the layouts are built at, and the timing fault below the faster grade
# The constraints take clk_core's period from CORE_PERIOD_PS, which the stock flow's settings also export, so every
# run below gives it on the command line, where it wins.
ECO_PERIOD_PS ?= 800
ECO_FAULT_PERIOD_PS ?= 700

# Run the stock flow's make on a folder of a level's ECO: $(1) level, $(2) constraints, $(3) folder
eco_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile -f $(FLOW_ROOT)/tools/orfs.mk \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(3) \
  RESULTS_DIR=$(3)/results LOG_DIR=$(3)/logs REPORTS_DIR=$(3)/reports OBJECTS_DIR=$(3)/objects \
  OPENROAD_EXE=$(LAYPNR_EXE) GATESYN_EXE=$(GATESYN_EXE) EQCHECK_EXE=$(EQCHECK_EXE) PICTURE_EXE=$(PICTURE_EXE) \
  LEVEL_SDC=$(2) SYNTH_DONT_USE_CELLS='$(FLOW_DONT_USE)' DONT_USE_CELLS='$(or $(FLOW_DONT_USE_$(1)),$(FLOW_DONT_USE))' \
  SHELL=/bin/bash

# Spoil a list for the fault runs: an output given as an input, and a wrong kind on the first row
# An expression that leaves the list unchanged fails the fault run.
ECO_FAULT_PIN ?= 0,/,output,/s//,input,/
ECO_FAULT_KIND ?= 2s/^\([^,]*\),[^,]*,/\1,AO333,/

# ECO rules of one level: $(1) target suffix, $(2) level, $(3) constraints, $(4) more settings for the stock flow,
# $(5) more files of the start, $(6) commands that copy them, $(7) patterns of the registers that pick the trial
# The start copies the level's final layout, so that a new layout of the level, which may start at any time, does not
# change an ECO under way. Each step runs again when the content of its inputs changes, and every step after it then
# runs again. Each step must also end on its own last log line, so that a session that stops early without an error
# status does not pass.
define eco_level
$(1)_SPARE_ECO = $(ECO_ROOT)/$(2)
$(1)_ECO_STAMPS = $(ECO_ROOT)/$(2)/stamps
$(1)_ECO_LAYOUT = $(ECO_ROOT)/$(2)/layout
$(1)_ECO_REACH := $$(shell sed -n 's/^export SPARE_REACH_UM *= *//p' $(FLOW_ROOT)/flow/$(2)/spares.mk)
$(1)_ECO_START = $(addprefix $(BUILD_ROOT)/$(2)/,final.def final.v final.gds synth.v results/6_final.sdc \
  reports/6_final.summary.txt spare_cells.csv) $(5)

# The generated one-spare trial is the ECO's change unless a list of a change is given
ECO_LIST_$(2) ?= $$($(1)_SPARE_ECO)/trial/list.csv
ECO_LONG_LINKS_$(2) ?= $$($(1)_SPARE_ECO)/trial/long_links.csv
ECO_ENDPOINTS_$(2) ?= $$($(1)_SPARE_ECO)/trial/endpoints.txt
$(1)_eco_orfs = $$(call eco_orfs,$(2),$(3),$$($(1)_SPARE_ECO)/layout) $(4) ECO_DIR=$$($(1)_SPARE_ECO) \
  CORE_PERIOD_PS=$$(ECO_PERIOD_PS)
$(1)_eco_timing = $$($(1)_eco_orfs) run RUN_SCRIPT=$(ECO_SCRIPTS)/timing.tcl \
  ECO_ENDPOINTS="$$$$(cat $$(ECO_ENDPOINTS_$(2)))"

.PHONY: eco-$(1)-start eco-$(1)-list eco-$(1)-reconnect eco-$(1)-route eco-$(1)-final eco-$(1)-views
eco-$(1)-start: $$($(1)_ECO_STAMPS)/start.done
eco-$(1)-list: $$($(1)_ECO_STAMPS)/list.done
eco-$(1)-reconnect: $$($(1)_ECO_STAMPS)/reconnect.done
eco-$(1)-route: $$($(1)_ECO_STAMPS)/route.done
eco-$(1)-final: $$($(1)_ECO_STAMPS)/final.done
eco-$(1)-views: $$($(1)_ECO_STAMPS)/views.done

# Copy the level's final layout, netlists, constraints and spare list as the start
$$($(1)_ECO_STAMPS)/start.stamp: $(BUILD_ROOT)/$(2)/stamps/eco.done flow-force
	$$(call flow_stamp,$$@,$$($(1)_ECO_START),$(2))

$$($(1)_ECO_STAMPS)/start.done: $$($(1)_ECO_STAMPS)/start.stamp
	@echo "eco: start of $(2) from its final layout"
	@test -f $(BUILD_ROOT)/$(2)/stamps/eco.done || { echo "eco: FAIL $(2) has no final layout yet"; exit 1; }
	mkdir -p $$($(1)_ECO_LAYOUT)/results $$($(1)_ECO_LAYOUT)/logs
	cp $(BUILD_ROOT)/$(2)/final.def $$($(1)_SPARE_ECO)/start.def
	cp $(BUILD_ROOT)/$(2)/final.v $$($(1)_SPARE_ECO)/start.v
	cp $(BUILD_ROOT)/$(2)/final.gds $$($(1)_SPARE_ECO)/start.gds
	cp $(BUILD_ROOT)/$(2)/synth.v $$($(1)_SPARE_ECO)/start_synth.v
	cp $(BUILD_ROOT)/$(2)/results/6_final.sdc $$($(1)_SPARE_ECO)/start.sdc
	cp $(BUILD_ROOT)/$(2)/reports/6_final.summary.txt $$($(1)_SPARE_ECO)/start.summary.txt
	cp $(BUILD_ROOT)/$(2)/spare_cells.csv $$($(1)_SPARE_ECO)/spare_cells.csv
	$(6)
	cmp $$($(1)_SPARE_ECO)/start.def $(BUILD_ROOT)/$(2)/results/6_final.def
	cmp $$($(1)_SPARE_ECO)/start.v $(BUILD_ROOT)/$(2)/results/6_final.v
	cd $$($(1)_SPARE_ECO) && sha256sum start.def start.v start.gds start.sdc start_synth.v spare_cells.csv
	@touch $$@

# Pick the one-spare trial from the start layout: the spare buffer nearest a named register whose D net has several
# loads, half of which it takes, within the spare rules' reach, and a copy on a far spare for the fault runs
$$($(1)_ECO_STAMPS)/list.stamp: $$($(1)_ECO_STAMPS)/start.done flow-force
	$$(call flow_stamp,$$@,$$($(1)_ECO_STAMPS)/start.stamp $(ECO_TRIAL_GENERATOR) $(FLOW_ROOT)/flow/$(2)/spares.mk,$(7) $$($(1)_ECO_REACH))

$$($(1)_ECO_STAMPS)/list.done: $$($(1)_ECO_STAMPS)/list.stamp
	@echo "eco: one-spare trial list of $(2)"
	rm -rf $$($(1)_SPARE_ECO)/trial
	python3 $(ECO_TRIAL_GENERATOR) --def $$($(1)_SPARE_ECO)/start.def --spares $$($(1)_SPARE_ECO)/spare_cells.csv \
	  $$(addprefix --lef ,$(ECO_LEFS)) $(foreach pattern,$(7),--register '$(pattern)') \
	  --reach '$$($(1)_ECO_REACH)' --out $$($(1)_SPARE_ECO)/trial 2>&1 | tee $$($(1)_SPARE_ECO)/trial.log; \
	  test $$$${PIPESTATUS[0]} -eq 0
	cat $$($(1)_SPARE_ECO)/trial/list.csv
	@touch $$@

# Join the listed spare pins to their nets and take off the touched nets' wires
$$($(1)_ECO_STAMPS)/reconnect.stamp: $$($(1)_ECO_STAMPS)/list.done flow-force
	$$(call flow_stamp,$$@,$$($(1)_ECO_STAMPS)/list.stamp $$(ECO_LIST_$(2)) $$(ECO_LONG_LINKS_$(2)) $(ECO_SCRIPTS)/reconnect.tcl $(FLOW_ROOT)/flow/$(2)/spares.mk,$$(FLOW_TOOLS))

$$($(1)_ECO_STAMPS)/reconnect.done: $$($(1)_ECO_STAMPS)/reconnect.stamp
	@echo "eco: reconnection of $(2) from $$(ECO_LIST_$(2))"
	$$($(1)_eco_orfs) run RUN_SCRIPT=$(ECO_SCRIPTS)/reconnect.tcl RUN_LOG_NAME_STEM=1_reconnect \
	  ECO_LIST=$$(ECO_LIST_$(2)) ECO_LONG_LINKS=$$(ECO_LONG_LINKS_$(2))
	tail -n 1 $$($(1)_ECO_LAYOUT)/logs/1_reconnect.log | grep -q '^reconnect: finished'
	@touch $$@

# Route the touched nets in a scratch session that holds every other wire, then splice their wiring into the DEF
$$($(1)_ECO_STAMPS)/route.stamp: $$($(1)_ECO_STAMPS)/reconnect.done flow-force
	$$(call flow_stamp,$$@,$$($(1)_ECO_STAMPS)/reconnect.stamp $(ECO_ROUTE),$$(FLOW_TOOLS))

$$($(1)_ECO_STAMPS)/route.done: $$($(1)_ECO_STAMPS)/route.stamp
	@echo "eco: routing of the touched nets of $(2)"
	@date +%s > $$@.start
	$$($(1)_eco_orfs) run RUN_SCRIPT=$(ECO_SCRIPTS)/route_nets.tcl RUN_LOG_NAME_STEM=2_route
	tail -n 1 $$($(1)_ECO_LAYOUT)/logs/2_route.log | grep -q '^eco: finished routing'
	python3 $(FLOW_ROOT)/eco/splice_routes.py --start $$($(1)_SPARE_ECO)/start.def --placed $$($(1)_SPARE_ECO)/placed.def \
	  --routed $$($(1)_SPARE_ECO)/scratch_routed.def --touched $$($(1)_SPARE_ECO)/touched_nets.txt \
	  --out $$($(1)_SPARE_ECO)/routed.def 2>&1 | tee $$($(1)_ECO_LAYOUT)/logs/2_splice.log; test $$$${PIPESTATUS[0]} -eq 0
	grep -q '^splice: cells added 0 (), removed 0 (), changed in place 0$$$$' $$($(1)_ECO_LAYOUT)/logs/2_splice.log
	tail -n 1 $$($(1)_ECO_LAYOUT)/logs/2_splice.log | grep -q '^splice: wrote'
	@echo "eco: routing of $(2) took $$$$(( $$$$(date +%s) - $$$$(cat $$@.start) )) s"
	@touch $$@

# Extract and time the start and the ECO alike, then stream the ECO's GDS and write the final reports
$$($(1)_ECO_STAMPS)/final.stamp: $$($(1)_ECO_STAMPS)/route.done flow-force
	$$(call flow_stamp,$$@,$$($(1)_ECO_STAMPS)/route.stamp $$(ECO_ENDPOINTS_$(2)) $(ECO_SCRIPTS)/timing.tcl $(3) $(FLOW_ROOT)/flow/gds_dates.py,$$(FLOW_TOOLS) $$(ECO_PERIOD_PS))

$$($(1)_ECO_STAMPS)/final.done: $$($(1)_ECO_STAMPS)/final.stamp
	@echo "eco: extraction, timing and GDS of $(2) with clk_core at $$(ECO_PERIOD_PS) ps"
	@date +%s > $$@.start
	$$($(1)_eco_timing) RUN_LOG_NAME_STEM=3_timing_start ECO_TIMING_DEF=$$($(1)_SPARE_ECO)/start.def ECO_TIMING_NAME=start \
	  ECO_TIMING_WRITE=0
	tail -n 1 $$($(1)_ECO_LAYOUT)/logs/3_timing_start.log | grep -q '^eco timing: finished with the start layout'
	rm -f $$(addprefix $$($(1)_ECO_LAYOUT)/results/6_final.,def spef sdc v odb gds)
	$$($(1)_eco_timing) RUN_LOG_NAME_STEM=3_timing_eco ECO_TIMING_DEF=$$($(1)_SPARE_ECO)/routed.def ECO_TIMING_NAME=eco \
	  ECO_TIMING_WRITE=1
	tail -n 1 $$($(1)_ECO_LAYOUT)/logs/3_timing_eco.log | grep -q '^eco timing: finished with the eco layout'
	$$($(1)_eco_orfs) do-gds
	python3 $(FLOW_ROOT)/flow/gds_dates.py $$($(1)_ECO_LAYOUT)/results/6_final.gds
	$$($(1)_eco_orfs) stage-reports REPORT_STAGE=6_final REPORT_SDC=6_final.sdc REPORT_TIMING=1 REPORT_CLOCKS=1 \
	  REPORT_PARASITICS=spef REPORT_LAYOUT=0 REPORT_FRESH_SDC=$(3)
	grep -q '^reports: 6_final' $$($(1)_ECO_LAYOUT)/logs/6_final.reports.log
	for kind in def v gds spef; do cp $$($(1)_ECO_LAYOUT)/results/6_final.$$$$kind $$($(1)_SPARE_ECO)/final.$$$$kind; done
	@echo "eco: final layout of $(2) took $$$$(( $$$$(date +%s) - $$$$(cat $$@.start) )) s"
	@touch $$@

# Write the ECO's timing views, one corner a session, its abstract and the spares' power
$$($(1)_ECO_STAMPS)/views.stamp: $$($(1)_ECO_STAMPS)/final.done flow-force
	$$(call flow_stamp,$$@,$$($(1)_ECO_STAMPS)/final.stamp $(addprefix $(FLOW_ROOT)/flow/scripts/,timing_view.tcl abstract_view.tcl spare_power.tcl) $(FLOW_ROOT)/constraints/$(2)_views.sdc $(3),$$(FLOW_TOOLS) $$(ECO_PERIOD_PS))

$$($(1)_ECO_STAMPS)/views.done: $$($(1)_ECO_STAMPS)/views.stamp
	@echo "eco: views of $(2)"
	@date +%s > $$@.start
	rm -f $$($(1)_ECO_LAYOUT)/results/$(2)_*.lib $$($(1)_ECO_LAYOUT)/results/$(2).lef
	$$($(1)_eco_orfs) timing-views
	for corner in slow typical fast; do \
	  tail -n 1 $$($(1)_ECO_LAYOUT)/logs/7_view_$$$$corner.log | grep -q "^views: wrote .*/$(2)_$$$$corner.lib" || exit 1; \
	done
	$$($(1)_eco_orfs) abstract-view
	tail -n 1 $$($(1)_ECO_LAYOUT)/logs/7_view_abstract.log | grep -q '^views: wrote .*/$(2).lef'
	$$($(1)_eco_orfs) spare-power
	rm -rf $$($(1)_SPARE_ECO)/views && mkdir -p $$($(1)_SPARE_ECO)/views
	cp $$(addprefix $$($(1)_ECO_LAYOUT)/results/$(2),.lef _slow.lib _typical.lib _fast.lib) $$($(1)_SPARE_ECO)/views/
	cp $$($(1)_ECO_LAYOUT)/results/6_final.gds $$($(1)_SPARE_ECO)/views/$(2).gds
	@echo "eco: views of $(2) took $$$$(( $$$$(date +%s) - $$$$(cat $$@.start) )) s"
	@touch $$@

# Show that the reconnection stops on the trial with an output given as an input, with a wrong kind, on the far
# copy without its long links and on the far copy with its first long link listed 10 um short, and that none of them
# writes a layout
# The far copy with its true long links must pass, so that the last two stop on the spoilt input alone.
.PHONY: eco-$(1)-reconnect-fault
eco-$(1)-reconnect-fault: $$($(1)_ECO_STAMPS)/list.done
	@echo "== reconnection of $(2) on four spoilt lists, each of which must fail"
	rm -rf $$($(1)_SPARE_ECO)/fault && mkdir -p $$(addprefix $$($(1)_SPARE_ECO)/fault/,pin kind reach long far)
	sed -e '$$(ECO_FAULT_PIN)' $$($(1)_SPARE_ECO)/trial/list.csv > $$($(1)_SPARE_ECO)/fault/pin/list.csv
	sed -e '$$(ECO_FAULT_KIND)' $$($(1)_SPARE_ECO)/trial/list.csv > $$($(1)_SPARE_ECO)/fault/kind/list.csv
	cp $$($(1)_SPARE_ECO)/trial/long_links.csv $$($(1)_SPARE_ECO)/fault/pin/long_links.csv
	cp $$($(1)_SPARE_ECO)/trial/long_links.csv $$($(1)_SPARE_ECO)/fault/kind/long_links.csv
	cp $$($(1)_SPARE_ECO)/trial/far_list.csv $$($(1)_SPARE_ECO)/fault/reach/list.csv
	head -n 1 $$($(1)_SPARE_ECO)/trial/far_long_links.csv > $$($(1)_SPARE_ECO)/fault/reach/long_links.csv
	cp $$($(1)_SPARE_ECO)/trial/far_list.csv $$($(1)_SPARE_ECO)/fault/long/list.csv
	awk -F, -v OFS=, 'FNR == 2 { $$$$3 = sprintf("%.1f", $$$$3 - 10) } { print }' $$($(1)_SPARE_ECO)/trial/far_long_links.csv \
	  > $$($(1)_SPARE_ECO)/fault/long/long_links.csv
	cp $$($(1)_SPARE_ECO)/trial/far_list.csv $$($(1)_SPARE_ECO)/trial/far_long_links.csv $$($(1)_SPARE_ECO)/fault/far/
	mv $$($(1)_SPARE_ECO)/fault/far/far_list.csv $$($(1)_SPARE_ECO)/fault/far/list.csv
	mv $$($(1)_SPARE_ECO)/fault/far/far_long_links.csv $$($(1)_SPARE_ECO)/fault/far/long_links.csv
	! cmp -s $$($(1)_SPARE_ECO)/trial/list.csv $$($(1)_SPARE_ECO)/fault/pin/list.csv
	! cmp -s $$($(1)_SPARE_ECO)/trial/list.csv $$($(1)_SPARE_ECO)/fault/kind/list.csv
	test "$$$$(wc -l < $$($(1)_SPARE_ECO)/fault/far/long_links.csv)" -ge 2
	! cmp -s $$($(1)_SPARE_ECO)/fault/far/long_links.csv $$($(1)_SPARE_ECO)/fault/long/long_links.csv
	for fault in pin:1106 kind:1103 reach:1121 long:1124 far:0; do \
	  spoilt=$$$${fault%:*}; number=$$$${fault#*:}; folder=$$($(1)_SPARE_ECO)/fault/$$$$spoilt; \
	  ln -s $$($(1)_SPARE_ECO)/start.def $$($(1)_SPARE_ECO)/spare_cells.csv $$$$folder/; \
	  diff $$($(1)_SPARE_ECO)/trial/list.csv $$$$folder/list.csv; \
	  cat $$$$folder/long_links.csv; \
	  if [ $$$$number = 0 ]; then \
	    echo "reconnection of $(2) on the far copy with its long links, which must pass"; \
	    $$(call eco_orfs,$(2),$(3),$$$$folder) $(4) CORE_PERIOD_PS=$$(ECO_PERIOD_PS) run \
	      RUN_SCRIPT=$(ECO_SCRIPTS)/reconnect.tcl RUN_LOG_NAME_STEM=1_reconnect ECO_DIR=$$$$folder \
	      ECO_LIST=$$$$folder/list.csv ECO_LONG_LINKS=$$$$folder/long_links.csv > $$$$folder/run.log 2>&1 || exit 1; \
	    tail -n 1 $$$$folder/logs/1_reconnect.log | grep '^reconnect: finished' || exit 1; \
	    grep 'a listed link$$$$' $$$$folder/logs/1_reconnect.log || exit 1; \
	    continue; \
	  fi; \
	  echo "reconnection of $(2) on the $$$$spoilt list, which must stop with FLW-$$$$number"; \
	  $$(call eco_orfs,$(2),$(3),$$$$folder) $(4) CORE_PERIOD_PS=$$(ECO_PERIOD_PS) run \
	    RUN_SCRIPT=$(ECO_SCRIPTS)/reconnect.tcl RUN_LOG_NAME_STEM=1_reconnect ECO_DIR=$$$$folder \
	    ECO_LIST=$$$$folder/list.csv ECO_LONG_LINKS=$$$$folder/long_links.csv > $$$$folder/run.log 2>&1; \
	    test $$$$? -ne 0 || exit 1; \
	  grep "^\[ERROR FLW-$$$$number\]" $$$$folder/logs/1_reconnect.log || exit 1; \
	  ! grep -q '^reconnect: finished' $$$$folder/logs/1_reconnect.log || exit 1; \
	  test ! -e $$$$folder/placed.def -a ! -e $$$$folder/touched_nets.txt || exit 1; \
	done
	@echo "the reconnection of $(2) failed on all four spoilt lists and passed the far copy, as it must"

# Show that the timing script stops on an endpoint that names nothing, on one with no timed path (a spare's tied
# input), and on the start timed with clk_core below the faster grade
# The final step timed the same start at $(ECO_PERIOD_PS) ps and passed, so the last run stops on the period alone.
.PHONY: eco-$(1)-timing-fault
eco-$(1)-timing-fault: $$($(1)_ECO_STAMPS)/final.done
	@echo "== timing of the start of $(2) on three spoilt settings, each of which must fail"
	rm -rf $$($(1)_SPARE_ECO)/timing_fault && mkdir -p $$(addprefix $$($(1)_SPARE_ECO)/timing_fault/,missing untimed period)
	for fault in missing:1132:no_such_cell/D:$$(ECO_PERIOD_PS) untimed:1131:spare_c00_inv_0/A:$$(ECO_PERIOD_PS) \
	  period:1133::$$(ECO_FAULT_PERIOD_PS); do \
	  IFS=: read spoilt number endpoint period <<< "$$$$fault"; folder=$$($(1)_SPARE_ECO)/timing_fault/$$$$spoilt; \
	  echo "timing of $(2) with the $$$$spoilt fault, clk_core at $$$$period ps, which must stop with FLW-$$$$number"; \
	  ln -s $$($(1)_SPARE_ECO)/start.sdc $$($(1)_SPARE_ECO)/touched_nets.txt $$$$folder/; \
	  $$(call eco_orfs,$(2),$(3),$$$$folder) $(4) CORE_PERIOD_PS=$$$$period run RUN_SCRIPT=$(ECO_SCRIPTS)/timing.tcl \
	    RUN_LOG_NAME_STEM=3_timing_start ECO_DIR=$$$$folder ECO_TIMING_DEF=$$($(1)_SPARE_ECO)/start.def \
	    ECO_TIMING_NAME=start ECO_TIMING_WRITE=0 ECO_ENDPOINTS=$$$$endpoint > $$$$folder/run.log 2>&1; \
	    test $$$$? -ne 0 || exit 1; \
	  grep "^eco timing: clk_core at $$$$period ps" $$$$folder/logs/3_timing_start.log || exit 1; \
	  grep "^\[ERROR FLW-$$$$number\]" $$$$folder/logs/3_timing_start.log || exit 1; \
	  ! grep -q '^eco timing: finished' $$$$folder/logs/3_timing_start.log || exit 1; \
	  test ! -e $$$$folder/results/6_final.def || exit 1; \
	done
	@echo "the timing script of $(2) failed on all three spoilt settings, as it must"
endef

# Partition: the trial splits a fence key bit, a data net that fans out to the fence registers
ECO_PARTITION_REGISTERS ?= u_fence_index.g_fence[*].key[*]
$(eval $(call eco_level,partition,rtf_partition,$(PARTITION_SDC),,,,$(ECO_PARTITION_REGISTERS)))

# Top: the partition's views are copied with the start, because the partition may be laid out again meanwhile
# The trial splits the D net of a build ingress or spine register, whichever has a free spare buffer nearest. Run
# top-44 has none in reach of a build ingress register's D net, and picks the spine's column_valid[1].
ECO_TOP_REGISTERS ?= u_build_ingress.run_data[*] u_spine.*
eco_top_copy = rm -rf $(ECO_ROOT)/rtf_top/partition_views && cp -r $(TOP_PARTITION_VIEWS) $(ECO_ROOT)/rtf_top/partition_views && \
  sha256sum $(ECO_ROOT)/rtf_top/partition_views/*
$(eval $(call eco_level,top,rtf_top,$(TOP_SDC),PARTITION_VIEWS=$(ECO_ROOT)/rtf_top/partition_views,$(addprefix $(TOP_PARTITION_VIEWS)/rtf_partition,.lef .gds _slow.lib _typical.lib _fast.lib),$(eco_top_copy),$(ECO_TOP_REGISTERS)))

# Run the fault runs of both levels
.PHONY: eco-reconnect-fault eco-timing-fault
eco-reconnect-fault: eco-partition-reconnect-fault eco-top-reconnect-fault
eco-timing-fault: eco-partition-timing-fault eco-top-timing-fault
