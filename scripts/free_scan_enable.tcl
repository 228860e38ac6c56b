# Shift case analysis with free clock gates

# Move the case analysis from scan_enable to the clock-mux selects and the scan flops' SE pins
# OpenSTA passes no clock edge through an ICG whose SE pin is held at 1, which would leave every
# gated register without a clock in shift. The clock gates' SE pins are left free instead.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_enable]
  set select_pins {}
  foreach inverter [get_cells -hierarchical -filter "ref_name =~ INV*" *clock_mux*] {
    set select_net [get_nets -of_objects [get_pins -of_objects $inverter -filter "direction == input"]]
    foreach pin [get_pins -of_objects $select_net -filter "direction == input"] {
      if {[string match *clock_mux* [get_full_name $pin]]} {
        lappend select_pins $pin
      }
    }
  }
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  set enable_pins [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  puts "Case analysis 1 on [llength $select_pins] clock-mux select pins and [llength $enable_pins] scan flop SE pins"
  if {[llength $select_pins] == 0 || [llength $enable_pins] == 0} {
    error "no clock-mux select or scan flop SE pins found"
  }
  set_case_analysis 1 $select_pins
  set_case_analysis 1 $enable_pins

  # Drop the paths from scan_enable, which now reach the clock gates' SE pins and the muxes'
  # inferred gating checks. scan_enable is static in shift, and the tester changes it only while
  # every clock is held low.
  set_false_path -from [get_ports scan_enable]
}
