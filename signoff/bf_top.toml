# The top at the speed grade of 0.833 ns, with the partitions' views
include = [
  "signoff/bf_top.limits.toml",
  "signoff/bf_top.views-$views.toml",
  "signoff/bf_top.common.toml",
  "signoff/bf_top.views-rebuilt.toml",
]
design = "designs/bf_top.json"

# The partitions' views: "built" from their layouts, or "none" before
# they exist (signoff run -D views=none, for the early checks).
[vars]
views = "built"

[files]
synth = "build/synth/bf_top/synth.v"
def = "build/pnr/bf_top/route.def"
gds = "build/pnr/bf_top/final.gds"
