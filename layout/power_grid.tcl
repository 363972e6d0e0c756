# Power grid: rails, core mesh over cells and macros, coarse straps and pins

set input_database $::env(BUILD_DIR)/1_floorplan.odb
source [file dirname [info script]]/platform.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 and M6 run over the macros too, which block only M1 to M4. The M8 and
# M9 straps are the block's supply pins for the parent grid. Cut pitches
# keep the stacked vias apart as the rule deck asks (V6 45 nm, V8 57 nm).
# The M8 straps keep the generator from stacking M6 up to M9 at about a
# third of the crossings, so M5 also stacks up to M8: that took the drop at
# placement from 1.6% to 1.2%. Across the full 1.6 um of an M8 or M9 strap
# the stacks' landing pads broke the 640 nm limit on the width of M6 and M7
# across their direction, so the M6 stack keeps two columns of cuts and the
# M5 stack four rows. The lowest M8 strap stands 8 um up the core: at 4 um
# it ran along the tile banks' address pins, and its stacks down to M5 took
# most of M6 there, the only horizontal layer over a bank, just where the
# arbiter's address nets cross the banks.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [grade_setting m5_strap_width] -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 8.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro supply pins
# Every SRAM has its VDD and VSS on M4 stripes across its width, taken up
# by the M5 straps that cross it.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -orient {R0 MY MX R180} -halo {1.5 1.08 1.5 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Stacks off the macros
# Each M5-to-M8 stack leaves a 0.4 um M6 pad on every M5 strap that an M8
# strap crosses. Over a macro M6 is the only horizontal layer, and there
# the pads took two of the four M6 tracks of a gcell row: release 1.0's
# three edges over capacity all lay under M8 straps over tile banks 1 and
# 2. No cell stands on a macro, so the stacks there are taken out; the M5
# straps keep their vias to the M6 straps, and M6 its stacks to M9. A
# stack is found by its M5-M6 and M7-M8 cuts at one point.
#
# The grid's own definition cannot leave them out. A connection between two
# layers of a grid is made at every crossing, with no area to keep clear,
# and the macros block only M1 to M4, so the core grid's M5 runs over them.
# Giving each SRAM a macro grid of its own that carries M5 does keep the
# stacks off, but the generator then stops the core grid's M5 straps 1.06
# um short of each SRAM, so an SRAM's M5 straps reach the supply only
# through the M6 straps: in trial the static drop rose from 2.22% to
# 2.91% of the 3% limit, at the border column's supply pin
# (runs/closure_1_2.rst).
# A grade may keep the stacks on some macros (stacks_kept_on).
set block [ord::get_db_block]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set kept 0
  foreach pattern [grade_setting stacks_kept_on] {
    if {[string match $pattern [$inst getName]]} {
      set kept 1
    }
  }
  if {$kept} {
    continue
  }
  lappend macro_boxes [$inst getBBox]
}
proc on_macro {x y} {
  foreach box $::macro_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
proc via_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
}
set removed_stacks 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set points [dict create]
    foreach sbox [$swire getWires] {
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {![on_macro $x $y]} {
        continue
      }
      set kind [expr {[$sbox isVia] ? [via_layers $sbox] : [[$sbox getTechLayer] getName]}]
      dict lappend points [list $x $y] [list $kind $sbox]
    }
    dict for {point parts} $points {
      set kinds [lmap part $parts {lindex $part 0}]
      if {[lsearch -exact $kinds M5-M6] < 0 || [lsearch -exact $kinds M7-M8] < 0} {
        continue
      }
      foreach part $parts {
        if {[lindex $part 0] in {M5-M6 M6 M6-M7 M7 M7-M8}} {
          odb::dbSBox_destroy [lindex $part 1]
        }
      }
      incr removed_stacks
    }
  }
}
puts "power_grid: $removed_stacks M5-to-M8 stacks on macros removed"
if {$removed_stacks == 0} {
  error "power_grid: no M5-to-M8 stack found on a macro"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/2_power_grid.odb
