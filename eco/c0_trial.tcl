# Stepping C0: timing trial of one counter's combinational detect
#
# Wires the counter named by COUNTER on B0's final database as the ECO
# would, routes the touched nets globally and times every path through the
# new nets at SS (setup) and FF (hold) on global-route parasitics. Nothing
# is written back.

set input_database $::env(DATABASE)
set library_corners {slow fast}
source [file dirname [info script]]/../layout/platform.tcl
source [file dirname [info script]]/c0_procs.tcl
set clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

collect_free_spares
set counter $::env(COUNTER)
set enable_register [lindex [lsearch -inline -index 0 $c0_counters $counter] 1]
lassign [gate_counter $counter [plan_counter $counter $enable_register]] cut load_count
puts "c0_trial: $counter gated at [$cut getName] for $load_count loads, [llength $used] spares"
foreach entry $used {
  lassign $entry name role inst master
  lassign [centre_um [$block findInst $inst]] x y
  puts [format "  %-6s %-14s %-22s %-22s %8.3f %8.3f" $name $role $inst $master $x $y]
}

global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing

set scenes [lmap scene [sta::scenes] {$scene name}]
set slow [lsearch -inline -glob $scenes *slow*]
set fast [lsearch -inline -glob $scenes *fast*]
set worst_setup ""
set worst_hold ""
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match c0_${counter}_* $name] || [string match *_high $name]} {
    continue
  }
  foreach {kind scene} [list max $slow min $fast] {
    with_output_to_variable text {report_checks -through [get_nets $name] -path_delay $kind -scene $scene -digits 1}
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      puts "c0_trial: FAIL no path through $name"
      exit 1
    }
    puts [format "  %-24s %s %7.1f ps" $name [expr {$kind eq "max" ? "setup SS" : "hold FF "}] $slack]
    if {$kind eq "max" && ($worst_setup eq "" || $slack < $worst_setup)} {
      set worst_setup $slack
      set worst_setup_text $text
    }
    if {$kind eq "min" && ($worst_hold eq "" || $slack < $worst_hold)} {
      set worst_hold $slack
    }
  }
}
puts "c0_trial: $counter worst setup SS $worst_setup ps, worst hold FF $worst_hold ps"
puts $worst_setup_text
