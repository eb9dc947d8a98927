# Tile ECO on the routed database
# Timing is repaired once more on the extracted wires of the route, and only
# the nets of the cells that the repair adds, sizes or moves are routed again.
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/mdet_tile/setup.tcl
source flow/mdet_tile/backend.tcl
source flow/mdet_tile/backend_reports.tcl

read_db $build/route.odb
read_constraints
set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers
read_spef $build/parasitics/route.spef
read_clocked_constraints
report_corners eco_before

# repair
# The hold margin is kept as in the earlier stages, since flat timing at the
# top reads hold inside the tile a few picoseconds worse.
set hold_margin 16
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt

place_fillers
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
save_stage eco

file mkdir $build/parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/parasitics/eco.spef
read_spef $build/parasitics/eco.spef
report_stage eco
report_corners eco
report_insertion eco
