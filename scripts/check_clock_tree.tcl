# Clock skew and insertion delay check

set levels [expr {[info exists ::env(CLOCK_LEVELS)] ? $::env(CLOCK_LEVELS) : {cqi_slice cqi_top}}]
set modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : {func shift capture}}]
set corners {slow fast}
set skew_limit_ps 94.0
set match_limit_pct 5.0
set flow_dir build/flow
set views [expr {[info exists ::env(CLOCK_SLICE_VIEWS)] ? $::env(CLOCK_SLICE_VIEWS) : "$flow_dir/cqi_slice/views"}]
foreach level $levels {
  set key [string toupper [string map {cqi_ ""} $level]]
  set odb($level) [expr {[info exists ::env(CLOCK_${key}_ODB)] ? $::env(CLOCK_${key}_ODB) : "$flow_dir/$level/6_final.odb"}]
  set spef($level) [expr {[info exists ::env(CLOCK_${key}_SPEF)] ? $::env(CLOCK_${key}_SPEF) : "$flow_dir/$level/6_final.spef"}]
}
set out_dir [expr {[info exists ::env(CLOCK_TREE_DIR)] ? $::env(CLOCK_TREE_DIR) : "build/own_checks/clock_tree"}]

# Measure one level in one mode
if {[info exists ::env(CLOCK_LEVEL)]} {
  set level $::env(CLOCK_LEVEL)
  set ::env(SIGNOFF_MODE) $::env(CLOCK_MODE)
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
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
    if {$level eq "cqi_top"} {
      read_liberty -corner $corner $views/cqi_slice_$corner.lib
    }
  }
  read_db $odb($level)
  foreach corner $corners {
    read_spef -corner $corner $spef($level)
  }
  set ::clock_tree_built 1
  set ::abstract_view 0
  read_sdc constraints/$level.sdc
  if {$::env(CLOCK_MODE) eq "shift"} {
    source scripts/free_scan_enable.tcl
    free_scan_enable
  }
  puts "FLOPS [llength [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]]"

  # Print the latency of every register's clock pin, midway between early and late
  # Taking the midpoint leaves out the 5% derates, which report_clock_skew counts as skew.
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $latencies {
    set times [dict create]
    dict for {pin by_corner} $pins {
      dict for {corner time} $by_corner {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner values} $times {
      set sorted [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "REGISTERS %s %s %d %.1f %.1f %.1f" $clock $corner [llength $values] [lindex $sorted 0] \
        [lindex $sorted end] $mean]
    }
  }

  # Print the latency at the slices' clock pins
  if {$level eq "cqi_top"} {
    for {set i 0} {$i < 8} {incr i} {
      foreach name {core_clk scan_clk} {
        set pin [get_pins u_slice_$i/$name]
        dict for {clock by_corner} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
          dict for {corner time} $by_corner {
            puts [format "POINT u_slice_%d/%s %s %s %.1f" $i $name $clock $corner [expr {$time * 1e12}]]
          }
        }
      }
    }
  }
  exit 0
}

# Measure every level and mode in a session of its own, because the SDC picks its mode when it is read
file mkdir $out_dir
set registers [dict create]
set points [dict create]
set flops [dict create]
set failed 0
foreach level $levels {
  set missing {}
  foreach file [list $odb($level) $spef($level)] {
    if {![file exists $file]} {
      lappend missing $file
    }
  }
  if {$level eq "cqi_top"} {
    foreach corner $corners {
      if {![file exists $views/cqi_slice_$corner.lib]} {
        lappend missing $views/cqi_slice_$corner.lib
      }
    }
  }
  if {[llength $missing]} {
    puts "FAIL $level inputs missing: [join $missing {, }]"
    incr failed
    continue
  }
  foreach mode $modes {
    set log $out_dir/${level}_$mode.log
    puts "Measuring $level in $mode, log $log"
    set status [catch {exec env CLOCK_LEVEL=$level CLOCK_MODE=$mode openroad -no_init -exit -threads 1 \
      [info script] > $log 2>@1}]
    set found 0
    foreach line [split [exec cat $log] \n] {
      if {[regexp {^REGISTERS (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$} $line -> clock corner count low high mean]} {
        dict set registers $level $mode $clock $corner [list $count $low $high $mean]
        incr found
      } elseif {[regexp {^POINT (\S+) (\S+) (\S+) (\S+)$} $line -> name clock corner time]} {
        dict set points $level $mode $name $clock $corner $time
      } elseif {[regexp {^FLOPS (\d+)$} $line -> count]} {
        dict set flops $level $mode $count
      }
    }
    if {$status || !$found} {
      puts "FAIL $level $mode session stopped without results, see $log"
      incr failed
    }
  }
}

# Judge the spread of each clock's arrivals at each level
set misses 0
proc judge {ok item detail} {
  global misses
  puts [format "%-4s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr misses
  }
}
foreach level [dict keys $registers] {
  dict for {mode clocks} [dict get $registers $level] {
    dict for {clock by_corner} $clocks {
      dict for {corner figures} $by_corner {
        lassign $figures count low high mean
        set skew [expr {$high - $low}]
        judge [expr {$skew <= $skew_limit_ps}] "skew $level $mode $clock $corner" \
          [format "%5.1f ps over %d registers (at most %.0f), insertion %.1f ps mean, %.1f to %.1f" \
            $skew $count $skew_limit_ps $mean $low $high]
      }
    }
  }
}

# Find a clock at every scan flop
foreach level [dict keys $registers] {
  dict for {mode clocks} [dict get $registers $level] {
    foreach corner $corners {
      set clocked 0
      dict for {clock by_corner} $clocks {
        if {[dict exists $by_corner $corner]} {
          incr clocked [lindex [dict get $by_corner $corner] 0]
        }
      }
      set count [expr {[dict exists $flops $level $mode] ? [dict get $flops $level $mode] : 0}]
      judge [expr {$count > 0 && $clocked >= $count}] "clocked $level $mode $corner" \
        "$clocked registers with a clock arrival, $count scan flops"
    }
  }
}

# Hold each slice copy's registers to the top's mean arrival
# A slice's registers see the top's arrival at its clock pin plus the slice's own insertion delay.
if {[dict exists $registers cqi_top] && [dict exists $registers cqi_slice]} {
  foreach mode $modes {
    set top_clock [expr {$mode eq "shift" ? "scan_clk0" : "core_clk"}]
    set slice_clock [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
    set period [expr {$mode eq "shift" ? 5000.0 : 943.0}]
    set limit [expr {$match_limit_pct / 100.0 * $period}]
    foreach corner $corners {
      if {![dict exists $registers cqi_top $mode $top_clock $corner] || \
        ![dict exists $registers cqi_slice $mode $slice_clock $corner]} {
        judge 0 "insertion $mode $corner" "no arrivals of $top_clock at the top or $slice_clock in the slice"
        continue
      }
      set top_mean [lindex [dict get $registers cqi_top $mode $top_clock $corner] 3]
      set slice_mean [lindex [dict get $registers cqi_slice $mode $slice_clock $corner] 3]
      set offsets {}
      set worst 0.0
      for {set i 0} {$i < 8} {incr i} {
        set pin u_slice_$i/$slice_clock
        set arrival {}
        if {[dict exists $points cqi_top $mode $pin]} {
          dict for {clock by_corner} [dict get $points cqi_top $mode $pin] {
            if {[dict exists $by_corner $corner]} {
              set arrival [dict get $by_corner $corner]
            }
          }
        }
        if {$arrival eq {}} {
          lappend offsets none
          set worst inf
          continue
        }
        set offset [expr {$arrival + $slice_mean - $top_mean}]
        lappend offsets [format %.1f $offset]
        if {$worst ne "inf" && abs($offset) > abs($worst)} {
          set worst $offset
        }
      }
      judge [expr {$worst ne "inf" && abs($worst) <= $limit}] "insertion $mode $corner" \
        [format "slices 0 to 7 {%s} ps from the top's %.1f ps (at most %.0f), slice insertion %.1f ps" \
          $offsets $top_mean $limit $slice_mean]
    }
  }
}

if {$failed || $misses} {
  puts "check_clock_tree: $failed levels or modes not measured, $misses items missed"
  exit 1
}
puts "check_clock_tree: every clock within its limits"
