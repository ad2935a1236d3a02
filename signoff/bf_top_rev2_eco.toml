# A metal-only ECO of the second revision on its routed layout (make
# signoff-eco), with the first revision's patch on its own spares
name = "bf_top-rev2-eco"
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
reason = "a metal-only change keeps the routed layout's cells, fill, pins and outline, and wires the change on spare cells placed in it"

# Outline of the second revision: 394.42 x 207.63 um
[[goal]]
figure = "die_area_um2"
max = 81894
