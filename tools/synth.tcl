# gatesyn script: gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS RTL_FILES...
# Environment: SYNTH_MACRO_LIBS (Liberty of macros), SYNTH_BLACKBOXES (modules
# kept as instances, such as a hardened block), SYNTH_AIM (share of the
# period that synthesis builds for, 1 by default).
lassign $argv top out_dir sdc threads
set rtl_files [lrange $argv 4 end]
source flow/common/platform.tcl
set_thread_count $threads

# libraries at the slow corner, every Vt flavor
foreach lib [liberty_files ss] {
  read_liberty $lib
}
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
  foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
  }
}
read_lef $tech_lef
read_lef {*}$cell_lefs
set_dont_use $dont_use_cells

# design
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top {*}$boxes {*}$rtl_files
set_keep_hierarchy -all -across

# Registers keep their names and are never joined or dropped as constants,
# so that sign-off's RTL check pairs them. Instantiated clock gates stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so gatesyn
# must not add its estimate of the clock tree to them. A zero latency ends
# that estimate.
set_clock_latency 0 [all_clocks]

# A top whose paths cross the die leaves part of the period to the wire and
# buffering that layout adds.
if {[info exists ::env(SYNTH_AIM)]} {
  set_layout_estimate -figures [list aim $::env(SYNTH_AIM)]
}

# units: the instances of the top, for the counts below
set units {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    lappend units [get_full_name $cell]
  }
}

synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/$top.v

# reports
report_results > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_cell_usage > $out_dir/synth_cell_usage.txt
write_register_record $out_dir/synth_registers.tsv

# cells by unit and by Vt flavor
set by_unit {}
set by_vt {}
set total 0
foreach cell [get_cells *] {
  set unit "(top)"
  if {[regexp {^([^./]+)[./]} [get_full_name $cell] -> prefix] && $prefix in $units} {
    set unit $prefix
  }
  dict incr by_unit $unit
  set flavor macro
  regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> flavor
  dict incr by_vt $flavor
  incr total
}
set report [open $out_dir/synth_cells.txt w]
puts $report "cells $total"
foreach unit [lsort [dict keys $by_unit]] {
  puts $report [format "unit %-32s %7d" $unit [dict get $by_unit $unit]]
}
foreach flavor [lsort [dict keys $by_vt]] {
  set count [dict get $by_vt $flavor]
  puts $report [format "vt %-4s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report
