# Simulator command lines for the testbench

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_BUILD ?= $(SIM_ROOT)/build/tb
SIM_RTL ?= $(sort $(wildcard $(SIM_ROOT)/rtl/*.sv))
SIM_BENCH = $(SIM_ROOT)/tb/rtf_tb.sv
SIM_MODELS = $(SIM_ROOT)/tb/models/fakeram_256x64.sv
FLOW_HOME ?= /opt/orfs/flow

# Take the clock gate cell from the kit's sequential cell models
# List that file last, because its timescale directive would otherwise carry over into the files after it.
SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_SOURCES = $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_CELLS)
SIM_DESIGN = $(SIM_ROOT)/designs/rtf_top.json

PERIOD_NS ?= 0.8889
RUN ?= +test=workload
SEED ?= 1
SIM_THREADS ?= 4

# Verilator, two states, as sign-off builds the bench
VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps --top-module rtf_tb \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	--x-initial unique --x-assign unique -j $(SIM_THREADS) \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# Poppy, four states
POPPY_FLAGS = --top rtf_tb --timescale 1ns/1ps --threads 1

# Take the run list from the bench entry of the design file
SIM_RUN_LIST = python3 -c 'import json, sys; [print(entry) for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(SIM_DESIGN)

.PHONY: sim-verilator-build sim-verilator sim-verilator-all sim-poppy sim-poppy-all sim-partitions

$(SIM_BUILD)/verilator/bench: $(SIM_SOURCES)
	mkdir -p $(SIM_BUILD)/verilator
	verilator $(VERILATOR_FLAGS) --Mdir $(SIM_BUILD)/verilator -o bench $(SIM_SOURCES) > $(SIM_BUILD)/verilator/build.log 2>&1 \
		|| { tail -20 $(SIM_BUILD)/verilator/build.log; exit 1; }

sim-verilator-build: $(SIM_BUILD)/verilator/bench

sim-verilator: $(SIM_BUILD)/verilator/bench
	cd $(SIM_ROOT) && $(SIM_BUILD)/verilator/bench $(RUN) +period_ns=$(PERIOD_NS)

# Run each sign-off run, keep its log and print its verdict and processor time
sim-verilator-all: $(SIM_BUILD)/verilator/bench
	cd $(SIM_ROOT) && $(SIM_RUN_LIST) | while read -r run; do \
		name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
		$(SIM_BUILD)/verilator/bench $$run +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/verilator/run.$$name.log 2>&1; \
		verdict=$$(grep -oE 'BENCH (PASS|FAIL).*' $(SIM_BUILD)/verilator/run.$$name.log | head -1); \
		seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(SIM_BUILD)/verilator/run.$$name.log); \
		echo "verilator $$name: $${verdict:-no verdict}, $${seconds:-?} s"; \
		grep -h '^FIGURE' $(SIM_BUILD)/verilator/run.$$name.log | sed 's/^/    /'; \
	done

sim-poppy:
	mkdir -p $(SIM_BUILD)/poppy
	cd $(SIM_ROOT) && poppy sim $(POPPY_FLAGS) --seed $(SEED) $(SIM_SOURCES) $(RUN) +period_ns=$(PERIOD_NS)

sim-poppy-all:
	mkdir -p $(SIM_BUILD)/poppy
	cd $(SIM_ROOT) && $(SIM_RUN_LIST) | while read -r run; do \
		name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
		start=$$(date +%s); \
		poppy sim $(POPPY_FLAGS) --seed $(SEED) $(SIM_SOURCES) $$run +period_ns=$(PERIOD_NS) \
			> $(SIM_BUILD)/poppy/run.$$name.log 2>&1; \
		status=$$?; \
		verdict=$$(grep -oE 'BENCH (PASS|FAIL).*' $(SIM_BUILD)/poppy/run.$$name.log | head -1); \
		echo "poppy $$name: $${verdict:-no verdict}, exit $$status, $$(( $$(date +%s) - start )) s"; \
	done

# Check the lane dealing at 6 and 7 partitions, outside sign-off
sim-partitions:
	for count in 6 7; do \
		mkdir -p $(SIM_BUILD)/partitions$$count; \
		verilator $(VERILATOR_FLAGS) -DRTF_TB_PARTITIONS=$$count --Mdir $(SIM_BUILD)/partitions$$count -o bench \
			$(SIM_SOURCES) > $(SIM_BUILD)/partitions$$count/build.log 2>&1 || exit 1; \
		cd $(SIM_ROOT) && $(SIM_BUILD)/partitions$$count/bench +test=workload +period_ns=$(PERIOD_NS) \
			> $(SIM_BUILD)/partitions$$count/run.log 2>&1; \
		echo "verilator $$count partitions: $$(grep -oE 'BENCH (PASS|FAIL).*' $(SIM_BUILD)/partitions$$count/run.log | head -1)"; \
	done

# Partition bench at the partition's own ports
SIM_PARTITION_DESIGN = $(SIM_ROOT)/designs/rtf_partition.json
SIM_PARTITION_RTL = $(addprefix $(SIM_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SIM_PARTITION_DESIGN)))
SIM_PARTITION_SOURCES = $(SIM_PARTITION_RTL) $(SIM_MODELS) $(SIM_ROOT)/tb/rtf_partition_tb.sv $(SIM_CELLS)
SIM_PARTITION_RUN_LIST = python3 -c 'import json, sys; [print(entry) for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(SIM_PARTITION_DESIGN)

.PHONY: sim-partition-verilator-all sim-partition-poppy-all

$(SIM_BUILD)/partition/bench: $(SIM_PARTITION_SOURCES)
	mkdir -p $(SIM_BUILD)/partition
	verilator $(subst rtf_tb,rtf_partition_tb,$(VERILATOR_FLAGS)) --Mdir $(SIM_BUILD)/partition -o bench $(SIM_PARTITION_SOURCES) \
		> $(SIM_BUILD)/partition/build.log 2>&1 || { tail -20 $(SIM_BUILD)/partition/build.log; exit 1; }

sim-partition-verilator-all: $(SIM_BUILD)/partition/bench
	cd $(SIM_ROOT) && $(SIM_PARTITION_RUN_LIST) | while read -r run; do \
		name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
		$(SIM_BUILD)/partition/bench $$run +period_ns=$(PERIOD_NS) > $(SIM_BUILD)/partition/run.$$name.log 2>&1; \
		echo "verilator partition $$name: $$(grep -oE 'BENCH (PASS|FAIL).*' $(SIM_BUILD)/partition/run.$$name.log | head -1)"; \
		grep -h '^FIGURE' $(SIM_BUILD)/partition/run.$$name.log | sed 's/^/    /'; \
	done

sim-partition-poppy-all:
	mkdir -p $(SIM_BUILD)/partition_poppy
	cd $(SIM_ROOT) && $(SIM_PARTITION_RUN_LIST) | while read -r run; do \
		name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
		poppy sim $(subst rtf_tb,rtf_partition_tb,$(POPPY_FLAGS)) --seed $(SEED) $(SIM_PARTITION_SOURCES) $$run +period_ns=$(PERIOD_NS) \
			> $(SIM_BUILD)/partition_poppy/run.$$name.log 2>&1; \
		status=$$?; \
		echo "poppy partition $$name: $$(grep -oE 'BENCH (PASS|FAIL).*' $(SIM_BUILD)/partition_poppy/run.$$name.log | head -1), exit $$status"; \
	done

# Show that the bist_result run fails on release 1.2's RTL
# That RTL is rtl/ with eco/rtl.patch taken back, in a copy. Every failure that the run reports must be the previous
# test's word read while bist_done reads 0, at offsets 2, 3 and 4 and nowhere else, so any other failure fails here.
# Take the patch back with --force, since patch would otherwise apply it forwards to a copy that already lacks it.
SIM_STALE = $(SIM_BUILD)/stale
SIM_STALE_RTL = $(addprefix $(SIM_STALE)/rtl/,$(notdir $(SIM_RTL)))
SIM_STALE_RUN = $(shell python3 -c 'import json, sys; [print(entry) for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"] if entry.split()[0] == "+test=bist_result"]' $(SIM_DESIGN))
SIM_STALE_LOG = $(SIM_STALE)/run.log
SIM_STALE_LINE = BENCH FAIL bist_result at cycle [0-9]+ .*: bist_result offset ([0-9]): BIST_RESULT reads [0-9a-f]{8} \1 clk_cfg cycles after an accepted start, where bist_done reads 0

.PHONY: bench-stale-fault

bench-stale-fault:
	@echo "== bist_result run on release 1.2's RTL, which must fail"
	test -n "$(SIM_STALE_RUN)"
	rm -rf $(SIM_STALE) && mkdir -p $(SIM_STALE)
	cp -r $(SIM_ROOT)/rtl $(SIM_STALE)/rtl
	patch -R -p1 --force --no-backup-if-mismatch -d $(SIM_STALE) < $(SIM_ROOT)/eco/rtl.patch
	cd $(SIM_ROOT) && poppy sim $(POPPY_FLAGS) --seed $(SEED) $(SIM_STALE_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_CELLS) \
		$(SIM_STALE_RUN) +period_ns=$(PERIOD_NS) > $(SIM_STALE_LOG) 2>&1; test $$? -eq 1
	grep -E 'BIST_RESULT read|BENCH FAIL' $(SIM_STALE_LOG)
	grep -qE '^BENCH FAIL bist_result: 3 errors' $(SIM_STALE_LOG)
	test "$$(grep -oE '$(SIM_STALE_LINE)' $(SIM_STALE_LOG) | sed -E 's/.* offset ([0-9]):.*/\1/' | tr '\n' ' ')" = "2 3 4 "
	test "$$(grep -c 'BENCH FAIL bist_result at' $(SIM_STALE_LOG))" -eq "$$(grep -cE '$(SIM_STALE_LINE)' $(SIM_STALE_LOG))"
	@echo "the bist_result run failed on release 1.2's RTL on the previous test's word at offsets 2, 3 and 4, as it must"

# Show that the bench fails on release 1.4's RTL, where STATUS bit 8 reads 0
# That RTL is rtl/ with eco/overflow_seen/rtl.patch taken back, in a copy. The rebuild run's first failure must be the
# read after the overflow's rise that release 1.5's record names, and every failure must differ from the reference in
# bit 8 alone, so a failure of any other kind fails here.
SIM_OVERFLOW = $(SIM_BUILD)/overflow
SIM_OVERFLOW_RTL = $(addprefix $(SIM_OVERFLOW)/rtl/,$(notdir $(SIM_RTL)))
SIM_OVERFLOW_RUN = $(shell python3 -c 'import json, sys; [print(entry) for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"] if entry.split()[0] == "+test=rebuild"]' $(SIM_DESIGN))
SIM_OVERFLOW_LOG = $(SIM_OVERFLOW)/run.log
SIM_OVERFLOW_FIRST = BENCH FAIL rebuild at cycle [0-9]+ .*: rebuild overflow, after the rise: STATUS reads 00000005 at cycle [0-9]+, [0-9]+ cycles after cycle [0-9]+, expected 00000105 \(bits 00000100 differ\)

.PHONY: bench-overflow-fault

bench-overflow-fault:
	@echo "== rebuild run on release 1.4's RTL, which must fail"
	test -n "$(SIM_OVERFLOW_RUN)"
	rm -rf $(SIM_OVERFLOW) && mkdir -p $(SIM_OVERFLOW)
	cp -r $(SIM_ROOT)/rtl $(SIM_OVERFLOW)/rtl
	patch -R -p1 --force --no-backup-if-mismatch -d $(SIM_OVERFLOW) < $(SIM_ROOT)/eco/overflow_seen/rtl.patch
	! diff -q $(SIM_ROOT)/rtl $(SIM_OVERFLOW)/rtl > /dev/null
	cd $(SIM_ROOT) && poppy sim $(POPPY_FLAGS) --seed $(SEED) $(SIM_OVERFLOW_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_CELLS) \
		$(SIM_OVERFLOW_RUN) +period_ns=$(PERIOD_NS) > $(SIM_OVERFLOW_LOG) 2>&1; test $$? -eq 1
	grep -E 'STATUS read|BENCH FAIL' $(SIM_OVERFLOW_LOG)
	grep -qE '^BENCH FAIL rebuild: [0-9]+ errors' $(SIM_OVERFLOW_LOG)
	@echo "first failure: $$(grep -m1 -oE 'BENCH FAIL rebuild at .*' $(SIM_OVERFLOW_LOG))"
	grep -m1 'BENCH FAIL rebuild at' $(SIM_OVERFLOW_LOG) | grep -qE '$(SIM_OVERFLOW_FIRST)'
	test "$$(grep -c 'BENCH FAIL rebuild at' $(SIM_OVERFLOW_LOG))" -eq \
		"$$(grep -cE 'BENCH FAIL rebuild at .*bits 00000100 differ\)$$' $(SIM_OVERFLOW_LOG))"
	@echo "the rebuild run failed on release 1.4's RTL, first at the read after the overflow's rise and each time on bit 8" \
		"alone, as it must"

# Show that the resets run fails on release 2.0's RTL, where a CONTROL write acts at its ready pulse without its valids
# That RTL is rtl/ with eco/write_transfer/rtl.patch taken back, in a copy. The run's first failure must be the STATUS
# read after the withdrawn CONTROL write, showing the memory test that the write started, so a failure of any other
# kind fails here.
SIM_WITHDRAWN = $(SIM_BUILD)/withdrawn
SIM_WITHDRAWN_RTL = $(addprefix $(SIM_WITHDRAWN)/rtl/,$(notdir $(SIM_RTL)))
SIM_WITHDRAWN_RUN = $(shell python3 -c 'import json, sys; [print(entry) for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"] if entry.split()[0] == "+test=resets"]' $(SIM_DESIGN))
SIM_WITHDRAWN_LOG = $(SIM_WITHDRAWN)/run.log
SIM_WITHDRAWN_FIRST = BENCH FAIL resets at cycle [0-9]+ .*resets after a withdrawn CONTROL write, STATUS: register 08 reads 0000000b, expected 01000002

.PHONY: bench-withdrawn-write-fault

bench-withdrawn-write-fault:
	@echo "== resets run on release 2.0's RTL, which must fail"
	test -n "$(SIM_WITHDRAWN_RUN)"
	rm -rf $(SIM_WITHDRAWN) && mkdir -p $(SIM_WITHDRAWN)
	cp -r $(SIM_ROOT)/rtl $(SIM_WITHDRAWN)/rtl
	patch -R -p1 --force --no-backup-if-mismatch -d $(SIM_WITHDRAWN) < $(SIM_ROOT)/eco/write_transfer/rtl.patch
	! diff -q $(SIM_ROOT)/rtl $(SIM_WITHDRAWN)/rtl > /dev/null
	cd $(SIM_ROOT) && poppy sim $(POPPY_FLAGS) --seed $(SEED) $(SIM_WITHDRAWN_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_CELLS) \
		$(SIM_WITHDRAWN_RUN) +period_ns=$(PERIOD_NS) > $(SIM_WITHDRAWN_LOG) 2>&1; test $$? -eq 1
	grep -E 'withdrawn|BENCH FAIL' $(SIM_WITHDRAWN_LOG) | head -20
	grep -qE '^BENCH FAIL resets: [0-9]+ errors' $(SIM_WITHDRAWN_LOG)
	@echo "first failure: $$(grep -m1 -oE 'BENCH FAIL resets at .*' $(SIM_WITHDRAWN_LOG))"
	grep -m1 'BENCH FAIL resets at' $(SIM_WITHDRAWN_LOG) | grep -qE '$(SIM_WITHDRAWN_FIRST)'
	@echo "the resets run failed on release 2.0's RTL first at the STATUS read after the withdrawn CONTROL write, as it" \
		"must"
