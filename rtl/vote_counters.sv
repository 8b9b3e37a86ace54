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
    logic [3:0] pick_update;

    logic [31:0] result;
    logic [31:0] result_1;
    logic [31:0] result_2;

    logic [2:0]  match;
    logic [31:0] source;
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
        word_write   <= word_update;
    end

    // The forwarding priority is resolved a cycle early into one-hot picks
    always_ff @(posedge clk) begin
        pick_update[0] <= match_read[0];
        pick_update[1] <= !match_read[0] && match_read[1];
        pick_update[2] <= !match_read[0] && !match_read[1] && match_read[2];
        pick_update[3] <= match_read == 3'b000;
    end

    // Newest matching word, else the read data
    assign source = ({32{pick_update[0]}} & result) | ({32{pick_update[1]}} & result_1) |
                    ({32{pick_update[2]}} & result_2) | ({32{pick_update[3]}} & cc_read_data);

    // Increment with saturation at 255, every byte in parallel, one kept
    always_comb
        for (int k = 0; k < 4; k++)
            if (byte_update == 2'(k) && source[8 * k +: 8] != 8'd255)
                merged[8 * k +: 8] = source[8 * k +: 8] + 8'd1;
            else
                merged[8 * k +: 8] = source[8 * k +: 8];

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
