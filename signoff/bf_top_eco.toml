# Release 1.2 of the top: the metal-only ECO on the routed base
include = [
  "signoff/bf_top.limits.toml",
  "signoff/bf_top.views-$views.toml",
  "signoff/bf_top.common.toml",
  "signoff/bf_top.views-rebuilt.toml",
]
design = "designs/eco/bf_top.json"

# The partitions' views: "eco" from release 1.2's layouts, or "none"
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
reason = "release 1.2 changes the base's metal only: its cells, fill, pins and outline stay, and the change is wired on spare cells placed in the base"
