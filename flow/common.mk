# Shared flow settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export PLATFORM = asap7

# Lay every level out at the faster grade's period of clk_core, in ps
# The constraints take it from here, and sign-off times the same layout at 800 and at 888.9 ps.
export CORE_PERIOD_PS = 800

# Pin the thread count so that runs repeat
export NUM_CORES = 4

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Leave out the stock metrics, which the stage reports replace
export SKIP_REPORT_METRICS = 1
