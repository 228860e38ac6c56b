# Placement

source $::env(FLOW_SCRIPTS)/setup.tcl
open_stage 3_scan
read_sdc $::env(SDC_FILE)

# Give each tie output its own cell
# The ties are split here rather than at the floorplan, because at the top they would be
# dropped beside the slices' pins, inside the macro halo, and fail the grid check.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# Spread the cells, driven by timing, a little above the uniform density
# Routability driving is left to the slice. At the top the slices block M1 to M6 over four
# fifths of the die, the congestion estimate overflows there whatever the cells do, and the
# placer diverged (GPL-0305).
set uniform [gpl::get_global_placement_uniform_density -pad_left 1 -pad_right 1]
set density [expr {max($::env(PLACE_DENSITY), $uniform + 0.05)}]
set drivers [expr {$level eq "cqi_slice" ? {-timing_driven -routability_driven} : {-timing_driven}}]
global_placement {*}$drivers -density $density -pad_left 1 -pad_right 1

# Stitch the scan chains by location
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Run the level's own steps on the spread cells
set hook flow/$level/global_place.tcl
if {[file exists $hook]} {
  source $hook
}

# Buffer every port, next to its pin
buffer_ports
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Repair setup by sizing, Vt swap, buffering and cloning
repair_timing -setup -repair_tns 100 -max_passes 10

# Legalize. At the top, repair puts buffers on long nets where they cross the slices, which
# have no rows, so cells there may move across half a slice.
if {[info exists ::env(PLACE_MAX_DISPLACEMENT)]} {
  detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
} else {
  detailed_placement
}
optimize_mirroring
check_placement -verbose
source $::env(FLOW_SCRIPTS)/supply_check.tcl

save_stage 4_place
