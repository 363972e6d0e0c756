# Stepping B0: both changes wired from A0's spare cells, metal only
#
# The script reads A0's final database and rewires spare gates and one spare
# flop into the two changes of the specification's B0 section. It adds,
# removes, moves and resizes no instance: spare inputs leave their tie nets,
# and the two kept buffers leave their tie cells. Only the nets whose pins
# changed lose their wires and are routed again.

set input_database $::env(A0_DATABASE)
source [file dirname [info script]]/../layout/platform.tcl
set clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set eco_stepping b0
source [file dirname [info script]]/spare_procs.tcl

# Signals
# A register's value is taken from its QN net, or from an inverter or
# buffer behind it, whichever of the right polarity drives nearest the
# gate that reads it. Each candidate is listed once with its polarity.
proc named_copies {name} {
  return [register_copies [find_register $name]]
}
proc buffer_copies {name} {
  return [copies_of [output_net [find_inst $name]] 1]
}

# Spare cells still unused: every input on its own cluster's tie net
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_\d+_(\w+)$} $name -> kind] || $kind eq "tie"} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        set free 0
      }
    }
  }
  if {$free} {
    dict lappend spares [string toupper [regsub {x\d+$} $kind {}]] $inst
  }
}
proc take_spare {kind near} {
  if {![dict exists $::spares $kind] || [llength [dict get $::spares $kind]] == 0} {
    error "b0: no unused spare $kind left"
  }
  set best ""
  foreach inst [dict get $::spares $kind] {
    set d [distance [centre $inst] $near]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  dict set ::spares $kind [lsearch -all -inline -not -exact [dict get $::spares $kind] $best]
  return $best
}

# Wiring
proc gate {kind name near inputs} {
  set inst [take_spare $kind $near]
  set net [odb::dbNet_create $::block b0_$name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setDoNotTouch 1
  dict for {pin source} $inputs {
    connect_pin $inst $pin $source
  }
  touch $net
  lappend ::used [list $name [$inst getName] [[$inst getMaster] getName]]
  return $net
}
proc feed_kept_buffer {name net} {
  connect_pin [find_inst $name] A $net
}

# Change (a): eviction reads wait for waiting writes from six queued quads
# accept = !(count >= 6 && |(ev_rd_en & bank_write_waiting)). With the
# count's QN nets, count >= 6 is OAI21(!q2, !q1, !q3).
set accept_buffer u_tile_store.u_accept.u_buffer
set final_gate [take_spare OAI21 [centre [find_inst $accept_buffer]]]
set near [centre $final_gate]
dict lappend spares OAI21 $final_gate
set enables {}
set waiting {}
for {set bank 0} {$bank < 4} {incr bank} {
  set enable_copies [named_copies "u_upscaler.req_en_q\[$bank\]"]
  lappend enables [gate INV enable_$bank $near [dict create A [list $enable_copies -1]]]
  lappend waiting [buffer_copies "u_tile_store.g_bank_port\[$bank\].u_write_waiting.u_buffer"]
}
set pair_01 [gate AO22 write_conflict_01 $near [dict create \
  A1 [lindex $enables 0] A2 [list [lindex $waiting 0] 1] B1 [lindex $enables 1] B2 [list [lindex $waiting 1] 1]]]
set pair_23 [gate AO22 write_conflict_23 $near [dict create \
  A1 [lindex $enables 2] A2 [list [lindex $waiting 2] 1] B1 [lindex $enables 3] B2 [list [lindex $waiting 3] 1]]]
set count {}
foreach bit {1 2 3} {
  dict set count $bit [named_copies "u_input_queue.queue_count\[$bit\]"]
}
set queue_high [gate OAI21 queue_high $near [dict create \
  A1 [list [dict get $count 2] -1] A2 [list [dict get $count 1] -1] B [list [dict get $count 3] -1]]]
set accept [gate OAI21 accept $near [dict create A1 $pair_01 A2 $pair_23 B $queue_high]]
feed_kept_buffer $accept_buffer $accept
set used_a [llength $used]

# Change (b): sticky seam flag, full against quarter
# seam = active && rate == full && |(has_side && rate_side == quarter);
# flag <= !rst && (flag || seam), in a spare flop whose QN holds !flag.
proc reg {name} {
  return [named_copies "u_upscaler.$name"]
}
set rate_sources [list [reg {rate_q[0]}] [reg {rate_q[1]}]]
set rate_centre {0 0}
foreach bit {0 1} {
  set rate_centre [lmap a $rate_centre b [centre [find_register "u_upscaler.rate_q\[$bit\]"]] {expr {$a + $b / 2}}]
}
set flop [take_spare SDFH $rate_centre]
set near [centre $flop]
set flag_low [[$flop findITerm QN] getNet]
set side_a [gate AO22 seam_left_up $near [dict create \
  A1 [list [reg has_left_q] 1] A2 [list [reg {rate_left_q[1]}] 1] \
  B1 [list [reg has_up_q] 1] B2 [list [reg {rate_up_q[1]}] 1]]]
set side_b [gate AO22 seam_right_down $near [dict create \
  A1 [list [reg has_right_q] 1] A2 [list [reg {rate_right_q[1]}] 1] \
  B1 [list [reg has_down_q] 1] B2 [list [reg {rate_down_q[1]}] 1]]]
set no_side [gate NOR2 seam_no_side $near [dict create A $side_a B $side_b]]
set active [named_copies u_upscaler.region_active_q]
set side_active [gate NOR2 seam_side_active $near [dict create A $no_side B [list $active -1]]]
set full_rate [gate NOR2 seam_full_rate $near [dict create \
  A [list [lindex $rate_sources 1] 1] B [list [lindex $rate_sources 0] 1]]]
set no_seam [gate NAND2 seam_none $near [dict create A $side_active B $full_rate]]
set reset [named_copies u_clock_reset.u_core_reset_sync.second_stage]
set next_flag [gate AOI21 seam_flag_next $near [dict create A1 $flag_low A2 $no_seam B [list $reset 1]]]
connect_pin $flop D $next_flag
lappend used [list seam_flag_register [$flop getName] [[$flop getMaster] getName]]
set flag [gate INV seam_flag $near [dict create A $flag_low]]
feed_kept_buffer u_axil_regs.u_seam_flag.u_buffer $flag

set report [open $::env(OUT_DIR)/b0_eco.rpt w]
foreach entry $used {
  puts $report [format "%-8s %-20s %-28s %s" [expr {[lsearch -exact $used $entry] < $used_a ? "a" : "b"}] {*}$entry]
}
puts $report "nets_touched [dict size $touched]"
close $report
puts "b0: [llength $used] spare cells wired, [dict size $touched] nets touched"

# The logic alone
# On a placed database (B0_LOGIC_ONLY set) the script stops after the
# wiring and writes the netlist, which the equivalence checker compares
# with the patched RTL as it does A0's placed netlist.
if {[info exists ::env(B0_LOGIC_ONLY)]} {
  write_verilog -remove_cells [list $tap_master FILLER*] $::env(OUT_DIR)/logic.v
  exit 0
}

# Routing of the touched nets alone
route_touched $::env(OUT_DIR)
