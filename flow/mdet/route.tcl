# Top detailed route, fillers and extraction
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/mdet/setup.tcl
source flow/mdet/clock_report.tcl
source flow/mdet/backend.tcl

read_db $build/groute.odb
read_constraints
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
read_clocked_constraints

# detailed route
# The kit's LEFs give no antenna rules and no diode, so there is no antenna
# repair to make.
detailed_route -output_drc $build/reports/route_drc.rpt

place_fillers
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
save_stage route

extract_stage route
report_stage route
report_corners route
report_clock_insertion route
foreach corner $corners {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner > $build/reports/route_limits_$corner.txt
}
report_failing_paths -format tsv -scene ss -max_count 200 -file $build/reports/route_failing.tsv
