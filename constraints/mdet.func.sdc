# mdet functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]

# core_clk: channel and vector streams from the preprocessor
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 356 [get_ports {chan_valid chan_r[*] chan_index[*] vec_valid vec_y[*]}]
set_input_delay {*}$core -min 0 [get_ports {chan_valid chan_r[*] chan_index[*] vec_valid vec_y[*]}]
set_output_delay {*}$core -max 445 [get_ports {chan_ready vec_ready}]
set_output_delay {*}$core -min 0 [get_ports {chan_ready vec_ready}]

# core_clk: priors and LLRs, to and from the decoder
set_input_delay {*}$core -max 445 [get_ports {prior_valid prior_llr[*] prior_index[*] llr_ready}]
set_input_delay {*}$core -min 0 [get_ports {prior_valid prior_llr[*] prior_index[*] llr_ready}]
set_output_delay {*}$core -max 445 [get_ports {prior_ready llr_valid llr_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {prior_ready llr_valid llr_data[*]}]

# ring_clk: register ring, 40% of the ring period
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan ports
# The chains stand still in this mode. Every flop takes its functional input
# while scan_en is 0, and nothing outside observes scan_out, so the setup
# paths from scan_in and to scan_out are false. Hold stays checked, and shift
# mode holds the ports to their budget.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 87} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core 0 $core_scan_in
set_output_delay {*}$core 0 $core_scan_out
set_input_delay {*}$ring 0 [get_ports {scan_in[87]}]
set_output_delay {*}$ring 0 [get_ports {scan_out[87]}]
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Both resets are asynchronous and enter a two-flop synchronizer, so their
# paths are bounded to one core period and have no hold requirement. Each
# is taken at its own clock's edge, which the bound then overrides.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# The clocks are asynchronous. Every crossing is a synchronized flag or data
# held stable while its flag crosses, so the paths are bounded to one core
# period and have no hold requirement.
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
