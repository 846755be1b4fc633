# Probe partition constraints

# Select the mode
# Without a mode the flow gets func timing with test_mode and scan_en left free, so that it repairs the shift paths too.
if {![info exists ::timing_mode]} {
    set ::timing_mode flow
}
if {$::timing_mode ni {flow func bist shift}} {
    error "timing_mode must be flow, func, bist or shift, not $::timing_mode"
}
if {![info exists ::timing_views]} {
    set ::timing_views 0
}

# Take the at-speed period of clk_core in ps from the grade
# Sign-off's configurations give core_period_ps for their grade (888.9 for 1.125 GHz, 800 for 1.25 GHz); the flow and
# the project's own timing scripts give it as CORE_PERIOD_PS in the environment. With neither the constraints stop.
if {![info exists ::core_period_ps]} {
    if {![info exists ::env(CORE_PERIOD_PS)]} {
        error "core_period_ps is not set: give it as a variable or as CORE_PERIOD_PS in the environment"
    }
    set ::core_period_ps $::env(CORE_PERIOD_PS)
}
if {![string is double -strict $::core_period_ps] || $::core_period_ps < 500 || $::core_period_ps > 2000} {
    error "core_period_ps must be a period in ps between 500 and 2000, not $::core_period_ps"
}

# Define the core clock
set core_period [expr {$::timing_mode eq "shift" ? 10000.0 : double($::core_period_ps)}]
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Set the clock margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the banks by 10%, because their Liberty is typical only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Hold the test pins by mode
# Leave the bank-source select register free in every mode, so that func times both bank sources at speed.
switch $::timing_mode {
    func {
        # Keep the test logic off
        set_case_analysis 0 [get_ports test_mode]
        # Keep the scan flops on their functional data
        set_case_analysis 0 [get_ports scan_en]
    }
    bist {
        # Hand the banks to the BIST engine
        set_case_analysis 1 [get_ports test_mode]
        # Capture at speed while the BIST runs
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Leave test_mode and scan_en free, so that shift times their paths into every scan flop's SE pin, every
        # clock gate's test enable and the bank-source select, besides the chains and the functional paths, at
        # the tester's 100 MHz and with the test ports' budget below.
    }
}

# Drive and load the ports
# Leave the drivers out of timing views, because the view writer would add the clock driver to every arc.
if {!$::timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# Time the spine-edge ports
# Give these ports 40% of the period outside the partition. The top's spine register stands in the 12 um channel at
# this pin edge, so its clock-to-output and the short wire fit in that share, and the remaining 60% reaches the
# first register inside. Outputs leave flops, so the split holds in the other direction too.
set spine_budget [expr {0.4 * $core_period}]
set spine_ports {rst_core_n build_* probe_* result_* bist_* status_*}
set spine_inputs [get_ports -filter "direction == input" $spine_ports]
set spine_outputs [get_ports -filter "direction == output" $spine_ports]
set_input_delay {*}$core_edge -max $spine_budget $spine_inputs
set_input_delay {*}$core_edge -min 0 $spine_inputs
set_output_delay {*}$core_edge -max $spine_budget $spine_outputs
set_output_delay {*}$core_edge -min 0 $spine_outputs

# Time the test ports
# Give test ports 60% of the period outside, because they run straight from the top's west pins to this edge with
# no register on the way. Chains must start and end near the spine edge to fit in the rest.
set test_budget [expr {0.6 * $core_period}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$core_edge -max $test_budget $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max $test_budget $test_outputs
set_output_delay {*}$core_edge -min 0 $test_outputs

# Relax the free test controls in the flow
# Give paths from test_mode and scan_en eleven core cycles while the flow leaves them free. The flow times one mode,
# at speed, and this gives it a repair target for these paths; sign-off times them in shift, in one 100 MHz cycle, and
# holds them constant in func and bist.
if {$::timing_mode eq "flow"} {
    set test_controls [get_ports {test_mode scan_en}]
    set_multicycle_path -setup 11 -from $test_controls
    set_multicycle_path -hold 10 -from $test_controls
}
