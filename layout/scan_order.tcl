# Scan chains in clock-leaf order, after the clock tree (sourced by clock_tree.tcl)
#
# Placement stitched each chain by location, in bands 5.4 um high, before
# the tree existed, so one chain wandered from leaf to leaf: on the last
# layout 6,707 of its 14,843 flop-to-flop hops joined flops on different
# leaf nets, and 1,582 of those needed hold cells (1,844 cells), against 3
# of the 8,136 hops within one leaf. Between leaves the hop sees the skew of
# the two branches and 5% derate on each branch below the point where they
# part. Each chain keeps its flops, its first and its last flop; the ones
# between are taken leaf by leaf, the leaves in the order in which the
# chain met them on average and each leaf's flops in their old order, so
# the chain still runs the same way over the die. Buffers that repair put on
# the old hops and that drive nothing afterwards go.
proc single_input_cell {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc scan_driver_flop {iterm} {
  # The flop that drives a scan input, through buffers; "" at a port
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![single_input_cell $driver]} {
      error "scan_order: scan path into [[$iterm getInst] getName] passes [$driver getName]"
    }
    set net [[lindex [input_pins [$driver getITerms]] 0] getNet]
  }
  return ""
}
set next_in_chain [dict create]
set chain_heads {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set previous [scan_driver_flop [$inst findITerm SI]]
  if {$previous eq ""} {
    lappend chain_heads $inst
  } else {
    dict set next_in_chain [$previous getName] $inst
  }
}
if {[llength $chain_heads] != $chain_count_expected} {
  error "clock_tree: [llength $chain_heads] scan chains, not $chain_count_expected"
}
proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}
set hops_before 0
set hops_after 0
set dropped_buffers 0
foreach head $chain_heads {
  set chain [list $head]
  while {[dict exists $next_in_chain [[lindex $chain end] getName]]} {
    lappend chain [dict get $next_in_chain [[lindex $chain end] getName]]
  }
  # order of the flops between the first and the last
  set middle [lrange $chain 1 end-1]
  set leaves [dict create]
  set index 0
  foreach inst $middle {
    dict lappend leaves [leaf_of $inst] [list [incr index] $inst]
  }
  set keys [lsort -real -index 1 [lmap {leaf members} $leaves {
    list $leaf [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
  }]]
  set order [list $head]
  foreach key $keys {
    foreach member [dict get $leaves [lindex $key 0]] {
      lappend order [lindex $member 1]
    }
  }
  lappend order [lindex $chain end]
  foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
    incr hops_before [expr {[leaf_of $a] ne [leaf_of $b]}]
  }
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    incr hops_after [expr {[leaf_of $a] ne [leaf_of $b]}]
  }
  # Stitch: each flop after the first takes its scan input from the QN net
  # of the flop before it.
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    set scan_input [$b findITerm SI]
    set old [$scan_input getNet]
    set new [[$a findITerm QN] getNet]
    if {$old eq $new} {
      continue
    }
    $scan_input disconnect
    $scan_input connect $new
    # buffers left driving nothing
    while {$old ne "NULL" && [llength [input_pins [$old getITerms]]] == 0 && [llength [$old getBTerms]] == 0} {
      set driver [net_driver $old]
      if {$driver eq "" || ![single_input_cell $driver]} {
        break
      }
      set upstream [[lindex [input_pins [$driver getITerms]] 0] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      incr dropped_buffers
      set old $upstream
    }
  }
}
puts "clock_tree: scan hops between leaves $hops_before before, $hops_after after; $dropped_buffers buffers dropped"
