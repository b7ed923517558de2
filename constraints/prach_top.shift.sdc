# ============================================================================
# prach_top.shift.sdc
# Top level, scan shift mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The tester holds scan shift and test mode on while it shifts
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Both resets stay released while the tester shifts, so the reset
# synchronizers' removal checks against the ports do not apply
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Tester budget, 30% of the shift period on every port. Chains never mix the
# two clocks, so each port is timed to the clock of the logic behind it, and
# chain 19, which shifts the ring_clk flops, to ring_clk.
set clk_scan_inputs  {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    set clk_scan_inputs  [concat $clk_scan_inputs [get_ports "scan_in\[$chain\]"]]
    set clk_scan_outputs [concat $clk_scan_outputs [get_ports "scan_out\[$chain\]"]]
}

set outside [at_mean_arrival clk]
set clk_inputs  [concat [get_ports {rst_n scan_en test_mode smp* rpt_ready} -filter "direction == input"] $clk_scan_inputs]
set clk_outputs [concat [get_ports {smp*_ready rpt_valid rpt_data*}] $clk_scan_outputs]
set_input_delay  {*}$outside -max 3000 $clk_inputs
set_input_delay  {*}$outside -min 0    $clk_inputs
set_output_delay {*}$outside -max 3000 $clk_outputs
set_output_delay {*}$outside -min 0    $clk_outputs

set ring_outside [at_mean_arrival ring_clk]
set ring_inputs  [get_ports {ring_rst_n ring_in_* scan_in[19]}]
set ring_outputs [get_ports {ring_out_* scan_out[19]}]
set_input_delay  {*}$ring_outside -max 3000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The two shift clocks come from separate tester pins and are asynchronous.
# Only the hub's synchronized FIFOs cross between them, bounded by one shift
# period, and hold has no meaning between the two.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
