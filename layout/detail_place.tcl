# Scan stitching by location, repair, detailed placement and reports

set input_database $::env(BUILD_DIR)/4_place.odb
source [file dirname [info script]]/platform.tcl
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan chains
# Eight chains from scan_in[k] to scan_out[k]. The flops are cut into eight
# strips of equal count from west to east; each chain runs up the west half
# of its strip and down the east half, so that it starts and ends at the
# south edge, where the scan pins are. No chain may end on the first stage
# of a reset synchronizer, because its output is still settling from the
# asynchronous reset pin.
set chain_count 8
set band 5.4
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set flops [lsort -real -index 1 $flops]
set flop_count [llength $flops]

proc strip_order {strip} {
  set xs [lsort -real [lmap flop $strip {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach flop $strip {
    if {[lindex $flop 1] < $middle} {
      lappend up $flop
    } else {
      lappend down $flop
    }
  }
  return [concat [serpentine $up 1] [serpentine $down -1]]
}
proc serpentine {flops direction} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int(floor([lindex $flop 2] / $::band))}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$direction < 0} {
    set keys [lreverse $keys]
  }
  set order {}
  set west_first 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {!$west_first} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set west_first [expr {!$west_first}]
  }
  return $order
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "detail_place: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block ${name}_net]
    $bterm connect $net
  }
  return $net
}

set chain_lengths {}
set chain_ends [dict create]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set order [strip_order [lrange $flops $start [expr {$end - 1}]]]
  set start $end

  set last [expr {[llength $order] - 1}]
  if {[string match *reset_sync*first_stage* [[lindex $order $last 0] getName]]} {
    set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
  }

  set previous [port_net scan_in\[$chain\]]
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
  }

  # The chain's last output drives its scan_out port; a tie cell that
  # drove the port until now is removed.
  set out_port [$block findBTerm scan_out\[$chain\]]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        if {[llength [$old_net getITerms]] == 0} {
          odb::dbNet_destroy $old_net
        }
      }
    }
  }
  $out_port connect $previous
  lappend chain_lengths [llength $order]
  dict set chain_ends $chain [list [lindex $order 0 1] [lindex $order end 1]]
}

# Scan ports at the foot of their chains
# Each chain starts and ends at the south edge below its strip, so its
# scan_in and scan_out pins move there, onto the nearest stretch of the edge
# that no macro covers. Left at the floorplan's group east of the tile
# banks, the wires of the western chains ran along the south edge over the
# banks, where only M6 crosses and global routing overflowed. A macro
# covers the edge when it stands within a row of the core's foot: the
# placer lifts the turned tile banks 24 nm to put their pins on the tracks,
# and a test for macros at the core edge itself let two pins under them.
set die [$block getDieArea]
set core [$block getCoreArea]
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] - [$core yMin] < [dbu 0.27]} {
      lappend macro_spans [list [expr {[um [$box xMin]] - 3.0}] [expr {[um [$box xMax]] + 3.0}]]
    }
  }
}
# The corner pins and the clock entry keep the first 12 um.
lappend macro_spans [list [um [$die xMin]] [expr {[um [$core xMin]] + 12.0}]]
lappend macro_spans [list [expr {[um [$core xMax]] - 3.0}] [um [$die xMax]]]
proc free_edge_x {x} {
  set best $x
  foreach span $::macro_spans {
    lassign $span left right
    if {$x > $left && $x < $right} {
      set best [expr {$x - $left < $right - $x ? $left : $right}]
    }
  }
  foreach span $::macro_spans {
    lassign $span left right
    if {$best > $left && $best < $right} {
      return [free_edge_x $best]
    }
  }
  return $best
}
set pin_spacing 0.384
set taken {}
proc edge_free {x} {
  foreach span $::macro_spans {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
      return 0
    }
  }
  foreach other $::taken {
    if {abs($other - $x) < $::pin_spacing} {
      return 0
    }
  }
  return 1
}
proc south_pin {name x} {
  set start [free_edge_x $x]
  for {set step 0} {$step < 1000} {incr step} {
    foreach candidate [list [expr {$start + $step * $::pin_spacing}] [expr {$start - $step * $::pin_spacing}]] {
      if {[edge_free $candidate]} {
        lappend ::taken $candidate
        place_pin -pin_name $name -layer M5 -location [list $candidate 0.042] -pin_size {0.024 0.084} -force_to_die_boundary
        return $candidate
      }
    }
  }
  error "detail_place: no room on the south edge for $name"
}
foreach name {scan_en scan_mode} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  lappend taken [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
# On the released pin map the scan pins stay where the floorplan put them
# and the chains run to them.
proc pin_x {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set scan_pins {}
foreach chain [lsort -integer [dict keys $chain_ends]] {
  lassign [dict get $chain_ends $chain] first_x last_x
  if {[grade_setting released_pin_map]} {
    lappend scan_pins [format "%d %.1f %.1f" $chain [pin_x scan_in\[$chain\]] [pin_x scan_out\[$chain\]]]
  } else {
    lappend scan_pins [format "%d %.1f %.1f" $chain [south_pin scan_in\[$chain\] $first_x] [south_pin scan_out\[$chain\] $last_x]]
  }
}
puts "detail_place: scan pins (chain, in, out) [join $scan_pins {, }]"

# Scan enable tree
# scan_en reaches every scan flop and every clock gate's test enable. It
# gets a buffer tree by location: leaf buffers (BUFx4f) drive at most 32
# pins each, the flops of a few microns, and the upper levels (BUFx12f) at
# most 12 buffers. At the slow corner that aims at about 60 ps of slew at
# the pins and 100 ps inside the tree, against the 320 ps limit, so the
# routed design meets it with room for detours. Both modes hold scan_en
# constant, so the repairs do not see these nets; the tree is kept whole.
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set leaf_fanout 32
set upper_fanout 12
set db [ord::get_db]
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_R]
set upper_master [$db findMaster BUFx12f_ASAP7_75t_R]
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}
# Buffers and inverter pairs that global placement's repair put on scan_en
# give way to the tree.
proc enable_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINVDC)x} $master -> kind] && ![$inst isDoNotTouch]} {
      set output [[$inst findITerm Y] getNet]
      lappend found {*}[enable_loads $output [expr {$kind ne "BUF" ? !$inverted : $inverted}]]
      lappend ::old_buffers $inst
      lappend ::old_nets $output
    } elseif {$inverted} {
      error "detail_place: [$inst getName] takes scan_en inverted"
    } else {
      lassign [$iterm getAvgXY] located x y
      lappend found [list $iterm [um $x] [um $y]]
    }
  }
  return $found
}
set old_buffers {}
set old_nets {}
set loads [enable_loads $enable_net 0]
foreach item $loads {
  [lindex $item 0] disconnect
}
foreach buffer $old_buffers {
  odb::dbInst_destroy $buffer
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
puts "detail_place: [llength $loads] scan enable pins, [llength $old_buffers] earlier buffers removed"
set level 0
set tree_counts {}
set tree_buffers {}
while {[llength $loads] > 1} {
  set limit [expr {$level == 0 ? $leaf_fanout : $upper_fanout}]
  set master [expr {$level == 0 ? $leaf_master : $upper_master}]
  set next {}
  set index 0
  foreach group [split_by_location $loads $limit] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    lassign [off_macros $x $y 2.0] x y
    set name scan_enable_l${level}_[incr index]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
    lappend tree_buffers $buffer
    lappend next [list [$buffer findITerm A] $x $y]
  }
  lappend tree_counts [llength $next]
  set loads $next
  incr level
}
[lindex $loads 0 0] connect $enable_net
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
}
puts "detail_place: scan enable tree of [llength $tree_buffers] buffers, by level from the leaves $tree_counts"
global_connect

# Port buffers, then repair of slew, capacitance and fanout
# Every port that switches needs a buffer of its own at the pin; the scan
# enable and the chain wires get their buffers in the repair.
estimate_parasitics -placement
buffer_ports
repair_design

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(BUILD_DIR)/5_placed.odb
write_def $::env(BUILD_DIR)/5_placed.def

# Reports
set report [open $::env(BUILD_DIR)/5_placed.rpt w]
puts $report "scan_flops $flop_count"
puts $report "scan_chains $chain_count"
puts $report "scan_chain_lengths $chain_lengths"
close $report
puts "detail_place: chains $chain_lengths"

estimate_parasitics -placement
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
set macros [get_cells -filter "ref_name =~ fakeram*" *]
group_path -name macro_out -from $macros
group_path -name macro_in -to $macros
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(BUILD_DIR)/5_placed_paths.rpt
report_wns > $::env(BUILD_DIR)/5_placed_slack.rpt
report_tns >> $::env(BUILD_DIR)/5_placed_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> $::env(BUILD_DIR)/5_placed_slack.rpt
report_design_area >> $::env(BUILD_DIR)/5_placed_slack.rpt
write_worst_ends $::env(BUILD_DIR)/5_worst_ends.txt

# Layout picture, drawn by the open tool's viewer from the DEF
set env(QT_QPA_PLATFORM) offscreen
set env(PICTURE_DEF) $::env(BUILD_DIR)/5_placed.def
set env(PICTURE_PNG) $::env(BUILD_DIR)/5_placed.png
exec openroad -no_init -threads $::env(THREADS) -exit [file dirname [info script]]/picture.tcl >& $::env(BUILD_DIR)/5_picture.log
