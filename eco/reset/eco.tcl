# Release 2.1: core reset copies from one synchronizer, metal only
# Release 2.0 gave each copy of the core reset a two-flop synchronizer of its
# own. The change makes the core copy's first stage the only one, turns the
# west copy's first stage into the second stage, and registers all three
# copies from it, so every copy changes at the same edge. It moves no cell:
# three flops, an inverter and the spare tie nets are reconnected, and only
# the nets whose pins changed are routed again.
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/mdet/setup.tcl
source flow/mdet/clock_report.tcl
source flow/mdet/backend.tcl

# The edits are made without the release's parasitics, which lack the new
# pins; the routed result is extracted anew.
read_db $::env(ECO_START_DB)
read_constraints
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
read_clocked_constraints

set eco_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc eco_inst {name} {
  global eco_block
  set inst [$eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "reset eco: no instance $name"
  }
  return $inst
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "reset eco: no pin $pin on [$inst getName]"
  }
  return $iterm
}

proc eco_net {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "reset eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the release's synchronizers, by name
set first {}
set second {}
foreach copy {0 1 2} {
  lappend first [eco_inst "u_core_reset.g_copy\[$copy\].meta\$_DFF_P_"]
  lappend second [eco_inst "u_core_reset.rst_n_out\[$copy\]\$_DFF_P_"]
}

# The flops have an inverted output only, so each first stage reaches its
# second stage through one inverter. Its other loads are the scan chain's.
proc stage_inverter {flop} {
  set found {}
  foreach iterm [[eco_net $flop QN] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "reset eco: [$flop getName] drives [llength $found] inverters, not one"
  }
  return [lindex $found 0]
}

set inverter {}
foreach flop $first {
  lappend inverter [stage_inverter $flop]
}


# nets whose pins change
# synced: the west copy's first stage becomes the second stage, behind the
# core copy's first stage. Its inverter then drives the core copy and the
# west copy's route. The east copy's route leaves the east copy's inverter
# for the west route's first buffer, beside the second stage: from the
# inverter itself, its 91 um to the east route missed the crosstalk bound's
# setup by 36.6 ps. The east copy's first stage is left without a load, so
# its input goes to the nearest spare group's high tie, and it samples the
# pin no longer.
set stage_one [lindex $first 0]
set stage_two [lindex $first 1]
set unused [lindex $first 2]
set one_out [eco_net [lindex $inverter 0] Y]
set two_out [eco_net [lindex $inverter 1] Y]
set east_route [eco_net [lindex $inverter 2] Y]
set route_buffers {}
foreach iterm [$two_out getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend route_buffers $inst
  }
}
if {[llength $route_buffers] != 1} {
  error "reset eco: the west route starts with [llength $route_buffers] buffers, not one"
}
set west_route [eco_net [lindex $route_buffers 0] Y]

set nearest ""
set nearest_distance 0
lassign [eco_center $unused] unused_x unused_y
foreach tie [$eco_block getInsts] {
  if {![string match spare_*_tiehi [$tie getName]]} {
    continue
  }
  lassign [eco_center $tie] x y
  set distance [expr {abs($x - $unused_x) + abs($y - $unused_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $tie
    set nearest_distance $distance
  }
}
if {$nearest eq ""} {
  error "reset eco: no spare high tie"
}
set high [eco_net $nearest H]
puts [format "spare tie: %s, %.1f um from %s" [$nearest getName] [expr {double($nearest_distance) / $dbu}] [$unused getName]]
set used [open $build/reports/spares_used.tsv w]
puts $used "instance\tnet\tload\tpurpose"
puts $used "[$nearest getName]\t[$high getName]\t[$unused getName]/D\tholds the unused first stage's input high"
close $used

# Every net that gains or loses a pin is routed again.
set changes [list \
  [list [eco_pin $stage_two D] $one_out] \
  [list [eco_pin [lindex $second 0] D] $two_out] \
  [list [eco_pin $unused D] $high]]
foreach iterm [$east_route getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend changes [list $iterm $west_route]
  }
}

global_route -start_incremental
set touched {}
set change_lines {}
foreach change $changes {
  lassign $change iterm net
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
  }
  lappend touched $net
  set line [format "reconnect %s/%s: %s -> %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "(none)" : [$old getName]}] [$net getName]]
  puts $line
  lappend change_lines $line
  $iterm disconnect
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}
set touched [lsort -unique $touched]
set reroute_report [open $build/reports/reset_nets.txt w]
foreach line $change_lines {
  puts $reroute_report $line
}
foreach net $touched {
  puts $reroute_report "reroute [$net getName]"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $reroute_report
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt

check_placement -verbose
save_stage eco

extract_stage eco
report_stage eco
report_corners eco
report_clock_insertion eco
