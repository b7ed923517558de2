# ============================================================================
# prach_detector.func.sdc
# Detector partition, functional mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 678 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift and test mode are held off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Sum buses from the slices through the last slice's feedthrough, 100 ps
# from pin to register. The earliest arrival is the launching register's
# clock-to-output at FF (about 30 ps), and the feedthrough only adds to it.
set sum_inputs [get_ports {sum0_data* sum1_data* sum2_data* sum3_data*}]
set_input_delay {*}$outside -max 558 $sum_inputs
set_input_delay {*}$outside -min 30  $sum_inputs

# Configuration from its station below the pins and the credit from the
# report queue beside the east edge. Hold padding goes inside the detector.
set station_inputs [get_ports {cfg_data* rep_credit}]
set_input_delay {*}$outside -max 300 $station_inputs
set_input_delay {*}$outside -min 0   $station_inputs

# Scan inputs from the chip's pins on the south edge, 300 ps at the pin
set_input_delay {*}$outside -max 320 [get_ports scan_in*]
set_input_delay {*}$outside -min 0   [get_ports scan_in*]

# The released reset fans out to every control register. The top's last
# reset register sits beside the pin, so the tree gets the rest of the cycle.
set_input_delay {*}$outside -max 170 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# Command, response and report buses, 130 ps from register to pin
set registered_outputs [get_ports {cmd_data* rsp_data* rep_valid rep_data* scan_out*}]
set_output_delay {*}$outside -max 528 $registered_outputs
set_output_delay {*}$outside -min 0   $registered_outputs
