# Hardened partitions before their views exist: RTL ports and no arcs

[[macro]]
name = "bf_slice"

[[macro]]
name = "bf_stitch"
