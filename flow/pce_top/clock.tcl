# Top clock tree: a branch for each FIFO SRAM, since the row spreads them over 3 mm, then the tree from the clk
# port. The lanes' clock pins carry the lanes' own tree latency from their timing views, so the top's registers
# are balanced to the lanes' mean arrival.
sram_branches $macro_masters sg13g2_buf_8 0
# The leaves aim at 1.5 times the libraries' slew, as in the lane
clock_tree_synthesis -sink_clustering_size 8 {*}$::env(CTS_ARGS) -max_skew 0 -load_ratio 0.9
