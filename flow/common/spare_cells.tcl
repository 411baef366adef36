# What a spare group holds (plan, section Spare cells); read by the placement stage, the floorplan check and the
# metal-only stage
# The group's cells, widest first, the order in which they are packed
set spare_cells {
    sg13g2_sdfrbpq_1 3
    sg13g2_slgcp_1 1
    sg13g2_mux2_1 1
    sg13g2_xor2_1 3
    sg13g2_buf_4 1
    sg13g2_nand4_1 1
    sg13g2_nor4_1 1
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_inv_1 2
}
set spare_flop sg13g2_sdfrbpq_1
set spare_clock_gate sg13g2_slgcp_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
# The slow Liberty's default_max_fanout
set spare_tie_fanout 8
# A group's block: this many sites wide, as many rows as its cells take
set spare_block_sites 72
# How far from its anchor a group may stand, in um
set spare_search 400.0
# Rows kept free of groups along each SRAM's pin edge, outside its halo
set spare_pin_edge_rows 2
# Blockage margin round each group during the final global placement, in um
set spare_margin 25.0
# How far a group may move after the final global placement to find rows that no placed cell overlaps, in um
set spare_settle_reach 150.0
