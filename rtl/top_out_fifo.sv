// Output FIFO of 512 beats in four two-port SRAMs, a skid buffer and the output register.
// A beat from the packer goes straight to the output side while the SRAMs and the read
// pipeline are empty and there is room, and otherwise into the SRAMs. A read leaves its
// decision register, reaches the SRAM at the next edge and is registered from DOUT a cycle
// later, so the skid buffer holds 4 beats to cover that pipeline at full rate. out_ready
// reaches only the output register's load and the skid buffer's pointers, and the read
// decision sees the registered occupancy alone.
module top_out_fifo (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         w_write,
    input  logic         w_bypass,
    input  logic         w_last,
    input  logic [127:0] w_data,
    output logic [9:0]   sram_count,
    output logic         bypass_ok,
    output logic         out_valid,
    output logic         out_last,
    output logic [127:0] out_data,
    input  logic         out_ready
);

    localparam int ENTRIES = 512;
    localparam int SKID_DEPTH = 4;

    // SRAM pointers and occupancy
    logic [8:0]   write_addr;
    logic [8:0]   read_addr;
    logic         read_enable;
    logic         read_issue;
    logic         dout_valid;
    logic         dout_last;
    logic [127:0] dout;
    logic         held_valid;
    logic         held_last;
    logic [127:0] held_data;
    logic [2:0]   skid_count;
    logic [3:0]   outstanding;

    assign outstanding = {3'd0, out_valid} + {1'd0, skid_count} + {3'd0, read_enable} + {3'd0, dout_valid}
        + {3'd0, held_valid};
    assign read_issue = sram_count != 10'd0 && outstanding <= 4'(SKID_DEPTH);
    assign bypass_ok = sram_count == 10'd0 && !w_write && !read_enable && !dout_valid && !held_valid
        && {2'd0, out_valid} + skid_count + {2'd0, w_bypass} <= 3'(SKID_DEPTH);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_addr <= 9'd0;
            read_addr <= 9'd0;
            read_enable <= 1'b0;
            dout_valid <= 1'b0;
            sram_count <= 10'd0;
        end else begin
            if (w_write) begin
                write_addr <= write_addr + 9'd1;
            end
            if (read_enable) begin
                read_addr <= read_addr + 9'd1;
            end
            read_enable <= read_issue;
            dout_valid <= read_enable;
            sram_count <= sram_count + {9'd0, w_write} - {9'd0, read_issue};
        end
    end

    // FIFO memories, 32 bits of the beat each
    pce_sram_tp u_fifo0 (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .rdata        (dout[31:0]),
        .write_enable (w_write),
        .write_addr   (write_addr),
        .wdata        (w_data[31:0]),
        .mask         (32'hFFFFFFFF)
    );

    pce_sram_tp u_fifo1 (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .rdata        (dout[63:32]),
        .write_enable (w_write),
        .write_addr   (write_addr),
        .wdata        (w_data[63:32]),
        .mask         (32'hFFFFFFFF)
    );

    pce_sram_tp u_fifo2 (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .rdata        (dout[95:64]),
        .write_enable (w_write),
        .write_addr   (write_addr),
        .wdata        (w_data[95:64]),
        .mask         (32'hFFFFFFFF)
    );

    pce_sram_tp u_fifo3 (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .rdata        (dout[127:96]),
        .write_enable (w_write),
        .write_addr   (write_addr),
        .wdata        (w_data[127:96]),
        .mask         (32'hFFFFFFFF)
    );

    // Last-beat marks, one a FIFO entry, written and read beside the SRAMs
    logic [ENTRIES-1:0] last_mark;

    for (genvar group = 0; group < ENTRIES / 32; group++) begin : g_mark
        logic mark_clk;

        pce_clock_gate u_gate_mark (
            .clk       (clk),
            .enable    (w_write && write_addr[8:5] == 4'(group)),
            .scan_en   (scan_en),
            .gated_clk (mark_clk)
        );

        logic [31:0] group_marks;

        always_ff @(posedge mark_clk) begin
            for (int i = 0; i < 32; i++) begin
                if (write_addr[4:0] == 5'(i)) begin
                    group_marks[i] <= w_last;
                end
            end
        end

        assign last_mark[32*group +: 32] = group_marks;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dout_last <= 1'b0;
        end else if (read_enable) begin
            dout_last <= last_mark[read_addr];
        end
    end

    // Read register, loaded straight from DOUT
    logic held_clk;

    pce_clock_gate u_gate_read (
        .clk       (clk),
        .enable    (dout_valid),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_data <= dout;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_last <= 1'b0;
        end else begin
            held_valid <= dout_valid;
            held_last <= dout_last;
        end
    end

    // Beat arriving at the output side
    logic         incoming_valid;
    logic         incoming_last;
    logic [127:0] incoming_data;

    assign incoming_valid = held_valid || w_bypass;
    assign incoming_last = held_valid ? held_last : w_last;
    assign incoming_data = held_valid ? held_data : w_data;

    // Skid buffer
    // Its entries are written from registered state only; out_ready moves its pointers.
    logic [127:0] skid_data [SKID_DEPTH];
    logic         skid_last [SKID_DEPTH];
    logic [1:0]   skid_head;
    logic [1:0]   skid_tail;
    logic         output_load;
    logic         skid_pop;
    logic         skid_push;

    assign output_load = !out_valid || out_ready;
    assign skid_pop = output_load && skid_count != 3'd0;
    assign skid_push = incoming_valid && !(output_load && skid_count == 3'd0);

    for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
        logic skid_clk;

        pce_clock_gate u_gate_skid (
            .clk       (clk),
            .enable    (incoming_valid && skid_tail == 2'(i)),
            .scan_en   (scan_en),
            .gated_clk (skid_clk)
        );

        logic [127:0] entry_data;
        logic         entry_last;

        always_ff @(posedge skid_clk) begin
            entry_data <= incoming_data;
            entry_last <= incoming_last;
        end

        assign skid_data[i] = entry_data;
        assign skid_last[i] = entry_last;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_head <= 2'd0;
            skid_tail <= 2'd0;
            skid_count <= 3'd0;
        end else begin
            if (skid_pop) begin
                skid_head <= skid_head + 2'd1;
            end
            if (skid_push) begin
                skid_tail <= skid_tail + 2'd1;
            end
            skid_count <= skid_count + {2'd0, skid_push} - {2'd0, skid_pop};
        end
    end

    // Output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
        end else if (output_load) begin
            out_valid <= skid_count != 3'd0 || incoming_valid;
            out_last <= skid_count != 3'd0 ? skid_last[skid_head] : incoming_last;
        end
    end

    always_ff @(posedge clk) begin
        if (output_load) begin
            out_data <= skid_count != 3'd0 ? skid_data[skid_head] : incoming_data;
        end
    end

endmodule
