# Release 1.2 of the stitch: the metal-only ECO on the routed base
include = ["signoff/bf_stitch.limits.toml", "signoff/bf_stitch.common.toml"]
design = "designs/eco/bf_stitch.json"

[files]
synth = "build/eco/synth/bf_stitch/synth.v"
def = "build/eco/pnr/bf_stitch/route.def"
gds = "build/eco/pnr/bf_stitch/final.gds"

[frozen]
start = "build/pnr/bf_stitch/route.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.2 changes the base's metal only: its cells, fill, pins and outline stay, and the change is wired on spare cells placed in the base"
