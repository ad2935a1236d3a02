# The stitch at the speed grade of 0.833 ns
include = ["signoff/bf_stitch.limits.toml", "signoff/bf_stitch.common.toml"]
design = "designs/bf_stitch.json"

[files]
synth = "build/synth/bf_stitch/synth.v"
def = "build/pnr/bf_stitch/route.def"
gds = "build/pnr/bf_stitch/final.gds"
