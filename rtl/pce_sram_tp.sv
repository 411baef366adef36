// Two-port 512x32 SRAM of the kit: port A reads, port B writes
module pce_sram_tp (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [8:0]  read_addr,
    output logic [31:0] rdata,
    input  logic        write_enable,
    input  logic [8:0]  write_addr,
    input  logic [31:0] wdata,
    input  logic [31:0] mask
);

    // The macro has no conflict handling, so callers never read and write one address in a cycle.
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_enable),
        .A_WEN       (1'b0),
        .A_REN       (read_enable),
        .A_ADDR      (read_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (write_enable),
        .B_WEN       (write_enable),
        .B_REN       (1'b0),
        .B_ADDR      (write_addr),
        .B_DIN       (wdata),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        (mask),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
