# Crosstalk ECO on the released top
# One repair round under the flat timing's crosstalk bound: setup at SS with
# every coupling capacitance of the released route counted twice, hold at FF
# with none. Unchanged cells stay where they are, and only the cells that the
# round adds or resizes get new wires.
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/mdet/setup.tcl
source flow/mdet/clock_report.tcl
source flow/mdet/backend.tcl

read_db $::env(ECO_START_DB)
read_constraints
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
read_clocked_constraints

# parasitics of the release under the bound
# The tiles are timed by views written the same way from the tile's own
# parasitics (views.tcl), so that the feed paths into the far tiles show the
# 250 ps or so that lie behind each tile's input buffer.
set coupling {ss 2.0 ff 0.0}
foreach corner $corners {
  read_spef -corner $corner -coupling_reduction_factor [dict get $coupling $corner] $::env(ECO_START_SPEF)
}

# The core inputs are timed against the neighbours' clock at 595 ps too.
set_neighbour_inputs 0.0

# core inputs' hold as the flat timing counts it
# The SDC counts the port budgets from the register nearest the mean clock
# arrival. Over the whole chip that register lies in a tile, which this
# session sees only as a view, so here the reference is a top register. At
# FF without coupling the flat timing's reference came 273.2 ps into the
# clock on the released layout (run 032), earlier than this session's, and
# the core inputs' hold budgets are moved by the difference so that hold
# repair sees the misses that the bound shows. The clock tree is frozen, so
# the figure holds here.
set flat_reference_ff 273.2
set reference [lindex $::core [expr {[lsearch $::core -reference_pin] + 1}]]
set reference_ff [lindex [clock_arrival [get_full_name $reference] ff core_clk] 0]
if {$reference_ff eq ""} {
  error "xtalk eco: no clock arrival at [get_full_name $reference]"
}
set input_hold_shift [expr {$flat_reference_ff - $reference_ff}]
puts [format "input hold budgets: reference %s at %.1f ps at FF, budgets %+.1f ps" \
  [get_full_name $reference] $reference_ff $input_hold_shift]
set source [open constraints/$block.func.sdc]
foreach line [split [read $source] \n] {
  if {[regexp {^set_input_delay \{\*\}\$core -min (\S+) (\[get_ports \{[^\}]+\}\])$} $line -> budget ports]} {
    set_input_delay {*}$::core -min [expr {$budget + $input_hold_shift}] [subst $ports]
  }
}
close $source

# core outputs against the neighbours
# The neighbours clock their registers at their own nominal latency while
# our tree runs without coupling, which the bound's port check times at FF.
# That latency is 595 ps scaled by our port registers' mean arrival at FF
# over SS, 368.7 ps on the released layout (run 032); the clock tree is
# frozen, so it holds here. Only the outputs' hold budgets are applied
# against it: at SS the neighbour's clock comes 595 ps late, which the SDC's
# own budgets already cover for setup.
set neighbour_latency_ff 368.7
create_clock -name neighbour_clk -period [get_property [get_clocks core_clk] period]
set_clock_latency $neighbour_latency_ff [get_clocks neighbour_clk]
set_clock_uncertainty -setup 27 [get_clocks neighbour_clk]
set_clock_uncertainty -hold 8 [get_clocks neighbour_clk]
set source [open constraints/$block.func.sdc]
set output_hold_lines 0
foreach line [split [read $source] \n] {
  if {[regexp {^set_output_delay \{\*\}\$core -min (\S+) (\[get_ports \{[^\}]+\}\])$} $line -> budget ports]} {
    set_output_delay -clock neighbour_clk -add_delay -min $budget [subst $ports]
    incr output_hold_lines
  }
}
close $source
if {$output_hold_lines == 0} {
  error "xtalk eco: no core output hold budget in constraints/$block.func.sdc"
}

report_corners xtalk_before
report_checks -path_delay min -corner ff -to [get_clocks neighbour_clk] -group_path_count 5 -digits 1 \
  > $build/reports/xtalk_before_output_hold.txt
report_checks -path_delay max -corner ss -group_path_count 50 -digits 1 -fields {slew capacitance fanout} \
  > $build/reports/xtalk_before_setup.txt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $build/reports/xtalk_before_hold.txt

# cells as released
set block_db [ord::get_db_block]
set released {}
set released_at {}
foreach inst [$block_db getInsts] {
  dict set released [$inst getName] [[$inst getMaster] getName]
  dict set released_at [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

# repair
# Sizing and buffering only: no cell is moved, no buffer taken out, no logic
# rebuilt and no clock cell touched, so that the frozen checks hold. Hold is
# mended only at the ends that miss, each aimed 2 ps past its miss, and setup
# is aimed 2 ps past zero, since the new wires take back about half a
# picosecond.
remove_fillers
global_route -start_incremental
set frozen_moves {-skip_remap -skip_cell_moves -skip_buffer_removal -skip_last_gasp -skip_placing_again -copy_registers off}
repair_timing -setup -setup_margin 2 {*}$frozen_moves
repair_timing -hold -hold_margin 0 -hold_missed_only -hold_beyond 2 {*}$frozen_moves
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 0 -hold_missed_only -hold_beyond 2 {*}$frozen_moves
set_case_analysis 0 [get_ports scan_en]
report_corners xtalk_repaired

# legalizing the new and resized cells only
set held {}
set added 0
set resized 0
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    incr added
  } elseif {[dict get $released $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "xtalk eco: $added cells added, $resized resized, [llength $held] held in place"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Released cells that no longer stand where they stood
set moved [open $build/reports/xtalk_moved.txt w]
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[dict exists $released_at $name] && [concat [$inst getLocation] [$inst getOrient]] ne [dict get $released_at $name]} {
    puts $moved [format "%s %s %s" $name [dict get $released $name] [[$inst getMaster] getName]]
  }
}
close $moved
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt

place_fillers
check_placement -verbose

save_stage eco

# the routed result
# Nominal parasitics first, for the stage's reports, then the bound again.
# The tiles keep their bound views here, so the stage's nominal setup report
# is pessimistic about the feed paths.
extract_stage eco
report_stage eco
foreach corner $corners {
  read_spef -corner $corner -coupling_reduction_factor [dict get $coupling $corner] $build/parasitics/eco.spef
}
report_corners xtalk_after
report_checks -path_delay min -corner ff -to [get_clocks neighbour_clk] -group_path_count 5 -digits 1 \
  > $build/reports/xtalk_after_output_hold.txt
report_checks -path_delay max -corner ss -group_path_count 50 -digits 1 -fields {slew capacitance fanout} \
  > $build/reports/xtalk_after_setup.txt
unset_case_analysis [get_ports scan_en]
foreach corner $corners {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner > $build/reports/eco_limits_$corner.txt
}
set_case_analysis 0 [get_ports scan_en]
