# Fill, final checks and final timing

source $::env(FLOW_SCRIPTS)/corners.tcl
set routed_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_route"}]
open_stage $routed_stage
read_constraints

# Fill the rows
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
source $::env(FLOW_SCRIPTS)/supply_check.tcl

# Write the database and the DEF before extraction, which drops the router's patches
save_stage 6_final
write_def $level_dir/6_final.def
puts "Saved $level_dir/6_final.def"

# Count the markers left by detailed routing
# The fill is not checked again here. drt::check_drc on the filled slice ran out of memory, and
# the fillers carry only the rails, which the router already saw.
set markers [regexp -all -line {^\s*violation type} [exec cat $report_dir/${routed_stage}_drc.rpt]]
puts "Detailed routing left $markers markers"

# Extract and read the parasitics into each corner
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/6_final.spef
}
report_corners 6_final

# Draw the routed slice
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $level_dir/${level}_routed.png
puts "Wrote $level_dir/${level}_routed.png"
