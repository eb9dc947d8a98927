# Top steps shared by the stages after the clock tree

# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again over the built tree.
proc read_clocked_constraints {} {
  global block
  set ::clock_tree_built 1
  read_sdc constraints/$block.func.sdc
}

# Hold of the scan paths, which functional mode leaves out by holding scan
# enable at 0. Scan enable is held at 1 for the repair, as in shift mode.
# Its own paths are left untimed here, since it is static in both modes and
# shift mode times it at the tester's 10 ns.
proc repair_shift_hold {margin} {
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}

# Every gap in the rows is filled, so that the wells and implants run
# through, each gap with the fillers of the three Vt flavors.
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

# Setup and hold by corner, into NAME_corners.txt and the log.
proc report_corners {stage} {
  global build corners
  set report [open $build/reports/${stage}_corners.txt w]
  foreach corner $corners {
    set line [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $report $line
    puts $line
  }
  close $report
}

# Writes the extracted parasitics of the routed design and reads them back
# for both corners. The kit's rules hold one set of values.
proc extract_stage {stage} {
  global build platform_dir corners
  file mkdir $build/parasitics
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/parasitics/$stage.spef
  foreach corner $corners {
    read_spef -corner $corner $build/parasitics/$stage.spef
  }
}

# A design repair buffers thousands of nets over the tiles that no limit
# asks for, so only the nets with a pin near its slew limit are mended.
# Sign-off's extraction gave scan enable pins 80 ps more than the layout
# tool's, so a pin counts from the given share of its limit on. Each such
# net gets a buffer half-way between its driver and those pins, which then
# drives them alone, or all loads where the driver itself is near.
proc repair_slew_violators {corner share cell} {
  set block [ord::get_db_block]
  with_output_to_variable text [list report_check_types -max_slew -max_count 100000 -scenes $corner]
  set by_net {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((MET|VIOLATED)\)} $line -> name limit slew]} {
      continue
    }
    if {$slew < $share * $limit} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin ne ""} {
      dict lappend by_net [get_name [get_nets -of_objects $pin]] $pin
    }
  }
  dict for {net pins} $by_net {
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    set near_driver [lsearch -all -inline -not [lmap pin $pins {get_property $pin direction}] input]
    if {![llength $near_driver]} {
      set loads $pins
    }
    set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
    if {$driver eq "" || ![llength $loads]} {
      continue
    }
    set points {}
    foreach pin [concat [list $driver] $loads] {
      set inst [$block findInst [string map {[ \\[ ] \\]} [get_name [get_cells -of_objects $pin]]]]
      lappend points [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]
    }
    lassign [lrange $points 0 1] driver_x driver_y
    set load_x 0.0
    set load_y 0.0
    foreach {x y} [lrange $points 2 end] {
      set load_x [expr {$load_x + $x / [llength $loads]}]
      set load_y [expr {$load_y + $y / [llength $loads]}]
    }
    set x [ord::dbu_to_microns [expr {round(($driver_x + $load_x) / 2)}]]
    set y [ord::dbu_to_microns [expr {round(($driver_y + $load_y) / 2)}]]
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
      -buffer_name slew_buffer -net_name slew_buffer
    puts "slew: $net, [llength $loads] loads, buffer at ([format %.1f $x], [format %.1f $y])"
  }
  dict size $by_net
}

# The same in rounds, with scan enable free: held at a constant by either
# mode's case analysis, its tree shows no slew in the layout tool, while
# sign-off reads up to 0.40 ns there against the 0.32 ns limit.
proc repair_slew_rounds {corner share cell rounds} {
  unset_case_analysis [get_ports scan_en]
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [repair_slew_violators $corner $share $cell]
    puts "slew round $round: $nets nets"
    if {$nets == 0} {
      break
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  if {$nets > 0} {
    puts "slew: nets near the limit remain after $rounds rounds"
  }
}

# Core inputs against the neighbours' clock
# The preprocessor and the decoder clock their registers at the
# specification's 595 ps, while the SDC counts the input budgets from the
# late arrival at our register nearest the mean. For repairs the core
# inputs' -max budgets of the SDC are applied again, later by the gap
# between 595 ps and that arrival at SS, plus a margin; with an extra of
# "off" they go back to the SDC's values. The outputs keep the SDC's
# budgets, which are the tighter ones for them.
proc set_neighbour_inputs {extra} {
  global block
  set source [open constraints/$block.func.sdc]
  set lines {}
  foreach line [split [read $source] \n] {
    if {[regexp {^set_input_delay \{\*\}\$core -max (\S+) (\[get_ports \{[^\}]+\}\])$} $line -> budget ports]} {
      lappend lines [list $budget $ports]
    }
  }
  close $source
  if {![llength $lines]} {
    error "set_neighbour_inputs: no core input budget in constraints/$block.func.sdc"
  }
  set gap 0.0
  if {$extra ne "off"} {
    set reference [get_full_name [lindex $::core [expr {[lsearch $::core -reference_pin] + 1}]]]
    set arrival [clock_arrival $reference ss core_clk]
    if {![llength $arrival]} {
      error "set_neighbour_inputs: no clock arrival at $reference"
    }
    set gap [expr {595.0 - [lindex $arrival 1] + $extra}]
    puts [format "neighbour inputs: reference %s late at %.1f ps, budgets %+.1f ps" $reference [lindex $arrival 1] $gap]
  }
  foreach entry $lines {
    lassign $entry budget ports
    set_input_delay {*}$::core -max [expr {$budget + $gap}] [uplevel #0 [list subst $ports]]
  }
}
