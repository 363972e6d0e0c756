# Global placement, then the spare clusters

set input_database $::env(BUILD_DIR)/3_taps_scan.odb
source [file dirname [info script]]/platform.tcl
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set db [ord::get_db]
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc matching {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
proc in_macro {x y margin} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin} {
      return 1
    }
  }
  return 0
}

# B0 change (a): queue counter and bank arbiter together
# The occupancy counter, the arbiter's accept buffer and write counts, and
# the lookup's registers that feed the grant are held in a guide region in
# the gap between the two tile bank pairs. The spares placed there reach all
# of them, and the grant to bank address path, which must keep 150 ps for
# B0, then starts between the pairs (70 ps better at placement than with
# those registers left free).
set arbiter_cells [matching {*u_input_queue*queue_count* *u_tile_store*u_accept* *u_tile_store*write_count*
  *u_lookup.g_valid* *u_lookup.g_kind* *u_lookup.g_bank* *u_lookup.g_index*}]
if {[llength [matching {*u_input_queue*queue_count*}]] == 0} {
  puts "place: warning: the netlist has no queue_count register in the input queue, which B0 needs"
}
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend tile_boxes [$inst getBBox]
  }
}
set tile_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $tile_boxes]
set arbiter_left [expr {[um [[lindex $tile_boxes 1] xMax]] + 1.5}]
set arbiter_right [expr {[um [[lindex $tile_boxes 2] xMin]] - 1.5}]
set tile_top [um [[lindex $tile_boxes 0] yMax]]
set tile_bottom [um [[lindex $tile_boxes 0] yMin]]

# The region runs 38 um along the gap from the end of the banks that holds
# their address and enable pins, which the arbiter drives.
set address_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    foreach iterm [$inst getITerms] {
      if {[string match addr_in* [[$iterm getMTerm] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend address_y [um $y]
      }
    }
  }
}
set address_y [expr {[tcl::mathop::+ {*}$address_y] / [llength $address_y]}]
if {$address_y < ($tile_bottom + $tile_top) / 2} {
  set arbiter_bottom $tile_bottom
  set arbiter_top [expr {$tile_bottom + 38.0}]
} else {
  set arbiter_bottom [expr {$tile_top - 30.0}]
  set arbiter_top [expr {$tile_top + 8.0}]
}
puts [format "place: arbiter region %.1f to %.1f um, bank address pins at %.1f um" $arbiter_bottom $arbiter_top $address_y]
set arbiter_region [odb::dbRegion_create $block arbiter]
$arbiter_region setRegionType INCLUSIVE
odb::dbBox_create $arbiter_region [dbu $arbiter_left] [dbu $arbiter_bottom] [dbu $arbiter_right] [dbu $arbiter_top]
set arbiter_group [odb::dbGroup_create $arbiter_region arbiter]
foreach inst $arbiter_cells {
  $arbiter_group addInst $inst
}
puts "place: [llength $arbiter_cells] cells of the queue counter and bank arbiter in the guide region"

# Kept buffers
# Stepping B0 rewires the inputs of these buffers, which the RTL ties to a
# constant; without dont_touch the timing-driven placer removes them. The
# derivative carries B0's change in its RTL, where these buffers drive real
# logic on the grant path, so there the repairs may size or remove them.
if {[grade_setting kept_buffers_fixed]} {
  set kept_buffers {}
  foreach inst [$block getInsts] {
    if {[string match "*.u_buffer" [$inst getName]] && [string match "BUF*" [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend kept_buffers [$inst getName]
    }
  }
  puts "place: [llength $kept_buffers] kept buffers set dont_touch"
  if {[llength $kept_buffers] == 0} {
    error "place: no kept buffer (tench_keep_buffer) found in the netlist"
  }
}

# Global placement
# Timing-driven at the slow corner. The target density leaves the
# channels and the gaps under the border rows room for their wiring.
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Spare clusters
# One cluster holds each spare type and a tie cell that holds all of its
# inputs low through routed wires (the flop's scan input waits for the
# chains). Clusters sit on a square grid whose pitch keeps every cell within
# 15 um of each type: a cluster spans about 2.5 um in two rows, and
# legalization moves it by up to a micron, so its centre must be within
# 13 um of every cell.
set spare_vt R
set spare_types {INVx2 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 XOR2x1 AO22x1 SDFHx1}
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
set cluster_count 0
set cluster_centers {}

set core_left_dbu [$core xMin]
set core_bottom_dbu [$core yMin]
set site_dbu [dbu 0.054]
set cluster_boxes {}
set tap_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    lappend tap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc clear_of_taps {left bottom top width} {
  foreach box $::tap_boxes {
    lassign $box tap_left tap_bottom tap_right tap_top
    if {$tap_bottom < $top && $tap_top > $bottom && $tap_left < $left + $width && $tap_right > $left} {
      return [clear_of_taps [expr {$tap_right + $::site_dbu}] $bottom $top $width]
    }
  }
  return $left
}

proc spare_cluster {x y vt} {
  global block db spare_types clock_net scan_enable cluster_count cluster_centers
  set name spare_[incr cluster_count]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$vt] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach type $spare_types {
    set inst [odb::dbInst_create $block [$db findMaster ${type}_ASAP7_75t_$vt] ${name}_[string tolower $type]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable }
        SI { }
        default { $iterm connect $tie_net }
      }
    }
    lappend members $inst
  }

  # Two rows of about 2.3 um, centred on the grid point, on rows and sites
  # and clear of the well taps, so that legalization leaves them in place
  set rows [list [lrange $members 0 6] [lrange $members 7 end]]
  set row_height [[[lindex $members 0] getMaster] getHeight]
  set bottom [expr {$::core_bottom_dbu + $row_height * round(([dbu $y] - $::core_bottom_dbu) / double($row_height) - 1)}]
  set widths [lmap row $rows {tcl::mathop::+ {*}[lmap inst $row {[$inst getMaster] getWidth}]}]
  set width [tcl::mathfunc::max {*}$widths]
  set left [expr {$::core_left_dbu + $::site_dbu * round(([dbu $x] - $width / 2 - $::core_left_dbu) / double($::site_dbu))}]
  set left [clear_of_taps $left $bottom [expr {$bottom + 2 * $row_height}] $width]
  foreach row $rows {
    set place $left
    foreach inst $row {
      $inst setLocation $place $bottom
      $inst setPlacementStatus PLACED
      set place [expr {$place + [[$inst getMaster] getWidth]}]
    }
    set bottom [expr {$bottom + $row_height}]
  }
  set x [um [expr {$left + $width / 2}]]
  set y [um [expr {$bottom - $row_height}]]
  lappend ::cluster_boxes [list $left [expr {$bottom - 2 * $row_height}] [expr {$left + $width}] $bottom]
  lappend cluster_centers [list $x $y]
  return $members
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getName] ne $tap_master} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# The pitch is the finer of two: the one the reach needs, and the one that
# spreads 2% of the cell area in clusters over the area the macros leave free.
set reach 13.0
set cluster_area 0.0
foreach type [concat TIELOx1 $spare_types] {
  set master [$db findMaster ${type}_ASAP7_75t_$spare_vt]
  set cluster_area [expr {$cluster_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
foreach box $macro_boxes {
  lassign $box left bottom right top
  set free_area [expr {$free_area - ($right - $left) * ($top - $bottom)}]
}
set cluster_target [expr {0.02 * $cell_area / $cluster_area}]
set pitch [expr {min($reach * sqrt(2.0), sqrt($free_area / $cluster_target))}]
set columns [expr {int(ceil(($core_right - $core_left) / $pitch))}]
set rows [expr {int(ceil(($core_top - $core_bottom) / $pitch))}]
set step_x [expr {($core_right - $core_left) / $columns}]
set step_y [expr {($core_top - $core_bottom) / $rows}]
# A grade may keep the grid's outer clusters a few microns further in
# (spare_edge_inset), out of the bands of port buffers and registers along
# the pin edges.
set inset [grade_setting spare_edge_inset]
set spares {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * $step_x}]
    set y [expr {$core_bottom + ($row + 0.5) * $step_y}]
    set x [expr {min(max($x, $core_left + $inset), $core_right - $inset)}]
    set y [expr {min(max($y, $core_bottom + $inset), $core_top - $inset)}]
    if {![in_macro $x $y 3.0]} {
      lappend spares {*}[spare_cluster $x $y $spare_vt]
    }
  }
}

# Gaps between macros that no grid point falls in get a cluster on each
# grid row, so that cells put there after placement (hold buffers in the
# tile banks' arbiter gap, in the derivative's first layout) have spares
# in reach.
if {[grade_setting spares_in_macro_gaps]} {
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$core_bottom + ($row + 0.5) * $step_y}]
    set gaps {}
    set start ""
    for {set x [expr {$core_left + 0.25}]} {$x < $core_right} {set x [expr {$x + 0.5}]} {
      if {![in_macro $x $y 3.0]} {
        if {$start eq ""} {
          set start $x
        }
        set end $x
      } elseif {$start ne ""} {
        lappend gaps [list $start $end]
        set start ""
      }
    }
    if {$start ne ""} {
      lappend gaps [list $start $end]
    }
    foreach gap $gaps {
      lassign $gap left right
      set reached 0
      foreach center $cluster_centers {
        lassign $center cx cy
        if {$cx >= $left - 0.5 && $cx <= $right + 0.5 && abs($cy - $y) < $step_y / 2} {
          set reached 1
        }
      }
      if {!$reached} {
        set x [expr {($left + $right) / 2}]
        set members [spare_cluster $x $y $spare_vt]
        lappend spares {*}$members
        # legalization keeps cells out of the arbiter region unless they
        # are of its group
        if {$x > $arbiter_left && $x < $arbiter_right && $y > $arbiter_bottom && $y < $arbiter_top} {
          foreach inst $members {
            $arbiter_group addInst $inst
          }
        }
      }
    }
  }
}

set grid_clusters $cluster_count

# Cells beside the macros that no grid cluster reaches get one of their own
proc nearest_cluster {x y} {
  set best 1e9
  foreach center $::cluster_centers {
    lassign $center cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [inst_center $inst] x y
  if {[nearest_cluster $x $y] > $reach} {
    lappend spares {*}[spare_cluster $x $y $spare_vt]
  }
}

# Macro pins that no cluster reaches get one beside them
# Clock leaves and hold buffers go to the SRAM pins after this stage, where
# no cell stood at placement.
if {[grade_setting spares_at_sram_pins]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set box [$iterm getBBox]
      lassign [off_macros [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] 2.0] x y
      if {[nearest_cluster $x $y] > $reach} {
        lappend spares {*}[spare_cluster $x $y $spare_vt]
      }
    }
  }
}
set filled_clusters [expr {$cluster_count - $grid_clusters}]

# B0 design-in clusters
# Change (a) needs up to 20 gates in the one-cycle grant, so three clusters
# of the faster threshold go into the arbiter region. Change (b) needs a
# flop and up to 10 gates by the upscaler's rate registers, so two
# clusters go there; the flag reaches the AXI4-Lite read-data mux over a
# wire to the kept buffer, which has a core period, while clusters by the
# mux sat among the port's hold buffers on the north edge. A grade may add
# clusters (arbiter_offsets, design_in_patterns).
set arbiter_spares {}
set arbiter_x [expr {($arbiter_left + $arbiter_right) / 2}]
foreach offset [grade_setting arbiter_offsets] {
  lappend arbiter_spares {*}[spare_cluster $arbiter_x [expr {$address_y + $offset}] L]
}
set design_in $arbiter_spares
foreach patterns [grade_setting design_in_patterns] {
  set cells [matching $patterns]
  if {[llength $cells] == 0} {
    puts "place: no cells match $patterns, B0 clusters for them left out"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [inst_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $cells]}]
  set y [expr {$sum_y / [llength $cells]}]
  foreach offset {-1.5 1.5} {
    lappend design_in {*}[spare_cluster $x [expr {$y + $offset}] L]
  }
}
set spares [concat $spares $design_in]
foreach inst $arbiter_spares {
  $arbiter_group addInst $inst
}

# Spare gates keep their place and size through repair; spare flops stay
# free, because the clock tree builder must take them as leaves.
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_connect

# Room round the spares
# Clock-tree, repair and hold cells otherwise fill every free site beside
# a cluster after placement, and a metal-only change then has no room to
# reach the spare pins. A ring of hard placement blockage, two rows above
# and below and 0.8 um at the sides, keeps about a third of a density
# window clear round each cluster through every later stage.
# Taps and end caps are fixed, so a piece of ring is cut round them.
proc clear_of_fixed {piece} {
  lassign $piece left bottom right top
  set cuts {}
  foreach box $::tap_boxes {
    lassign $box tap_left tap_bottom tap_right tap_top
    if {$tap_bottom < $top && $tap_top > $bottom && $tap_left < $right && $tap_right > $left} {
      lappend cuts [list $tap_left $tap_right]
    }
  }
  set parts {}
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_left cut_right
    if {$cut_left - $left >= $::site_dbu * 2} {
      lappend parts [list $left $bottom $cut_left $top]
    }
    set left [expr {max($left, $cut_right)}]
  }
  if {$right - $left >= $::site_dbu * 2} {
    lappend parts [list $left $bottom $right $top]
  }
  return $parts
}
set ring_side [dbu 0.8]
set ring_rows [grade_setting spare_ring_rows]
set ring_count 0
foreach box $cluster_boxes {
  lassign $box left bottom right top
  set row_height [expr {($top - $bottom) / 2}]
  set outer_bottom [expr {$bottom - $ring_rows * $row_height}]
  set outer_top [expr {$top + $ring_rows * $row_height}]
  foreach piece [list \
      [list [expr {$left - $ring_side}] $outer_bottom [expr {$right + $ring_side}] $bottom] \
      [list [expr {$left - $ring_side}] $top [expr {$right + $ring_side}] $outer_top] \
      [list [expr {$left - $ring_side}] $bottom $left $top] \
      [list $right $bottom [expr {$right + $ring_side}] $top]] {
    foreach part [clear_of_fixed $piece] {
      odb::dbBlockage_create $block {*}$part
      incr ring_count
    }
  }
}
puts "place: $ring_count blockages round [llength $cluster_boxes] spare clusters"

set report [open $::env(BUILD_DIR)/4_place.rpt w]
puts $report [format "cell_area_um2 %.3f" $cell_area]
puts $report "spare_clusters $cluster_count"
puts $report "spare_grid_clusters $grid_clusters"
puts $report "spare_filled_clusters $filled_clusters"
puts $report [format "spare_pitch_um %.3f %.3f" $step_x $step_y]
puts $report [format "spare_area_um2 %.3f" $spare_area]
puts $report [format "spare_area_pct %.2f" [expr {100 * $spare_area / $cell_area}]]
close $report
puts [format "place: %d spare clusters (%d on the grid, %d beside macros), %.1f um2, %.2f%% of cell area" \
  $cluster_count $grid_clusters $filled_clusters $spare_area [expr {100 * $spare_area / $cell_area}]]

write_db $::env(BUILD_DIR)/4_place.odb
