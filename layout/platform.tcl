# ASAP7 technology, standard cells, SRAM macros and Liberty

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set vt_flavors {R L SL}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256}

# Technology and cells, or the previous stage's database
if {[info exists input_database]} {
  read_db $input_database
} else {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
  }
}

# Liberty by corner
# A stage sets library_corners before sourcing this file to load more than
# the slow corner. The SRAMs have one typical view, used at every corner.
proc corner_liberty {corner} {
  global lib_dir vt_flavors macro_masters
  set process [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt $vt_flavors {
    set tag ${vt}VT
    lappend files $lib_dir/asap7sc7p5t_AO_${tag}_${process}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${tag}_${process}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${tag}_${process}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${process}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

if {![info exists library_corners]} {
  set library_corners {slow}
}
if {[llength $library_corners] == 1} {
  foreach file [corner_liberty [lindex $library_corners 0]] {
    read_liberty $file
  }
} else {
  define_corners {*}$library_corners
  foreach corner $library_corners {
    foreach file [corner_liberty $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Cells kept out of synthesis repair and placement repair
# Sub-unit drives route badly on ASAP7, DFFHQx4 has no scan twin, and scan
# flops and clock gates are only placed on purpose.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*}

# Wire values
# The kit gives M8 and M9 no resistance, which stops the grid's drop
# analysis, so they take the extraction rules' resistance and the
# capacitance of M7.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Estimates from the extraction rules
# From the clock tree on, a stage sets estimates_from_rules before sourcing
# this file, and its estimates then follow the kit's extraction rules, which
# the layout's own extraction and sign-off's use. On release 1.1's layout
# the values above (the platform gives every clock wire 51 mohm/um, the
# signal wires 32) put each clock pin 35 to 46 ps later at FF from the
# placement and 18 to 27 ps later from the global routes than extraction
# did, and the launching registers of the map banks only 22 ps later on
# average, so hold repair saw skew that the routed tree does not have. With
# the rules every such arrival came within 3.1 ps of extraction
# (runs/closure_1_2.rst). The placement stages keep the values above.
if {[info exists estimates_from_rules] && $estimates_from_rules} {
  set_extraction_rules_file -flow $platform_dir/rcx_patterns.rules
}

# Speed grade
source [file dirname [info script]]/grades.tcl

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# Microns and database units of the loaded block
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Modes after the clock tree
# Port budgets count from the mean clock arrival of the built tree. Both
# modes are read by name, and the scan shift mode joins at both corners for
# hold repair. Paths between clk and clk_lite part at the first trunk
# buffer, and setup repair keeps 30 ps more in hand on those crossings, both
# ways, than the specification's 30 ps. Hold on them is repaired to the
# specification's 8 ps, the uncertainty that sign-off reads from the
# constraints; release 1.1 asked 38 ps here, which built hold buffers on
# every AXI4-Lite register's path into the core.
proc read_modes_after_tree {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  define_scene shift_slow -mode shift -liberty [corner_liberty slow]
  define_scene shift_fast -mode shift -liberty [corner_liberty fast]
  set_mode func
  # B0 puts spare gates on the grant path from the lookup registers to the
  # tile banks' address and enable pins, which therefore keeps 150 ps of
  # setup slack at SS (scripts/check_b0.py). The repairs hold it to the
  # period less that much; with estimates that foretell extraction it came
  # out at 143.2 ps without this bound. The derivative synthesizes B0's
  # change and keeps no such reserve.
  if {[grade_setting b0_grant_reserve]} {
    set_max_delay [expr {[get_property [get_clocks clk] period] - 150}] -from [get_cells u_lookup.g_*] \
      -to [get_pins {u_tile_store.g_bank_port*u_bank.u_macro/addr_in* u_tile_store.g_bank_port*u_bank.u_macro/ce_in u_tile_store.g_bank_port*u_bank.u_macro/we_in}]
  }
  foreach {from to} {clk clk_lite clk_lite clk} {
    set_clock_uncertainty -setup 60 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 8 -from [get_clocks $from] -to [get_clocks $to]
  }
}

# Worst setup and hold by scene, printed under the stage's name; returns
# the worst of them in seconds
proc report_slack {stage title} {
  puts "$stage: $title"
  set worst 1.0
  foreach scene [sta::scenes] {
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    puts [format "  %-10s setup %.1f ps, tns %.1f ps, hold %.1f ps" [$scene name] [expr {1e12 * $setup}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] [expr {1e12 * $hold}]]
    set worst [expr {min($worst, $setup, $hold)}]
  }
  return $worst
}

# Netlist walks
# The cell that drives a net (the last output pin listed), or "" for a net
# that a port or nothing drives
proc net_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  return $driver
}

# The input signal pins among a list of pins, in their order
proc input_pins {iterms} {
  set inputs {}
  foreach iterm $iterms {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# A point moved off the macros by clearance (um), to their nearer edge
proc off_macros {x y clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] left bottom right top
    if {$x > $left - $clearance && $x < $right + $clearance && $y > $bottom - $clearance && $y < $top + $clearance} {
      set moves [list [list [expr {$left - $clearance - $x}] 0] [list [expr {$right + $clearance - $x}] 0] \
        [list 0 [expr {$bottom - $clearance - $y}]] [list 0 [expr {$top + $clearance - $y}]]]
      set best [lindex [lsort -real -index 0 [lmap move $moves {list [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] {*}$move}]] 0]
      return [list [expr {$x + [lindex $best 1]}] [expr {$y + [lindex $best 2]}]]
    }
  }
  return [list $x $y]
}

# Clock arrivals as the repair sees them
# Writes, for the fast corner in func, the early and late rising arrival
# (ps) at every register's clock pin, SRAMs' included, so that
# scripts/clock_correlation.tcl can set them against the routed and
# extracted design. Called right before a stage's hold repair. The timer's
# pin properties give the extremes over all scenes, so the arrivals are read
# from its report for the one scene.
proc write_clock_arrivals {file} {
  set out [open $file w]
  foreach pin [all_registers -clock_pins] {
    sta::with_output_to_variable text { report_arrival -scene fast -digits 2 $pin }
    if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      close $out
      error "write_clock_arrivals: no rising arrival at [get_full_name $pin]: $text"
    }
    puts $out "[get_full_name $pin] $early $late"
  }
  close $out
}

# Worst setup ends at SS in func
# Writes the worst count endpoints, one path each, with slack (ps), start
# and end pins, the unit of each (the top instance in its name) and the
# path's class by the kinds at its ends (port, register, SRAM, or an
# internal pin that a max-delay bound ends at). A table by unit and class
# follows.
proc write_worst_ends {file {count 100}} {
  set names [lmap scene [sta::scenes] {$scene name}]
  set scene [lsearch -inline -glob $names *slow*]
  if {$scene eq ""} {
    set scene [lindex $names 0]
  }
  set ends [find_timing_paths -path_delay max -scenes $scene -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach end $ends {
    set row [list [format %.1f [get_property $end slack]]]
    foreach side {startpoint endpoint} {
      set pin [get_property $end $side]
      set name [get_full_name $pin]
      if {![string match */* $name]} {
        set kind port
        set unit port
      } else {
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        set inst_name [get_full_name $inst]
        set unit [expr {[regexp {^(u_[a-z_]+)[.]} $inst_name -> top] ? $top : "top"}]
        if {[string match fakeram* $master]} {
          set kind sram
        } elseif {[get_property $inst is_sequential]} {
          set kind register
        } else {
          set kind internal
        }
      }
      lappend row $name $unit $kind
    }
    lappend rows $row
  }
  if {[llength $rows] == 0} {
    error "write_worst_ends: no setup path found"
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
  set out [open $file w]
  set groups [dict create]
  foreach row $rows {
    lassign $row slack start start_unit start_kind end end_unit end_kind
    dict lappend groups "$end_unit $start_kind-$end_kind" $slack
  }
  puts $out [format "%-36s %5s %9s %9s" "unit and class" ends worst_ps mean_ps]
  foreach key [lsort [dict keys $groups]] {
    set slacks [dict get $groups $key]
    puts $out [format "%-36s %5d %9.1f %9.1f" $key [llength $slacks] [tcl::mathfunc::min {*}$slacks] \
      [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]]
  }
  puts $out ""
  foreach row $rows {
    puts $out [join $row "  "]
  }
  close $out
}
