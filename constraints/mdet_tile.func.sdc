# mdet_tile functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# The orientation and candidate part are tied off at the top and never switch.
# Each tile has its own values, but the input flops stop the constant, so
# holding them at 0 only leaves their own input paths untimed.
set_case_analysis 0 [get_ports {tie_orient[*] tie_part[*]}]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# core_clk: operands from the top's feed registers
# The top takes 55% of the period for its launch and the wire, and the tile
# captures in a flop at the pin. The reset comes from one register per tile.
set core [at_mean_arrival core_clk]
set feed_inputs [get_ports {feed_start feed_r[*] feed_y[*] feed_prior[*] cfg_qam64 rst_n}]
set_input_delay {*}$core -max [expr {0.55 * 889}] $feed_inputs
set_input_delay {*}$core -min 0 $feed_inputs

# core_clk: minima to the first reduction level
# The tile launches from a flop at the pin and leaves the top 80% of the
# period for the wire and a four-way minimum.
set minima_outputs [get_ports {min_valid min_data[*]}]
set_output_delay {*}$core -max [expr {0.8 * 889}] $minima_outputs
set_output_delay {*}$core -min 0 $minima_outputs

# scan chains, 40% of the period as in shift mode
set_input_delay {*}$core -max [expr {0.4 * 889}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {0.4 * 889}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

