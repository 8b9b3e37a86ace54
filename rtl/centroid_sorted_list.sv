// ============================================================================
// centroid_sorted_list.sv : live list of the brightest spots of a frame
// ============================================================================

module centroid_sorted_list #(
    parameter int DEPTH = aru_pkg::MAX_STARS
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        evaluate,
    input  logic        insert,
    input  logic [23:0] key_brightness,
    input  logic [23:0] insert_brightness,
    input  logic [6:0]  key_spot,
    input  logic [6:0]  insert_spot,
    output logic        accepts,
    output logic [6:0]  last_spot,
    output logic [6:0]  next_last_spot,
    output logic [6:0]  spots [DEPTH]
);

    logic             valid      [DEPTH];
    logic [23:0]      brightness [DEPTH];
    logic [DEPTH-1:0] ranks_below;
    logic [DEPTH-1:0] below;

    // An entry ranks below a key with higher brightness, or with equal
    // brightness and a lower spot number. Empty entries rank below every key.
    for (genvar i = 0; i < DEPTH; i++) begin : g_compare
        assign ranks_below[i] = ~valid[i] | ({key_brightness, ~key_spot} > {brightness[i], ~spots[i]});
    end

    // The comparison is registered, so an insert uses the flags of the
    // evaluation just before it. Nothing else changes the list in between.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            below <= '0;
        else if (evaluate)
            below <= ranks_below;
    end

    // An insert always reaches the last entry, which then takes the entry
    // above it or the new spot
    assign accepts        = below[DEPTH-1];
    assign last_spot      = spots[DEPTH-1];
    assign next_last_spot = below[DEPTH-2] ? spots[DEPTH-2] : insert_spot;

    // Entries from the insertion point on move down by one, the last drops out
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        upper_below;
        logic        upper_valid;
        logic [23:0] upper_brightness;
        logic [6:0]  upper_spot;

        if (i == 0) begin : g_head
            assign upper_below      = 1'b0;
            assign upper_valid      = 1'b1;
            assign upper_brightness = insert_brightness;
            assign upper_spot       = insert_spot;
        end else begin : g_body
            assign upper_below      = below[i-1];
            assign upper_valid      = valid[i-1];
            assign upper_brightness = brightness[i-1];
            assign upper_spot       = spots[i-1];
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n)
                valid[i] <= 1'b0;
            else if (clear)
                valid[i] <= 1'b0;
            else if (insert && below[i])
                valid[i] <= upper_below ? upper_valid : 1'b1;
        end

        always_ff @(posedge clk) begin
            if (insert && below[i]) begin
                brightness[i] <= upper_below ? upper_brightness : insert_brightness;
                spots[i]      <= upper_below ? upper_spot : insert_spot;
            end
        end
    end

endmodule
