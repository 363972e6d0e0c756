# Clock insertion delay and skew against the specification's limits

set input_database $::env(DATABASE)
source [file dirname [info script]]/../layout/platform.tcl
set clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]

# Limits in ps
set insertion_limit [dict create clk 350.0 clk_lite 420.0]
set skew_limit 80.0

# Parasitics
# A routed database is extracted; otherwise wires are estimated from the
# global routes when there are any, else from the placement.
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set wired 1
    break
  }
}
if {$wired} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $::env(REPORT)].spef
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set parasitics global_route
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# The divider register is a clock source, not a leaf. It is found from
# the gate on which clk_lite is defined, back through inverters and
# buffers to the first register.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
proc register_behind {inst depth} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set name [get_full_name [sta::db_to_sta_inst [$driver getInst]]]
      if {[dict exists $::registers $name]} {
        return $name
      }
      set inputs [llength [lmap pin [[$driver getInst] getITerms] {expr {[$pin isInputSignal] ? 1 : [continue]}}]]
      if {$depth > 0 && $inputs == 1} {
        set found [register_behind [$driver getInst] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}
set lite_source [lindex [get_property [get_clocks clk_lite] sources] 0]
set bypass [sta::sta_to_db_inst [get_cells -of_objects $lite_source]]
set divider [register_behind $bypass 3]
if {$divider eq ""} {
  puts "check_clock: FAIL no register drives [$bypass getName]"
  exit 1
}

# Leaves: clock pins of registers and SRAMs
# Clock gates pass the clock on and are not leaves.
report_wns > /dev/null
proc passes_clock {cell} {
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      return 1
    }
  }
  return 0
}
set leaves {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] eq $divider || [passes_clock $cell]} {
    continue
  }
  lappend leaves $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend leaves $pin
    }
  }
}

# Arrival of the rising edge at each leaf
# The tree is judged by its own delay, midway between the early and late
# arrivals, which is the delay without the timing derates; the late
# arrival, derates included, is reported beside it.
set arrivals [dict create clk {} clk_lite {}]
foreach pin $leaves {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach clock {clk clk_lite} {
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict lappend arrivals $clock [list [expr {($early + $late) / 2}] [get_full_name $pin] $late]
    }
  }
}

set failed 0
set report [open $::env(REPORT) w]
puts $report "parasitics $parasitics"
puts $report "divider_left_out $divider"
set everything {}
dict for {clock list} $arrivals {
  if {[llength $list] == 0} {
    puts $report "clock $clock FAIL no leaves reached"
    set failed 1
    continue
  }
  set sorted [lsort -real -index 0 $list]
  lassign [lindex $sorted 0] first first_pin
  lassign [lindex $sorted end] last last_pin
  set late [tcl::mathfunc::max {*}[lmap leaf $list {lindex $leaf 2}]]
  set limit [dict get $insertion_limit $clock]
  set verdict [expr {$last <= $limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set failed 1
  }
  puts $report [format "clock %s leaves %d insertion_ps %.1f limit %.0f %s earliest_ps %.1f latest %s late_derated_ps %.1f" \
    $clock [llength $list] $last $limit $verdict $first $last_pin $late]
  lappend everything {*}$list
}
if {[llength $everything] > 0} {
  set sorted [lsort -real -index 0 $everything]
  lassign [lindex $sorted 0] first first_pin
  lassign [lindex $sorted end] last last_pin
  set skew [expr {$last - $first}]
  set verdict [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set failed 1
  }
  puts $report [format "skew_ps %.1f limit %.0f %s earliest %s latest %s" $skew $skew_limit $verdict $first_pin $last_pin]
}
close $report

set text [read [open $::env(REPORT)]]
puts -nonewline $text
if {$failed} {
  puts "check_clock: FAIL"
  exit 1
}
puts "check_clock: pass"
