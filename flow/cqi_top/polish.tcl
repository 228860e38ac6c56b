# Last repair on the extracted routes of the second pass; the route follows in a session of its own
#
# This stage repairs and saves the placed, globally routed top without signal wires (5_polish_placed);
# flow/cqi_top/polish_route.tcl routes every net along the saved guides (5_polish). Runs and their
# results: runs/top_polish.rst.
#
# The second pass (flow/cqi_top/retouch.tcl) left setup at -12.3 ps at SS in func and capture at
# sign-off, u_mi_combine/word_address[0] to the g_subband[12] accumulators, which are the
# earliest-clocked registers of the top. Its repairs had worked to a 25 ps margin on estimated
# wires, and its full route moved single paths by up to 34 ps. This stage repairs on the second
# pass's extracted wires, reading the SPEF that the second pass wrote from its saved routes, and
# estimates only the nets that it changes, with a 15 ps margin.
#
# The stage first tried to keep the wires of every unchanged net and route only the changed ones.
# That route stopped on pins without an access point (DRT-1231), and the routes that the router
# read back from the second pass carried 545 markers at u_cqi_select's gated clock nets; every
# signal net is now routed again, as in every earlier repair stage.

# The stage also keeps the clock spread that the own clock-tree check allows (94 ps over the top's
# registers in each mode and corner). The second pass's routes read 98.0 ps in shift at FF: a
# lockup latch 19 ps before every other register, and u_mi_combine/subband_value[0], whose three
# stacked useful-skew buffers put it 8.5 ps after the next register. Useful skew is now bounded by
# that window, and the two ends are pulled in where their slack allows.
#
# Broadcast paths into slices 3 and 7 (u_ce_distribute/ce_data[79] to link_data[79]) pass in the
# slice views and miss by up to 8.4 ps in flat timing. Repair therefore reads 20 ps more setup
# uncertainty at the slices' clock pins in func and capture, in this session only.

source flow/cqi_top/modes.tcl
source flow/cqi_top/hold.tcl
source flow/cqi_top/skew.tcl
open_stage 5_retouch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-$max_layer -clock M5-$max_layer

# Time the sign-off modes on the second pass's extracted routes
set routed_spef $level_dir/5_retouch_final.spef
read_mode_spef $routed_spef
read_modes
report_modes 5_polish_before

# Lock every placed cell, so that only new and resized cells move
# The locked cells are kept by name: this stage destroys cells, and a new cell can take a destroyed
# one's handle (a first run stopped on it).
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
# Each net's pins, to find the nets that changed: a removed buffer's input net can end with as many
# pins as it had, on other cells
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set extracted [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set extracted [$net getName] [net_signature $net]
  }
}
# Legalize once first: insert_buffer places each new buffer through the detailed placer, which
# stops with a floating-point exception until it has run in the session
detailed_placement
global_route -start_incremental

# Nets whose extracted wire no longer holds: those of every new cell, and those whose pins changed.
# A resized cell keeps its place, so for timing its nets keep their extracted wires.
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
    if {[dict exists $extracted $name] && [dict get $extracted $name] ne [net_signature $net]} {
      dict set nets $name 1
    }
  }
  return [dict keys $nets]
}

# Build the view again: placement estimates for the changed nets, extracted wires for the rest
proc rebuild_view {stage} {
  global level_dir routed_spef extracted
  set changed [changed_nets]
  set listing [open $level_dir/5_polish_changed_nets.txt w]
  set known 0
  foreach name $changed {
    if {[dict exists $extracted $name]} {
      puts $listing $name
      incr known
    }
  }
  close $listing
  exec python3 flow/cqi_top/spef_drop.py $routed_spef $level_dir/5_polish_changed_nets.txt \
    $level_dir/5_polish_hybrid.spef
  estimate_parasitics -placement
  read_mode_spef $level_dir/5_polish_hybrid.spef
  sta::delays_invalid
  puts "View [expr {$stage eq "" ? "built again" : $stage}]: [llength $changed] changed nets estimated ($known of them extracted before)"
  if {$stage ne ""} {
    report_modes $stage
  }
}

# Clock arrival window of the top's registers
# Returns {window arrivals}: window maps {clock scene} to {earliest latest mean} in ps, arrivals maps
# a register's clock pin to {clock scene} and its arrival in ps. The arrival is the one that the
# own clock-tree check reads: the latency of the active edge, midway between early and late, with
# the slices left out.
proc clock_window {label} {
  set window [dict create]
  set arrivals [dict create]
  set sums [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin by_scene} $pins {
      set name [get_full_name $pin]
      dict for {scene time} $by_scene {
        set ps [expr {$time * 1e12}]
        set key [list $clock $scene]
        dict set arrivals $name $key $ps
        if {[dict exists $window $key]} {
          lassign [dict get $window $key] low high
          dict set window $key [list [expr {min($low, $ps)}] [expr {max($high, $ps)}]]
        } else {
          dict set window $key [list $ps $ps]
        }
        dict lappend sums $key $ps
      }
    }
  }
  dict for {key range} $window {
    set values [dict get $sums $key]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lassign $range low high
    dict set window $key [list $low $high $mean]
    puts [format "Clock window %s %-10s %-14s %5d registers %7.1f to %7.1f ps, spread %5.1f ps, mean %7.1f ps" \
      $label [lindex $key 0] [lindex $key 1] [llength $values] $low $high [expr {$high - $low}] $mean]
  }
  return [list $window $arrivals]
}

# The spread that this stage keeps, under the own check's 94 ps
set spread_limit 82.0
# Added clock delay of one BUFx2 at a register pin, counted high: 30 ps at the slow corner, 20 at
# the fast one (mend_skew_119310 read 27.6 ps at SS with the 5% derate)
proc buffer_step {scene} {
  return [expr {[string match *fast $scene] ? 20.0 : 30.0}]
}

# Worst setup slack at a register's outputs, and worst hold slack there
proc output_slacks {inst} {
  set setup 1e30
  set hold 1e30
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set member [$iterator next]
    if {[$member is_driver]} {
      set setup [expr {min($setup, [get_property $member slack_max])}]
      set hold [expr {min($hold, [get_property $member slack_min])}]
    }
  }
  $iterator finish
  return [list $setup $hold]
}

# Pin of an instance by port name, or empty
proc inst_pin {inst port} {
  set found ""
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set member [$iterator next]
    if {[$member port_name] eq $port} {
      set found $member
    }
  }
  $iterator finish
  return $found
}

# Take off the useful-skew buffer at registers that sit above the window's top
# A register's clock pin that a *_skew_* buffer drives alone goes back onto the buffer's input net,
# when its D input keeps setup slack and its outputs keep hold slack after the earlier clock, each
# counted at one buffer step. (A first run of this stage counted 40 ps at the slow corner and kept
# all 25 late registers, u_mi_combine/subband_value[0] among them with 51.2 ps of D setup slack.)
proc trim_late {window arrivals margin hold_margin} {
  global block spread_limit
  set removed 0
  dict for {pin_name by_key} $arrivals {
    set over 0
    dict for {key ps} $by_key {
      lassign [dict get $window $key] low high
      if {$ps > $low + $spread_limit} {
        set over 1
      }
    }
    if {!$over} {
      continue
    }
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match *_skew_* [$driver getName]] || [llength [$net getITerms]] != 2} {
      puts "Late register $pin_name: no useful-skew buffer of its own, kept"
      continue
    }
    set inst [[sta::find_pin $pin_name] instance]
    set data [inst_pin $inst D]
    set d_setup [expr {$data eq "" ? 1e30 : [get_property $data slack_max]}]
    lassign [output_slacks $inst] out_setup out_hold
    if {$d_setup - [buffer_step slow] < $margin || $out_hold - [buffer_step fast] < $hold_margin} {
      puts [format "Late register %s: buffer %s kept (D %.1f ps setup, outputs %.1f ps hold)" $pin_name \
        [$driver getName] $d_setup $out_hold]
      continue
    }
    set input [[$driver findITerm A] getNet]
    puts [format "Late register %s: buffer %s taken off (D %.1f ps setup, outputs %.1f ps hold)" $pin_name \
      [$driver getName] $d_setup $out_hold]
    $iterm disconnect
    $iterm connect $input
    foreach other [$driver getITerms] {
      $other disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  puts "Useful-skew buffers taken off late registers: $removed"
}

# Delay the clock of registers that sit below the window's bottom by one BUFx2
# when their outputs keep setup slack and their D input keeps hold slack from other registers
# Only a few stragglers are lifted: with more than max_count under the bottom, the window's top is
# the register to move, and none is delayed.
proc lift_early {window arrivals margin hold_margin prefix max_count} {
  global block dbu spread_limit
  set added 0
  set stragglers [dict create]
  dict for {pin_name by_key} $arrivals {
    set under 0
    set room 1
    dict for {key ps} $by_key {
      lassign [dict get $window $key] low high
      if {$ps < $high - $spread_limit} {
        set under 1
      }
      if {$ps + [buffer_step [lindex $key 1]] > $low + $spread_limit} {
        set room 0
      }
    }
    if {$under} {
      dict set stragglers $pin_name $room
    }
  }
  if {[dict size $stragglers] > $max_count} {
    puts "Early registers: [dict size $stragglers] under the window's bottom, more than $max_count; none delayed"
    return
  }
  dict for {pin_name room} $stragglers {
    set pin [sta::find_pin $pin_name]
    set inst [$pin instance]
    set inst_name [get_full_name $inst]
    set data [inst_pin $inst D]
    set d_hold [expr {$data eq "" ? 1e30 : [foreign_hold $data $inst_name]}]
    lassign [output_slacks $inst] out_setup out_hold
    if {!$room || $out_setup - 40.0 < $margin || $d_hold - 20.0 < $hold_margin} {
      puts [format "Early register %s: not delayed (room %d, outputs %.1f ps setup, D %.1f ps hold from others)" \
        $pin_name $room $out_setup $d_hold]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    incr added
    puts [format "Early register %s: delayed (outputs %.1f ps setup, D %.1f ps hold from others)" $pin_name \
      $out_setup $d_hold]
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_lift_$added -net_name ${prefix}_lift_net_$added
  }
  puts "Early registers delayed: $added"
}

# Useful skew at the capture registers under margin, inside the window
# As skew_capture (flow/cqi_top/skew.tcl), but a register takes a buffer only when its arrival
# plus one buffer stays inside the window at every scene.
proc skew_in_window {margin hold_margin prefix rounds} {
  global block dbu spread_limit
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [clock_window ${prefix}_round_$round] window arrivals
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
      set clock_pin [inst_pin $inst CLK]
      set data_pin [inst_pin $inst D]
      if {$clock_pin eq "" || $data_pin eq ""} {
        continue
      }
      set clock_name [get_full_name $clock_pin]
      set room 1
      if {[dict exists $arrivals $clock_name]} {
        dict for {key ps} [dict get $arrivals $clock_name] {
          lassign [dict get $window $key] low high
          if {$ps + [buffer_step [lindex $key 1]] > $low + $spread_limit} {
            set room 0
          }
        }
      }
      lassign [output_slacks $inst] output_slack output_hold
      set input_hold [foreign_hold $data_pin $inst_name]
      if {!$room || $output_slack - 40.0 < $margin || $input_hold - 25.0 < $hold_margin} {
        incr refused
        puts [format "Skew round %d: %s not delayed (room %d, outputs %.1f ps setup, D %.1f ps hold from others)" \
          $round $inst_name $room $output_slack $input_hold]
        continue
      }
      puts [format "Skew round %d: %s delayed (outputs %.1f ps setup, D %.1f ps hold from others)" \
        $round $inst_name $output_slack $input_hold]
      dict set plan $inst_name $clock_name
    }
    puts [format "Skew round %d: %d endpoints under %.1f ps, %d registers delayed, %d refused" $round \
      [llength $names] $margin [dict size $plan] $refused]
    if {[dict size $plan] == 0} {
      break
    }
    dict for {inst_name clock_name} $plan {
      set iterm [sta::sta_to_db_pin [sta::find_pin $clock_name]]
      lassign [$iterm getAvgXY] found x y
      incr added
      if {[catch {insert_buffer -load_pins [sta::find_pin $clock_name] -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_skew_$added -net_name ${prefix}_skew_net_$added} message]} {
        puts "Skew buffer at $clock_name stopped: $message"
      }
    }
    rebuild_view ""
  }
  puts "Added $added useful-skew buffers at register clock pins"
}

rebuild_view ""

# Pull the clock window's ends in
lassign [clock_window before] window arrivals
trim_late $window $arrivals 15 10
rebuild_view ""
lassign [clock_window trimmed] window arrivals
lift_early $window $arrivals 15 10 polish 20
rebuild_view 5_polish_window

# Read the broadcast paths into the slices with the margin that flat timing takes from them
foreach mode {func capture} {
  use_mode $mode
  set_clock_uncertainty -setup 50 [get_pins u_slice_*/core_clk]
}
use_mode shift
rebuild_view 5_polish_slice_margin

# Setup with a 15 ps margin: unchanged nets keep their wires, so the view errs only on new nets
if {[catch {repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 20 -skip_buffer_removal} message]} {
  puts "Setup repair with rebuffering stopped: $message"
  rebuild_view ""
  if {[catch {repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 20 -skip_buffer_removal \
    -skip_buffering} message]} {
    puts "Setup repair stopped: $message"
  }
}
rebuild_view 5_polish_setup

# Useful skew where setup repair leaves endpoints under the margin, inside the window
skew_in_window 15 10 polish 2
rebuild_view 5_polish_skew

# Take off hold buffers that no mode needs any more
# The earlier stages' hold buffers add up to 9.99% of the top's cell area (limit: under 10%), and
# useful skew and the new routes since have left some with hold slack to spare. A buffer goes when
# the worst hold slack at its output, over every mode and corner, is at least min_slack; its loads
# move onto its input net. Chains lose one buffer at a time, since each removal takes slack from
# the rest of its chain, and every slack is read again after the last removal.
proc recover_hold_buffers {min_slack max_count} {
  global block
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {(^|/)(hold[0-9]+|[a-z_]*hold_delay_[0-9]+|[a-z_]*slice_delay_[0-9]+)$} $name]} {
      continue
    }
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$output getNet] getBTerms]] > 0} {
      continue
    }
    set slack [get_property [sta::find_pin $name/Y] slack_min]
    if {$slack >= $min_slack} {
      lappend candidates [list $name $slack]
    }
  }
  puts "Hold buffers with at least $min_slack ps of hold slack at their output: [llength $candidates]"
  set removed 0
  foreach item [lsort -real -decreasing -index 1 $candidates] {
    if {$removed >= $max_count} {
      break
    }
    set name [lindex $item 0]
    set slack [get_property [sta::find_pin $name/Y] slack_min]
    if {$slack < $min_slack} {
      continue
    }
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach load [$output_net getITerms] {
      if {[$load getInst] ne $inst} {
        $load disconnect
        $load connect $input_net
      }
    }
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
  }
  puts "Hold buffers taken off: $removed"
}
recover_hold_buffers 50 200
rebuild_view 5_polish_recovered

# Hold with a small margin, keeping setup slack above 10 ps: every unchanged net keeps its wire
if {[catch {repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 1} message]} {
  puts "Hold repair stopped: $message"
}
rebuild_view 5_polish_hold

# Delay chains at the endpoints that hold repair leaves, and in front of slice inputs
if {[catch {mend_hold 3 polish_hold ""} message]} {
  puts "Hold chains stopped: $message"
}
rebuild_view ""
# With a 15 ps margin: the first runs' 30 ps put a buffer in front of hold18871, whose new input
# net read about 100 ps faster estimated than its extracted wire (u_slice_3/scan_in[0] at -78.1 ps
# in shift at SS)
slice_input_hold 15 polish_slice

# Back to the sign-off's uncertainty for every report from here on
foreach mode {func capture} {
  use_mode $mode
  unset_clock_uncertainty -setup [get_pins u_slice_*/core_clk]
}
use_mode shift
rebuild_view 5_polish_repaired

# Free the resized cells, so that legalization can move them off the locked neighbours that an
# upsized cell overlaps
set resized 0
set kept {}
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lappend kept $inst
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "Resized cells freed for legalization: $resized"
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of the nets that changed: those of new, resized or moved cells, and those whose
# pins changed. Every other net keeps its wire.
set reroute [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $extracted $name] && [dict get $extracted $name] ne [net_signature $net]} {
    dict set reroute $name $net
  }
}
set dropped 0
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "Added, resized or moved cells: $changed_cells; nets to route: [dict size $reroute], wires dropped: $dropped"

global_route -end_incremental -congestion_report_file $report_dir/5_polish_congestion.rpt

# Drop every other signal wire as well: the detailed route runs in a session of its own
# (flow/cqi_top/polish_route.tcl), over every net along the guides saved here.
# Two runs of this stage routed only the changed nets over the kept wires, in this session. Both
# stopped in their third pass on a u_cqi_select pin without an access point (DRT-1231), and the
# full route that followed in the same session ended with 549 markers around u_cqi_select's gated
# clock nets. Trials that routed three nets over the second pass's kept wires in a fresh session
# read 545 markers at the end of their first pass, at the same gated clock nets. Every earlier
# repair stage routed every net again along its guides and ended with none.
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "Further signal wires dropped: $dropped"
source flow/cqi_top/port_nets.tcl
save_stage 5_polish_placed
