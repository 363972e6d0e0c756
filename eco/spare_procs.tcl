# Queries and wiring on a routed database, shared by the steppings' ECOs
# (sourced after layout/platform.tcl, with eco_stepping set to b0 or c0)

set eco_dir [file dirname [info script]]

# The database keeps the brackets of a name escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "$::eco_stepping: no instance $name"
  }
  return $inst
}
# Registers keep their RTL name, followed by the kind of flop that
# synthesis mapped, such as $_SDFFE_PP0P_
proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "[db_name $name]\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$::eco_stepping: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "$::eco_stepping: [$inst getName] drives no net"
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Copies of a signal
# A net and the nets of the inverters and buffers that synthesis and repair
# put behind it, each with its polarity and the net it was copied from.
# Spare cells wired by a stepping are not followed.
proc copy_tree {net polarity parent tree} {
  dict set tree [$net getName] [list $net $polarity $parent]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] || ![regexp {^(INV|BUF)x} $master]} {
      continue
    }
    set next [expr {[string match INV* $master] ? -$polarity : $polarity}]
    set tree [copy_tree [output_net $inst] $next [$net getName] $tree]
  }
  return $tree
}
proc copies_of {net polarity} {
  return [lmap entry [dict values [copy_tree $net $polarity "" [dict create]]] {lrange $entry 0 1}]
}
# A register's value and complement: its QN net and the copies behind it
proc register_copies {inst} {
  set qn [$inst findITerm QN]
  if {$qn eq "NULL"} {
    error "$::eco_stepping: register [$inst getName] has no QN"
  }
  return [copies_of [$qn getNet] -1]
}

# Wiring
# Each input either takes a net or, given as a list of candidates with
# their polarity, the nearest candidate of the polarity asked for.
set touched [dict create]
set used {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
proc nearest_copy {candidates polarity near} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net sign
    if {$sign != $polarity} {
      continue
    }
    set d [distance [centre [net_driver $net]] $near]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "$::eco_stepping: no copy of polarity $polarity among [llength $candidates] candidates"
  }
  return $best
}
# Spares, their tie nets and kept cells are dont_touch, which also refuses
# a new connection, so it is lifted for each connection and set again.
proc connect_pin {inst pin source} {
  if {[llength $source] == 2 && [string is integer [lindex $source 1]]} {
    set source [nearest_copy [lindex $source 0] [lindex $source 1] [centre $inst]]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$::eco_stepping: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set held [list $inst $source]
  if {$old ne "NULL"} {
    lappend held $old
  }
  set kept [lmap object $held {$object isDoNotTouch}]
  foreach object $held {
    $object setDoNotTouch 0
  }
  touch $old
  $iterm disconnect
  $iterm connect $source
  touch $source
  foreach object $held keep $kept {
    $object setDoNotTouch $keep
  }
}

# Routing of the touched nets alone, and the stepping's views
proc route_touched {out_dir} {
  global_route -start_incremental
  dict for {name net} $::touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/${::eco_stepping}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

  write_db $out_dir/final.odb
  write_def $out_dir/final.def
  write_verilog -remove_cells [list $::tap_master FILLER*] $out_dir/final.v
  set out [open $out_dir/nets_rerouted.txt w]
  puts $out [join [lsort [dict keys $::touched]] \n]
  close $out

  set top_name [[ord::get_db_block] getName]
  exec klayout -zz -r $::eco_dir/../scripts/stream_gds.py -rd def_file=$out_dir/final.def \
    -rd gds_file=$out_dir/$top_name.gds -rd top_name=$top_name >& $out_dir/final_gds.log
  puts [exec tail -1 $out_dir/final_gds.log]
}
