# Lane clock tree: SRAM branches, then the tree from the clk pin
sram_branches $macro_masters sg13g2_buf_8

# A balanced tree. Allowed skew on purpose, the builder split the gated branches' leaves and took 0.4 mW more
# for no setup slack (runs/31). The leaves aim at 1.5 times the libraries' slew, about 140 ps at slow and 80 ps
# at typical against the 150 ps allowed there, which takes smaller buffers and 0.33 mW off the tree (runs/35).
# The builder's options for both come with CTS_ARGS.
clock_tree_synthesis -sink_clustering_size 8 {*}$::env(CTS_ARGS)
