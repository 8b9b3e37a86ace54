// ============================================================================
// centroid_root.sv : restoring integer square root, one bit a cycle
// ============================================================================

module centroid_root (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [45:0] radicand,
    output logic        done,
    output logic [22:0] root
);

    logic        running;
    logic [4:0]  step;
    logic [45:0] pairs;
    logic [24:0] remainder;

    logic [26:0] trial;
    logic [26:0] candidate;
    logic [26:0] difference;
    logic        fits;

    assign trial      = {remainder, pairs[45:44]};
    assign candidate  = {2'b0, root, 2'b01};
    assign difference = trial - candidate;
    assign fits       = ~difference[26];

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
                if (step == 5'd22) begin
                    running <= 1'b0;
                    done    <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            pairs     <= radicand;
            remainder <= '0;
            root      <= '0;
        end else if (running) begin
            pairs     <= {pairs[43:0], 2'b00};
            remainder <= fits ? difference[24:0] : trial[24:0];
            root      <= {root[21:0], fits};
        end
    end

endmodule
