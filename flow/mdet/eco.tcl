# Top ECO on the routed database
# After the bound round, timing and slew are repaired once more on the
# nominal extracted wires. Only the cells that the repair adds, sizes or
# moves get new wires.
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/mdet/setup.tcl
source flow/mdet/clock_report.tcl
source flow/mdet/backend.tcl

read_db $build/bound.odb
read_constraints
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
read_clocked_constraints
foreach corner $corners {
  read_spef -corner $corner $build/parasitics/bound.spef
}

# Spare hold buffers behind the inputs go first, judged against the SDC's
# own reference register, as sign-off picks it among the top's registers:
# judged from the chip's mean arrival, sign-off read 5.9 ps of hold on
# vec_y. Hold at FF keeps 15 ps, above the 9.3 ps of release 1.1.
remove_fillers
global_route -start_incremental
trim_input_hold_buffers 15.0

# The port budgets count from the chip's mean clock arrival and against the
# neighbours, as flat timing's port check times them.
set neighbour_ff [neighbour_latency_ff]
use_chip_reference [dict create ss $::env(TILE_INSERTION_SS) ff $::env(TILE_INSERTION_FF)]
set_neighbour_output_hold $neighbour_ff
report_corners eco_before

# repair
# Hold is mended only where it misses. With the stages' margin the repair
# padded 844 ends that met hold, 704 buffers for coupling that no check
# asks for, and the route after them ended with 47 violations and shorts.
set eco_hold_margin -0.5
# The setup repair also closes the core inputs against the neighbours'
# clock with the 50 ps that the specification asks there, and 5 ps for the
# gap between the flow's extraction and flat timing's.
set_neighbour_inputs 55.0
repair_timing -setup
keep_core_output_nets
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
