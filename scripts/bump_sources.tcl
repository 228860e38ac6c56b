# Top bump feed points

set odb_file [expr {[info exists ::env(BUMP_ODB)] ? $::env(BUMP_ODB) : "build/flow/cqi_top/3_pdn.odb"}]
set output_file [expr {[info exists ::env(BUMP_SOURCES)] ? $::env(BUMP_SOURCES) : "signoff/power/cqi_top_bumps.toml"}]

# Read the top's power grid
puts "bump_sources: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Take the centre of each M9 pin of VDD and VSS
# The grid stage cuts one pin from every strap of a bump's own net under its 16 um square, so each
# centre lies on a strap under a bump.
set lines [list "# Top bump feed points" \
  "# Written by make bump-sources from the M9 bump pins of the top's power grid" \
  [format "# Die %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
  "" "\[power.sources\]"]
foreach net_name {VDD VSS} {
  set points {}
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
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
      lappend points [list $y $x]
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
  puts "bump_sources: $net_name, [llength $points] points"
}

# Write the points for signoff's [power] table
set stream [open $output_file w]
puts $stream [join $lines "\n"]
close $stream
puts "bump_sources: wrote $output_file"
