# Top global placement and scan chains
source flow/common/setup.tcl
source flow/mdet/setup.tcl

read_db $build/floorplan.odb
read_constraints
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# settings that only the layout tool has
if {[info exists ::env(FLOW_STAGE_SETTINGS)]} {
  source $::env(FLOW_STAGE_SETTINGS)
}

global_placement -timing_driven -density $top_place_density
source flow/mdet/scan_chains.tcl

save_stage gpl
