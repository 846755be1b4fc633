# Simulator command lines for the scan shift and four-state checks

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
CHECKS_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_PARTITION_NETLIST ?= $(CHECKS_ROOT)/build/rtf_partition/final.v
CHECKS_TOP_NETLIST ?= $(CHECKS_ROOT)/build/rtf_top/final.v
CHECKS_TOP_RTL ?= $(CHECKS_ROOT)/rtl
CHECKS_TB ?= $(CHECKS_ROOT)/tb
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECKS_SEED ?= 1
CHECKS_TIMEOUT ?= 600

# Poppy in four states with the cells' timing off
# The drivers fill in {files}, {top} and {plusargs}.
CHECKS_SIMULATOR = poppy sim --timescale 1ns/1ps -nospecify --threads 2 --build-threads 2 --seed $(CHECKS_SEED) -f {files} --top {top} {plusargs}

CHECKS_OPTIONS = --simulator '$(CHECKS_SIMULATOR)' --cells $(CHECKS_CELLS) \
  --bank-model $(CHECKS_TB)/models/fakeram_256x64.sv --benches $(CHECKS_TB)/checks --timeout $(CHECKS_TIMEOUT)
CHECKS_SCAN_SHIFT = python3 $(CHECKS_ROOT)/scripts/checks/scan_shift.py $(CHECKS_OPTIONS)
CHECKS_FOUR_STATE = python3 $(CHECKS_ROOT)/scripts/checks/four_state.py $(CHECKS_OPTIONS)
CHECKS_FAULT = python3 $(CHECKS_ROOT)/scripts/checks/netlist_fault.py

.PHONY: scan-shift scan-shift-top scan-shift-fault scan-shift-spare-fault four-state four-state-top four-state-fault

# Shift through every chain of the partition, then of the top
scan-shift:
	@echo "== scan shift through the chains of rtf_partition"
	$(CHECKS_SCAN_SHIFT) --level rtf_partition --netlist $(CHECKS_PARTITION_NETLIST) \
	  --out $(CHECKS_BUILD)/scan_shift/rtf_partition
	@$(MAKE) --no-print-directory -f $(CHECKS_ROOT)/tools/checks.mk scan-shift-top

scan-shift-top:
	@echo "== scan shift through the chains of rtf_top ($(CHECKS_TOP_NETLIST))"
	$(CHECKS_SCAN_SHIFT) --level rtf_top --netlist $(CHECKS_TOP_NETLIST) \
	  --partition-netlist $(CHECKS_PARTITION_NETLIST) --out $(CHECKS_BUILD)/scan_shift/rtf_top

# Show that the scan shift check fails on a chain broken by one flop that loses scan_en
scan-shift-fault:
	@echo "== scan shift on a partition netlist with chain 5 broken, which must fail"
	$(CHECKS_FAULT) scan-enable --netlist $(CHECKS_PARTITION_NETLIST) --chain 5 \
	  --out $(CHECKS_BUILD)/scan_shift_fault/final.v
	{ $(CHECKS_SCAN_SHIFT) --level rtf_partition --netlist $(CHECKS_BUILD)/scan_shift_fault/final.v \
	  --out $(CHECKS_BUILD)/scan_shift_fault/run; echo $$? > $(CHECKS_BUILD)/scan_shift_fault/status; } \
	  | tee $(CHECKS_BUILD)/scan_shift_fault/check.log
	test "$$(cat $(CHECKS_BUILD)/scan_shift_fault/status)" -eq 1
	grep -q "^SCAN SHIFT FAIL: .*chain 5 delivers no stream" $(CHECKS_BUILD)/scan_shift_fault/check.log
	@echo "scan shift failed on the broken chain, as it must"

# Show that the scan shift check fails, before it simulates, on a spare flop linked into chain 5
scan-shift-spare-fault:
	@echo "== scan shift on a partition netlist with a spare flop linked into chain 5, which must fail"
	rm -rf $(CHECKS_BUILD)/scan_shift_spare_fault
	$(CHECKS_FAULT) spare-link --netlist $(CHECKS_PARTITION_NETLIST) --chain 5 \
	  --out $(CHECKS_BUILD)/scan_shift_spare_fault/final.v
	{ $(CHECKS_SCAN_SHIFT) --level rtf_partition --netlist $(CHECKS_BUILD)/scan_shift_spare_fault/final.v \
	  --out $(CHECKS_BUILD)/scan_shift_spare_fault/run; echo $$? > $(CHECKS_BUILD)/scan_shift_spare_fault/status; } \
	  | tee $(CHECKS_BUILD)/scan_shift_spare_fault/check.log
	test "$$(cat $(CHECKS_BUILD)/scan_shift_spare_fault/status)" -eq 1
	grep -qE "^SCAN SHIFT FAIL: rtf_partition: spare flop spare_\S+ on chain 5, SI driven by .*, not by a tie cell, QN drives " \
	  $(CHECKS_BUILD)/scan_shift_spare_fault/check.log
	! test -e $(CHECKS_BUILD)/scan_shift_spare_fault/run/simulation.log
	@echo "scan shift failed on the linked spare flop, as it must"

# Run the partition netlist from unknown through reset, alone and inside the top RTL, then the top netlist
four-state:
	@echo "== four-state reset check of rtf_partition"
	$(CHECKS_FOUR_STATE) --level rtf_partition --partition-netlist $(CHECKS_PARTITION_NETLIST) \
	  --out $(CHECKS_BUILD)/four_state/rtf_partition
	@echo "== four-state reset check of the rtf_top RTL ($(CHECKS_TOP_RTL)) with the partition netlist"
	$(CHECKS_FOUR_STATE) --level rtf_top --rtl $(CHECKS_TOP_RTL) --partition-netlist $(CHECKS_PARTITION_NETLIST) \
	  --out $(CHECKS_BUILD)/four_state/rtf_top_rtl
	@$(MAKE) --no-print-directory -f $(CHECKS_ROOT)/tools/checks.mk four-state-top

four-state-top:
	@echo "== four-state reset check of the rtf_top netlist ($(CHECKS_TOP_NETLIST))"
	$(CHECKS_FOUR_STATE) --level rtf_top --top-netlist $(CHECKS_TOP_NETLIST) \
	  --partition-netlist $(CHECKS_PARTITION_NETLIST) --out $(CHECKS_BUILD)/four_state/rtf_top

# Show that the four-state check fails, alone and inside the top RTL, when the flop behind probe_credit has no reset
four-state-fault:
	@echo "== four-state reset check on a partition netlist whose probe_credit flop has no reset, which must fail"
	$(CHECKS_FAULT) held-flop --netlist $(CHECKS_PARTITION_NETLIST) --port probe_credit \
	  --out $(CHECKS_BUILD)/four_state_fault/final.v
	{ $(CHECKS_FOUR_STATE) --level rtf_partition --partition-netlist $(CHECKS_BUILD)/four_state_fault/final.v \
	  --out $(CHECKS_BUILD)/four_state_fault/rtf_partition; echo $$? > $(CHECKS_BUILD)/four_state_fault/status; } \
	  | tee $(CHECKS_BUILD)/four_state_fault/partition.log
	test "$$(cat $(CHECKS_BUILD)/four_state_fault/status)" -eq 1
	grep -q "^FOUR STATE FAIL: .*u_partition.probe_credit unknown" $(CHECKS_BUILD)/four_state_fault/partition.log
	@echo "== the same netlist inside the rtf_top RTL, which must fail"
	{ $(CHECKS_FOUR_STATE) --level rtf_top --rtl $(CHECKS_TOP_RTL) \
	  --partition-netlist $(CHECKS_BUILD)/four_state_fault/final.v --out $(CHECKS_BUILD)/four_state_fault/rtf_top_rtl; \
	  echo $$? > $(CHECKS_BUILD)/four_state_fault/status; } | tee $(CHECKS_BUILD)/four_state_fault/top.log
	test "$$(cat $(CHECKS_BUILD)/four_state_fault/status)" -eq 1
	grep -q "^FOUR STATE FAIL: .*u_partition.probe_credit unknown" $(CHECKS_BUILD)/four_state_fault/top.log
	@echo "four-state check failed on the flop without reset, as it must"
