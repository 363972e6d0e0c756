# Stepping C0: queries on a routed database, shared by the survey, the
# timing trial and the ECO (sourced after layout/platform.tcl)

# The three counters that saturate, with the register that gives each its
# count enable. FRAME_COUNT keeps wrapping and is not listed.
set c0_counters {
  {drop  u_lookup.count_drop}
  {error u_lookup.count_error}
  {bresp u_axi_writer.response_error}
}
set c0_counter_prefix u_frame_ctrl

# The database keeps the brackets of a name escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
# Registers keep their RTL name, followed by the kind of flop that
# synthesis mapped, such as $_SDFFE_PP0P_
proc find_register {name} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "[db_name $name]\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "c0: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}
# The 16 count registers of a counter, bit by bit
proc counter_registers {name} {
  set registers [dict create]
  for {set bit 0} {$bit < 16} {incr bit} {
    dict set registers $bit [find_register "$::c0_counter_prefix.${name}_count\[$bit\]"]
  }
  return $registers
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "c0: [$inst getName] drives no net"
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc centre_um {inst} {
  return [lmap value [centre $inst] {format %.3f [um $value]}]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A register's value in either polarity: its QN net, and the nets of the
# inverters and buffers that synthesis and repair put behind it, each with
# its polarity (1 for the register's value, -1 for its complement). Spare
# cells wired by an earlier stepping are not followed.
proc copies_of {net polarity} {
  set found [list [list $net $polarity]]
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
    lappend found {*}[copies_of [output_net $inst] $next]
  }
  return $found
}
proc register_copies {inst} {
  set qn [$inst findITerm QN]
  if {$qn eq "NULL"} {
    error "c0: register [$inst getName] has no QN"
  }
  return [copies_of [$qn getNet] -1]
}

# The combinational cone that feeds the D pins of a list of registers,
# as a dict of instance names; it stops at registers and macros.
proc next_state_cone {registers} {
  set cone [dict create]
  set work {}
  foreach inst $registers {
    lappend work [[$inst findITerm D] getNet]
  }
  while {[llength $work] > 0} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    set driver [net_driver $net]
    if {$driver eq "" || [dict exists $cone [$driver getName]]} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    dict set cone [$driver getName] 1
    foreach iterm [input_pins [$driver getITerms]] {
      if {[$iterm getNet] ne "NULL"} {
        lappend work [$iterm getNet]
      }
    }
  }
  return $cone
}

# Spare cells
# Each cluster is spare_N_KIND with a tie-low spare_N_tie; a spare is free
# while every input but its clock and scan pins sits on a tie-low net.
proc all_spares {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind] && $kind ne "tie"} {
      lappend spares $inst
    }
  }
  return $spares
}
proc spare_kind {inst} {
  regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind
  return [string toupper [regsub {x\d+$} $kind {}]]
}
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}
