# Netlist for the shift simulation

read_db $::env(SHIFT_ODB)
set block [ord::get_db_block]

# Leave out the masters that have only supply pins (taps, fillers, decaps)
set empty {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend empty $master
  }
}
puts "Leaving out [llength $empty] masters without signal pins: [join $empty {, }]"

write_verilog -remove_cells $empty $::env(SHIFT_NETLIST)
puts "Wrote $::env(SHIFT_NETLIST) from $::env(SHIFT_ODB)"
