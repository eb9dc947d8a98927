# Tile floorplan
source flow/common/setup.tcl
source flow/mdet_tile/setup.tcl

read_verilog $build/synth/$block.v
link_design $block
read_constraints

# outline
# Flops are counted at the area of their scan twins, which replace them below.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp $scan_flop_pattern [$master getName] -> drive flavor]} {
    set master [[ord::get_db] findMaster [format $scan_flop_twin $drive $flavor]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $tile_die_um] == 2} {
  lassign $tile_die_um die_width die_height
} else {
  set core_width [expr {sqrt($cell_area / $tile_utilization / $tile_aspect)}]
  set die_width [expr {$tile_grid_x * ceil(($core_width + 2 * $tile_core_margin_x) / $tile_grid_x)}]
  set die_height [expr {$tile_grid_y * ceil(($core_width * $tile_aspect + 2 * $tile_core_margin_y) / $tile_grid_y)}]
}
puts [format "outline: %.3f x %.3f um for %.1f um2 of cells" $die_width $die_height $cell_area]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $tile_core_margin_x $tile_core_margin_y \
    [expr {$die_width - $tile_core_margin_x}] [expr {$die_height - $tile_core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers

# scan flops
source flow/common/scan_swap.tcl

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# spare cells
set spare_pitch $tile_spare_pitch
set spare_least_rows $tile_spare_least_rows
set spare_content $tile_spare_content
source flow/common/spares.tcl

# power grid
source flow/mdet_tile/pdn.tcl

# pins
# Every pin sits on the south edge, which faces the spine, with the clock in
# the middle. The rest follow the data flow along the spine: the rotated
# vector and priors from the west end, the controls, then the R word and the
# minima, which go to the cluster's store and first reduction level. Bits
# ascend from west to east, so the mirrored south-row tiles have every bit at
# the same x as the north-row tiles. Each chain's scan pins sit below its band.
set pin_order {}
foreach pattern {feed_y[*] feed_prior[*] feed_start cfg_qam64 rst_n scan_en tie_orient[*] tie_part[*]
                 feed_r[*] min_valid min_data[*]} {
  lappend pin_order {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
for {set chain [expr {$tile_scan_chains - 1}]} {$chain >= 0} {incr chain -1} {
  set at [expr {int(($chain + 0.5) * [llength $pin_order] / $tile_scan_chains)}]
  set pin_order [linsert $pin_order $at scan_in\[$chain\] scan_out\[$chain\]]
}
set pin_order [linsert $pin_order [expr {[llength $pin_order] / 2}] core_clk]

# Pins alternate between M3 and M5 at an even step. An M5 pin that would meet a
# power strap goes to M3.
set strap_spans {}
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend strap_spans [list [expr {double([$box xMin]) / $dbu - 0.1}] [expr {double([$box xMax]) / $dbu + 0.1}]]
      }
    }
  }
}
set pin_margin 1.0
set pin_step [expr {($die_width - 2 * $pin_margin) / ([llength $pin_order] - 1)}]
set index 0
foreach pin $pin_order {
  set x [expr {$pin_margin + $index * $pin_step}]
  set layer [expr {$index % 2 ? "M5" : "M3"}]
  foreach span $strap_spans {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
      set layer M3
    }
  }
  place_pin -pin_name $pin -layer $layer -location [list $x 0] -force_to_die_boundary
  incr index
}

save_stage floorplan
report_design_area

# The top routes over the tile only above M5, so the abstract blocks every
# layer that the tile uses over the whole die.
write_abstract_lef -bloat_occupied_layers $build/$block.floorplan.lef
