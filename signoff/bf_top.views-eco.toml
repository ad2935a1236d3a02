# Hardened partitions after a metal-only ECO: the stitch's views from its
# ECO, the slice's from its routed layout

[[macro]]
name = "bf_slice"
lef = "build/eco/pnr/bf_slice/views/bf_slice.lef"
gds = "build/eco/pnr/bf_slice/final.gds"
lib = { slow = "build/eco/pnr/bf_slice/views/bf_slice.ss.lib", typical = "build/eco/pnr/bf_slice/views/bf_slice.tt.lib", fast = "build/eco/pnr/bf_slice/views/bf_slice.ff.lib" }

[[macro]]
name = "bf_stitch"
lef = "build/eco/pnr/bf_stitch/views/bf_stitch.lef"
gds = "build/eco/pnr/bf_stitch/final.gds"
lib = { slow = "build/eco/pnr/bf_stitch/views/bf_stitch.ss.lib", typical = "build/eco/pnr/bf_stitch/views/bf_stitch.tt.lib", fast = "build/eco/pnr/bf_stitch/views/bf_stitch.ff.lib" }
