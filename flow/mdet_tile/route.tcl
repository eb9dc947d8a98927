# Tile routing
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/mdet_tile/setup.tcl
source flow/mdet_tile/backend.tcl
source flow/mdet_tile/backend_reports.tcl

read_db $build/cts.odb
read_constraints
set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers
estimate_parasitics -placement
read_clocked_constraints

# global route
# It stops with an error where the routes overflow.
global_route -verbose -congestion_report_file $build/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_corners global_route

# repair on global routes
set hold_margin 16
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route

# detailed route
# The kit's LEFs give no antenna rules and no diode, so there is no antenna
# check or repair to make.
detailed_route -output_drc $build/reports/route_drc.rpt

place_fillers
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
save_stage route

# extraction
# The kit's rules hold one set of values, which serves both corners.
file mkdir $build/parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/parasitics/route.spef
read_spef $build/parasitics/route.spef
report_stage route
report_corners route
report_insertion route
