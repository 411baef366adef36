// Output FIFO of 512 beats in four two-port SRAMs, a skid buffer of five entries and the
// output register. Every beat takes the next skid entry in order when it is committed to the
// output side, a memory read as it is issued and a packer beat as it arrives, so the packer can
// bypass the memories again as soon as their last read is issued. Five entries cover the five
// cycles from a memory write to the output register, and a beat whose entry is at the head goes
// straight to the output register. out_ready reaches only that register's load and the skid
// pointers and flags.
module top_out_fifo (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         w_write,
    input  logic         w_bypass,
    input  logic         w_last,
    input  logic [127:0] w_data,
    input  logic [63:0]  bypass_low,
    output logic [9:0]   sram_count,
    output logic         bypass_ok,
    output logic         out_valid,
    output logic         out_last,
    output logic [127:0] out_data,
    input  logic         out_ready
);

    localparam int ENTRIES = 512;
    localparam int SKID_DEPTH = 5;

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
    logic [SKID_DEPTH-1:0] entries_used;
    logic [2:0]   skid_tail;
    logic [2:0]   read_slot;
    logic [2:0]   dout_slot;
    logic [2:0]   held_slot;

    // We let the next packer beat bypass once every beat left in the SRAMs has its read issued,
    // since their entries then come before its own, however many reads are still in flight.
    // entries_used counts the entries in use, in thermometer code (bit k set while more than k are).
    // A read and a bypass beat never take an entry in the same cycle.
    assign read_issue = sram_count != 10'd0 && !entries_used[SKID_DEPTH-1];
    assign bypass_ok = sram_count == {9'd0, read_issue} && !w_write
        && !entries_used[read_issue || w_bypass ? SKID_DEPTH - 2 : SKID_DEPTH - 1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_addr <= 9'd0;
            read_addr <= 9'd0;
            read_enable <= 1'b0;
            dout_valid <= 1'b0;
            read_slot <= 3'd0;
            dout_slot <= 3'd0;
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
            read_slot <= skid_tail;
            dout_slot <= read_slot;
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
            held_slot <= 3'd0;
        end else begin
            held_valid <= dout_valid;
            held_last <= dout_last;
            held_slot <= dout_slot;
        end
    end

    logic [127:0] bypass_data;

    assign bypass_data = {w_data[127:64], bypass_low};

    // Skid buffer
    // A read beat and a packer beat can arrive in one cycle, so each entry selects its own input,
    // from registered state only.
    logic [127:0]          skid_data [SKID_DEPTH];
    logic                  skid_last [SKID_DEPTH];
    logic [SKID_DEPTH-1:0] skid_filled;
    logic [2:0]            skid_head;
    logic [2:0]            head_next;
    logic [2:0]            tail_next;
    logic                  held_at_head;
    logic                  bypass_at_head;
    logic                  head_ready;
    logic                  output_load;
    logic                  skid_pop;
    logic                  skid_push;

    assign head_next = skid_head == 3'(SKID_DEPTH - 1) ? 3'd0 : skid_head + 3'd1;
    assign tail_next = skid_tail == 3'(SKID_DEPTH - 1) ? 3'd0 : skid_tail + 3'd1;
    assign held_at_head = held_valid && held_slot == skid_head;
    assign bypass_at_head = w_bypass && !entries_used[0];
    assign head_ready = skid_filled[skid_head] || held_at_head || bypass_at_head;
    assign output_load = !out_valid || out_ready;
    assign skid_pop = output_load && head_ready;
    assign skid_push = read_issue || w_bypass;

    // The count after this cycle's push comes from registered state, so out_ready only selects a shift of it.
    logic [SKID_DEPTH-1:0] used_kept;

    assign used_kept = skid_push ? {entries_used[SKID_DEPTH-2:0], 1'b1} : entries_used;

    for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
        logic held_here;
        logic bypass_here;
        logic skid_clk;

        assign held_here = held_valid && held_slot == 3'(i);
        assign bypass_here = w_bypass && skid_tail == 3'(i);

        pce_clock_gate u_gate_skid (
            .clk       (clk),
            .enable    (held_here || bypass_here),
            .scan_en   (scan_en),
            .gated_clk (skid_clk)
        );

        logic [127:0] entry_data;
        logic         entry_last;

        always_ff @(posedge skid_clk) begin
            entry_data <= held_here ? held_data : bypass_data;
            entry_last <= held_here ? held_last : w_last;
        end

        assign skid_data[i] = entry_data;
        assign skid_last[i] = entry_last;

        // A beat that goes straight to the output register leaves its entry empty.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                skid_filled[i] <= 1'b0;
            end else begin
                skid_filled[i] <= (skid_filled[i] || held_here || bypass_here) && !(skid_pop && skid_head == 3'(i));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_head <= 3'd0;
            skid_tail <= 3'd0;
            entries_used <= '0;
        end else begin
            if (skid_pop) begin
                skid_head <= head_next;
            end
            if (skid_push) begin
                skid_tail <= tail_next;
            end
            entries_used <= skid_pop ? {1'b0, used_kept[SKID_DEPTH-1:1]} : used_kept;
        end
    end

    // Output register
    logic         head_last;
    logic [127:0] head_data;

    assign head_last = skid_filled[skid_head] ? skid_last[skid_head] : held_at_head ? held_last : w_last;
    assign head_data = skid_filled[skid_head] ? skid_data[skid_head] : held_at_head ? held_data : bypass_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
        end else if (output_load) begin
            out_valid <= head_ready;
            out_last <= head_last;
        end
    end

    always_ff @(posedge clk) begin
        if (output_load) begin
            out_data <= head_data;
        end
    end

endmodule
