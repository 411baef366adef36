`timescale 1ns/1ps

// White-box watchers on the kit's memory macros and clock gate cells

bind RM_IHPSG13_1P_512x64_c2_bm_bist pce_memory_watch #(
    .WIDTH    (64),
    .TWO_PORT (0)
) u_whitebox_watch (
    .clk         (A_CLK),
    .a_enable    (A_MEN),
    .a_write     (A_WEN),
    .a_read      (A_REN),
    .a_address   (A_ADDR),
    .a_data      (A_DIN),
    .a_mask      (A_BM),
    .b_enable    (1'b0),
    .b_write     (1'b0),
    .b_read      (1'b0),
    .b_address   (9'd0),
    .b_data      (64'd0),
    .b_mask      (64'd0),
    .bist_enable (A_BIST_EN)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist pce_memory_watch #(
    .WIDTH    (32),
    .TWO_PORT (0)
) u_whitebox_watch (
    .clk         (A_CLK),
    .a_enable    (A_MEN),
    .a_write     (A_WEN),
    .a_read      (A_REN),
    .a_address   (A_ADDR),
    .a_data      (A_DIN),
    .a_mask      (A_BM),
    .b_enable    (1'b0),
    .b_write     (1'b0),
    .b_read      (1'b0),
    .b_address   (9'd0),
    .b_data      (32'd0),
    .b_mask      (32'd0),
    .bist_enable (A_BIST_EN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist pce_memory_watch #(
    .WIDTH    (32),
    .TWO_PORT (1)
) u_whitebox_watch (
    .clk         (A_CLK),
    .a_enable    (A_MEN),
    .a_write     (A_WEN),
    .a_read      (A_REN),
    .a_address   (A_ADDR),
    .a_data      (A_DIN),
    .a_mask      (A_BM),
    .b_enable    (B_MEN),
    .b_write     (B_WEN),
    .b_read      (B_REN),
    .b_address   (B_ADDR),
    .b_data      (B_DIN),
    .b_mask      (B_BM),
    .bist_enable (A_BIST_EN || B_BIST_EN)
);

bind sg13g2_slgcp_1 pce_gate_watch u_whitebox_watch (
    .clk         (CLK),
    .enable      (GATE),
    .test_enable (SCE)
);

bind pce_tb pce_whitebox u_whitebox (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .edge_count (edge_count)
);
