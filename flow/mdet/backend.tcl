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
    # Loads more than 100 um apart share no middle: one buffer between two
    # loads 520 um apart still drove the whole wire, with 367 ps of slew at
    # sign-off. Each such load then gets a buffer of its own.
    set load_xs [lmap {x y} [lrange $points 2 end] {set x}]
    set load_ys [lmap {x y} [lrange $points 2 end] {set y}]
    set spread [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$load_xs] - [tcl::mathfunc::min {*}$load_xs]
      + [tcl::mathfunc::max {*}$load_ys] - [tcl::mathfunc::min {*}$load_ys]}]]
    set groups [expr {$spread > 100.0 ? [lmap pin $loads {list $pin}] : [list $loads]}]
    foreach group $groups {
      set load_x 0.0
      set load_y 0.0
      foreach pin $group {
        set index [expr {2 * ([lsearch -exact $loads $pin] + 1)}]
        set load_x [expr {$load_x + [lindex $points $index] / [llength $group]}]
        set load_y [expr {$load_y + [lindex $points [expr {$index + 1}]] / [llength $group]}]
      }
      set x [ord::dbu_to_microns [expr {round(($driver_x + $load_x) / 2)}]]
      set y [ord::dbu_to_microns [expr {round(($driver_y + $load_y) / 2)}]]
      insert_buffer -buffer_cell $cell -load_pins $group -location [list $x $y] \
        -buffer_name slew_buffer -net_name slew_buffer
      puts "slew: $net, [llength $group] loads, buffer at ([format %.1f $x], [format %.1f $y])"
    }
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
# late arrival at our reference register. For repairs the core inputs'
# -max budgets of the SDC are applied again, later by the gap between 595 ps
# and that arrival at SS, plus a margin; with an extra of "off" they go back
# to the SDC's values. The outputs keep the SDC's budgets, which count from
# the reference's early arrival, some 95 ps ahead of 595 ps at SS, and so
# stay the tighter ones.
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

# Core port budgets from the chip's mean
# Flat timing reads every tile's registers, so the SDC there counts the
# port budgets from a tile register at the chip's mean clock arrival, which
# this session sees only through the tiles' views. The SDC's core budgets
# are applied again from the top register nearest that mean at both
# corners, as at_mean_arrival picks it over the chip. Each tile's registers
# count at the tile's clock pin plus their own insertion, from the tile's
# listing for the parasitics that this session reads.
proc tile_insertion_mean {listing} {
  set handle [open $listing]
  set total 0.0
  set count 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^\S+\s+([-0-9.]+)\s+([-0-9.]+)$} $line -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  close $handle
  if {$count == 0} {
    error "tile_insertion_mean: no register in $listing"
  }
  list [expr {$total / $count}] $count
}

proc use_chip_reference {listings} {
  global block
  set sinks [::clock_arrival::sinks core_clk]
  set means {}
  foreach corner {ss ff} {
    if {![dict exists $sinks $corner]} {
      error "use_chip_reference: no register arrivals at $corner"
    }
    set times [dict values [dict get $sinks $corner]]
    set total [tcl::mathop::+ {*}$times]
    set count [llength $times]
    lassign [tile_insertion_mean [dict get $listings $corner]] tile_mean tile_count
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne "mdet_tile"} {
        continue
      }
      set arrival [clock_arrival [$inst getName]/core_clk $corner core_clk]
      if {![llength $arrival]} {
        error "use_chip_reference: no clock arrival at [$inst getName]/core_clk"
      }
      set total [expr {$total + $tile_count * ([tcl::mathop::+ {*}$arrival] / 2 + $tile_mean)}]
      incr count $tile_count
    }
    dict set means $corner [expr {$total / $count}]
  }
  set best ""
  dict for {pin time} [dict get $sinks ss] {
    if {![dict exists $sinks ff $pin]} {
      continue
    }
    set off [expr {max(abs($time - [dict get $means ss]), abs([dict get $sinks ff $pin] - [dict get $means ff]))}]
    if {$best eq "" || $off < [lindex $best 0]} {
      set best [list $off $pin]
    }
  }
  set pin [lindex $best 1]
  set ::core [list -clock core_clk -reference_pin $pin]
  set source [open constraints/$block.func.sdc]
  set applied 0
  foreach line [split [read $source] \n] {
    if {[regexp {^set_(input|output)_delay \{\*\}\$core (-max|-min) (\S+) (\[get_ports \{[^\}]+\}\])$} $line -> direction side budget ports]} {
      set_${direction}_delay {*}$::core $side $budget [uplevel #0 [list subst $ports]]
      incr applied
    }
  }
  close $source
  if {$applied == 0} {
    error "use_chip_reference: no core port budget in constraints/$block.func.sdc"
  }
  puts [format "chip reference: mean %.1f ps at SS and %.1f ps at FF, %s %.1f and %.1f ps, %d budgets" \
    [dict get $means ss] [dict get $means ff] [get_full_name $pin] [dict get $sinks ss $pin] [dict get $sinks ff $pin] $applied]
  return $means
}

# Neighbours' latency at FF
# The neighbours balance their registers to 595 ps at SS, and at FF their
# trees are taken to speed up as ours does: 595 ps times our port registers'
# mean arrival at FF over that at SS, with the nominal parasitics loaded.
# The port registers are the flops at the far end of the core inputs' paths
# and at the start of the core outputs'.
proc neighbour_latency_ff {} {
  global block
  set source [open constraints/$block.func.sdc]
  set inputs {}
  set outputs {}
  foreach line [split [read $source] \n] {
    if {[regexp {^set_input_delay \{\*\}\$core -max \S+ \[get_ports \{([^\}]+)\}\]$} $line -> names]} {
      lappend inputs {*}$names
    } elseif {[regexp {^set_output_delay \{\*\}\$core -max \S+ \[get_ports \{([^\}]+)\}\]$} $line -> names]} {
      lappend outputs {*}$names
    }
  }
  close $source
  set pins {}
  foreach end [find_timing_paths -path_delay max -from [get_ports $inputs] -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $end endpoint]
  }
  foreach end [find_timing_paths -path_delay max -to [get_ports $outputs] -group_path_count 100000 -endpoint_path_count 10 \
                 -unique_paths_to_endpoint] {
    lappend pins [get_property $end startpoint]
  }
  set clock_pins {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      dict set clock_pins [get_full_name $cell] [get_full_name $cell]/CLK
    }
  }
  if {![dict size $clock_pins]} {
    error "neighbour_latency_ff: no flop on the core ports' paths"
  }
  foreach corner {ss ff} {
    set mids {}
    dict for {cell pin} $clock_pins {
      set arrival [clock_arrival $pin $corner core_clk]
      if {[llength $arrival]} {
        lappend mids [expr {[tcl::mathop::+ {*}$arrival] / 2}]
      }
    }
    if {![llength $mids]} {
      error "neighbour_latency_ff: no clock arrival at the port registers at $corner"
    }
    set mean($corner) [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  }
  set latency [expr {595.0 * $mean(ff) / $mean(ss)}]
  puts [format "neighbours: %d port registers at %.1f ps (SS) and %.1f ps (FF), latency at FF %.1f ps" \
    [dict size $clock_pins] $mean(ss) $mean(ff) $latency]
  return $latency
}

# Core outputs' hold against the neighbours at FF, where their registers
# take the latency above while ours run as built. The SDC's output hold
# budgets are applied against a clock with that latency as well.
proc set_neighbour_output_hold {latency} {
  global block
  create_clock -name neighbour_clk -period [get_property [get_clocks core_clk] period]
  set_clock_latency $latency [get_clocks neighbour_clk]
  set_clock_uncertainty -setup 27 [get_clocks neighbour_clk]
  set_clock_uncertainty -hold 8 [get_clocks neighbour_clk]
  set source [open constraints/$block.func.sdc]
  set lines 0
  foreach line [split [read $source] \n] {
    if {[regexp {^set_output_delay \{\*\}\$core -min (\S+) (\[get_ports \{[^\}]+\}\])$} $line -> budget ports]} {
      set_output_delay -clock neighbour_clk -add_delay -min $budget [uplevel #0 [list subst $ports]]
      incr lines
    }
  }
  close $source
  if {$lines == 0} {
    error "set_neighbour_output_hold: no core output hold budget in constraints/$block.func.sdc"
  }
}

# A buffer that drives one pin alone, so that taking it out leaves its
# driver the same load count. Hold buffers that also spread a net are kept.
proc single_load {inst} {
  set net [[$inst findITerm Y] getNet]
  expr {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0}
}

# Spare hold buffers behind the core inputs
# Hold repair before the route saw the port registers clocked up to 44 ps
# later against the reference than the extracted wires show, and left
# inputs with 40 to 75 ps of hold to spare at FF behind up to ten buffers,
# each about 30 ps of the neighbours' setup budget at SS. A buffer that the
# hold repair put in a chain goes where every path through it keeps at
# least the given hold slack at FF plus the 25 ps that the slowest such
# buffer takes.
proc trim_input_hold_buffers {keep} {
  global block
  set source [open constraints/$block.func.sdc]
  set ports {}
  foreach line [split [read $source] \n] {
    if {[regexp {^set_input_delay \{\*\}\$core -max \S+ \[get_ports \{([^\}]+)\}\]$} $line -> names]} {
      foreach port [get_ports $names] {
        lappend ports [get_full_name $port]
      }
    }
  }
  close $source
  set db_block [ord::get_db_block]
  set candidates {}
  set seen {}
  set pending {}
  foreach port $ports {
    lappend pending [[$db_block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {![$pin isInputSignal] || [dict exists $seen [$inst getName]]
          || [regexp {^(DFF|SDF|ICG|fakeram|mdet_tile)} $master]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[string match hold* [$inst getName]] && [string match BUF* $master] && [single_load $inst]} {
        lappend candidates [$inst getName]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set removed 0
  foreach name $candidates {
    set pin [get_pins -quiet $name/Y]
    if {$pin eq ""} {
      continue
    }
    set ends [find_timing_paths -path_delay min -corner ff -through $pin -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
    if {$slack >= $keep + 25.0} {
      remove_buffers $name
      incr removed
    }
  }
  puts "input hold buffers: $removed of [llength $candidates] removed"
  return $removed
}

# Hold delay on the core outputs stands between each output's register and
# its output buffer, where the buffer shields it from the pin's load. The
# repair otherwise put it after the buffer on 137 of the 192 LLR outputs, so
# the nets from the output buffers to the core output pins are kept from it.
proc keep_core_output_nets {} {
  global block
  set source [open constraints/$block.func.sdc]
  set nets 0
  foreach line [split [read $source] \n] {
    if {[regexp {^set_output_delay \{\*\}\$core -max \S+ \[get_ports \{([^\}]+)\}\]$} $line -> names]} {
      foreach port [get_ports $names] {
        set_dont_touch [get_nets -of_objects $port]
        incr nets
      }
    }
  }
  close $source
  if {$nets == 0} {
    error "keep_core_output_nets: no core output in constraints/$block.func.sdc"
  }
  puts "core output nets kept from repair: $nets"
}
