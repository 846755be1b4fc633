# Own checks of the final layouts: flat timing, virus phase, layout targets, footprints and drop maps

SHELL := /bin/bash

TARGETS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TARGETS_BUILD ?= $(TARGETS_ROOT)/build
TARGETS_CHECKS ?= $(TARGETS_BUILD)/checks
FLOW_HOME ?= /opt/orfs/flow
TARGETS_LAYPNR ?= $(shell command -v laypnr)
TARGETS_PLATFORM = $(FLOW_HOME)/platforms/asap7

# Grades: 1250 for 1.25 GHz (clk_core 800 ps), 1125 for the standard 1.125 GHz (888.9 ps)
# Both grades time the same layout of each level. A grade's sign-off configuration is the level's name with the
# grade's suffix, none for the standard grade.
GRADES = 1250 1125
grade_period = $(if $(filter 1250,$(1)),800,888.9)
grade_suffix = $(if $(filter 1250,$(1)),_1250)
grade_label = $(if $(filter 1250,$(1)),1.25 GHz,1.125 GHz)

# Whole sign-off run of a level at a grade: $(1) level, $(2) grade
TARGETS_SIGNOFF ?= $(TARGETS_BUILD)/signoff
signoff_folder = $(TARGETS_SIGNOFF)/$(1)$(call grade_suffix,$(2))

# Runs under check, named by sign-off configuration
# The four sign-off runs are recorded with --record; until then these names stand for them in the reports.
SIGNOFF_RUN_rtf_partition ?= partition-10
SIGNOFF_RUN_rtf_partition_1250 ?= partition-10
SIGNOFF_RUN_rtf_top ?= top-44
SIGNOFF_RUN_rtf_top_1250 ?= top-44
signoff_run = $(SIGNOFF_RUN_$(1)$(call grade_suffix,$(2)))

# Inputs of both levels
TARGETS_TOP = $(TARGETS_BUILD)/rtf_top
TARGETS_PARTITION = $(TARGETS_BUILD)/rtf_partition
FLAT_TOP_NETLIST ?= $(TARGETS_TOP)/final.v
FLAT_TOP_SPEF ?= $(TARGETS_TOP)/results/6_final.spef
FLAT_PARTITION_NETLIST ?= $(TARGETS_PARTITION)/final.v
FLAT_PARTITION_SPEF ?= $(TARGETS_PARTITION)/results/6_final.spef
FLAT_SDC ?= $(TARGETS_ROOT)/constraints/rtf_top.sdc

# Flat timing folders, one a grade with an underscore and the grade's name added
FLAT_OUT ?= $(TARGETS_CHECKS)/flat_timing
FLAT_SIGNOFF_OUT ?= $(TARGETS_CHECKS)/flat_timing_signoff

# Sign-off's own extraction of a level at a grade, one file a corner: $(1) level, $(2) grade, $(3) SS or FF
flat_signoff_spef = $(call signoff_folder,$(1),$(2))/parasitics/$(3).spef

# Margins of flat timing at every corner and mode, and the limit of each clock's spread
FLAT_SETUP_MARGIN = 10
FLAT_HOLD_MARGIN = 4
FLAT_SKEW_LIMIT = 100

# Cell libraries of one corner in all three thresholds, as the platform names them, with the bank: $(1) SS or FF
FLAT_CELL_LIBRARIES = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
flat_libraries = $(foreach vt,LVT RVT SLVT,$(addprefix $(TARGETS_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  $(subst %,$(vt)_$(1),$(FLAT_CELL_LIBRARIES)))) $(TARGETS_PLATFORM)/lib/NLDM/fakeram_256x64.lib

# Time one corner in a laypnr session of its own: $(1) corner, $(2) library corner, $(3) partition parasitics,
# $(4) output folder, $(5) top parasitics, $(6) grade
flat_session = FLAT_CORNER=$(1) FLAT_LIBS='$(call flat_libraries,$(2))' FLAT_OUT=$(4) FLAT_PARTITIONS=8 \
  FLAT_GRADE=$(6) FLAT_PERIOD_PS=$(call grade_period,$(6)) FLAT_SETUP_MARGIN=$(FLAT_SETUP_MARGIN) \
  FLAT_HOLD_MARGIN=$(FLAT_HOLD_MARGIN) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_MODES='func shift bist' \
  FLAT_SDC=$(FLAT_SDC) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(5) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(3) \
  $(TARGETS_LAYPNR) -threads 4 -no_splash -exit $(TARGETS_ROOT)/flow/scripts/flat_timing.tcl 2>&1 | tee $(4)/$(1).log; \
  test $${PIPESTATUS[0]} -eq 0

# Time both corners at one grade and give one verdict: $(1) grade, $(2) output folder, $(3) partition parasitics at
# SS, $(4) at FF, $(5) top parasitics at SS, $(6) at FF
# The inputs' digests are printed first and kept in inputs.sha256, which the targets check matches to its netlist.
define flat_run
	@rm -rf $(2) && mkdir -p $(2)
	@python3 $(TARGETS_ROOT)/scripts/digests.py --record $(2)/inputs.sha256 $(FLAT_TOP_NETLIST) $(5) $(6) \
	  $(FLAT_PARTITION_NETLIST) $(3) $(4) $(FLAT_SDC) $(call flat_libraries,SS) $(call flat_libraries,FF)
	@status=0; \
	{ $(call flat_session,slow,SS,$(3),$(2),$(5),$(1)); } || status=1; \
	{ $(call flat_session,fast,FF,$(4),$(2),$(6),$(1)); } || status=1; \
	cat $(2)/slow.txt $(2)/fast.txt > $(2)/report.txt 2>/dev/null; \
	for corner in slow fast; do \
	  grep -q "^FLAT TIMING $$corner PASS$$" $(2)/$$corner.txt 2>/dev/null || status=1; \
	done; \
	if [ $$status -eq 0 ]; then verdict="FLAT TIMING PASS"; else \
	  verdict="FLAT TIMING FAIL: $$(grep -h '^FLAT TIMING .* FAIL' $(2)/slow.txt $(2)/fast.txt 2>/dev/null \
	    | sed 's/^FLAT TIMING //' | paste -sd '|' - | sed 's/|/; /g')"; fi; \
	[ "$$verdict" != "FLAT TIMING FAIL: " ] || verdict="FLAT TIMING FAIL: a session ended without a verdict"; \
	echo "$$verdict" | tee -a $(2)/report.txt; \
	test $$status -eq 0
endef

.PHONY: flat-timing flat-timing-1250 flat-timing-1125 flat-timing-signoff flat-timing-signoff-1250 \
  flat-timing-signoff-1125 flat-timing-fault

# Time the top and its eight partitions flat at SS and FF in every mode, at each grade
# The flow's extraction is one file a level for both grades.
flat-timing: flat-timing-1250 flat-timing-1125

flat-timing-1250 flat-timing-1125: flat-timing-%:
	@echo "== flat timing of rtf_top with the eight partitions at $(call grade_label,$*)" \
	  "($(call grade_period,$*) ps), at SS and FF in func, shift and bist, on the flow's extraction"
	$(call flat_run,$*,$(FLAT_OUT)_$*,$(FLAT_PARTITION_SPEF),$(FLAT_PARTITION_SPEF),$(FLAT_TOP_SPEF),$(FLAT_TOP_SPEF))

# Time them again on sign-off's extraction of both levels, each corner with its own, from the grade's own runs
flat-timing-signoff: flat-timing-signoff-1250 flat-timing-signoff-1125

flat-timing-signoff-1250 flat-timing-signoff-1125: flat-timing-signoff-%:
	@echo "== flat timing of rtf_top at $(call grade_label,$*) ($(call grade_period,$*) ps) on the extraction of" \
	  "sign-off runs $(notdir $(call signoff_folder,rtf_partition,$*)) and $(notdir $(call signoff_folder,rtf_top,$*))"
	$(call flat_run,$*,$(FLAT_SIGNOFF_OUT)_$*,$(call flat_signoff_spef,rtf_partition,$*,SS),$(call \
	  flat_signoff_spef,rtf_partition,$*,FF),$(call flat_signoff_spef,rtf_top,$*,SS),$(call \
	  flat_signoff_spef,rtf_top,$*,FF))

# Show that flat timing fails when one leaf net of the partition's clock tree carries 40 times its capacitance
flat-timing-fault:
	@echo "== flat timing at 1.25 GHz with a heavy clock leaf net in every partition, which must fail"
	mkdir -p $(FLAT_OUT)_fault
	awk -v name=clknet_leaf_0_clk_core -v factor=40 ' \
	  $$1 == "*NAME_MAP" { map = 1 } \
	  map && $$2 == name { id = $$1 } \
	  $$1 == "*D_NET" { map = 0; section = ""; inside = ($$2 == id || $$2 == name); \
	    if (inside) { $$3 = $$3 * factor; changed++ } } \
	  inside && /^\*(CONN|CAP|RES|END)/ { section = $$1 } \
	  inside && section == "*CAP" && NF == 3 { $$3 = $$3 * factor } \
	  { print } \
	  END { exit !changed }' $(FLAT_PARTITION_SPEF) > $(FLAT_OUT)_fault/heavy_leaf.spef
	{ $(MAKE) --no-print-directory -f $(TARGETS_ROOT)/tools/targets.mk flat-timing-1250 \
	  FLAT_PARTITION_SPEF=$(FLAT_OUT)_fault/heavy_leaf.spef FLAT_OUT=$(FLAT_OUT)_fault/run; \
	  echo $$? > $(FLAT_OUT)_fault/status; } | tee $(FLAT_OUT)_fault/check.log
	test "$$(cat $(FLAT_OUT)_fault/status)" -ne 0
	grep -q "^FLAT TIMING FAIL: .*func clk_core spread" $(FLAT_OUT)_fault/check.log
	@echo "flat timing failed on the heavy clock leaf, as it must"

# Virus phase of the workload run, at each grade's period, with a watch bound into every partition
# The watch prints each partition's probe input at every clk_core edge. The check counts the edges inside the
# bench's virus window, over which sign-off counts the power, and every partition must take a probe at each of them.
VIRUS_OUT ?= $(TARGETS_CHECKS)/virus_phase
VIRUS_CELLS ?= $(TARGETS_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
VIRUS_SIMULATOR = poppy sim --timescale 1ns/1ps --threads 2 --build-threads 2 --seed 1 -f {files} --top {top} {plusargs}
VIRUS_PHASE = python3 $(TARGETS_ROOT)/scripts/checks/virus_phase.py run --simulator '$(VIRUS_SIMULATOR)' \
  --watch $(TARGETS_ROOT)/scripts/checks/rtf_virus_watch.sv --bank-model $(TARGETS_ROOT)/tb/models/fakeram_256x64.sv \
  --cells $(VIRUS_CELLS) --root $(TARGETS_ROOT)
virus_design = $(TARGETS_ROOT)/designs/rtf_top$(call grade_suffix,$(1)).json

.PHONY: virus-phase virus-phase-fault

virus-phase:
	@echo "== virus phase of the workload run at 1.25 GHz and at 1.125 GHz, every partition watched"
	$(VIRUS_PHASE) --grade 1250 --design $(call virus_design,1250) --out $(VIRUS_OUT)_1250
	$(VIRUS_PHASE) --grade 1125 --design $(call virus_design,1125) --out $(VIRUS_OUT)_1125

# Show that the check fails on RTL whose credit loop takes two cycles more, one on the way into the partitions and one
# on the credit return, where the bench still passes at a rate of 8/9
virus-phase-fault:
	@echo "== virus phase at 1.25 GHz on RTL with two more cycles in the credit loop, which must fail"
	rm -rf $(VIRUS_OUT)_fault && mkdir -p $(VIRUS_OUT)_fault
	python3 $(TARGETS_ROOT)/scripts/checks/virus_phase.py late-loop --rtl $(TARGETS_ROOT)/rtl --out $(VIRUS_OUT)_fault/rtl
	{ $(VIRUS_PHASE) --grade 1250 --design $(call virus_design,1250) --rtl $(VIRUS_OUT)_fault/rtl \
	  --out $(VIRUS_OUT)_fault/run; echo $$? > $(VIRUS_OUT)_fault/status; } | tee $(VIRUS_OUT)_fault/check.log
	test "$$(cat $(VIRUS_OUT)_fault/status)" -eq 1
	grep -q "^BENCH PASS" $(VIRUS_OUT)_fault/run/simulation.log
	grep -qE "^VIRUS PHASE FAIL: rtf_top at 1.25 GHz: g_partition\[0\] idle in [1-9][0-9]* of [0-9]+ cycles" \
	  $(VIRUS_OUT)_fault/check.log
	@echo "virus phase check failed on the longer credit loop, as it must"

# Layout targets
TARGETS_LEFS = $(wildcard $(TARGETS_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(TARGETS_PLATFORM)/lef/fakeram_256x64.lef $(TARGETS_PARTITION)/views/rtf_partition.lef
TARGETS_OUT ?= $(TARGETS_CHECKS)/targets
TARGETS_TOP_DEF ?= $(TARGETS_TOP)/final.def
TARGETS_PARTITION_DEF ?= $(TARGETS_PARTITION)/final.def
TARGETS_PARTITION_CHAINS ?= $(TARGETS_PARTITION)/results/3_3_scan_chains.txt
TARGETS_PARTITION_SPARES ?= $(TARGETS_PARTITION)/spare_cells.csv
TARGETS_TOP_SPARES ?= $(TARGETS_TOP)/spare_cells.csv
TARGETS_PIN_ORDER ?= $(TARGETS_ROOT)/flow/rtf_top/pin_order.csv
TARGETS_PARTITION_SPARE_POWER ?= $(TARGETS_PARTITION)/reports/6_final.spare_power.summary.txt
TARGETS_TOP_SPARE_POWER ?= $(TARGETS_TOP)/reports/6_final.spare_power.summary.txt
targets_report = $(call signoff_folder,$(1),$(2))/report.json

# Release 1.5's figures of runs partition-8 and eco-6 (top-30's cells), which the check reports beside its own
TARGETS_RELEASE_OPTIONS = --release-figures $(TARGETS_ROOT)/runs/release_1_5_figures.csv \
  --release-partition-run partition-8 --release-top-run eco-6

# Each grade's runs, reports and own checks: $(1) grade
targets_grade_options = --top-signoff-report $(1)=$(call targets_report,rtf_top,$(1)) \
  --partition-signoff-report $(1)=$(call targets_report,rtf_partition,$(1)) \
  --run rtf_top$(call grade_suffix,$(1))=$(call signoff_run,rtf_top,$(1)) \
  --run rtf_partition$(call grade_suffix,$(1))=$(call signoff_run,rtf_partition,$(1)) \
  --partition-limits $(1)=$(TARGETS_ROOT)/signoff/rtf_partition$(call grade_suffix,$(1)).limits.toml \
  --top-limits $(1)=$(TARGETS_ROOT)/signoff/rtf_top$(call grade_suffix,$(1)).limits.toml \
  --flat-timing $(1)=$(FLAT_OUT)_$(1) --flat-timing-signoff $(1)=$(FLAT_SIGNOFF_OUT)_$(1) \
  --drop-maps $(1)=$(IR_OUT)_$(1) --virus-phase $(1)=$(VIRUS_OUT)_$(1)

# Options given later replace earlier ones, so a fault run appends the input that it changes.
TARGETS_CHECK = python3 $(TARGETS_ROOT)/scripts/check_targets.py $(TARGETS_RELEASE_OPTIONS) \
  $(foreach grade,$(GRADES),$(call targets_grade_options,$(grade))) \
  --partition-def $(TARGETS_PARTITION_DEF) --partition-netlist $(FLAT_PARTITION_NETLIST) \
  --partition-floorplan-summary $(TARGETS_PARTITION)/reports/2_floorplan.summary.txt \
  --partition-chains $(TARGETS_PARTITION_CHAINS) --partition-spares $(TARGETS_PARTITION_SPARES) \
  --partition-spare-settings $(TARGETS_ROOT)/flow/rtf_partition/spares.mk \
  --top-def $(TARGETS_TOP_DEF) --top-netlist $(FLAT_TOP_NETLIST) --top-chains $(TARGETS_TOP)/results/3_3_scan_chains.txt \
  --top-spares $(TARGETS_TOP_SPARES) --top-spare-settings $(TARGETS_ROOT)/flow/rtf_top/spares.mk \
  --spare-power rtf_partition=$(TARGETS_PARTITION_SPARE_POWER) --spare-power rtf_top=$(TARGETS_TOP_SPARE_POWER) \
  $(addprefix --lef ,$(TARGETS_LEFS)) --pending $(TARGETS_ROOT)/signoff/pending --pin-order $(TARGETS_PIN_ORDER)

# Run the check on changed inputs, keep its log and status, and fail unless it failed: $(1) name of the run,
# $(2) options that replace inputs
targets_fault_run = { $(TARGETS_CHECK) $(2) --report $(TARGETS_OUT)_fault/$(1)_report.txt; \
  echo $$? > $(TARGETS_OUT)_fault/$(1)_status; } | tee $(TARGETS_OUT)_fault/$(1)_check.log; \
  test "$$(cat $(TARGETS_OUT)_fault/$(1)_status)" -eq 1

.PHONY: targets targets-fault

# Hold both final layouts and the four sign-off runs to the targets, at each grade
# Flat timing, the virus phase and the drop maps run first, because the check reads their reports.
targets:
	@echo "== layout and sign-off targets of rtf_partition and rtf_top at 1.25 GHz and at 1.125 GHz"
	$(TARGETS_CHECK) --report $(TARGETS_OUT)/report.txt

# Show that the targets check fails on a partition chain that runs on through the next one's flops, on delay cells
# and a raised drop at the top, on an idle partition in sign-off's activity, on a moved pin, on a partition layout
# without its spare cells and with a cell beyond the spares' reach, on the spare power summary without its total line,
# on the other grade's reports and flat timing in place of the 1.25 GHz ones, on the virus phase of the longer
# credit loop, and on a pending row whose figure is one better than the layout's
# The copy without spare cells keeps the nets that name them, because the check reads only the components.
targets-fault:
	@test -f $(VIRUS_OUT)_fault/run/report.txt || \
	  { echo "targets-fault: run make virus-phase-fault first, for its report"; exit 1; }
	@echo "== layout targets with partition chain 1 run on from chain 0, which must fail"
	mkdir -p $(TARGETS_OUT)_fault
	sed '/^chain 1 clock /d' $(TARGETS_PARTITION_CHAINS) > $(TARGETS_OUT)_fault/3_3_scan_chains.txt
	! cmp -s $(TARGETS_PARTITION_CHAINS) $(TARGETS_OUT)_fault/3_3_scan_chains.txt
	$(call targets_fault_run,chain,--partition-chains $(TARGETS_OUT)_fault/3_3_scan_chains.txt)
	grep -q "^  FAIL  rtf_partition chain length: longest 5[0-9][0-9] flops" $(TARGETS_OUT)_fault/chain_check.log
	@echo "targets check failed on the run-on chain, as it must"
	@echo "== layout targets with the top's setup buffers turned into delay cells, which must fail"
	sed -E 's/^( +- rebuffer[0-9]+) BUF[^ ]+/\1 HB1xp67_ASAP7_75t_R/' $(TARGETS_TOP_DEF) > $(TARGETS_OUT)_fault/top.def
	! cmp -s $(TARGETS_TOP_DEF) $(TARGETS_OUT)_fault/top.def
	$(call targets_fault_run,top,--top-def $(TARGETS_OUT)_fault/top.def)
	grep -q "^  FAIL  rtf_top hold cells: [0-9]*, at most 3000 wanted" $(TARGETS_OUT)_fault/top_check.log
	@echo "targets check failed on the delay cells, as it must"
	@echo "== layout targets with the top's VSS drop at 1.125 GHz raised to 1.95%, within the 1.25 GHz share but over" \
	  "its own, and with partition 3's probe input idle one cycle in nine in that run's activity, which must fail"
	rm -rf $(TARGETS_OUT)_fault/top_1125 && mkdir -p $(TARGETS_OUT)_fault/top_1125/activity
	python3 -c 'import json, re, sys; report = json.load(open(sys.argv[1])); \
	  items = [item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VSS"]; \
	  items[0]["text"] = re.sub(r"^\s*[\d.]+ %", "1.95 %", items[0]["text"]); \
	  json.dump(report, open(sys.argv[2], "w"))' $(call targets_report,rtf_top,1125) \
	  $(TARGETS_OUT)_fault/top_1125/report.json
	awk -v name='g_partition\\[3\\].u_partition.probe_valid)' \
	  'index($$0, name) { sub(/\{0 1\}$$/, "{1.25e+08 0.8889}"); changed++ } { print } END { exit changed != 1 }' \
	  $(call signoff_folder,rtf_top,1125)/activity/activity.tcl > $(TARGETS_OUT)_fault/top_1125/activity/activity.tcl
	$(call targets_fault_run,drop,--top-signoff-report 1125=$(TARGETS_OUT)_fault/top_1125/report.json)
	grep -q "^  FAIL  rtf_top at 1.125 GHz drop VSS: 1.950% at the virus power, at most 1.90% wanted" \
	  $(TARGETS_OUT)_fault/drop_check.log
	grep -q "^  FAIL  rtf_top at 1.125 GHz virus phase: .*g_partition\[3\] toggling 1.25e+08 times a second, high 88.89% of the window" \
	  $(TARGETS_OUT)_fault/drop_check.log
	@echo "targets check failed on the raised drop and on the idle partition in sign-off's activity, as it must"
	@echo "== layout targets with one pin of the pin order table moved by a track, which must fail"
	awk -F, -v OFS=, '$$2 == "s_build_tdata[3]" { $$8 = sprintf("%.3f", $$8 + 0.048) } { print }' \
	  $(TARGETS_PIN_ORDER) > $(TARGETS_OUT)_fault/pin_order.csv
	! cmp -s $(TARGETS_PIN_ORDER) $(TARGETS_OUT)_fault/pin_order.csv
	$(call targets_fault_run,pin,--pin-order $(TARGETS_OUT)_fault/pin_order.csv)
	grep -q "^  FAIL  rtf_top pin order table: 1345 rows, 1 off the layout's pins (first s_build_tdata\[3\])" \
	  $(TARGETS_OUT)_fault/pin_check.log
	@echo "targets check failed on the moved pin, as it must"
	@echo "== layout targets with every spare cell taken out of the partition's layout, which must fail"
	awk 'NR == FNR { if (/^COMPONENTS /) inside = 1; else if (/^END COMPONENTS/) inside = 0; \
	    else if (inside && $$1 == "-" && $$2 ~ /^spare_/) removed++; next } \
	  /^COMPONENTS / { inside = 1; print "COMPONENTS " $$2 - removed " ;"; next } \
	  /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" { skip = ($$2 ~ /^spare_/) } \
	  skip { if (/;[[:space:]]*$$/) skip = 0; next } \
	  { print } \
	  END { exit !removed }' $(TARGETS_PARTITION_DEF) $(TARGETS_PARTITION_DEF) > $(TARGETS_OUT)_fault/no_spares.def
	$(call targets_fault_run,spare,--partition-def $(TARGETS_OUT)_fault/no_spares.def)
	grep -q "^  FAIL  rtf_partition spare area: 0.00 um2 in 0 clusters" $(TARGETS_OUT)_fault/spare_check.log
	grep -q "^  FAIL  rtf_partition spare reach: no spare cluster" $(TARGETS_OUT)_fault/spare_check.log
	grep -q "^  FAIL  rtf_partition spare list: 0 of [1-9][0-9]* cells .*, first wrong spare_.* absent$$" \
	  $(TARGETS_OUT)_fault/spare_check.log
	@echo "targets check failed on the layout without spare cells, as it must"
	@echo "== layout targets with one partition cell moved to the die's lower left corner, beyond the spares' reach," \
	  "which must fail"
	awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !moved && $$1 == "-" && $$2 !~ /^spare_/ && $$3 ~ /^(NAND|NOR|INV|BUF|AND|OR)/ \
	    && match($$0, /\+ PLACED \( -?[0-9]+ -?[0-9]+ \)/) { \
	    $$0 = substr($$0, 1, RSTART - 1) "+ PLACED ( 0 0 )" substr($$0, RSTART + RLENGTH); moved = $$2 } \
	  { print } \
	  END { if (!moved) exit 1; print moved > "/dev/stderr" }' $(TARGETS_PARTITION_DEF) \
	  > $(TARGETS_OUT)_fault/moved_cell.def 2> $(TARGETS_OUT)_fault/moved_cell.txt
	$(call targets_fault_run,reach,--partition-def $(TARGETS_OUT)_fault/moved_cell.def)
	grep -qF "  FAIL  rtf_partition spare reach: worst cell $$(cat $(TARGETS_OUT)_fault/moved_cell.txt) " \
	  $(TARGETS_OUT)_fault/reach_check.log
	@echo "targets check failed on the cell beyond the spares' reach, as it must"
	@echo "== layout targets with the total line taken out of the partition's spare power summary, which must fail"
	sed '/, total [0-9.]* uW$$/d' $(TARGETS_PARTITION_SPARE_POWER) > $(TARGETS_OUT)_fault/spare_power.summary.txt
	! cmp -s $(TARGETS_PARTITION_SPARE_POWER) $(TARGETS_OUT)_fault/spare_power.summary.txt
	$(call targets_fault_run,power,--spare-power rtf_partition=$(TARGETS_OUT)_fault/spare_power.summary.txt)
	grep -q "^  FAIL  rtf_partition spare power: .*/spare_power.summary.txt has no total line$$" \
	  $(TARGETS_OUT)_fault/power_check.log
	@echo "targets check failed on the spare power summary without its total line, as it must"
	@echo "== layout targets at 1.25 GHz on the 1.125 GHz top run and flat timing, with a partition run whose power" \
	  "differs from the one that the top run counted, and on the virus phase of the longer credit loop, which must fail"
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["power_mw"] *= 1.125; json.dump(report, open(sys.argv[2], "w"))' \
	  $(call targets_report,rtf_partition,1250) $(TARGETS_OUT)_fault/partition_report.json
	$(call targets_fault_run,grade,--top-signoff-report 1250=$(call targets_report,rtf_top,1125) \
	  --partition-signoff-report 1250=$(TARGETS_OUT)_fault/partition_report.json \
	  --flat-timing 1250=$(FLAT_OUT)_1125 --virus-phase 1250=$(VIRUS_OUT)_fault/run)
	grep -qE "^  FAIL  rtf_top at 1.25 GHz clk_core period: 888.9 ps in sign-off run .*, 800.0 ps wanted" \
	  $(TARGETS_OUT)_fault/grade_check.log
	grep -qE "^  FAIL  rtf_top at 1.25 GHz partition power: .* counted [0-9.]+ mW for each of the 8 partition copies, and .* reports [0-9.]+ mW" \
	  $(TARGETS_OUT)_fault/grade_check.log
	grep -qE "^  FAIL  flat timing at 1.25 GHz on the flow's extraction: .* timed clk_core at 888.9 ps, 800.0 ps wanted" \
	  $(TARGETS_OUT)_fault/grade_check.log
	grep -qE "^  FAIL  rtf_top at 1.25 GHz virus phase: .*VIRUS PHASE FAIL: rtf_top at 1.25 GHz: g_partition\[0\] idle in [1-9]" \
	  $(TARGETS_OUT)_fault/grade_check.log
	@echo "targets check failed on the other grade's runs, the partition power and the idle partitions, as it must"
	@echo "== layout targets with the first pending row's figure one below the layout's, which must fail"
	awk '!done && $$1 ~ /^targets:/ && $$2 ~ /^[0-9][0-9,]*$$/ { figure = $$2; gsub(",", "", figure); \
	    $$2 = figure - 1; done = 1; print $$1 > "/dev/stderr" } { print } END { exit !done }' \
	  $(TARGETS_ROOT)/signoff/pending > $(TARGETS_OUT)_fault/pending 2> $(TARGETS_OUT)_fault/pending_row.txt
	$(call targets_fault_run,row,--pending $(TARGETS_OUT)_fault/pending)
	grep -qE "^  FAIL  pending row $$(cat $(TARGETS_OUT)_fault/pending_row.txt): [0-9,]+ is worse than the row's [0-9,]+$$" \
	  $(TARGETS_OUT)_fault/row_check.log
	@echo "targets check failed on the item that is worse than its pending row, as it must"

# Outlines, pins and pin order of both levels, against the footprints of release 1.3's final layouts
FOOTPRINT_OUT ?= $(TARGETS_CHECKS)/footprint
FOOTPRINT_CASES = $(TARGETS_ROOT)/tests/cases
FOOTPRINT_CHECK = python3 $(TARGETS_ROOT)/scripts/footprint.py check

.PHONY: footprint footprint-fault

# Hold each level's final layout to its release 1.3 footprint
footprint:
	@echo "== outlines, pins and pin order of rtf_partition and rtf_top against release 1.3's"
	mkdir -p $(FOOTPRINT_OUT)
	{ status=0; \
	  python3 $(TARGETS_ROOT)/scripts/digests.py $(TARGETS_PARTITION_DEF) $(TARGETS_TOP_DEF) \
	    $(FOOTPRINT_CASES)/footprint_rtf_partition_1_3.csv $(FOOTPRINT_CASES)/footprint_rtf_top_1_3.csv || status=1; \
	  $(FOOTPRINT_CHECK) --def $(TARGETS_PARTITION_DEF) --footprint $(FOOTPRINT_CASES)/footprint_rtf_partition_1_3.csv \
	    || status=1; \
	  $(FOOTPRINT_CHECK) --def $(TARGETS_TOP_DEF) --footprint $(FOOTPRINT_CASES)/footprint_rtf_top_1_3.csv || status=1; \
	  echo $$status > $(FOOTPRINT_OUT)/status; } | tee $(FOOTPRINT_OUT)/report.txt
	test "$$(cat $(FOOTPRINT_OUT)/status)" -eq 0

# Show that the footprint check fails on a partition pin moved east by one M5 track of 48 nm
footprint-fault:
	@echo "== footprint with the partition's pin build_data[3] moved by one track, which must fail"
	mkdir -p $(FOOTPRINT_OUT)_fault
	awk -v name='build_data[3]' -v step=48 ' \
	  /^PINS / { pins = 1 } \
	  /^END PINS/ { pins = 0 } \
	  pins && $$1 == "-" { moving = ($$2 == name) } \
	  moving && ($$2 == "FIXED" || $$2 == "PLACED") && $$3 == "(" { $$4 += step; moving = 0; moved++ } \
	  { print } \
	  END { exit !moved }' $(TARGETS_PARTITION_DEF) > $(FOOTPRINT_OUT)_fault/moved_pin.def
	! cmp -s $(TARGETS_PARTITION_DEF) $(FOOTPRINT_OUT)_fault/moved_pin.def
	{ $(FOOTPRINT_CHECK) --def $(FOOTPRINT_OUT)_fault/moved_pin.def \
	  --footprint $(FOOTPRINT_CASES)/footprint_rtf_partition_1_3.csv; echo $$? > $(FOOTPRINT_OUT)_fault/status; } \
	  | tee $(FOOTPRINT_OUT)_fault/check.log
	test "$$(cat $(FOOTPRINT_OUT)_fault/status)" -eq 1
	grep -q "^FOOTPRINT FAIL rtf_partition: .*: pin build_data\[3\] INPUT SIGNAL on north .*, 1 of [0-9]* pins differ$$" \
	  $(FOOTPRINT_OUT)_fault/check.log
	@echo "footprint check failed on the moved pin, as it must"

# Drop maps at 1.25 times each grade's virus power, drawn from the grade's whole sign-off runs
# Static drop is linear in current, so the maps scale the runs' own drops. The figures against each level's share of
# the 1.25 times limit are information, because the sign-off runs already judge the limit at the virus power. The
# inputs' digests are kept in inputs.sha256, which the targets check matches to its sign-off reports.
IR_OUT ?= $(TARGETS_CHECKS)/ir
IR_FILES = report.json ir/VDD.voltage.csv ir/VSS.voltage.csv
# The maps need Matplotlib: give PICTURE_PYTHON a Python 3 that has it where the first python3 on the path has not
PICTURE_PYTHON ?= python3

# Each level's share at 1.25 times, 1.25 times its share at the virus power: $(1) grade
ir_shares = $(if $(filter 1250,$(1)),--share rtf_partition=0.5 --share rtf_top=2.5,\
  --share rtf_partition=0.625 --share rtf_top=2.375)

# Draw one grade's maps: $(1) grade, $(2) sign-off folders as LEVEL=FOLDER, $(3) output folder
ir_maps = $(PICTURE_PYTHON) $(TARGETS_ROOT)/scripts/ir_maps.py --scale 1.25 --supply 0.7 --limit 3.0 \
  --grade '$(call grade_label,$(1))' --run rtf_partition=$(call signoff_run,rtf_partition,$(1)) \
  --run rtf_top=$(call signoff_run,rtf_top,$(1)) --def rtf_partition=$(TARGETS_PARTITION_DEF) \
  --def rtf_top=$(TARGETS_TOP_DEF) $(call ir_shares,$(1)) $(addprefix --signoff ,$(2)) --out $(3)
ir_signoff = rtf_partition=$(call signoff_folder,rtf_partition,$(1)) rtf_top=$(call signoff_folder,rtf_top,$(1))

.PHONY: ir-map ir-map-1250 ir-map-1125 ir-map-fault

# Draw both rails of both levels and add the partition's worst drop to the top's drop at each copy
ir-map: ir-map-1250 ir-map-1125

ir-map-1250 ir-map-1125: ir-map-%:
	@echo "== drop maps of rtf_partition and rtf_top at 1.25 times the virus power of sign-off runs" \
	  "$(notdir $(call signoff_folder,rtf_partition,$*)) and $(notdir $(call signoff_folder,rtf_top,$*))"
	@$(PICTURE_PYTHON) -c 'import matplotlib' 2>/dev/null || { echo "ir-map: $(PICTURE_PYTHON) has no Matplotlib;" \
	  "install it with '$(PICTURE_PYTHON) -m pip install matplotlib' or give PICTURE_PYTHON a Python 3 that has it"; \
	  exit 1; }
	rm -rf $(IR_OUT)_$* && mkdir -p $(IR_OUT)_$*
	python3 $(TARGETS_ROOT)/scripts/digests.py --quiet --record $(IR_OUT)_$*/inputs.sha256 \
	  $(foreach folder,$(call signoff_folder,rtf_partition,$*) $(call signoff_folder,rtf_top,$*), \
	  $(addprefix $(folder)/,$(IR_FILES))) $(TARGETS_PARTITION_DEF) $(TARGETS_TOP_DEF)
	$(call ir_maps,$*,$(call ir_signoff,$*),$(IR_OUT)_$*)

# Show that the maps fail on a truncated voltage file and on a missing one, at 1.25 GHz
IR_FAULT = $(IR_OUT)_fault
IR_FAULT_PARTITION = $(call signoff_folder,rtf_partition,1250)
IR_FAULT_SIGNOFF = rtf_partition=$(IR_FAULT)/signoff/rtf_partition rtf_top=$(IR_FAULT)/signoff/rtf_top
ir-map-fault:
	@echo "== drop maps at 1.25 GHz with the partition's VDD file cut in half, then without its VSS file, each of" \
	  "which must fail"
	rm -rf $(IR_FAULT) && mkdir -p $(IR_FAULT)/signoff/rtf_partition/ir $(IR_FAULT)/signoff/rtf_top/ir
	for pair in $(call ir_signoff,1250); do \
	  level=$${pair%%=*}; folder=$${pair#*=}; \
	  for file in $(IR_FILES); do \
	    source=$$(realpath -e $$folder/$$file) && ln -s $$source $(IR_FAULT)/signoff/$$level/$$file || exit 1; \
	  done; \
	done
	rm $(IR_FAULT)/signoff/rtf_partition/ir/VDD.voltage.csv
	head -c $$(( $$(stat -L -c %s $(IR_FAULT_PARTITION)/ir/VDD.voltage.csv) / 2 )) \
	  $(IR_FAULT_PARTITION)/ir/VDD.voltage.csv > $(IR_FAULT)/signoff/rtf_partition/ir/VDD.voltage.csv
	{ $(call ir_maps,1250,$(IR_FAULT_SIGNOFF),$(IR_FAULT)/truncated); \
	  echo $$? > $(IR_FAULT)/truncated.status; } | tee $(IR_FAULT)/truncated.log
	test "$$(cat $(IR_FAULT)/truncated.status)" -eq 1
	grep -q "^DROP MAPS FAIL: .*rtf_partition.*VDD" $(IR_FAULT)/truncated.log
	source=$$(realpath -e $(IR_FAULT_PARTITION)/ir/VDD.voltage.csv) && \
	  ln -sf $$source $(IR_FAULT)/signoff/rtf_partition/ir/VDD.voltage.csv
	rm $(IR_FAULT)/signoff/rtf_partition/ir/VSS.voltage.csv
	{ $(call ir_maps,1250,$(IR_FAULT_SIGNOFF),$(IR_FAULT)/missing); \
	  echo $$? > $(IR_FAULT)/missing.status; } | tee $(IR_FAULT)/missing.log
	test "$$(cat $(IR_FAULT)/missing.status)" -eq 1
	grep -q "^DROP MAPS FAIL: .*rtf_partition/ir/VSS.voltage.csv is missing" $(IR_FAULT)/missing.log
	@echo "drop maps failed on the truncated and the missing voltage file, as they must"

# Count each level's hold cells by endpoint class and stage, and the top's repair buffers by net class
# The census times the layout at the 1.25 GHz grade, on that grade's sign-off extraction, two sessions at a time.
CENSUS_OUT ?= $(TARGETS_CHECKS)/hold_census
CENSUS_GRADE ?= 1250
CENSUS_PARTITION_RUN ?= $(call signoff_run,rtf_partition,$(CENSUS_GRADE))
CENSUS_TOP_RUN ?= $(call signoff_run,rtf_top,$(CENSUS_GRADE))
CENSUS_TIMER = $(TARGETS_LAYPNR) -threads 2 -no_splash -exit
census = CENSUS_PERIOD_PS=$(call grade_period,$(CENSUS_GRADE)) python3 $(TARGETS_ROOT)/scripts/hold_census.py \
  --level $(1) --run $(2) --build $(TARGETS_BUILD) --signoff $(call signoff_folder,$(1),$(CENSUS_GRADE)) --jobs 2 \
  --timer '$(CENSUS_TIMER)' --out $(CENSUS_OUT)/$(1)

.PHONY: hold-census
hold-census:
	@echo "== hold cell census of rtf_partition and rtf_top at $(call grade_label,$(CENSUS_GRADE))"
	$(call census,rtf_partition,$(CENSUS_PARTITION_RUN))
	$(call census,rtf_top,$(CENSUS_TOP_RUN))
