# Top clock tree, first version
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/mdet/setup.tcl

read_db $build/place.odb
read_constraints
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# The tree balances the top's flops against the tiles' own trees, which
# their timing views carry as insertion delay. The bound keeps the tree
# builder from spending the skew target on timing.
clock_tree_synthesis -max_skew $top_clock_max_skew
estimate_parasitics -placement

# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree stands.
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
unset_case_analysis [get_ports scan_en]

repair_timing -setup
repair_timing -hold -hold_margin $top_hold_margin
detailed_placement
check_placement -verbose

save_stage cts
estimate_parasitics -placement
report_stage cts
