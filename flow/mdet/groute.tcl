# Top global route and repair on its wires
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/mdet/setup.tcl
source flow/mdet/clock_report.tcl
source flow/mdet/backend.tcl

read_db $build/cts.odb
read_constraints
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
read_clocked_constraints

# global route
# It stops with an error where the routes overflow.
global_route -verbose -congestion_report_file $build/reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_corners groute_before

# repair on global routes
# Setup first, then hold at both corners. A design repair here buffered
# 28,700 nets against wires over the tiles that no limit asks for, 34,000
# buffers that cost 570 ps, so the limits are left to the timing repair.
global_route -start_incremental
repair_timing -setup
keep_core_output_nets
repair_timing -hold -hold_margin $top_hold_margin
repair_shift_hold $top_hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

save_stage groute

# reports
report_stage groute
report_corners groute
report_clock_insertion groute
foreach corner $corners {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner > $build/reports/groute_limits_$corner.txt
}
report_failing_paths -format tsv -scene ss -max_count 200 -file $build/reports/groute_failing.tsv
report_wire_length -summary -global_route
