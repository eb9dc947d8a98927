# laypnr hook around every layout stage; FLOW_SCRIPT names the stage's script.
# Under --no-guess a constraint that matches nothing, or any other dropped or
# guessed input, stops the run, and the run ends with the checks named here.
set stage [file rootname [file tail $::env(FLOW_SCRIPT)]]

# Scan inputs stay open until global placement, so the floorplan is not timed,
# and cells off their rows there break the rails' check.
set stage_checks {
  floorplan    {power_grid clocked}
  global_place {clocked timed}
  place        {placement power_grid clocked timed}
}

if {[dict exists $stage_checks $stage]} {
  # The checks time without naming a corner and take the first, the slow one.
  check_run -allow STA-1556 [dict get $stage_checks $stage]
}

source $::env(FLOW_SCRIPT)
