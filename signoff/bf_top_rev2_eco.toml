# Release 1.2 of the second revision: the first revision's metal-only ECO,
# on the same spares, on the second revision's routed base. Its check
# against the first revision stands in signoff/bf_top_rev2_kept.toml.
name = "bf_top-rev2"
include = [
  "signoff/bf_top.limits.toml",
  "signoff/bf_top.views-$views.toml",
  "signoff/bf_top.common.toml",
  "signoff/bf_top_rev2.views-rebuilt.toml",
]
design = "designs/eco/bf_top.json"

[vars]
views = "eco"

[files]
synth = "build/eco/synth/bf_top/synth.v"
def = "build/eco/pnr/bf_top_rev2/route.def"
gds = "build/eco/pnr/bf_top_rev2/final.gds"

[frozen]
start = "build/pnr/bf_top_rev2/route.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.2 changes the base's metal only: its cells, fill, pins and outline stay, and the change is wired on spare cells placed in the base"

# Outline of the second revision: 394.42 x 207.63 um
[[goal]]
figure = "die_area_um2"
max = 81894
