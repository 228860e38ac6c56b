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

# Repair on the extracted wires, with placement estimates for the nets that repair changes
# (the ECO stage explains the mix)
estimate_parasitics -placement
read_mode_spef $level_dir/5_mend_routed.spef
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
# trunk's root. A register whose own outputs have setup slack to spare, and whose inputs have hold
# slack to spare at both corners, takes a buffer at its clock pin. Each round adds at most one
# buffer to a register and times again; a buffer is counted as slow_step at SS against the
# register's output slack and fast_step at FF against its input hold slack.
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
      set output_slack 1e30
      set input_hold 1e30
      set iterator [$inst pin_iterator]
      while {[$iterator has_next]} {
        set member [$iterator next]
        set port [$member port_name]
        if {$port eq "CLK"} {
          set clock_pin [get_full_name $member]
        } elseif {[$member is_driver]} {
          set output_slack [expr {min($output_slack, [get_property $member slack_max])}]
        } else {
          set input_hold [expr {min($input_hold, [get_property $member slack_min])}]
        }
      }
      $iterator finish
      if {$clock_pin eq ""} {
        continue
      }
      if {$output_slack - $slow_step < $margin || $input_hold - $fast_step < $hold_margin} {
        incr refused
        puts [format "Skew round %d: %s not delayed (outputs %.1f ps setup, inputs %.1f ps hold)" \
          $round $inst_name $output_slack $input_hold]
        continue
      }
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
      if {[catch {insert_buffer -net [[$iterm getNet] getName] -load_pins [sta::find_pin $clock_pin] \
        -buffer_cell $master -location $location -buffer_name ${prefix}_skew_$added \
        -net_name ${prefix}_skew_net_$added} message]} {
        puts "Skew buffer at $clock_pin stopped: $message"
      }
    }
  }
  puts "Added $added useful-skew buffers at register clock pins"
}
skew_capture 12 8 mend
report_modes 5_mend_skew

# Hold with a margin, then delay chains at the endpoints that repair leaves (the ECO stage's way)
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 2} message]} {
  puts "Hold repair stopped: $message"
}
source flow/cqi_top/hold.tcl
if {[catch {mend_hold 6 mend_hold ""} message]} {
  puts "Hold chains stopped: $message"
}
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
