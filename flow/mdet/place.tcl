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

# port buffers
# buffer_ports puts each port's buffer where the placer had the port's
# register, and in release 1.1 the repair then left every LLR output buffer
# 43 to 76 um west of its pin, behind its own register. Each core port's
# buffer joins its stream's port region instead, at the region's point
# nearest the pin.
set block [ord::get_db_block]
set port_regions {chan_ chan_port vec_ vec_port prior_ prior_port llr_ llr_port}
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set region ""
  foreach {prefix candidate} $port_regions {
    if {[string match $prefix* $name]} {
      set region [$block findRegion $candidate]
    }
  }
  if {$region eq "" || $region eq "NULL"} {
    continue
  }
  set pins [lsearch -all -inline -not [[$bterm getNet] getITerms] {}]
  if {[llength $pins] != 1} {
    error "port $name: [llength $pins] cell pins on its net, expected its buffer alone"
  }
  set buffer [[lindex $pins 0] getInst]
  set pin_x [[$bterm getBBox] xCenter]
  set pin_y [[$bterm getBBox] yCenter]
  set best ""
  foreach box [$region getBoundaries] {
    set x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($pin_y, [$box yMin]), [$box yMax] - [[$buffer getMaster] getHeight])}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  if {[$buffer getRegion] ne "NULL"} {
    [$buffer getRegion] removeInst $buffer
  }
  $region addInst $buffer
  $buffer setLocation [lindex $best 1] [lindex $best 2]
  incr moved
}
puts "port buffers: $moved moved into their port regions"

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
