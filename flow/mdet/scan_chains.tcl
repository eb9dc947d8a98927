# Top scan chains by location
# The tiles bring chains 0 to 79 to their own pins. The top's core flops form
# chains 80 to 86 in bands of equal count from west to east, and the ring
# node's flops form chain 87 alone, so that no chain crosses between the
# clocks. A chain runs through its band in strips of four rows, turning at
# each end. The kit's scan flops have only QN, so every chain inverts at each
# flop. Spare flops, whose clocks are tied, stay off the chains.

set stitch_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip [expr {4 * $row_height}]
set ring_clock [[$stitch_block findBTerm ring_clk] getNet]

set core_flops {}
set ring_flops {}
foreach inst [$stitch_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set flop [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[[$inst findITerm CLK] getNet] eq $ring_clock} {
    lappend ring_flops $flop
  } else {
    lappend core_flops $flop
  }
}

# Orders a chain's flops strip by strip, from the south, alternating in x.
proc strip_order {flops} {
  global strip
  set keyed {}
  foreach flop $flops {
    set row [expr {int([lindex $flop 2] / $strip)}]
    set x [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
    lappend keyed [list $flop $row $x]
  }
  lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}
}

# A synchronizer's first stage feeds its second stage and the next flop's
# scan input, never a scan output port, so a chain that would end on one
# ends on the last flop before it that is no first stage.
proc first_stage {flop} {
  regexp {\.(first_stage|stage\\?\[0\\?\])\$} [[lindex $flop 0] getName]
}

proc end_off_first_stages {flops} {
  for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
    if {![first_stage [lindex $flops $last]]} {
      if {$last < [llength $flops] - 1} {
        puts "scan: chain ends on [[lindex $flops $last 0] getName], not on the first stage [[lindex $flops end 0] getName]"
      }
      return [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    }
  }
  error "scan: a chain of synchronizer first stages only"
}

# Joins a chain from its scan_in port to its scan_out port. The RTL ties the
# top's scan outputs low, so the tie cell that then drives nothing goes.
proc stitch_chain {chain flops} {
  global stitch_block
  set in_port [$stitch_block findBTerm scan_in\[$chain\]]
  if {[$in_port getNet] eq "NULL"} {
    $in_port connect [odb::dbNet_create $stitch_block scan_in\[$chain\]]
  }
  set previous [$in_port getNet]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $stitch_block "[$inst getName]_QN"]
    }
    set previous [$output getNet]
  }

  set out_port [$stitch_block findBTerm scan_out\[$chain\]]
  set tied [$out_port getNet]
  $out_port disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads [lsearch -all -inline -not [lmap iterm [$tied getITerms] {$iterm isOutputSignal}] 1]
    if {[llength $loads] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  $out_port connect $previous
  puts "scan chain $chain: [llength $flops] flops"
}

# core chains
set core_flops [lsort -real -index 1 $core_flops]
set per_chain [expr {int(ceil(double([llength $core_flops]) / $top_core_chains))}]
if {$per_chain > $top_scan_chain_limit || [llength $ring_flops] > $top_scan_chain_limit} {
  error "scan: a chain would pass the limit of $top_scan_chain_limit flops"
}
set report [open $build/reports/scan_chains.txt w]
for {set index 0} {$index < $top_core_chains} {incr index} {
  set chain [expr {$top_first_chain + $index}]
  set band [end_off_first_stages [strip_order [lrange $core_flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]]]
  stitch_chain $chain $band
  puts $report "chain $chain [llength $band] flops"
}

# ring chain
set ring_chain [expr {$top_first_chain + $top_core_chains}]
stitch_chain $ring_chain [end_off_first_stages [strip_order $ring_flops]]
puts $report "chain $ring_chain [llength $ring_flops] flops"
close $report
