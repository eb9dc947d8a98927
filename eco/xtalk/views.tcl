# Tile timing view under the crosstalk bound, for one corner
# The view is written from the released tile's own extracted parasitics with
# every coupling capacitance counted at VIEW_COUPLING times its value: twice
# at SS, where setup is judged, and not at all at FF, where hold is. One
# corner a session, and no driving cells in the constraints, as for the
# nominal views.
source flow/common/platform.tcl
source flow/mdet_tile/backend.tcl
set block $::env(FLOW_BLOCK)
set corner $::env(VIEW_CORNER)
set coupling $::env(VIEW_COUPLING)
set tag [dict get $corner_files $corner]
set views $::env(TILE_VIEWS)
set out $::env(VIEW_OUT)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_db $::env(TILE_DB)
read_spef -coupling_reduction_factor $coupling $views/mdet_tile_$tag.spef
read_clocked_constraints $views/mdet_tile.views.sdc

write_timing_model -library_name mdet_tile_${tag}_bound -cell_name mdet_tile $out
