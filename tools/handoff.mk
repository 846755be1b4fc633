# Timer sessions of the hand-off

SHELL := /bin/bash

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF_BUILD ?= $(HANDOFF_ROOT)/build
HANDOFF_WORK ?= $(HANDOFF_BUILD)/handoff_sdc
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_HELPER ?= /opt/signoff/sdc.tcl
HANDOFF_LEVELS = rtf_partition rtf_top
HANDOFF_MODES = func shift bist
HANDOFF_CORNERS = slow typical fast

# Grades: 1250 for 1.25 GHz (clk_core 800 ps), 1125 for the standard 1.125 GHz (888.9 ps)
# A grade's sign-off run is the level's configuration with the grade's suffix, none for the standard grade, and its
# hand-off SDCs carry the same suffix. Both grades sign off the same layout, so a level hands off one set of views
# and one SDC a grade, mode and corner.
HANDOFF_GRADES = 1250 1125
handoff_period = $(if $(filter 1250,$(1)),800,888.9)
handoff_suffix = $(if $(filter 1250,$(1)),_1250)

# Netlist, sign-off folder and extraction of a level at a grade: $(1) level, $(2) grade
handoff_netlist = $(HANDOFF_BUILD)/$(1)/final.v
handoff_signoff = $(HANDOFF_BUILD)/signoff/$(1)$(call handoff_suffix,$(2))
handoff_parasitics = $(call handoff_signoff,$(1),$(2))/parasitics

# Print a short SHA-256 of each file, and fail on a missing one: $(1) files
handoff_digests = set -o pipefail; sha256sum $(1) | sed -E 's/^([0-9a-f]{16})[0-9a-f]* [ *]/  sha256 \1  /'

# Sessions run two at a time with two threads each, four threads in all
HANDOFF_JOBS ?= 2
HANDOFF_THREADS ?= 2

# Timers
# The references are resolved in OpenROAD, the timer that sign-off runs its timing sessions in, with the abstracts
# read so that it knows the macros. laypnr's clock arrivals differ from it by up to 0.08 ps, and registers near the mean
# lie a few femtoseconds apart, so laypnr names other registers than sign-off timed against.
# The check runs in OpenSTA. laypnr counts an output delay from its reference pin's early arrival with the clock
# reconvergence credit, where OpenSTA and sign-off count the late arrival for setup, which puts laypnr's setup slack
# up to 22 ps below sign-off's on the partition and 51 ps on the top (shift).
HANDOFF_RESOLVER ?= $(shell command -v openroad)
HANDOFF_TIMER ?= $(shell command -v sta)

# Libraries of one corner, as sign-off reads them: the kit's cells in three thresholds, the sequential ones with their
# clock gates mended (below), and the bank: $(1) slow, typical or fast
handoff_kit_corner = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))
HANDOFF_NLDM = $(HANDOFF_PLATFORM)/lib/NLDM
HANDOFF_CELL_LIBRARIES = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
handoff_libraries = $(foreach vt,RVT LVT SLVT,$(call handoff_mended,$(addprefix $(HANDOFF_NLDM)/asap7sc7p5t_, \
  $(subst %,$(vt)_$(call handoff_kit_corner,$(1)),$(HANDOFF_CELL_LIBRARIES))))) $(HANDOFF_NLDM)/fakeram_256x64.lib

# The kit's clock gates, mended as sign-off mends them
# GCLK of each ICG cell has a falling-only arc on the condition (ENA) + (!ENA * SE). With SE held at 1 (shift) the
# condition is always true, and OpenSTA then disables the cell's unconditional arc, the only one that passes a rising
# edge, so that every register behind a clock gate loses its clock. Sign-off times on copies without that condition.
# The sessions here read the kit's sequential libraries with that line taken out and nothing else changed.
HANDOFF_LIBERTY = $(HANDOFF_WORK)/liberty
handoff_mended = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib)))
HANDOFF_MENDED = $(foreach corner,$(HANDOFF_CORNERS),$(filter $(HANDOFF_LIBERTY)/%,$(call handoff_libraries,$(corner))))

$(HANDOFF_LIBERTY)/%.lib: $(HANDOFF_NLDM)/%.lib
	@mkdir -p $(dir $@)
	@perl -n -e 'if ($$fall && /^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$$/) { $$n++; $$fall = 0; next }' \
	  -e '$$fall = /^\s*timing_type : combinational_fall;\s*$$/; print;' \
	  -e 'END { print STDERR "handoff: $(notdir $@): $$n clock gate arcs mended\n"; exit !$$n }' $< > $@.part
	@mv $@.part $@

# Abstracts for the resolver, which tell it the macros that the helper leaves out of the mean
HANDOFF_LEFS = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL SRAM,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(HANDOFF_PLATFORM)/lef/fakeram_256x64.lef

# Inputs of a resolver session, with the partition's views that the top's sign-off read: $(1) level, $(2) corner
HANDOFF_PARTITION_VIEWS ?= $(HANDOFF_BUILD)/rtf_partition/views
handoff_resolve_libraries = $(call handoff_libraries,$(2)) \
  $(if $(filter rtf_top,$(1)),$(HANDOFF_PARTITION_VIEWS)/rtf_partition_$(2).lib)
handoff_resolve_lefs = $(HANDOFF_LEFS) $(if $(filter rtf_top,$(1)),$(HANDOFF_PARTITION_VIEWS)/rtf_partition.lef)

# Libraries of a check session, the kit's and the hand-off's partition view: $(1) level, $(2) corner
handoff_check_libraries = $(call handoff_libraries,$(2)) \
  $(if $(filter rtf_top,$(1)),$(HANDOFF_CHECK_FROM)/rtf_partition/rtf_partition_$(2).lib)

# Files of one session: the stem LEVEL/GRADE/MODE/CORNER or GRADE/MODE/CORNER in words
handoff_part = $(word $(1),$(subst /, ,$(2)))
HANDOFF_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)/$(corner)))

.PHONY: handoff-resolve handoff-resolve-sessions handoff-check handoff-check-sessions

# Sign-off counts each port budget from the register nearest the mean clock arrival, which the level's SDC asks
# sign-off's helper for. The hand-off SDCs name that register instead, resolved here for each grade, mode and corner on
# the final netlist and the grade's sign-off extraction, and the check times every level, grade, mode and corner again
# from the hand-off folder alone.

# Resolve the references of one level at one grade in every mode and corner:
# make -f tools/handoff.mk handoff-resolve HANDOFF_LEVEL=LEVEL HANDOFF_GRADE=GRADE,
# into build/handoff_sdc/LEVEL/GRADE/MODE/CORNER.ref
HANDOFF_LEVEL ?= rtf_partition
HANDOFF_GRADE ?= 1250
HANDOFF_RESOLVED ?= $(HANDOFF_WORK)/$(HANDOFF_LEVEL)/$(HANDOFF_GRADE)
HANDOFF_RESOLVE_SPEFS = $(foreach corner,$(HANDOFF_CORNERS), \
  $(call handoff_parasitics,$(HANDOFF_LEVEL),$(HANDOFF_GRADE))/$(call handoff_kit_corner,$(corner)).spef)
HANDOFF_RESOLVE_VIEWS = $(if $(filter rtf_top,$(HANDOFF_LEVEL)),$(HANDOFF_PARTITION_VIEWS)/rtf_partition.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION_VIEWS)/rtf_partition_$(corner).lib))

handoff-resolve:
	@test -n "$(filter $(HANDOFF_GRADE),$(HANDOFF_GRADES))" || \
	  { echo "handoff: FAIL HANDOFF_GRADE is '$(HANDOFF_GRADE)', give one of $(HANDOFF_GRADES)"; exit 1; }
	@echo "== port budget references of $(HANDOFF_LEVEL) at grade $(HANDOFF_GRADE)" \
	  "($(call handoff_period,$(HANDOFF_GRADE)) ps), each mode and corner in a session of its own"
	@$(call handoff_digests,$(call handoff_netlist,$(HANDOFF_LEVEL)) $(HANDOFF_RESOLVE_SPEFS) \
	  $(HANDOFF_ROOT)/constraints/$(HANDOFF_LEVEL).sdc $(HANDOFF_HELPER) $(HANDOFF_RESOLVE_VIEWS))
	rm -rf $(HANDOFF_RESOLVED) && mkdir -p $(HANDOFF_RESOLVED)
	$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/tools/handoff.mk -j$(HANDOFF_JOBS) handoff-resolve-sessions \
	  HANDOFF_LEVEL=$(HANDOFF_LEVEL) HANDOFF_GRADE=$(HANDOFF_GRADE) HANDOFF_RESOLVED=$(abspath $(HANDOFF_RESOLVED))

handoff-resolve-sessions: $(addprefix $(HANDOFF_RESOLVED)/,$(addsuffix .ref,$(HANDOFF_SESSIONS)))

$(HANDOFF_RESOLVED)/%.ref: $(HANDOFF_MENDED)
	@mkdir -p $(dir $@)
	@HANDOFF_LEVEL=$(HANDOFF_LEVEL) HANDOFF_PERIOD_PS=$(call handoff_period,$(HANDOFF_GRADE)) \
	  HANDOFF_MODE=$(call handoff_part,1,$*) HANDOFF_CORNER=$(call handoff_part,2,$*) \
	  HANDOFF_LIBS='$(call handoff_resolve_libraries,$(HANDOFF_LEVEL),$(call handoff_part,2,$*))' \
	  HANDOFF_LEFS='$(call handoff_resolve_lefs,$(HANDOFF_LEVEL))' \
	  HANDOFF_NETLIST=$(call handoff_netlist,$(HANDOFF_LEVEL)) \
	  HANDOFF_SPEF=$(call handoff_parasitics,$(HANDOFF_LEVEL),$(HANDOFF_GRADE))/$(call \
	    handoff_kit_corner,$(call handoff_part,2,$*)).spef \
	  HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(HANDOFF_LEVEL).sdc HANDOFF_HELPER=$(HANDOFF_HELPER) \
	  HANDOFF_ROOT=$(HANDOFF_ROOT) HANDOFF_OUT=$@ \
	  $(HANDOFF_RESOLVER) -threads $(HANDOFF_THREADS) -no_splash -exit $(HANDOFF_ROOT)/flow/scripts/handoff_resolve.tcl \
	  > $(basename $@).log 2>&1 || { tail -n 20 $(basename $@).log; \
	    echo "handoff: FAIL resolver session $(HANDOFF_LEVEL) $(HANDOFF_GRADE) $*"; exit 1; }
	@sed -n 's/^handoff resolve: line [0-9]*, /handoff: $(HANDOFF_LEVEL) $(HANDOFF_GRADE) $(subst /, ,$*) /p' \
	  $(basename $@).log

# Time each level, grade, mode and corner from a hand-off folder alone, and compare with the grade's sign-off figures
# Each session leaves its status beside its result, so that one failing session stops none of the others and the
# comparison names every one.
HANDOFF_CHECK_FROM ?= $(HANDOFF_BUILD)/handoff
HANDOFF_CHECK_OUT ?= $(HANDOFF_WORK)/check
HANDOFF_CHECK_LEVELS ?= $(HANDOFF_LEVELS)
HANDOFF_CHECK_GRADES ?= $(HANDOFF_GRADES)
HANDOFF_CHECK_MODES ?= $(HANDOFF_MODES)
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)

handoff-check:
	@echo "== hand-off timing of $(HANDOFF_CHECK_LEVELS) at grades $(HANDOFF_CHECK_GRADES) from $(HANDOFF_CHECK_FROM)" \
	  "against sign-off"
	rm -rf $(HANDOFF_CHECK_OUT) && mkdir -p $(HANDOFF_CHECK_OUT)
	$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/tools/handoff.mk -j$(HANDOFF_JOBS) handoff-check-sessions \
	  HANDOFF_CHECK_FROM=$(abspath $(HANDOFF_CHECK_FROM)) HANDOFF_CHECK_OUT=$(abspath $(HANDOFF_CHECK_OUT)) \
	  HANDOFF_CHECK_LEVELS='$(HANDOFF_CHECK_LEVELS)' HANDOFF_CHECK_GRADES='$(HANDOFF_CHECK_GRADES)' \
	  HANDOFF_CHECK_MODES='$(HANDOFF_CHECK_MODES)' HANDOFF_CHECK_CORNERS='$(HANDOFF_CHECK_CORNERS)'
	python3 $(HANDOFF_ROOT)/scripts/handoff.py check --results $(HANDOFF_CHECK_OUT) --levels $(HANDOFF_CHECK_LEVELS) \
	  --grades $(HANDOFF_CHECK_GRADES) --modes $(HANDOFF_CHECK_MODES) --corners $(HANDOFF_CHECK_CORNERS) \
	  $(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach grade,$(HANDOFF_CHECK_GRADES), \
	  --signoff $(level):$(grade)=$(call handoff_signoff,$(level),$(grade))/report.json)) \
	  --report $(HANDOFF_CHECK_OUT)/report.txt

handoff-check-sessions: $(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach grade,$(HANDOFF_CHECK_GRADES), \
  $(foreach mode,$(HANDOFF_CHECK_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
  $(HANDOFF_CHECK_OUT)/$(level)/$(grade)/$(mode)/$(corner).status))))

# The session reads the grade's SDC from the hand-off and must find the grade's period in it.
$(HANDOFF_CHECK_OUT)/%.status: $(HANDOFF_MENDED)
	@mkdir -p $(dir $@)
	@level=$(call handoff_part,1,$*); grade=$(call handoff_part,2,$*); mode=$(call handoff_part,3,$*); \
	  corner=$(call handoff_part,4,$*); from=$(HANDOFF_CHECK_FROM); \
	  HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	  HANDOFF_PERIOD_PS=$(call handoff_period,$(call handoff_part,2,$*)) \
	  HANDOFF_LIBS='$(call handoff_check_libraries,$(call handoff_part,1,$*),$(call handoff_part,4,$*))' \
	  HANDOFF_NETLIST=$$from/$$level/$$level.v HANDOFF_SPEF=$$from/$$level/$$level.spef \
	  HANDOFF_SDC=$$from/$$level/$${level}$(call handoff_suffix,$(call handoff_part,2,$*))_$${mode}_$${corner}.sdc \
	  HANDOFF_OUT=$(basename $@).txt \
	  $(HANDOFF_TIMER) -threads $(HANDOFF_THREADS) -no_splash -exit $(HANDOFF_ROOT)/flow/scripts/handoff_timing.tcl \
	  > $(basename $@).log 2>&1; status=$$?; echo $$status > $@; \
	  echo "handoff: timed $$level $$grade $$mode $$corner, status $$status"
