# Flat timing of the top with every tile's routed netlist and parasitics
# One corner a session, as sign-off times them.
source flow/common/platform.tcl
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

set missing {}
foreach file [concat $::env(FLAT_TILE_NETLIST) $::env(FLAT_TILE_SPEF) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_LIBERTY)] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "flat timing cannot run: missing [join $missing {, }]"
}

# design
# Taps and fillers have no timing view, and the timer links from Liberty
# alone, so they are left out of a copy of each netlist.
foreach lib [concat [liberty_files $corner] $::env(FLAT_LIBERTY)] {
  read_liberty $lib
}
foreach {module netlist} [list mdet_tile $::env(FLAT_TILE_NETLIST) mdet $::env(FLAT_TOP_NETLIST)] {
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

# parasitics
set tiles [get_cells -filter "ref_name == mdet_tile" *]
if {[llength $tiles] == 0} {
  error "flat timing: no mdet_tile instance in $::env(FLAT_TOP_NETLIST)"
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# parasitics of every loaded net
# A net that only its driver touches has no wire, and the SPEF leaves it out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loadless 0
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports $name]
  }
  set net [get_nets -of_objects $driver]
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
    incr loadless
  } else {
    lappend unannotated $name
  }
}
puts "parasitics: $loadless nets without a load, [llength $unannotated] loaded nets without parasitics"
if {[llength $unannotated]} {
  error "FLAT TIMING FAIL at $corner: [llength $unannotated] loaded nets have no parasitics, such as [lindex $unannotated 0]"
}

# constraints
# Port budgets count from the mean arrival over the built tree, so the
# constraints follow the parasitics. Their port loads are then timed only
# once the top's parasitics are read again.
set ::clock_tree_built 1
read_sdc constraints/mdet.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)

# slack
report_checks -path_delay max -group_path_count 20 -digits 1 > $out/setup_$corner.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/hold_$corner.txt
set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [open $out/summary_$corner.txt w]
puts $summary [format "corner %s" $corner]
puts $summary [format "tiles %d" [llength $tiles]]
puts $summary [format "setup_wns_ps %.1f" $setup]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" $hold]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $summary [format "loadless_nets %d" $loadless]
close $summary

# flop insertion, without the derates
# The slow session also gives the clock insertion at every flop, tiles
# included, in the table of the clock report. Every flop must take a rising
# clock edge.
set unclocked {}
if {$corner eq "ss"} {
  unset_timing_derate
  set clocked {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      dict set clocked [get_full_name [get_cells -of_objects $pin]] [list [get_name $clock] [get_property $pin arrival_max_rise]]
    }
  }
  set table [open $out/insertion.tsv w]
  puts $table "instance\tclock\tinsertion_ps"
  foreach cell [get_cells -hierarchical *] {
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $cell]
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
}

# verdict
set failed 0
foreach {passed line} [list [expr {$setup >= 0}] [format "setup at %s: worst slack %.1f ps" $corner $setup] \
                            [expr {$hold >= 0}] [format "hold at %s: worst slack %.1f ps" $corner $hold] \
                            [expr {![llength $unclocked]}] "flops without a rising clock edge: [llength $unclocked]"] {
  puts "[expr {$passed ? {PASS} : {FAIL}}] $line"
  set failed [expr {$failed || !$passed}]
}
if {$failed} {
  error "FLAT TIMING FAIL at $corner"
}
puts "FLAT TIMING PASS at $corner"
