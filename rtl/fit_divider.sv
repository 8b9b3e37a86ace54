// ============================================================================
// fit_divider.sv : quaternion component by the column norm
// ============================================================================

module fit_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [30:0] numerator,
    input  logic [30:0] divisor,
    output logic [23:0] quotient,
    output logic        done
);

    // Restoring division of numerator * 2^23 by divisor, 24 quotient bits. The
    // numerator never exceeds the divisor.
    logic [31:0] remainder;
    logic [23:0] bits;
    logic [4:0]  count;
    logic        running;

    // Trial subtraction as carry select: the high half is formed for both
    // borrows of the low half, so no carry chain is longer than 17
    logic [16:0] low_difference;
    logic [16:0] high_difference;
    logic [16:0] high_borrowed;
    logic [16:0] difference;
    logic        fits;

    assign low_difference  = {1'b0, remainder[15:0]} - {1'b0, divisor[15:0]};
    assign high_difference = {1'b0, remainder[31:16]} - {2'b00, divisor[30:16]};
    assign high_borrowed   = {1'b0, remainder[31:16]} - {2'b00, divisor[30:16]} - 17'd1;
    assign difference      = low_difference[16] ? high_borrowed : high_difference;
    assign fits            = !difference[16];
    assign quotient        = bits;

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
            remainder <= (fits ? {difference[15:0], low_difference[15:0]} : remainder) << 1;
        end
    end

endmodule
