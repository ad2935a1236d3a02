# Committed hand-off views of the second revision, each equal to the one
# that make views-bf_top_rev2 builds; the manifest stands for the GDS and
# the SPEF.

[[rebuilt]]
committed = "views/bf_top_rev2/*.lef"
built = "build/views/bf_top_rev2/*.lef"

[[rebuilt]]
committed = "views/bf_top_rev2/*.lib"
built = "build/views/bf_top_rev2/*.lib"

[[rebuilt]]
committed = "views/bf_top_rev2/*.sdc"
built = "build/views/bf_top_rev2/*.sdc"

[[rebuilt]]
committed = "views/bf_top_rev2/*.v"
built = "build/views/bf_top_rev2/*.v"

[[rebuilt]]
committed = "views/bf_top_rev2/*.tsv"
built = "build/views/bf_top_rev2/*.tsv"
