// ============================================================================
// fit_root.sv : sequential integer square root, two bits a cycle
// ============================================================================

module fit_root (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [61:0] value,
    output logic [30:0] root,
    output logic        done
);

    logic [61:0] remaining;
    logic [31:0] remainder;
    logic [4:0]  count;
    logic        running;

    // Trial subtraction as carry select: the high half is formed for both
    // borrows of the low half, so no carry chain is longer than 18
    logic [33:0] partial;
    logic [33:0] trial;
    logic [17:0] low_difference;
    logic [17:0] high_difference;
    logic [17:0] high_borrowed;
    logic [17:0] difference;

    assign partial         = {remainder[31:0], remaining[61:60]};
    assign trial           = {1'b0, root, 2'b01};
    assign low_difference  = {1'b0, partial[16:0]} - {1'b0, trial[16:0]};
    assign high_difference = {1'b0, partial[33:17]} - {1'b0, trial[33:17]};
    assign high_borrowed   = {1'b0, partial[33:17]} - {1'b0, trial[33:17]} - 18'd1;
    assign difference      = low_difference[17] ? high_borrowed : high_difference;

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
                if (count == 5'd30) begin
                    running <= 1'b0;
                    done    <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            remaining <= value;
            remainder <= '0;
            root      <= '0;
        end else if (running) begin
            remaining <= remaining << 2;
            if (!difference[17]) begin
                remainder <= 32'({difference[16:0], low_difference[16:0]});
                root      <= {root[29:0], 1'b1};
            end else begin
                remainder <= 32'(partial);
                root      <= {root[29:0], 1'b0};
            end
        end
    end

endmodule
