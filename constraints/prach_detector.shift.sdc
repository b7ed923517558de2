# ============================================================================
# prach_detector.shift.sdc
# Detector partition, scan shift mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The tester holds scan shift and test mode on while it shifts
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they carry 10%
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tester budget, 30% of the shift period on every port
set_input_delay  {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# The sums come from the slices' registers through the last slice's
# feedthrough in shift mode too, so their earliest arrival stays 30 ps
set_input_delay  {*}$outside -min 30   [get_ports {sum0_data* sum1_data* sum2_data* sum3_data*}]
