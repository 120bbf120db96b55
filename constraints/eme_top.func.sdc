# times in ps, loads in fF

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode holds scan and test off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# fakeram7_256x256 has a typical view only, so its delays get 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports meas_tready]
set_load 10 [get_ports {layer_tvalid layer_tdata* layer_tlast frame_done ring_out_* scan_out*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# measurement stream
set meas_inputs [get_ports {meas_tvalid meas_tdata* meas_tlast}]
set_input_delay {*}$core_outside -max 400 $meas_inputs
set_input_delay {*}$core_outside -min 0 $meas_inputs
set_output_delay {*}$core_outside -max 400 [get_ports meas_tready]
set_output_delay {*}$core_outside -min 0 [get_ports meas_tready]

# layer stream
set layer_outputs [get_ports {layer_tvalid layer_tdata* layer_tlast}]
set_input_delay {*}$core_outside -max 550 [get_ports layer_tready]
set_input_delay {*}$core_outside -min 0 [get_ports layer_tready]
set_output_delay {*}$core_outside -max 550 $layer_outputs
set_output_delay {*}$core_outside -min 0 $layer_outputs

# frame
set_input_delay {*}$core_outside -max 500 [get_ports frame_start]
set_input_delay {*}$core_outside -min 0 [get_ports frame_start]
set_output_delay {*}$core_outside -max 500 [get_ports frame_done]
set_output_delay {*}$core_outside -min 0 [get_ports frame_done]

# ring
set_input_delay {*}$ring_outside -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# The scan ports carry no functional data, and eme_top.shift.sdc holds them to
# their budgets. Here each is bounded like an asynchronous port, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Both resets assert asynchronously into their synchronizers. The bound keeps
# the release within 1 ns of the pin, and hold has no meaning here.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk are asynchronous. Every path between them ends in a two-flop
# synchronizer or in a register that a synchronized request enables while the
# snapshot is held, so each is bounded to 1 ns and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
