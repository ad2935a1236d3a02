# The base of release 1.2: release 1.1's sources, laid out with spare
# cells, the release 1.0 pins and the top's grid to M9
name = "bf_top-base"
include = [
  "signoff/bf_top.limits.toml",
  "signoff/bf_top.views-$views.toml",
  "signoff/bf_top.common.toml",
]
design = "designs/bf_top.json"

[vars]
views = "built"

[files]
synth = "build/synth/bf_top/synth.v"
def = "build/pnr/bf_top/route.def"
gds = "build/pnr/bf_top/final.gds"
