# Scan chains by location
# The core is cut into one band for each chain, from west to east, with equal
# flop counts. A chain climbs the west half of its band and comes down the east half
# in strips of four rows, so it starts and ends near its pins on the south edge.
# The kit's scan flops have only QN, so every chain inverts at each flop.
# Expects scan_chains and scan_chain_limit; writes the chains to the reports.

set stitch_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip [expr {4 * $row_height}]

# Spare flops stay off the chains: their clocks are tied, so they cannot shift.
set flops {}
foreach inst [$stitch_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
set flops [lsort -real -index 1 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $scan_chains))}]
if {$per_chain > $scan_chain_limit} {
  error "scan: $per_chain flops a chain, over the limit of $scan_chain_limit"
}

proc snake_order {flops descending} {
  global strip
  set keyed {}
  foreach flop $flops {
    set level [expr {int([lindex $flop 2] / $strip)}]
    set x [expr {$level % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
    lappend keyed [list $flop [expr {$descending ? -$level : $level}] [expr {$descending ? -$x : $x}]]
  }
  lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}
}

proc port_net {name} {
  global stitch_block
  set bterm [$stitch_block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $stitch_block $name]
  }
  return [$bterm getNet]
}

proc output_net {inst pin} {
  global stitch_block
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $stitch_block "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# The RTL ties the scan outputs low. Their old drivers, and ties that then
# drive nothing, are removed.
proc free_output {name} {
  global stitch_block
  set bterm [$stitch_block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq ""} break
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set chain_report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat [snake_order [lrange $band 0 [expr {$half - 1}]] 0] [snake_order [lrange $band $half end] 1]]

  set previous [port_net scan_in\[$chain\]]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  free_output scan_out\[$chain\]
  [$stitch_block findBTerm scan_out\[$chain\]] connect $previous

  puts $chain_report "chain $chain [llength $order] flops"
  foreach flop $order {
    puts $chain_report "  [[lindex $flop 0] getName]"
  }
  puts "scan chain $chain: [llength $order] flops"
}
close $chain_report
