# Timing view of the placed tile for the top's layout, one corner a session
# With several corners loaded, every view would take the slow corner's
# clock-to-output. The tile's own constraints are read without their driving
# cells, which the view would otherwise count into every arc.
source flow/common/platform.tcl
set corner $::env(VIEW_CORNER)
set views $::env(FLOW_BUILD)/tile_views

read_db build/mdet_tile/place.odb
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_sdc $views/mdet_tile.views.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

write_timing_model -library_name mdet_tile_[string toupper $corner] -cell_name mdet_tile \
  $views/mdet_tile_[string toupper $corner].lib
