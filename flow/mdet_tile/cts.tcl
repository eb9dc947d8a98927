# Tile clock tree
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/mdet_tile/setup.tcl
source flow/mdet_tile/backend.tcl
source flow/mdet_tile/backend_reports.tcl

read_db $build/place.odb
read_constraints
set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers

# tree
# The tree is built of one strong LVT buffer. The bound on skew keeps the
# tree builder from spending skew on timing, since the top balances its own
# flops to the tile's mean insertion.
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_max_skew
estimate_parasitics -placement
read_clocked_constraints

# repair
# The hold margin covers the step from placement estimates to extracted
# wires and the few picoseconds that flat timing at the top adds.
set hold_margin 16
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_insertion cts
report_corners cts
save_stage cts
