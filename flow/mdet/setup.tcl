# Top settings, by stage, and the macros' views
set_thread_count 4

# macro views
# The SRAMs have a typical view only, which stands for every corner. A
# library name can be read once, so each corner reads a copy in the build
# folder under its own name. The tile's abstract comes from its build, and
# its timing views from its placed database (tile_views.tcl).
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram_256x128.lef
read_lef $::env(TILE_LEF)
foreach corner $corners {
  read_liberty -corner $corner $build/views/fakeram7_64x256_$corner.lib
  read_liberty -corner $corner $build/views/fakeram_256x128_$corner.lib
  read_liberty -corner $corner $::env(TILE_LIB_[string toupper $corner])
}

# floorplan
set channel 10.0
set macro_halo_x 5.0
set macro_halo_y 1.08
set spine_strip 10.8
set west_least_strip 16.0
set west_density 0.5
set east_width 10.0
set edge_gap 1.08
set sram_front 10.0
set center_half_width 30.0
set port_width 6.048
set llr_port_width 12.096

# spare cells
# A 50 um grid over the core, with a group in each grid cell that holds rows
# (the spine and the west and east ends). The content follows the
# synthesized netlist's mix (scripts/spare_mix.py).
set top_spare_pitch 50.0
set top_spare_least_rows 0.1
set top_spare_content {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  inv INVx1_ASAP7_75t_R 4
  buf BUFx2_ASAP7_75t_L 1
  aoi AOI22x1_ASAP7_75t_R 1
  oai OAI22x1_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 2
}

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set sram_m5_pitch 2.7
# The widest that M8 takes; the west SRAM column draws its current along M8.
set mesh_width 2.0
set mesh_pitch 10.8
set stack_rows 2
set tile_stack_rows 2

# routing layers
set top_signal_layers M2-M7
set top_clock_layers M4-M7

# scan
set top_first_chain 80
set top_core_chains 7
set top_scan_chain_limit 1500

# placement
set top_place_density 0.55

# clock tree
set top_clock_max_skew 80
set top_hold_margin 10

# With its latest register at 583 ps when the clock stage ended, the routed
# top had 587 ps of late insertion at its latest flop against the cap of
# 595 ps. A buffer ahead of the root adds about 20 ps there, which a target
# of 583 ps refused by 0.8 ps in a later layout.
set top_latest_target 586.0
set top_entry_step 20.0
