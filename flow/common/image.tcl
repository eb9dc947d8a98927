# Layout picture: openroad -exit flow/common/image.tcl, with IMAGE_DEF and IMAGE_PNG set
source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width 600 $::env(IMAGE_PNG)
