# Macros, inserted scan, allowances and crossings, shared by both grades and both steppings

# SRAM macros, with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv", "tb/macros/tench_sram_model.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv", "tb/macros/tench_sram_model.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv", "tb/macros/tench_sram_model.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv", "tb/macros/tench_sram_model.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# constant outputs
[[allow]]
what = "constant_output"
names = ["m_axi_awsize", "m_axi_awburst", "m_axi_wstrb", "m_axi_awlen[1]", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "every write is INCR of 32-byte beats with all strobes set and at most two beats, so these AXI4 fields are fixed by the interface"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]"]
reason = "block slots are 64-byte and metadata words 32-byte aligned, so the low five address bits of every write are zero"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite access is answered OKAY, as doc/interface.rst gives"

# unread inputs
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers and map-window halves are 32-bit words at word addresses, so the byte offset within a word is not decoded"

# reset synchronizers
# Shift mode only shifts the chains and is not searched for crossings, so a
# test-mode entry would match nothing.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-stage synchronizer on its own clock"
