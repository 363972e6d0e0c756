# The routed layout's own timing set against sign-off's, end by end
#
# Reads sign-off's worst setup ends at SS and hold ends at FF in func from
# its table of facts (sta.tsv), and times the same ends in one of three views:
#   layout     the layout's session: both corners, the constraints with the
#              layout's own additions (read_modes_after_tree) and its own
#              extraction, as the ECO stage times the routed design
#   extracted  one corner and sign-off's constraint file, own extraction
#   signoff    one corner, sign-off's constraint file and sign-off's SPEF
# and writes, for each end, the slack and the capture and launch clock
# arrivals. scripts/timing_correlation.py joins the views.
#
# DATABASE   final database
# SDC_FUNC   constraint file that sign-off reads (constraints/func.sdc)
# SDC_IMPL   the layout's constraint file (func with the B0 reserve)
# SDC_SHIFT  shift constraints, for the layout view
# SIGNOFF    sign-off's output folder of the configuration
# VIEW       layout, extracted or signoff
# CHECK      setup (SS) or hold (FF)
# COUNT      ends to compare; default 50
# REPORT     table to write

set view $::env(VIEW)
set check $::env(CHECK)
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 50}]
set timed_corner [dict get {setup slow hold fast} $check]
set process [dict get {slow SS fast FF} $timed_corner]
set delay [dict get {setup max hold min} $check]
set facts_file [file join $::env(SIGNOFF) timing func $process sta.tsv]
set kind [dict get {setup {max setup} hold {min hold}} $check]
lassign $kind side check_name

# Sign-off's slack at every end, from its table of facts
set ends {}
set handle [open $facts_file]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side && [string match *$check_name [lindex $fields 2]]} {
    lappend ends [list [lindex $fields 5] [expr {1000.0 * [lindex $fields 4]}]]
  }
}
close $handle
if {[llength $ends] == 0} {
  error "timing_correlation: no $check slack read from $facts_file"
}
set ends [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]]

# The layout's own extraction, through a SPEF as the ECO stage reads it
proc extract_own {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef [file rootname $::env(REPORT)].spef
  write_spef $spef
  read_spef $spef
}

set input_database $::env(DATABASE)
if {$view eq "layout"} {
  set library_corners {slow fast}
  set estimates_from_rules 1
  set ::env(SDC_FUNC) $::env(SDC_IMPL)
  source [file dirname [info script]]/../layout/platform.tcl
  # in the order of the grade's ECO stage
  if {[grade_setting ports_after_extraction]} {
    extract_own
    read_modes_after_tree
    read_spef [file rootname $::env(REPORT)].spef
  } else {
    read_modes_after_tree
    extract_own
  }
  set scene [lsearch -inline -glob [lmap scene [sta::scenes] {$scene name}] $timed_corner]
} else {
  # Parasitics go in before the constraints, as in sign-off, because the
  # port budgets count from a register that is picked on the clock arrivals
  # when the constraints are read.
  set library_corners [list $timed_corner]
  source [file dirname [info script]]/../layout/platform.tcl
  if {$view eq "signoff"} {
    read_spef [file join $::env(SIGNOFF) parasitics $process.spef]
  } elseif {$view eq "extracted"} {
    extract_own
  } else {
    error "timing_correlation: VIEW is layout, extracted or signoff, not $view"
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set scene [lindex [lmap scene [sta::scenes] {$scene name}] 0]
}

# Slack and clock arrivals of the worst path to each end
# Ports and register pins are found by name; an end that this view cannot
# time is written as none.
# The timer's pin properties give the extremes over every scene, so the
# arrival is read from its report for the one scene.
proc arrival_of {pin edge} {
  if {$pin eq "" || [llength [get_pins -quiet $pin]] == 0} {
    return none
  }
  sta::with_output_to_variable text { report_arrival -scene $::scene -digits 2 [get_pins $pin] }
  if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return none
  }
  return [expr {$edge eq "early" ? $early : $late}]
}
proc clock_pin_of {pin} {
  if {![string match */* $pin]} {
    return ""
  }
  set inst [get_cells -of_objects [get_pins $pin]]
  foreach candidate {CLK clk} {
    set clock_pin [get_pins -quiet [get_full_name $inst]/$candidate]
    if {[llength $clock_pin] > 0} {
      return [get_full_name $clock_pin]
    }
  }
  return ""
}
set out [open $::env(REPORT) w]
foreach entry $ends {
  lassign $entry name signoff_slack
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  set slack none
  set start ""
  if {[llength $pins] > 0} {
    set found [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1]
    if {[llength $found] > 0} {
      set slack [format %.1f [get_property [lindex $found 0] slack]]
      set start [get_full_name [get_property [lindex $found 0] startpoint]]
    }
  }
  set capture [arrival_of [clock_pin_of $name] [expr {$check eq "setup" ? "early" : "late"}]]
  set launch [arrival_of [clock_pin_of $start] [expr {$check eq "setup" ? "late" : "early"}]]
  puts $out [join [list $name [format %.1f $signoff_slack] $slack $capture $launch $start] "\t"]
}
close $out
puts "timing_correlation: $view $check [llength $ends] ends written to $::env(REPORT)"
