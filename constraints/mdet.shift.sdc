# mdet scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
# The tester runs both clocks at 100 MHz during shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Every flop takes its scan input in this mode.
set_case_analysis 1 [get_ports scan_en]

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

# scan ports, 40% of the period
# Chains 0 to 86 run on core_clk, and chain 87 holds the ring node.
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 87} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[87]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[87]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[87]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[87]}]

# functional ports, held to the same share so that no path is left open
set_input_delay {*}$core -max 4000 [get_ports {chan_valid chan_r[*] chan_index[*] vec_valid vec_y[*] prior_valid prior_llr[*] prior_index[*] llr_ready}]
set_input_delay {*}$core -min 0 [get_ports {chan_valid chan_r[*] chan_index[*] vec_valid vec_y[*] prior_valid prior_llr[*] prior_index[*] llr_ready}]
set_output_delay {*}$core -max 4000 [get_ports {chan_ready vec_ready prior_ready llr_valid llr_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {chan_ready vec_ready prior_ready llr_valid llr_data[*]}]
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Both resets are asynchronous and enter a two-flop synchronizer, so their
# paths are bounded to one core period and have no hold requirement. Each
# is taken at its own clock's edge, which the bound then overrides.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# The clocks come from separate tester pins. Chains never cross between the
# domains, and the remaining crossings are the functional ones, bounded as in
# functional mode with no hold requirement.
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
