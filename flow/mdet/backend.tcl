# Top steps shared by the stages after the clock tree

# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again over the built tree.
proc read_clocked_constraints {} {
  global block
  set ::clock_tree_built 1
  read_sdc constraints/$block.func.sdc
}

# Hold of the scan paths, which functional mode leaves out by holding scan
# enable at 0. Scan enable is held at 1 for the repair, as in shift mode.
# Its own paths are left untimed here, since it is static in both modes and
# shift mode times it at the tester's 10 ns.
proc repair_shift_hold {margin} {
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}

# Every gap in the rows is filled, so that the wells and implants run
# through, each gap with the fillers of the three Vt flavors.
proc place_fillers {} {
  global vt_flavors vt_suffix
  set fillers {}
  foreach vt $vt_flavors {
    set suffix [dict get $vt_suffix $vt]
    lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
  }
  filler_placement $fillers
  global_connect
}

# Setup and hold by corner, into NAME_corners.txt and the log.
proc report_corners {stage} {
  global build corners
  set report [open $build/reports/${stage}_corners.txt w]
  foreach corner $corners {
    set line [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $report $line
    puts $line
  }
  close $report
}

# Writes the extracted parasitics of the routed design and reads them back
# for both corners. The kit's rules hold one set of values.
proc extract_stage {stage} {
  global build platform_dir corners
  file mkdir $build/parasitics
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/parasitics/$stage.spef
  foreach corner $corners {
    read_spef -corner $corner $build/parasitics/$stage.spef
  }
}
