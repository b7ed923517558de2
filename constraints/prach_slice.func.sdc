# ============================================================================
# prach_slice.func.sdc
# Beam slice, functional mode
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
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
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

# Sample stream straight from the chip's pins above the slice: the
# specification's 240 ps at the pin and 10 ps of pin stub. Hold padding of
# the registered inputs goes inside the slice, where the cycle has room. The
# earliest arrival of -25 ps covers the skew between the slices' registers
# and the mean arrival over the whole block, which flat timing showed at
# about 20 ps for u_slice0 at FF.
set stream_inputs [get_ports {smp_valid smp_data* smp_tag*}]
set_input_delay {*}$outside -max 250 $stream_inputs
set_input_delay {*}$outside -min -25 $stream_inputs

# Configuration from its station in the south channel below the pins
set station_inputs [get_ports {slice_id* cfg_data*}]
set_input_delay {*}$outside -max 300 $station_inputs
set_input_delay {*}$outside -min 0   $station_inputs

# Scan inputs from the chip's pins on the south edge, 300 ps at the pin
set_input_delay {*}$outside -max 320 [get_ports scan_in*]
set_input_delay {*}$outside -min 0   [get_ports scan_in*]

# The released reset fans out to every control register. The top's last
# reset register sits beside the pin, so the tree gets the rest of the cycle.
set_input_delay {*}$outside -max 170 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# Ready to the chip's pin above the slice
set_output_delay {*}$outside -max 250 [get_ports smp_ready]
set_output_delay {*}$outside -min 0   [get_ports smp_ready]

# Registered outputs, 130 ps from register to pin
set registered_outputs [get_ports {sum_data* rsp_data* scan_out*}]
set_output_delay {*}$outside -max 528 $registered_outputs
set_output_delay {*}$outside -min 0   $registered_outputs

# Sum feedthroughs and the command bus, 348 ps across the slice. The command
# input register is timed from the same 170 ps arrival.
set feed_inputs  [get_ports {thru_in_0* thru_in_1* thru_in_2* cmd_in_data*}]
set feed_outputs [get_ports {thru_out_0* thru_out_1* thru_out_2* cmd_out_data*}]
set_input_delay  {*}$outside -max 170 $feed_inputs
set_input_delay  {*}$outside -min 0   $feed_inputs
set_output_delay {*}$outside -max 140 $feed_outputs
set_output_delay {*}$outside -min 0   $feed_outputs
