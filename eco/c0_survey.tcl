# Stepping C0: survey of B0's final database for the counter change
#
# Writes one tab-separated line for each fact that the spare supply table
# (scripts/c0_supply.py) and the ECO need: the three counters' registers and
# the nets that carry each count bit in either polarity, each enable register
# with its copies and their loads (marked when a load lies in the counter's
# next-state cone), and every spare cell with its place and whether it is
# still free. Places are cell centres in um.

set input_database $::env(DATABASE)
source [file dirname [info script]]/../layout/platform.tcl
source [file dirname [info script]]/c0_procs.tcl

set out [open $::env(REPORT) w]
proc row {args} {
  puts $::out [join $args \t]
}

foreach counter $c0_counters {
  lassign $counter name enable_register
  set registers [counter_registers $name]
  dict for {bit inst} $registers {
    lassign [centre_um $inst] x y
    row register $name $bit [$inst getName] $x $y
    foreach copy [register_copies $inst] {
      lassign $copy net polarity
      lassign [centre_um [net_driver $net]] dx dy
      row bit_net $name $bit [$net getName] $polarity $dx $dy
    }
  }
  set enable [find_register $enable_register]
  lassign [centre_um $enable] x y
  row enable $name [$enable getName] $x $y
  set cone [next_state_cone [dict values $registers]]
  foreach copy [register_copies $enable] {
    lassign $copy net polarity
    lassign [centre_um [net_driver $net]] dx dy
    row enable_net $name [$net getName] $polarity $dx $dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lassign [centre_um $inst] lx ly
      row enable_load $name [$net getName] [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] $lx $ly [dict exists $cone [$inst getName]]
    }
  }
}

foreach inst [all_spares] {
  lassign [centre_um $inst] x y
  row spare [$inst getName] [spare_kind $inst] $x $y [spare_free $inst]
}
close $out
puts "c0_survey: written $::env(REPORT)"
