# Hold and setup repair on the routed database

source $::env(FLOW_SCRIPTS)/corners.tcl
open_stage 5_route
read_constraints
set block [ord::get_db_block]

# Extract the routed wires into both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_eco_routed.spef
}
report_corners 5_eco_before

# Lock every placed cell, so that only the new buffers move
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair hold with a margin
# The routed slice missed hold by up to 5 ps at the fast corner on input ports whose budget
# counts from a 0 ps minimum delay. The 8 ps margin covers the placement of the new buffers,
# whose wires are estimated here and extracted only after routing.
global_route -start_incremental
repair_timing -hold -hold_margin 8 -max_buffer_percent 2
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the new and changed cells
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "Added or changed $changed cells"

# Drop every signal wire and keep the guides
# An incremental detailed route over the kept wires stopped with connectivity breaks on nets
# that the repair had not touched (runs/slice_scan_routing.rst), so every net is routed again
# along its guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route again
global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt
detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
source $::env(FLOW_SCRIPTS)/supply_check.tcl

save_stage 5_eco
