#!/usr/bin/env bash
# Writes the small lane for the SDC check's bad cases into the folder given: make_case.sh FOLDER
set -euo pipefail
mkdir -p "$1"

cat > "$1/pce_lane.v" <<'CASE'
// A lane with the real port list, whose three registers are clocked through one, two and three cells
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
    wire clock_root;
    wire clock_near;
    wire clock_middle;
    wire clock_far;
    wire in_q;
    wire middle_q;

    sg13g2_buf_4 clock_root_buffer (.A(clk), .X(clock_root));
    sg13g2_buf_1 clock_near_buffer (.A(clock_root), .X(clock_near));
    sg13g2_dlygate4sd3_1 clock_delay_1 (.A(clock_root), .X(clock_middle));
    sg13g2_dlygate4sd3_1 clock_delay_2 (.A(clock_middle), .X(clock_far));
    sg13g2_dfrbpq_1 in_register (.D(in_valid), .CLK(clock_near), .RESET_B(rst_n), .Q(in_q));
    sg13g2_dfrbpq_1 middle_register (.D(in_q), .CLK(clock_middle), .RESET_B(rst_n), .Q(middle_q));
    sg13g2_dfrbpq_1 out_register (.D(middle_q), .CLK(clock_far), .RESET_B(rst_n), .Q(res_valid));
endmodule
CASE

# spef_net NET DRIVER LOAD...: one net with 1 fF at each pin and 20 ohm from the driver to each load. A name
# with a colon is an instance pin, one without is a port.
spef_net() {
    local net=$1
    local driver=$2
    shift 2
    local node
    echo "*D_NET $net $(awk "BEGIN { print 0.001 * ($# + 1) }")"
    echo "*CONN"
    if [[ $driver == *:* ]]; then echo "*I $driver O"; else echo "*P $driver I"; fi
    for node in "$@"; do
        if [[ $node == *:* ]]; then echo "*I $node I"; else echo "*P $node O"; fi
    done
    echo "*CAP"
    local count=1
    for node in "$driver" "$@"; do
        echo "$count $node 0.001"
        count=$((count + 1))
    done
    echo "*RES"
    count=1
    for node in "$@"; do
        echo "$count $driver $node 20"
        count=$((count + 1))
    done
    echo "*END"
    echo
}

{
    cat <<'CASE'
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

CASE
    spef_net clk clk clock_root_buffer:A
    spef_net clock_root clock_root_buffer:X clock_near_buffer:A clock_delay_1:A
    spef_net clock_near clock_near_buffer:X in_register:CLK
    spef_net clock_middle clock_delay_1:X clock_delay_2:A middle_register:CLK
    spef_net clock_far clock_delay_2:X out_register:CLK
    spef_net rst_n rst_n in_register:RESET_B middle_register:RESET_B out_register:RESET_B
    spef_net in_valid in_valid in_register:D
    spef_net in_q in_register:Q middle_register:D
    spef_net middle_q middle_register:Q out_register:D
    spef_net res_valid out_register:Q res_valid
} > "$1/pce_lane_slow.spef"
