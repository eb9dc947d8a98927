# Flat timing session with the core interface's worst paths in detail
source scripts/flat_timing.tcl

# The insertion table is written without the derates, so the SDC's own
# derate lines are applied again before the paths are reported.
set source [open $sdc]
foreach line [split [read $source] \n] {
  if {[string match "set_timing_derate *" $line]} {
    eval $line
  }
}
close $source

proc path_points {end} {
  set rows {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    lappend rows [list [get_full_name $pin] [get_property $point arrival]]
  }
  return $rows
}

# Nets of a path, for the wire lengths and layers from the layout database
proc path_nets {end} {
  set nets {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {{} NULL} && [get_full_name $net] ni $nets} {
      lappend nets [get_full_name $net]
    }
  }
  return $nets
}

set detail $out/detail
file mkdir $detail
set fields {input_pins slew cap fanout nets}
set nets_file [open $detail/nets_$tag.tsv w]

# inputs against the neighbours, setup at SS
if {$corner eq "ss" && $coupling == 1.0} {
  set table [open $detail/inputs_$tag.tsv w]
  puts $table "port\trank\tstartpoint\tstart_clock\tendpoint\tslack_ps\tendpoints\tendpoints_below_50ps"
  foreach {port pattern} {chan_index chan_index[*] chan_valid chan_valid prior_valid prior_valid llr_ready llr_ready} {
    set ports [get_ports $pattern]
    report_checks -path_delay max -from $ports -group_path_count 1 -endpoint_path_count 1 -fields $fields \
      -format full_clock_expanded -digits 2 > $detail/setup_${port}_$tag.txt
    set ends [find_timing_paths -path_delay max -from $ports -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set below 0
    set all [open $detail/endpoints_${port}_$tag.tsv w]
    puts $all "startpoint\tendpoint\tslack_ps"
    foreach end $ends {
      if {[get_property $end slack] < 50} {
        incr below
      }
      puts $all [format "%s\t%s\t%.1f" [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        [get_property $end slack]]
    }
    close $all
    set rank 0
    foreach end [lrange $ends 0 2] {
      incr rank
      puts $table [format "%s\t%d\t%s\t%s\t%s\t%.1f\t%d\t%d" $port $rank [get_full_name [get_property $end startpoint]] \
        [get_name [get_property $end startpoint_clock]] [get_full_name [get_property $end endpoint]] \
        [get_property $end slack] [llength $ends] $below]
      if {$rank == 1} {
        puts $nets_file "$port\t[join [path_nets $end] \t]"
      }
    }
  }
  close $table
}

# llr_data, register to pin
set side [expr {$corner eq "ss" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set llr [get_ports {llr_data[*]}]
report_checks -path_delay $side -to $llr -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -fields $fields \
  -format full_clock_expanded -digits 2 > $detail/${check}_llr_data_$tag.txt
set table [open $detail/llr_data_${check}_$tag.tsv w]
puts $table "port\tregister\tstart_clock\tend_clock\tclock_pin_ps\tarrival_ps\tregister_to_pin_ps\tslack_ps"
set ends [find_timing_paths -path_delay $side -to $llr -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set rank 0
foreach end $ends {
  set points [path_points $end]
  set arrival [lindex $points end 1]
  set register [get_cells -of_objects [get_property $end startpoint]]
  set launch [get_property [get_pins -of_objects $register -filter "direction == input && is_clock"] arrival_${side}_rise]
  puts $table [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" [get_full_name [get_property $end endpoint]] \
    [get_full_name [get_property $end startpoint]] [get_name [get_property $end startpoint_clock]] \
    [get_name [get_property $end endpoint_clock]] $launch $arrival [expr {$arrival - $launch}] [get_property $end slack]]
  if {[incr rank] <= 3} {
    puts $nets_file "[get_full_name [get_property $end endpoint]]\t[join [path_nets $end] \t]"
  }
}
close $table
close $nets_file
puts "path detail in $tag: [llength $ends] llr_data ends"
