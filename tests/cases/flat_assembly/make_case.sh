#!/usr/bin/env bash
# Writes the bad sign-off runs for the flat checks into the folder given: make_case.sh FOLDER
set -euo pipefail
case_dir=$1
rm -rf "$case_dir"
mkdir -p "$case_dir/layout"

# Layouts that the runs record
for design in pce_top pce_lane; do
    printf 'VERSION 5.8 ;\nDESIGN %s ;\nEND DESIGN\n' "$design" > "$case_dir/layout/$design.def"
done

# report_json FOLDER DESIGN VERDICT DEF [HASH]
report_json() {
    local hash=${5:-$(sha256sum "$4" | cut -d' ' -f1)}
    cat > "$1/report.json" <<JSON
{"name": "$2", "top": "$2", "verdict": "$3", "inputs": {"$4": "$hash"}}
JSON
}

# write_spef DESIGN: the header, then one net for each line "NET DRIVER LOAD..." on stdin. A driver or load
# without a colon is a port.
write_spef() {
    local node
    local index
    printf '*SPEF "IEEE 1481-1998"\n*DESIGN "%s"\n*DATE ""\n*VENDOR ""\n*PROGRAM ""\n*VERSION ""\n' "$1"
    printf '*DESIGN_FLOW ""\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n'
    printf '*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n'
    while read -r net driver loads; do
        set -- $driver $loads
        printf '\n*D_NET %s %d\n*CONN\n' "$net" $((2 * $#))
        for node in $driver; do
            if [[ $node == *:* ]]; then echo "*I $node O"; else echo "*P $node I"; fi
        done
        for node in $loads; do
            if [[ $node == *:* ]]; then echo "*I $node I"; else echo "*P $node O"; fi
        done
        echo "*CAP"
        index=1
        for node in $driver $loads; do
            echo "$index $node 2"
            index=$((index + 1))
        done
        echo "*RES"
        index=1
        for node in $loads; do
            echo "$index $driver $node 20"
            index=$((index + 1))
        done
        echo "*END"
    done
}

assembly=$case_dir/assembly
mkdir -p "$assembly/pce_top/layout" "$assembly/pce_top/parasitics" "$assembly/pce_lane/layout" "$assembly/pce_lane/parasitics"

cat > "$assembly/pce_top/layout/final.v" <<'CASE'
// A top that registers one pixel input into the four lanes, into an SRAM and into a register of its own, and
// registers each lane's result through a delay cell and the SRAM's read data. The clock of the SRAM and of that
// register passes four delay cells.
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
    wire delayed_0;
    wire delayed_1;
    wire delayed_2;
    wire delayed_3;
    wire memory_clock_1;
    wire memory_clock_2;
    wire memory_clock_3;
    wire memory_clock_4;
    wire [31:0] write_word;
    wire [31:0] read_word;

    sg13g2_dfrbpq_1 pixel_register (.D(pix_valid[0]), .CLK(clk), .RESET_B(rst_n), .Q(pixel_q));
    sg13g2_dlygate4sd3_1 result_delay_0 (.A(result_0), .X(delayed_0));
    sg13g2_dlygate4sd3_1 result_delay_1 (.A(result_1), .X(delayed_1));
    sg13g2_dlygate4sd3_1 result_delay_2 (.A(result_2), .X(delayed_2));
    sg13g2_dlygate4sd3_1 result_delay_3 (.A(result_3), .X(delayed_3));
    sg13g2_dfrbpq_1 result_register_0 (.D(delayed_0), .CLK(clk), .RESET_B(rst_n), .Q());
    sg13g2_dfrbpq_1 result_register_1 (.D(delayed_1), .CLK(clk), .RESET_B(rst_n), .Q(out_valid));
    sg13g2_dfrbpq_1 result_register_2 (.D(delayed_2), .CLK(clk), .RESET_B(rst_n), .Q());
    sg13g2_dfrbpq_1 result_register_3 (.D(delayed_3), .CLK(clk), .RESET_B(rst_n), .Q());
    sg13g2_dfrbpq_1 spine_register (.D(pixel_q), .CLK(memory_clock_4), .RESET_B(rst_n), .Q());
    sg13g2_dfrbpq_1 write_register (.D(pixel_q), .CLK(clk), .RESET_B(rst_n), .Q(write_word[0]));
    sg13g2_dfrbpq_1 read_register (.D(read_word[0]), .CLK(clk), .RESET_B(rst_n), .Q());
    sg13g2_dlygate4sd3_1 memory_clock_delay_1 (.A(clk), .X(memory_clock_1));
    sg13g2_dlygate4sd3_1 memory_clock_delay_2 (.A(memory_clock_1), .X(memory_clock_2));
    sg13g2_dlygate4sd3_1 memory_clock_delay_3 (.A(memory_clock_2), .X(memory_clock_3));
    sg13g2_dlygate4sd3_1 memory_clock_delay_4 (.A(memory_clock_3), .X(memory_clock_4));
    RM_IHPSG13_2P_512x32_c2_bm_bist u_out_fifo (.A_CLK(memory_clock_4), .B_CLK(memory_clock_4), .B_DIN(write_word),
        .A_DOUT(read_word));
    pce_lane u_lane0 (.clk(clk), .rst_n(rst_n), .in_valid(pixel_q), .res_valid(result_0));
    pce_lane u_lane1 (.clk(clk), .rst_n(rst_n), .in_valid(pixel_q), .res_valid(result_1));
    pce_lane u_lane2 (.clk(clk), .rst_n(rst_n), .in_valid(pixel_q), .res_valid(result_2));
    pce_lane u_lane3 (.clk(clk), .rst_n(rst_n), .in_valid(pixel_q), .res_valid(result_3));
endmodule
CASE

lanes="u_lane0 u_lane1 u_lane2 u_lane3"
top_registers="pixel_register result_register_0 result_register_1 result_register_2 result_register_3 write_register read_register"
{
    echo "clk clk $(for cell in $top_registers; do echo -n "$cell:CLK "; done)memory_clock_delay_1:A $(for lane in $lanes; do echo -n "$lane:clk "; done)"
    echo "rst_n rst_n $(for cell in $top_registers spine_register; do echo -n "$cell:RESET_B "; done)$(for lane in $lanes; do echo -n "$lane:rst_n "; done)"
    echo "pix_valid[0] pix_valid[0] pixel_register:D"
    echo "pixel_q pixel_register:Q write_register:D spine_register:D $(for lane in $lanes; do echo -n "$lane:in_valid "; done)"
    for index in 0 1 2 3; do
        echo "result_$index u_lane$index:res_valid result_delay_$index:A"
        echo "delayed_$index result_delay_$index:X result_register_$index:D"
    done
    echo "out_valid result_register_1:Q out_valid"
    echo "memory_clock_1 memory_clock_delay_1:X memory_clock_delay_2:A"
    echo "memory_clock_2 memory_clock_delay_2:X memory_clock_delay_3:A"
    echo "memory_clock_3 memory_clock_delay_3:X memory_clock_delay_4:A"
    echo "memory_clock_4 memory_clock_delay_4:X u_out_fifo:A_CLK u_out_fifo:B_CLK spine_register:CLK"
    echo "write_word[0] write_register:Q u_out_fifo:B_DIN[0]"
    echo "read_word[0] u_out_fifo:A_DOUT[0] read_register:D"
} | write_spef pce_top > "$assembly/pce_top/parasitics/slow_1p08V_125C.spef"
cp "$assembly/pce_top/parasitics/slow_1p08V_125C.spef" "$assembly/pce_top/parasitics/fast_1p32V_m40C.spef"

cat > "$assembly/pce_lane/layout/final.v" <<'CASE'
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
    sg13g2_dlygate4sd3_1 clock_delay_1 (.A(clk), .X(clock_1));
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

# Every lane net has its wire except path_9, which is the driver without wires under each lane's path
{
    echo "clk clk clock_delay_1:A"
    for index in $(seq 1 11); do
        echo "clock_$index clock_delay_$index:X clock_delay_$((index + 1)):A"
    done
    echo "clock_12 clock_delay_12:X in_register:CLK out_register:CLK"
    echo "rst_n rst_n in_register:RESET_B out_register:RESET_B"
    echo "in_valid in_valid in_register:D"
    echo "in_q in_register:Q path_delay_1:A"
    for index in $(seq 1 15); do
        if [ "$index" -ne 9 ]; then
            echo "path_$index path_delay_$index:X path_delay_$((index + 1)):A"
        fi
    done
    echo "path_16 path_delay_16:X out_register:D"
    echo "res_valid out_register:Q res_valid"
} | write_spef pce_lane > "$assembly/pce_lane/parasitics/slow_1p08V_125C.spef"
cp "$assembly/pce_lane/parasitics/slow_1p08V_125C.spef" "$assembly/pce_lane/parasitics/fast_1p32V_m40C.spef"

report_json "$assembly/pce_top" pce_top PASS "$case_dir/layout/pce_top.def"
report_json "$assembly/pce_lane" pce_lane PASS "$case_dir/layout/pce_lane.def"

# Stale runs: the top's run did not pass, the lane's layout has changed since its run, and the lane's run has no
# SPEF for the fast corner
stale=$case_dir/stale
mkdir -p "$stale"
cp -r "$assembly/pce_top" "$assembly/pce_lane" "$stale/"
report_json "$stale/pce_top" pce_top FAIL "$case_dir/layout/pce_top.def"
cp "$case_dir/layout/pce_lane.def" "$case_dir/layout/pce_lane_changed.def"
report_json "$stale/pce_lane" pce_lane PASS "$case_dir/layout/pce_lane_changed.def"
echo "# a cell moved after the run" >> "$case_dir/layout/pce_lane_changed.def"
rm "$stale/pce_lane/parasitics/fast_1p32V_m40C.spef"

# Missing outputs: the top's run has no netlist and the lane's no report
missing=$case_dir/missing
mkdir -p "$missing"
cp -r "$assembly/pce_top" "$assembly/pce_lane" "$missing/"
rm "$missing/pce_top/layout/final.v" "$missing/pce_lane/report.json"
