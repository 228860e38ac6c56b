# Useful skew at capture registers and hold delay in front of slice inputs
#
# The same procedures as the second repair stage (flow/cqi_top/mend.tcl) defines for itself, kept
# in a file of their own for the last repair stage, so that the second stage's inputs, and with
# them its saved database, stay as they are. A register's clock pin takes a BUFx2 when its own
# outputs keep setup slack after the added clock delay and its D input keeps hold slack from every
# other register; the mend stage's comments give the reasoning and the figures that set the steps.

# Worst hold slack at a D pin over paths that start at other registers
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

# Delay the clock of registers that end setup paths under margin (at most rounds buffers each)
# refresh is a command run after each round's insertions, so that the next round reads the new
# buffers' wires; empty runs nothing.
proc skew_capture {margin hold_margin prefix {rounds 3} {refresh ""}} {
  global block dbu
  set master BUFx2_ASAP7_75t_R
  set slow_step 40.0
  set fast_step 25.0
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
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
    if {$refresh ne ""} {
      uplevel #0 $refresh
    }
  }
  puts "Added $added useful-skew buffers at register clock pins"
}

# Hold delay in front of slice inputs under margin
# The buffers go in front of the buffer that drives the slice pin, at that buffer, so that the
# pin's own long net keeps its wire (mend.tcl gives the figures). Each pin takes at most as many
# buffers as its setup slack allows, counted at slow_step each.
proc slice_input_hold {margin prefix} {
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
