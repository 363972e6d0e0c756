# Final database, DEF, netlist and GDS

set input_database $::env(BUILD_DIR)/9_eco.odb
source [file dirname [info script]]/platform.tcl

set block [ord::get_db_block]
set final $::env(BUILD_DIR)/final
write_db $final.odb
write_def $final.def
write_verilog -remove_cells [list $tap_master FILLER*] $final.v

# Layout merge by KLayout, with the platform's layer map
set top_name [$block getName]
exec klayout -zz -r [file dirname [info script]]/../scripts/stream_gds.py -rd def_file=$final.def \
  -rd gds_file=$::env(BUILD_DIR)/$top_name.gds -rd top_name=$top_name >& $::env(BUILD_DIR)/final_gds.log
puts [exec tail -1 $::env(BUILD_DIR)/final_gds.log]

# Layout picture, drawn by the open tool's viewer from the DEF
set env(QT_QPA_PLATFORM) offscreen
set env(PICTURE_DEF) $final.def
set env(PICTURE_PNG) $final.png
exec openroad -no_init -threads $::env(THREADS) -exit [file dirname [info script]]/picture.tcl >& $::env(BUILD_DIR)/final_picture.log
