# Last repair on the routed top, timed on the extracted wires of the second repair
#
# The second repair stage (flow/cqi_top/mend.tcl) left setup at -11.4 ps (func and capture, SS, the
# g_subband[4] accumulators behind u_mi_combine/word_address[0]) and hold at -20.2 ps on scan_in[25]
# into u_slice_4 in shift (whole runs on the tree of 09e0056). Its own view before routing read
# +2.9 ps and +18.6 ps. The scan-input path shows the gap: hold repair put two buffers on it, which
# add about 50 ps to a path that read -65 ps, yet the view read it above 35 ps. The likely cause is
# that the repair commands estimate again from the placement each net whose cells they try to
# change, and keep that estimate when they take the change back, so that the view no longer holds
# the extracted wire of such a net (here 381 ps of slew at the slice pin on a 52 fF wire, which
# sets the slice view's 186.7 ps hold time). The stage reports the view after each repair both as
# the repair leaves it and built again, which shows how far the two differ.
#
# This stage therefore builds its view again after each step: every net of a new cell takes the
# placement estimate, and every other net its extracted wire from the routes of the second
# repair. Each step reads the slack from that view.

source flow/cqi_top/modes.tcl
source flow/cqi_top/hold.tcl
source flow/cqi_top/skew.tcl
open_stage 5_mend
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-$max_layer -clock M5-$max_layer

# Extract the second repair's routes into every scene and time the sign-off modes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set routed_spef $level_dir/5_touch_routed.spef
write_spef $routed_spef
read_mode_spef $routed_spef
read_modes
report_modes 5_touch_before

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
  set listing [open $level_dir/5_touch_changed_nets.txt w]
  set known 0
  foreach name $changed {
    if {[dict exists $extracted $name]} {
      puts $listing $name
      incr known
    }
  }
  close $listing
  exec python3 flow/cqi_top/spef_drop.py $routed_spef $level_dir/5_touch_changed_nets.txt \
    $level_dir/5_touch_hybrid.spef
  estimate_parasitics -placement
  read_mode_spef $level_dir/5_touch_hybrid.spef
  sta::delays_invalid
  puts "View [expr {$stage eq "" ? "built again" : $stage}]: [llength $changed] changed nets estimated ($known of them extracted before)"
  if {$stage ne ""} {
    report_modes $stage
  }
}
rebuild_view ""
report_modes 5_touch_hybrid

# Setup, with a margin for the new routes (the second repair's routes moved its worst endpoints by
# up to 14 ps)
# Rebuffering is left out: on the first run of this stage it stopped the stage (RSZ-0074, no tree
# from the global routes for the net of u_mi_combine/word_address[0]'s QN, route to 1 of 2 pins).
# Sizing, pin swaps and cloning remain, and the useful-skew step after it.
if {[catch {repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 20 -skip_buffer_removal \
  -skip_buffering} message]} {
  puts "Setup repair stopped: $message"
}
report_modes 5_touch_setup_left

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
split_slice_feeds 15 250 touch
rebuild_view 5_touch_setup

# Useful skew at the capture registers that setup repair leaves, with the view built again after
# each round
skew_capture 15 10 touch 3 {rebuild_view ""}
rebuild_view 5_touch_skew

# Hold with a margin, keeping setup slack above 10 ps
if {[catch {repair_timing -hold -hold_margin 12 -setup_margin 10 -max_buffer_percent 2} message]} {
  puts "Hold repair stopped: $message"
}
report_modes 5_touch_hold_left
rebuild_view 5_touch_hold

# Delay chains at the endpoints that hold repair leaves, and in front of slice inputs
if {[catch {mend_hold 8 touch_hold ""} message]} {
  puts "Hold chains stopped: $message"
}
rebuild_view ""
slice_input_hold 40 touch_slice
rebuild_view 5_touch_chains

# Give back the setup that the hold steps took, where the clock can
skew_capture 10 10 touch_late 2 {rebuild_view ""}
rebuild_view 5_touch_repaired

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
global_route -end_incremental -congestion_report_file $report_dir/5_touch_congestion.rpt
detailed_route -output_drc $report_dir/5_touch_drc.rpt -save_guide_updates -verbose 1
source $::env(FLOW_SCRIPTS)/supply_check.tcl
source flow/cqi_top/port_nets.tcl
save_stage 5_touch

# Time the modes on the new routes, as sign-off will read them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_touch_final.spef
read_mode_spef $level_dir/5_touch_final.spef
report_modes 5_touch_routed
