# Stepping C0: saturating drop, error and error-response counts, metal only
#
# Reads B0's final database and gates each counter's enable with spare
# cells (eco/c0_procs.tcl): a spare flop registers that count bits 15:1 are
# all ones, and the enable's loads in the counter's next-state cone move to
# the gated enable. No instance is added, removed, moved or resized, and
# only the nets whose pins changed are routed again.

set input_database $::env(B0_DATABASE)
source [file dirname [info script]]/../layout/platform.tcl
source [file dirname [info script]]/c0_procs.tcl
set clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

collect_free_spares
set plans [dict create]
foreach counter $c0_counters {
  lassign $counter name enable_register
  dict set plans $name [plan_counter $name $enable_register]
}
set gated {}
dict for {name plan} $plans {
  set first [llength $used]
  lassign [gate_counter $name $plan] cut load_count flop
  lappend gated [list $name [$cut getName] $load_count $first [llength $used]]
}

# Report: each spare with its place and its distance from the nearest of
# its counter's registers
set report [open $::env(OUT_DIR)/c0_eco.rpt w]
foreach entry $gated {
  lassign $entry name cut load_count first last
  puts $report "counter $name cut $cut loads $load_count spares [expr {$last - $first}]"
  set registers [dict values [counter_registers $name]]
  foreach spare [lrange $used $first [expr {$last - 1}]] {
    lassign $spare counter role inst_name master
    set inst [$block findInst $inst_name]
    set reach [tcl::mathfunc::min {*}[lmap register $registers {
      set a [centre $inst]
      set b [centre $register]
      expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
    }]]
    puts $report [format "  %-6s %-14s %-22s %-22s %8.3f %8.3f %6.2f" $counter $role $inst_name $master \
      {*}[centre_um $inst] [um $reach]]
  }
}
puts $report "nets_touched [dict size $touched]"
close $report
puts "c0: [llength $used] spare cells wired, [dict size $touched] nets touched"

# Routing of the touched nets alone
route_touched $::env(OUT_DIR)
