# Routed top picture: openroad -exit flow/mdet/image_routed.tcl, with
# IMAGE_DEF and IMAGE_PNG set
source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $lef_dir/fakeram7_64x256.lef $lef_dir/fakeram_256x128.lef $::env(TILE_LEF)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The signal wires of every layer, without the supply grid.
save_image -width 3000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  -display_option {Misc/Regions false} \
  $::env(IMAGE_PNG)
