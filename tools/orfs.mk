# Rules run inside the stock flow's make

# Synthesize with gatesyn into the flow's first netlist
.PHONY: gatesyn-netlist
gatesyn-netlist:
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	cd $(RESULTS_DIR) && $(GATESYN_EXE) $(PROJECT_ROOT)/tools/synthesis.tcl 2>&1 | tee $(LOG_DIR)/1_2_gatesyn.log; \
	  test $${PIPESTATUS[0]} -eq 0
	cp $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc

# Plan the floorplan from the netlist
.PHONY: floorplan-plan
floorplan-plan:
	mkdir -p $(dir $(FLOORPLAN_PLAN)) $(LOG_DIR)
	$(PYTHON_EXE) $(FLOORPLAN_PLANNER) --netlist $(RESULTS_DIR)/1_2_yosys.v --top $(DESIGN_NAME) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --halo $(MACRO_ROWS_HALO_X) --plan $(basename $(FLOORPLAN_PLAN)) 2>&1 | tee $(LOG_DIR)/2_0_plan.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Report a stage and write its layout and netlist
REPORT_PARASITICS ?= placement
REPORT_CLOCKS ?= 0
REPORT_LAYOUT ?= 1
.PHONY: stage-reports
stage-reports:
	REPORT_STAGE=$(REPORT_STAGE) REPORT_SDC=$(REPORT_SDC) REPORT_TIMING=$(REPORT_TIMING) \
	  REPORT_PARASITICS=$(REPORT_PARASITICS) REPORT_CLOCKS=$(REPORT_CLOCKS) REPORT_LAYOUT=$(REPORT_LAYOUT) \
	  $(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/reports.tcl 2>&1 | tee $(LOG_DIR)/$(REPORT_STAGE).reports.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Keep how the global route ended: edges short of tracks, and edges over the reduced capacity
.PHONY: route-overflow
route-overflow:
	@grep -h -E 'GRT-(9038|9010|9011)' $(LOG_DIR)/5_1_grt.log | tail -4 | tee $(REPORTS_DIR)/5_1_grt.overflow.txt

# Refuse detailed routing while setup at global route misses by more than the floor
.PHONY: route-ready
route-ready:
	@slack=$$(awk '/^worst setup slack/ { print $$4 }' $(REPORTS_DIR)/5_1_grt.summary.txt); \
	  echo "flow: setup slack at global route $$slack ps, floor $(ROUTE_SLACK_FLOOR) ps"; \
	  awk -v slack="$$slack" -v floor="$(ROUTE_SLACK_FLOOR)" 'BEGIN { exit !(slack != "" && slack + 0 >= floor + 0) }'

# Count the violations that detailed routing left
.PHONY: route-violations
route-violations:
	@count=$$(cat $(REPORTS_DIR)/5_route_drc.rpt 2>/dev/null | grep -c '^violation type' || true); \
	  echo "violations left by detailed routing: $$count" | tee $(REPORTS_DIR)/5_route.violations.txt

# Draw the layout with OpenROAD, because laypnr draws no pictures
PICTURE_CLOCK ?= 0
PICTURE_NAME ?= $(PICTURE_STAGE)
.PHONY: layout-picture
layout-picture:
	PICTURE_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" PICTURE_DEF=$(RESULTS_DIR)/$(PICTURE_STAGE).def \
	  PICTURE_PNG=$(REPORTS_DIR)/$(PICTURE_NAME).png PICTURE_CLOCK=$(PICTURE_CLOCK) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -no_init -exit -threads $(NUM_CORES) $(FLOW_SCRIPTS)/picture.tcl 2>&1 | tee $(LOG_DIR)/$(PICTURE_NAME).picture.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Draw the congestion of the placed cells with OpenROAD's own global route, because it cannot read laypnr's database
.PHONY: congestion-picture
CONGESTION_PICTURE ?= 1
congestion-picture:
ifeq ($(CONGESTION_PICTURE),1)
	PICTURE_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" PICTURE_DEF=$(RESULTS_DIR)/$(PICTURE_STAGE).def \
	  PICTURE_PNG=$(REPORTS_DIR)/$(PICTURE_STAGE).congestion.png QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -no_init -exit -threads $(NUM_CORES) $(FLOW_SCRIPTS)/congestion.tcl 2>&1 | tee $(LOG_DIR)/$(PICTURE_STAGE).congestion.log; \
	  test $${PIPESTATUS[0]} -eq 0
else
	@echo "picture: no congestion picture of $(DESIGN_NAME); the router's congestion report is in $(REPORTS_DIR)"
endif

# Write a partition's timing views, each corner in a session of its own
.PHONY: timing-views
VIEW_LOG_STEM ?= 7_view
timing-views:
	mkdir -p $(LOG_DIR)
	for corner in $(VIEW_CORNERS); do \
	  CORNERS=$$corner VIEW_CORNER=$$corner $(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/timing_view.tcl 2>&1 | \
	    tee $(LOG_DIR)/$(VIEW_LOG_STEM)_$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# Report the spare cells' power at the typical corner, where sign-off reads power
.PHONY: spare-power
spare-power:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	CORNERS=typical $(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/spare_power.tcl 2>&1 | tee $(LOG_DIR)/7_spare_power.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Write a partition's abstract
.PHONY: abstract-view
abstract-view:
	mkdir -p $(LOG_DIR)
	$(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/abstract_view.tcl 2>&1 | tee $(LOG_DIR)/$(VIEW_LOG_STEM)_abstract.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Prove a stage's netlist equal to the RTL with scan_en held low, both without the scan outputs
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real build folder.
.PHONY: eqcheck-netlist
eqcheck-netlist:
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/in/ref.found -o $(EQCHECK_DIR)/in/ref.v $(VERILOG_FILES)
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
	  $(RESULTS_DIR)/$(EQCHECK_STAGE).v > $(EQCHECK_DIR)/in/net.v
	test $$(grep -c -e '^    scan_out[,)]' -e '^ output .*scan_out' $(EQCHECK_DIR)/in/net.v) -eq 0
	cp -r $(RESULTS_DIR)/1_2_stages $(EQCHECK_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files:"; \
	  $(foreach lib,$(LIB_FILES),echo "  - '$(lib)'";) \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL*']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK_EXE) --config job.yaml
