# Clock arrivals at FF as the hold repairs estimated them, against the
# routed and extracted design
#
# The pins compared are each SRAM's clock pin, the clock pins of the
# registers that launch into each SRAM's inputs, and the launch and capture
# clock pins of the 20 worst hold endpoints that are not on an SRAM. The
# routed design is extracted with the kit's rules and timed at the fast
# corner alone in func, as sign-off times it. The estimates are the files
# that the layout stages write right before their hold repair
# (write_clock_arrivals in layout/platform.tcl).
#
# DATABASE    the final database
# SDC_FUNC    the func constraints
# ESTIMATES   stage:file pairs, separated by spaces
# REPORT      the table to write; REPORT.pins gets every pin
# TOLERANCE   the largest difference (ps) that passes; default 10
#
# Capture pins (SRAM clocks, hold endpoints) are compared by their late
# arrival and launch pins by their early one, since a hold check pits the
# early launch against the late capture. The script exits with an error if
# any compared arrival of the last stage differs by more than TOLERANCE.

set input_database $::env(DATABASE)
set library_corners {fast}
source [file dirname [info script]]/../layout/platform.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 10.0}]

set block [ord::get_db_block]
proc ps {seconds} { return [expr {1e12 * $seconds}] }
proc late {pin} { return [get_property $pin arrival_max_rise] }
proc early {pin} { return [get_property $pin arrival_min_rise] }

# Estimates by stage
set stages {}
foreach pair $::env(ESTIMATES) {
  if {![regexp {^([^:]+):(.+)$} $pair -> stage file]} {
    error "clock_correlation: estimate '$pair' is not stage:file"
  }
  set estimates [dict create]
  set handle [open $file]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line name est_early est_late
    dict set estimates $name [list $est_early $est_late]
  }
  close $handle
  if {[dict size $estimates] == 0} {
    error "clock_correlation: $file holds no arrival"
  }
  lappend stages $stage $estimates
}

# The register clock pin behind a path's start or end pin
proc clock_pin_of {pin} {
  if {[catch {get_cells -of_objects $pin} inst] || [llength $inst] == 0} {
    return ""
  }
  foreach candidate [get_pins -of_objects $inst] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

# Rows: kind, group, pin, which arrival
set rows {}
set macros [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
if {[llength $macros] != 12} {
  error "clock_correlation: [llength $macros] SRAMs, not 12"
}
foreach macro $macros {
  set clock [get_pins $macro/clk]
  lappend rows [list sram $macro $clock late]
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  set launches [dict create]
  foreach end [find_timing_paths -path_delay min -to $inputs -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    set clock_pin [clock_pin_of $start]
    if {$clock_pin ne ""} {
      dict set launches [get_full_name $clock_pin] $clock_pin
    }
  }
  if {[dict size $launches] == 0} {
    error "clock_correlation: no register launches into $macro"
  }
  dict for {name pin} $launches {
    lappend rows [list launch $macro $pin early]
  }
}
set others 0
foreach end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set end_pin [get_property $end endpoint]
  set capture [clock_pin_of $end_pin]
  if {$capture eq "" || [[[sta::sta_to_db_inst [get_cells -of_objects $end_pin]] getMaster] isBlock]} {
    continue
  }
  set group [format "hold %d (%s, %.1f ps)" [incr others] [get_full_name $end_pin] [ps [$end slack]]]
  lappend rows [list capture $group $capture late]
  set launch [clock_pin_of [get_property $end startpoint]]
  if {$launch ne ""} {
    lappend rows [list launch $group $launch early]
  }
  if {$others == 20} {
    break
  }
}
if {$others < 20} {
  error "clock_correlation: only $others hold endpoints off the SRAMs"
}

# Differences, estimate minus extraction
set pin_file [open $::env(REPORT).pins w]
puts $pin_file "kind group pin extracted [join [lmap {stage estimates} $stages {list $stage}] { }]"
set worst [dict create]
set summary [dict create]
set misses 0
set last_stage [lindex $stages end-1]
foreach row $rows {
  lassign $row kind group pin which
  set name [get_full_name $pin]
  set extracted [expr {$which eq "late" ? [late $pin] : [early $pin]}]
  set line [list $kind $group $name [format %.1f $extracted]]
  foreach {stage estimates} $stages {
    if {![dict exists $estimates $name]} {
      error "clock_correlation: stage $stage has no estimate at $name"
    }
    lassign [dict get $estimates $name] est_early est_late
    set estimate [expr {$which eq "late" ? $est_late : $est_early}]
    set diff [expr {$estimate - $extracted}]
    lappend line [format %+.1f $diff]
    set key [list $group $kind $stage]
    if {![dict exists $summary $key]} {
      dict set summary $key [list 0 0.0 0.0 $extracted]
    }
    lassign [dict get $summary $key] count sum worst_diff worst_ext
    if {abs($diff) > abs($worst_diff) || $count == 0} {
      set worst_diff $diff
      set worst_ext $extracted
    }
    dict set summary $key [list [incr count] [expr {$sum + $diff}] $worst_diff $worst_ext]
    if {$stage eq $last_stage && abs($diff) > $tolerance} {
      incr misses
    }
  }
  puts $pin_file $line
}
close $pin_file

# Table: one line per group and kind, the worst difference of each stage
set report [open $::env(REPORT) w]
puts $report "Clock arrivals at FF in func, estimate minus extraction (ps); for several pins the worst, with the mean in brackets"
puts $report [format "%-62s %-8s %5s %9s %s" group kind pins extracted \
  [join [lmap {stage estimates} $stages {format %-16s $stage}] { }]]
set groups {}
foreach row $rows {
  set key [lrange $row 0 1]
  if {[lsearch -exact $groups $key] < 0} {
    lappend groups $key
  }
}
foreach key $groups {
  lassign $key kind group
  set cells {}
  foreach {stage estimates} $stages {
    lassign [dict get $summary [list $group $kind $stage]] count sum worst_diff worst_ext
    if {$count > 1} {
      lappend cells [format "%-16s" [format "%+.1f (%+.1f)" $worst_diff [expr {$sum / $count}]]]
    } else {
      lappend cells [format "%-16s" [format %+.1f $worst_diff]]
    }
  }
  puts $report [format "%-62s %-8s %5d %9.1f %s" [string range $group 0 61] $kind $count $worst_ext [join $cells { }]]
}
puts $report "pins over ${tolerance} ps at stage $last_stage: $misses of [llength $rows]"
close $report
puts [exec cat $::env(REPORT)]
if {$misses > 0} {
  error "clock_correlation: $misses of [llength $rows] arrivals estimated at $last_stage differ from extraction by more than $tolerance ps"
}
