# Own checks of the final layouts: flat timing, layout targets, footprints and drop maps

SHELL := /bin/bash

TARGETS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TARGETS_BUILD ?= $(TARGETS_ROOT)/build
TARGETS_CHECKS ?= $(TARGETS_BUILD)/checks
FLOW_HOME ?= /opt/orfs/flow
TARGETS_LAYPNR ?= $(shell command -v laypnr)
TARGETS_PLATFORM = $(FLOW_HOME)/platforms/asap7

# Top under check: eco for release 1.5's metal-only ECO, the default, or 1.4 for run top-30
# TOP_ECO names the ECO's layout folder, TOP_ECO_SIGNOFF its whole sign-off run and TOP_ECO_SOURCES its patched copy of
# rtl/ and tb/.
TOP_RESULT ?= eco
ifeq ($(filter eco 1.4,$(TOP_RESULT)),)
$(error TOP_RESULT is '$(TOP_RESULT)', give eco or 1.4)
endif
for_top_result = $(if $(filter eco,$(TOP_RESULT)),$(1),$(2))
TOP_ECO ?= $(TARGETS_BUILD)/rtf_top_eco
TOP_ECO_SIGNOFF ?= $(TARGETS_BUILD)/signoff/rtf_top_eco
TOP_ECO_SOURCES ?= $(TARGETS_BUILD)/rtf_top_eco/src
TARGETS_RESULT_CHECKS ?= $(TARGETS_CHECKS)$(call for_top_result,/rtf_top_eco)

# Whole sign-off runs of both levels
TARGETS_TOP_SIGNOFF ?= $(call for_top_result,$(TOP_ECO_SIGNOFF),$(TARGETS_BUILD)/signoff/rtf_top)
TARGETS_PARTITION_SIGNOFF ?= $(TARGETS_BUILD)/signoff/rtf_partition

# Inputs of both levels
# The ECO keeps run top-30's cells and scan chains, so the chain table and the spare list stay top-30's.
TARGETS_TOP = $(TARGETS_BUILD)/rtf_top
TARGETS_PARTITION = $(TARGETS_BUILD)/rtf_partition
FLAT_TOP_NETLIST ?= $(call for_top_result,$(TOP_ECO),$(TARGETS_TOP))/final.v
FLAT_TOP_SPEF ?= $(call for_top_result,$(TOP_ECO)/final.spef,$(TARGETS_TOP)/results/6_final.spef)
FLAT_PARTITION_NETLIST ?= $(TARGETS_PARTITION)/final.v
FLAT_PARTITION_SPEF ?= $(TARGETS_PARTITION)/results/6_final.spef
FLAT_SDC ?= $(TARGETS_ROOT)/constraints/rtf_top.sdc
FLAT_OUT ?= $(TARGETS_RESULT_CHECKS)/flat_timing

# Sign-off's own extraction of both levels, one file a corner, from the whole sign-off runs: $(1) sign-off folder
FLAT_SIGNOFF_PARASITICS = $(1)/parasitics/$(2).spef
FLAT_SIGNOFF_OUT ?= $(TARGETS_RESULT_CHECKS)/flat_timing_signoff

# Cell libraries of one corner in all three thresholds, as the platform names them, with the bank: $(1) SS or FF
FLAT_CELL_LIBRARIES = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
flat_libraries = $(foreach vt,LVT RVT SLVT,$(addprefix $(TARGETS_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  $(subst %,$(vt)_$(1),$(FLAT_CELL_LIBRARIES)))) $(TARGETS_PLATFORM)/lib/NLDM/fakeram_256x64.lib

# Time one corner in a laypnr session of its own: $(1) corner, $(2) library corner, $(3) partition parasitics,
# $(4) output folder, $(5) top parasitics
flat_session = FLAT_CORNER=$(1) FLAT_LIBS='$(call flat_libraries,$(2))' FLAT_OUT=$(4) FLAT_PARTITIONS=8 \
  FLAT_SKEW_LIMIT=100 FLAT_MODES='func shift bist' FLAT_SDC=$(FLAT_SDC) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(5) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(3) \
  $(TARGETS_LAYPNR) -threads 4 -no_splash -exit $(TARGETS_ROOT)/flow/scripts/flat_timing.tcl 2>&1 | tee $(4)/$(1).log; \
  test $${PIPESTATUS[0]} -eq 0

# Time both corners and give one verdict: $(1) partition parasitics, $(2) output folder, and where the corners read
# files of their own, $(3) partition parasitics at FF, $(4) top parasitics at SS, $(5) top parasitics at FF
# The inputs' digests are printed first and kept in inputs.sha256, which the targets check matches to its netlist.
define flat_run
	@rm -rf $(2) && mkdir -p $(2)
	@python3 $(TARGETS_ROOT)/scripts/digests.py --record $(2)/inputs.sha256 $(FLAT_TOP_NETLIST) \
	  $(or $(4),$(FLAT_TOP_SPEF)) $(or $(5),$(FLAT_TOP_SPEF)) $(FLAT_PARTITION_NETLIST) $(1) $(or $(3),$(1)) \
	  $(FLAT_SDC) $(call flat_libraries,SS) $(call flat_libraries,FF)
	@status=0; \
	{ $(call flat_session,slow,SS,$(1),$(2),$(or $(4),$(FLAT_TOP_SPEF))); } || status=1; \
	{ $(call flat_session,fast,FF,$(or $(3),$(1)),$(2),$(or $(5),$(FLAT_TOP_SPEF))); } || status=1; \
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

# Layout targets
TARGETS_LEFS = $(wildcard $(TARGETS_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(TARGETS_PLATFORM)/lef/fakeram_256x64.lef $(TARGETS_PARTITION)/views/rtf_partition.lef
TARGETS_OUT ?= $(TARGETS_RESULT_CHECKS)/targets
TARGETS_TOP_DEF ?= $(call for_top_result,$(TOP_ECO),$(TARGETS_TOP))/final.def
TARGETS_PARTITION_DEF ?= $(TARGETS_PARTITION)/final.def
TARGETS_PARTITION_CHAINS ?= $(TARGETS_PARTITION)/results/3_3_scan_chains.txt
TARGETS_PARTITION_SPARES ?= $(TARGETS_PARTITION)/spare_cells.csv
TARGETS_TOP_SPARES ?= $(TARGETS_TOP)/spare_cells.csv

# Release 1.4's targets of both levels, against release 1.3's figures of runs partition-5 and eco-5
TARGETS_RELEASE_OPTIONS = --top-netlist $(FLAT_TOP_NETLIST) --partition-netlist $(FLAT_PARTITION_NETLIST) \
  --flat-timing $(FLAT_OUT) --flat-timing-signoff $(FLAT_SIGNOFF_OUT) \
  --release-figures $(TARGETS_ROOT)/runs/release_1_3_figures.csv --release-partition-run partition-5 \
  --release-top-run eco-5 --partition-spares $(TARGETS_PARTITION_SPARES) --top-spares $(TARGETS_TOP_SPARES)

# Release 1.5's targets of the ECO's top, against release 1.4's figures of run top-30
# The ECO's run goes by its sign-off folder's name until the run table names it.
TARGETS_START_DEF ?= $(TOP_ECO)/start.def
TARGETS_TOUCHED_NETS ?= $(TOP_ECO)/touched_nets.txt
TARGETS_ECO_LIST ?= $(TARGETS_ROOT)/eco/overflow_seen/connections.csv
TARGETS_ECO_BENCH ?= $(TOP_ECO_SOURCES)/tb/rtf_tb.sv
TARGETS_ECO_RUN ?= $(notdir $(TOP_ECO_SIGNOFF))
TARGETS_ECO_OPTIONS = --start-def $(TARGETS_START_DEF) --touched-nets $(TARGETS_TOUCHED_NETS) \
  --eco-list $(TARGETS_ECO_LIST) --eco-bench $(TARGETS_ECO_BENCH) --drop-maps $(IR_OUT)
TARGETS_CHECK = python3 $(TARGETS_ROOT)/scripts/check_targets.py $(TARGETS_RELEASE_OPTIONS) \
  $(call for_top_result,$(TARGETS_ECO_OPTIONS)) \
  --partition-def $(TARGETS_PARTITION_DEF) \
  --partition-floorplan-summary $(TARGETS_PARTITION)/reports/2_floorplan.summary.txt \
  --partition-limits $(TARGETS_ROOT)/signoff/rtf_partition.limits.toml \
  --top-def $(TARGETS_TOP_DEF) --top-chains $(TARGETS_TOP)/results/3_3_scan_chains.txt \
  --top-limits $(TARGETS_ROOT)/signoff/rtf_top.limits.toml $(addprefix --lef ,$(TARGETS_LEFS)) \
  --pending $(TARGETS_ROOT)/signoff/pending --partition-signoff-report $(TARGETS_PARTITION_REPORT) \
  --pin-order $(TARGETS_PIN_ORDER)
TARGETS_PIN_ORDER ?= $(TARGETS_ROOT)/flow/rtf_top/pin_order.csv
TARGETS_TOP_REPORT ?= $(TARGETS_TOP_SIGNOFF)/report.json
TARGETS_PARTITION_REPORT ?= $(TARGETS_PARTITION_SIGNOFF)/report.json

.PHONY: flat-timing flat-timing-signoff flat-timing-fault targets targets-fault targets-eco-fault

# Time the top and its eight partitions flat at SS and FF in every mode
flat-timing:
	@echo "== flat timing of rtf_top ($(TOP_RESULT)) with the eight partitions, at SS and FF in func, shift and bist"
	$(call flat_run,$(FLAT_PARTITION_SPEF),$(FLAT_OUT))

# Time them again on sign-off's extraction of both levels, each corner with its own, after the whole sign-off runs
flat-timing-signoff:
	@echo "== flat timing of rtf_top ($(TOP_RESULT)) on sign-off's extraction, at SS and FF in func, shift and bist"
	$(call flat_run,$(call FLAT_SIGNOFF_PARASITICS,$(TARGETS_PARTITION_SIGNOFF),SS),$(FLAT_SIGNOFF_OUT),$(call \
	  FLAT_SIGNOFF_PARASITICS,$(TARGETS_PARTITION_SIGNOFF),FF),$(call \
	  FLAT_SIGNOFF_PARASITICS,$(TARGETS_TOP_SIGNOFF),SS),$(call FLAT_SIGNOFF_PARASITICS,$(TARGETS_TOP_SIGNOFF),FF))

# Show that flat timing fails when one leaf net of the partition's clock tree carries 40 times its capacitance
flat-timing-fault:
	@echo "== flat timing with a heavy clock leaf net in every partition, which must fail"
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
	{ $(MAKE) --no-print-directory -f $(TARGETS_ROOT)/tools/targets.mk flat-timing \
	  FLAT_PARTITION_SPEF=$(FLAT_OUT)_fault/heavy_leaf.spef FLAT_OUT=$(FLAT_OUT)_fault/run; \
	  echo $$? > $(FLAT_OUT)_fault/status; } | tee $(FLAT_OUT)_fault/check.log
	test "$$(cat $(FLAT_OUT)_fault/status)" -ne 0
	grep -q "^FLAT TIMING FAIL: .*func clk_core spread" $(FLAT_OUT)_fault/check.log
	@echo "flat timing failed on the heavy clock leaf, as it must"

# Spare power of both levels from the views stage
# The ECO's top has no views stage of its own, so only the partition's is reported with it.
TARGETS_PARTITION_SPARE_POWER ?= $(TARGETS_PARTITION)/reports/6_final.spare_power.summary.txt
TARGETS_TOP_SPARE_POWER ?= $(TARGETS_TOP)/reports/6_final.spare_power.summary.txt
TARGETS_TOP_SPARE_POWER_OPTION = $(call for_top_result,,--spare-power rtf_top=$(TARGETS_TOP_SPARE_POWER))
TARGETS_SPARE_POWER = --spare-power rtf_partition=$(TARGETS_PARTITION_SPARE_POWER) $(TARGETS_TOP_SPARE_POWER_OPTION)

# Hold both final layouts to the utilization, channel, threshold, scan and size targets, and report their spare power
# With the ECO, hold its top also to release 1.5's targets. The drop maps run first, because the check reads them.
targets:
	@echo "== layout targets of rtf_partition and rtf_top ($(TOP_RESULT): $(TARGETS_TOP_DEF))"
	$(TARGETS_CHECK) --partition-chains $(TARGETS_PARTITION_CHAINS) --top-signoff-report $(TARGETS_TOP_REPORT) \
	  $(TARGETS_SPARE_POWER) --report $(TARGETS_OUT)/report.txt

# Show that the targets check fails on a partition chain that runs on through the next one's flops, on delay cells,
# a raised drop and a moved pin at the top, on a partition layout without its spare cells and on the partition's spare
# power summary without its total line
# The copy without spare cells keeps the nets that name them, because the check reads only the components.
targets-fault:
	@echo "== layout targets with partition chain 1 run on from chain 0, which must fail"
	mkdir -p $(TARGETS_OUT)_fault
	sed '/^chain 1 clock /d' $(TARGETS_PARTITION_CHAINS) > $(TARGETS_OUT)_fault/3_3_scan_chains.txt
	! cmp -s $(TARGETS_PARTITION_CHAINS) $(TARGETS_OUT)_fault/3_3_scan_chains.txt
	{ $(TARGETS_CHECK) --partition-chains $(TARGETS_OUT)_fault/3_3_scan_chains.txt $(TARGETS_SPARE_POWER) \
	  --top-signoff-report $(TARGETS_TOP_REPORT) --report $(TARGETS_OUT)_fault/report.txt; echo $$? > $(TARGETS_OUT)_fault/status; } \
	  | tee $(TARGETS_OUT)_fault/check.log
	test "$$(cat $(TARGETS_OUT)_fault/status)" -eq 1
	grep -q "^  FAIL  rtf_partition chain length: longest 5[0-9][0-9] flops" $(TARGETS_OUT)_fault/check.log
	@echo "targets check failed on the run-on chain, as it must"
	@echo "== layout targets with the top's setup buffers turned into delay cells, which must fail"
	sed -E 's/^( +- rebuffer[0-9]+) BUF[^ ]+/\1 HB1xp67_ASAP7_75t_R/' $(TARGETS_TOP_DEF) > $(TARGETS_OUT)_fault/top.def
	! cmp -s $(TARGETS_TOP_DEF) $(TARGETS_OUT)_fault/top.def
	{ $(TARGETS_CHECK) --top-def $(TARGETS_OUT)_fault/top.def --partition-chains $(TARGETS_PARTITION_CHAINS) \
	  $(TARGETS_SPARE_POWER) --top-signoff-report $(TARGETS_TOP_REPORT) --report $(TARGETS_OUT)_fault/top_report.txt; \
	  echo $$? > $(TARGETS_OUT)_fault/top_status; } \
	  | tee $(TARGETS_OUT)_fault/top_check.log
	test "$$(cat $(TARGETS_OUT)_fault/top_status)" -eq 1
	grep -q "^  FAIL  rtf_top hold cells: [0-9]*, at most 3000 wanted" $(TARGETS_OUT)_fault/top_check.log
	@echo "targets check failed on the delay cells, as it must"
	@echo "== layout targets with the top's VSS drop raised to release 1.1's 1.864%, which must fail"
	python3 -c 'import json, re, sys; report = json.load(open(sys.argv[1])); \
	  items = [item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VSS"]; \
	  items[0]["text"] = re.sub(r"^\s*[\d.]+ %", "1.864 %", items[0]["text"]); \
	  json.dump(report, open(sys.argv[2], "w"))' $(TARGETS_TOP_REPORT) $(TARGETS_OUT)_fault/top_report.json
	{ $(TARGETS_CHECK) --partition-chains $(TARGETS_PARTITION_CHAINS) $(TARGETS_SPARE_POWER) \
	  --top-signoff-report $(TARGETS_OUT)_fault/top_report.json --report $(TARGETS_OUT)_fault/drop_report.txt; \
	  echo $$? > $(TARGETS_OUT)_fault/drop_status; } | tee $(TARGETS_OUT)_fault/drop_check.log
	test "$$(cat $(TARGETS_OUT)_fault/drop_status)" -eq 1
	grep -q "^  FAIL  rtf_top drop VSS: 1.864% at the virus power, at most 1.71% wanted" \
	  $(TARGETS_OUT)_fault/drop_check.log
	@echo "targets check failed on the raised drop, as it must"
	@echo "== layout targets with one pin of the pin order table moved by a track, which must fail"
	awk -F, -v OFS=, '$$2 == "s_build_tdata[3]" { $$8 = sprintf("%.3f", $$8 + 0.048) } { print }' \
	  $(TARGETS_PIN_ORDER) > $(TARGETS_OUT)_fault/pin_order.csv
	! cmp -s $(TARGETS_PIN_ORDER) $(TARGETS_OUT)_fault/pin_order.csv
	{ $(TARGETS_CHECK) --partition-chains $(TARGETS_PARTITION_CHAINS) --top-signoff-report $(TARGETS_TOP_REPORT) \
	  $(TARGETS_SPARE_POWER) --pin-order $(TARGETS_OUT)_fault/pin_order.csv \
	  --report $(TARGETS_OUT)_fault/pin_report.txt; \
	  echo $$? > $(TARGETS_OUT)_fault/pin_status; } | tee $(TARGETS_OUT)_fault/pin_check.log
	test "$$(cat $(TARGETS_OUT)_fault/pin_status)" -eq 1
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
	{ $(TARGETS_CHECK) --partition-def $(TARGETS_OUT)_fault/no_spares.def --partition-chains $(TARGETS_PARTITION_CHAINS) \
	  $(TARGETS_SPARE_POWER) --top-signoff-report $(TARGETS_TOP_REPORT) --report $(TARGETS_OUT)_fault/spare_report.txt; \
	  echo $$? > $(TARGETS_OUT)_fault/spare_status; } | tee $(TARGETS_OUT)_fault/spare_check.log
	test "$$(cat $(TARGETS_OUT)_fault/spare_status)" -eq 1
	grep -q "^  FAIL  rtf_partition spare area: 0.00 um2 in 0 spare cells" $(TARGETS_OUT)_fault/spare_check.log
	grep -q "^  FAIL  rtf_partition spare reach: no spare cluster" $(TARGETS_OUT)_fault/spare_check.log
	grep -q "^  FAIL  rtf_partition spare list: 0 of [1-9][0-9]* cells .*, first wrong spare_.* absent$$" \
	  $(TARGETS_OUT)_fault/spare_check.log
	@echo "targets check failed on the layout without spare cells, as it must"
	@echo "== layout targets with the total line taken out of the partition's spare power summary, which must fail"
	sed '/, total [0-9.]* uW$$/d' $(TARGETS_PARTITION_SPARE_POWER) > $(TARGETS_OUT)_fault/spare_power.summary.txt
	! cmp -s $(TARGETS_PARTITION_SPARE_POWER) $(TARGETS_OUT)_fault/spare_power.summary.txt
	{ $(TARGETS_CHECK) --partition-chains $(TARGETS_PARTITION_CHAINS) --top-signoff-report $(TARGETS_TOP_REPORT) \
	  --spare-power rtf_partition=$(TARGETS_OUT)_fault/spare_power.summary.txt \
	  $(TARGETS_TOP_SPARE_POWER_OPTION) --report $(TARGETS_OUT)_fault/power_report.txt; \
	  echo $$? > $(TARGETS_OUT)_fault/power_status; } | tee $(TARGETS_OUT)_fault/power_check.log
	test "$$(cat $(TARGETS_OUT)_fault/power_status)" -eq 1
	grep -q "^  FAIL  rtf_partition spare power: .*/spare_power.summary.txt has no total line$$" \
	  $(TARGETS_OUT)_fault/power_check.log
	@echo "targets check failed on the spare power summary without its total line, as it must"

# Show that release 1.5's targets fail on run top-30's final layout, which lacks the ECO's change: no spare is used and
# none of the touched nets is rerouted
# The layout is the ECO's start, the copy of top-30's final DEF that the ECO began from.
targets-eco-fault:
	@test "$(TOP_RESULT)" = eco || { echo "targets-eco-fault: the ECO's targets run with TOP_RESULT=eco only"; exit 1; }
	@echo "== release 1.5 targets on run top-30's final layout in place of the ECO's, which must fail"
	mkdir -p $(TARGETS_OUT)_fault
	{ $(TARGETS_CHECK) --top-def $(TARGETS_START_DEF) --partition-chains $(TARGETS_PARTITION_CHAINS) \
	  $(TARGETS_SPARE_POWER) --top-signoff-report $(TARGETS_TOP_REPORT) --report $(TARGETS_OUT)_fault/eco_report.txt; \
	  echo $$? > $(TARGETS_OUT)_fault/eco_status; } | tee $(TARGETS_OUT)_fault/eco_check.log
	test "$$(cat $(TARGETS_OUT)_fault/eco_status)" -eq 1
	grep -q "^  FAIL  rtf_top spares used: 0 spare cells used" $(TARGETS_OUT)_fault/eco_check.log
	grep "^  FAIL  rtf_top base layers: .*; 0 nets rerouted, .*, not rerouted: " $(TARGETS_OUT)_fault/eco_check.log \
	  > $(TARGETS_OUT)_fault/eco_base_layers.log
	test -s $(TARGETS_TOUCHED_NETS)
	while read -r net; do \
	  net=$${net//\\/}; \
	  grep -qF -- "$$net" $(TARGETS_OUT)_fault/eco_base_layers.log || { echo "touched net $$net not named"; exit 1; }; \
	done < $(TARGETS_TOUCHED_NETS)
	@echo "targets check failed on run top-30's layout, with no spare used and the touched nets not rerouted, as it must"

# Outlines, pins and pin order of both levels, against the footprints of release 1.3's final layouts
FOOTPRINT_OUT ?= $(TARGETS_RESULT_CHECKS)/footprint
FOOTPRINT_CASES = $(TARGETS_ROOT)/tests/cases
FOOTPRINT_CHECK = python3 $(TARGETS_ROOT)/scripts/footprint.py check

.PHONY: footprint footprint-fault

# Hold each level's final layout to its release 1.3 footprint
footprint:
	@echo "== outlines, pins and pin order of rtf_partition and rtf_top ($(TOP_RESULT)) against release 1.3's"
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

# Drop maps at 1.25 times the virus power, drawn from each level's whole sign-off run
# Static drop is linear in current, so the maps scale the runs' own drops. The figures against the 1.25 times split
# are information, because the sign-off runs already judge the limit at the virus power. The inputs' digests are kept
# in inputs.sha256, which the targets check matches to its sign-off reports.
IR_OUT ?= $(TARGETS_RESULT_CHECKS)/ir
IR_PARTITION_SIGNOFF ?= $(TARGETS_PARTITION_SIGNOFF)
IR_TOP_SIGNOFF ?= $(TARGETS_TOP_SIGNOFF)
IR_PARTITION_RUN ?= partition-8
IR_TOP_RUN ?= $(call for_top_result,$(TARGETS_ECO_RUN),top-30)
IR_PICTURES ?= $(IR_OUT)
# The maps need Matplotlib: give PICTURE_PYTHON a Python 3 that has it where the first python3 on the path has not
PICTURE_PYTHON ?= python3
IR_MAPS = $(PICTURE_PYTHON) $(TARGETS_ROOT)/scripts/ir_maps.py --scale 1.25 --supply 0.7 --limit 3.0 \
  --run rtf_partition=$(IR_PARTITION_RUN) --run rtf_top=$(IR_TOP_RUN) \
  --def rtf_partition=$(TARGETS_PARTITION_DEF) --def rtf_top=$(TARGETS_TOP_DEF) \
  --share rtf_partition=0.625 --share rtf_top=2.375

IR_FILES = report.json ir/VDD.voltage.csv ir/VSS.voltage.csv

.PHONY: ir-map ir-map-fault

# Draw both rails of both levels and add the partition's worst drop to the top's drop at each copy
ir-map:
	@echo "== drop maps of rtf_partition and rtf_top ($(TOP_RESULT)) at 1.25 times the virus power, from the sign-off runs"
	@$(PICTURE_PYTHON) -c 'import matplotlib' 2>/dev/null || { echo "ir-map: $(PICTURE_PYTHON) has no Matplotlib;" \
	  "install it with '$(PICTURE_PYTHON) -m pip install matplotlib' or give PICTURE_PYTHON a Python 3 that has it"; \
	  exit 1; }
	rm -rf $(IR_OUT) && mkdir -p $(IR_OUT)
	python3 $(TARGETS_ROOT)/scripts/digests.py --quiet --record $(IR_OUT)/inputs.sha256 \
	  $(foreach folder,$(IR_PARTITION_SIGNOFF) $(IR_TOP_SIGNOFF),$(addprefix $(folder)/,$(IR_FILES))) \
	  $(TARGETS_PARTITION_DEF) $(TARGETS_TOP_DEF)
	$(IR_MAPS) --signoff rtf_partition=$(IR_PARTITION_SIGNOFF) --signoff rtf_top=$(IR_TOP_SIGNOFF) --out $(IR_OUT) \
	  --pictures $(IR_PICTURES)

# Show that the maps fail on a truncated voltage file and on a missing one
IR_FAULT_SIGNOFF = --signoff rtf_partition=$(IR_OUT)_fault/signoff/rtf_partition \
  --signoff rtf_top=$(IR_OUT)_fault/signoff/rtf_top
ir-map-fault:
	@echo "== drop maps with the partition's VDD file cut in half, then without its VSS file, each of which must fail"
	rm -rf $(IR_OUT)_fault && mkdir -p $(IR_OUT)_fault/signoff/rtf_partition/ir $(IR_OUT)_fault/signoff/rtf_top/ir
	for pair in rtf_partition=$(IR_PARTITION_SIGNOFF) rtf_top=$(IR_TOP_SIGNOFF); do \
	  level=$${pair%%=*}; folder=$${pair#*=}; \
	  for file in $(IR_FILES); do \
	    source=$$(realpath -e $$folder/$$file) && ln -s $$source $(IR_OUT)_fault/signoff/$$level/$$file || exit 1; \
	  done; \
	done
	rm $(IR_OUT)_fault/signoff/rtf_partition/ir/VDD.voltage.csv
	head -c $$(( $$(stat -c %s $(IR_PARTITION_SIGNOFF)/ir/VDD.voltage.csv) / 2 )) \
	  $(IR_PARTITION_SIGNOFF)/ir/VDD.voltage.csv > $(IR_OUT)_fault/signoff/rtf_partition/ir/VDD.voltage.csv
	{ $(IR_MAPS) $(IR_FAULT_SIGNOFF) --out $(IR_OUT)_fault/truncated; \
	  echo $$? > $(IR_OUT)_fault/truncated.status; } | tee $(IR_OUT)_fault/truncated.log
	test "$$(cat $(IR_OUT)_fault/truncated.status)" -eq 1
	grep -q "^DROP MAPS FAIL: .*rtf_partition.*VDD" $(IR_OUT)_fault/truncated.log
	source=$$(realpath -e $(IR_PARTITION_SIGNOFF)/ir/VDD.voltage.csv) && \
	  ln -sf $$source $(IR_OUT)_fault/signoff/rtf_partition/ir/VDD.voltage.csv
	rm $(IR_OUT)_fault/signoff/rtf_partition/ir/VSS.voltage.csv
	{ $(IR_MAPS) $(IR_FAULT_SIGNOFF) --out $(IR_OUT)_fault/missing; \
	  echo $$? > $(IR_OUT)_fault/missing.status; } | tee $(IR_OUT)_fault/missing.log
	test "$$(cat $(IR_OUT)_fault/missing.status)" -eq 1
	grep -q "^DROP MAPS FAIL: .*rtf_partition/ir/VSS.voltage.csv is missing" $(IR_OUT)_fault/missing.log
	@echo "drop maps failed on the truncated and the missing voltage file, as they must"

# Count each level's hold cells by endpoint class and stage, and the top's repair buffers by net class
CENSUS_OUT ?= $(TARGETS_CHECKS)/hold_census
CENSUS_PARTITION_RUN ?= partition-8
CENSUS_TOP_RUN ?= top-30
CENSUS_TIMER = $(TARGETS_LAYPNR) -threads 2 -no_splash -exit
.PHONY: hold-census
hold-census:
	@echo "== hold cell census of rtf_partition and rtf_top"
	python3 $(TARGETS_ROOT)/scripts/hold_census.py --level rtf_partition --run $(CENSUS_PARTITION_RUN) \
	  --build $(TARGETS_BUILD) --timer '$(CENSUS_TIMER)' --out $(CENSUS_OUT)/rtf_partition
	python3 $(TARGETS_ROOT)/scripts/hold_census.py --level rtf_top --run $(CENSUS_TOP_RUN) \
	  --build $(TARGETS_BUILD) --timer '$(CENSUS_TIMER)' --out $(CENSUS_OUT)/rtf_top
