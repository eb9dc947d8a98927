# Top ECO on the routed database
# Timing and slew are repaired once more on the extracted wires of the
# route. Only the cells that the repair adds, sizes or moves get new wires.
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/mdet/setup.tcl
source flow/mdet/clock_report.tcl
source flow/mdet/backend.tcl

read_db $build/route.odb
read_constraints
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
read_clocked_constraints

# crosstalk bound
# The first round repairs what misses with every coupling capacitance of the
# route counted twice at SS and not at all at FF, as the flat timing's bound
# does. Without it the feed and minima buses over the tiles, driven by small
# inverters, missed the bound by up to 229 ps. Its hold repair keeps to the
# misses, since a margin of 8 ps there added about 1,700 hold buffers. The
# second round sees the extracted wires of the first as they are.
foreach corner $corners {
  read_spef -corner $corner -coupling_reduction_factor [dict get {ss 2.0 ff 0.0} $corner] $build/parasitics/route.spef
}
report_corners eco_bound_before
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin -0.5
repair_shift_hold -0.5
report_corners eco_bound
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_bound_drc.rpt
extract_stage eco_bound
report_corners eco_before

# repair
# Hold is mended only where it misses. With the stages' margin the repair
# padded 844 ends that met hold, 704 buffers for coupling that no check
# asks for, and the route after them ended with 47 violations and shorts.
set eco_hold_margin -0.5
# The setup repair also closes the core inputs against the neighbours'
# clock, which the flat timing check times; 5 ps cover the gap between the
# flow's extraction and that check's.
set_neighbour_inputs 5.0
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $eco_hold_margin
repair_shift_hold $eco_hold_margin
repair_slew_rounds ss 0.8 BUFx8_ASAP7_75t_R 3
detailed_placement
set_neighbour_inputs off
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt

place_fillers
check_placement -verbose

save_stage eco

extract_stage eco
report_stage eco
report_corners eco
report_clock_insertion eco
# Limits with scan enable free, so that its tree shows.
unset_case_analysis [get_ports scan_en]
foreach corner $corners {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner > $build/reports/eco_limits_$corner.txt
}
set_case_analysis 0 [get_ports scan_en]
report_failing_paths -format tsv -scene ss -max_count 200 -file $build/reports/eco_failing.tsv
