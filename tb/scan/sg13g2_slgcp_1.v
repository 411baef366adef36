// Clock gate cell of the kit, as its Liberty states it: a latch open while CLK is low
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable;

    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
