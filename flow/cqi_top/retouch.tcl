# Second pass of the last repair, on the extracted wires of the first (flow/cqi_top/touch.tcl)
#
# The first pass (flow of 2fef148) closed hold on its own routes (shift +17.4 ps at SS, +6.3 ps at
# FF, func +3.9 ps at FF) but left setup at -19.7 ps at SS in func and capture and one pin over the
# slew limit. Its view before routing read setup +13.9 ps: the new routes took 31.6 ps from the
# net behind u_job_control/place10274 alone (86.6 ps to 118.2 ps of stage delay), on the path from
# u_core_bridge/reg_addr[3] to u_job_control/reg_rdata[25], and left the g_subband[4] accumulators
# at -10.8 ps. The slew pin is a hold buffer that the first pass put in front of a repeater halfway
# along a slice's scan feed, at the end of a 217 um wire. This pass runs the same steps as the first
# on its routes, with slew and capacitance repair first and a 25 ps setup margin, and tries
# rebuffering before it falls back to sizing alone.

source flow/cqi_top/modes.tcl
source flow/cqi_top/hold.tcl
source flow/cqi_top/skew.tcl
open_stage 5_touch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-$max_layer -clock M5-$max_layer

# Extract the second repair's routes into every scene and time the sign-off modes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set routed_spef $level_dir/5_retouch_routed.spef
write_spef $routed_spef
read_mode_spef $routed_spef
read_modes
report_modes 5_retouch_before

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
set extracted [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set extracted [$net getName] [llength [$net getITerms]]
  }
}
# Legalize once first: insert_buffer places each new buffer through the detailed placer, which
# stops with a floating-point exception until it has run in the session
detailed_placement
global_route -start_incremental

# Nets whose extracted wire no longer holds: those of every new cell, and those that lost pins
# A resized cell keeps its place and its nets keep their wires, so they keep the extracted wire too.
# On the second run of this stage the placement estimate of one such net, from an upsized repeater
# to a slice's scan input, read 1,687 ps of slew and 559 ps of wire delay on a net that the
# extracted wire met with margin.
proc changed_nets {} {
  global block before extracted
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $extracted $name] && [dict get $extracted $name] != [llength [$net getITerms]]} {
      dict set nets $name 1
    }
  }
  return [dict keys $nets]
}

# Build the view again: placement estimates for the changed nets, extracted wires for the rest
proc rebuild_view {stage} {
  global level_dir routed_spef extracted
  set changed [changed_nets]
  set listing [open $level_dir/5_retouch_changed_nets.txt w]
  set known 0
  foreach name $changed {
    if {[dict exists $extracted $name]} {
      puts $listing $name
      incr known
    }
  }
  close $listing
  exec python3 flow/cqi_top/spef_drop.py $routed_spef $level_dir/5_retouch_changed_nets.txt \
    $level_dir/5_retouch_hybrid.spef
  estimate_parasitics -placement
  read_mode_spef $level_dir/5_retouch_hybrid.spef
  sta::delays_invalid
  puts "View [expr {$stage eq "" ? "built again" : $stage}]: [llength $changed] changed nets estimated ($known of them extracted before)"
  if {$stage ne ""} {
    report_modes $stage
  }
}
rebuild_view ""
report_modes 5_retouch_hybrid

# Slew and capacitance with margins, since the new repeaters' wires are estimated
repair_design -slew_margin 15 -cap_margin 10
rebuild_view 5_retouch_design

# Setup with a 25 ps margin for the new routes (the first pass's routes took up to 33.6 ps)
# Rebuffering first; the first pass's first run stopped in it (RSZ-0074, no tree from the global
# routes for one net), so sizing, pin swaps and cloning follow alone where it stops.
if {[catch {repair_timing -setup -setup_margin 25 -repair_tns 100 -max_passes 20 -skip_buffer_removal} message]} {
  puts "Setup repair with rebuffering stopped: $message"
  rebuild_view ""
  if {[catch {repair_timing -setup -setup_margin 25 -repair_tns 100 -max_passes 20 -skip_buffer_removal \
    -skip_buffering} message]} {
    puts "Setup repair stopped: $message"
  }
}
report_modes 5_retouch_setup_left

# Split the long feeds of slice inputs that end setup paths under the margin
# The scan inputs enter at the middle of the die's south edge and run to the slices' pins from a
# repeater there: on the second repair's routes, 434 um (M4 and M3, 91.6 fF) to u_slice_0/scan_in[2]
# read 1,687 ps of slew and 559 ps of wire delay at the pin, -2.5 ps of setup in func after setup
# repair. Setup repair does not split them, since the slice view gives its pins no slew limit. A
# two-pin net from a cell to a slice pin longer than span takes a repeater halfway, on the spine's
# side of the slice pin.
proc split_slice_feeds {margin span prefix} {
  global block dbu
  set core [$block getCoreArea]
  set spine_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
  set names {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin] {
    lappend names [get_full_name [$end pin]]
  }
  set added 0
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [$pin is_top_level_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x1 y1
    lassign [$iterm getAvgXY] found x2 y2
    set length [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
    if {$length <= $span} {
      continue
    }
    set x [expr {($x1 + $x2) / 2.0 / $dbu}]
    set y [expr {$y2 / double($dbu)}]
    set y [expr {$y < $spine_y ? $y + 2.0 : $y - 2.0}]
    incr added
    puts [format "Slice feed %s: %.0f um from %s, repeater at (%.1f, %.1f)" $name $length \
      [[$driver getInst] getName] $x $y]
    insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_R -location [list $x $y] \
      -buffer_name ${prefix}_feed_$added -net_name ${prefix}_feed_net_$added
  }
  puts "Slice feeds split: $added"
}
split_slice_feeds 25 250 retouch
rebuild_view 5_retouch_setup

# Useful skew at the capture registers that setup repair leaves, with the view built again after
# each round
skew_capture 25 10 retouch 3 {rebuild_view ""}
rebuild_view 5_retouch_skew

# Hold with a margin, keeping setup slack above 20 ps
if {[catch {repair_timing -hold -hold_margin 12 -setup_margin 20 -max_buffer_percent 2} message]} {
  puts "Hold repair stopped: $message"
}
report_modes 5_retouch_hold_left
rebuild_view 5_retouch_hold

# Delay chains at the endpoints that hold repair leaves, and in front of slice inputs
if {[catch {mend_hold 8 retouch_hold ""} message]} {
  puts "Hold chains stopped: $message"
}
rebuild_view ""
slice_input_hold 40 retouch_slice
rebuild_view 5_retouch_chains

# Give back the setup that the hold steps took, where the clock can
skew_capture 15 10 retouch_late 2 {rebuild_view ""}
rebuild_view 5_retouch_repaired

# Free the resized cells, so that legalization can move them off the locked neighbours that an
# upsized cell overlaps
set resized 0
foreach inst $locked {
  if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "Resized cells freed for legalization: $resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "Added or changed $changed cells"

# Drop every signal wire, keep the guides and route again
# A detailed route over kept wires with only the changed nets dropped (a trial on the second
# repair's database with three nets dropped) read 71,514 markers at a tenth of its first pass and
# 394,312 at a fifth, so every net is routed again along its guides, as in the ECO stage.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/5_retouch_congestion.rpt
detailed_route -output_drc $report_dir/5_retouch_drc.rpt -save_guide_updates -verbose 1
source $::env(FLOW_SCRIPTS)/supply_check.tcl
source flow/cqi_top/port_nets.tcl
save_stage 5_retouch

# Time the modes on the new routes, as sign-off will read them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_retouch_final.spef
read_mode_spef $level_dir/5_retouch_final.spef
report_modes 5_retouch_routed
