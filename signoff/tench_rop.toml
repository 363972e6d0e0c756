include = "signoff/tench_rop.common.toml"
design = "design.json"

[files]
synth = "build/synth/tench_rop.v"
def = "build/layout/final.def"
gds = "build/layout/tench_rop.gds"
