# Scan flop swap

source $::env(FLOW_SCRIPTS)/setup.tcl
open_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_term [$block findBTerm scan_enable]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
  utl::error FLW 201 "Port scan_enable has no net"
}
set enable_net [$enable_term getNet]

# Swap each plain flop for the scan flop of the same drive and Vt
# scan_replace crashes on ASAP7, so the swap rebuilds each instance under its own name. SI is
# left open until the chains are stitched after global placement, so that no tie net with
# thousands of loads pulls the flops together in the placer.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

global_connect

# Report what is left unswapped
foreach item $kept {
  puts "Not swapped: $item"
}
puts "Flops and latches left without scan: [llength $kept]"

save_stage 3_scan
