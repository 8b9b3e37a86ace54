// ============================================================================
// fit_multiplier.sv : two-stage 31 x 19 signed multiplier
// ============================================================================

module fit_multiplier (
    input  logic               clk,
    input  logic signed [30:0] a,
    input  logic signed [18:0] b,
    output logic signed [49:0] product
);

    // Partial products on the low ten and high nine bits of b
    logic signed [41:0] partial_low;
    logic signed [39:0] partial_high;

    always_ff @(posedge clk) begin
        partial_low  <= a * $signed({1'b0, b[9:0]});
        partial_high <= a * $signed(b[18:10]);
    end

    // Sum
    always_ff @(posedge clk)
        product <= 50'(partial_low) + (50'(partial_high) <<< 10);

endmodule
