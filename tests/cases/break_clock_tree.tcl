# Late register clock for the clock tree check

read_db $::env(GOOD_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Feed one scan flop's clock through eight delay cells
set delay [$db findMaster HB4xp67_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set i 0} {$i < 8} {incr i} {
  set cell [odb::dbInst_create $block $delay broken_clock_delay_$i]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block broken_clock_delay_$i]
  [$cell findITerm Y] connect $net
}
$clock_pin connect $net
puts "Put eight HB4xp67 cells in the clock of [$flop getName]"
write_db $::env(BAD_ODB)
