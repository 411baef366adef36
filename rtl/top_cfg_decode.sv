// Configuration packet decoder on lane 0's aligned words.
// A header, an address word and the write data arrive as configuration words, with idle
// cycles allowed between them. Each write data word and each read packet leaves as one
// request a cycle after its word, and a status packet leaves as a status request. A pixel
// word on lane 0 before a packet is complete, a bad address word, operation 3 and a read
// of more than 8 words end the packet in error.
module top_cfg_decode (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        word_valid,
    input  logic [15:0] word,
    input  logic        pixel_word,
    output logic        request_valid,
    output logic        request_read,
    output logic [1:0]  request_lane,
    output logic [13:0] request_addr,
    output logic [15:0] request_data,
    output logic        status_request,
    output logic        packet_error,
    output logic [15:0] packets_completed,
    output logic [15:0] packets_failed
);

    localparam logic [1:0] OP_WRITE = 2'd0;
    localparam logic [1:0] OP_READ = 2'd1;
    localparam logic [1:0] OP_STATUS = 2'd2;
    localparam logic [1:0] OP_NONE = 2'd3;
    localparam int READ_LIMIT = 7;

    typedef enum logic [1:0] {
        WAIT_HEADER,
        WAIT_ADDRESS,
        WAIT_DATA
    } state_t;

    state_t      state;
    state_t      state_next;
    logic        packet_read;
    logic [1:0]  packet_lane;
    logic [11:0] words_left;
    logic [13:0] packet_addr;

    logic        header_word;
    logic        address_word;
    logic        data_word;
    logic        interrupted;
    logic        error_now;
    logic        complete_now;
    logic        push_now;

    assign header_word = word_valid && state == WAIT_HEADER;
    assign address_word = word_valid && state == WAIT_ADDRESS;
    assign data_word = word_valid && state == WAIT_DATA;
    assign interrupted = pixel_word && state != WAIT_HEADER;

    always_comb begin
        state_next = state;
        error_now = 1'b0;
        complete_now = 1'b0;
        push_now = 1'b0;

        if (interrupted) begin
            state_next = WAIT_HEADER;
            error_now = 1'b1;
        end

        if (header_word) begin
            case (word[15:14])
                OP_WRITE: state_next = WAIT_ADDRESS;
                OP_READ: begin
                    if (word[11:0] > 12'(READ_LIMIT)) begin
                        error_now = 1'b1;
                    end else begin
                        state_next = WAIT_ADDRESS;
                    end
                end
                OP_STATUS: complete_now = 1'b1;
                OP_NONE: error_now = 1'b1;
                default: error_now = 1'b1;
            endcase
        end

        if (address_word) begin
            if (word[15:14] != 2'd0) begin
                state_next = WAIT_HEADER;
                error_now = 1'b1;
            end else if (packet_read) begin
                state_next = WAIT_HEADER;
                complete_now = 1'b1;
                push_now = 1'b1;
            end else begin
                state_next = WAIT_DATA;
            end
        end

        if (data_word) begin
            push_now = 1'b1;
            if (words_left == 12'd0) begin
                state_next = WAIT_HEADER;
                complete_now = 1'b1;
            end
        end
    end

    // Packet state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= WAIT_HEADER;
            packet_read <= 1'b0;
            packet_lane <= 2'd0;
            words_left <= 12'd0;
            packet_addr <= 14'd0;
        end else begin
            state <= state_next;
            if (header_word) begin
                packet_read <= word[15:14] == OP_READ;
                packet_lane <= word[13:12];
                words_left <= word[11:0];
            end
            if (address_word) begin
                packet_addr <= word[13:0];
            end
            if (data_word) begin
                packet_addr <= packet_addr + 14'd1;
                words_left <= words_left - 12'd1;
            end
        end
    end

    // Request register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_read <= 1'b0;
            status_request <= 1'b0;
            packet_error <= 1'b0;
            packets_completed <= 16'd0;
            packets_failed <= 16'd0;
        end else begin
            request_valid <= push_now;
            request_read <= address_word;
            status_request <= header_word && word[15:14] == OP_STATUS;
            packet_error <= error_now;
            if (complete_now) begin
                packets_completed <= packets_completed + 16'd1;
            end
            if (error_now) begin
                packets_failed <= packets_failed + 16'd1;
            end
        end
    end

    // A read request carries its word count in the data field.
    always_ff @(posedge clk) begin
        if (push_now) begin
            request_lane <= packet_lane;
            request_addr <= address_word ? word[13:0] : packet_addr;
            request_data <= address_word ? {13'd0, words_left[2:0]} : word;
        end
    end

endmodule
