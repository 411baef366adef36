# Lane clock tree: SRAM branches, then the tree from the clk pin
sram_branches $macro_masters sg13g2_buf_8
clock_tree_synthesis -sink_clustering_size 8 {*}$::env(CTS_ARGS)
