# The base of release 1.2: release 1.1's sources, laid out with spare
# cells, the release 1.0 pins and the top's grid to M9
name = "bf_stitch-base"
include = ["signoff/bf_stitch.limits.toml", "signoff/bf_stitch.common.toml"]
design = "designs/bf_stitch.json"

[files]
synth = "build/synth/bf_stitch/synth.v"
def = "build/pnr/bf_stitch/route.def"
gds = "build/pnr/bf_stitch/final.gds"
