# Slack of the paths that C0 creates, setup at SS and hold at FF, in both
# modes, through every new net
#
# The spare flops' paths pass the nets of their D and of the gate that their
# QN feeds. Their scan hop to the next flop is as it was in B0 and is not
# reported.

set input_database $::env(DATABASE)
set library_corners {slow fast}
source [file dirname [info script]]/../layout/platform.tcl
source [file dirname [info script]]/c0_procs.tcl
set clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene shift_slow -mode shift -liberty [corner_liberty slow]
define_scene shift_fast -mode shift -liberty [corner_liberty fast]
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(OUT_DIR)/c0_timing.spef
write_spef $spef
read_spef $spef

# New nets by counter
set groups [dict create]
foreach net [$block getNets] {
  if {[regexp {^c0_([a-z]+)_(\w+)$} [$net getName] -> counter role] && $role ne "high"} {
    dict lappend groups $counter [$net getName]
  }
}
foreach counter $c0_counters {
  set name [lindex $counter 0]
  if {![dict exists $groups $name] || [llength [dict get $groups $name]] < 2} {
    puts "c0_timing: FAIL the database holds no C0 nets of $name"
    exit 1
  }
}

proc slack_through {name kind scene} {
  with_output_to_variable text {report_checks -through [get_nets $name] -path_delay $kind -scene $scene -digits 1}
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    return "none"
  }
  return $slack
}

set report [open $::env(OUT_DIR)/c0_timing.rpt w]
puts $report [format "%-6s %-26s %12s %12s %12s %12s" counter net func_setup_ss func_hold_ff shift_setup_ss shift_hold_ff]
set failed 0
dict for {counter nets} $groups {
  foreach name [lsort -unique $nets] {
    set row {}
    foreach {mode kind scene} {func max slow func min fast shift max shift_slow shift min shift_fast} {
      set slack [slack_through $name $kind $scene]
      if {($mode eq "func" && $slack eq "none") || ($slack ne "none" && $slack < 0)} {
        set failed 1
      }
      lappend row $slack
    }
    puts $report [format "%-6s %-26s %12s %12s %12s %12s" $counter $name {*}$row]
  }
}
close $report
puts [read [open $::env(OUT_DIR)/c0_timing.rpt]]
if {$failed} {
  puts "c0_timing: FAIL a path of C0 misses, or is untimed in func"
  exit 1
}
puts "c0_timing: pass"
