# The slice beside a metal-only ECO of the stitch and top (make
# signoff-eco): its routed layout, judged on the patched sources, since its
# bench is the block's bench
name = "bf_slice-eco"
include = ["signoff/bf_slice.limits.toml", "signoff/bf_slice.common.toml"]
design = "designs/eco/bf_slice.json"

[files]
synth = "build/synth/bf_slice/synth.v"
def = "build/pnr/bf_slice/route.def"
gds = "build/pnr/bf_slice/final.gds"
