# Route of the last repair: every signal net along the guides that flow/cqi_top/polish.tcl saved
#
# The repair stage saves its database without signal wires (5_polish_placed); this session reads it,
# routes, checks the supply and the port names, saves 5_polish, and times the sign-off modes on
# the extracted routes. A route that leaves markers is no result of this stage: it stops before it
# saves. Runs and their results: runs/top_polish.rst.

source flow/cqi_top/modes.tcl
open_stage 5_polish_placed
set block [ord::get_db_block]
set_routing_layers -signal M2-$max_layer -clock M5-$max_layer

set unrouted 0
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr wired
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "Signal nets without a wire: $unrouted; with one: $wired"
if {$wired > 0} {
  error "the repair stage left $wired signal wires; this stage routes every net"
}

detailed_route -output_drc $report_dir/5_polish_drc.rpt -save_guide_updates -verbose 1

# Count the markers in the router's report; a missing report is no pass
if {![file exists $report_dir/5_polish_drc.rpt]} {
  error "no marker report $report_dir/5_polish_drc.rpt"
}
set markers 0
set drc [open $report_dir/5_polish_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc
puts "Markers left by the detailed route: $markers"
if {$markers > 0} {
  error "detailed route left $markers markers ($report_dir/5_polish_drc.rpt)"
}
source $::env(FLOW_SCRIPTS)/supply_check.tcl
source flow/cqi_top/port_nets.tcl
save_stage 5_polish

# Time the modes on the new routes, as sign-off will read them
read_modes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_polish_final.spef
read_mode_spef $level_dir/5_polish_final.spef
report_modes 5_polish_routed
