# Tile global placement and scan stitching
source flow/common/setup.tcl
source flow/mdet_tile/setup.tcl

read_db $build/floorplan.odb
read_constraints
set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers

global_placement -timing_driven -density $tile_place_density

set scan_chains $tile_scan_chains
set scan_chain_limit $tile_scan_chain_limit
source flow/common/scan_stitch.tcl

save_stage gpl
