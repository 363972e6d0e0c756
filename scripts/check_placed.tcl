# Gate on a placed database: constraints, macros and supplies
# Prints one FAIL line for each fault; the Makefile fails on any of them and
# on the timer's warnings about names that match nothing.

set input_database $::env(DATABASE)
source layout/platform.tcl
read_sdc $::env(SDC)
set block [ord::get_db_block]
set faults 0
proc fail {text} {
  global faults
  puts "FAIL: $text"
  incr faults
}

# constraints
# The clock gating check is left out: it flags the bypass gate, where the
# divided clock meets clk under case analysis that holds clk off. In shift
# the timer passes no edge through a clock gate whose test enable is held
# high, so registers behind the gates read as unclocked there; shift is held
# to its names and ports only, and the sign-off timer covers the rest.
set setup_checks {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
if {$::env(MODE) eq "func"} {
  lappend setup_checks -no_clock -unconstrained_endpoints
}
set setup_report [file rootname $::env(REPORT)].setup.rpt
check_setup -verbose {*}$setup_checks > $setup_report
set handle [open $setup_report]
set setup_text [read $handle]
close $handle
foreach line [split $setup_text "\n"] {
  if {[string match "Warning:*" $line]} {
    fail "constraints: [string range $line 9 end]"
  }
}

# macros
set legal_orients {R0 MY MX R180}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni $legal_orients} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# placement legality
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# supplies
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more supply pins are not connected"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "grid $net_name: $message"
  }
}

set report [open $::env(REPORT) w]
puts $report "faults $faults"
close $report
if {$faults > 0} {
  exit 1
}
