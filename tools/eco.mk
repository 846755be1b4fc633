# Metal-only ECO of the routed top with gatesyn, laypnr and eqcheck

ECO_BUILD = $(BUILD_ROOT)/rtf_top_eco
ECO_STAMPS = $(ECO_BUILD)/stamps

# Run the stock flow's make on the ECO's own folders: $(1) folder under the ECO's build
eco_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile -f $(FLOW_ROOT)/tools/orfs.mk \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/rtf_top/config.mk WORK_HOME=$(ECO_BUILD)/$(1) \
  RESULTS_DIR=$(ECO_BUILD)/$(1)/results LOG_DIR=$(ECO_BUILD)/$(1)/logs \
  REPORTS_DIR=$(ECO_BUILD)/$(1)/reports OBJECTS_DIR=$(ECO_BUILD)/$(1)/objects \
  OPENROAD_EXE=$(LAYPNR_EXE) GATESYN_EXE=$(GATESYN_EXE) EQCHECK_EXE=$(EQCHECK_EXE) PICTURE_EXE=$(PICTURE_EXE) \
  LEVEL_SDC=$(TOP_SDC) SYNTH_DONT_USE_CELLS='$(FLOW_DONT_USE)' DONT_USE_CELLS='$(FLOW_DONT_USE_rtf_top)' \
  SHELL=/bin/bash

# Layout of the change, made of spare cells joined to the top's final layout in metal and vias alone
# The endpoints are patterns of pins or ports whose slack the timing script prints, with * in place of the $ of the
# netlist's names.
ECO_LIST ?= $(FLOW_ROOT)/eco/overflow_seen/connections.csv
ECO_LONG_LINKS ?= $(FLOW_ROOT)/eco/overflow_seen/long_links.csv
ECO_ENDPOINTS ?= u_axil_registers.s_axil_rdata[8]*/D u_probe_ingress.main_keys[23]*/D u_probe_ingress.main_keys[21]*/D u_probe_ingress.main_keys[17]*/D u_probe_ingress.main_keys[282]*/D u_probe_ingress.main_keys[19]*/D u_probe_ingress.main_keys[281]*/D
ECO_SCRIPTS = $(FLOW_ROOT)/eco/scripts
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_ROUTE = $(ECO_SCRIPTS)/route_nets.tcl $(FLOW_ROOT)/eco/splice_routes.py
ECO_START = $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.gds $(TOP_BUILD)/synth.v \
  $(TOP_RESULTS)/6_final.sdc $(TOP_BUILD)/reports/6_final.summary.txt $(TOP_BUILD)/spare_cells.csv \
  $(wildcard $(TOP_PARTITION_VIEWS)/*)
eco_layout_orfs = $(call eco_orfs,layout) PARTITION_VIEWS=$(ECO_BUILD)/partition_views ECO_DIR=$(ECO_BUILD)

.PHONY: eco-start eco-reconnect eco-route eco-final eco-views eco-reconnect-fault
eco-start: $(ECO_STAMPS)/start.done
eco-reconnect: $(ECO_STAMPS)/reconnect.done
eco-route: $(ECO_STAMPS)/route.done
eco-final: $(ECO_STAMPS)/final.done
eco-views: $(ECO_STAMPS)/views.done

# Copy the top's final layout, netlists, constraints, spare list and partition views as the start
# The copy keeps a new layout of the top or the partition from changing the ECO under way. It is taken again when the
# content of those files changes, and every step after it then runs again.
$(ECO_STAMPS)/start.stamp: $(TOP_STAMPS)/eco.done flow-force
	$(call flow_stamp,$@,$(ECO_START),rtf_top)

$(ECO_STAMPS)/start.done: $(ECO_STAMPS)/start.stamp
	@echo "flow: ECO start from the final layout of rtf_top"
	@test -f $(TOP_STAMPS)/eco.done || { echo "flow: FAIL rtf_top has no final layout yet"; exit 1; }
	mkdir -p $(ECO_BUILD) $(ECO_LAYOUT)/results $(ECO_LAYOUT)/logs
	cp $(TOP_BUILD)/final.def $(ECO_BUILD)/start.def
	cp $(TOP_BUILD)/final.v $(ECO_BUILD)/start.v
	cp $(TOP_BUILD)/final.gds $(ECO_BUILD)/start.gds
	cp $(TOP_BUILD)/synth.v $(ECO_BUILD)/start_synth.v
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_BUILD)/start.sdc
	cp $(TOP_BUILD)/reports/6_final.summary.txt $(ECO_BUILD)/start.summary.txt
	cp $(TOP_BUILD)/spare_cells.csv $(ECO_BUILD)/spare_cells.csv
	rm -rf $(ECO_BUILD)/partition_views && cp -r $(TOP_PARTITION_VIEWS) $(ECO_BUILD)/partition_views
	cmp $(ECO_BUILD)/start.def $(TOP_RESULTS)/6_final.def
	cmp $(ECO_BUILD)/start.v $(TOP_RESULTS)/6_final.v
	sha256sum $(addprefix $(ECO_BUILD)/,start.def start.v start.gds start.sdc start_synth.v spare_cells.csv) \
	  $(ECO_BUILD)/partition_views/*
	@touch $@

# Join the listed spare pins to their nets and take off the touched nets' wires
$(ECO_STAMPS)/reconnect.stamp: $(ECO_STAMPS)/start.done flow-force
	$(call flow_stamp,$@,$(ECO_STAMPS)/start.stamp $(ECO_LIST) $(ECO_LONG_LINKS) $(ECO_SCRIPTS)/reconnect.tcl $(FLOW_ROOT)/flow/rtf_top/spares.mk,$(FLOW_TOOLS))

$(ECO_STAMPS)/reconnect.done: $(ECO_STAMPS)/reconnect.stamp
	@echo "flow: ECO reconnection of rtf_top from $(ECO_LIST)"
	$(eco_layout_orfs) run RUN_SCRIPT=$(ECO_SCRIPTS)/reconnect.tcl RUN_LOG_NAME_STEM=1_reconnect ECO_LIST=$(ECO_LIST) \
	  ECO_LONG_LINKS=$(ECO_LONG_LINKS)
	tail -n 1 $(ECO_LAYOUT)/logs/1_reconnect.log | grep -q '^reconnect: finished'
	@touch $@

# Route the touched nets in a scratch session that holds every other wire, then splice their wiring into the DEF
$(ECO_STAMPS)/route.stamp: $(ECO_STAMPS)/reconnect.done flow-force
	$(call flow_stamp,$@,$(ECO_STAMPS)/reconnect.stamp $(ECO_ROUTE),$(FLOW_TOOLS))

$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.stamp
	@echo "flow: ECO routing of the touched nets of rtf_top"
	@date +%s > $@.start
	$(eco_layout_orfs) run RUN_SCRIPT=$(ECO_SCRIPTS)/route_nets.tcl RUN_LOG_NAME_STEM=2_route
	tail -n 1 $(ECO_LAYOUT)/logs/2_route.log | grep -q '^eco: finished routing'
	python3 $(FLOW_ROOT)/eco/splice_routes.py --start $(ECO_BUILD)/start.def --placed $(ECO_BUILD)/placed.def \
	  --routed $(ECO_BUILD)/scratch_routed.def --touched $(ECO_BUILD)/touched_nets.txt \
	  --out $(ECO_BUILD)/routed.def 2>&1 | tee $(ECO_LAYOUT)/logs/2_splice.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^splice: cells added 0 (), removed 0 (), changed in place 0$$' $(ECO_LAYOUT)/logs/2_splice.log
	tail -n 1 $(ECO_LAYOUT)/logs/2_splice.log | grep -q '^splice: wrote'
	@echo "flow: ECO routing of rtf_top took $$(( $$(date +%s) - $$(cat $@.start) )) s"
	@touch $@

# Extract and time the start and the ECO alike, then stream the ECO's GDS and write the final reports
ECO_TIMING = $(eco_layout_orfs) run RUN_SCRIPT=$(ECO_SCRIPTS)/timing.tcl ECO_ENDPOINTS='$(ECO_ENDPOINTS)'
$(ECO_STAMPS)/final.stamp: $(ECO_STAMPS)/route.done flow-force
	$(call flow_stamp,$@,$(ECO_STAMPS)/route.stamp $(ECO_SCRIPTS)/timing.tcl $(TOP_FINAL_SCRIPTS) $(TOP_SDC) $(FLOW_ROOT)/flow/gds_dates.py,$(FLOW_TOOLS) $(ECO_ENDPOINTS))

$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.stamp
	@echo "flow: ECO extraction, timing and GDS of rtf_top"
	@date +%s > $@.start
	$(ECO_TIMING) RUN_LOG_NAME_STEM=3_timing_start ECO_TIMING_DEF=$(ECO_BUILD)/start.def ECO_TIMING_NAME=start \
	  ECO_TIMING_WRITE=0
	tail -n 1 $(ECO_LAYOUT)/logs/3_timing_start.log | grep -q '^eco timing: finished with the start layout'
	rm -f $(addprefix $(ECO_LAYOUT)/results/6_final.,def spef sdc v odb gds)
	$(ECO_TIMING) RUN_LOG_NAME_STEM=3_timing_eco ECO_TIMING_DEF=$(ECO_BUILD)/routed.def ECO_TIMING_NAME=eco \
	  ECO_TIMING_WRITE=1
	tail -n 1 $(ECO_LAYOUT)/logs/3_timing_eco.log | grep -q '^eco timing: finished with the eco layout'
	$(eco_layout_orfs) do-gds
	python3 $(FLOW_ROOT)/flow/gds_dates.py $(ECO_LAYOUT)/results/6_final.gds
	$(eco_layout_orfs) stage-reports REPORT_STAGE=6_final REPORT_SDC=6_final.sdc REPORT_TIMING=1 REPORT_CLOCKS=1 \
	  REPORT_PARASITICS=spef REPORT_LAYOUT=0 REPORT_FRESH_SDC=$(TOP_SDC)
	grep -q '^reports: 6_final' $(ECO_LAYOUT)/logs/6_final.reports.log
	for kind in def v gds spef; do cp $(ECO_LAYOUT)/results/6_final.$$kind $(ECO_BUILD)/final.$$kind; done
	@echo "flow: ECO final layout of rtf_top took $$(( $$(date +%s) - $$(cat $@.start) )) s"
	@touch $@

# Write the ECO top's timing views, one corner a session, its abstract and the spares' power
$(ECO_STAMPS)/views.stamp: $(ECO_STAMPS)/final.done flow-force
	$(call flow_stamp,$@,$(ECO_STAMPS)/final.stamp $(TOP_VIEW_SCRIPTS),$(FLOW_TOOLS))

$(ECO_STAMPS)/views.done: $(ECO_STAMPS)/views.stamp
	@echo "flow: views of the ECO's rtf_top"
	@date +%s > $@.start
	rm -f $(ECO_LAYOUT)/results/rtf_top_*.lib $(ECO_LAYOUT)/results/rtf_top.lef
	$(eco_layout_orfs) timing-views
	for corner in slow typical fast; do \
	  tail -n 1 $(ECO_LAYOUT)/logs/7_view_$$corner.log | grep -q "^views: wrote .*/rtf_top_$$corner.lib" || exit 1; \
	done
	$(eco_layout_orfs) abstract-view
	tail -n 1 $(ECO_LAYOUT)/logs/7_view_abstract.log | grep -q '^views: wrote .*/rtf_top.lef'
	$(eco_layout_orfs) spare-power
	rm -rf $(ECO_BUILD)/views && mkdir -p $(ECO_BUILD)/views
	cp $(addprefix $(ECO_LAYOUT)/results/rtf_top,.lef _slow.lib _typical.lib _fast.lib) $(ECO_BUILD)/views/
	cp $(ECO_LAYOUT)/results/6_final.gds $(ECO_BUILD)/views/rtf_top.gds
	@echo "flow: views of the ECO's rtf_top took $$(( $$(date +%s) - $$(cat $@.start) )) s"
	@touch $@

# Show that the reconnection stops on a list with an output given as an input, on one with a wrong kind, on one with
# spares far from the nets and on a long link listed shorter than it is, and that none of them writes a layout
# An expression that leaves the list unchanged fails the target too, so a new list may need expressions of its own.
ECO_FAULT_PIN ?= 0,/,output,/s//,input,/
ECO_FAULT_KIND ?= 2s/^\([^,]*\),[^,]*,/\1,AO333,/
# The reach fault moves the read term's gates from cluster 3, beside the read data register, to cluster 14 at the
# spine's east end.
ECO_FAULT_REACH ?= s/spare_c03_/spare_c14_/g
ECO_FAULT = $(ECO_BUILD)/fault
eco-reconnect-fault: $(ECO_STAMPS)/start.done
	@echo "== ECO reconnection on three spoilt lists, each of which must fail"
	rm -rf $(ECO_FAULT) && mkdir -p $(addprefix $(ECO_FAULT)/,pin kind reach)
	sed -e '$(ECO_FAULT_PIN)' $(ECO_LIST) > $(ECO_FAULT)/pin/list.csv
	sed -e '$(ECO_FAULT_KIND)' $(ECO_LIST) > $(ECO_FAULT)/kind/list.csv
	sed -e '$(ECO_FAULT_REACH)' $(ECO_LIST) > $(ECO_FAULT)/reach/list.csv
	for fault in pin:1106 kind:1103 reach:1121; do \
	  spoilt=$${fault%:*}; folder=$(ECO_FAULT)/$$spoilt; \
	  echo "ECO reconnection on the $$spoilt list, which must stop with FLW-$${fault#*:}"; \
	  ! cmp -s $(ECO_LIST) $$folder/list.csv || { echo "the $$spoilt expression left the list as it was"; exit 1; }; \
	  diff $(ECO_LIST) $$folder/list.csv; \
	  ln -s $(ECO_BUILD)/start.def $(ECO_BUILD)/spare_cells.csv $$folder/; \
	  $(call eco_orfs,fault/$$spoilt) PARTITION_VIEWS=$(ECO_BUILD)/partition_views run \
	    RUN_SCRIPT=$(ECO_SCRIPTS)/reconnect.tcl RUN_LOG_NAME_STEM=1_reconnect ECO_DIR=$$folder \
	    ECO_LIST=$$folder/list.csv ECO_LONG_LINKS=$(ECO_LONG_LINKS) > $$folder/run.log 2>&1; test $$? -ne 0 || exit 1; \
	  grep "^\[ERROR FLW-$${fault#*:}\]" $$folder/logs/1_reconnect.log || exit 1; \
	  ! grep -q '^reconnect: finished' $$folder/logs/1_reconnect.log || exit 1; \
	  test ! -e $$folder/placed.def || exit 1; \
	done
	@echo "ECO reconnection with the first long link listed 10 um short, which must stop with FLW-1124"
	mkdir -p $(ECO_FAULT)/long && ln -s $(ECO_BUILD)/start.def $(ECO_BUILD)/spare_cells.csv $(ECO_FAULT)/long/
	awk -F, -v OFS=, 'FNR == 2 { $$3 = $$3 - 10 } { print }' $(ECO_LONG_LINKS) > $(ECO_FAULT)/long/long_links.csv
	! cmp -s $(ECO_LONG_LINKS) $(ECO_FAULT)/long/long_links.csv
	$(call eco_orfs,fault/long) PARTITION_VIEWS=$(ECO_BUILD)/partition_views run RUN_SCRIPT=$(ECO_SCRIPTS)/reconnect.tcl \
	  RUN_LOG_NAME_STEM=1_reconnect ECO_DIR=$(ECO_FAULT)/long ECO_LIST=$(ECO_LIST) \
	  ECO_LONG_LINKS=$(ECO_FAULT)/long/long_links.csv > $(ECO_FAULT)/long/run.log 2>&1; test $$? -ne 0
	grep "^\[ERROR FLW-1124\]" $(ECO_FAULT)/long/logs/1_reconnect.log
	test ! -e $(ECO_FAULT)/long/placed.def
	@echo "the reconnection failed on all three spoilt lists and on the short long link, as it must"

# Show that the timing script stops on an endpoint that names nothing, on one with no timed path (a spare's tied
# input), and on the start timed at 800 ps in place of 888.9 ps
ECO_TIMING_FAULT = $(ECO_BUILD)/timing_fault
.PHONY: eco-timing-fault
eco-timing-fault: $(ECO_STAMPS)/reconnect.done
	@echo "== ECO timing of the start on three spoilt settings, each of which must fail"
	rm -rf $(ECO_TIMING_FAULT) && mkdir -p $(addprefix $(ECO_TIMING_FAULT)/,missing untimed period)
	sed -e 's/set core_period 888.9$$/set core_period 800.0/' $(TOP_SDC) > $(ECO_TIMING_FAULT)/period/rtf_top.sdc
	! cmp -s $(TOP_SDC) $(ECO_TIMING_FAULT)/period/rtf_top.sdc
	for fault in missing:1132:no_such_cell/D:$(TOP_SDC) untimed:1131:spare_c00_buf_1/A:$(TOP_SDC) \
	  period:1133::$(ECO_TIMING_FAULT)/period/rtf_top.sdc; do \
	  IFS=: read spoilt number endpoint constraints <<< "$$fault"; folder=$(ECO_TIMING_FAULT)/$$spoilt; \
	  echo "ECO timing with the $$spoilt fault, which must stop with FLW-$$number"; \
	  ln -s $(ECO_BUILD)/start.sdc $(ECO_BUILD)/touched_nets.txt $$folder/; \
	  $(call eco_orfs,timing_fault/$$spoilt) PARTITION_VIEWS=$(ECO_BUILD)/partition_views LEVEL_SDC=$$constraints \
	    run RUN_SCRIPT=$(ECO_SCRIPTS)/timing.tcl RUN_LOG_NAME_STEM=3_timing_start ECO_DIR=$$folder \
	    ECO_TIMING_DEF=$(ECO_BUILD)/start.def ECO_TIMING_NAME=start ECO_TIMING_WRITE=0 ECO_ENDPOINTS=$$endpoint \
	    > $$folder/run.log 2>&1; test $$? -ne 0 || exit 1; \
	  grep "^\[ERROR FLW-$$number\]" $$folder/logs/3_timing_start.log || exit 1; \
	  ! grep -q '^eco timing: finished' $$folder/logs/3_timing_start.log || exit 1; \
	done
	@echo "the timing script failed on all three spoilt settings, as it must"
