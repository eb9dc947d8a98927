# Scan flop swap
# The kit's scan flops have two pins more than the D flops, so each flop is
# made again as its scan twin under the same name and on the same nets. The
# scan inputs stay open until the chains are stitched after global placement.

set swap_block [ord::get_db_block]
set scan_enable [[$swap_block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$swap_block getInsts] {
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set twin_master [[ord::get_db] findMaster [format $scan_flop_twin $drive $flavor]]
  set name [$inst getName]
  set pin_nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set pin_nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $swap_block $twin_master $name]
  dict for {pin net} $pin_nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
