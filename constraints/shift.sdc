# clocks
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name lite_clk -period 10000 -waveform {0 5000} [get_ports lite_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram_256x128}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# the tester drives and strobes every port at 40% of the shift period.  The scan
# enable is timed as an input rather than held at 1, because a clock gate whose
# test enable is held passes no clock edge in OpenSTA and would leave the scan
# inputs behind it untimed.
set core_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* rst_n scan_en scan_in[*]}]
set core_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_* scan_out[*]}]
set lite_inputs [get_ports -filter "direction == input" {s_axil_* lite_rst_n}]
set lite_outputs [get_ports -filter "direction == output" s_axil_*]

set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$lite -max 4000 $lite_inputs
set_input_delay {*}$lite -min 0 $lite_inputs
set_output_delay {*}$lite -max 4000 $lite_outputs
set_output_delay {*}$lite -min 0 $lite_outputs
