// ============================================================================
// vote_dot.sv : pair dot product and angle distance
// ============================================================================

module vote_dot (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [56:0] vector_a,
    input  logic [56:0] vector_b,
    output logic [18:0] distance,
    output logic        distance_valid
);

    logic       running;
    logic [3:0] index;

    logic [3:0] term;
    logic [1:0] component;
    logic [1:0] digit;

    logic        [18:0] operand_select;
    logic        [18:0] multiplier;
    logic        [5:0]  digit_select;
    logic signed [18:0] operand;
    logic signed [5:0]  digit_value;
    logic               operand_first;
    logic               operand_shift;

    logic signed [24:0] partial;
    logic               partial_first;
    logic               partial_shift;
    logic signed [26:0] sum;
    logic signed [26:0] sum_base;
    logic signed [24:0] rounded;
    logic [18:0]        difference;

    // Term count: twelve partial products, then the sum and the distance
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running        <= 1'b0;
            index          <= 4'd0;
            distance_valid <= 1'b0;
        end else begin
            distance_valid <= running && index == 4'd14;
            if (start) begin
                running <= 1'b1;
                index   <= 4'd1;
            end else if (running) begin
                running <= index != 4'd14;
                index   <= index + 4'd1;
            end
        end
    end

    // Term k multiplies component k mod 3 of vector a by digit k div 3 of the
    // same component of vector b, least significant digit first
    assign term = start ? 4'd0 : index;

    always_comb begin
        case (term)
            4'd0, 4'd3, 4'd6, 4'd9:  component = 2'd0;
            4'd1, 4'd4, 4'd7, 4'd10: component = 2'd1;
            default:                 component = 2'd2;
        endcase
        if (term < 4'd3)
            digit = 2'd0;
        else if (term < 4'd6)
            digit = 2'd1;
        else if (term < 4'd9)
            digit = 2'd2;
        else
            digit = 2'd3;
    end

    always_comb begin
        case (component)
            2'd0: begin
                operand_select = vector_a[18:0];
                multiplier     = vector_b[18:0];
            end
            2'd1: begin
                operand_select = vector_a[37:19];
                multiplier     = vector_b[37:19];
            end
            default: begin
                operand_select = vector_a[56:38];
                multiplier     = vector_b[56:38];
            end
        endcase
        case (digit)
            2'd3:    digit_select = {{2{multiplier[18]}}, multiplier[18:15]};
            2'd2:    digit_select = {1'b0, multiplier[14:10]};
            2'd1:    digit_select = {1'b0, multiplier[9:5]};
            default: digit_select = {1'b0, multiplier[4:0]};
        endcase
    end

    // Selected operands are registered so that the multiply starts at a flop
    always_ff @(posedge clk) begin
        operand       <= operand_select;
        digit_value   <= digit_select;
        operand_first <= term == 4'd0;
        operand_shift <= component == 2'd0;
    end

    always_ff @(posedge clk) begin
        partial       <= operand * digit_value;
        partial_first <= operand_first;
        partial_shift <= operand_shift;
    end

    // Sum over the digits. The low five bits are dropped at each new digit, which
    // keeps the adder at 27 bits and leaves floor((dot + 2^16) / 2^15) at the end.
    always_comb begin
        if (partial_first)
            sum_base = 27'sd65536;
        else if (partial_shift)
            sum_base = sum >>> 5;
        else
            sum_base = sum;
    end

    always_ff @(posedge clk)
        sum <= sum_base + 27'(partial);

    // Round, clamp to [-1, +1] and take the distance from +1
    assign rounded = 25'(sum >>> 2);

    // The difference is formed beside the clamp tests, which only pick it
    assign difference = 19'(20'sd131072 - 20'($signed(rounded[18:0])));

    always_ff @(posedge clk)
        if (rounded > 25'sd131072)
            distance <= 19'd0;
        else if (rounded < -25'sd131072)
            distance <= 19'd262144;
        else
            distance <= difference;

endmodule
