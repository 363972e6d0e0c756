# Registers that B0 adds in spare flops: the role that eco/b0.tcl gives the
# flop in its report, and the RTL register (patched sources) that it holds.
# The equivalence job names the flop after that register in its copy of the
# netlist, so that the search can pair them.
seam_flag_register u_upscaler.seam_flag_q
