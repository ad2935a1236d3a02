# Hardened partitions with the views that the layout writes

[[macro]]
name = "bf_slice"
lef = "build/pnr/bf_slice/views/bf_slice.lef"
gds = "build/pnr/bf_slice/final.gds"
lib = { slow = "build/pnr/bf_slice/views/bf_slice.ss.lib", typical = "build/pnr/bf_slice/views/bf_slice.tt.lib", fast = "build/pnr/bf_slice/views/bf_slice.ff.lib" }

[[macro]]
name = "bf_stitch"
lef = "build/pnr/bf_stitch/views/bf_stitch.lef"
gds = "build/pnr/bf_stitch/final.gds"
lib = { slow = "build/pnr/bf_stitch/views/bf_stitch.ss.lib", typical = "build/pnr/bf_stitch/views/bf_stitch.tt.lib", fast = "build/pnr/bf_stitch/views/bf_stitch.ff.lib" }
