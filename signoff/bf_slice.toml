# The base of release 1.2: release 1.1's sources, laid out with spare
# cells, the release 1.0 pins and the top's grid to M9
name = "bf_slice-base"
include = ["signoff/bf_slice.limits.toml", "signoff/bf_slice.common.toml"]
design = "designs/bf_slice.json"

[files]
synth = "build/synth/bf_slice/synth.v"
def = "build/pnr/bf_slice/route.def"
gds = "build/pnr/bf_slice/final.gds"
