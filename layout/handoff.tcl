# Hand-off views of a routed database

set input_database $::env(DATABASE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ne ""} {
  set library_corners [list $corner]
}
source [file dirname [info script]]/platform.tcl

set block [ord::get_db_block]
set top_name [$block getName]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir $::env(BUILD_DIR)

# Layout, abstract, netlist and constraints
# These do not depend on the corner, so the session without one writes them.
if {$corner eq ""} {
  file copy -force $::env(GDS) $out_dir/$top_name.gds
  write_abstract_lef -bloat_occupied_layers $out_dir/$top_name.lef
  write_verilog -remove_cells [list $tap_master FILLER*] $out_dir/$top_name.v
  # The copies carry the grade's core period, so that a parent reads them
  # without the grade's CLK_PERIOD_PS.
  foreach mode {func shift} {
    set source [open $::env(SDC_[string toupper $mode])]
    set text [read $source]
    close $source
    if {[info exists ::env(CLK_PERIOD_PS)]} {
      regsub -line {^set core_period [0-9]+$} $text "set core_period $::env(CLK_PERIOD_PS)" text
    }
    set copy [open $out_dir/${top_name}_$mode.sdc w]
    puts -nonewline $copy $text
    close $copy
  }
  exit
}

set process [dict get {slow ss typical tt fast ff} $corner]

# Parasitics
# The kit's extraction rules hold one model, so every corner gets the same
# RC, as in sign-off.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $out_dir/${top_name}_$process.spef
write_spef $spef
read_spef $spef

# Functional constraints without input drivers
# The parent times its own drivers, so the model is written from a copy of
# the SDC without set_driving_cell: a driving cell on the clock port can be
# counted into every arc of the model.
set source [open $::env(SDC_FUNC)]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set sdc $::env(BUILD_DIR)/func_$process.sdc
set copy [open $sdc w]
set dropping 0
foreach line $lines {
  if {$dropping || [regexp {^\s*set_driving_cell\M} $line]} {
    set dropping [string match {*\\} $line]
    continue
  }
  puts $copy $line
}
close $copy

set clock_tree_built 1
read_sdc $sdc

# Timing model
# One corner a session, so that no other corner's clock-to-output can reach
# the model: a slow figure in the fast model hides hold misses in the parent.
write_timing_model -library_name ${top_name}_$process -cell_name $top_name $out_dir/${top_name}_$process.lib
