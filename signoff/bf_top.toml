include = [
  "signoff/bf_top.limits.toml",
  "signoff/bf_top.views-$views.toml",
  "signoff/bf_top.common.toml",
  "signoff/bf_top.views-rebuilt.toml",
]

# The partitions' views: "built" from the layout, or "none" before they
# exist (signoff run -D views=none, for the early checks).
[vars]
views = "built"

[files]
synth = "build/synth/bf_top/synth.v"
def = "build/pnr/bf_top/route.def"
gds = "build/pnr/bf_top/final.gds"
