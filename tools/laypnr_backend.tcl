# laypnr hook around the layout stages after placement, as laypnr_stage.tcl
# is for the stages up to placement. FLOW_SCRIPT names the stage's script.
set stage [file rootname [file tail $::env(FLOW_SCRIPT)]]

# A view session loads one corner only.
set stage_checks {
  cts       {placement power_grid clocked timed}
  groute    {placement power_grid clocked timed}
  route     {placement power_grid routed route_violations clocked timed}
  bound     {placement power_grid routed route_violations clocked timed}
  eco       {placement power_grid routed route_violations clocked timed}
  views     {routed timed}
  bound_view {routed timed}
  abstract  {routed}
}

# The checks time without naming a corner and take the first, the slow one.
# The technology LEF has density rules for M5 and Pad that the router does
# not hold (DRT-9890). Density is a matter of fill in the GDS.
check_run -allow {STA-1556 DRT-9890} [dict get $stage_checks $stage]

source $::env(FLOW_SCRIPT)
