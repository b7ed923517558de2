# ============================================================================
# prach_top.func.sdc
# Top level, functional mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 678 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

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

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Sample streams and reports, on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set stream_inputs  [get_ports {smp0_valid smp0_data* smp0_tag* smp1_valid smp1_data* smp1_tag*
                               smp2_valid smp2_data* smp2_tag* smp3_valid smp3_data* smp3_tag*}]
set stream_outputs [get_ports {smp0_ready smp1_ready smp2_ready smp3_ready}]
set_input_delay  {*}$outside -max 240 $stream_inputs
set_input_delay  {*}$outside -min 0   $stream_inputs
set_output_delay {*}$outside -max 240 $stream_outputs
set_output_delay {*}$outside -min 0   $stream_outputs

set report_outputs [get_ports {rpt_valid rpt_data*}]
set_input_delay  {*}$outside -max 300 [get_ports rpt_ready]
set_input_delay  {*}$outside -min 0   [get_ports rpt_ready]
set_output_delay {*}$outside -max 300 $report_outputs
set_output_delay {*}$outside -min 0   $report_outputs

# Scan ports carry nothing in functional mode. They are timed with the
# report budget so that no path from them is left unconstrained, chain 19
# against ring_clk, whose flops it shifts.
set clk_scan_inputs  {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    set clk_scan_inputs  [concat $clk_scan_inputs [get_ports "scan_in\[$chain\]"]]
    set clk_scan_outputs [concat $clk_scan_outputs [get_ports "scan_out\[$chain\]"]]
}
set_input_delay  {*}$outside -max 300 $clk_scan_inputs
set_input_delay  {*}$outside -min 0   $clk_scan_inputs
set_output_delay {*}$outside -max 300 $clk_scan_outputs
set_output_delay {*}$outside -min 0   $clk_scan_outputs

# ----------------------------------------------------------------------------
# Register ring, on ring_clk
# ----------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_outside -max 1600 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 1600 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0    [get_ports ring_out_*]

set_input_delay  {*}$ring_outside -max 300 [get_ports scan_in[19]]
set_input_delay  {*}$ring_outside -min 0   [get_ports scan_in[19]]
set_output_delay {*}$ring_outside -max 300 [get_ports scan_out[19]]
set_output_delay {*}$ring_outside -min 0   [get_ports scan_out[19]]

# ----------------------------------------------------------------------------
# Clock crossings and asynchronous resets
# ----------------------------------------------------------------------------

# ring_clk and clk are asynchronous. Every path between them is a Gray pointer
# or a held FIFO word behind a two-flop synchronizer in the hub. The bound of
# one clk period keeps the skew between pointer bits below one sampling
# interval of the faster clock, and hold has no meaning between the two.
set_max_delay 678 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Both resets assert asynchronously and reach only the clear pins of their
# reset synchronizers. The bound is one period of the reset's own domain, so
# that the assertion reaches both stages within one cycle, and release is
# timed by the synchronizer.
set_max_delay 678  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
