#!/usr/bin/env bash
# Writes the hand-made bad assembly for the flat checks into the folder given: make_case.sh FOLDER
set -euo pipefail
mkdir -p "$1"

cat > "$1/pce_top.v" <<'CASE'
// A top that registers one pixel input into the four lanes and each lane's result, one of them to the output
module pce_top (
    input  clk,
    input  rst_n,
    input  [3:0] pix_valid,
    input  [3:0] pix_sof,
    input  [63:0] pix_data,
    input  pix_cfg,
    output out_valid,
    input  out_ready,
    output [127:0] out_data,
    output out_last,
    input  scan_en,
    input  test_mode,
    input  [19:0] scan_in,
    output [19:0] scan_out
);
    wire pixel_q;
    wire result_0;
    wire result_1;
    wire result_2;
    wire result_3;

    sg13g2_dfrbpq_1 pixel_register (.D(pix_valid[0]), .CLK(clk), .RESET_B(rst_n), .Q(pixel_q));
    sg13g2_dfrbpq_1 result_register_0 (.D(result_0), .CLK(clk), .RESET_B(rst_n), .Q());
    sg13g2_dfrbpq_1 result_register_1 (.D(result_1), .CLK(clk), .RESET_B(rst_n), .Q(out_valid));
    sg13g2_dfrbpq_1 result_register_2 (.D(result_2), .CLK(clk), .RESET_B(rst_n), .Q());
    sg13g2_dfrbpq_1 result_register_3 (.D(result_3), .CLK(clk), .RESET_B(rst_n), .Q());
    pce_lane u_lane0 (.clk(clk), .rst_n(rst_n), .in_valid(pixel_q), .res_valid(result_0));
    pce_lane u_lane1 (.clk(clk), .rst_n(rst_n), .in_valid(pixel_q), .res_valid(result_1));
    pce_lane u_lane2 (.clk(clk), .rst_n(rst_n), .in_valid(pixel_q), .res_valid(result_2));
    pce_lane u_lane3 (.clk(clk), .rst_n(rst_n), .in_valid(pixel_q), .res_valid(result_3));
endmodule
CASE

cat > "$1/pce_lane.v" <<'CASE'
// A lane whose clock passes twelve delay cells and whose one register path passes sixteen
module pce_lane (
    input  clk,
    input  rst_n,
    input  in_valid,
    input  in_sof,
    input  [15:0] in_data,
    output res_valid,
    output res_sof,
    output [31:0] res_data,
    input  cfg_valid,
    input  cfg_write,
    input  [13:0] cfg_addr,
    input  [15:0] cfg_wdata,
    output rb_valid,
    output [15:0] rb_data,
    input  err_shift,
    input  err_in,
    output err_out,
    output err_flag,
    input  scan_en,
    input  test_mode,
    input  [3:0] scan_in,
    output [3:0] scan_out
);
    wire clock_0;
    wire clock_1;
    wire clock_2;
    wire clock_3;
    wire clock_4;
    wire clock_5;
    wire clock_6;
    wire clock_7;
    wire clock_8;
    wire clock_9;
    wire clock_10;
    wire clock_11;
    wire clock_12;
    wire in_q;
    wire path_1;
    wire path_2;
    wire path_3;
    wire path_4;
    wire path_5;
    wire path_6;
    wire path_7;
    wire path_8;
    wire path_9;
    wire path_10;
    wire path_11;
    wire path_12;
    wire path_13;
    wire path_14;
    wire path_15;
    wire path_16;
    assign clock_0 = clk;
    sg13g2_dlygate4sd3_1 clock_delay_1 (.A(clock_0), .X(clock_1));
    sg13g2_dlygate4sd3_1 clock_delay_2 (.A(clock_1), .X(clock_2));
    sg13g2_dlygate4sd3_1 clock_delay_3 (.A(clock_2), .X(clock_3));
    sg13g2_dlygate4sd3_1 clock_delay_4 (.A(clock_3), .X(clock_4));
    sg13g2_dlygate4sd3_1 clock_delay_5 (.A(clock_4), .X(clock_5));
    sg13g2_dlygate4sd3_1 clock_delay_6 (.A(clock_5), .X(clock_6));
    sg13g2_dlygate4sd3_1 clock_delay_7 (.A(clock_6), .X(clock_7));
    sg13g2_dlygate4sd3_1 clock_delay_8 (.A(clock_7), .X(clock_8));
    sg13g2_dlygate4sd3_1 clock_delay_9 (.A(clock_8), .X(clock_9));
    sg13g2_dlygate4sd3_1 clock_delay_10 (.A(clock_9), .X(clock_10));
    sg13g2_dlygate4sd3_1 clock_delay_11 (.A(clock_10), .X(clock_11));
    sg13g2_dlygate4sd3_1 clock_delay_12 (.A(clock_11), .X(clock_12));
    sg13g2_dfrbpq_1 in_register (.D(in_valid), .CLK(clock_12), .RESET_B(rst_n), .Q(in_q));
    sg13g2_dlygate4sd3_1 path_delay_1 (.A(in_q), .X(path_1));
    sg13g2_dlygate4sd3_1 path_delay_2 (.A(path_1), .X(path_2));
    sg13g2_dlygate4sd3_1 path_delay_3 (.A(path_2), .X(path_3));
    sg13g2_dlygate4sd3_1 path_delay_4 (.A(path_3), .X(path_4));
    sg13g2_dlygate4sd3_1 path_delay_5 (.A(path_4), .X(path_5));
    sg13g2_dlygate4sd3_1 path_delay_6 (.A(path_5), .X(path_6));
    sg13g2_dlygate4sd3_1 path_delay_7 (.A(path_6), .X(path_7));
    sg13g2_dlygate4sd3_1 path_delay_8 (.A(path_7), .X(path_8));
    sg13g2_dlygate4sd3_1 path_delay_9 (.A(path_8), .X(path_9));
    sg13g2_dlygate4sd3_1 path_delay_10 (.A(path_9), .X(path_10));
    sg13g2_dlygate4sd3_1 path_delay_11 (.A(path_10), .X(path_11));
    sg13g2_dlygate4sd3_1 path_delay_12 (.A(path_11), .X(path_12));
    sg13g2_dlygate4sd3_1 path_delay_13 (.A(path_12), .X(path_13));
    sg13g2_dlygate4sd3_1 path_delay_14 (.A(path_13), .X(path_14));
    sg13g2_dlygate4sd3_1 path_delay_15 (.A(path_14), .X(path_15));
    sg13g2_dlygate4sd3_1 path_delay_16 (.A(path_15), .X(path_16));
    sg13g2_dfrbpq_1 out_register (.D(path_16), .CLK(clock_12), .RESET_B(rst_n), .Q(res_valid));
endmodule
CASE

cat > "$1/pce_top.spef" <<'CASE'
*SPEF "IEEE 1481-1998"
*DESIGN "pce_top"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET pixel_q 0.1
*CONN
*I pixel_register:Q O
*I u_lane0:in_valid I
*I u_lane1:in_valid I
*I u_lane2:in_valid I
*I u_lane3:in_valid I
*CAP
1 pixel_register:Q 0.1
*RES
*END
CASE

cat > "$1/pce_lane.spef" <<'CASE'
*SPEF "IEEE 1481-1998"
*DESIGN "pce_lane"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET in_q 0.2
*CONN
*I in_register:Q O
*I path_delay_1:A I
*CAP
1 in_register:Q 0.1
2 path_delay_1:A 0.1
*RES
1 in_register:Q path_delay_1:A 500
*END
CASE
