# Synthesis of tench_rop with gatesyn
# Environment: RTL_FILES, RTL_DEFINES, SDC_FUNC, OUT_DIR, THREADS, UPSCALE_LANES, VT_LIST

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# libraries, slow corner, kit cells first for ps and fF
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(VT_LIST) {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# barred cells
# Sub-unit drives route badly. Every register must map to DFFHQN, which the
# scan step swaps for SDFH, so flops without a scan twin, latches and
# falling-edge flops are barred. Clock gates come only from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# SLVT budget
# Super-low-threshold cells count as larger by the leakage price, which
# keeps them to the paths that need them.
if {[info exists ::env(LEAK_PRICE)] && $::env(LEAK_PRICE) ne ""} {
  set_layout_estimate -figures [list leak_price $::env(LEAK_PRICE)]
}

# constant outputs
# Each constant output gets a tie cell of its own and no buffer, so that
# scan stitching can take the scan outputs over by removing their ties.
set_tie_cells -per_port

# registers as written
# Registers keep their names and polarity so that the RTL check and the
# equivalence checker pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
# The lane count is the RTL's own unless a trial names another.
set parameters {}
if {$::env(UPSCALE_LANES) ne ""} {
  lappend parameters -parameter UPSCALE_LANES=$::env(UPSCALE_LANES)
}
foreach define $::env(RTL_DEFINES) {
  lappend parameters -define $define
}
read_rtl -top tench_rop {*}$parameters {*}$::env(RTL_FILES)

# kept nets
# Each keep buffer's output is a border that no logic crosses, so that its
# constant is not folded into the gates behind it.
link_design
foreach buffer [get_cells -hierarchical * -filter "ref_name == BUFx2_ASAP7_75t_R"] {
  set_dont_touch [list $buffer]
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  set_dont_touch [list $gate]
}

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# reports and netlist
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/tench_rop.v
