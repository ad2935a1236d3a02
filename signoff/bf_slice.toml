# The slice at the speed grade of 0.833 ns
include = ["signoff/bf_slice.limits.toml", "signoff/bf_slice.common.toml"]
design = "designs/bf_slice.json"

[files]
synth = "build/synth/bf_slice/synth.v"
def = "build/pnr/bf_slice/route.def"
gds = "build/pnr/bf_slice/final.gds"
