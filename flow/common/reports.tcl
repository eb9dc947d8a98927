# Stage reports
# NAME_setup.txt holds the worst setup paths at the slow corner, NAME_summary.txt
# the slack, area, Vt mix, scan enable tree and the failing endpoints by
# module. A module is the first part of a cell's name in the flat netlist.

proc module_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "(port)"
  }
  if {[regexp {^([^./]+)\.} $name -> module]} {
    return $module
  }
  return "(top)"
}

proc report_stage {stage} {
  global build
  set prefix $build/reports/$stage
  report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 1 > ${prefix}_setup.txt

  set summary [open ${prefix}_summary.txt w]
  puts $summary [format "wns_ps %.1f" [worst_slack -max -corner ss]]
  puts $summary [format "tns_ps %.1f" [total_negative_slack -max -corner ss]]

  # area and utilization
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area 0.0
  set cells 0
  set by_vt {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor
    dict incr by_vt $flavor
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $summary [format "cells %d" $cells]
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  puts $summary [format "core_area_um2 %.1f" $core_area]
  puts $summary [format "utilization_pct %.1f" [expr {100 * $cell_area / $core_area}]]
  foreach flavor [lsort [dict keys $by_vt]] {
    puts $summary [format "vt_%s_pct %.1f" $flavor [expr {100.0 * [dict get $by_vt $flavor] / $cells}]]
  }

  # scan enable tree: its buffers and its largest fanout
  set nets [list [[$block findBTerm scan_en] getNet]]
  set buffers 0
  set largest 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  puts $summary "scan_en_buffers $buffers"
  puts $summary "scan_en_largest_fanout $largest"

  # failing endpoints by module
  set count {}
  set worst {}
  foreach end [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set key "[module_of [get_property $end startpoint]] -> [module_of [get_property $end endpoint]]"
    set slack [get_property $end slack]
    dict incr count $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  foreach key [lsort [dict keys $count]] {
    puts $summary [format "failing %-40s endpoints %5d worst_ps %.1f" $key [dict get $count $key] [dict get $worst $key]]
  }
  close $summary
}
