# Tench-ROP scan shift mode at 100 MHz (ps, fF)

# core clock
# In shift the bypass gate passes clk to the AXI4-Lite registers, so one
# clock reaches every register and clk_lite is not defined.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# After the tree is built the SDC is read again with real latencies.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test inputs held on
# scan_mode high selects clk at the bypass gate.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high opens every clock gate and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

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

# port budgets, 3 ns each way from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports {clk rst_n s_axil_aresetn}]]
set_input_delay {*}$core_clock -max 3000 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 3000 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]

# asynchronous resets
# The reset wire is bounded by the functional core period of the grade.
set core_period 943
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set core_period $::env(CLK_PERIOD_PS)
}
# Both pins get a zero input delay so that the timer sees a clocked start;
# the exceptions below then bound them as asynchronous inputs.
set_input_delay -clock clk 0 [get_ports {rst_n s_axil_aresetn}]
# rst_n and s_axil_aresetn are asynchronous at the pins and feed only the
# first stage of their own synchronizers. The bound of one core period is
# kept in shift too, so the reset wire is the same in both modes.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n s_axil_aresetn}]
# The synchronizer resolves a late or early edge, so the pins have no hold check.
set_false_path -hold -from [get_ports {rst_n s_axil_aresetn}]
