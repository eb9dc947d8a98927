# Clock insertion and slack by corner

# NAME_insertion_CORNER.txt lists each register's early and late clock
# arrival, derates included, and NAME_clock.txt sums them up by corner. The
# skew is the spread of the midway arrivals. Clock gates are left out.
proc report_insertion {stage} {
  global build corners
  set summary [open $build/reports/${stage}_clock.txt w]
  set pins [all_registers -edge_triggered -clock_pins]
  foreach corner $corners {
    set listing [open $build/reports/${stage}_insertion_$corner.txt w]
    puts $listing [format "%-60s %9s %9s" pin early_ps late_ps]
    set total 0.0
    set count 0
    set earliest 1e9
    set latest -1e9
    set low_mid 1e9
    set high_mid -1e9
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        continue
      }
      puts $listing [format "%-60s %9.1f %9.1f" [get_full_name $pin] $early $late]
      set mid [expr {($early + $late) / 2}]
      set total [expr {$total + $mid}]
      incr count
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
      set low_mid [expr {min($low_mid, $mid)}]
      set high_mid [expr {max($high_mid, $mid)}]
    }
    close $listing
    puts $summary [format "%s registers %d insertion_mean_ps %.1f earliest_ps %.1f latest_ps %.1f skew_ps %.1f" \
      $corner $count [expr {$total / $count}] $earliest $latest [expr {$high_mid - $low_mid}]]
  }
  close $summary
}

# NAME_corners.txt holds setup and hold slack with the failing endpoints.
proc report_corners {stage} {
  global build corners
  set summary [open $build/reports/${stage}_corners.txt w]
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      set failing [llength [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
      puts $summary [format "%s %s wns_ps %.1f tns_ps %.1f failing %d" $corner $check \
        [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner] $failing]
    }
  }
  close $summary
}
