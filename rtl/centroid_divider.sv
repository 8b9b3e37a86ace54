// ============================================================================
// centroid_divider.sv : two-lane restoring divider over a shared divisor
// ============================================================================

module centroid_divider (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [46:0] dividend_x,
    input  logic signed [46:0] dividend_y,
    input  logic [24:0]        divisor,
    output logic               done,
    output logic signed [21:0] quotient_x,
    output logic signed [21:0] quotient_y
);

    logic        rounding;
    logic        preparing;
    logic        running;
    logic        first;
    logic [4:0]  step;
    logic [24:0] shared_divisor;

    logic [1:0]  negative;
    logic [1:0]  overflow;
    logic [1:0]  carry;
    logic [1:0]  partial_sign;
    logic [24:0] remainder [2];
    logic [20:0] bits      [2];
    logic [21:0] final_quotient [2];
    logic        last_step;

    assign last_step = running & (step == 5'd20);

    // Step counter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rounding  <= 1'b0;
            preparing <= 1'b0;
            running   <= 1'b0;
            first     <= 1'b0;
            step      <= '0;
            done      <= 1'b0;
        end else begin
            done      <= 1'b0;
            rounding  <= start;
            preparing <= rounding;
            if (preparing) begin
                running <= 1'b1;
                first   <= 1'b1;
                step    <= '0;
            end else if (running) begin
                first <= 1'b0;
                step  <= step + 5'd1;
                if (step == 5'd20) begin
                    running <= 1'b0;
                    done    <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk)
        if (start)
            shared_divisor <= divisor;

    // Lanes
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        logic signed [46:0] dividend;
        logic [24:0]        low_sum;
        logic [21:0]        high_sum;
        logic [26:0]        trial;
        logic [26:0]        addend;
        logic [27:0]        partial;
        logic               fits;

        assign dividend   = (lane == 0) ? dividend_x : dividend_y;
        assign low_sum    = {1'b0, remainder[lane][2:0], bits[lane]} + {1'b0, shared_divisor[24:1]};
        assign high_sum   = remainder[lane][24:3] + 22'(carry[lane]);

        // Non-restoring steps: a negative partial remainder adds the
        // divisor back in the next step instead of being restored, so no
        // select follows the adder. The signs give the restoring quotient bits.
        // A subtraction adds the complement, and its carry-in enters through
        // an extra low bit that is 1 on both operands.
        assign trial   = {partial_sign[lane], remainder[lane], bits[lane][20]};
        assign addend  = partial_sign[lane] ? {2'b0, shared_divisor} : ~{2'b0, shared_divisor};
        assign partial = {trial, 1'b1} + {addend, ~partial_sign[lane]};
        assign fits    = ~partial[26];

        assign final_quotient[lane] = {1'b0, overflow[lane] ? 21'h1FFFFF : {bits[lane][19:0], fits}} ^
                                      {22{negative[lane]}};

        // Half the divisor is added for rounding, then a negative dividend is
        // divided as its complement, so the quotient complement is the floor
        // quotient. The rounding carry crosses into the upper 22 bits in the
        // second cycle, together with the complement, to keep each adder short.
        // The sign of the sum is settled in the first cycle already, because
        // the carry reaches it only through upper bits that are all ones.
        always_ff @(posedge clk) begin
            if (start) begin
                negative[lane]  <= dividend[46];
                remainder[lane] <= dividend[45:21];
                bits[lane]      <= dividend[20:0];
            end else if (rounding) begin
                {carry[lane], remainder[lane][2:0], bits[lane]} <= low_sum;
                negative[lane] <= negative[lane] ^ (low_sum[24] & (&remainder[lane][24:3]));
            end else if (preparing) begin
                partial_sign[lane] <= 1'b0;
                remainder[lane]    <= {high_sum, remainder[lane][2:0]} ^ {25{negative[lane]}};
                bits[lane]         <= bits[lane] ^ {21{negative[lane]}};
            end else if (running) begin
                if (first)
                    overflow[lane] <= remainder[lane] >= shared_divisor;
                partial_sign[lane] <= partial[26];
                remainder[lane]    <= partial[25:1];
                bits[lane]         <= {bits[lane][19:0], fits};
            end
        end
    end

    // Saturated floor quotients, registered with the last quotient bit so
    // that the centroid clamp starts from a register
    always_ff @(posedge clk) begin
        if (last_step) begin
            quotient_x <= final_quotient[0];
            quotient_y <= final_quotient[1];
        end
    end

endmodule
