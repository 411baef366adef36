// CRC-32 of zlib (reflected polynomial 0xEDB88320) over one 128-bit beat a cycle.
// Each beat is taken as 16 bytes with bits [7:0] first, so bit 0 of the beat enters first.
// The bit-serial update is unrolled at elaboration into one mask per state bit over the
// 32 state bits and 128 data bits, and each next state bit is the XOR of its masked inputs,
// a balanced tree of about eight levels.
module top_crc32 (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic         update,
    input  logic [127:0] data,
    output logic [31:0]  crc
);

    localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
    localparam int INPUTS = 160;

    typedef logic [INPUTS-1:0] term_mask_t;
    typedef term_mask_t [31:0] crc_matrix_t;

    // Inputs 0 to 31 are the state bits, 32 to 159 the data bits.
    function automatic crc_matrix_t crc_matrix();
        crc_matrix_t state;
        term_mask_t feedback;
        for (int i = 0; i < 32; i++) begin
            state[i] = term_mask_t'(1) << i;
        end
        for (int bit_index = 0; bit_index < 128; bit_index++) begin
            feedback = state[0] ^ (term_mask_t'(1) << (32 + bit_index));
            for (int i = 0; i < 31; i++) begin
                state[i] = state[i + 1] ^ (POLYNOMIAL[i] ? feedback : '0);
            end
            state[31] = POLYNOMIAL[31] ? feedback : '0;
        end
        return state;
    endfunction

    localparam crc_matrix_t MATRIX = crc_matrix();

    logic [31:0]       state;
    logic [31:0]       state_in;
    logic [INPUTS-1:0] terms;
    logic [31:0]       state_next;

    assign state_in = start ? 32'hFFFFFFFF : state;
    assign terms = {data, state_in};

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            state_next[i] = ^(terms & MATRIX[i]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= 32'hFFFFFFFF;
        end else if (start || update) begin
            state <= state_next;
        end
    end

    assign crc = ~state;

endmodule
