# Hold buffers by SRAM: for each macro, the hold buffers that the repair
# put on its input pins, found by walking back from every input but the
# clock through buffers and inverters. A buffer shared by two macros counts
# for each. The total of hold buffers in the design closes the report.
# DATABASE names the database; REPORT the file to write.

set input_database $::env(DATABASE)
source [file dirname [info script]]/../layout/platform.tcl
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc single_input {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
if {[llength $macros] != 12} {
  error "macro_hold_buffers: [llength $macros] macros, not 12"
}
set total 0
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    incr total
  }
}

set report [open $::env(REPORT) w]
puts $report [format "%-52s %-16s %6s %6s %6s" macro master inputs buffers pins]
foreach macro $macros {
  set found [dict create]
  set pins_with 0
  set inputs 0
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    incr inputs
    set net [$iterm getNet]
    set any 0
    while {[set cell [driver_of $net]] ne "" && [single_input $cell]} {
      if {[is_hold $cell]} {
        dict set found [$cell getName] 1
        set any 1
      }
      set net [[lindex [lmap pin [$cell getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    incr pins_with $any
  }
  puts $report [format "%-52s %-16s %6d %6d %6d" [$macro getName] [[$macro getMaster] getName] \
    $inputs [dict size $found] $pins_with]
}
puts $report "hold_buffers_total $total"
close $report
puts "macro_hold_buffers: wrote $::env(REPORT), $total hold buffers in the design"
