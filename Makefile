# Barmouth-RTF build

SHELL := /bin/bash
.DEFAULT_GOAL := test

include tools/flow.mk
-include tools/top.mk
-include tools/sim.mk
-include tools/checks.mk
-include flow/sources.mk
-include tools/targets.mk
-include flow/breakdown.mk
-include tools/eco.mk

SIGNOFF_JOBS ?= 4

# Run the function checks' mutant simulations eight at a time
FUNCTION_JOBS ?= 8
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(wildcard $(LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(LEF_DIR)/fakeram_256x64.lef

.PHONY: test model-test function function-partition function-top function-partition-1250 function-top-1250 early \
  early-partition early-top floorplan-check floorplan-check-fault floorplan-check-spare-fault lock

# Run the integration tests
test: model-test lock function bench-stale-fault bench-overflow-fault bench-withdrawn-write-fault partition-global-place partition-equivalence early partition-place floorplan-check floorplan-check-fault \
  floorplan-check-spare-fault
	@echo "make test: every step passed"

# Test the reference model
model-test:
	@echo "== reference model"
	python3 -m unittest -v model.test_rtf_model

# Compare the locked limits
lock:
	@echo "== locked limits"
	signoff lock

# Run each level's design, bench, mutant and coverage checks at 1.125 GHz, and its design and bench checks at 1.25 GHz
# The 1.25 GHz design files run every bench at 0.8 ns, so the benches pass at both periods.
function: function-partition function-top function-partition-1250 function-top-1250

function-partition:
	@echo "== sign-off function checks of rtf_partition"
	signoff run signoff/rtf_partition.toml -j $(FUNCTION_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/rtf_partition.function

function-top:
	@echo "== sign-off function checks of rtf_top"
	signoff run signoff/rtf_top.toml -j $(FUNCTION_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/rtf_top.function

function-partition-1250:
	@echo "== sign-off bench checks of rtf_partition at 1.25 GHz"
	signoff run signoff/rtf_partition_1250.toml -j $(FUNCTION_JOBS) --only lock,design,bench \
	  --out build/signoff/rtf_partition_1250.function

function-top-1250:
	@echo "== sign-off bench checks of rtf_top at 1.25 GHz"
	signoff run signoff/rtf_top_1250.toml -j $(FUNCTION_JOBS) --only lock,design,bench --out build/signoff/rtf_top_1250.function

# Judge constraints and taps before routing, at the faster grade
early: early-partition early-top

early-partition: partition-global-place
	@echo "== early sign-off of rtf_partition at 1.25 GHz"
	signoff run signoff/rtf_partition_1250.toml -j $(SIGNOFF_JOBS) --early build/rtf_partition/global_placed.def \
	  --out build/signoff/rtf_partition_1250.early

early-top: top-synth
	@echo "== early sign-off of rtf_top at 1.25 GHz"
	signoff run signoff/rtf_top_1250.toml -j $(SIGNOFF_JOBS) -D partition_views=build/rtf_partition/placed_views \
	  --early build/rtf_top/synth.v --out build/signoff/rtf_top_1250.early

# Hold the placed partition to the floorplan and scan targets
# The check reads the legal placement, because global placement still lets cells overlap the banks.
floorplan-check: partition-place
	@echo "== floorplan and scan targets of rtf_partition"
	python3 scripts/check_floorplan.py --level rtf_partition --def build/rtf_partition/placed.def \
	  --floorplan build/rtf_partition/floorplan.def --config flow/rtf_partition/config.mk \
	  $(addprefix --lef ,$(CHECK_LEFS))

# Show that the check fails on a bank turned the wrong way
floorplan-check-fault: partition-place
	@echo "== floorplan check on a bank turned the wrong way, which must fail"
	mkdir -p build/checks
	sed -E '/g_bank\\\[1\\\]\.u_bank\.u_ram/ s/\) N ;/) FN ;/' build/rtf_partition/placed.def > build/checks/turned_bank.def
	! cmp -s build/rtf_partition/placed.def build/checks/turned_bank.def
	python3 scripts/check_floorplan.py --level rtf_partition --def build/checks/turned_bank.def \
	  --floorplan build/rtf_partition/floorplan.def --config flow/rtf_partition/config.mk \
	  $(addprefix --lef ,$(CHECK_LEFS)) > build/checks/turned_bank.log; test $$? -eq 1
	grep -q "FAIL  bank 1 orientation" build/checks/turned_bank.log
	@echo "floorplan check failed on the turned bank, as it must"

# Show that the check fails on a spare flop linked into a chain, from the flop before it to the flop after it
floorplan-check-spare-fault: partition-place
	@echo "== floorplan check on a spare flop linked into a chain, which must fail"
	python3 scripts/checks/layout_fault.py spare-link --def build/rtf_partition/placed.def \
	  --out build/checks/spare_link.def
	python3 scripts/check_floorplan.py --level rtf_partition --def build/checks/spare_link.def \
	  --floorplan build/rtf_partition/floorplan.def --config flow/rtf_partition/config.mk \
	  $(addprefix --lef ,$(CHECK_LEFS)) > build/checks/spare_link.log; test $$? -eq 1
	grep "spare flops" build/checks/spare_link.log
	grep -qE "^  FAIL  spare flops: 1 of [0-9]+ linked into a chain, first spare_\S+: on the chain from scan_in\[" \
	  build/checks/spare_link.log
	grep -q "^FLOORPLAN CHECK FAIL: .*spare flops" build/checks/spare_link.log
	@echo "floorplan check failed on the linked spare flop, as it must"

.PHONY: signoff signoff-partition signoff-top signoff-partition-1250 signoff-top-1250 checks handoff handoff-fault \
  handoff-spare-fault

# Rebuild both levels to GDS, then run the whole sign-off of each level at both grades, on the same layouts, and the
# project's own checks
# Give RECORD=--record to write a passing run's figures to runs/signoff.csv, and RELEASE=--release for the release
# bars, under which nothing may stay open. Each grade's top takes the partition copies' power from the same grade's
# partition run, so each partition run goes first. The metal-only ECO method's fault runs close it, on each level's
# one-spare trial (tools/eco.mk).
signoff: signoff-partition signoff-top signoff-partition-1250 signoff-top-1250 checks eco-reconnect-fault eco-timing-fault

signoff-partition: partition-views partition-sources
	@echo "== whole sign-off of rtf_partition"
	signoff run signoff/rtf_partition.toml -j $(SIGNOFF_JOBS) $(RECORD) $(RELEASE) --out build/signoff/rtf_partition

signoff-top: signoff-partition top-views
	@echo "== whole sign-off of rtf_top"
	signoff run signoff/rtf_top.toml -j $(SIGNOFF_JOBS) $(RECORD) $(RELEASE) --out build/signoff/rtf_top

signoff-partition-1250: partition-views partition-sources
	@echo "== whole sign-off of rtf_partition at 1.25 GHz"
	signoff run signoff/rtf_partition_1250.toml -j $(SIGNOFF_JOBS) $(RECORD) $(RELEASE) --out build/signoff/rtf_partition_1250

signoff-top-1250: signoff-partition-1250 top-views
	@echo "== whole sign-off of rtf_top at 1.25 GHz"
	signoff run signoff/rtf_top_1250.toml -j $(SIGNOFF_JOBS) $(RECORD) $(RELEASE) --out build/signoff/rtf_top_1250

# The own checks judge each level's final layout in build/rtf_partition and build/rtf_top, and the whole sign-off runs
# of both grades in build/signoff: rtf_partition and rtf_top at 1.125 GHz, rtf_partition_1250 and rtf_top_1250 at
# 1.25 GHz. Flat timing, the virus phase and the drop maps run before the targets check, which reads their reports.
checks: scan-shift scan-shift-fault scan-shift-spare-fault four-state four-state-fault flat-timing flat-timing-signoff \
  flat-timing-fault virus-phase virus-phase-fault ir-map ir-map-fault targets targets-fault footprint footprint-fault

# Collect the hand-off views of each level: GDS, abstract, timing views, netlist, sign-off's parasitics and the
# constraints of each grade, mode and corner, then time every level, grade, mode and corner from the hand-off alone
# Both grades sign off one layout a level, so a level hands off one set of views and one SDC a grade, mode and corner,
# named after the grade's sign-off configuration: LEVEL_MODE_CORNER.sdc at 1.125 GHz (clk_core 888.9 ps) and
# LEVEL_1250_MODE_CORNER.sdc at 1.25 GHz (800 ps), as in the integration notes. Each SDC sets timing_mode and
# core_period_ps itself and names the port budgets' reference registers that the grade's sign-off counted from,
# resolved first in timer sessions of their own, and the check compares the hand-off's slack with each grade's
# sign-off figures (tools/handoff.mk). The partition's views are the ones that the top's sign-off read, each view that
# a sign-off run read must still have its bytes, and both grades' runs must have read the layout. Each level's spare
# table marks the spares that its layout uses. The runs' names are those of tools/targets.mk unless given here; give
# them and the commit when the build came from another checkout.
include tools/handoff.mk
HANDOFF = build/handoff
HANDOFF_PARTITION_RUN ?= $(SIGNOFF_RUN_rtf_partition)
HANDOFF_PARTITION_1250_RUN ?= $(SIGNOFF_RUN_rtf_partition_1250)
HANDOFF_TOP_RUN ?= $(SIGNOFF_RUN_rtf_top)
HANDOFF_TOP_1250_RUN ?= $(SIGNOFF_RUN_rtf_top_1250)
HANDOFF_COMMIT ?= $(shell git describe --always --dirty --abbrev=12)
handoff_run = $(HANDOFF_$(if $(filter rtf_top,$(1)),TOP,PARTITION)$(if $(filter 1250,$(2)),_1250)_RUN)

# Sources of a level's hand-off: $(1) level, $(2) netlist, $(3) layout, $(4) views folder, then each grade's run,
# sign-off folder and references
handoff_sources = --netlist $(2) --layout $(3) --views $(4) $(foreach grade,$(HANDOFF_GRADES), \
  --grade $(grade)=$(call handoff_period,$(grade)) --run $(grade)=$(call handoff_run,$(1),$(grade)) \
  --signoff $(grade)=$(call handoff_signoff,$(1),$(grade)) --resolved $(grade)=$(HANDOFF_WORK)/$(1)/$(grade))
handoff_built = $(call handoff_sources,$(1),build/$(1)/final.v,build/$(1)/final.def,build/$(1)/views)

# The other level's runs, whose reports name the views that they read: $(1) level
handoff_judged = $(foreach grade,$(HANDOFF_GRADES), \
  --judged $(call handoff_run,$(1),$(grade))=$(call handoff_signoff,$(1),$(grade))/report.json)

# Collect one level: $(1) level, $(2) sources, $(3) folder, $(4) further options
handoff_level = python3 scripts/handoff.py collect --level $(1) --commit $(HANDOFF_COMMIT) $(2) --constraints constraints \
  --out $(3) $(addprefix --lef ,$(HANDOFF_LEFS)) $(4)
handoff_make = $(MAKE) --no-print-directory -f tools/handoff.mk

# Build both levels' views, then hand them off
.PHONY: handoff-collect
handoff: partition-views top-views
	@$(MAKE) --no-print-directory handoff-collect

# Hand off the views that the build holds, building nothing
handoff-collect:
	@echo "== hand-off views of rtf_partition (runs $(HANDOFF_PARTITION_1250_RUN) at 1.25 GHz and" \
	  "$(HANDOFF_PARTITION_RUN) at 1.125 GHz) and of rtf_top (runs $(HANDOFF_TOP_1250_RUN) and $(HANDOFF_TOP_RUN))"
	rm -rf $(HANDOFF)
	for level in $(HANDOFF_LEVELS); do \
	  for grade in $(HANDOFF_GRADES); do \
	    $(handoff_make) handoff-resolve HANDOFF_LEVEL=$$level HANDOFF_GRADE=$$grade || exit 1; \
	  done; \
	done
	$(call handoff_level,rtf_partition,$(call handoff_built,rtf_partition),$(HANDOFF)/rtf_partition, \
	  $(call handoff_judged,rtf_top))
	$(call handoff_level,rtf_top,$(call handoff_built,rtf_top),$(HANDOFF)/rtf_top,$(call handoff_judged,rtf_partition) \
	  --table flow/rtf_top/pin_order.csv --table flow/rtf_top/bump_plan.csv)
	$(handoff_make) handoff-check HANDOFF_CHECK_FROM=$(HANDOFF) HANDOFF_CHECK_OUT=$(HANDOFF_WORK)/check

# Show that the hand-off refuses the partition's final layout with its spare cells taken out
# The copy is not the layout that sign-off read either, and the spare table is judged all the same, so both messages
# must be there.
HANDOFF_SPARE_FAULT ?= $(HANDOFF)_spare_fault
handoff-spare-fault:
	@echo "== hand-off from the partition's final layout without its spare cells, which must fail"
	rm -rf $(HANDOFF_SPARE_FAULT) && mkdir -p $(HANDOFF_SPARE_FAULT)
	awk 'NR == FNR { if (/^COMPONENTS /) inside = 1; else if (/^END COMPONENTS/) inside = 0; \
	    else if (inside && $$1 == "-" && $$2 ~ /^spare_/) removed++; next } \
	  /^COMPONENTS / { inside = 1; print "COMPONENTS " $$2 - removed " ;"; next } \
	  /^END COMPONENTS/ { inside = 0 } \
	  !(inside && $$1 == "-" && $$2 ~ /^spare_/)' build/rtf_partition/final.def build/rtf_partition/final.def \
	  > $(HANDOFF_SPARE_FAULT)/no_spares.def
	grep -qE '^ +- spare_\S+ [A-Za-z]' build/rtf_partition/final.def
	! grep -qE '^ +- spare_\S+ [A-Za-z]' $(HANDOFF_SPARE_FAULT)/no_spares.def
	{ $(call handoff_level,rtf_partition,$(call handoff_sources,rtf_partition,build/rtf_partition/final.v, \
	  $(HANDOFF_SPARE_FAULT)/no_spares.def,build/rtf_partition/views),$(HANDOFF_SPARE_FAULT)/rtf_partition); \
	  echo $$? > $(HANDOFF_SPARE_FAULT)/status; } | tee $(HANDOFF_SPARE_FAULT)/collect.log
	test "$$(cat $(HANDOFF_SPARE_FAULT)/status)" -eq 1
	grep -q "^handoff: FAIL rtf_partition: .*/no_spares.def has no spare_ component, so there is no spare cell table" \
	  $(HANDOFF_SPARE_FAULT)/collect.log
	grep -q "^handoff: FAIL rtf_partition: .*/no_spares.def (.*) is not the layout that sign-off run" \
	  $(HANDOFF_SPARE_FAULT)/collect.log
	test ! -e $(HANDOFF_SPARE_FAULT)/rtf_partition
	@echo "hand-off failed on the layout without spare cells, as it must"

# Show that the hand-off fails on a missing Liberty view, on an abstract that the top's sign-off did not read, on a
# layout that the level's sign-off did not read and on a layout without spare cells, and that its timing check fails on
# an SDC whose reference register was moved, on a missing SDC and on the other grade's SDC
# The collection reads the references that 'make handoff' resolved, and the timing faults change a copy of its hand-off
# at 1.125 GHz.
HANDOFF_FAULT ?= $(HANDOFF)_fault
HANDOFF_FAULT_SOURCES = $(call handoff_sources,rtf_partition,$(HANDOFF_FAULT)/build/rtf_partition/final.v, \
  build/rtf_partition/final.def,$(HANDOFF_FAULT)/build/rtf_partition/views)
HANDOFF_FAULT_TIMING = $(HANDOFF_FAULT)/timing/rtf_partition
# The partition's earliest clk_core register at SS in run partition-10, 6.9 ps before the reference register that
# sign-off chose
HANDOFF_FAULT_PIN ?= u_fence_index.g_fence\\[22\\].key\\[19\\]$$_DFF_P_/CLK
handoff-fault: handoff-spare-fault
	@test -f $(HANDOFF_WORK)/rtf_partition/1125/func/slow.ref -a -f $(HANDOFF)/rtf_partition/MANIFEST.csv || \
	  { echo "handoff-fault: run make handoff first, for its references and its hand-off"; exit 1; }
	@echo "== hand-off without the typical view, then with a changed abstract, then from the placed layout, each of" \
	  "which must fail"
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/build/rtf_partition/views
	for file in build/rtf_partition/views/*; do ln -s $$(realpath $$file) $(HANDOFF_FAULT)/build/rtf_partition/views/; done
	ln -s $$(realpath build/rtf_partition/final.v) $(HANDOFF_FAULT)/build/rtf_partition/final.v
	rm $(HANDOFF_FAULT)/build/rtf_partition/views/rtf_partition_typical.lib
	{ $(call handoff_level,rtf_partition,$(HANDOFF_FAULT_SOURCES),$(HANDOFF_FAULT)/missing,$(call \
	  handoff_judged,rtf_top)); echo $$? > $(HANDOFF_FAULT)/missing.status; } | tee $(HANDOFF_FAULT)/missing.log
	test "$$(cat $(HANDOFF_FAULT)/missing.status)" -eq 1
	grep -q "^handoff: FAIL rtf_partition: 1 views missing: .*rtf_partition_typical.lib" $(HANDOFF_FAULT)/missing.log
	ln -s $$(realpath build/rtf_partition/views/rtf_partition_typical.lib) $(HANDOFF_FAULT)/build/rtf_partition/views/
	rm $(HANDOFF_FAULT)/build/rtf_partition/views/rtf_partition.lef
	sed 's/^END LIBRARY/# changed after sign-off\nEND LIBRARY/' build/rtf_partition/views/rtf_partition.lef \
	  > $(HANDOFF_FAULT)/build/rtf_partition/views/rtf_partition.lef
	! cmp -s build/rtf_partition/views/rtf_partition.lef $(HANDOFF_FAULT)/build/rtf_partition/views/rtf_partition.lef
	{ $(call handoff_level,rtf_partition,$(HANDOFF_FAULT_SOURCES),$(HANDOFF_FAULT)/changed,$(call \
	  handoff_judged,rtf_top)); echo $$? > $(HANDOFF_FAULT)/changed.status; } | tee $(HANDOFF_FAULT)/changed.log
	test "$$(cat $(HANDOFF_FAULT)/changed.status)" -eq 1
	grep -q "^handoff: FAIL rtf_partition: rtf_partition.lef differs from build/rtf_partition/views/rtf_partition.lef" \
	  $(HANDOFF_FAULT)/changed.log
	{ $(call handoff_level,rtf_partition,$(call handoff_sources,rtf_partition,build/rtf_partition/final.v, \
	  build/rtf_partition/placed.def,build/rtf_partition/views),$(HANDOFF_FAULT)/layout,$(call \
	  handoff_judged,rtf_top)); echo $$? > $(HANDOFF_FAULT)/layout.status; } | tee $(HANDOFF_FAULT)/layout.log
	test "$$(cat $(HANDOFF_FAULT)/layout.status)" -eq 1
	grep -q "^handoff: FAIL rtf_partition: build/rtf_partition/placed.def (.*) is not the layout that sign-off run" \
	  $(HANDOFF_FAULT)/layout.log
	@echo "hand-off failed on the missing view, on the changed abstract and on the placed layout, as it must"
	@echo "== hand-off timing at 1.125 GHz with func's reference at SS moved to another register, without bist's SDC" \
	  "at FF and with the 1.25 GHz SDC in place of func's at FF, each of which must fail"
	mkdir -p $(HANDOFF_FAULT_TIMING)
	for file in $(HANDOFF)/rtf_partition/*; do ln -s $$(realpath $$file) $(HANDOFF_FAULT_TIMING)/; done
	rm $(HANDOFF_FAULT_TIMING)/rtf_partition_func_slow.sdc $(HANDOFF_FAULT_TIMING)/rtf_partition_bist_fast.sdc \
	  $(HANDOFF_FAULT_TIMING)/rtf_partition_func_fast.sdc
	sed -E 's|(-reference_pin \[get_pins \{)[^}]*(\}\])|\1$(HANDOFF_FAULT_PIN)\2|' \
	  $(HANDOFF)/rtf_partition/rtf_partition_func_slow.sdc > $(HANDOFF_FAULT_TIMING)/rtf_partition_func_slow.sdc
	! cmp -s $(HANDOFF)/rtf_partition/rtf_partition_func_slow.sdc $(HANDOFF_FAULT_TIMING)/rtf_partition_func_slow.sdc
	cp $(HANDOFF)/rtf_partition/rtf_partition_1250_func_fast.sdc $(HANDOFF_FAULT_TIMING)/rtf_partition_func_fast.sdc
	{ $(handoff_make) handoff-check HANDOFF_CHECK_FROM=$(HANDOFF_FAULT)/timing HANDOFF_CHECK_OUT=$(HANDOFF_FAULT)/timing_check \
	  HANDOFF_CHECK_LEVELS=rtf_partition HANDOFF_CHECK_GRADES=1125 HANDOFF_CHECK_MODES='func bist' \
	  HANDOFF_CHECK_CORNERS='slow fast'; echo $$? > $(HANDOFF_FAULT)/timing.status; } | tee $(HANDOFF_FAULT)/timing.log
	test "$$(cat $(HANDOFF_FAULT)/timing.status)" -ne 0
	grep -q "^HANDOFF TIMING FAIL: .*rtf_partition 1125 func slow: hold " $(HANDOFF_FAULT)/timing.log
	grep -q "^HANDOFF TIMING FAIL: .*rtf_partition 1125 bist fast: session failed .*rtf_partition_bist_fast.sdc is missing" \
	  $(HANDOFF_FAULT)/timing.log
	grep -q "^HANDOFF TIMING FAIL: .*rtf_partition 1125 func fast: session failed .*rtf_partition_func_fast.sdc sets core_period_ps to 800, not the grade's 888.9 ps" \
	  $(HANDOFF_FAULT)/timing.log
	test "$$(grep -cE '^rtf_partition +1125 +bist +slow .* ok$$' $(HANDOFF_FAULT)/timing.log)" -eq 1
	@echo "hand-off timing failed on the moved reference, on the missing SDC and on the other grade's SDC, as it must"
