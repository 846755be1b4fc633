# Drop breakdown at the top's partition feeds

BREAKDOWN_SIGNOFF ?= build/signoff/rtf_top
BREAKDOWN_OUT ?= build/checks/breakdown
BREAKDOWN_JOBS ?= 7

.PHONY: drop-breakdown

# Split the drop at each partition copy by level, from the inputs and the layout of the top's whole sign-off run
# The solver is OpenROAD's, which the sign-off drop check runs, one thread a session.
drop-breakdown:
	@echo "== drop breakdown of rtf_top at the partition copies, from $(BREAKDOWN_SIGNOFF)"
	rm -rf $(BREAKDOWN_OUT) && mkdir -p $(BREAKDOWN_OUT)
	python3 scripts/drop_breakdown.py --inputs $(BREAKDOWN_SIGNOFF)/ir --odb $(BREAKDOWN_SIGNOFF)/layout/final.odb \
	  --def build/rtf_top/final.def --lef build/rtf_partition/views/rtf_partition.lef \
	  --bumps flow/rtf_top/bump_plan.csv --copy 6 --copy 5 --jobs $(BREAKDOWN_JOBS) --out $(BREAKDOWN_OUT)
