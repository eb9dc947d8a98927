# Flat timing of the top with every tile's routed netlist and parasitics, or
# of the tile alone. One mode and corner a session, as sign-off times them.
source flow/common/platform.tcl
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set level [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "top"}]
file mkdir $out
if {$mode ni {func shift}} {
  error "flat timing cannot run: no mode $mode"
}
if {$level ni {top tile}} {
  error "flat timing cannot run: no level $level"
}

# crosstalk bound
# Coupling capacitance counts at FLAT_COUPLING times its extracted value, as
# a grounded capacitance: 2 stands for neighbours switching against the
# victim (setup), 0 for neighbours switching with it (hold). A bound
# session judges only the check that its factor is meant for.
set coupling 1.0
set judged {setup hold}
if {[info exists ::env(FLAT_COUPLING)]} {
  set coupling $::env(FLAT_COUPLING)
  if {![string is double -strict $coupling] || $coupling < 0} {
    error "flat timing cannot run: coupling factor $coupling"
  }
  set judged [expr {$coupling > 1.0 ? {setup} : ($coupling < 1.0 ? {hold} : {setup hold})}]
}
set spef_options [list -coupling_reduction_factor $coupling]

# A bound means nothing without coupling capacitance in the parasitics.
proc coupling_count {spef} {
  set handle [open $spef]
  set count 0
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[string match "\\*CAP*" $line]} {
      set inside 1
    } elseif {[string match "\\**" $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\d+\s+\S+\s+\S+\s+\S+\s*$} $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

set netlists [list mdet_tile $::env(FLAT_TILE_NETLIST)]
set sources [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TILE_SPEF)]
if {$level eq "top"} {
  lappend netlists mdet $::env(FLAT_TOP_NETLIST)
  lappend sources $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)
}
set missing {}
foreach file [concat $sources $::env(FLAT_LIBERTY)] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "flat timing cannot run: missing [join $missing {, }]"
}

if {$coupling != 1.0} {
  foreach spef [lrange $sources 1 end] {
    if {[string match *.spef $spef] && [coupling_count $spef] == 0} {
      error "crosstalk bound cannot run: no coupling capacitance in $spef"
    }
  }
}

# design
# Taps and fillers have no timing view, and the timer links from Liberty
# alone, so they are left out of a copy of each netlist.
set liberty [liberty_files $corner]
if {$level eq "top"} {
  lappend liberty {*}$::env(FLAT_LIBERTY)
}
foreach lib $liberty {
  read_liberty $lib
}
foreach {module netlist} $netlists {
  set source [open $netlist]
  set copy [open $out/$module.v w]
  while {[gets $source line] >= 0} {
    if {![regexp {^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);$} $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
  read_verilog $out/$module.v
}

# parasitics
if {$level eq "top"} {
  link_design mdet
  set tiles [get_cells -filter "ref_name == mdet_tile" *]
  if {[llength $tiles] == 0} {
    error "flat timing: no mdet_tile instance in $::env(FLAT_TOP_NETLIST)"
  }
  foreach tile $tiles {
    read_spef {*}$spef_options -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }
  read_spef {*}$spef_options $::env(FLAT_TOP_SPEF)
} else {
  link_design mdet_tile
  set tiles {}
  read_spef {*}$spef_options $::env(FLAT_TILE_SPEF)
}

# parasitics of every loaded net
# A net that only its driver touches has no wire, and the SPEF leaves it out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loadless 0
set unannotated {}
set port_names {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set port_names [get_full_name $port] 1
}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  # A name with a dot in its instance part matches no pin pattern, so the
  # pin is looked up through its cell.
  if {[dict exists $port_names $name]} {
    set driver [get_ports $name]
  } else {
    set split [string last / $name]
    set pin_name [string range $name [expr {$split + 1}] end]
    set driver {}
    foreach pin [get_pins -of_objects [get_cells [string range $name 0 [expr {$split - 1}]]]] {
      if {[get_property $pin lib_pin_name] eq $pin_name} {
        set driver $pin
      }
    }
    if {$driver eq {}} {
      error "flat timing cannot run: no pin $name, which the parasitics report names"
    }
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {{} NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
    incr loadless
  } else {
    lappend unannotated $name
  }
}
puts "parasitics: $loadless nets without a load, [llength $unannotated] loaded nets without parasitics"
if {[llength $unannotated]} {
  error "FLAT TIMING FAIL in $mode at $corner: [llength $unannotated] loaded nets have no parasitics, such as [lindex $unannotated 0]"
}

# constraints
# Port budgets count from the mean arrival over the built tree, so the
# constraints follow the parasitics. Their port loads are then timed only
# once the top's parasitics are read again. The shift mode is timed here
# through the tiles' own netlists, not through their timing views.
set ::clock_tree_built 1
set sdc constraints/[expr {$level eq "top" ? "mdet" : "mdet_tile"}].$mode.sdc
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$level eq "top"} {
  read_spef {*}$spef_options $::env(FLAT_TOP_SPEF)
} else {
  read_spef {*}$spef_options $::env(FLAT_TILE_SPEF)
}

# slack
set tag [expr {$level eq "top" ? "" : "tile_"}]${mode}_$corner
if {$coupling != 1.0} {
  append tag _cc[string map {. p} [format %g $coupling]]
}
report_checks -path_delay max -group_path_count 20 -digits 1 > $out/setup_$tag.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/hold_$tag.txt

# worst paths with their wire delays
# Each input pin's line carries the wire delay to it, and each output pin's
# line the cell's, which scripts/worst_paths.py adds up by path.
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -fields {input_pins slew cap fanout} \
    -format full_clock_expanded -digits 2 > $out/paths_${check}_$tag.txt
}
set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [open $out/summary_$tag.txt w]
puts $summary [format "level %s" $level]
puts $summary [format "mode %s" $mode]
puts $summary [format "corner %s" $corner]
puts $summary [format "coupling %g" $coupling]
puts $summary [format "tiles %d" [llength $tiles]]
puts $summary [format "setup_wns_ps %.1f" $setup]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" $hold]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $summary [format "loadless_nets %d" $loadless]
set what [expr {$level eq "top" ? "" : "tile "}]
set bound [expr {$coupling != 1.0 ? [format " with coupling x%g" $coupling] : ""}]
set checks {}
if {"setup" in $judged} {
  lappend checks [expr {$setup >= 0}] [format "%ssetup in %s at %s%s: worst slack %.1f ps" $what $mode $corner $bound $setup]
}
if {"hold" in $judged} {
  lappend checks [expr {$hold >= 0}] [format "%shold in %s at %s%s: worst slack %.1f ps" $what $mode $corner $bound $hold]
}

# ports against the neighbours' clock
# The preprocessor and the decoder balance their registers to the
# specification's 595 ps at SS, while the SDC counts the port budgets from
# our own mean arrival. The SDC's core port budgets are applied again here,
# as they stand in the SDC, against a virtual clock with the neighbours'
# latency. At FF their trees are taken to speed up as ours does, so the
# latency there is 595 ps times our port registers' mean arrival at FF over
# that at SS, which the slow session records.
if {$mode eq "func" && $level eq "top"} {
  set neighbour_latency_ss 595.0
  if {[info exists ::env(FLAT_NEIGHBOUR_LATENCY)]} {
    set neighbour_latency_ss $::env(FLAT_NEIGHBOUR_LATENCY)
  }

  # the SDC's own lines
  set source [open $sdc]
  set budget_lines {}
  set uncertainty_lines {}
  set budgeted {input {} output {}}
  foreach line [split [read $source] \n] {
    if {[regexp {^set_(input|output)_delay \{\*\}\$core -(max|min) \S+ \[get_ports \{([^\}]+)\}\]$} $line -> direction side names]} {
      lappend budget_lines $line
      foreach port [get_ports $names] {
        set name [get_full_name $port]
        set sides [expr {[dict exists $budgeted $direction $name] ? [dict get $budgeted $direction $name] : {}}]
        dict set budgeted $direction $name [lappend sides $side]
      }
    } elseif {[string match "set_clock_uncertainty *" $line]} {
      lappend uncertainty_lines $line
    }
  }
  close $source
  if {![llength $uncertainty_lines]} {
    error "port check cannot run: no set_clock_uncertainty line in $sdc"
  }
  foreach direction {input output} {
    if {![dict size [dict get $budgeted $direction]]} {
      error "port check cannot run: no core $direction budget in $sdc"
    }
    dict for {name sides} [dict get $budgeted $direction] {
      if {[lsort $sides] ne {max min}} {
        error "port check cannot run: $direction $name has the budgets [list $sides] in $sdc, not one -max and one -min"
      }
    }
  }
  # Every port but the clocks, resets, scan and ring ports is a core port.
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![regexp {^(core_clk|ring_clk|core_rst_n|ring_rst_n|scan_.*|ring_.*)$} $name]
        && ![dict exists $budgeted input $name] && ![dict exists $budgeted output $name]} {
      error "port check cannot run: no core port budget for $name in $sdc"
    }
  }
  set inputs [get_ports [dict keys [dict get $budgeted input]]]
  set outputs [get_ports [dict keys [dict get $budgeted output]]]

  # port registers
  # The flops at the far end of the core inputs' paths and at the start of
  # the core outputs' paths.
  set clock_pin_of {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      dict set clock_pin_of [get_full_name $cell] $pin
    }
  }
  set port_pins {}
  foreach end [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_pins [get_property $end endpoint]
  }
  foreach end [find_timing_paths -path_delay max -to $outputs -group_path_count 100000 -endpoint_path_count 10 \
                 -unique_paths_to_endpoint] {
    lappend port_pins [get_property $end startpoint]
  }
  set port_registers {}
  foreach pin $port_pins {
    set name [get_full_name $pin]
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $clock_pin_of $cell]} {
      dict set port_registers $cell [dict get $clock_pin_of $cell]
    }
  }
  if {![dict size $port_registers]} {
    error "port check cannot run: no flop on the core ports' paths"
  }
  set mids {}
  dict for {cell pin} $port_registers {
    lappend mids [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  set port_mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]

  # neighbours' clock
  if {$corner eq "ss" && $coupling == 1.0} {
    set port_mean_ss $port_mean
  } else {
    set slow_summary $out/summary_func_ss.txt
    set port_mean_ss ""
    if {[file exists $slow_summary]} {
      set handle [open $slow_summary]
      regexp -line {^port_register_mean_ps ([0-9.]+)$} [read $handle] -> port_mean_ss
      close $handle
    }
    if {$port_mean_ss eq ""} {
      error "port check cannot run: no port_register_mean_ps in $slow_summary, which the slow session writes"
    }
  }
  set neighbour_latency [expr {$neighbour_latency_ss * $port_mean / $port_mean_ss}]

  # The neighbours' trees are not ours, so a bound session keeps the
  # latency of the nominal session at its corner.
  if {$coupling != 1.0} {
    set nominal_summary $out/summary_func_$corner.txt
    set neighbour_latency ""
    if {[file exists $nominal_summary]} {
      set handle [open $nominal_summary]
      regexp -line {^neighbour_latency_ps ([0-9.]+)$} [read $handle] -> neighbour_latency
      close $handle
    }
    if {$neighbour_latency eq ""} {
      error "crosstalk bound cannot run: no neighbour_latency_ps in $nominal_summary, which the nominal session writes"
    }
  }
  create_clock -name neighbour_clk -period [get_property [get_clocks core_clk] period]
  set_clock_latency $neighbour_latency [get_clocks neighbour_clk]
  foreach line $uncertainty_lines {
    eval $line
  }
  foreach line $budget_lines {
    eval [string map [list "{*}\$core" "-clock neighbour_clk -add_delay"] $line]
  }
  puts [format "port registers: %d, mid arrival %.1f to %.1f ps, mean %.1f ps (%.1f ps at ss); neighbour latency %.1f ps" \
    [llength $mids] [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] $port_mean $port_mean_ss $neighbour_latency]

  # Worst slack by port bus, inputs by their start and outputs by their end.
  report_checks -path_delay max -from [get_clocks neighbour_clk] -group_path_count 10 -digits 1 > $out/ports_setup_$tag.txt
  report_checks -path_delay max -to [get_clocks neighbour_clk] -group_path_count 10 -digits 1 >> $out/ports_setup_$tag.txt
  report_checks -path_delay min -from [get_clocks neighbour_clk] -group_path_count 10 -digits 1 > $out/ports_hold_$tag.txt
  report_checks -path_delay min -to [get_clocks neighbour_clk] -group_path_count 10 -digits 1 >> $out/ports_hold_$tag.txt
  set worst {}
  set failing {}
  foreach {check side} {setup max hold min} {
    foreach {direction option point} {input -from startpoint output -to endpoint} {
      set ends [find_timing_paths -path_delay $side $option [get_clocks neighbour_clk] -group_path_count 100000 \
        -endpoint_path_count 10 -unique_paths_to_endpoint]
      if {![llength $ends]} {
        error "port check cannot run: no $check path of a core $direction against neighbour_clk"
      }
      foreach end $ends {
        set port [get_full_name [get_property $end $point]]
        set bus [regsub {\[[0-9]+\]$} $port {}]
        set slack [get_property $end slack]
        if {![dict exists $worst $check $direction $bus] || $slack < [dict get $worst $check $direction $bus]} {
          dict set worst $check $direction $bus $slack
        }
        if {$slack < 0} {
          dict set failing $direction $bus $port 1
        }
      }
    }
  }
  set table [open $out/ports_$tag.tsv w]
  puts $table "direction\tport\tsetup_ps\thold_ps\tfailing_ports"
  foreach direction {input output} {
    foreach bus [lsort [dict keys [dict get $worst setup $direction]]] {
      set row [list $direction $bus]
      foreach check {setup hold} {
        lappend row [expr {[dict exists $worst $check $direction $bus] ? [format %.1f [dict get $worst $check $direction $bus]] : "-"}]
      }
      lappend row [expr {[dict exists $failing $direction $bus] ? [dict size [dict get $failing $direction $bus]] : 0}]
      puts $table [join $row \t]
    }
  }
  close $table

  # The specification asks 50 ps of setup at SS at every core port, with
  # the nominal parasitics; every other port check asks for no miss.
  foreach check $judged {
    set slack [tcl::mathfunc::min {*}[concat {*}[lmap direction {input output} {dict values [dict get $worst $check $direction]}]]]
    foreach direction {input output} {
      puts $summary [format "port_%s_%s_ps %.1f" $check $direction [tcl::mathfunc::min {*}[dict values [dict get $worst $check $direction]]]]
    }
    set least [expr {$check eq "setup" && $corner eq "ss" && $coupling == 1.0 ? 50.0 : 0.0}]
    lappend checks [expr {$slack >= $least}] \
      [format "port %s against neighbour_clk at %s%s: worst slack %.1f ps (at least %.0f)" $check $corner $bound $slack $least]
  }
  puts $summary [format "port_registers %d" [llength $mids]]
  puts $summary [format "port_register_mean_ps %.1f" $port_mean]
  puts $summary [format "port_register_earliest_ps %.1f" [tcl::mathfunc::min {*}$mids]]
  puts $summary [format "port_register_latest_ps %.1f" [tcl::mathfunc::max {*}$mids]]
  puts $summary [format "neighbour_latency_ps %.1f" $neighbour_latency]
}
close $summary

# flop insertion, without the derates
# The functional sessions also give the clock insertion at every flop, tiles
# included, in the table of the clock report; the slow one is judged against
# the targets, the fast one goes to the hand-off. Every flop must take a
# rising clock edge.
set unclocked {}
if {$mode eq "func" && $level eq "top" && $coupling == 1.0} {
  unset_timing_derate
  set clocked {}
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      dict set clocked [get_full_name [get_cells -of_objects $pin]] [list [get_name $clock] [get_property $pin arrival_max_rise]]
    }
  }
  set table [open $out/[expr {$corner eq "ss" ? "insertion.tsv" : "insertion_$corner.tsv"}] w]
  puts $table "instance\tclock\tinsertion_ps"
  foreach cell [get_cells -hierarchical *] {
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $cell]
    # Spare flops have their clock pins tied and are judged by the spare
    # check, which holds them to their ties.
    if {[regexp {(^|/)spare_} $name]} {
      continue
    }
    if {[dict exists $clocked $name]} {
      puts $table [format "%s\t%s\t%.1f" $name {*}[dict get $clocked $name]]
    } else {
      lappend unclocked $name
    }
  }
  close $table
  if {[llength $unclocked]} {
    puts "first flop without a rising clock edge: [lindex $unclocked 0]"
  }
  lappend checks [expr {![llength $unclocked]}] "flops without a rising clock edge: [llength $unclocked]"
}

# bound
# A bound session reports what misses under the bound, with every endpoint
# below zero, and fails on a miss, since revision 2.0 meets the bound at
# every endpoint and port.
if {$coupling != 1.0} {
  set side [expr {"setup" in $judged ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  set table [open $out/bound_$tag.tsv w]
  puts $table "startpoint\tendpoint\tslack_ps"
  foreach end $ends {
    puts $table [format "%s\t%s\t%.1f" [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  close $table
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {input_pins slew cap fanout} \
    -format full_clock_expanded -digits 2 > $out/bound_paths_$tag.txt
  set missed 0
  foreach {passed line} $checks {
    puts "[expr {$passed ? {BOUND MET} : {BOUND MISSED}}] $line"
    set missed [expr {$missed || !$passed}]
  }
  puts "CROSSTALK BOUND in $tag: [llength $ends] endpoints below zero"
  if {$missed} {
    error "CROSSTALK BOUND FAIL in $tag"
  }
} else {

  # verdict
  set failed 0
  foreach {passed line} $checks {
    puts "[expr {$passed ? {PASS} : {FAIL}}] $line"
    set failed [expr {$failed || !$passed}]
  }
  if {$failed} {
    error "FLAT TIMING FAIL in $tag"
  }
  puts "FLAT TIMING PASS in $tag"
}
