# Read-back of one hand-off SDC on the routed top with every tile's netlist
# and parasitics, one mode and corner a session. HANDOFF_READ=committed
# instead reads the committed constraints as flat timing reads them and
# writes the slack of every port, which the hand-off session compares with.
source flow/common/platform.tcl
set read [expr {[info exists ::env(HANDOFF_READ)] ? $::env(HANDOFF_READ) : "handoff"}]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set reference_table $::env(HANDOFF_REFERENCE)
file mkdir $out
if {$mode ni {func shift} || $corner ni {ss ff} || $read ni {handoff committed}} {
  error "hand-off SDC check cannot run: no mode $mode, corner $corner or reading $read"
}
set failed 0
set tolerance 0.5

# Each line is printed as it is found, so that a session that stops early
# still shows what it had.
proc report {passed line} {
  global failed
  puts "[expr {$passed ? {PASS} : {FAIL}}] $line"
  set failed [expr {$failed || !$passed}]
}

proc verdict {} {
  global failed mode corner
  if {$failed} {
    error "HANDOFF SDC FAIL in $mode at $corner"
  }
  puts "HANDOFF SDC PASS in $mode at $corner"
}

proc checksum {file} {
  return [string range [lindex [exec sha256sum $file] 0] 0 11]
}

# Taps and fillers have no timing view, so they are left out of a copy of
# each netlist, which goes once it is read.
proc read_design {} {
  global corner out
  foreach lib [concat [liberty_files $corner] $::env(HANDOFF_LIBERTY)] {
    read_liberty $lib
  }
  set netlists [list mdet_tile $::env(HANDOFF_TILE_NETLIST) mdet $::env(HANDOFF_TOP_NETLIST)]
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
  link_design mdet
  foreach {module netlist} $netlists {
    file delete $out/$module.v
  }
}

proc read_tile_parasitics {} {
  set tiles [get_cells -filter "ref_name == mdet_tile" *]
  if {![llength $tiles]} {
    error "hand-off SDC check cannot run: no mdet_tile instance in $::env(HANDOFF_TOP_NETLIST)"
  }
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(HANDOFF_TILE_SPEF)
  }
}

# The worst setup and hold slack of every port, with the clock it is timed
# against: the launch clock of an input, the capture clock of an output.
# A check without a path is left out.
proc port_slacks {} {
  set slacks {}
  foreach {direction option ports} [list input -from [all_inputs] output -to [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      dict set slacks $name direction $direction
      foreach {check side} {setup max hold min} {
        foreach end [find_timing_paths -path_delay $side $option $port -group_path_count 1 -endpoint_path_count 1] {
          set clock [get_name [get_property $end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]]
          set slack [get_property $end slack]
          if {![dict exists $slacks $name $check] || $slack < [lindex [dict get $slacks $name $check] 0]} {
            dict set slacks $name $check [list $slack $clock]
          }
        }
      }
    }
  }
  return $slacks
}

set table_title "committed constraints in $mode at $corner on netlist [checksum $::env(HANDOFF_TOP_NETLIST)],\
parasitics [checksum $::env(HANDOFF_TOP_SPEF)]"
set table_columns "port\tdirection\tsetup_ps\tsetup_clock\thold_ps\thold_clock"

# committed constraints
# Read as flat timing reads them: over the built tree, so after the
# parasitics, which are read again for the port loads.
if {$read eq "committed"} {
  set committed constraints/mdet.$mode.sdc
  if {![file exists $committed]} {
    error "hand-off SDC check cannot run: missing $committed"
  }
  read_design
  read_tile_parasitics
  read_spef $::env(HANDOFF_TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $committed
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_TOP_SPEF)

  set slacks [port_slacks]
  set rows {}
  dict for {name found} $slacks {
    set row [list $name [dict get $found direction]]
    foreach check {setup hold} {
      if {[dict exists $found $check]} {
        lassign [dict get $found $check] slack clock
        lappend row [format %.3f $slack] $clock
      } else {
        lappend row - -
      }
    }
    lappend rows [join $row \t]
  }
  set temporary $reference_table.new
  set handle [open $temporary w]
  puts $handle "# $table_title"
  puts $handle $table_columns
  puts $handle [join [lsort $rows] \n]
  puts $handle "# ports [llength $rows]"
  close $handle
  file rename -force $temporary $reference_table
  puts "HANDOFF SDC REFERENCE in $mode at $corner: [llength $rows] ports under $committed"
  return
}

set folder [file normalize $::env(HANDOFF_DIR)]
set sdc [file normalize $::env(HANDOFF_SDC)]

# the file
if {[file dirname $sdc] ne $folder} {
  error "hand-off SDC check cannot run: $sdc is not in the hand-off folder $folder"
}
if {![file exists $sdc]} {
  error "hand-off SDC check cannot run: missing $sdc"
}
set handle [open $sdc]
set text [read $handle]
close $handle
set lines [split $text \n]

set first [lindex $lines 0]
set written ""
regexp {^# Generated by \S+ .* at ([A-Z]+)\.} $first -> written
report [expr {$written ne ""}] "first line names what generated the file: [string range $first 0 60]"
report [expr {$written eq [string toupper $corner]}] "written for [string toupper $corner]: [expr {$written eq "" ? "no corner" : $written}]"

# The figures must come from the layout that is read here.
set header [regsub -all {\n# } [join [lrange $lines 0 8] \n] { }]
set sums [lrange [regexp -inline {ECO netlist sha256 ([0-9a-f]+), its parasitics ([0-9a-f]+), the tile's netlist\
  ([0-9a-f]+) and parasitics ([0-9a-f]+)\.} $header] 1 end]
set stale {}
foreach label {netlist parasitics tile_netlist tile_parasitics} sum $sums \
  file [list $::env(HANDOFF_TOP_NETLIST) $::env(HANDOFF_TOP_SPEF) $::env(HANDOFF_TILE_NETLIST) $::env(HANDOFF_TILE_SPEF)] {
  if {$sum eq "" || ![string match $sum* [lindex [exec sha256sum $file] 0]]} {
    lappend stale $label
  }
}
report [expr {![llength $stale]}] "figures from the layout read here[expr {[llength $stale] ? ": not so for [join $stale {, }]" : ""}]"

# The file is read in no other way, so no command may source another file,
# and no word, comments included, may name a path.
set sources {}
set paths {}
set number 0
foreach line $lines {
  incr number
  set code [expr {[string match "#*" [string trim $line]] ? "" : $line}]
  if {[regexp {(^|[\s;\[\{])source(\s|$)} $code]} {
    lappend sources $number
  }
  foreach word [regexp -all -inline {\S+} $line] {
    set word [string trim $word {[]{}"(),;:}]
    if {[regexp {^(/|~|\.\.?/)} $word] || [regexp {/.*\.(tcl|sdc|lib|gz|v|sv|spef|lef|def|odb|db|json|toml|txt|tsv|log)$} $word]} {
      lappend paths "$word (line $number)"
    }
  }
}
report [expr {![llength $sources]}] "no source command[expr {[llength $sources] ? ": lines [join $sources {, }]" : ""}]"
report [expr {![llength $paths]}] "no path named[expr {[llength $paths] ? ": [join [lrange $paths 0 2] {, }]" : ""}]"

# plain SDC
# The file runs first in an interpreter that has the SDC commands alone,
# each of which only notes its name, so that a Tcl command, a variable or
# any other file stops it here. The clock sources and the ports under case
# analysis come out of it.
set plain_commands {
  create_clock set_clock_uncertainty set_clock_latency set_propagated_clock set_case_analysis set_driving_cell
  set_load set_timing_derate set_input_delay set_output_delay set_false_path set_multicycle_path set_max_delay
  set_min_delay set_clock_groups set_disable_timing set_max_transition set_max_fanout set_max_capacitance
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
}
set used {}
set held_ports {}
proc note {command args} {
  global used held_ports
  dict incr used $command
  if {$command eq "get_ports"} {
    return [lmap pattern [lindex $args end] {string cat @port: $pattern}]
  }
  if {$command in {create_clock set_case_analysis}} {
    foreach word $args {
      foreach item [concat {*}$word] {
        if {[string match @port:* $item]} {
          lappend held_ports [string range $item 6 end]
        }
      }
    }
  }
  return ""
}
set reader [interp create -safe]
foreach command [interp eval $reader {info commands}] {
  interp hide $reader $command
}
foreach command $plain_commands {
  interp alias $reader $command {} note $command
}
if {[llength $sources] || [llength $paths]} {
  set plain 0
  set message "not read, since it names another file"
} else {
  set plain [expr {![catch {interp invokehidden $reader eval $text} message]}]
}
interp delete $reader
report $plain [expr {$plain ? "plain SDC: [tcl::mathop::+ {*}[dict values $used]] commands of\
  [dict size $used] kinds" : "plain SDC: $message"}]
if {!$plain} {
  verdict
}

# flat timing's port table
# Flat timing times the core ports once more against neighbour_clk, and its
# table of worst slacks by bus must come out again here within 0.5 ps.
set flat {}
if {$mode eq "func"} {
  set flat_table $::env(HANDOFF_FLAT_DIR)/ports_func_$corner.tsv
  if {![file exists $flat_table]} {
    error "hand-off SDC check cannot run: missing $flat_table, which flat timing writes"
  }
  set handle [open $flat_table]
  set rows [split [string trim [read $handle]] \n]
  close $handle
  if {[lindex $rows 0] ne "direction\tport\tsetup_ps\thold_ps\tfailing_ports"} {
    error "hand-off SDC check cannot run: $flat_table starts with [lindex $rows 0]"
  }
  foreach row [lrange $rows 1 end] {
    set fields [split $row \t]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
      error "hand-off SDC check cannot run: unparsed line in $flat_table: $row"
    }
    dict set flat [lrange $fields 0 1] [lrange $fields 2 3]
  }
}

# the committed constraints' port table
set committed_slacks {}
if {![file exists $reference_table]} {
  error "hand-off SDC check cannot run: missing $reference_table, which the reading of the committed constraints writes"
}
set handle [open $reference_table]
set rows [split [string trim [read $handle]] \n]
close $handle
if {[lindex $rows 0] ne "# $table_title"} {
  error "hand-off SDC check cannot run: $reference_table is not of the $table_title: [lindex $rows 0]"
}
if {[lindex $rows 1] ne $table_columns} {
  error "hand-off SDC check cannot run: $reference_table has the columns [lindex $rows 1]"
}
if {![regexp {^# ports ([0-9]+)$} [lindex $rows end] -> count] || $count != [llength $rows] - 3} {
  error "hand-off SDC check cannot run: $reference_table is cut short or ends with [lindex $rows end]"
}
foreach row [lrange $rows 2 end-1] {
  set fields [split $row \t]
  if {[llength $fields] != 6 || [lindex $fields 1] ni {input output}} {
    error "hand-off SDC check cannot run: unparsed line in $reference_table: $row"
  }
  lassign $fields name direction
  dict set committed_slacks $name direction $direction
  foreach check {setup hold} slack [list [lindex $fields 2] [lindex $fields 4]] clock [list [lindex $fields 3] [lindex $fields 5]] {
    if {$slack eq "-" && $clock eq "-"} {
      continue
    }
    if {![string is double -strict $slack] || $clock eq "-"} {
      error "hand-off SDC check cannot run: unparsed line in $reference_table: $row"
    }
    dict set committed_slacks $name $check [list $slack $clock]
  }
}

# design
read_design

# The hand-off SDC needs no tree before it, so it comes ahead of the
# parasitics, and the port loads are timed from the first reading.
read_sdc $sdc
read_tile_parasitics
read_spef $::env(HANDOFF_TOP_SPEF)

# unconstrained ports
# Every port but the clock sources and the ports under case analysis must
# start or end a constrained path, and its worst slacks go into the table.
set held [lsort -unique [lmap port [get_ports $held_ports] {get_full_name $port}]]
set worst {}
set open_ports {}
foreach {direction option ports} [list input -from [all_inputs] output -to [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $held} {
      continue
    }
    set bus [regsub {\[[0-9]+\]$} $name {}]
    set found 0
    foreach {check side} {setup max hold min} {
      foreach end [find_timing_paths -path_delay $side $option $port -group_path_count 1 -endpoint_path_count 1] {
        set found 1
        set clock [get_name [get_property $end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]]
        set slack [get_property $end slack]
        set key [list $direction $bus $clock]
        if {![dict exists $worst $key $check] || $slack < [dict get $worst $key $check]} {
          dict set worst $key $check $slack
        }
      }
    }
    if {!$found} {
      lappend open_ports $name
    }
  }
}
report [expr {![llength $open_ports]}] [expr {[llength $open_ports] ? "unconstrained ports: [llength $open_ports],\
  such as [join [lrange $open_ports 0 4] {, }]" : "unconstrained ports: none of [expr {[llength [all_inputs]] + \
  [llength [all_outputs]]}] but the [llength $held] clock and case analysis ports"}]

# unconstrained endpoints
# check_setup comes after the ports' own check, since a strict session ends
# at its first finding.
if {$failed} {
  verdict
}
if {[catch {with_output_to_variable setup_text {check_setup -verbose}} message]} {
  set setup_text $message
}
# The spare flops' clock pins are tied, so check_setup lists them as
# unclocked; the spare check holds them to their ties. A warning whose every
# listed pin is a spare flop's goes, and any other line stays.
set setup_lines {}
set section {}
foreach line [concat [split [string trim $setup_text] \n] [list "Warning: end"]] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[string match "Warning:*" $line]} {
    set kept [lsearch -all -inline -not -regexp [lrange $section 1 end] {(^\s*|/)spare_[0-9]+_[0-9]+_flop_[0-9]+/CLK\s*$}]
    if {[llength $section] && ([llength $kept] || [llength $section] == 1)} {
      lappend setup_lines [lindex $section 0] {*}$kept
    }
    set section [list $line]
  } else {
    lappend section $line
  }
}
set shown [join [lrange $setup_lines 0 5] { | }]
report [expr {![llength $setup_lines]}] [expr {[llength $setup_lines] ? "unconstrained or unclocked in\
  check_setup: $shown" : "check_setup: nothing unconstrained or unclocked"}]

set table [open $out/ports_${mode}_$corner.tsv w]
puts $table "direction\tport\tclock\tsetup_ps\thold_ps"
set negative {}
foreach key [lsort [dict keys $worst]] {
  set row $key
  foreach check {setup hold} {
    if {[dict exists $worst $key $check]} {
      set slack [dict get $worst $key $check]
      lappend row [format %.1f $slack]
      if {$slack < 0} {
        lappend negative "[lindex $key 1] $check [format %.1f $slack] ps"
      }
    } else {
      lappend row -
    }
  }
  puts $table [join $row \t]
}
close $table
report [expr {![llength $negative]}] "port slack: [expr {[llength $negative] ? [join $negative {, }] : \
  "every port bus meets setup and hold"}]"

set setup [worst_slack -max]
set hold [worst_slack -min]
report [expr {$setup >= 0}] [format "setup in %s at %s: worst slack %.1f ps" $mode $corner $setup]
report [expr {$hold >= 0}] [format "hold in %s at %s: worst slack %.1f ps" $mode $corner $hold]

# against flat timing
# Ports and paths are found as flat timing finds them.
if {$mode eq "func"} {
  set neighbour {}
  foreach {check side} {setup max hold min} {
    foreach {direction option point} {input -from startpoint output -to endpoint} {
      foreach end [find_timing_paths -path_delay $side $option [get_clocks neighbour_clk] -group_path_count 100000 \
                     -endpoint_path_count 10 -unique_paths_to_endpoint] {
        set bus [regsub {\[[0-9]+\]$} [get_full_name [get_property $end $point]] {}]
        set slack [get_property $end slack]
        if {![dict exists $neighbour [list $direction $bus] $check] || $slack < [dict get $neighbour [list $direction $bus] $check]} {
          dict set neighbour [list $direction $bus] $check $slack
        }
      }
    }
  }
  foreach key [lsort -unique [concat [dict keys $flat] [dict keys $neighbour]]] {
    if {![dict exists $flat $key] || ![dict exists $neighbour $key]} {
      report 0 "port [join $key { }] against neighbour_clk: [expr {[dict exists $flat $key] ? "not in the hand-off SDC"
        : "not in flat timing"}]"
      continue
    }
    foreach check {setup hold} expected [dict get $flat $key] {
      if {![dict exists $neighbour $key $check]} {
        report 0 "port [join $key { }] $check against neighbour_clk: no path, flat timing $expected ps"
        continue
      }
      set slack [dict get $neighbour $key $check]
      report [expr {abs($slack - $expected) <= $tolerance}] [format "port %s %s against neighbour_clk: %.1f ps, flat timing %.1f ps" \
        [join $key { }] $check $slack $expected]
    }
  }
}

# against the committed constraints
# In functional mode the paths of neighbour_clk are set aside, so that each
# core port shows the slack of its signed-off budget. Every port's setup and
# hold slack must then be that under the committed constraints.
if {$mode eq "func"} {
  set_false_path -from [get_clocks neighbour_clk]
  set_false_path -to [get_clocks neighbour_clk]
}
set handoff_slacks [port_slacks]
set differing {}
set compared 0
set compared_ports {}
set largest 0.0
set largest_at "none"
foreach name [lsort -unique [concat [dict keys $handoff_slacks] [dict keys $committed_slacks]]] {
  if {![dict exists $committed_slacks $name] || ![dict exists $handoff_slacks $name]} {
    lappend differing "port $name: [expr {[dict exists $committed_slacks $name] ? "not in the design read here"
      : "not in the committed constraints' table"}]"
    continue
  }
  foreach check {setup hold} {
    set in_handoff [dict exists $handoff_slacks $name $check]
    set in_committed [dict exists $committed_slacks $name $check]
    if {!$in_handoff && !$in_committed} {
      continue
    }
    if {!$in_handoff || !$in_committed} {
      set found [dict get [expr {$in_handoff ? $handoff_slacks : $committed_slacks} ] $name $check]
      lappend differing [format "port %s %s: no path under the %s, %.1f ps against %s under the %s" $name $check \
        [expr {$in_handoff ? "committed constraints" : "hand-off SDC"}] {*}$found \
        [expr {$in_handoff ? "hand-off SDC" : "committed constraints"}]]
      continue
    }
    lassign [dict get $handoff_slacks $name $check] slack clock
    lassign [dict get $committed_slacks $name $check] expected expected_clock
    set difference [expr {abs($slack - $expected)}]
    incr compared
    dict set compared_ports $name 1
    if {$difference > $largest || $largest_at eq "none"} {
      set largest $difference
      set largest_at "$name $check"
    }
    if {$difference > $tolerance || $clock ne $expected_clock} {
      lappend differing [format "port %s %s: %.1f ps against %s under the hand-off SDC, %.1f ps against %s under the\
        committed constraints" $name $check $slack $clock $expected $expected_clock]
    }
  }
}
foreach line [lrange $differing 0 19] {
  report 0 $line
}
report [expr {![llength $differing] && $compared}] [format "ports against the committed constraints: %d of %d ports with\
  %d slacks compared, %d differ by more than %.1f ps or have no path; largest difference %.3f ps%s" \
  [dict size $compared_ports] [dict size $committed_slacks] $compared [llength $differing] $tolerance $largest \
  [expr {$largest > 0 ? " ($largest_at)" : ""}]]

verdict
