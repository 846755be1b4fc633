# Barmouth-RTF top constraints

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
set in_shift [expr {$::timing_mode eq "shift"}]

# Set the periods
# In shift the tester drives both clock ports at 100 MHz and bypasses the divider.
if {$in_shift} {
    set core_period 10000.0
    set cfg_period 10000.0
} else {
    set core_period [expr {double($::core_period_ps)}]
    set cfg_period [expr {2 * $core_period}]
}

# Define the core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Define the control clock
# Put clk_cfg on its own port, with rising edges on the clk_core edges at time 0. The divider lies outside the
# block, so a generated clock here would have no path from its master. Both clocks are timed together.
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports clk_cfg]

# Set the clock margins
set setup_margin 25
set hold_margin 8
set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold $hold_margin [all_clocks]

# Add the 80 ps phase window that integration allows between the clk_core and clk_cfg ports to every path between
# them, in every mode. STA cannot see the outside divider's phase error, and the inter-clock figure replaces the
# margins above, so it carries both.
set phase_window 80
foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
    set_clock_uncertainty -from $launch -to $capture -setup [expr {$setup_margin + $phase_window}]
    set_clock_uncertainty -from $launch -to $capture -hold [expr {$hold_margin + $phase_window}]
}

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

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
        # Hand the banks to the BIST engines
        set_case_analysis 1 [get_ports test_mode]
        # Capture at speed while the BIST runs
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Leave test_mode and scan_en free, so that shift times their paths into every scan flop's SE pin, every
        # clock gate's test enable and the bank-source select, besides the chains and the functional paths, at
        # the tester's 100 MHz and with their 3.0 ns budget.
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
set cfg_edge [at_mean_arrival clk_cfg]

# Time the north streams on clk_core
set north_budget [expr {$in_shift ? 3000 : 320}]
set north_ports {s_build_* s_probe_* m_mask_* m_bounds_*}
set north_inputs [get_ports -filter "direction == input" $north_ports]
set north_outputs [get_ports -filter "direction == output" $north_ports]
set_input_delay {*}$core_edge -max $north_budget $north_inputs
set_input_delay {*}$core_edge -min 0 $north_inputs
set_output_delay {*}$core_edge -max $north_budget $north_outputs
set_output_delay {*}$core_edge -min 0 $north_outputs

# Time the core reset
set reset_budget [expr {$in_shift ? 3000 : 320}]
set_input_delay {*}$core_edge -max $reset_budget [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_core_n]

# Time AXI4-Lite and its reset on clk_cfg
set control_budget [expr {$in_shift ? 3000 : 890}]
set control_inputs [get_ports -filter "direction == input" {s_axil_* rst_cfg_n}]
set control_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$cfg_edge -max $control_budget $control_inputs
set_input_delay {*}$cfg_edge -min 0 $control_inputs
set_output_delay {*}$cfg_edge -max $control_budget $control_outputs
set_output_delay {*}$cfg_edge -min 0 $control_outputs

# Time scan data on the clock of its chain
# Chain 147 holds the clk_cfg registers, and every other chain clk_core registers.
set scan_budget [expr {$in_shift ? 3000 : 320}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 147} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$cfg_edge -max $scan_budget [get_ports {scan_in[147]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {scan_in[147]}]
set_output_delay {*}$cfg_edge -max $scan_budget [get_ports {scan_out[147]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {scan_out[147]}]

# Drop setup on scan data at speed
# Outside shift scan_en is 0, so no scan flop takes its SI pin and scan_out has no reader, but the kit's scan flops
# still check SI setup. The chains cross the block from the west pins, so these checks are cut at speed and the chain
# data is timed in shift at 100 MHz. Hold stays, because the pins keep toggling in a tester's capture cycle.
if {!$in_shift} {
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}

# Time the test controls on clk_core
# The tester sets test_mode and scan_en, so they keep the shift budget in every mode.
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -max 3000 $test_controls
set_input_delay {*}$core_edge -min 0 $test_controls

# Relax the free test controls in the flow
# Give paths from test_mode and scan_en eleven core cycles while the flow leaves them free. The flow times one mode,
# at speed, and this gives it a repair target for these paths; sign-off times them in shift, in one 100 MHz cycle, and
# holds them constant in func and bist. Both count cycles of the capturing clock, so that hold into clk_cfg
# registers stays on the launching edge.
if {$::timing_mode eq "flow"} {
    set_multicycle_path -setup -end 11 -from $test_controls
    set_multicycle_path -hold -end 10 -from $test_controls
}
