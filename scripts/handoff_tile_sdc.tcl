# Tile hand-off SDC: the committed constraints resolved on the routed tile
# at one corner and written as plain SDC, then read back alone in a second
# session. HANDOFF_STEP is write or check.
source flow/common/platform.tcl
set step $::env(HANDOFF_STEP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_TILE_SDC)
set summary $::env(HANDOFF_TILE_SUMMARY)
if {$step ni {write check} || $mode ni {func shift} || $corner ni {ss ff}} {
  error "TILE HANDOFF SDC FAIL: no step $step, mode $mode or corner $corner"
}

# design
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
set source [open $::env(HANDOFF_TILE_NETLIST)]
set copy [open $summary.v w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);$} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_verilog $summary.v
link_design mdet_tile
read_spef $::env(HANDOFF_TILE_SPEF)

# constraints
# The committed file counts the port budgets from the register pin nearest
# the mean clock arrival, which the helper chooses at each corner anew, so it
# is read over the built tree and written out with that corner's reference
# pin. The parasitics are read again after either file for the port loads,
# as flat timing does.
if {$step eq "write"} {
  set ::clock_tree_built 1
  read_sdc constraints/mdet_tile.$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_TILE_SPEF)
  write_sdc -no_timestamp -digits 6 $sdc.raw
  set raw [open $sdc.raw]
  set text [read $raw]
  close $raw
  file delete $sdc.raw
  set handle [open $sdc w]
  puts $handle "# mdet_tile $mode mode at [string toupper $corner], written by scripts/handoff_tile_sdc.tcl from\
constraints/mdet_tile.$mode.sdc on the routed tile (ps, fF)"
  puts -nonewline $handle $text
  close $handle
} else {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {[regexp -line {^\s*source\s} $text]} {
    error "TILE HANDOFF SDC FAIL: $sdc sources another file"
  }
  foreach folder {/opt/ /work/ /var/ /tmp/ /home/} {
    if {[string first $folder $text] >= 0} {
      error "TILE HANDOFF SDC FAIL: $sdc names a path under $folder"
    }
  }
  read_sdc $sdc
  read_spef $::env(HANDOFF_TILE_SPEF)
}

# slack by port
# Every port's worst setup and hold slack, or "none" where no path is timed,
# must read back as written. Only the ports held by case analysis may have
# none.
set rows {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name eq "core_clk"} {
    continue
  }
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set row $name
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side $option $port]
    lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  lappend rows [join $row \t]
}
set table [join [lsort $rows] \n]
set untimed {}
foreach row $rows {
  lassign [split $row \t] name setup hold
  if {"none" in [list $setup $hold] && ![regexp {^(tie_orient|tie_part|scan_en)} $name]} {
    lappend untimed $name
  }
}
set figures [format "setup %.1f hold %.1f" [worst_slack -max] [worst_slack -min]]
if {$step eq "write"} {
  set handle [open $summary w]
  puts $handle $figures
  puts $handle $table
  close $handle
  puts "wrote $sdc at $corner: $figures"
} else {
  set handle [open $summary]
  set written [string trim [read $handle]]
  close $handle
  if {[llength $untimed]} {
    error "TILE HANDOFF SDC FAIL: [llength $untimed] ports without a timed path in $mode mode, such as [lindex $untimed 0]"
  }
  if {"$figures\n$table" ne $written} {
    error "TILE HANDOFF SDC FAIL: $mode mode at $corner reads back as $figures, or with other port slacks, against what was written"
  }
  puts "TILE HANDOFF SDC PASS in $mode mode at $corner: $figures, [llength $rows] ports as written"
}
