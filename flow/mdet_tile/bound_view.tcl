# Tile timing view under the crosstalk bound, for one corner
# The view is written from the routed tile's own parasitics with every
# coupling capacitance counted at VIEW_COUPLING times its value: twice at
# SS, where setup is judged, and not at all at FF, where hold is. The top's
# bound round reads these views, since the nominal ones hide the 250 ps or
# so that the doubled coupling adds behind a tile's input buffers. One
# corner a session, and no driving cells, as for the nominal views.
source flow/common/platform.tcl
source flow/mdet_tile/backend.tcl
set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set coupling $::env(VIEW_COUPLING)
set tag [dict get $corner_files $corner]
set views $build/views

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_db $build/eco.odb
read_spef -coupling_reduction_factor $coupling $views/mdet_tile_$tag.spef
read_clocked_constraints $views/mdet_tile.views.sdc

write_timing_model -library_name mdet_tile_${tag}_bound -cell_name mdet_tile $views/mdet_tile_${tag}_bound.lib

# The registers' insertion under the same parasitics, from which the top
# counts the chip's mean clock arrival.
set listing [open $views/mdet_tile_insertion_${corner}_bound.txt w]
puts $listing [format "%-60s %9s %9s" pin early_ps late_ps]
foreach pin [all_registers -edge_triggered -clock_pins] {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts $listing [format "%-60s %9.1f %9.1f" [get_full_name $pin] $early $late]
  }
}
close $listing
