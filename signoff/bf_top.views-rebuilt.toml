# Committed hand-off views of the top, each equal to the one that make
# views-bf_top builds; the manifest stands for the GDS and the SPEF.

[[rebuilt]]
committed = "views/bf_top/*.lef"
built = "build/views/bf_top/*.lef"

[[rebuilt]]
committed = "views/bf_top/*.lib"
built = "build/views/bf_top/*.lib"

[[rebuilt]]
committed = "views/bf_top/*.sdc"
built = "build/views/bf_top/*.sdc"

[[rebuilt]]
committed = "views/bf_top/*.v"
built = "build/views/bf_top/*.v"

[[rebuilt]]
committed = "views/bf_top/*.tsv"
built = "build/views/bf_top/*.tsv"
