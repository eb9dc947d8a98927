# Tile timing view and parasitics for one corner, named by VIEW_CORNER
# With several corners loaded, every view would take the slow corner's
# clock-to-output, so each corner has a session of its own. The constraints
# are read without their driving cells, which the view would otherwise count
# into every arc.
source flow/common/platform.tcl
source flow/mdet_tile/backend.tcl
set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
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

# extracted parasitics, as in the layout stages
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/mdet_tile_$tag.spef
read_spef $views/mdet_tile_$tag.spef

# The scan enable is left free, so that the view has the arcs of the scan
# inputs and outputs as well as the functional ones.
read_clocked_constraints $views/mdet_tile.views.sdc

write_timing_model -library_name mdet_tile_$tag -cell_name mdet_tile $views/mdet_tile_$tag.lib
