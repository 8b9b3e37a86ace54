// ============================================================================
// fit_divider.sv : quaternion component by the column norm
// ============================================================================

module fit_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [30:0] numerator,
    input  logic [30:0] divisor,
    output logic [22:0] quotient,
    output logic        done
);

    // Restoring division of numerator * 2^23 by divisor, 24 quotient bits, then
    // rounded to 23 bits. The numerator never exceeds the divisor.
    logic [31:0] remainder;
    logic [23:0] bits;
    logic [4:0]  count;
    logic        running;

    logic [31:0] difference;
    logic        fits;

    assign difference = remainder - {1'b0, divisor};
    assign fits       = remainder >= {1'b0, divisor};
    assign quotient   = 23'((25'(bits) + 25'd1) >> 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            done    <= 1'b0;
            count   <= '0;
        end else begin
            done <= 1'b0;
            if (start) begin
                running <= 1'b1;
                count   <= '0;
            end else if (running) begin
                count <= count + 5'd1;
                if (count == 5'd23) begin
                    running <= 1'b0;
                    done    <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            remainder <= {1'b0, numerator};
            bits      <= '0;
        end else if (running) begin
            bits      <= {bits[22:0], fits};
            remainder <= (fits ? difference : remainder) << 1;
        end
    end

endmodule
