// Single-port 512-word SRAM of the kit, 64 or 32 bits wide
module pce_sram_sp #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             enable,
    input  logic             write,
    input  logic [8:0]       addr,
    input  logic [WIDTH-1:0] wdata,
    input  logic [WIDTH-1:0] mask,
    output logic [WIDTH-1:0] rdata
);

    // The BIST port is unused; DLY must be tied high by the macro's datasheet.
    generate
        if (WIDTH == 64) begin : g_512x64
            RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (enable),
                .A_WEN       (write),
                .A_REN       (~write),
                .A_ADDR      (addr),
                .A_DIN       (wdata),
                .A_DLY       (1'b1),
                .A_DOUT      (rdata),
                .A_BM        (mask),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (9'd0),
                .A_BIST_DIN  (64'd0),
                .A_BIST_BM   (64'd0)
            );
        end else begin : g_512x32
            RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (enable),
                .A_WEN       (write),
                .A_REN       (~write),
                .A_ADDR      (addr),
                .A_DIN       (wdata),
                .A_DLY       (1'b1),
                .A_DOUT      (rdata),
                .A_BM        (mask),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (9'd0),
                .A_BIST_DIN  (32'd0),
                .A_BIST_BM   (32'd0)
            );
        end
    endgenerate

endmodule
