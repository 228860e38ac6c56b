# Top bump feed points

set odb_file [expr {[info exists ::env(BUMP_ODB)] ? $::env(BUMP_ODB) : "build/flow/cqi_top/3_pdn.odb"}]
set output_file [expr {[info exists ::env(BUMP_SOURCES)] ? $::env(BUMP_SOURCES) : "signoff/power/cqi_top_bumps.toml"}]

# Read the top's power grid
puts "bump_sources: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Take points every 2 um along each M9 pin of VDD and VSS
# The grid stage cuts one pin from every strap of a bump's own net under its 16 um square, and
# the bump feeds each such strap over its whole length. A single point at a pin's centre would
# crowd a bump's current into one spot of the thin M9.
set step [expr {2 * $dbu}]
set lines [list "# Top bump feed points" \
  "# Written by make bump-sources from the M9 bump pins of the top's power grid" \
  [format "# Die %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
  "" "\[power.sources\]"]
foreach net_name {VDD VSS} {
  set points {}
  set pin_count 0
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    puts "bump_sources: FAIL, $net_name has no block terminal"
    exit 1
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      incr pin_count
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box getDY] >= [$box getDX]} {
        set count [expr {max(1, [$box getDY] / $step)}]
        for {set i 0} {$i < $count} {incr i} {
          set y [expr {$centre_y + ($i - ($count - 1) / 2.0) * $step}]
          lappend points [list [expr {double($y) / $dbu}] [expr {double($centre_x) / $dbu}]]
        }
      } else {
        set count [expr {max(1, [$box getDX] / $step)}]
        for {set i 0} {$i < $count} {incr i} {
          set x [expr {$centre_x + ($i - ($count - 1) / 2.0) * $step}]
          lappend points [list [expr {double($centre_y) / $dbu}] [expr {double($x) / $dbu}]]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    puts "bump_sources: FAIL, $net_name has no pin on M9"
    exit 1
  }
  lappend lines "$net_name = \["
  foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
    lappend lines [format "  \[\"M9\", %.3f, %.3f\]," [lindex $point 1] [lindex $point 0]]
  }
  lappend lines "\]"
  puts "bump_sources: $net_name, [llength $points] points on $pin_count pins"
}

# Write the points for signoff's [power] table
set stream [open $output_file w]
puts $stream [join $lines "\n"]
close $stream
puts "bump_sources: wrote $output_file"
