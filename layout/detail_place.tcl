# Scan stitching by location, repair, detailed placement and reports

set input_database $::env(BUILD_DIR)/4_place.odb
source [file dirname [info script]]/platform.tcl
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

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
}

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

# Layout picture, drawn by the open tool's viewer from the DEF
set env(QT_QPA_PLATFORM) offscreen
set env(PICTURE_DEF) $::env(BUILD_DIR)/5_placed.def
set env(PICTURE_PNG) $::env(BUILD_DIR)/5_placed.png
exec openroad -no_init -threads $::env(THREADS) -exit [file dirname [info script]]/picture.tcl >& $::env(BUILD_DIR)/5_picture.log
