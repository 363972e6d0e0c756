# Floorplan: core outline, macros, channels and pins

source [file dirname [info script]]/platform.tcl
read_verilog $::env(NETLIST)
link_design tench_rop
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]

# Netlist area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core outline
# The released outline (row) was frozen at RTL freeze. The core was sized
# once, from the first synthesis at freeze, for 52% of cells and macros in
# a 1.6:1 rectangle (the specification's floorplan section gives the
# derivation): its height is a multiple of 2.16 um, which holds whole rows
# (0.27 um) and puts the M4 pins of a macro flush with the north edge on the
# M4 tracks, and the margins round the core keep the die at 1.6:1 too.
# The derivative's outline (square) was sized the same way, once, from its
# own first synthesis (9,237.6 um2 of cells and 11,748.6 um2 of macros):
# 40,358 um2 at 52% is a square of 200.89 um, and 93 rows of 2.16 um give
# 200.88 um both ways; a ring of 2.16 um on every side makes the die 205.2
# um square, inside the slot's 207.6 um. Later netlists only report the
# utilization they reach in it.
set site_width 0.054
# core width and height, margins at the sides and at top and bottom (um)
set outlines [dict create \
  row    {255.744 159.840 3.456 2.160} \
  square {200.880 200.880 2.160 2.160}]
set outline [grade_setting outline]
lassign [dict get $outlines $outline] core_width core_height margin_x margin_y
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $margin_x}]
set die_height [expr {$core_top + $margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# Macros by master and hierarchy
proc by_name {a b} { return [string compare [$a getName] [$b getName]] }
proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command by_name $found]
}
set tile_banks [macros_of fakeram_256x128 *tile_store*]
set map_banks [macros_of fakeram_256x64 *map_store*]
set border_rows {}
foreach inst [macros_of fakeram_256x64] {
  if {[lsearch -exact $map_banks $inst] < 0} {
    lappend border_rows $inst
  }
}
set border_column [lindex [macros_of fakeram7_128x64] 0]
set staging [lindex [macros_of fakeram7_64x256] 0]
if {[llength $tile_banks] != 4 || [llength $map_banks] != 2 || [llength $border_rows] != 4 ||
    [llength [macros_of fakeram7_128x64]] != 1 || [llength [macros_of fakeram7_64x256]] != 1 ||
    [llength $macros] != 12} {
  error "floorplan: expected 4 tile banks, 2 map banks, 4 border rows, 1 border column and 1 staging SRAM"
}

proc width_of {inst} { return [um [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [um [[$inst getMaster] getHeight]] }
proc on_sites {x {left ""}} {
  if {$left eq ""} {
    set left $::core_left
  }
  return [expr {$left + $::site_width * round(($x - $left) / $::site_width)}]
}

# Placing a macro
# The location is the lower left corner of the turned macro. R0 has the pins
# on the west edge and MY on the east edge. The placer moves it by less than
# a track so that its pins lie on their layer's tracks, and it is fixed
# there, so that no later step moves it.
proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Tile banks on the south edge
# Two pairs, T0 R180 and T1 MX about one channel and T2 R180 and T3 MX about
# the other, so that each pair's pins face its own channel. The bank arbiter
# sits in the gap between the pairs, and the blend lanes west of T0. The
# first bank starts well clear of the clock entry at the southwest corner.
# The banks stand upside down because their read data pins fill the lower
# 37 um of the pin edge: upright, the read data of all four banks crossed
# the other banks along the south edge, where only M6 runs over a macro,
# and global routing overflowed there. Turned, the read data leave at the
# top, beside the rows above the banks where the readers are.
# Both outlines place them by the same rule: the first bank starts 16% of
# the core's width in, and at least 34 um east of the clock pin, which
# stands within 8 um of the die's southwest corner. The row slot's width
# decides there, the square's clock pin. The banks' left edges in a core
# are also what the derivative maps the released scan pins by.
set tile_channel 20.0
set pair_gap 12.0
set clock_keepout 30.0
set clock_pin_reach 8.0
set tile_width [width_of [lindex $tile_banks 0]]
proc tile_bank_lefts {left width} {
  set x [on_sites [expr {max($::clock_pin_reach + $::clock_keepout + 4.0, $left + 0.16 * $width)}] $left]
  set lefts {}
  foreach space [list $::tile_channel $::pair_gap $::tile_channel 0] {
    lappend lefts $x
    set x [on_sites [expr {$x + $::tile_width + $space}] $left]
  }
  return [list $lefts $x]
}
lassign [tile_bank_lefts $core_left $core_width] tile_lefts tile_right
foreach inst $tile_banks orient {R180 MX R180 MX} x $tile_lefts {
  place_at $inst $x $core_bottom $orient
}
set tile_top [expr {$core_bottom + [height_of [lindex $tile_banks 0]]}]

# Staging SRAM in the northeast corner
# Mirrored, so that its pins face a channel along the east edge that holds
# the W registers beside the m_axi_w pins.
set staging_channel 14.0
set staging_x [on_sites [expr {$core_right - $staging_channel - [width_of $staging]}]]
set staging_bottom [expr {$core_top - [height_of $staging]}]
place_at $staging $staging_x $staging_bottom MY

# Border memories along the north edge, over the upscaler
# BR0 MY and BR1 R0 face one channel, BR2 MY and BR3 R0 the next; the
# border column follows, its pins toward the gap west of the staging SRAM.
set border_channel 8.0
set back_gap 4.0
set column_gap 10.0
set row_width [width_of [lindex $border_rows 0]]
set row_height [height_of [lindex $border_rows 0]]
set column_x [on_sites [expr {$staging_x - $column_gap - [width_of $border_column]}]]
place_at $border_column $column_x [expr {$core_top - [height_of $border_column]}] MY
set x $column_x
foreach inst [lreverse $border_rows] orient {R0 MY R0 MY} space [list $back_gap $border_channel $back_gap $border_channel] {
  set x [on_sites [expr {$x - $space - $row_width}]]
  place_at $inst $x [expr {$core_top - $row_height}] $orient
}
set border_left $x
set border_bottom [expr {$core_top - $row_height}]

# Map banks
# In the row slot they stand side by side in the northwest corner, facing
# one channel. The square's north row has no room for that (map banks with
# their channel 43.4 um, AXI4-Lite pin gap, border memories and staging
# SRAM about 218 um against 200.9 um), so there they stand one above the
# other on the west edge, both with their pins to the east, towards the
# lookup: in the northwest corner (north_west), or low on the edge beside
# the tile banks (west_low), where the lookup between them and the tile
# banks' arbiter is shortest. The low stack keeps the clock entry's 30 um
# and a few microns more.
set map_channel 10.0
set map_width [width_of [lindex $map_banks 0]]
set map_height [height_of [lindex $map_banks 0]]
# Stacked banks keep two halos apart: abutted, their M4 supply stripes
# along the shared edge broke the M4 spacing rule.
set map_place [grade_setting map_banks]
set map_stack_gap 2.16
if {$map_place eq "north_west"} {
  set map_bottom [expr {$core_top - 2 * $map_height - $map_stack_gap}]
} elseif {$map_place eq "west_low"} {
  set map_bottom [expr {$core_bottom + 2.16 * ceil(($clock_keepout + 4.0) / 2.16)}]
}
if {$outline eq "square"} {
  place_at [lindex $map_banks 0] $core_left [expr {$map_bottom + $map_height + $map_stack_gap}] MY
  place_at [lindex $map_banks 1] $core_left $map_bottom MY
  set map_right [expr {$core_left + $map_width}]
  set map_top [expr {$map_bottom + 2 * $map_height + $map_stack_gap}]
} else {
  place_at [lindex $map_banks 0] $core_left [expr {$core_top - $map_height}] MY
  set map1_x [on_sites [expr {$core_left + $map_width + $map_channel}]]
  place_at [lindex $map_banks 1] $map1_x [expr {$core_top - $map_height}] R0
  set map_right [expr {$map1_x + $map_width}]
  set map_bottom [expr {$core_top - $map_height}]
}

# Room left between the macro groups
# The AXI4-Lite pins need the gap on the north edge (106 pins at two M5
# tracks take 10.2 um), the wiring from the tile banks to the upscaler the
# band above the banks, and, in the row slot, the upscaler the room east of
# the banks, under the border column.
set lite_gap [expr {$border_left - $map_right}]
set upscaler_gap [expr {$border_bottom - $tile_top}]
puts [format "floorplan: AXI4-Lite gap %.2f um on the north edge, %.2f um between tile banks and border rows" $lite_gap $upscaler_gap]
if {$outline eq "square"} {
  set misfit [expr {$lite_gap < 10.2 || $upscaler_gap < 10.0 || $tile_right > $core_right || $map_top > $core_top ||
    $map_right + 4.0 > [lindex $tile_lefts 0] || ($map_top > $border_bottom && $map_right > $border_left - 10.2)}]
} else {
  set misfit [expr {$lite_gap < 8.0 || $upscaler_gap < 10.0 || $tile_right > $column_x}]
}
if {$misfit} {
  error "floorplan: the macro groups do not fit this core"
}

# Halos and channel mouths
# A hard halo keeps cells off the macro edges for pin access. Soft
# blockages at the open ends of the channels keep the placer from filling
# the mouths that the channel wiring leaves through.
set halo_x 1.5
set halo_y 1.08
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
    [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]
}
proc channel_mouth {left right edge outward} {
  set inside 3.0
  set outside 5.0
  if {$outward > 0} {
    set bottom [expr {$edge - $inside}]
    set top [expr {$edge + $outside}]
  } else {
    set bottom [expr {$edge - $outside}]
    set top [expr {$edge + $inside}]
  }
  set blockage [odb::dbBlockage_create $::block [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]]
  $blockage setSoft
}
foreach pair {{0 1} {2 3}} {
  set west [[lindex $tile_banks [lindex $pair 0]] getBBox]
  set east [[lindex $tile_banks [lindex $pair 1]] getBBox]
  channel_mouth [um [$west xMax]] [um [$east xMin]] $tile_top 1
}
foreach pair {{0 1} {2 3}} {
  set west [[lindex $border_rows [lindex $pair 0]] getBBox]
  set east [[lindex $border_rows [lindex $pair 1]] getBBox]
  channel_mouth [um [$west xMax]] [um [$east xMin]] $border_bottom -1
}
if {$outline ne "square"} {
  channel_mouth [um [[[lindex $map_banks 0] getBBox] xMax]] $map1_x $border_bottom -1
}
channel_mouth [expr {$staging_x + [width_of $staging]}] $core_right $staging_bottom -1

# Rows clear of the macros
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 2.0

# Pins by edge
# Positions along an edge count from the die's lower left corner.
proc ports_like {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [lsearch -exact {s_axil_aresetn} $name] < 0} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}
proc place_mapped_pins {pins} {
  set mapped [dict create]
  foreach pin $pins {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    dict set mapped $name 1
  }
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $mapped [$bterm getName]]} {
      error "floorplan: port [$bterm getName] is not in the released pin map"
    }
  }
}
# A grade on the released pin map places every signal pin from
# layout/pin_map.tcl; the derivative places the same pins in the same order
# along the same edges, moved to its own edges (square_pins); otherwise the
# placer sets each edge's group.
if {$outline eq "square"} {
  source [file dirname [info script]]/pin_map.tcl
  source [file dirname [info script]]/square_pins.tcl
  place_mapped_pins [square_pins $released_pins]
} elseif {[grade_setting released_pin_map]} {
  source [file dirname [info script]]/pin_map.tcl
  place_mapped_pins $released_pins
} else {
  set corner_ports {clk lite_phase rst_n s_axil_aresetn}
  set_io_pin_constraint -pin_names $corner_ports -region bottom:1.5-8 -group -order
  set_io_pin_constraint -pin_names [ports_like frag_*] \
    -region left:[expr {$core_bottom + 12.0}]-[expr {$core_top - $map_height - 3.0}] -group -order
  set_io_pin_constraint -pin_names [ports_like s_axil_*] \
    -region top:[expr {$map_right + 1.5}]-[expr {$border_left - 1.5}] -group -order
  set_io_pin_constraint -pin_names [ports_like m_axi_w*] \
    -region right:[expr {$staging_bottom - 10.0}]-[expr {$core_top - 1.0}] -group -order
  set_io_pin_constraint -pin_names [concat [ports_like m_axi_a*] [ports_like m_axi_b*]] \
    -region right:[expr {$core_bottom + 4.0}]-[expr {$staging_bottom - 12.0}] -group -order
  set_io_pin_constraint -pin_names [ports_like scan_*] \
    -region bottom:[expr {$tile_right + 6.0}]-[expr {$core_right - 6.0}] -group -order
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0
}

# Report
set report [open $::env(BUILD_DIR)/1_floorplan.rpt w]
puts $report [format "cell_area_um2 %.3f" $cell_area]
puts $report [format "macro_area_um2 %.3f" $macro_area]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
puts $report [format "utilization_pct %.2f" [expr {100 * $utilization}]]
puts $report [format "aspect_ratio %.4f" [expr {$core_width / $core_height}]]
if {$outline eq "square"} {
  puts $report [format "die_um %.3f %.3f" $die_width $die_height]
}
set tech [[ord::get_db] getTech]
puts $report "routing_layers_signal [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
foreach inst [lsort -command by_name $macros] {
  set box [$inst getBBox]
  puts $report [format "macro %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $report
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%, ratio %.4f" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}] [expr {$core_width / $core_height}]]

write_db $::env(BUILD_DIR)/1_floorplan.odb
