# Slack of the paths that B0's two changes create, setup at SS and hold at FF

set input_database $::env(DATABASE)
set library_corners {slow fast}
source [file dirname [info script]]/../layout/platform.tcl
set clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(OUT_DIR)/b0_timing.spef
write_spef $spef
read_spef $spef

# Nets of each change, by the names the ECO gave them, and the kept buffers'
# outputs, through which the changes reach the design
set groups [dict create a {} b {}]
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^b0_(seam|seam_flag)} $name]} {
    dict lappend groups b $name
  } elseif {[string match b0_* $name]} {
    dict lappend groups a $name
  }
}
dict lappend groups a ev_rd_accept
dict lappend groups b [[[[$block findInst u_axil_regs.u_seam_flag.u_buffer] findITerm Y] getNet] getName]
if {[llength [dict get $groups a]] < 2 || [llength [dict get $groups b]] < 2} {
  puts "b0_timing: FAIL the database holds no B0 nets"
  exit 1
}

proc slack_through {name kind scene} {
  with_output_to_variable text {report_checks -through [get_nets $name] -path_delay $kind -scene $scene -digits 1}
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    return "none"
  }
  return $slack
}

set scenes [lmap scene [sta::scenes] {$scene name}]
set slow [lsearch -inline -glob $scenes *slow*]
set fast [lsearch -inline -glob $scenes *fast*]
set report [open $::env(OUT_DIR)/b0_timing.rpt w]
set failed 0
dict for {change nets} $groups {
  foreach name $nets {
    set setup [slack_through $name max $slow]
    set hold [slack_through $name min $fast]
    foreach slack [list $setup $hold] {
      if {$slack eq "none" || $slack < 0} {
        set failed 1
      }
    }
    puts $report [format "%s %-28s setup_ss_ps %7s hold_ff_ps %7s" $change $name $setup $hold]
  }
}
close $report
puts [read [open $::env(OUT_DIR)/b0_timing.rpt]]
if {$failed} {
  puts "b0_timing: FAIL a path of B0 misses or is untimed"
  exit 1
}
puts "b0_timing: pass"
