# Top repair on the routed database

source $::env(FLOW_SCRIPTS)/corners.tcl
open_stage 5_route
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal M2-$max_layer -clock M5-$max_layer

# Extract the routed wires into both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_eco_routed.spef
}
report_corners 5_eco_before

# Lock every placed cell, so that only new and resized cells move
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair slew, then hold with a small margin
# The clock muxes and lockup latches stay dont_touch from the earlier stages.
global_route -start_incremental
repair_design
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 2} message]} {
  puts "Hold repair stopped: $message"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Collect the nets of new and changed cells
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "Added or changed $changed cells on [dict size $touched] nets"

# Drop the wires of those nets only
# The rest of the top keeps its routing, because routing it all again takes about an hour.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route the changed nets
global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt
detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
source $::env(FLOW_SCRIPTS)/supply_check.tcl

save_stage 5_eco
