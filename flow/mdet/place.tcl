# Top placement: repair, legal placement and placed timing
source flow/common/setup.tcl
source flow/mdet/setup.tcl

read_db $build/gpl.odb
read_constraints
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# repair settings that only the layout tool has
if {[info exists ::env(FLOW_STAGE_SETTINGS)]} {
  source $::env(FLOW_STAGE_SETTINGS)
}

buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

save_stage place

# reports
source flow/common/reports.tcl
report_stage place
report_worst_slack -min -digits 1 > $build/reports/place_hold.txt
report_failing_paths -format tsv -scene ss -max_count 200 -file $build/reports/place_failing.tsv

# The first reduction level sits between the tiles' minima pins and the
# cluster registers, with 80% of the period on the top's side.
set tiles [get_cells -filter "ref_name == mdet_tile" *]
report_checks -path_delay max -corner ss -through [get_pins -of_objects $tiles -filter "direction == output"] \
  -group_path_count 4 -fields {slew capacitance fanout} -digits 1 > $build/reports/place_minima.txt

# congestion
# The routability check gives the verdict and the tightest places, and the
# global route the overflow by layer, in the log.
set routable [check_routability -report_file $build/reports/place_congestion.rpt]
puts "place: routable $routable"
global_route -allow_congestion -verbose
report_wire_length -summary -global_route
