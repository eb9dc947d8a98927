# Release 2.0's routed top before the ECO: the pin's arrival at the core
# reset's first stages, and the setup and hold by corner.
source flow/common/setup.tcl
source flow/mdet/setup.tcl
source flow/mdet/clock_report.tcl
source flow/mdet/backend.tcl

read_db $::env(ECO_START_DB)
read_constraints
read_clocked_constraints
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

set first {}
foreach copy {0 1 2} {
  set inst [[ord::get_db_block] findInst "u_core_reset.g_copy\[$copy\].meta\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "reset start: no first stage for copy $copy"
  }
  lappend first [$inst getName]
}

# pin arrival at the first stages
# The pin's edge reaches the three first stages at different times, and
# release 2.0's copies changed an edge apart whenever it fell in between. The
# spread is each stage's data arrival less its clock arrival.
set spread_report [open $build/reports/reset_spread.txt w]
foreach corner $corners {
  set offsets {}
  foreach name $first {
    set clock [lindex [clock_arrival "$name/CLK" $corner core_clk] 1]
    with_output_to_variable text [list report_checks -path_delay max -from [get_ports core_rst_n] \
      -to [get_pins "$name/D"] -scene $corner -format end -digits 2]
    if {![regexp {/D \([^)]+\)\s+\S+\s+([-0-9.]+)} $text -> arrival]} {
      error "reset start: no path from core_rst_n to $name/D at $corner"
    }
    lappend offsets [expr {$arrival - $clock}]
    set line [format "%s %s pin_to_d_ps %.1f clock_ps %.1f offset_ps %.1f" $corner $name $arrival $clock \
      [expr {$arrival - $clock}]]
    puts $spread_report $line
    puts $line
  }
  set line [format "%s spread_ps %.1f" $corner [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]]
  puts $spread_report $line
  puts $line
}
close $spread_report
report_corners reset_before
