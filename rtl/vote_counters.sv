// ============================================================================
// vote_counters.sv : counter read, increment and write, one vote a cycle
// ============================================================================

module vote_counters (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        vote_valid,
    input  logic [10:0] vote_index,
    output logic        cc_read_enable,
    output logic [8:0]  cc_read_address,
    input  logic [31:0] cc_read_data,
    output logic        cc_write_enable,
    output logic [8:0]  cc_write_address,
    output logic [31:0] cc_write_data
);

    logic       valid_read;
    logic       valid_update;
    logic       valid_write;
    logic [8:0] word_read;
    logic [8:0] word_update;
    logic [8:0] word_write;
    logic [1:0] byte_read;
    logic [1:0] byte_update;
    logic [2:0] match_read;
    logic [2:0] match_update;

    logic [31:0] result;
    logic [31:0] result_1;
    logic [31:0] result_2;

    logic [2:0]  match;
    logic [31:0] source;
    logic [7:0]  count;
    logic [7:0]  count_next;
    logic [31:0] merged;

    // Read issue, compared with the votes one, two and three cycles ahead
    assign cc_read_enable  = vote_valid;
    assign cc_read_address = vote_index[10:2];

    assign match[0] = vote_valid && valid_read   && word_read   == vote_index[10:2];
    assign match[1] = vote_valid && valid_update && word_update == vote_index[10:2];
    assign match[2] = vote_valid && valid_write  && word_write  == vote_index[10:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_read   <= 1'b0;
            valid_update <= 1'b0;
            valid_write  <= 1'b0;
        end else begin
            valid_read   <= vote_valid;
            valid_update <= valid_read;
            valid_write  <= valid_update;
        end
    end

    always_ff @(posedge clk) begin
        word_read    <= vote_index[10:2];
        byte_read    <= vote_index[1:0];
        match_read   <= match;
        word_update  <= word_read;
        byte_update  <= byte_read;
        match_update <= match_read;
        word_write   <= word_update;
    end

    // Newest matching word, else the read data
    always_comb begin
        if (match_update[0])
            source = result;
        else if (match_update[1])
            source = result_1;
        else if (match_update[2])
            source = result_2;
        else
            source = cc_read_data;
    end

    // Increment with saturation at 255
    assign count      = source[8 * byte_update +: 8];
    assign count_next = (count == 8'd255) ? count : count + 8'd1;

    always_comb begin
        merged = source;
        case (byte_update)
            2'd0:    merged[7:0]   = count_next;
            2'd1:    merged[15:8]  = count_next;
            2'd2:    merged[23:16] = count_next;
            default: merged[31:24] = count_next;
        endcase
    end

    always_ff @(posedge clk) begin
        result   <= merged;
        result_1 <= result;
        result_2 <= result_1;
    end

    // Whole-word write three cycles after the read
    assign cc_write_enable  = valid_write;
    assign cc_write_address = word_write;
    assign cc_write_data    = result;

endmodule
