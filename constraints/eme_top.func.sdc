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
# The tile views carry no slew limit on their pins, so the kit's 320 ps applies
# to every pin, the tile inputs too.
set_max_transition 320 [current_design]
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

# scan
# The scan ports carry no functional data, and eme_top.shift.sdc holds them to
# their budgets. The inputs hold still here but are timed on the clock of their
# chain with the frame and ring budgets: tile 0's scan inputs have setup checks,
# and OpenSTA counts a check that only an unclocked maximum delay reaches as
# unconstrained.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$ring_outside -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]

# The scan outputs are read only in shift mode, at a tenth of the clk rate, and
# their return runs back through all eight tiles. They keep the shift budget
# here, so the clk chains get ten cycles for setup and hold stays at the launch edge.
set_output_delay {*}$core_outside -max 4500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$ring_outside -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]
set_multicycle_path -setup 10 -to $core_scan_outputs
set_multicycle_path -hold 9 -to $core_scan_outputs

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
