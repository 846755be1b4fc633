# Functional ECO of the routed top with gatesyn, laypnr and eqcheck

ECO_BUILD = $(BUILD_ROOT)/rtf_top_eco
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_SOURCES = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard $(FLOW_ROOT)/eco/*.patch))
ECO_SOURCE_FILES = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv $(FLOW_ROOT)/tb/*.sv $(FLOW_ROOT)/tb/*/*.sv \
  $(FLOW_ROOT)/model/*.py))
ECO_RTL = $(patsubst $(FLOW_ROOT)/%,$(ECO_SOURCES)/%,$(FLOW_RTL))

# Run the stock flow's make on the ECO's own folders: $(1) folder under the ECO's build
eco_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile -f $(FLOW_ROOT)/tools/orfs.mk \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/rtf_top/config.mk WORK_HOME=$(ECO_BUILD)/$(1) \
  RESULTS_DIR=$(ECO_BUILD)/$(1)/results LOG_DIR=$(ECO_BUILD)/$(1)/logs \
  REPORTS_DIR=$(ECO_BUILD)/$(1)/reports OBJECTS_DIR=$(ECO_BUILD)/$(1)/objects \
  OPENROAD_EXE=$(LAYPNR_EXE) GATESYN_EXE=$(GATESYN_EXE) EQCHECK_EXE=$(EQCHECK_EXE) PICTURE_EXE=$(PICTURE_EXE) \
  LEVEL_SDC=$(TOP_SDC) SYNTH_DONT_USE_CELLS='$(FLOW_DONT_USE)' DONT_USE_CELLS='$(FLOW_DONT_USE_rtf_top)' \
  SHELL=/bin/bash

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_STAMPS)/sources.done
eco-synth: $(ECO_STAMPS)/synth.done

# Copy the RTL, the benches and the model, and apply the ECO's patches to the copy
$(ECO_STAMPS)/sources.stamp: flow-force
	$(call flow_stamp,$@,$(ECO_PATCHES) $(ECO_SOURCE_FILES),patch -p1)

$(ECO_STAMPS)/sources.done: $(ECO_STAMPS)/sources.stamp
	@echo "flow: ECO sources"
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(FLOW_ROOT)/model $(ECO_SOURCES)/
	rm -rf $(ECO_SOURCES)/model/__pycache__
	for patch in $(ECO_PATCHES); do echo "flow: applying $$(basename $$patch)"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; done
	@touch $@

# Synthesize the patched RTL with the top's own script, in a folder of its own
$(ECO_STAMPS)/synth.stamp: $(ECO_STAMPS)/sources.done $(TOP_SYNTH_VIEWS_DONE) flow-force
	$(call flow_stamp,$@,$(ECO_RTL) $(TOP_SDC) $(TOP_CONFIG) $(FLOW_ROOT)/tools/top_synthesis.tcl $(wildcard $(TOP_SYNTH_VIEWS)/*.lib) $(TOP_SYNTH_VIEWS)/rtf_partition.lef,$(FLOW_TOOLS) $(FLOW_DONT_USE))

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.stamp
	@echo "flow: synthesis of the patched rtf_top"
	mkdir -p $(ECO_BUILD)/synth/results $(ECO_BUILD)/synth/reports $(ECO_BUILD)/synth/logs
	$(call eco_orfs,synth) PARTITION_VIEWS=$(TOP_SYNTH_VIEWS) VERILOG_FILES='$(ECO_RTL)' run-yosys \
	  YOSYS_EXE=$(GATESYN_EXE) RUN_YOSYS_ARGS=$(FLOW_ROOT)/tools/top_synthesis.tcl 2>&1 | \
	  tee $(ECO_BUILD)/synth/logs/1_2_gatesyn.log; test $${PIPESTATUS[0]} -eq 0
	cp $(ECO_BUILD)/synth/results/1_2_yosys.v $(ECO_BUILD)/synth.v
	@touch $@

# Take the signed-off top's final layout as the ECO's start
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_SCRIPTS = $(FLOW_ROOT)/eco/scripts
ECO_LISTS = $(FLOW_ROOT)/eco/cells.csv $(FLOW_ROOT)/eco/nets.csv
eco_layout_orfs = $(call eco_orfs,layout) PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) ECO_DIR=$(ECO_BUILD) \
  ECO_CELLS=$(FLOW_ROOT)/eco/cells.csv ECO_NETS=$(FLOW_ROOT)/eco/nets.csv

.PHONY: eco-start eco-place
eco-start: $(ECO_STAMPS)/start.done
eco-place: $(ECO_STAMPS)/place.done

$(ECO_STAMPS)/start.done: $(TOP_STAMPS)/eco.done
	@echo "flow: ECO start from the top's final layout"
	mkdir -p $(ECO_STAMPS)
	for kind in odb def v sdc spef gds; do cp $(TOP_RESULTS)/6_final.$$kind $(ECO_BUILD)/start.$$kind; done
	sha256sum $(ECO_BUILD)/start.def $(ECO_BUILD)/start.gds
	@touch $@

# Add the listed cells, place them in fill sites and take off the touched nets' wires
$(ECO_STAMPS)/place.stamp: $(ECO_STAMPS)/start.done flow-force
	$(call flow_stamp,$@,$(ECO_BUILD)/start.def $(ECO_LISTS) $(ECO_SCRIPTS)/add_cells.tcl $(TOP_CONFIG),$(FLOW_TOOLS))

$(ECO_STAMPS)/place.done: $(ECO_STAMPS)/place.stamp
	@echo "flow: ECO cells of rtf_top"
	$(eco_layout_orfs) run RUN_SCRIPT=$(ECO_SCRIPTS)/add_cells.tcl RUN_LOG_NAME_STEM=7_1_eco_cells
	grep -q '^eco: finished placing' $(ECO_LAYOUT)/logs/7_1_eco_cells.log
	@touch $@

# Route the touched nets in a scratch session that holds every other wire, then splice their wiring into the ECO's DEF
.PHONY: eco-route
eco-route: $(ECO_STAMPS)/route.done

$(ECO_STAMPS)/route.stamp: $(ECO_STAMPS)/place.done flow-force
	$(call flow_stamp,$@,$(ECO_STAMPS)/place.stamp $(ECO_SCRIPTS)/route_nets.tcl $(FLOW_ROOT)/eco/splice_routes.py,$(FLOW_TOOLS))

$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.stamp
	@echo "flow: ECO routing of rtf_top"
	$(eco_layout_orfs) run RUN_SCRIPT=$(ECO_SCRIPTS)/route_nets.tcl RUN_LOG_NAME_STEM=7_2_eco_route
	grep -q '^eco: finished routing' $(ECO_LAYOUT)/logs/7_2_eco_route.log
	python3 $(FLOW_ROOT)/eco/splice_routes.py --start $(ECO_BUILD)/start.def --placed $(ECO_BUILD)/placed.def \
	  --routed $(ECO_BUILD)/scratch_routed.def --touched $(ECO_BUILD)/touched_nets.txt --out $(ECO_BUILD)/routed.def
	@touch $@

# Extract and time the spliced layout, stream its GDS and write its reports
.PHONY: eco-final
eco-final: $(ECO_STAMPS)/final.done

$(ECO_STAMPS)/final.stamp: $(ECO_STAMPS)/route.done flow-force
	$(call flow_stamp,$@,$(ECO_STAMPS)/route.stamp $(ECO_SCRIPTS)/finish.tcl $(FLOW_ROOT)/flow/gds_dates.py,$(FLOW_TOOLS))

$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.stamp
	@echo "flow: ECO extraction and GDS of rtf_top"
	$(eco_layout_orfs) run RUN_SCRIPT=$(ECO_SCRIPTS)/finish.tcl RUN_LOG_NAME_STEM=7_3_eco_final
	grep -q '^eco: finished with' $(ECO_LAYOUT)/logs/7_3_eco_final.log
	$(eco_layout_orfs) do-gds
	python3 $(FLOW_ROOT)/flow/gds_dates.py $(ECO_LAYOUT)/results/6_final.gds
	$(eco_layout_orfs) stage-reports REPORT_STAGE=6_final REPORT_SDC=6_final.sdc REPORT_TIMING=1 \
	  REPORT_CLOCKS=1 REPORT_PARASITICS=spef REPORT_LAYOUT=0 REPORT_FRESH_SDC=$(TOP_SDC)
	for kind in def v gds spef; do cp $(ECO_LAYOUT)/results/6_final.$$kind $(ECO_BUILD)/final.$$kind; done
	$(eco_layout_orfs) layout-picture PICTURE_STAGE=6_final
	@touch $@

# Write the ECO top's timing views, one corner a session, and its abstract, under the ECO's own folder
.PHONY: eco-views
eco-views: $(ECO_STAMPS)/views.done

$(ECO_STAMPS)/views.done: $(ECO_STAMPS)/final.done $(TOP_VIEW_SCRIPTS)
	@echo "flow: views of the ECO's rtf_top"
	$(eco_layout_orfs) timing-views
	$(eco_layout_orfs) abstract-view
	rm -rf $(ECO_BUILD)/views && mkdir -p $(ECO_BUILD)/views
	cp $(ECO_LAYOUT)/results/rtf_top_*.lib $(ECO_LAYOUT)/results/rtf_top.lef $(ECO_BUILD)/views/
	cp $(ECO_LAYOUT)/results/6_final.gds $(ECO_BUILD)/views/rtf_top.gds
	@touch $@

# Prove the ECO's netlist equal to the patched RTL with eqcheck, scan_en held low and the scan outputs left off
# Both clocks are listed, so glitches and crossings are left to sign-off's crossings check.
ECO_EQCHECK = $(ECO_BUILD)/eqcheck
ECO_EQCHECK_NETLIST ?= $(ECO_BUILD)/final.v
.PHONY: eco-equivalence
eco-equivalence: $(ECO_STAMPS)/final.done $(ECO_STAMPS)/synth.done
	@echo "== equivalence of the ECO's netlist with the patched RTL"
	rm -rf $(ECO_EQCHECK) && mkdir -p $(ECO_EQCHECK)/in
	$(eco_layout_orfs) print-LIB_FILES | sed -n 's/^LIB_FILES: *//p' | tr -s ' ' '\n' | grep . > $(ECO_EQCHECK)/libraries.txt
	test $$(grep -c 'rtf_partition_slow.lib' $(ECO_EQCHECK)/libraries.txt) -eq 1
	$(GATESYN_EXE) ref --top rtf_top $$(sed 's/^/--lib /' $(ECO_EQCHECK)/libraries.txt) --remove-port scan_out \
	  --findings $(ECO_EQCHECK)/in/ref.found -o $(ECO_EQCHECK)/in/ref.v $(ECO_RTL)
	sed -e '/^    scan_out);$$/d' -e 's/^ output \[147:0\] scan_out;/ wire [147:0] scan_out;/' \
	  -e '/^    scan_in,$$/{N;s/,\n    scan_out);/);/}' $(ECO_EQCHECK_NETLIST) > $(ECO_EQCHECK)/in/net.v
	python3 -c "import sys; t = open(sys.argv[1]).read(); sys.exit('output scan_out' in t or 'scan_out);' in t)" \
	  $(ECO_EQCHECK)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rtf_top'"; \
	  echo "verilog_design2_top: 'rtf_top'"; \
	  echo "liberty_files:"; \
	  sed "s/.*/  - '&'/" $(ECO_EQCHECK)/libraries.txt; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_cfg']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL*']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(ECO_EQCHECK)/job.yaml
	cd $$(realpath $(ECO_EQCHECK)) && $(EQCHECK_EXE) --config job.yaml

# Show that the proof fails on release 1.2's netlist, which lacks the gating cells
.PHONY: eco-equivalence-fault
eco-equivalence-fault:
	@echo "== equivalence of release 1.2's netlist with the patched RTL, which must fail"
	$(MAKE) --no-print-directory eco-equivalence ECO_EQCHECK=$(ECO_BUILD)/eqcheck_fault \
	  ECO_EQCHECK_NETLIST=$(TOP_BUILD)/final.v > $(ECO_BUILD)/eqcheck_fault.log 2>&1; test $$? -ne 0
	grep -q 'Verdict: NOT-EQUIVALENT' $(ECO_BUILD)/eqcheck_fault.log
	@echo "the proof failed on release 1.2's netlist, as it must"
