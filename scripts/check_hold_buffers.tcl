# Hold buffer area check

set limit_pct 10.0
set slice_odb build/flow/cqi_slice/4_place.odb
set top_odb build/flow/cqi_top/4_place.odb
if {[info exists ::env(SLICE_ODB)]} {
  set slice_odb $::env(SLICE_ODB)
}
if {[info exists ::env(TOP_ODB)]} {
  set top_odb $::env(TOP_ODB)
}

set misses 0

# Measure the hold buffers of one level
# repair_timing -hold names every buffer that it inserts hold<n>. The top's own hold chains are
# named <stage>_hold_delay_<n> (cts_hold, eco_hold, mend_hold, touch_hold, retouch_hold,
# polish_hold), and the delay in front of slice inputs <stage>_slice_delay_<n>, so the buffers are
# found by name. Until the flow of 3b84612 only hold<n> and cts_hold_delay_<n> were counted, which
# left out 114 buffers (8.3 um2) of that top. Delay buffers on clock pins (useful skew, the
# trunk's balance) are clock buffers and not counted. Macros, well taps and fillers are not
# counted as standard-cell area.
proc check_level {level path} {
  global limit_pct misses areas
  puts "Reading $path as $level"
  if {![file exists $path]} {
    puts "FAIL $level no database at $path"
    incr misses
    return
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "FAIL $level could not read $path: $message"
    incr misses
    odb::dbDatabase_destroy $db
    return
  }
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)(hold[0-9]+|[a-z_]*hold_delay_[0-9]+|[a-z_]*slice_delay_[0-9]+)$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
      dict incr masters [$master getName]
    }
  }
  odb::dbDatabase_destroy $db

  set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
  set ok [expr {$cell_area > 0 && $share < $limit_pct}]
  puts [format "%-4s %-6s %6d hold buffers  %8.1f of %9.1f um2 of cells  %5.2f%%  (under %.0f%%)" \
    [expr {$ok ? "PASS" : "FAIL"}] $level $hold_count $hold_area $cell_area $share $limit_pct]
  if {$hold_count > 0} {
    puts "     $level masters: $masters"
  } elseif {[regexp {^[1-4]_} [file tail $path]]} {
    puts "NOTE $level has no hold buffers: hold is repaired from clock tree synthesis on, and this database is earlier"
  } else {
    puts "NOTE $level has no hold buffers: repair_timing -hold inserted none in this database"
  }
  if {!$ok} {
    incr misses
  }
  dict set areas $level [list $hold_area $cell_area]
}

# The whole block: the top and its eight slices
set areas [dict create]
check_level slice $slice_odb
check_level top $top_odb
if {[dict exists $areas slice] && [dict exists $areas top]} {
  lassign [dict get $areas slice] slice_hold slice_cells
  lassign [dict get $areas top] top_hold top_cells
  set block_hold [expr {$top_hold + 8 * $slice_hold}]
  set block_cells [expr {$top_cells + 8 * $slice_cells}]
  set share [expr {100.0 * $block_hold / $block_cells}]
  set ok [expr {$share < $limit_pct}]
  puts [format "%-4s %-6s %8.1f of %9.1f um2 of cells (top and 8 slices)  %5.2f%%  (under %.0f%%)" \
    [expr {$ok ? "PASS" : "FAIL"}] block $block_hold $block_cells $share $limit_pct]
  if {!$ok} {
    incr misses
  }
} else {
  puts "FAIL block not measured: a level could not be read"
  incr misses
}

if {$misses > 0} {
  puts "check_hold_buffers: $misses misses"
  exit 1
}
puts "check_hold_buffers: every level under the limit"
