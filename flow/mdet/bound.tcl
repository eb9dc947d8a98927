# Top repair under the crosstalk bound
# The routed top is timed as flat timing bounds crosstalk: setup at SS with
# every coupling capacitance of the route counted twice, hold at FF with
# none, and the tiles through views written the same way from their own
# parasitics. The round mends what misses and routes the changed nets; the
# ECO then makes its nominal round on the new wires.
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/mdet/setup.tcl
source flow/mdet/clock_report.tcl
source flow/mdet/backend.tcl

read_db $build/route.odb
read_constraints
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
read_clocked_constraints

# The neighbours' latency at FF comes from the nominal wires, as flat
# timing keeps the nominal session's figure in its bound sessions.
foreach corner $corners {
  read_spef -corner $corner $build/parasitics/route.spef
}
set neighbour_ff [neighbour_latency_ff]

set coupling {ss 2.0 ff 0.0}
foreach corner $corners {
  read_spef -corner $corner -coupling_reduction_factor [dict get $coupling $corner] $build/parasitics/route.spef
}
use_chip_reference [dict create ss $::env(TILE_INSERTION_SS) ff $::env(TILE_INSERTION_FF)]
set_neighbour_inputs 0.0
set_neighbour_output_hold $neighbour_ff

report_corners bound_before
report_checks -path_delay max -corner ss -group_path_count 20 -digits 1 -fields {slew capacitance fanout} \
  > $build/reports/bound_before_setup.txt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $build/reports/bound_before_hold.txt

# repair
# Two rounds, the second on the first one's extracted wires, since the
# route after one round gave back up to 23 ps under the bound. Setup aims
# 5 ps and hold 2 ps past zero, since flat timing read a minima path 3.5 ps
# and four LLR outputs 1.4 ps worse than this session. A hold margin of
# 8 ps in such a round added about 1,700 hold buffers on release 1.0's
# layout.
set spef $build/parasitics/route.spef
foreach round {1 2} {
  if {$round > 1} {
    foreach corner $corners {
      read_spef -corner $corner -coupling_reduction_factor [dict get $coupling $corner] $spef
    }
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 5
  keep_core_output_nets
  repair_timing -hold -hold_margin 2
  repair_shift_hold 2
  report_corners bound_repaired_$round
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/reports/bound_drc.rpt
  place_fillers
  if {$round == 1} {
    file mkdir $build/parasitics
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $build/parasitics/bound_1.spef
    write_spef $spef
  }
}
check_placement -verbose

save_stage bound

extract_stage bound
foreach corner $corners {
  read_spef -corner $corner -coupling_reduction_factor [dict get $coupling $corner] $build/parasitics/bound.spef
}

# launching flops of the paths short of the repair's aim
# Scan flops are kept out of repair. A feed register that drives a long bus
# through a large inverter stayed 6.2 ps short at SS under the bound after
# both rounds, and its LVT twin of the same drive gains 46 ps there. The twin
# has the same footprint and pins, so no wire changes and the extraction
# stands. Every path still within the repair's 5 ps setup aim gets it, since
# flat timing read a store's write data 0.1 ps worse than this session.
set swaps [open $build/reports/bound_flop_swaps.txt w]
foreach path [find_timing_paths -path_delay max -corner ss -slack_max 5 -group_path_count 200 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set flop [get_cells -of_objects $start]
  set master [get_property $flop ref_name]
  if {![regexp {^(SDFHx[1-4])_ASAP7_75t_R$} $master -> drive]} {
    continue
  }
  set twin [get_lib_cells */${drive}_ASAP7_75t_L]
  unset_dont_use $twin
  replace_cell $flop ${drive}_ASAP7_75t_L
  set_dont_use $twin
  puts $swaps "[get_full_name $flop] $master -> ${drive}_ASAP7_75t_L, slack [format %.1f [get_property $path slack]] ps before"
}
close $swaps
save_stage bound

report_corners bound_after
report_checks -path_delay max -corner ss -group_path_count 20 -digits 1 -fields {slew capacitance fanout} \
  > $build/reports/bound_after_setup.txt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $build/reports/bound_after_hold.txt
report_checks -path_delay min -corner ff -to [get_clocks neighbour_clk] -group_path_count 5 -digits 1 \
  > $build/reports/bound_after_output_hold.txt
