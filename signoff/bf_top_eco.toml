# A metal-only ECO of the top on its routed layout (make signoff-eco),
# for a late change that stands in eco/ as patches
name = "bf_top-eco"
include = [
  "signoff/bf_top.limits.toml",
  "signoff/bf_top.views-$views.toml",
  "signoff/bf_top.common.toml",
  "signoff/bf_top.views-rebuilt.toml",
]
design = "designs/eco/bf_top.json"

# The partitions' views: "eco" from the ECO's layouts, or "none"
# before they exist (signoff run -D views=none, for the early checks).
[vars]
views = "eco"

[files]
synth = "build/eco/synth/bf_top/synth.v"
def = "build/eco/pnr/bf_top/route.def"
gds = "build/eco/pnr/bf_top/final.gds"

[frozen]
start = "build/pnr/bf_top/route.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change keeps the routed layout's cells, fill, pins and outline, and wires the change on spare cells placed in it"
