# Tile placement
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/mdet_tile/setup.tcl

read_db $build/gpl.odb
read_constraints
set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers

buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
