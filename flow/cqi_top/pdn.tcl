# Top power grid

source $::env(FLOW_SCRIPTS)/setup.tcl
open_stage 2_floorplan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and M5 and M6 straps for the spine, strips and channels
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Lay out the bumps on a 50 um grid centred on the die, VDD and VSS in a checkerboard
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_pitch [expr {50 * $dbu}]
set bump_half [expr {8 * $dbu}]
set columns [expr {int(([$die dx] - 2 * $bump_half) / $bump_pitch) + 1}]
set rows [expr {int(([$die dy] - 2 * $bump_half) / $bump_pitch) + 1}]
set first_x [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $bump_pitch) / 2}]

# Alternate VDD and VSS every half pitch on M7, M8 and M9
# The M9 pairs are centred on the bump columns, VDD 2.5 um west of a bump's centre and VSS 2.5 um
# east, so that every 16 um bump covers a whole strap of its own net. pdngen puts the VDD strap's
# centre 5 um east of the core edge plus the offset, which bumps.txt and the feed points confirm.
set m9_offset [expr {fmod(double($first_x - [$core xMin]) / $dbu - 2.5 - 5.0 + 1000.0, 10.0)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset $m9_offset -extend_to_boundary

# Space the M6 to M7 and M8 to M9 cuts as the DRC deck requires
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join each slice's M6 supply pins to the M7 straps over it
define_pdn_grid -name slices -macro -cells cqi_slice -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen -dont_add_pins

# Feed the grid only at the bumps
# Each bump is a 16 um square, and its pins are the pieces of its own net's M9 straps under it.
set m9 [[ord::get_db_tech] findLayer M9]
set record [open $level_dir/bumps.txt w]
foreach net_name {VDD VSS} parity {0 1} {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
  }
  $term setSigType [$net getSigType]
  set count 0
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      if {($i + $j) % 2 != $parity} {
        continue
      }
      set x [expr {$first_x + $i * $bump_pitch}]
      set y [expr {$first_y + $j * $bump_pitch}]
      puts $record [format "%s %.3f %.3f" $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] ne $m9 || [$box isVia]} {
            continue
          }
          set lx [expr {max([$box xMin], $x - $bump_half)}]
          set ux [expr {min([$box xMax], $x + $bump_half)}]
          set ly [expr {max([$box yMin], $y - $bump_half)}]
          set uy [expr {min([$box yMax], $y + $bump_half)}]
          if {$lx < $ux && $ly < $uy} {
            set pin [odb::dbBPin_create $term]
            odb::dbBox_create $pin $m9 $lx $ly $ux $uy
            $pin setPlacementStatus FIRM
            incr count
          }
        }
      }
    }
  }
  puts "$net_name: $count bump pins"
}
close $record

source $::env(FLOW_SCRIPTS)/supply_check.tcl

save_stage 3_pdn
