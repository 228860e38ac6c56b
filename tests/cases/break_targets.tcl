# Broken slice for the target checks

read_db $::env(GOOD_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(BREAK) {
  slvt {
    # Swap every LVT and RVT cell that has an SLVT twin
    set swapped 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || ![regsub {_(L|R)$} [$master getName] _SL twin_name]} {
        continue
      }
      set twin [$db findMaster $twin_name]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
      }
    }
    puts "Swapped $swapped cells to SLVT"
  }
  hold_buffers {
    # Add unplaced BUFx2 cells named as hold buffers, 15% of the cell area
    set buffer [$db findMaster BUFx2_ASAP7_75t_R]
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set count [expr {int(ceil(0.15 * $cell_area / ([$buffer getWidth] * [$buffer getHeight])))}]
    set added 0
    for {set n 900000} {$added < $count} {incr n} {
      if {[$block findInst hold$n] eq "NULL"} {
        odb::dbInst_create $block $buffer hold$n
        incr added
      }
    }
    puts "Added $added hold buffers"
  }
  named_delays {
    # Add unplaced BUFx2 cells named as the flow's own hold chains and slice-input delays, 15% of
    # the cell area, half of each kind
    set buffer [$db findMaster BUFx2_ASAP7_75t_R]
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set count [expr {int(ceil(0.15 * $cell_area / ([$buffer getWidth] * [$buffer getHeight])))}]
    for {set n 1} {$n <= $count} {incr n} {
      set name [expr {$n % 2 ? "touch_hold_delay_$n" : "retouch_slice_delay_$n"}]
      odb::dbInst_create $block $buffer $name
    }
    puts "Added $count delay buffers named as hold chains"
  }
  narrow_core {
    # Narrow the die and core by 15%, as a floorplan from a wrong core width would be
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set cut [expr {int(0.15 * [$core dx])}]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] - $cut}] [$die yMax]]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] - $cut}] [$core yMax]]
    puts [format "Narrowed the core by %.3f um" [expr {double($cut) / $dbu}]]
  }
}
write_db $::env(BAD_ODB)
