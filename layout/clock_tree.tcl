# Clock trunk and trees, then timing and hold repair at both corners

set input_database $::env(BUILD_DIR)/5_placed.odb
set library_corners {slow fast}
set estimates_from_rules 1
source [file dirname [info script]]/platform.tcl
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set db [ord::get_db]

# Clock sources by query
# clk_lite is defined on the bypass gate; the divider is the register
# behind that gate's data input, through inverters and buffers.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
proc is_register {inst} {
  return [dict exists $::registers [get_full_name [sta::db_to_sta_inst $inst]]]
}
proc path_to_register {inst depth} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      if {[is_register $cell]} {
        return [list $cell]
      }
      set inputs [llength [input_pins [$cell getITerms]]]
      if {$depth > 0 && $inputs == 1} {
        set path [path_to_register $cell [expr {$depth - 1}]]
        if {[llength $path] > 0} {
          return [concat [list $cell] $path]
        }
      }
    }
  }
  return {}
}
set lite_source [lindex [get_property [get_clocks clk_lite] sources] 0]
set bypass [sta::sta_to_db_inst [get_cells -of_objects $lite_source]]
set lite_path [path_to_register $bypass 3]
if {[llength $lite_path] == 0} {
  error "clock_tree: no register drives the clk_lite gate [$bypass getName]"
}
set divider [lindex $lite_path end]
foreach iterm [$bypass getITerms] {
  if {[$iterm isOutputSignal]} {
    set lite_net [$iterm getNet]
  }
}
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
puts "clock_tree: divider [$divider getName], clk_lite gate [$bypass getName]"

# Trunk from the clock entry towards the core centre
# Buffers stand on the straight line from the port to the centre, at most
# trunk_pitch apart, and one that falls on a macro moves off its nearer
# edge. The last trunk net runs to the root of the balanced tree, which the
# builder places at the centre of the leaves. The first buffer stands
# beside the entry, and its net is the tap of the divider and of the bypass
# gate's scan-mode input, ahead of balancing. The divider is a clock
# source, so its clock pin is left out of the skew figure.
#
# The trunk, the trees, the clock gates and the clk_lite source are SLVT.
# LVT buffers take about a tenth less energy a switch in the kit's TT
# tables (BUFx12f: 1.03 to 1.14 fJ against 1.21), and in trial an LVT tree
# cut the clock network's workload power from 6.56 to 6.30 mW (insertion
# 300 ps, skew 36 ps), but its layout left one track over capacity in
# global routing, and with the die's margins freed of the pin-access
# reserve two others (runs/closure_1_2.rst).
set clock_vt SL
set chain_count_expected 8
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_$clock_vt]
set trunk_pitch 80.0
set port_box [$clock_port getBBox]
set core [$block getCoreArea]
set start_x [expr {max([um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]], [um [$core xMin]] + 2.0)}]
set start_y [expr {max([um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]], [um [$core yMin]] + 2.0)}]
set centre_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set length [expr {hypot($centre_x - $start_x, $centre_y - $start_y)}]
set segments [expr {max(1, int(ceil($length / $trunk_pitch)))}]


set trunk_nets [list $port_net]
set trunk_buffers {}
set driver_net $port_net
for {set index 0} {$index < $segments} {incr index} {
  set fraction [expr {double($index) / $segments}]
  lassign [off_macros [expr {$start_x + $fraction * ($centre_x - $start_x)}] \
    [expr {$start_y + $fraction * ($centre_y - $start_y)}] 3.0] x y
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  $buffer setLocation [dbu [expr {$x - [um [$trunk_master getWidth]] / 2}]] [dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block clock_trunk_net_$index]
  $driver_net setSigType CLOCK
  [$buffer findITerm Y] connect $driver_net
  lappend trunk_buffers $buffer
  lappend trunk_nets $driver_net
}
set tap_net $driver_net
set divider_tap [lindex $trunk_nets 1]

foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $trunk_buffers $inst] >= 0} {
    continue
  }
  $iterm disconnect
  if {$inst eq $divider || $inst eq $bypass} {
    $iterm connect $divider_tap
  } else {
    $iterm connect $tap_net
  }
}

# Trunk rule: double spacing
# The kit's width tables skip twice the least width on every layer, and its
# cuts are as narrow as the least width, so the router would route a wider
# rule at the least width anyway; the rule keeps the double spacing.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts [format "clock_tree: trunk of %d buffers over %.1f um towards (%.1f, %.1f)" \
  [llength $trunk_buffers] $length $centre_x $centre_y]

# Clock gates
# One gate of the netlist clocks registers across most of the die (the
# upscaler's front gate spans 160 um), and trees that wide set the
# insertion delay. Each gate is copied into every square of gate_span that
# holds its registers, each copy stands at the centre of its registers, and
# all are sized up to drive their tree's root.

# Leaves of the scan enable tree, for the gates' test enables
set enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_l0_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend enable_leaves [list [[$inst findITerm Y] getNet] [um $x] [um $y]]
  }
}
if {[llength $enable_leaves] == 0} {
  error "clock_tree: no scan enable tree"
}
proc enable_from_nearest_leaf {gate x y} {
  set best ""
  foreach leaf $::enable_leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set enable [$gate findITerm SE]
  set old [$enable getNet]
  foreach net [list $old $best] {
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $enable disconnect
  }
  $enable connect $best
  foreach net [list $old $best] {
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}
set gate_span 60.0
set gate_master [$db findMaster ICGx4_ASAP7_75t_$clock_vt]
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  set squares [dict create]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [$iterm getAvgXY] found x y
      dict lappend squares [list [expr {int([um $x] / $gate_span)}] [expr {int([um $y] / $gate_span)}]] [list $iterm [um $x] [um $y]]
    }
  }
  # Each copy's test enable hangs on the nearest leaf of the scan enable
  # tree, like the flops beside it.
  set gate $inst
  dict for {square members} $squares {
    if {$gate eq ""} {
      set gate [odb::dbInst_create $block $gate_master [$inst getName]_copy[incr gate_copies]]
      foreach pin {CLK ENA} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block [$gate getName]_clk]
      $copy_net setSigType CLOCK
      [$gate findITerm GCLK] connect $copy_net
      foreach member $members {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $copy_net
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    lassign [off_macros $x $y 3.0] x y
    $gate setLocation [dbu $x] [dbu $y]
    $gate setPlacementStatus PLACED
    enable_from_nearest_leaf $gate $x $y
    set gate ""
  }
}
global_connect
puts "clock_tree: $gate_copies copies of clock gates"

# clk_lite source
# With the netlist's single-drive gates between the divider and the clk_lite
# tree, the clk_lite leaves arrived about 35 ps after the mean of the clk
# leaves; stronger gates put them at that mean. The divider keeps its own
# cell, because a faster one put them 30 ps early instead.
foreach cell [concat [list $bypass] [lrange $lite_path 0 end-1]] {
  regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$cell getMaster] getName] {} function
  $cell swapMaster [$db findMaster ${function}x[expr {$cell eq $bypass ? 2 : 3}]_ASAP7_75t_$clock_vt]
}

# clk_lite in scan mode
# In shift the bypass gate passes the trunk's clock straight to the
# clk_lite tree and skips the divider, whose clock-to-output the clk
# trunk's delay buffers below are matched against in func. The last layout
# had the clk_lite leaves 75 ps (FF) ahead of the clk leaves in shift, and
# hold repair put about nine buffers on every path from an AXI4-Lite
# register into the clk domain: 1,132 on the map banks' write data alone,
# which filled the channel between the banks. Buffers on the gate's
# scan-mode clock input take the divider's place, until the two inputs of
# the gate see the clock within half a buffer of each other.
set_propagated_clock [all_clocks]
set divided_net [[lindex [lmap iterm [[lindex $lite_path 0] getITerms] {
  expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
foreach iterm [$bypass getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq $divider_tap} {
    set scan_clock_pin $iterm
  } elseif {[$iterm isInputSignal] && [$iterm getNet] eq $divided_net} {
    set divided_pin $iterm
  }
}
if {![info exists scan_clock_pin] || ![info exists divided_pin]} {
  error "clock_tree: the clk_lite gate [$bypass getName] has no input on the trunk tap or on the divider"
}
proc clock_gap {} {
  estimate_parasitics -placement
  set scan [get_property [sta::db_to_sta_pin $::scan_clock_pin] arrival_max_rise]
  set divided [get_property [sta::db_to_sta_pin $::divided_pin] arrival_max_rise]
  return [list [expr {$divided - $scan}] $scan $divided]
}
set scan_delay_master BUFx2_ASAP7_75t_$clock_vt
lassign [$bypass getLocation] bypass_x bypass_y
set scan_delays 0
lassign [clock_gap] gap scan divided
puts [format "clock_tree: clk_lite gate inputs, scan clock %.1f ps, divided clock %.1f ps" $scan $divided]
set last_step 20.0
while {$gap > $last_step / 2 && $scan_delays < 12} {
  insert_buffer -buffer_cell $scan_delay_master -load_pins [list [sta::db_to_sta_pin $scan_clock_pin]] \
    -location [list [um $bypass_x] [um $bypass_y]] -buffer_name scan_clock_delay_$scan_delays \
    -net_name scan_clock_delay_net_$scan_delays
  incr scan_delays
  lassign [clock_gap] new_gap scan divided
  set last_step [expr {$gap - $new_gap}]
  set gap $new_gap
}
puts [format "clock_tree: %d scan clock delay buffers, scan clock %.1f ps, divided clock %.1f ps" \
  $scan_delays $scan $divided]
detailed_placement

# Gated clock nets, found from the outputs that carry a clock
report_wns > /dev/null
set gated_nets {}
set pending [list $tap_net $lite_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      set next [$output getNet]
      if {[$output isOutputSignal] && $next ne "NULL" && [lsearch -exact $gated_nets $next] < 0 &&
          [sta::is_clock [sta::db_to_sta_pin $output]]} {
        lappend gated_nets $next
        lappend pending $next
      }
    }
  }
}

# Balanced trees
# The gated trees are built first. The main tree and the clk_lite tree are
# then built over them, counting the delay behind each gate, so gated
# leaves arrive with free ones and clk_lite leaves with clk leaves. The
# skew bound keeps the builder from spending skew on timing. SRAM clock
# pins are leaves of the register tree. The leaves aim at 55 ps of slew at
# the registers at SS, not the libraries' 37 ps: the flops' clock-pin
# energy is flat from 10 to 80 ps of slew in the kit's tables, and the tree
# took 866 buffers and 7.7 mW of the workload's 24.5 mW outside the SRAMs on
# release 1.1. At 55 ps the clock pins see at most about 40 ps at TT, well
# inside sign-off's 60 ps; a trial at 65 ps reached 59.6 ps.
set tree_buffers [lmap size {4f 6f 8 12f 16f} {format BUFx%s_ASAP7_75t_%s $size $clock_vt}]
set root_buffer BUFx16f_ASAP7_75t_$clock_vt
set max_skew 30
set leaf_slew 55
if {[llength $gated_nets] > 0} {
  clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] -buf_list $tree_buffers \
    -root_buf $root_buffer -max_skew $max_skew -max_slew $leaf_slew -apply_ndr none
}
clock_tree_synthesis -clk_nets [list [$tap_net getName] [$lite_net getName]] -buf_list $tree_buffers \
  -root_buf $root_buffer -max_skew $max_skew -max_slew $leaf_slew -apply_ndr none

# clk against clk_lite
# clk_lite leaves wait for the divider's clock-to-output and the bypass gate
# ahead of their tree, and the routed design of the last layout had them 63
# ps after the mean clk leaf, which set the skew over both clocks. Buffers
# on the trunk after the divider's tap delay every clk leaf alike until the
# two means meet, at the cost of that much clk insertion. They stop with
# the clk_lite leaves lite_lead behind, by these estimates at SS: the
# divider's clock-to-output shrinks more than a buffer's from SS to FF, so
# means that meet at SS leave the clk_lite leaves ahead at FF, and every
# path from an AXI4-Lite register into the clk domain then needs hold
# delay at FF (release 1.0: 1,439 of its 3,943 hold buffers started at a
# clk_lite register, most of them on the map banks' write data).
set_propagated_clock [all_clocks]
proc mean_late_arrivals {} {
  set sums [dict create clk {0.0 0} clk_lite {0.0 0}]
  set index 0
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || ([incr index] % 7 != 0 && [get_name $clocks] eq "clk")} {
      continue
    }
    set clock [get_name $clocks]
    lassign [dict get $sums $clock] sum count
    dict set sums $clock [list [expr {$sum + [get_property $pin arrival_max_rise]}] [incr count]]
  }
  return [dict map {clock entry} $sums {expr {[lindex $entry 0] / max(1, [lindex $entry 1])}}]
}
set delay_master [$db findMaster BUFx12f_ASAP7_75t_$clock_vt]
set delay_buffers 0
estimate_parasitics -placement
set means [mean_late_arrivals]
set gap [expr {[dict get $means clk_lite] - [dict get $means clk]}]
puts [format "clock_tree: mean late arrival clk %.1f ps, clk_lite %.1f ps" [dict get $means clk] [dict get $means clk_lite]]
# A buffer adds about 15 ps; one goes in while the gap is over half of that.
set last_step 15.0
set lite_lead 20.0
while {$gap > $lite_lead + $last_step / 2 && $delay_buffers < 8} {
  set driver [net_driver $tap_net]
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell [$delay_master getName] -net [$tap_net getName] \
    -location [list [um $x] [um $y]] -buffer_name clock_delay_$delay_buffers -net_name clock_delay_net_$delay_buffers
  incr delay_buffers
  estimate_parasitics -placement
  set means [mean_late_arrivals]
  set new_gap [expr {[dict get $means clk_lite] - [dict get $means clk]}]
  set last_step [expr {$gap - $new_gap}]
  set gap $new_gap
  puts [format "clock_tree: %d delay buffers, mean late arrival clk %.1f ps, clk_lite %.1f ps" \
    $delay_buffers [dict get $means clk] [dict get $means clk_lite]]
}
detailed_placement

# Map banks' clocks one level early
# The map banks take their write data from AXI4-Lite registers on clk_lite,
# and the trunk's delay buffers put the banks' clock after those registers'.
# Each bank's clock pin moves to the input net of its leaf buffer, about one
# buffer earlier. The map read into the lookup gains that much, and the
# writes into the banks lose it.
if {[grade_setting map_clock_early]} {
  set map_banks {}
  foreach inst [$block getInsts] {
    if {[string match {u_map_store.g_bank*u_map.u_macro} [$inst getName]]} {
      lappend map_banks $inst
    }
  }
  foreach inst $map_banks {
    set clock_pin [$inst findITerm clk]
    set leaf_net [$clock_pin getNet]
    set leaf_name [$leaf_net getName]
    set leaf [net_driver $leaf_net]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      error "clock_tree: [$inst getName] is not clocked by a leaf buffer"
    }
    set upstream [[lindex [input_pins [$leaf getITerms]] 0] getNet]
    $clock_pin disconnect
    $clock_pin connect $upstream
    if {[llength [input_pins [$leaf_net getITerms]]] == 0} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
    }
    puts "clock_tree: [$inst getName] clock moved ahead of $leaf_name"
  }
}

# Scan chains in clock-leaf order
source [file dirname [info script]]/scan_order.tcl

# Divider's scan path
# The divider's output also feeds the next flop of its scan chain. Its
# clock comes from the trunk, well ahead of the leaves, so that path needs
# hold delay; a buffer of its own keeps the hold cells off the clock path.
set divider_loads {}
foreach output [$divider getITerms] {
  if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $divider && [is_register [$iterm getInst]]} {
      lappend divider_loads [sta::db_to_sta_pin $iterm]
    }
  }
}
if {[llength $divider_loads] > 0} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $divider_loads -buffer_name divider_scan -net_name divider_scan_net
}

# The constraints are read again by mode, which replaces those read for the
# tree.
read_modes_after_tree
estimate_parasitics -placement
report_slack clock_tree "after the tree"
write_clock_arrivals $::env(BUILD_DIR)/6_clock_arrivals.txt

# Timing and hold repair at both corners, hold in both modes
# Hold cells go only where an end misses the margin: by default the repair
# also pads ends that meet it, and on the last layout the repair after
# global routing put in 579 hold buffers where 3 ends missed its margin,
# five of them on each map-bank input that then held +51 ps at FF.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5 -hold_missed_only
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack clock_tree "after repair"

write_db $::env(BUILD_DIR)/6_clock_tree.odb

# Reports
set report_path $::env(BUILD_DIR)/6_clock_tree
report_clock_latency -digits 1 > ${report_path}_latency.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > ${report_path}_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> ${report_path}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout > ${report_path}_slack.rpt
report_design_area >> ${report_path}_slack.rpt
