# Reset nets of the ECO in one mode, named by PATH_MODE
# Setup at SS and hold at FF into the second stage and the three copies,
# from the ECO's parasitics, one session a mode.
source flow/common/setup.tcl
source flow/mdet/setup.tcl
source flow/mdet/backend.tcl

set mode $::env(PATH_MODE)
read_db $build/eco.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$block.$mode.sdc
foreach corner $corners {
  read_spef -corner $corner $build/parasitics/eco.spef
}

set names {}
foreach name [list {u_core_reset.g_copy[1].meta$_DFF_P_} {u_core_reset.rst_n_out[0]$_DFF_P_} \
  {u_core_reset.rst_n_out[1]$_DFF_P_} {u_core_reset.rst_n_out[2]$_DFF_P_}] {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "reset paths: no instance $name"
  }
  lappend names [$inst getName]
}

set report [open $build/reports/reset_paths_$mode.txt w]
foreach name $names {
  foreach {corner kind check} {ss max setup ff min hold} {
    with_output_to_variable text [list report_checks -path_delay $kind -to [get_pins "$name/D"] -scene $corner \
      -format end -digits 1]
    if {![regexp {/D \([^)]+\)\s+\S+\s+\S+\s+([-0-9.]+)} $text -> slack]} {
      error "reset paths: no $kind path to $name/D in $mode at $corner"
    }
    set line [format "%s %s %s %s_slack_ps %.1f" $mode $corner $name $check $slack]
    puts $report $line
    puts $line
  }
}
close $report
