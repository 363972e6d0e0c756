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

set eco_stepping c0
source [file dirname [info script]]/spare_procs.tcl

# The 16 count registers of a counter, bit by bit
proc counter_registers {name} {
  set registers [dict create]
  for {set bit 0} {$bit < 16} {incr bit} {
    dict set registers $bit [find_register "$::c0_counter_prefix.${name}_count\[$bit\]"]
  }
  return $registers
}
proc centre_um {inst} {
  return [lmap value [centre $inst] {format %.3f [um $value]}]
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
  if {![regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind]} {
    return ""
  }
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

# Free spares by kind, and the nearest one of a list of kinds
proc collect_free_spares {} {
  set ::free_spares [dict create]
  foreach inst [all_spares] {
    if {[spare_free $inst]} {
      dict lappend ::free_spares [spare_kind $inst] $inst
    }
  }
}
proc take_spare {kinds near} {
  set best ""
  foreach kind $kinds {
    if {![dict exists $::free_spares $kind]} {
      continue
    }
    foreach inst [dict get $::free_spares $kind] {
      set d [distance [centre $inst] $near]
      if {$best eq "" || $d < $best_distance} {
        set best $inst
        set best_kind $kind
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "c0: no unused spare of $kinds left"
  }
  dict set ::free_spares $best_kind [lsearch -all -inline -not -exact [dict get $::free_spares $best_kind] $best]
  return $best
}

proc midpoint {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
proc driver_place {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "c0: net [$net getName] has no driving cell"
  }
  return [centre $driver]
}

# One gate of a function from the nearest free spare that gives it.
# Functions: nand (NAND2, or AOI21 with B left on the tie-low), nor (NOR2,
# or OAI21 with B on the counter's tie-high), and (AO22 with B1 and B2 left
# on the tie-low), inv (INVx2), oai (OAI21 with all three inputs). Inputs
# are nets in the order of the function's pins; the gate's output net is
# returned. A spare taken beforehand may be given.
proc function_gate {counter role function inputs near {inst ""}} {
  set kinds [dict get {nand {NAND2 AOI21} nor {NOR2 OAI21} and {AO22} inv {INV} oai {OAI21}} $function]
  if {$inst eq ""} {
    set inst [take_spare $kinds $near]
  }
  set kind [spare_kind $inst]
  set pins [dict get {NAND2 {A B} AOI21 {A1 A2} NOR2 {A B} OAI21 {A1 A2} AO22 {A1 A2} INV {A}} $kind]
  if {$function eq "oai"} {
    set pins {A1 A2 B}
  }
  if {[llength $inputs] > [llength $pins]} {
    error "c0: $kind gives no $function of [llength $inputs] inputs"
  }
  set net [odb::dbNet_create $::block c0_${counter}_$role]
  $inst setDoNotTouch 0
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch 1
  foreach pin $pins input $inputs {
    if {$input ne ""} {
      connect_pin $inst $pin $input
    }
  }
  if {$kind eq "OAI21" && $function eq "nor"} {
    connect_pin $inst B [tie_high $counter $near]
  }
  touch $net
  lappend ::used [list $counter $role [$inst getName] [[$inst getMaster] getName]]
  return $net
}
# A counter's tie-high: a free inverter whose input stays on its own
# cluster's tie-low, made once for the counter and counted as its gate
proc tie_high {counter near} {
  if {![dict exists $::tie_high $counter]} {
    set inst [take_spare INV $near]
    set net [odb::dbNet_create $::block c0_${counter}_high]
    $inst setDoNotTouch 0
    [$inst findITerm Y] connect $net
    $inst setDoNotTouch 1
    touch $net
    lappend ::used [list $counter high [$inst getName] [[$inst getMaster] getName]]
    dict set ::tie_high $counter $net
  }
  return [dict get $::tie_high $counter]
}
set tie_high [dict create]

proc below {tree name ancestor} {
  while {$name ne ""} {
    if {$name eq $ancestor} {
      return 1
    }
    set name [lindex [dict get $tree $name] 2]
  }
  return 0
}
proc cone_loads {net cone} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $cone [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The net of the enable's copy tree at which the counter is gated: its
# loads in the next-state cone move to the gated enable. Every other load
# in the cone must lie below it, or lead to it, and every load below it
# must lie in the cone. Of the nets that qualify, the one whose cone loads
# lie nearest the count registers is taken.
proc cut_net {enable cone registers} {
  set qn [[$enable findITerm QN] getNet]
  set tree [copy_tree $qn -1 "" [dict create]]
  set target [midpoint [lmap inst $registers {centre $inst}]]
  set best ""
  dict for {name entry} $tree {
    set loads [cone_loads [lindex $entry 0] $cone]
    if {[llength $loads] == 0} {
      continue
    }
    set valid 1
    dict for {other other_entry} $tree {
      if {$other eq $name} {
        continue
      }
      set other_net [lindex $other_entry 0]
      if {[below $tree $other $name]} {
        foreach iterm [input_pins [$other_net getITerms]] {
          if {![dict exists $cone [[$iterm getInst] getName]]} {
            set valid 0
          }
        }
        continue
      }
      foreach iterm [cone_loads $other_net $cone] {
        set output [output_net [$iterm getInst]]
        if {![dict exists $tree [$output getName]] || ![below $tree $name [$output getName]]} {
          set valid 0
        }
      }
    }
    if {!$valid} {
      continue
    }
    set d [distance [midpoint [lmap iterm $loads {centre [$iterm getInst]}]] $target]
    if {$best eq "" || $d < $best_distance} {
      set best [list [lindex $entry 0] [lindex $entry 1] $loads]
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "c0: no net of [$enable getName]'s copies can be gated for its counter alone"
  }
  return $best
}

# Pairs of a list of {net place} items, each item with its nearest
# remaining one, in the order given
proc pair_up {items} {
  set pairs {}
  while {[llength $items] > 1} {
    set first [lindex $items 0]
    set items [lrange $items 1 end]
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $items]} {incr index} {
      set d [distance [lindex $first 1] [lindex $items $index 1]]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    lappend pairs [list $first [lindex $items $best]]
    set items [lreplace $items $best $best]
  }
  if {[llength $items] != 0} {
    error "c0: an odd number of terms to pair"
  }
  return $pairs
}
proc nearest_distance {kinds near} {
  set best ""
  foreach kind $kinds {
    if {[dict exists $::free_spares $kind]} {
      foreach inst [dict get $::free_spares $kind] {
        set d [distance [centre $inst] $near]
        if {$best eq "" || $d < $best} {
          set best $d
        }
      }
    }
  }
  return $best
}
proc nearest_of {nets near} {
  set best ""
  foreach net $nets {
    set d [distance [driver_place $net] $near]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

# Value and complement nets of a register
proc register_terms {inst} {
  set complement {}
  set value {}
  foreach copy [register_copies $inst] {
    lassign $copy net sign
    if {$sign < 0} {
      lappend complement $net
    } else {
      lappend value $net
    }
  }
  return [list $complement $value]
}

# A spare flop for a register: the nearest free one that sits on a clock
# leaf and a scan chain, which every spare flop should
proc take_spare_flop {near} {
  set inst [take_spare SDFH $near]
  foreach pin {CLK SI SE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [string match spare_*_low [$net getName]]} {
      error "c0: spare flop [$inst getName] has no $pin net"
    }
  }
  if {[[[$inst findITerm CLK] getNet] getSigType] ne "CLOCK"} {
    error "c0: spare flop [$inst getName] is not on a clock net"
  }
  return $inst
}

# The counter's cut and the spares of its gate, taken ahead of every tree
# since the gate lies on the enable's path, which has the least slack
proc plan_counter {counter enable_register} {
  set registers [counter_registers $counter]
  set cone [next_state_cone [dict values $registers]]
  set enable [find_register $enable_register]
  lassign [cut_net $enable $cone [dict values $registers]] cut polarity loads
  set load_near [midpoint [lmap iterm $loads {centre [$iterm getInst]}]]
  return [dict create registers $registers cut $cut polarity $polarity loads $loads load_near $load_near \
    gate [take_spare OAI21 $load_near] inverter [take_spare INV $load_near] flop [take_spare_flop $load_near]]
}

# The counter's gated enable
# A spare flop registers that count bits 15:1 are all ones, and the enable
# passes while that flop and bit 0 are not both set. The detect is a tree of
# two-input gates: pairs of bits are ANDed (NOR of their complements, or AND
# of their values where both have a value net and an AO22 lies nearer), the
# odd bit joins by its value, then NAND, NOR and a last AND give the flop's
# D. An OAI21 of the flop's QN, bit 0's complement and the enable gives the
# gated enable's complement; an inverter makes whichever polarity the cut
# net does not carry.
proc gate_counter {counter plan} {
  dict with plan {}
  # upper bits, the odd one out by its value where it has one
  set terms {}
  set odd ""
  for {set bit 15} {$bit >= 1} {incr bit -1} {
    set inst [dict get $registers $bit]
    lassign [register_terms $inst] complement value
    if {$odd eq "" && [llength $value] > 0} {
      set odd [list $bit $value [centre $inst]]
      continue
    }
    lappend terms [list [list $bit $complement $value] [centre $inst]]
  }
  if {$odd eq ""} {
    set inst [dict get $registers 1]
    set terms [lsearch -all -inline -not -index {0 0} $terms 1]
    set near [centre $inst]
    set value [function_gate $counter bit_1 inv [list [lindex [register_terms $inst] 0 0]] $near]
    set odd [list 1 [list $value] $near]
  }
  lassign $odd odd_bit odd_value odd_near
  set level [list [list [nearest_of $odd_value $odd_near] $odd_near]]
  foreach pair [pair_up $terms] {
    lassign $pair first second
    lassign [lindex $first 0] bit_a complement_a value_a
    lassign [lindex $second 0] bit_b complement_b value_b
    set near [midpoint [list [lindex $first 1] [lindex $second 1]]]
    set by_and 0
    if {[llength $value_a] > 0 && [llength $value_b] > 0} {
      set by_and [expr {[nearest_distance AO22 $near] ne "" && [nearest_distance AO22 $near] < [nearest_distance {NOR2 OAI21} $near]}]
    }
    if {$by_and} {
      set net [function_gate $counter and_${bit_a}_$bit_b and \
        [list [nearest_of $value_a $near] [nearest_of $value_b $near]] $near]
    } else {
      set net [function_gate $counter and_${bit_a}_$bit_b nor \
        [list [nearest_of $complement_a $near] [nearest_of $complement_b $near]] $near]
    }
    lappend level [list $net [driver_place $net]]
  }
  foreach {function stage} {nand quarter nor half and upper} {
    set next {}
    set index 0
    foreach pair [pair_up $level] {
      lassign $pair first second
      set near [midpoint [list [lindex $first 1] [lindex $second 1]]]
      set net [function_gate $counter ${stage}_[incr index] $function [list [lindex $first 0] [lindex $second 0]] $near]
      lappend next [list $net [driver_place $net]]
    }
    set level $next
  }
  lassign [lindex $level 0] upper upper_near

  # the register of bits 15:1
  connect_pin $flop D $upper
  set full_low [[$flop findITerm QN] getNet]
  touch $full_low
  lappend ::used [list $counter upper_full [$flop getName] [[$flop getMaster] getName]]

  # the gate
  set bit_0_low [nearest_of [lindex [register_terms [dict get $registers 0]] 0] $load_near]
  if {$polarity < 0} {
    set enable_value [function_gate $counter enable_value inv [list $cut] $load_near $inverter]
    set gated [function_gate $counter enable_low oai [list $full_low $bit_0_low $enable_value] $load_near $gate]
  } else {
    set gated_low [function_gate $counter enable_low oai [list $full_low $bit_0_low $cut] $load_near $gate]
    set gated [function_gate $counter enable inv [list $gated_low] $load_near $inverter]
  }
  foreach iterm $loads {
    connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $gated
  }
  return [list $cut [llength $loads] $flop]
}
