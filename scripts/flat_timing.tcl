# Flat timing of the block

set out_dir [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "build/own_checks/flat"}]
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$out_dir/cqi_top.v"}]
set slice_netlist [expr {[info exists ::env(SLICE_NETLIST)] ? $::env(SLICE_NETLIST) : "$out_dir/cqi_slice.v"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "build/flow/cqi_top/6_final.spef"}]
set slice_spef [expr {[info exists ::env(SLICE_SPEF)] ? $::env(SLICE_SPEF) : "build/flow/cqi_slice/6_final.spef"}]
set threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]
set modes [expr {[info exists ::env(FLAT_MODES)] ? $::env(FLAT_MODES) : {func shift capture}}]
set corners {slow fast}

# Run each mode in a session of its own, because the SDC picks its mode when it is read
if {![info exists ::env(FLAT_MODE)]} {
  set missing {}
  foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef] {
    if {![file exists $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    puts "FAIL inputs missing: [join $missing {, }]"
    exit 1
  }
  file mkdir $out_dir
  set results [dict create]
  set unclocked [dict create]
  set failed {}
  foreach mode $modes {
    set log $out_dir/$mode.log
    puts "Timing $mode at the slow and fast corners, log $log"
    set start [clock seconds]
    set status [catch {exec env FLAT_MODE=$mode sta -no_init -no_splash -exit -threads $threads [info script] \
      > $log 2>@1}]
    puts [format "  %s took %d s" $mode [expr {[clock seconds] - $start}]]
    set found 0
    foreach line [split [exec cat $log] \n] {
      if {[regexp {^UNCLOCKED (\S+) (\d+) (\d+)$} $line -> run count total]} {
        dict set unclocked $run [list $count $total]
      } elseif {[regexp {^RESULT (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> run corner check wns tns]} {
        dict set results $run $corner $check [list $wns $tns]
        incr found
      }
    }
    if {$status || $found != 2 * [llength $corners]} {
      lappend failed $mode
      puts "FAIL $mode session failed, see $log"
      foreach line [split [exec tail -n 5 $log] \n] {
        puts "     $line"
      }
    }
  }

  # Judge every mode and corner
  puts [format "%-4s %-8s %-5s %-6s %10s %12s" "" mode corner check wns_ps tns_ps]
  set violations 0
  foreach mode $modes {
    foreach corner $corners {
      foreach check {setup hold} {
        if {![dict exists $results $mode $corner $check]} {
          continue
        }
        lassign [dict get $results $mode $corner $check] wns tns
        set ok [expr {$wns >= 0}]
        if {!$ok} {
          incr violations
        }
        puts [format "%-4s %-8s %-5s %-6s %10.1f %12.1f" [expr {$ok ? "PASS" : "FAIL"}] \
          $mode $corner $check $wns $tns]
      }
    }
  }
  foreach mode [dict keys $unclocked] {
    lassign [dict get $unclocked $mode] count total
    set ok [expr {$count == 0 && $total > 0}]
    if {!$ok} {
      incr violations
    }
    puts [format "%-4s %-8s %d of %d scan flops without a clock" [expr {$ok ? "PASS" : "FAIL"}] $mode $count $total]
  }
  if {[llength $failed] || $violations} {
    puts "flat_timing: [llength $failed] modes failed, $violations items missed"
    exit 1
  }
  puts "flat_timing: no violation in any mode or corner"
  exit 0
}

# Read the cells at both corners
set mode $::env(FLAT_MODE)
set ::env(SIGNOFF_MODE) $mode
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners {*}$corners
foreach corner $corners code {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}${vt}_${code}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  foreach name {fakeram_256x128 fakeram7_128x64 fakeram7_256x32 fakeram7_64x28} {
    read_liberty -corner $corner $lib_dir/$name.lib
  }
}

# Link the top over the slice's netlist
read_verilog $slice_netlist
read_verilog $top_netlist
link_design cqi_top
puts "Linked cqi_top with [llength [get_cells -hierarchical *]] instances"

# Annotate the top's wires and each slice copy's
# The kit has one set of extraction rules, so both corners read the same files. Each slice copy
# is read into the corner's named parasitics, because a read without -name replaces the corner's
# earlier ones, which left the top and seven copies without wires.
foreach corner $corners {
  read_spef -corner $corner $top_spef
  for {set i 0} {$i < 8} {incr i} {
    read_spef -corner $corner -name $corner -path u_slice_$i $slice_spef
  }
}

# Read the top's constraints with the built tree
# The false paths are held back until the scan flops' clocks are counted below: with the scan
# flops' unselected-input exceptions in place, that count (the clock arrival at every register,
# read from the path tags, which carry the exceptions) ran for over 90 minutes in func on the flat
# netlist of 09e0056 without an end, and the whole func session takes about 8 minutes with them
# held back. The arrivals and the port budgets do not depend on the false paths, which are all set
# before the first report.
set ::clock_tree_built 1
set ::abstract_view 0
set held_false_paths {}
rename ::set_false_path ::set_false_path_now
proc ::set_false_path {args} {
  lappend ::held_false_paths $args
}
read_sdc constraints/cqi_top.sdc
rename ::set_false_path {}
rename ::set_false_path_now ::set_false_path

# Free the clock gates' SE pins in shift, with the muxes and scan flops still held
if {$mode eq "shift"} {
  source scripts/free_scan_enable.tcl
  free_scan_enable
}

# Count the scan flops that no clock reaches
set clocked [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin by_corner} $pins {
    dict set clocked [get_full_name $pin] 1
  }
}
set clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == CLK"]
set unclocked 0
foreach pin $clock_pins {
  if {![dict exists $clocked [get_full_name $pin]]} {
    incr unclocked
  }
}
puts "UNCLOCKED $mode $unclocked [llength $clock_pins]"

# Set the false paths held back
foreach arguments $held_false_paths {
  sta::set_false_path {*}$arguments
}
puts "False paths set: [llength $held_false_paths]"

# Report each corner
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach check {setup hold} side {max min} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    set report $out_dir/${mode}_${corner}_$check.rpt
    report_checks -scenes $corner -path_delay $side -group_path_count 20 -fields {slew cap fanout} \
      -digits 1 > $report
    puts "RESULT $mode $corner $check $wns $tns"
  }
}
