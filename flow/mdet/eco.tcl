# Top ECO round on the routed database
# ECO_EDITS names the script of cell and net changes. It runs between the
# start and end of an incremental global route, and destroys the wires of
# every net whose pins it changes or moves.
source flow/common/setup.tcl
source flow/mdet/setup.tcl

read_db $build/route.odb
read_constraints
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
foreach corner $corners {
  read_spef -corner $corner $build/parasitics/$corner.spef
}

global_route -start_incremental
source $::env(ECO_EDITS)
detailed_placement
global_route -end_incremental
detailed_route
global_connect

save_stage eco
