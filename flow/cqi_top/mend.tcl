# Second repair on the routed top, on the extracted wires of the first
#
# The ECO stage repairs on placement estimates for the nets that it changes, and sign-off reads
# those nets from their routed wires. In the whole runs on the top of the flow of 8b27b34 that gap
# left setup at -33.8 ps (func and capture, SS), hold at -65.0 ps on scan_in[25] into a slice in
# shift, and 12 pins over the slew limit, most at repeaters that the ECO added. This stage extracts
# the ECO's routed wires, so that every net that the ECO changed is now timed as routed, repairs
# again with margins, and routes again. The clock is not balanced again: the trunk, the taps and
# the slice feeds keep the ECO's wires, and only single registers may take a delay at their clock
# pin (useful skew, below).
#
# The first run of this stage (flow of 2d0f93b, own extraction of its new routes) left setup at -16.5 ps,
# hold at -20.1 ps on the same scan input, and 14 slew pins. The slew pins were all on nets that
# run along the die's south edge over a slice, from a repeater in one channel to a repeater in the
# next (204 um of M2 or M4, 6.4 kOhm and 36 fF, 487 ps of slew): no repeater can sit between, and
# repair put its new ones beside the old. Those nets now go through the spine, where repeaters can
# sit; the useful skew reads hold at D from other registers only; slice inputs get a hold margin.

source flow/cqi_top/modes.tcl
open_stage 5_eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-$max_layer -clock M5-$max_layer

# Extract the ECO's routed wires into every scene and time the sign-off modes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_mend_routed.spef
read_mode_spef $level_dir/5_mend_routed.spef
read_modes
report_modes 5_mend_before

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
# Legalize once first: insert_buffer places each new buffer through the detailed placer, which
# stops with a floating-point exception until it has run in the session
detailed_placement
global_route -start_incremental

# Send the nets that run over a slice along the die's edge through the spine
# A two-pin net between two cells that both sit outside the spine's height, more than 60 um apart,
# crosses a slice where no repeater can be placed. Both its cells move to the spine's edge in
# their own channels, so that the net runs along the spine, where repair can buffer it, and the
# nets before and after it run up and down the channels.
proc spine_detours {} {
  global block dbu
  set core [$block getCoreArea]
  set slice_height [expr {[[[ord::get_db] findMaster cqi_slice] getHeight] / double($dbu)}]
  set south_top [expr {[$core yMin] / double($dbu) + $slice_height}]
  set north_bottom [expr {[$core yMax] / double($dbu) - $slice_height}]
  set moves [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} {
      continue
    }
    set points {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend points [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm
    }
    lassign $points x1 y1 a x2 y2 b
    set outside [expr {($y1 < $south_top - 1 && $y2 < $south_top - 1) || ($y1 > $north_bottom + 1 && $y2 > $north_bottom + 1)}]
    if {!$outside || abs($x1 - $x2) <= 60.0 || [[[$a getInst] getMaster] isBlock] || [[[$b getInst] getMaster] isBlock]} {
      continue
    }
    set edge [expr {$y1 < $south_top ? $south_top + 1.0 : $north_bottom - 1.0}]
    foreach iterm [list $a $b] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        continue
      }
      lassign [$inst getLocation] x y
      dict set moves [$inst getName] [list $inst [expr {double($x) / $dbu}] $edge]
    }
    puts [format "Detour: %s from (%.1f, %.1f) to (%.1f, %.1f) through the spine" [$net getName] $x1 $y1 $x2 $y2]
    lappend ::detour_midpoints [list [$net getName] [expr {($x1 + $x2) / 2.0}] $edge]
  }
  set nets [dict create]
  dict for {name item} $moves {
    lassign $item inst x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  puts "Detours: [dict size $moves] cells moved to the spine's edge, [dict size $nets] nets to estimate"
  return [dict keys $nets]
}
set detour_midpoints {}
set detour_nets [spine_detours]
detailed_placement
check_placement -verbose

# Put a repeater halfway along each detour
# Placement estimates read such a net as 260 ps of slew, and the extracted wire of the same length
# and layer resistance as 487 ps, so repair would not split it (the first run of this stage).
set midpoint_buffers 0
foreach item $detour_midpoints {
  lassign $item name x y
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {![string match BUF* $driver]} {
    set driver BUFx12f_ASAP7_75t_R
  }
  incr midpoint_buffers
  insert_buffer -net $name -buffer_cell $driver -location [list $x $y] \
    -buffer_name mend_detour_$midpoint_buffers -net_name mend_detour_net_$midpoint_buffers
}
puts "Detour repeaters placed: $midpoint_buffers"

# Repair on the extracted wires, with placement estimates for the nets that repair changes
# (the ECO stage explains the mix) and for the nets of the moved cells, whose extracted wires no
# longer exist
set listing [open $level_dir/5_mend_detour_nets.txt w]
puts $listing [join $detour_nets \n]
close $listing
exec python3 flow/cqi_top/spef_drop.py $level_dir/5_mend_routed.spef $level_dir/5_mend_detour_nets.txt \
  $level_dir/5_mend_hybrid.spef
estimate_parasitics -placement
read_mode_spef $level_dir/5_mend_hybrid.spef
report_modes 5_mend_hybrid

# Slew and capacitance with margins, since the new repeaters' wires are estimated
repair_design -slew_margin 15 -cap_margin 10

# Setup with a margin for the gap between estimate and routed wire (17 ps on the ECO stage's
# worst path of the flow of 8b27b34: -16.7 ps in its own view, -33.8 ps in sign-off)
repair_timing -setup -setup_margin 12 -repair_tns 100 -max_passes 20 -skip_buffer_removal
report_modes 5_mend_setup

# Useful skew at the capture registers that setup repair leaves
# The worst paths that repair leaves end at registers whose clock comes early: in the whole runs
# on the flow of 8b27b34 the capture clock of u_job_control/reg_rdata[25] arrived 102 ps before the
# launch clock of u_core_bridge/reg_addr[3], most of it the 5% derate on two taps that part at the
# trunk's root. A register whose own outputs have setup slack to spare, and whose D input has hold
# slack to spare at both corners from every other register, takes a buffer at its clock pin. A
# path from the register back to its own D moves with both of its ends and keeps its hold slack.
# The SI and SE inputs are left to the hold repair after this step: their paths are shift paths
# with setup slack to spare. Each round adds at most one buffer to a register and times again; a
# buffer is counted as slow_step at SS against the output slack and fast_step at FF against the
# D input's hold slack.
proc foreign_hold {pin inst_name} {
  set worst 1e30
  set last 1e30
  foreach end [find_timing_paths -path_delay min -to $pin -group_path_count 20 -endpoint_path_count 20] {
    set slack [get_property $end slack]
    set last $slack
    if {[get_full_name [[get_property $end startpoint] instance]] ne $inst_name} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  # Paths not listed have at least the last listed slack
  return [expr {min($worst, $last)}]
}

proc skew_capture {margin hold_margin prefix} {
  global block dbu
  set master BUFx2_ASAP7_75t_R
  set slow_step 40.0
  set fast_step 25.0
  set added 0
  for {set round 1} {$round <= 3} {incr round} {
    # Collect names first: reading a pin's slack times again and frees the path objects
    set names {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
      lappend names [get_full_name [$end pin]]
    }
    set plan [dict create]
    set refused 0
    foreach name $names {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set inst [$pin instance]
      set inst_name [get_full_name $inst]
      if {[dict exists $plan $inst_name]} {
        continue
      }
      set db_master [[sta::sta_to_db_inst $inst] getMaster]
      if {[$db_master isBlock] || ![string match *DF* [$db_master getName]]} {
        continue
      }
      set clock_pin ""
      set data_pin ""
      set output_slack 1e30
      set iterator [$inst pin_iterator]
      while {[$iterator has_next]} {
        set member [$iterator next]
        set port [$member port_name]
        if {$port eq "CLK"} {
          set clock_pin [get_full_name $member]
        } elseif {$port eq "D"} {
          set data_pin [get_full_name $member]
        } elseif {[$member is_driver]} {
          set output_slack [expr {min($output_slack, [get_property $member slack_max])}]
        }
      }
      $iterator finish
      if {$clock_pin eq "" || $data_pin eq ""} {
        continue
      }
      set input_hold [foreign_hold [sta::find_pin $data_pin] $inst_name]
      if {$output_slack - $slow_step < $margin || $input_hold - $fast_step < $hold_margin} {
        incr refused
        puts [format "Skew round %d: %s not delayed (outputs %.1f ps setup, D %.1f ps hold from others)" \
          $round $inst_name $output_slack $input_hold]
        continue
      }
      puts [format "Skew round %d: %s delayed (outputs %.1f ps setup, D %.1f ps hold from others)" \
        $round $inst_name $output_slack $input_hold]
      dict set plan $inst_name $clock_pin
    }
    puts [format "Skew round %d: %d endpoints under %.1f ps, %d registers delayed, %d refused" $round \
      [llength $names] $margin [dict size $plan] $refused]
    if {[dict size $plan] == 0} {
      break
    }
    dict for {inst_name clock_pin} $plan {
      set iterm [sta::sta_to_db_pin [sta::find_pin $clock_pin]]
      lassign [$iterm getAvgXY] found x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr added
      if {[catch {insert_buffer -load_pins [sta::find_pin $clock_pin] -buffer_cell $master \
        -location $location -buffer_name ${prefix}_skew_$added -net_name ${prefix}_skew_net_$added} message]} {
        puts "Skew buffer at $clock_pin stopped: $message"
      }
    }
  }
  puts "Added $added useful-skew buffers at register clock pins"
}
skew_capture 12 8 mend
# Time again from scratch: on the second run of this stage, after 78 buffers at clock pins, the
# incremental worst slack read -1169 ps in func while every listed path met by 12.1 ps or more
sta::delays_invalid
if {![catch {sta::worst_slack_vertex max} vertex] && $vertex ne "NULL"} {
  puts "Worst setup vertex after the skew step: [get_full_name [$vertex pin]]"
}
report_modes 5_mend_skew

# Hold with a margin, then delay chains at the endpoints that repair leaves (the ECO stage's way)
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 2} message]} {
  puts "Hold repair stopped: $message"
}
source flow/cqi_top/hold.tcl
if {[catch {mend_hold 6 mend_hold ""} message]} {
  puts "Hold chains stopped: $message"
}

# A wider hold margin at the slices' inputs
# On the first run of this stage scan_in[25] into u_slice_4 read +18.6 ps or more in the repair's
# own view and -20.1 ps on the new routes. Each slice input whose hold slack is under the margin
# gets buffers within its setup slack (counted as in mend_hold). They go in front of the buffer
# that drives the slice pin, at that buffer: the pin's own net is a long extracted wire, and on the
# third run of this stage buffers at the pin read 1,092 ps of slew at their inputs, because a new
# load on an extracted net is not in its wire's network.
proc mend_slice_hold {margin prefix} {
  global dbu
  set master BUFx2_ASAP7_75t_R
  set fast_step 20.0
  set slow_step 40.0
  set names {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin] {
    lappend names [get_full_name [$end pin]]
  }
  set added 0
  foreach name $names {
    set pin [sta::find_pin $name]
    if {[$pin is_top_level_port] || ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set count [expr {int(ceil(($margin - $hold) / $fast_step))}]
    set count [expr {min($count, int(floor(($setup - $margin) / $slow_step)))}]
    # Find the buffer that drives the pin and take its input instead
    set target [sta::sta_to_db_pin $pin]
    foreach iterm [[$target getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set target [[$iterm getInst] findITerm A]
      }
    }
    set target_name [[$target getInst] getName]/[[$target getMTerm] getName]
    puts [format "Slice input %s: hold %.1f ps, setup %.1f ps, %d buffers at %s" $name $hold $setup \
      [expr {max($count, 0)}] $target_name]
    lassign [$target getAvgXY] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set i 0} {$i < $count} {incr i} {
      incr added
      if {[catch {insert_buffer -load_pins [sta::find_pin $target_name] -buffer_cell $master \
        -location $location -buffer_name ${prefix}_delay_$added -net_name ${prefix}_delay_net_$added} message]} {
        puts "Hold chain at $target_name stopped: $message"
        break
      }
    }
  }
  puts "Added $added hold delay buffers in front of slice inputs"
}
mend_slice_hold 35 mend_slice
sta::delays_invalid
report_modes 5_mend_repaired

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

# Drop every signal wire, keep the guides and route again (the ECO stage gives the reason)
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/5_mend_congestion.rpt
detailed_route -output_drc $report_dir/5_mend_drc.rpt -save_guide_updates -verbose 1
source $::env(FLOW_SCRIPTS)/supply_check.tcl
source flow/cqi_top/port_nets.tcl
save_stage 5_mend

# Time the modes on the new routes, as sign-off will read them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_mend_final.spef
read_mode_spef $level_dir/5_mend_final.spef
report_modes 5_mend_routed
