# Bad copy of a clocked database: one flop's clock through a long buffer chain
# FAULT_DATABASE names the database, FAULT_OUT the copy.
read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set flops [lsort [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set flop [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
lassign [$flop getLocation] x y
$clock_pin disconnect

# Sixty buffers add about a nanosecond at the slow corner, well past the
# insertion limit.
for {set stage 0} {$stage < 60} {incr stage} {
  set inst [odb::dbInst_create $block $buffer fault_clock_delay_$stage]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block fault_clock_delay_$stage]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
}
$clock_pin connect $net

# The copy keeps no wires, so that its parasitics are estimated from the
# placement, the new buffers included.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[$flop getName] takes its clock through 60 buffers"
write_db $::env(FAULT_OUT)
