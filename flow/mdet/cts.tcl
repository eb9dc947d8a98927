# Top clock tree: trunk, taps, leaf trees and the repair that follows
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/mdet/setup.tcl
source flow/mdet/clock_report.tcl
source flow/mdet/backend.tcl

read_db $build/place.odb
read_constraints
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

set top [ord::get_db_block]

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc box_center {box} {
  list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
}

# floorplan
# Columns of tiles west to east, the spine between the rows, the channel at
# its center, and the regions of the west end, the center and the east end.
set tiles {}
set srams {}
foreach inst [$top getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "mdet_tile"} {
    lappend tiles $inst
  } elseif {[string match fakeram* $master]} {
    lappend srams $inst
  }
}
set column_x [lsort -real -unique [lmap tile $tiles {um [[$tile getBBox] xMin]}]]
set tile_width [um [[[lindex $tiles 0] getMaster] getWidth]]
set spine_bottom [tcl::mathfunc::max {*}[lmap tile $tiles {
  expr {[$tile getOrient] eq "MX" ? [um [[$tile getBBox] yMax]] : 0}
}]]
set spine_top [tcl::mathfunc::min {*}[lmap tile $tiles {
  expr {[$tile getOrient] eq "R0" ? [um [[$tile getBBox] yMin]] : 1e9}
}]]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set center_x [expr {([lindex $column_x 3] + $tile_width + [lindex $column_x 4]) / 2}]

# The bounding box of the named regions' boxes; the port registers' regions
# belong to the end that they stand at.
proc region_box {names} {
  set boxes {}
  foreach name $names {
    foreach box [[[ord::get_db_block] findRegion $name] getBoundaries] {
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
}
set regions [dict create west [region_box {west vec_port prior_port chan_port}] center [region_box center] \
  east [region_box {east llr_port}]]

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Cluster k owns tile columns 2k and 2k+1, and its R store stands over the
# channel between them.
proc cluster_of {x} {
  global column_x tile_width
  set column 0
  foreach left $column_x {
    if {$x >= $left - 5.0} {
      set column [lsearch $column_x $left]
    }
  }
  expr {$column / 2}
}

# regions
# The placement regions have done their work. Clock and repair buffers join
# no region, and the legalizer pushed them out of the west end and the
# center, up to 180 um from their sinks, so the regions go.
foreach region [$top getRegions] {
  odb::dbRegion_destroy $region
}

# scan enable tree
# The regions had also pushed the placement's scan enable buffers to their
# edges, where one BUFx3 at x = 132 um drove 21 scan flops of the west end,
# with 404 ps of slew once extracted. Each buffer of the tree moves to the
# middle of its loads, the leaves first. Moving the leaves alone left the
# upper levels crowded at the regions' old edges, where the router still
# had 400 violations after 50 minutes.
set order {}
set pending [list [[$top findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend order $inst
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
foreach inst [lreverse $order] {
  set xs {}
  set ys {}
  foreach pin [[[$inst findITerm Y] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lassign [box_center [[$pin getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    $inst setLocation [ord::microns_to_dbu [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
      [ord::microns_to_dbu [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
puts "scan enable tree: [llength $order] buffers moved"

# clock gates
# A gate stands where its enable was placed, often far from the registers
# it clocks, and its small output stage then drives the long wire. Each gate
# moves to the middle of its registers, and the enable wire grows instead.
foreach inst [$top getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lassign [box_center [[$pin getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }
}

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers that feed them. They come off the clock here
# and join the register tree beside them once it is built.
set sram_clocks {}
foreach sram $srams {
  set pin [$sram findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

# sink groups
# Every sink of core_clk joins the tap of its part of the die: the west end,
# the center, the east end, or the spine of its cluster. The tiles' clock
# pins take taps of their own, since their trees run about 200 ps inside.
# The west end's clock gates take a tap of their own too. Their registers
# sit two tree levels deeper than the others and were the latest of the
# die, so that tap hangs a trunk stage earlier.
set clock_net [[$top findBTerm core_clk] getNet]
set groups {}
set tile_groups {}
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  lassign [box_center [$inst getBBox]] x y
  set name [list "[$inst getName]/[[$pin getMTerm] getName]" $x $y]
  if {[[$inst getMaster] getName] eq "mdet_tile"} {
    set row [expr {[$inst getOrient] eq "MX" ? "south" : "north"}]
    dict lappend tile_groups cluster[cluster_of $x]_$row $name
    continue
  }
  set group ""
  dict for {region box} $regions {
    if {[inside $x $y $box]} {
      set group $region
    }
  }
  if {$group eq ""} {
    set group cluster[cluster_of $x]
  }
  if {$group eq "west" && [string match ICG* [[$inst getMaster] getName]]} {
    set group west_gates
  }
  dict lappend groups $group $name
}

# taps
# A register tap stands at the middle of its sinks. The two tile taps of a
# cluster stand in the spine at the middle of its channel, beside the south
# and north rows, each with a short run to its two tile clock pins.
set tap_cell BUFx12f_ASAP7_75t_L
set taps {}
dict for {group sinks} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
  set pins [get_pins [lmap sink $sinks {lindex $sink 0}]]
  set tap [insert_buffer -buffer_cell $tap_cell -load_pins $pins -location [list $x $y] \
    -buffer_name clock_tap_$group -net_name clock_$group]
  dict set taps $group [list $tap $x]
  puts [format "tap %-16s %4d sinks at (%.1f, %.1f)" $group [llength $pins] $x $y]
}
set row_offset 3.0
dict for {group sinks} $tile_groups {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  set pins [get_pins [lmap sink $sinks {lindex $sink 0}]]
  set y [expr {[string match *south $group] ? $spine_bottom + $macro_halo_y + $row_offset : $spine_top - $macro_halo_y - $row_offset}]
  set tap [insert_buffer -buffer_cell $tap_cell -load_pins $pins -location [list $x $y] \
    -buffer_name clock_tap_$group -net_name clock_tiles_$group]
  dict set taps $group [list $tap $x]
  puts [format "tap %-16s %4d tiles at (%.1f, %.1f)" $group [llength $pins] $x $y]
}

# trunk
# The clock enters in the channel at the middle of the south edge, which
# holds no rows, and the root stands where the channel meets the spine.
# Repeaters carry the clock west and east along the spine, about one every
# half cluster. A tap hangs on the trunk wire that passes it, and the far
# taps come one stage later than the near ones, which the balancing below
# evens out. Repeaters that would stand on an R store move to the strip
# north of it.
proc tap_inputs {names} {
  global taps
  get_pins [lmap name $names {format "%s/A" [get_name [lindex [dict get $taps $name] 0]]}]
}
proc output_net {inst} {
  get_name [get_nets -of_objects [get_pins [get_name $inst]/Y]]
}
set cluster_x {}
foreach cluster {0 1 2 3} {
  lappend cluster_x [expr {([lindex $column_x [expr {2 * $cluster}]] + [lindex $column_x [expr {2 * $cluster + 1}]] + $tile_width) / 2}]
}
set strip_y [expr {$spine_top - $macro_halo_y - $spine_strip / 2}]
set trunk_cell BUFx16f_ASAP7_75t_L
set root [insert_buffer -buffer_cell $trunk_cell -net $clock_net \
  -location [list $center_x [expr {$spine_bottom + $macro_halo_y}]] -buffer_name clock_root -net_name clock_root]
set trunk_nets [list [get_name $clock_net] [output_net $root]]

# Stops from the root outward: x, y and the taps on the wire that reaches
# the stop. A repeater stands at every stop but the last. One wire across
# a whole cluster, 186 um, arrived with 300 ps of slew and 30 ps later than
# two wires with a repeater between them.
set half_pitch [expr {([lindex $cluster_x 1] - [lindex $cluster_x 0]) / 2}]
set west_stops [list \
  [lindex $cluster_x 1] $strip_y {cluster1 cluster1_south cluster1_north} \
  [expr {[lindex $cluster_x 1] - $half_pitch}] $spine_middle {} \
  [lindex $cluster_x 0] $strip_y {cluster0 cluster0_south cluster0_north west_gates} \
  [lindex [dict get $taps west] 1] $spine_middle {west}]
set east_stops [list \
  [lindex $cluster_x 2] $strip_y {cluster2 cluster2_south cluster2_north} \
  [expr {[lindex $cluster_x 2] + $half_pitch}] $spine_middle {} \
  [lindex $cluster_x 3] $strip_y {cluster3 cluster3_south cluster3_north} \
  [lindex [dict get $taps east] 1] $spine_middle {east}]
foreach {side stops} [list west $west_stops east $east_stops] {
  set stage 0
  foreach {x y names} [lrange $stops 0 end-3] {
    set later {}
    foreach {later_x later_y later_names} [lrange $stops [expr {3 * ($stage + 1)}] end] {
      lappend later {*}$later_names
    }
    set repeater [insert_buffer -buffer_cell $trunk_cell -load_pins [tap_inputs $later] -location [list $x $y] \
      -buffer_name clock_trunk_${side}_$stage -net_name clock_trunk_${side}_$stage]
    lappend trunk_nets [output_net $repeater]
    puts [format "trunk %s %d at (%.1f, %.1f) drives %s" $side $stage $x $y $later]
    incr stage
  }
}

# The trunk keeps to the two top signal layers, which have the least
# resistance, and the tile taps with it.
foreach group [dict keys $tile_groups] {
  lappend trunk_nets [output_net [lindex [dict get $taps $group] 0]]
}

set_net_routing -layers M6-M7 [get_nets $trunk_nets]
detailed_placement

# leaf trees
# The tree builder builds below the register taps and every clock gate, and
# the ring clock's small tree. The trunk and the tile taps stay as placed.
set leaf_nets [lmap group [dict keys $groups] {output_net [lindex [dict get $taps $group] 0]}]
foreach inst [$top getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend leaf_nets [[[$top findBTerm ring_clk] getNet] getName]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $leaf_nets -max_skew $top_clock_max_skew -max_slew 60 \
  -sink_clustering_max_diameter 30 -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# SRAM clock pins on the register tree
# Each SRAM gets a clock buffer of its own beside its clock pin, a sibling
# of the ungated leaf buffer that stands nearest, so that it is clocked with
# the registers that feed it.
set leaves {}
set pending [lmap group [dict keys $groups] {$top findNet [output_net [lindex [dict get $taps $group] 0]]}]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set master [[$pin getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend pending [[[$pin getInst] findITerm Y] getNet]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  set driver [[$net getFirstOutput] getInst]
  if {$registers && [string match BUF* [[$driver getMaster] getName]]} {
    lassign [$driver getLocation] x y
    lappend leaves [list [[$driver findITerm A] getNet] $x $y]
  }
}
foreach pin $sram_clocks {
  lassign [box_center [$pin getBBox]] pin_x pin_y
  set best ""
  set best_distance 1e9
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs([um $x] - $pin_x) + abs([um $y] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  insert_buffer -buffer_cell $tap_cell -load_pins [get_pins $name] -location [list $pin_x $pin_y] \
    -buffer_name clock_sram -net_name clock_sram
  puts [format "SRAM %s clock beside the leaves of %s, %.1f um away" [[$pin getInst] getName] [$best getName] $best_distance]
}

# skew balancing
# The tiles' clock pins must lead the top's registers by the tiles' own
# trees, and the far taps come later than the near ones. Delay buffers even
# out the mid arrivals at the slow corner to within about one step.
source flow/mdet/clock_balance.tcl
set balance_step 30.0
set added [balance_clock core_clk $balance_step BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L 6]
puts "balance: $added delay buffers"

# root delay
# The preprocessor and the decoder clock their registers at the 595 ps of
# the specification, while ours came 90 to 125 ps earlier, which an input's
# path pays in setup against them. Buffers ahead of the root delay the whole
# tree, which moves no path inside the block, while the latest register,
# tiles included, stays at or below top_latest_target at the slow corner.
set port_net [[$top findBTerm core_clk] getNet]
set branch_latest_of {}
estimate_parasitics -placement
set latest [branch_latest $port_net]
set latest_start $latest
set entry_step $top_entry_step
set entry_cells 0
while {$latest + $entry_step <= $top_latest_target && $entry_cells < 4} {
  set entry [insert_buffer -buffer_cell $trunk_cell -net [get_nets [$port_net getName]] \
    -location [list $center_x [expr {$spine_bottom + $macro_halo_y}]] -buffer_name clock_entry -net_name clock_entry]
  set_net_routing -layers M6-M7 [get_nets [output_net $entry]]
  incr entry_cells
  estimate_parasitics -placement
  set branch_latest_of {}
  set before $latest
  set latest [branch_latest $port_net]
  set entry_step [expr {$latest - $before}]
}
puts [format "root delay: %d buffers, latest register %.1f ps to %.1f ps at SS" $entry_cells $latest_start $latest]
detailed_placement
estimate_parasitics -placement

report_clock_insertion cts_tree

# The hand-placed clock cells keep their sizes and places from here on.
set_dont_touch [get_cells clock_*]

# repair
read_clocked_constraints
estimate_parasitics -placement
repair_timing -setup
keep_core_output_nets
repair_timing -hold -hold_margin $top_hold_margin
repair_shift_hold $top_hold_margin

# port buffers
# Sign-off asks for a buffer at every input that switches. Hold repair puts
# one ahead of most port registers, but the placement's repair left
# chan_valid on an AND gate and core_rst_n on a flop. Every input that still
# meets a cell other than a buffer gets one at its pin, kept from later
# repairs.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_name [get_property $clock sources]]
}
foreach port [$top getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in $clock_ports} {
    continue
  }
  set unbuffered 0
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {![$master isBlock] && ![string match BUF* [$master getName]]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    lassign [box_center [$port getBBox]] x y
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name port_buffer -net_name port_buffer]
    set_dont_touch $buffer
    puts "port [$port getName]: buffer [get_name $buffer]"
  }
}

detailed_placement
check_placement -verbose

save_stage cts

# reports
estimate_parasitics -placement
report_stage cts
report_corners cts
report_clock_insertion cts
report_failing_paths -format tsv -scene ss -max_count 200 -file $build/reports/cts_failing.tsv
