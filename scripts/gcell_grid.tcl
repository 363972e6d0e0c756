# Tracks and usage of every gcell edge, as the global route left them in its database

read_db $::env(DATABASE)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "gcell_grid: $::env(DATABASE) has no gcell grid"
}
set tech [[ord::get_db] getTech]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]

# The value at a gcell is that of its edge to the east (horizontal layers)
# or to the north (vertical layers). Usage counts the tracks that
# blockages and the layer adjustments take as used, so an edge is over
# capacity exactly when its usage exceeds its tracks.
set out [open $::env(OUT) w]
puts $out "columns [join [$grid getGridX] { }]"
puts $out "rows [join [$grid getGridY] { }]"
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  for {set row 0} {$row < $rows} {incr row} {
    set tracks {}
    set usage {}
    for {set column 0} {$column < $columns} {incr column} {
      lappend tracks [expr {int([$grid getCapacity $layer $column $row])}]
      lappend usage [expr {int([$grid getUsage $layer $column $row])}]
    }
    puts $out "$name $row tracks [join $tracks { }]"
    puts $out "$name $row usage [join $usage { }]"
  }
}
close $out
puts "gcell_grid: $columns x $rows gcells written to $::env(OUT)"
