# Hand-off constraints of the top in one mode at one corner, from the
# committed SDC and the clock arrivals of the routed top.
source flow/common/platform.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_SDC_OUT)
set work $::env(HANDOFF_WORK)
if {$mode ni {func shift} || $corner ni {ss ff}} {
  error "hand-off SDC cannot be written: no mode $mode or corner $corner"
}
file mkdir $out $work
set committed constraints/mdet.$mode.sdc

# The preprocessor and the decoder clock their registers at this figure at SS.
set neighbour_latency_ss 595.0
if {[info exists ::env(HANDOFF_NEIGHBOUR_LATENCY)]} {
  set neighbour_latency_ss $::env(HANDOFF_NEIGHBOUR_LATENCY)
}

set netlists [list mdet_tile $::env(HANDOFF_TILE_NETLIST) mdet $::env(HANDOFF_TOP_NETLIST)]
set sources [list $::env(HANDOFF_TILE_NETLIST) $::env(HANDOFF_TILE_SPEF) $::env(HANDOFF_TOP_NETLIST) \
  $::env(HANDOFF_TOP_SPEF)]
set missing {}
foreach file [concat $sources $::env(HANDOFF_LIBERTY) $committed] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "hand-off SDC cannot be written: missing [join $missing {, }]"
}

# Every port but the clocks, resets, scan and ring ports is a core port, and
# its budget also counts from the neighbours' registers in functional mode.
proc core_port {name} {
  regsub {\[[^\]]*\]$} $name {} base
  if {[string match {*[*?]*} $base]} {
    error "hand-off SDC cannot be written: port pattern $name names no single bus"
  }
  return [expr {![regexp {^(core_clk|ring_clk|core_rst_n|ring_rst_n|scan_.*|ring_.*)$} $base]}]
}

# design
# Taps and fillers have no timing view, so they are left out of a copy of
# each netlist, as in flat timing, which goes once it is read.
foreach lib [concat [liberty_files $corner] $::env(HANDOFF_LIBERTY)] {
  read_liberty $lib
}
foreach {module netlist} $netlists {
  set source [open $netlist]
  set copy [open $work/$module.$mode.$corner.v w]
  while {[gets $source line] >= 0} {
    if {![regexp {^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);$} $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
  read_verilog $work/$module.$mode.$corner.v
}
link_design mdet
foreach {module netlist} $netlists {
  file delete $work/$module.$mode.$corner.v
}
set tiles [get_cells -filter "ref_name == mdet_tile" *]
if {![llength $tiles]} {
  error "hand-off SDC cannot be written: no mdet_tile instance in $::env(HANDOFF_TOP_NETLIST)"
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(HANDOFF_TILE_SPEF)
}

# committed constraints, read as flat timing reads them
# Their port budgets count from the built tree, so they follow the
# parasitics, which are read again for the port loads.
read_spef $::env(HANDOFF_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $committed
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_TOP_SPEF)

# reference pins
# at_mean_arrival gives each clock's port delays the clock pin of the
# register nearest the mean arrival as their reference pin. The pin it chose
# in this session is read back from the constraints as the timer holds them.
write_sdc -no_timestamp -digits 6 $work/committed_${mode}_$corner.sdc
set handle [open $work/committed_${mode}_$corner.sdc]
set resolved [read $handle]
close $handle
set reference {}
foreach line [split $resolved \n] {
  if {![regexp {^set_(input|output)_delay } $line] || ![string match "*-reference_pin *" $line]} {
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    error "hand-off SDC cannot be written: unparsed port delay in write_sdc's output: $line"
  }
  dict set reference $clock $pin 1
}
foreach clock {core_clk ring_clk} {
  if {![dict exists $reference $clock]} {
    error "hand-off SDC cannot be written: no port delay of $committed counts from a register pin of $clock"
  }
  set names [dict keys [dict get $reference $clock]]
  if {[llength $names] != 1} {
    error "hand-off SDC cannot be written: the port delays of $clock count from [llength $names] pins: [join $names {, }]"
  }
  set pin [get_pins -quiet [lindex $names 0]]
  if {[llength $pin] != 1} {
    error "hand-off SDC cannot be written: [lindex $names 0] names [llength $pin] pins on reading"
  }
  dict set reference $clock [list [lindex $names 0] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# port registers
# The flops at the far end of the core inputs' paths and at the start of the
# core outputs' paths, found as flat timing finds them. Their mean arrival
# scales the neighbours' latency from SS to FF.
if {$mode eq "func"} {
  set inputs {}
  foreach port [all_inputs] {
    if {[core_port [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[core_port [get_full_name $port]]} {
      lappend outputs $port
    }
  }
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
    error "hand-off SDC cannot be written: no flop on the core ports' paths"
  }
  set mids [lmap pin [dict values $port_registers] {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
  }]
  set port_mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
}

# source of the figures
set checksums {}
foreach {label file} [list netlist $::env(HANDOFF_TOP_NETLIST) parasitics $::env(HANDOFF_TOP_SPEF) \
                        tile_netlist $::env(HANDOFF_TILE_NETLIST) tile_parasitics $::env(HANDOFF_TILE_SPEF)] {
  dict set checksums $label [string range [lindex [exec sha256sum $file] 0] 0 11]
}
if {[catch {exec git rev-parse --short HEAD} commit] || [catch {exec git status --porcelain -- $committed} changes]} {
  set commit "outside a git checkout"
} else {
  set commit "commit $commit[expr {$changes eq "" ? "" : " with local changes"}]"
}

# neighbours' latency
# At FF their trees are taken to speed up as ours does, by the ratio of our
# port registers' mean arrival at FF to that at SS, which the SS run records.
set figures_ss $work/figures_func_ss.tsv
if {$mode eq "func"} {
  if {$corner eq "ss"} {
    set port_mean_ss $port_mean
  } else {
    set recorded {}
    if {[file exists $figures_ss]} {
      set handle [open $figures_ss]
      foreach line [split [string trim [read $handle]] \n] {
        dict set recorded {*}[split $line \t]
      }
      close $handle
    }
    if {![dict exists $recorded port_register_mean_ps]} {
      error "hand-off SDC cannot be written: no port_register_mean_ps in $figures_ss, which the functional SS run writes"
    }
    dict for {label sum} $checksums {
      if {![dict exists $recorded ${label}_sha256] || [dict get $recorded ${label}_sha256] ne $sum} {
        error "hand-off SDC cannot be written: $figures_ss comes from another layout (its $label differs)"
      }
    }
    set port_mean_ss [dict get $recorded port_register_mean_ps]
  }
  set neighbour_latency [expr {$neighbour_latency_ss * $port_mean / $port_mean_ss}]
}

set figures [open $work/figures_${mode}_$corner.tsv w]
puts $figures "mode\t$mode"
puts $figures "corner\t$corner"
dict for {clock found} $reference {
  lassign $found pin early late
  puts $figures "${clock}_reference_pin\t$pin"
  puts $figures [format "%s_reference_early_ps\t%.3f" $clock $early]
  puts $figures [format "%s_reference_late_ps\t%.3f" $clock $late]
}
if {$mode eq "func"} {
  puts $figures [format "port_register_mean_ps\t%.6f" $port_mean]
  puts $figures [format "port_registers\t%d" [llength $mids]]
  puts $figures [format "neighbour_latency_ps\t%.3f" $neighbour_latency]
}
dict for {label sum} $checksums {
  puts $figures "${label}_sha256\t$sum"
}
close $figures
dict for {clock found} $reference {
  puts [format "reference pin of %s in %s at %s: %s, early %.1f ps, late %.1f ps" $clock $mode $corner {*}$found]
}
if {$mode eq "func"} {
  puts [format "port registers in func at %s: %.1f ps over %d; neighbour latency %.1f ps" $corner $port_mean \
    [llength $mids] $neighbour_latency]
}

# translation
# The committed SDC runs command by command in an interpreter of its own, in
# which the SDC commands only print themselves with their objects as
# written. at_mean_arrival there returns the clock and a mark, which the
# port delays resolve to the reference pin chosen above. In functional mode
# each core port's budget is given once more against neighbour_clk, in lines
# that follow all others, as flat timing adds them. Any other command stops
# the run.
namespace eval handoff {
  variable lines {}
  variable neighbour_lines {}
  variable clocks {}
  variable mode ""
  variable reference {}
  variable getters {
    get_ports ports get_pins pins get_cells cells get_nets nets get_clocks clocks get_lib_cells lib_cells
    all_inputs all_inputs all_outputs all_outputs all_clocks all_clocks
  }
  variable commands {
    create_clock set_clock_uncertainty set_clock_latency set_propagated_clock set_case_analysis set_driving_cell
    set_load set_timing_derate set_input_delay set_output_delay set_false_path set_multicycle_path set_max_delay
    set_min_delay set_clock_groups set_disable_timing set_max_transition set_max_fanout set_max_capacitance
  }

  # An object is the word @KIND:PATTERN, and a list of them stands for a
  # collection.
  proc get {kind args} {
    if {[string match all_* $kind]} {
      if {[llength $args]} {
        error "$kind with arguments"
      }
      return [list @$kind:]
    }
    if {[llength $args] != 1} {
      error "[command_of $kind] takes only a pattern list here: $args"
    }
    return [lmap pattern [lindex $args 0] {string cat @$kind: $pattern}]
  }

  proc command_of {kind} {
    variable getters
    return [dict get [lreverse $getters] $kind]
  }

  proc arrival {clock} {
    return [list -clock @arrival:$clock]
  }

  # The objects of a word, at any depth of lists; empty for any other word.
  proc objects {word} {
    if {[catch {llength $word} size] || $size == 0} {
      return {}
    }
    if {$size == 1 && [lindex $word 0] eq $word} {
      return [expr {[regexp {^@[a-z_]+:} $word] ? [list $word] : {}}]
    }
    set found {}
    foreach item $word {
      set inner [objects $item]
      if {![llength $inner]} {
        return {}
      }
      lappend found {*}$inner
    }
    return $found
  }

  proc kind {object} {
    return [lindex [regexp -inline {^@([a-z_]+):} $object] 1]
  }

  proc quote {text} {
    if {$text ne "" && ![regexp {[][{}$\\"\s;#]} $text]} {
      return $text
    }
    return "{$text}"
  }

  proc render {objects} {
    set kind [kind [lindex $objects 0]]
    foreach object $objects {
      if {[kind $object] ne $kind} {
        error "one collection of [kind $object] and $kind"
      }
    }
    if {[string match all_* $kind]} {
      return "\[$kind\]"
    }
    set patterns {}
    foreach object $objects {
      set pattern [string range $object [string length "@$kind:"] end]
      if {$pattern ni $patterns} {
        lappend patterns $pattern
      }
    }
    set command [command_of $kind]
    if {[llength $patterns] == 1} {
      return "\[$command [quote [lindex $patterns 0]]\]"
    }

    # Long lists go on continuation lines, about 120 characters wide with
    # the command ahead of the first.
    set text "\[$command \{[lindex $patterns 0]"
    set width [expr {[string length $text] + 50}]
    foreach pattern [lrange $patterns 1 end] {
      if {$width + [string length $pattern] > 120} {
        append text " \\\n    "
        set width 4
      } else {
        append text " "
        incr width
      }
      append text $pattern
      incr width [string length $pattern]
    }
    return "$text\}\]"
  }

  proc word {word} {
    set objects [objects $word]
    if {[llength $objects]} {
      return [render $objects]
    }
    return [quote $word]
  }

  # A port delay, resolved where it counts from a mean arrival.
  proc delay {command words} {
    variable mode
    variable reference
    variable neighbour_lines
    set clock ""
    set value ""
    set ports {}
    set options {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {$word eq "-clock"} {
        incr index
        set name [lindex $words $index]
        if {[string match @arrival:* $name]} {
          set clock [string range $name [string length @arrival:] end]
        } else {
          lappend options -clock [quote $name]
        }
      } elseif {$word eq "-reference_pin"} {
        error "$command with a reference pin, which ties the constraints to one layout"
      } elseif {[string match -* $word] && ![string is double -strict $word]} {
        lappend options $word
      } elseif {$value eq ""} {
        set value $word
      } elseif {![llength $ports]} {
        set ports [objects $word]
        if {![llength $ports] || [lsort -unique [lmap port $ports {kind $port}]] ne "ports"} {
          error "$command on [word $word], not on ports"
        }
      } else {
        error "$command with more than a delay and one list of ports"
      }
    }
    if {$value eq "" || ![llength $ports]} {
      error "$command without a delay or ports"
    }
    if {$clock eq ""} {
      return [join [list $command {*}$options $value [render $ports]]]
    }
    if {![dict exists $reference $clock]} {
      error "$command against $clock, whose reference pin was not found"
    }
    set names [lmap port $ports {string range $port [string length @ports:] end}]
    set core [lsort -unique [lmap name $names {::core_port $name}]]
    if {[llength $core] > 1} {
      error "$command mixes core ports with others: $names"
    }
    set pin [render [list @pins:[dict get $reference $clock]]]
    if {$mode eq "func" && $clock eq "core_clk" && $core == 1} {
      lappend neighbour_lines [join [list $command -clock neighbour_clk -add_delay {*}$options $value [render $ports]]]
    }
    return [join [list $command -clock $clock -reference_pin $pin {*}$options $value [render $ports]]]
  }

  proc record {command args} {
    variable lines
    variable clocks
    if {$command in {set_input_delay set_output_delay}} {
      lappend lines [delay $command $args]
      return
    }
    if {$command eq "create_clock"} {
      set name [lsearch -exact $args -name]
      set period [lsearch -exact $args -period]
      if {$name < 0 || $period < 0} {
        error "create_clock without -name or -period"
      }
      dict set clocks [lindex $args $name+1] [lindex $args $period+1]
    }
    lappend lines [join [list $command {*}[lmap word $args {word $word}]]]
  }

  proc drop_source {file} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
      error "source of $file, whose commands the hand-off cannot take"
    }
  }
}

# The lines of one mode's hand-off SDC
proc translate {mode header_lines clock_lines neighbour_comment} {
  set handoff::mode $mode
  set handoff::clocks {}
  set handoff::neighbour_lines {}
  set sdc [interp create -safe]
  foreach {command kind} $handoff::getters {
    interp alias $sdc $command {} handoff::get $kind
  }
  foreach command $handoff::commands {
    interp alias $sdc $command {} handoff::record $command
  }
  interp alias $sdc at_mean_arrival {} handoff::arrival
  interp alias $sdc source {} handoff::drop_source

  set handle [open constraints/mdet.$mode.sdc]
  set text [read $handle]
  close $handle
  set output {}
  set pending {}
  set command ""
  set first 1
  set clocked 0
  set number 0
  foreach line [split [string trimright $text \n] \n] {
    incr number
    if {$command eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
      lappend pending $line
      continue
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set handoff::lines {}
    if {[catch {interp eval $sdc $command} message]} {
      interp delete $sdc
      error "hand-off SDC cannot be written: constraints/mdet.$mode.sdc line $number: $message"
    }

    # The new clock lines follow the committed clocks, ahead of their uncertainty.
    set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
    if {!$clocked && [dict size $handoff::clocks] && $name ne "create_clock"} {
      lappend output {*}$clock_lines
      set clocked 1
    }
    lappend output {*}$pending
    if {$first} {
      lappend output {*}$header_lines
      set first 0
    }
    lappend output {*}$handoff::lines
    set pending {}
    set command ""
  }
  interp delete $sdc
  if {$command ne ""} {
    error "hand-off SDC cannot be written: constraints/mdet.$mode.sdc ends inside a command"
  }
  if {!$clocked} {
    error "hand-off SDC cannot be written: constraints/mdet.$mode.sdc creates no clock"
  }
  lappend output {*}$pending
  if {[llength $handoff::neighbour_lines]} {
    lappend output "" {*}$neighbour_comment {*}$handoff::neighbour_lines
  }
  return $output
}

# the file
# neighbour_clk takes the functional period of core_clk, as read above.
set core_period [format %g [get_property [get_clocks core_clk] period]]
set corner_name [string toupper $corner]
set handoff::reference [dict map {clock found} $reference {lindex $found 0}]
set name [expr {$corner eq "ss" ? "mdet.$mode.sdc" : "mdet.$mode.$corner.sdc"}]
set arrivals [lmap clock {core_clk ring_clk} {
  lassign [dict get $reference $clock] pin early late
  format "%s at %s (%.1f ps early, %.1f ps late)" $clock $pin $early $late
}]
set header [list \
  "# Figures of the routed top at $corner_name: ECO netlist sha256 [dict get $checksums netlist], its parasitics\
[dict get $checksums parasitics]," \
  "# the tile's netlist [dict get $checksums tile_netlist] and parasitics [dict get $checksums tile_parasitics]." \
  "# Every port budget counts from its clock's arrival at the register pin that the committed constraints" \
  "# choose on this layout at $corner_name, the one nearest the mean arrival, given here as the reference pin:" \
  "# [lindex $arrivals 0]," \
  "# [lindex $arrivals 1]." \
  "# Read these constraints on the netlists of both levels, since a reference pin may lie inside a tile."]

set clock_lines [list "# The routed tree gives both clocks their latency." \
  "set_propagated_clock \[get_clocks {core_clk ring_clk}\]"]
if {$mode eq "func"} {
  set figure [format %.1f $neighbour_latency_ss]
  lappend clock_lines \
    "# The preprocessor and the decoder clock their registers at $figure ps at SS, the specification's" \
    "# insertion figure."
  if {$corner ne "ss"} {
    lappend clock_lines \
      "# At $corner_name their trees are taken to speed up as ours does, by the ratio of our port registers'" \
      "# mean arrival at $corner_name ([format %.1f $port_mean] ps) to that at SS ([format %.1f $port_mean_ss] ps)."
  }
  lappend clock_lines "create_clock -name neighbour_clk -period $core_period" \
    "set_clock_latency [format %.1f $neighbour_latency] \[get_clocks neighbour_clk\]"
}
set neighbour_comment [list "# core ports against the neighbours' registers" \
  "# Every core port's budget holds once more from neighbour_clk, beside the one from our reference pin." \
  "# These lines add to the ones above, and a chip team whose neighbours sit at another latency changes" \
  "# the latency of neighbour_clk."]

set lines [translate $mode $header $clock_lines $neighbour_comment]
if {[regexp {@[a-z_]+:} [join $lines \n]]} {
  error "hand-off SDC cannot be written: an object of $committed stayed unresolved"
}
set temporary $out/.$name.new
set handle [open $temporary w]
puts $handle "# Generated by handoff_sdc.tcl from mdet.$mode.sdc ($commit) and the routed top at $corner_name.\
Edit the source and generate again."
puts $handle [join $lines \n]
close $handle
file rename -force $temporary $out/$name
puts "wrote $name"
puts "HANDOFF SDC WRITTEN in $mode at $corner"
