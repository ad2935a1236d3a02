# The second revision: the east 5% of the outline goes to the channel
# store, on the first revision's netlist and partitions
name = "bf_top-rev2"
include = [
  "signoff/bf_top.limits.toml",
  "signoff/bf_top.views-$views.toml",
  "signoff/bf_top.common.toml",
  "signoff/bf_top_rev2.views-rebuilt.toml",
]
design = "designs/bf_top.json"

[vars]
views = "built"

[files]
synth = "build/synth/bf_top/synth.v"
def = "build/pnr/bf_top_rev2/route.def"
gds = "build/pnr/bf_top_rev2/final.gds"

# The ch_* pins stand on the east edge, which moves west by the strip given
# to the channel store; every other pin keeps its shape and place.
[frozen]
start = "build/pnr/bf_top/route.def"
keep = ["logic", "pin_order", "pins"]
except = ["ch_*"]
reason = "the ch_* pins stand on the east edge, which moves west by the strip given to the channel store"

# Outline of the second revision: 394.42 x 207.63 um
[[goal]]
figure = "die_area_um2"
max = 81894
