# Tench-ROP functional mode (ps, fF)

# core clock
# The grade sets the period: 943 ps for 1.06 GHz, 833 ps for 1.2 GHz. The
# port budgets below stay the same in both grades.
set core_period 943
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set core_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock
# Defined on the bypass gate after the divider: a generated clock on the
# divider register's own output stops the clock tree builder.
create_generated_clock -name clk_lite -source [get_ports clk] -divide_by 2 \
  [get_pins u_clock_reset.u_clock_bypass.u_mux/Y]
set_clock_uncertainty -setup 30 [get_clocks clk_lite]
set_clock_uncertainty -hold 8 [get_clocks clk_lite]

# After the tree is built the SDC is read again with real latencies.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test inputs held off
# scan_mode low selects the divided clock at the bypass gate.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low closes the clock gates' test enables and the scan inputs of the flops.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_masters [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay $sram_masters

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]
set_load 10.0 [get_ports m_axi_* -filter "direction == output"]

# port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set lite_clock [at_mean_arrival clk_lite]

# west edge, fragment stream
set frag_inputs [get_ports frag_* -filter "direction == input"]
set frag_outputs [get_ports frag_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 380 $frag_inputs
set_input_delay {*}$core_clock -min 0 $frag_inputs
set_output_delay {*}$core_clock -max 420 $frag_outputs
set_output_delay {*}$core_clock -min 0 $frag_outputs

# southwest corner, divider phase
set_input_delay {*}$core_clock -max 380 [get_ports lite_phase]
set_input_delay {*}$core_clock -min 0 [get_ports lite_phase]

# east edge, AXI4 write master
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 470 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 470 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# north edge, AXI4-Lite
set lite_inputs [get_ports s_axil_* -filter "direction == input"]
set lite_inputs [delete_from_list $lite_inputs [get_ports s_axil_aresetn]]
set lite_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$lite_clock -max 1000 $lite_inputs
set_input_delay {*}$lite_clock -min 0 $lite_inputs
set_output_delay {*}$lite_clock -max 1000 $lite_outputs
set_output_delay {*}$lite_clock -min 0 $lite_outputs

# south edge, scan ports outside test
set scan_inputs [get_ports scan_* -filter "direction == input"]
set scan_outputs [get_ports scan_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 380 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 420 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# asynchronous resets
# Both pins get a zero input delay so that the timer sees a clocked start;
# the exceptions below then bound them as asynchronous inputs.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock clk_lite 0 [get_ports s_axil_aresetn]
# rst_n and s_axil_aresetn are asynchronous at the pins and feed only the
# first stage of their own two-stage synchronizers, so the wire to that
# stage is bounded to one core period, whatever the tree's latency.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n s_axil_aresetn}]
# The synchronizer resolves a late or early edge, so the pins have no hold check.
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]
