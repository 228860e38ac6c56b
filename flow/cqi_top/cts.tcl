# Top clock tree

source $::env(FLOW_SCRIPTS)/corners.tcl
open_stage 4_place
read_sdc $::env(SDC_FILE)

# Keep clock wires on M5 to M7
# The slice clock pins hang on branches that cross the die, and on M4 one such branch came out
# of routing 460 ps slower than its estimate.
set_routing_layers -signal M2-$max_layer -clock M5-$max_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach {100 60}

# Fix the clock muxes in place for the builder
# The builder clones a clock gate whose sinks lie far apart, and a clone of a mux takes its
# static select across the die and has no set_disable_inferred_clock_gating. It clones no
# fixed cell. The muxes lose their dont_touch meanwhile, because the builder buffers their pins.
set clock_muxes [get_cells {u_core_clock_mux/* u_fab_clock_mux/*}]
unset_dont_touch $clock_muxes
foreach cell $clock_muxes {
  [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
}

# Free the lockup latches for the builder, which cannot move a dont_touch clock pin (ODB-0370)
set lockups [get_cells scan_lockup_*]
unset_dont_touch $lockups

# Build the tree from BUFx12 cells
# The slices stay on the clock nets, so that the builder counts the insertion delay that their
# views give.
estimate_parasitics -placement
# Clusters of at most 16 sinks within 40 um keep the leaf slew under the 60 ps that sign-off
# allows at the typical corner.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -macro_clustering_max_diameter 30 -repair_clock_nets

foreach cell $clock_muxes {
  [$block findInst [get_full_name $cell]] setPlacementStatus PLACED
}
set_dont_touch $lockups

# Time the built tree, with the port budgets taken from it
read_constraints
detailed_placement -max_displacement $reach
estimate_parasitics -placement
report_corners 5_cts_tree

# Read a slice clock pin's insertion delay from its slow view, midway between early and late
proc slice_insertion {pin} {
  set text [exec cat $::env(SLICE_VIEWS)/cqi_slice_slow.lib]
  set start [string first "pin(\"$pin\")" $text]
  foreach type {min max} {
    regexp -start $start "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" \
      $text -> value($type)
  }
  return [expr {($value(min) + $value(max)) / 2}]
}

# Return the slow-corner arrival of a clock's rising edge at a pin, midway between early and late
proc clock_arrival {pin_name clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

# Return the slow-corner mean arrival of a clock at the registers that another clock also reaches
proc register_mean {clock group_clock} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set total 0.0
  set count 0
  dict for {pin corners} [dict get $latencies $clock] {
    if {[dict exists $latencies $group_clock $pin]} {
      set total [expr {$total + [dict get $corners slow]}]
      incr count
    }
  }
  return [sta::time_sta_ui [expr {$total / $count}]]
}

# Delay clock pins to their targets with chains of buffers, measured at the slow corner
# Each round inserts the buffers that the last round's delay per buffer calls for, the first
# round one a pin, until every pin is within half a buffer of its target.
set delay_master BUFx2_ASAP7_75t_R
set added 0
proc pad_clock_pins {targets} {
  global block dbu delay_master added
  set step 25.0
  for {set round 1} {$round <= 4} {incr round} {
    set before [dict create]
    set inserted [dict create]
    dict for {pin_name item} $targets {
      lassign $item clock target
      set arrival [clock_arrival $pin_name $clock]
      dict set before $pin_name $arrival
      set count [expr {int(round(($target - $arrival) / $step))}]
      if {$round == 1} {
        set count [expr {min($count, 1)}]
      }
      puts [format "Round %d: %s at %.1f ps, target %.1f ps, %d buffers" $round $pin_name $arrival $target \
        [expr {max(0, $count)}]]
      if {$count <= 0} {
        continue
      }
      set pin [sta::sta_to_db_pin [sta::find_pin $pin_name]]
      lassign [$pin getAvgXY] found x y
      set toward [expr {$y > [[$block getDieArea] yMax] / 2 ? -3.0 : 3.0}]
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $toward}]]
      regsub -all {[^A-Za-z0-9]} $pin_name _ label
      for {set i 0} {$i < $count} {incr i} {
        incr added
        insert_buffer -load_pins [sta::find_pin $pin_name] -buffer_cell $delay_master \
          -location $location -buffer_name ${label}_delay_$added -net_name ${label}_delay_net_$added
      }
      dict set inserted $pin_name $count
    }
    if {[dict size $inserted] == 0} {
      break
    }
    estimate_parasitics -placement
    set delays {}
    dict for {pin_name count} $inserted {
      set clock [lindex [dict get $targets $pin_name] 0]
      lappend delays [expr {([clock_arrival $pin_name $clock] - [dict get $before $pin_name]) / $count}]
    }
    set step [expr {max(5.0, [tcl::mathop::+ {*}$delays] / [llength $delays])}]
    puts [format "Round %d: %.1f ps a buffer" $round $step]
  }
  dict for {pin_name item} $targets {
    lassign $item clock target
    puts [format "%s: %.1f ps on %s, target %.1f ps" $pin_name [clock_arrival $pin_name $clock] $clock $target]
  }
}

# Balance the core registers' tree by delaying its early branches
# The builder left the top's registers spread over about 220 ps along the 850 um spine, the
# west strip early and the centre late. Each leaf buffer's registers should see the latest
# leaf's mean arrival. The delay goes as high in the tree as every leaf below a buffer allows,
# so that a branch that is early as a whole takes one chain.
proc pin_driver {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects [get_nets [get_full_name $net]] -filter "direction == output"] {
    return [$driver instance]
  }
  return ""
}

# Name an instance as find_pin wants it, with its brackets escaped
proc timer_name {inst} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} [get_full_name $inst]]
}

proc is_buffer {inst} {
  return [expr {$inst ne "" && [string match BUF* [get_property $inst ref_name]]}]
}

# Return the buffer that drives a tree buffer, by the names that the timer uses
proc tree_parent {name} {
  set input [sta::find_pin $name/A]
  if {$input eq "NULL" || $input eq ""} {
    return ""
  }
  set driver [pin_driver $input]
  if {![is_buffer $driver]} {
    return ""
  }
  return [timer_name $driver]
}

proc balance_tree {clock} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]

  # Group the registers by the buffer that drives their clock pin
  set leaf_times [dict create]
  dict for {pin corners} $latencies {
    set driver [pin_driver $pin]
    if {![is_buffer $driver]} {
      continue
    }
    dict lappend leaf_times [timer_name $driver] [expr {[dict get $corners slow] * 1e12}]
  }

  # Ask each leaf for the gap between its mean and the latest leaf's mean
  set target 0.0
  set leaf_mean [dict create]
  dict for {name times} $leaf_times {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set leaf_mean $name $mean
    set target [expr {max($target, $mean)}]
  }
  set want [dict create]
  dict for {name mean} $leaf_mean {
    set gap [expr {$target - $mean}]
    set key $name
    while {$key ne ""} {
      if {![dict exists $want $key] || [dict get $want $key] > $gap} {
        dict set want $key $gap
      }
      set key [tree_parent $key]
    }
  }
  puts [format "%s: %d leaf buffers, latest leaf mean %.1f ps" $clock [dict size $leaf_mean] $target]

  # Give each buffer the part of its gap that its parent does not already give
  set targets [dict create]
  set chains 0
  dict for {name gap} $want {
    set parent [tree_parent $name]
    set above [expr {$parent eq "" ? 0.0 : [dict get $want $parent]}]
    set delay [expr {$gap - $above}]
    if {$delay < 12.5} {
      continue
    }
    # Aim at the arrival plus the whole gap, since the chains above it move it too
    set pin_name $name/A
    dict set targets $pin_name [list $clock [expr {[clock_arrival $pin_name $clock] + $gap}]]
    incr chains
  }
  puts "$clock: $chains tree buffers to delay"
  pad_clock_pins $targets
}

balance_tree core_clk
estimate_parasitics -placement

# Delay scan_clk0 into the bus clock mux to the core registers' arrival
# In shift, scan_clk0 clocks both muxes, and the bus registers' small tree reached them about
# 300 ps ahead of the core registers, which made hold misses on every bridge path between them.
# The buffers sit on the mux's shift input only, so fab_clk keeps its own tree.
set core_mean [register_mean scan_clk0 core_clk]
set bus_mean [register_mean scan_clk0 fab_clk]
puts [format "scan_clk0: core registers at %.1f ps, bus registers at %.1f ps" $core_mean $bus_mean]
set bus_pin u_fab_clock_mux/_3_/A
set bus_target [expr {[clock_arrival $bus_pin scan_clk0] + $core_mean - $bus_mean}]
pad_clock_pins [dict create $bus_pin [list scan_clk0 $bus_target]]

# Delay each slice's clock pins to the top's mean register arrival, less the slice's own tree
# The builder balances only within one clock net. The shift phases scan_clk1 to scan_clk3 reach
# only slices, while scan_clk0 and core_clk reach the top's registers through its muxes, and the
# builder ignores set_clock_latency on pins.
set phases {0 1 2 3 3 2 1 0}

# Drive each slice clock pin from a buffer beside it
# The long branch wire to a corner slice otherwise reaches its pin with 165 ps of slew.
foreach pin {core_clk scan_clk} {
  for {set slice 0} {$slice < 8} {incr slice} {
    set iterm [$block findITerm u_slice_$slice/$pin]
    lassign [$iterm getAvgXY] found x y
    set toward [expr {$y > [[$block getDieArea] yMax] / 2 ? -2.0 : 2.0}]
    insert_buffer -load_pins [get_pins u_slice_$slice/$pin] \
      -buffer_cell BUFx12_ASAP7_75t_L -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $toward}]] \
      -buffer_name u_slice_${slice}_${pin}_driver -net_name u_slice_${slice}_${pin}_driver_net
  }
}
estimate_parasitics -placement

set targets [dict create]
foreach pin {core_clk scan_clk} top_clock {core_clk scan_clk0} {
  set mean [mean_clock_arrival $top_clock slow]
  set insertion [slice_insertion $pin]
  puts [format "%s: top registers at %.1f ps, slice insertion %.1f ps" $top_clock $mean $insertion]
  for {set slice 0} {$slice < 8} {incr slice} {
    set clock [expr {$pin eq "core_clk" ? "core_clk" : "scan_clk[lindex $phases $slice]"}]
    dict set targets u_slice_$slice/$pin [list $clock [expr {$mean - $insertion}]]
  }
}
pad_clock_pins $targets
puts "Added $added delay buffers on clock pins"

# Hold the clock muxes for repair
set_dont_touch $clock_muxes

detailed_placement -max_displacement $reach
estimate_parasitics -placement
report_corners 5_cts_balanced

# Repair setup, then hold with a margin at both corners
# The 10 ps margin covers the gap between placement estimates and extracted wires. Hold repair
# stops with RSZ-0060 when it reaches its buffer limit, and the endpoints it leaves get delay
# chains of their own, without the margin.
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 15} message]} {
  puts "Hold repair stopped: $message"
}
source flow/cqi_top/hold.tcl
if {[catch {mend_hold 0 cts_hold} message]} {
  puts "Hold chains stopped: $message"
}

# Legalize
detailed_placement -max_displacement $reach
optimize_mirroring
check_placement -verbose
source $::env(FLOW_SCRIPTS)/supply_check.tcl

estimate_parasitics -placement
report_corners 5_cts
save_stage 5_cts
