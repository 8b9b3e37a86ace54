// ============================================================================
// vote_divide.sv : angle bin by restoring division
// ============================================================================

module vote_divide (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [18:0] distance,
    input  logic [15:0] angle_step,
    output logic        last_step,
    output logic [7:0]  bin,
    output logic        binned
);

    logic [2:0]  count;
    logic        running;
    logic [18:0] remainder;
    logic [22:0] divisor;

    logic [18:0] remainder_in;
    logic [22:0] divisor_in;
    logic [23:0] trial;

    // Step count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            count   <= 3'd0;
        end else if (start) begin
            running <= 1'b1;
            count   <= 3'd1;
        end else if (running) begin
            running <= count != 3'd7;
            count   <= count + 3'd1;
        end
    end

    assign last_step = running && count == 3'd7;

    // The step is copied next to the divider, because it comes from the
    // registration configuration far away and is stable long before a vote
    logic [15:0] step;

    always_ff @(posedge clk)
        step <= angle_step;

    // One quotient bit a cycle, most significant first. The first trial has
    // its own subtractor, so start selects a result rather than an operand.
    logic [23:0] first_trial;
    logic [23:0] next_trial;

    assign first_trial  = {5'd0, distance} - {1'b0, step, 7'd0};
    assign next_trial   = {5'd0, remainder} - {1'b0, divisor};
    assign trial        = start ? first_trial : next_trial;
    assign remainder_in = start ? distance : remainder;
    assign divisor_in   = start ? {step, 7'd0} : divisor;

    always_ff @(posedge clk) begin
        if (start || running) begin
            divisor <= divisor_in >> 1;
            bin     <= {bin[6:0], ~trial[23]};
            if (!trial[23])
                remainder <= trial[18:0];
            else
                remainder <= remainder_in;
        end
    end

    // A distance of 256 steps or more has no bin
    always_ff @(posedge clk) begin
        if (start)
            binned <= step != 16'd0 && {5'd0, distance} < {step, 8'd0};
    end

endmodule
