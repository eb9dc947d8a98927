# Layout session: kit views, corners and the stage files.
# The Makefile sets FLOW_BLOCK (the level's module) and FLOW_BUILD (its build
# folder). A stage NAME leaves NAME.odb for the next stage, and NAME.def and
# NAME.v for sign-off and pictures. Reports go to FLOW_BUILD/reports. The
# level's own setup.tcl is sourced after this one.

source flow/common/platform.tcl
set block $::env(FLOW_BLOCK)
set build $::env(FLOW_BUILD)
file mkdir $build/reports

# kit views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}

# Functional constraints as sign-off reads them, wire parasitics and cell
# choice, once the design is loaded.
proc read_constraints {} {
  global block platform_dir layout_dont_use_cells
  read_sdc constraints/$block.func.sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $layout_dont_use_cells
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  write_verilog $build/$stage.v
}
