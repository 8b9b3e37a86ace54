// ============================================================================
// centroid_square.sv : shift-and-add squarer, one bit a cycle
// ============================================================================

module centroid_square (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [21:0] value,
    output logic        done,
    output logic [43:0] product
);

    logic        running;
    logic [4:0]  step;
    logic [21:0] multiplicand;
    logic [22:0] partial;

    assign partial = {1'b0, product[43:22]} + (product[0] ? {1'b0, multiplicand} : 23'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step    <= '0;
            done    <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                running <= 1'b1;
                step    <= '0;
            end else if (running) begin
                step <= step + 5'd1;
                if (step == 5'd21) begin
                    running <= 1'b0;
                    done    <= 1'b1;
                end
            end
        end
    end

    // The multiplier bits sit in the low half and leave it as the product enters
    always_ff @(posedge clk) begin
        if (start) begin
            multiplicand <= value;
            product      <= {22'd0, value};
        end else if (running) begin
            product <= {partial, product[21:1]};
        end
    end

endmodule
