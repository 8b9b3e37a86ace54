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
    logic [24:0] remainder [2];
    logic [20:0] bits      [2];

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
        logic [46:0]        rounded;
        logic [25:0]        trial;
        logic [25:0]        difference;
        logic               fits;

        assign dividend   = (lane == 0) ? dividend_x : dividend_y;
        assign rounded    = {negative[lane], remainder[lane], bits[lane]} + {23'd0, shared_divisor[24:1]};
        assign trial      = {remainder[lane], bits[lane][20]};
        assign difference = trial - {1'b0, shared_divisor};
        assign fits       = ~difference[25];

        // Half the divisor is added for rounding, then a negative dividend is
        // divided as its complement, so the quotient complement is the floor
        // quotient. Each takes a cycle of its own to keep the adder short.
        always_ff @(posedge clk) begin
            if (start) begin
                negative[lane]  <= dividend[46];
                remainder[lane] <= dividend[45:21];
                bits[lane]      <= dividend[20:0];
            end else if (rounding) begin
                {negative[lane], remainder[lane], bits[lane]} <= rounded;
            end else if (preparing) begin
                if (negative[lane]) begin
                    remainder[lane] <= ~remainder[lane];
                    bits[lane]      <= ~bits[lane];
                end
            end else if (running) begin
                if (first)
                    overflow[lane] <= remainder[lane] >= shared_divisor;
                remainder[lane] <= fits ? difference[24:0] : trial[24:0];
                bits[lane]      <= {bits[lane][19:0], fits};
            end
        end
    end

    // Saturated floor quotients
    always_comb begin
        logic [20:0] magnitude_x;
        logic [20:0] magnitude_y;
        magnitude_x = overflow[0] ? '1 : bits[0];
        magnitude_y = overflow[1] ? '1 : bits[1];
        quotient_x  = negative[0] ? ~{1'b0, magnitude_x} : {1'b0, magnitude_x};
        quotient_y  = negative[1] ? ~{1'b0, magnitude_y} : {1'b0, magnitude_y};
    end

endmodule
