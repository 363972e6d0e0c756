# Layout settings by speed grade

# Every grade carries the same keys in the same order, grouped by the stage
# that reads them, so the tables compare line by line. The derivative for
# the square slot (square) is the 1.06 GHz grade on its own floorplan.
set grade_settings [dict create]

dict set grade_settings standard {
  outline                row
  map_banks              side_by_side
  released_pin_map       1
  m5_strap_width         0.12
  stacks_kept_on         {}
  spares_at_sram_pins    0
  spare_edge_inset       0.0
  spares_in_macro_gaps   0
  kept_buffers_fixed     1
  arbiter_offsets        {-6.0 0.0 6.0}
  design_in_patterns     {{*u_upscaler*rate_*q*} {*u_input_queue*queue_count*}}
  spare_ring_rows        4
  map_clock_early        0
  b0_grant_reserve       1
  ports_after_extraction 0
  eco_ports_freed        {scan_en scan_mode}
}

dict set grade_settings fast {
  outline                row
  map_banks              side_by_side
  released_pin_map       1
  m5_strap_width         0.216
  stacks_kept_on         {u_map_store.* u_upscaler.u_border.*}
  spares_at_sram_pins    1
  spare_edge_inset       0.0
  spares_in_macro_gaps   0
  kept_buffers_fixed     1
  arbiter_offsets        {-9.0 -3.0 3.0 9.0}
  design_in_patterns     {{*u_upscaler*rate_*q*} {*u_input_queue*queue_count*}}
  spare_ring_rows        4
  map_clock_early        1
  b0_grant_reserve       1
  ports_after_extraction 0
  eco_ports_freed        {scan_en}
}

dict set grade_settings square {
  outline                square
  map_banks              west_low
  released_pin_map       1
  m5_strap_width         0.216
  stacks_kept_on         {u_map_store.* u_upscaler.u_border.*}
  spares_at_sram_pins    1
  spare_edge_inset       9.0
  spares_in_macro_gaps   1
  kept_buffers_fixed     0
  arbiter_offsets        {}
  design_in_patterns     {}
  spare_ring_rows        4
  map_clock_early        0
  b0_grant_reserve       0
  ports_after_extraction 1
  eco_ports_freed        {scan_en}
}

# Reasons for the 1.06 GHz grade's values
#
# released_pin_map (floorplan, detail_place). Up to release 1.4 the placer
# set this grade's pins on the frozen netlist, and the released pin map
# (layout/pin_map.tcl) was written from that layout. The mended port
# handshakes changed the netlist, and the placer then moved 628 of the 636
# pins (up to 1.92 um along the west edge), so the grade's abstract no
# longer matched the footprint that both grades share. The grade now
# places every signal pin from the released map, as the 1.2 GHz grade
# does, and its scan chains run to the scan pins found there.
#
# eco_ports_freed (eco). Both modes hold scan_en and scan_mode constant, so
# the timer skips the nets behind them, while sign-off judges their slew.
# With the released pins scan_mode enters 140 um east of the clock bypass
# that it selects, and repair had put an INVx1 on it before the tree; its
# net reached 387 ps of slew at SS in sign-off (limit 320 ps, three pins)
# while the layout's own count, with scan_en alone freed, was 0. The ECO
# stage frees both ports for its slew count and repair. The 1.2 GHz grade
# and the derivative free scan_en alone, as when they were signed off:
# their scan_mode nets are driven from the port, without a repair cell,
# and pass sign-off's slew.
#
# design_in_patterns, spare_ring_rows (place). On the released pins the
# grade's port bands fill as the 1.2 GHz grade's do. The layout with the
# released pins and the grade's earlier values signed off, but two own
# checks failed on it: the input queue's count registers, which B0's
# change (a) reads, had 8 spare gates and one cluster within 15 um against
# 20 and one (check-b0), and 110 hold buffers of the staging registers at
# the east pins filled a window with a cluster to 0.879 against 0.85
# (check-spares). The grade takes the 1.2 GHz grade's values for both: two
# clusters at the queue count, and rings four rows deep round the clusters.

# Reasons for the 1.2 GHz grade's values
#
# released_pin_map (floorplan, detail_place). The placer sets each edge's
# group by the netlist, and on the grade's own netlist it moved 629 of the
# 634 pins by a track. The grade places every signal pin where the
# released A0 has it (layout/pin_map.tcl), and its scan chains run to the
# scan pins found there.
#
# m5_strap_width (power_grid). The border column's VDD current runs some
# 10 um along the M5 straps over the macro to the nearest VDD strap on M8,
# and the drop there reached 2.31% against the grade's 2.3% on run F8.
# 0.216 um is the kit's next width up from 0.12 um.
#
# stacks_kept_on (power_grid). With about 15% more current the first
# layout dropped 2.50% at the border column. The map banks and the border
# memories along the north edge keep their M5-to-M8 stacks, so their M5
# straps reach M8 directly. The tile banks and the staging SRAM lose them
# as in the released grade, because with them the east channel beside the
# staging SRAM came out over capacity in global routing.
#
# spares_at_sram_pins (place). In the grade's first layout the tree put a
# leaf buffer and repair two hold buffers in the mouth of the channel
# between the border column and the staging SRAM, 30 um from the nearest
# spare, so a cluster goes beside every SRAM pin that no cluster reaches.
# It would add one cluster to the released layout.
#
# arbiter_offsets, design_in_patterns (place). Change (a) takes four
# inverters, and with three arbiter clusters the fourth came from a
# cluster 20 um off, 17 ps short on the third layout. Change (a) also reads
# the input queue's count, whose registers sit in the west band of port
# registers and hold buffers with only 16 spare gates in reach (sixth
# layout), so two clusters go there too.
#
# spare_ring_rows (place). The west inputs' hold buffers fill the port
# band up to the ring, and a cluster there stood in a window 0.95 full on
# the sixth and seventh layouts.
#
# map_clock_early (clock_tree). The trunk's delay buffers put the map
# banks' clock after that of the AXI4-Lite registers feeding them, and at
# FF each bank input needed 4.6 hold buffers (293 a bank against 195),
# which filled the channel between the banks. Each bank's clock pin moves
# to the input net of its leaf buffer, about 20 ps earlier at SS; the
# writes into the banks had 158 ps of setup to give.

# Reasons for the square derivative's values
#
# outline, map_banks (floorplan). The square outline is sized in the
# floorplan stage. The map banks stand low on the west edge, beside the
# tile banks, so that the lookup between them and the tile banks' arbiter
# is short; placed with the northwest stack of the plan's first floorplan,
# the worst setup at SS was -138.8 ps and the total -1,030.7 ps, against
# -40.7 and -320.9 ps low on the edge, both with no overflow after global
# routing (the derivative's record has both trials).
#
# released_pin_map (detail_place). The floorplan places every pin from the
# released pin map, moved to the square's edges (layout/square_pins.tcl),
# and the scan chains run to the scan pins found there.
#
# m5_strap_width, stacks_kept_on (power_grid). The derivative draws the
# row slot's power on the same area and is held to 2.3% a rail, while the
# released grid dropped 2.21% in the row slot, so it takes the 1.2 GHz
# grade's grid from the first layout.
#
# spares_at_sram_pins, spares_in_macro_gaps, spare_ring_rows (place).
# Clusters beside SRAM pins that no cluster reaches, as in the 1.2 GHz
# grade, so that the leaf buffers and hold buffers that later stages put at
# the pins stay within reach. Without B0's clusters in the tile banks'
# arbiter gap no grid point fell in it, and the first layout's last hold
# repair put three buffers there, 28.5 um from the nearest spare flop and
# out of reach of every other type, so a gap that no grid point falls in
# gets clusters of its own. The same layout's west port band filled a
# window with a cluster to 0.918, as in the 1.2 GHz grade: the rings round
# the clusters are four rows deep as there, and the grid's outer clusters
# stand at least 9 um in from the core's edges (spare_edge_inset), out of
# the band of port registers, input buffers and their hold buffers at the
# fragment pins, where the first column's clusters stood 6.3 um in.
#
# kept_buffers_fixed, arbiter_offsets, design_in_patterns (place) and
# b0_grant_reserve (every stage after the tree). B0's change is in the
# derivative's RTL, so it needs neither design-in clusters nor the grant's
# reserve, and its kept buffers drive real logic on the grant path.
#
# ports_after_extraction (eco). The port budgets' reference register is
# picked after the routed parasitics are read, as sign-off picks it.

set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "standard"}]
if {![dict exists $grade_settings $grade]} {
  error "grades: no layout settings for grade $grade"
}
foreach other [dict keys $grade_settings] {
  if {[dict keys [dict get $grade_settings standard]] ne [dict keys [dict get $grade_settings $other]]} {
    error "grades: the settings of grades standard and $other differ in their keys"
  }
}

proc grade_setting {key} {
  return [dict get $::grade_settings $::grade $key]
}
