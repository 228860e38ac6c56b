# Netlist from a final database

read_db $::env(NETLIST_ODB)
puts "Writing $::env(NETLIST_OUT) from $::env(NETLIST_ODB)"

# Leave out the cells that have no logic, which the timer would take for black boxes
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
