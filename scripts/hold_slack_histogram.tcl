# Hold slack at FF of the ends that hold buffers serve
#
# Every end (a register's or SRAM's data pin) that a hold buffer drives,
# directly or through further hold buffers, is timed at the fast corner
# alone on the extracted design, in func and in shift, as sign-off times
# it. The report gives the least hold slack of each such end over both
# modes, a histogram in 5 ps bins, and the ends with the most slack, so that
# over-repair shows: an end far above the margin kept a buffer that it did
# not need at the end.
#
# DATABASE   the final database
# SDC_FUNC, SDC_SHIFT   the two modes' constraints
# REPORT     the report to write

set input_database $::env(DATABASE)
set library_corners {fast}
source [file dirname [info script]]/../layout/platform.tcl
set block [ord::get_db_block]

# Ends served by hold buffers, with the length of the chain in front of each
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
set ends [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal] || [string match hold* [[$load getInst] getName]]} {
        continue
      }
      set count 0
      set net [$load getNet]
      while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match hold* [$driver getName]]} {
          break
        }
        incr count
        set net [input_net $driver]
      }
      dict set ends [list [$load getInst] [[$load getMTerm] getName]] $count
    }
  }
}
if {[dict size $ends] == 0} {
  error "hold_slack_histogram: no hold buffer drives any pin"
}

set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene func_fast -mode func -liberty [corner_liberty fast]
define_scene shift_fast -mode shift -liberty [corner_liberty fast]
extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules

# Least slack through each of those pins, over the ends behind it and both
# modes: a chain that serves several ends is needed by the tightest
set worst [dict create]
foreach scene {func_fast shift_fast} {
  dict for {end count} $ends {
    lassign $end inst pin
    set sta_pin [sta::db_to_sta_pin [$inst findITerm $pin]]
    foreach path [find_timing_paths -path_delay min -through $sta_pin -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {1e12 * [$path slack]}]
      set name [get_full_name $sta_pin]
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack $count [lindex [split $scene _] 0]]
      }
    }
  }
}
if {[dict size $worst] == 0} {
  error "hold_slack_histogram: no timed path through a pin that hold buffers drive"
}

set bins [dict create]
set slacks {}
dict for {name entry} $worst {
  lassign $entry slack count mode
  set bin [expr {int(floor($slack / 5.0)) * 5}]
  dict incr bins $bin
  lappend slacks [list $slack $name $count $mode]
}
set slacks [lsort -real -index 0 $slacks]
set report [open $::env(REPORT) w]
puts $report "Hold slack at FF, least of func and shift and of the ends behind, at the [llength $slacks] pins that hold buffers drive"
puts $report [format "%-16s %6s" "slack (ps)" pins]
foreach bin [lsort -integer [dict keys $bins]] {
  puts $report [format "%4d to %-4d     %6d" $bin [expr {$bin + 5}] [dict get $bins $bin]]
}
set count [llength $slacks]
puts $report [format "least %.1f ps, median %.1f ps, most %.1f ps" [lindex $slacks 0 0] \
  [lindex $slacks [expr {$count / 2}] 0] [lindex $slacks end 0]]
puts $report "pins with the most slack (slack, hold buffers in front, mode):"
foreach entry [lrange [lreverse $slacks] 0 9] {
  lassign $entry slack name chain mode
  puts $report [format "  %6.1f ps  %2d  %-5s %s" $slack $chain $mode $name]
}
close $report
puts [exec cat $::env(REPORT)]
