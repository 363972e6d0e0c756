# Pins of the derivative for the square slot
#
# Every signal pin stays on its released edge and layer, in the released
# order along that edge, at positions chosen for the square's edges:
#   west   the fragment pins keep their heights where these lie below the
#          stacked map banks, and otherwise start just above them;
#   east   the AXI4 pins move up with the core's top edge, so that the W
#          pins keep their place beside the staging SRAM;
#   north  the AXI4-Lite pins move as one group to the middle of the gap
#          between the map banks and the border memories;
#   south  the clock, phase and reset pins keep their places at the
#          southwest corner, and each scan pin keeps its place within the
#          same gap between tile banks, scaled to the gap's new width.
# Needs the floorplan's outlines, outline, die and core edges, tile_bank_lefts,
# tile_width, the map banks' edges and border_left.

proc on_track {value} {
  # M4 (west and east) and M5 (north and south) pins: offset 12 nm, pitch 48 nm
  return [expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}]
}

proc square_pins {released} {
  lassign [dict get $::outlines row] row_width row_height row_margin_x row_margin_y
  set row_die_width [expr {$row_width + 2 * $row_margin_x}]
  set row_die_height [expr {$row_height + 2 * $row_margin_y}]
  set row_core_top [expr {$row_margin_y + $row_height}]
  set edge_of [dict create]
  set by_edge [dict create west {} east {} north {} south {}]
  foreach pin $released {
    lassign $pin name layer x y width height
    if {$x < 0.1} {
      set edge west
    } elseif {$x > $row_die_width - 0.1} {
      set edge east
    } elseif {$y < 0.1} {
      set edge south
    } elseif {$y > $row_die_height - 0.1} {
      set edge north
    } else {
      error "square_pins: released pin $name lies on no edge"
    }
    dict lappend by_edge $edge $pin
  }

  set placed {}
  # west: same heights where they fit below the map banks, else the group
  # starts 4 um above them
  set ys [lmap pin [dict get $by_edge west] {lindex $pin 3}]
  set lowest [tcl::mathfunc::min {*}$ys]
  set highest [tcl::mathfunc::max {*}$ys]
  if {$highest < $::map_bottom - 3.0} {
    set lift 0.0
  } else {
    set lift [expr {[on_track [expr {$::map_top + 4.0}]] - $lowest}]
  }
  foreach pin [dict get $by_edge west] {
    lassign $pin name layer x y width height
    set y [expr {$y + $lift}]
    if {($y > $::map_bottom - 3.0 && $y < $::map_top + 3.0) || $y < $::core_bottom + 12.0 || $y > $::core_top - 3.0} {
      error "square_pins: west pin $name at $y um is beside the map banks or a corner"
    }
    lappend placed [list $name $layer $x $y $width $height]
  }
  # east: up with the core's top edge
  set rise [on_track [expr {$::core_top - $row_core_top + 0.012}]]
  set rise [expr {$rise - 0.012}]
  foreach pin [dict get $by_edge east] {
    lassign $pin name layer x y width height
    lappend placed [list $name $layer [expr {$::die_width - ($row_die_width - $x)}] [expr {$y + $rise}] $width $height]
  }
  # north: the group centred in the AXI4-Lite gap
  set xs [lmap pin [dict get $by_edge north] {lindex $pin 2}]
  set group_centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set shift [expr {[on_track [expr {($::map_right + $::border_left) / 2 - $group_centre + 0.012}]] - 0.012}]
  foreach pin [dict get $by_edge north] {
    lassign $pin name layer x y width height
    set x [expr {$x + $shift}]
    if {$x < $::map_right + 1.0 || $x > $::border_left - 1.0} {
      error "square_pins: north pin $name at $x um is not in the AXI4-Lite gap"
    }
    lappend placed [list $name $layer $x [expr {$::die_height - ($row_die_height - $y)}] $width $height]
  }
  # south: corner pins stay; scan pins by gap between tile banks
  lassign [tile_bank_lefts $row_margin_x $row_width] row_lefts
  set row_breaks [list 0.0]
  set new_breaks [list 0.0]
  foreach row_left $row_lefts new_left $::tile_lefts {
    lappend row_breaks $row_left [expr {$row_left + $::tile_width}]
    lappend new_breaks $new_left [expr {$new_left + $::tile_width}]
  }
  lappend row_breaks $row_die_width
  lappend new_breaks $::die_width
  set last -1.0
  foreach pin [lsort -real -index 2 [dict get $by_edge south]] {
    lassign $pin name layer x y width height
    if {$x > 10.0} {
      set mapped ""
      for {set index 0} {$index < [llength $row_breaks] - 1} {incr index 2} {
        set from [lindex $row_breaks $index]
        set to [lindex $row_breaks [expr {$index + 1}]]
        if {$x >= $from && $x <= $to} {
          set new_from [lindex $new_breaks $index]
          set new_to [lindex $new_breaks [expr {$index + 1}]]
          set mapped [on_track [expr {$new_from + ($x - $from) * ($new_to - $new_from) / ($to - $from)}]]
          break
        }
      }
      if {$mapped eq ""} {
        error "square_pins: released south pin $name at $x um lies under a tile bank"
      }
      set x $mapped
    }
    if {$x < $last + 0.096 - 1e-6} {
      set x [expr {$last + 0.096}]
    }
    set last $x
    lappend placed [list $name $layer $x $y $width $height]
  }
  return [lmap pin $placed {
    lassign $pin name layer x y width height
    list $name $layer [format %.4f $x] [format %.4f $y] $width $height
  }]
}
