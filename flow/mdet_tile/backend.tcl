# Tile steps shared by the stages after placement

# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again over the built tree. The scan enable is left free
# so that the scan shift paths get hold repair. Its input takes the scan
# ports' 40% of the period, so that its buffer tree is timed too.
proc read_clocked_constraints {{sdc ""}} {
  global block
  if {$sdc eq ""} {
    set sdc constraints/$block.func.sdc
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  set period [get_property [get_clocks core_clk] period]
  set_input_delay {*}[at_mean_arrival core_clk] -max [expr {0.4 * $period}] [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
}

# Every gap in the rows is filled, so that the wells and implants run through.
# Each gap takes the fillers of its neighbours' Vt flavor.
proc place_fillers {} {
  global vt_flavors vt_suffix
  set fillers {}
  foreach vt $vt_flavors {
    set suffix [dict get $vt_suffix $vt]
    lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
  }
  filler_placement $fillers
  global_connect
}
