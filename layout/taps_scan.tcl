# Well taps, then every flop swapped for its scan twin

set input_database $::env(BUILD_DIR)/2_power_grid.odb
source [file dirname [info script]]/platform.tcl
set block [ord::get_db_block]

# Taps
# Rows were cut around the macros at the floorplan with the same halo.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
  -halo_width_x 1.5 -halo_width_y 1.08
global_connect

# Scan flops
# DFFHQN of each drive becomes SDFH of the same drive and threshold. Both
# give only QN, so the function is kept and the chains invert at every
# stage. The kit has no scan flop with an asynchronous reset, so any such
# flop stays as it is and is counted below.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "taps_scan: no net scan_en"
}
set swapped 0
set not_scan {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} $master_name]} {
      lappend not_scan "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set name [$inst getName]
  set location [$inst getLocation]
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
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set report [open $::env(BUILD_DIR)/3_taps_scan.rpt w]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  }
}
puts $report "tap_cells $taps"
puts $report "scan_flops $swapped"
puts $report "flops_without_scan [llength $not_scan]"
foreach entry $not_scan {
  puts $report "  $entry"
}
close $report
puts "taps_scan: $taps taps, $swapped scan flops, [llength $not_scan] flops left without scan"

write_db $::env(BUILD_DIR)/3_taps_scan.odb
