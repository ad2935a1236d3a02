# A metal-only ECO of the stitch on its routed layout (make signoff-eco),
# for a late change that stands in eco/ as patches
name = "bf_stitch-eco"
include = ["signoff/bf_stitch.limits.toml", "signoff/bf_stitch.common.toml"]
design = "designs/eco/bf_stitch.json"

[files]
synth = "build/eco/synth/bf_stitch/synth.v"
def = "build/eco/pnr/bf_stitch/route.def"
gds = "build/eco/pnr/bf_stitch/final.gds"

[frozen]
start = "build/pnr/bf_stitch/route.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change keeps the routed layout's cells, fill, pins and outline, and wires the change on spare cells placed in it"
