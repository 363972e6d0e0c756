# Stepping B0: the metal-only change on A0's signed-off layout
include = "signoff/tench_rop.common.toml"
name = "tench_rop-b0"
design = "build/b0/source/design.json"

# The synthesized netlist is that of the patched RTL; the layout is A0's
# with spare cells rewired.
[files]
synth = "build/b0/synth/tench_rop.v"
def = "build/b0/layout/final.def"
gds = "build/b0/layout/tench_rop.gds"

# Placement, every cell, the pins, the outline and the clock tree stay as
# in A0, and so do the base layers and M1.
[frozen]
start = "build/layout/final.def"
keep = ["placement", "base_layers", "pins", "outline", "clock_tree"]
layers = ["M1"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
