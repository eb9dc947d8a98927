# Tile ECO on the routed database
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/mdet_tile/setup.tcl

read_db $build/route.odb
read_constraints
set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers

save_stage eco
