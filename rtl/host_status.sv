// ============================================================================
// host_status.sv : status copy from the core and read shadow
// ============================================================================

module host_status #(
    parameter int STATUS_BITS = 181
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,

    input  logic                   status_request,
    output logic                   status_acknowledge,
    input  logic [STATUS_BITS-1:0] status_data,

    input  logic                   shadow_load,
    output logic                   result_valid,
    output logic                   copied,
    output logic [STATUS_BITS-1:0] status,
    output logic [71:0]            quaternion_shadow,
    output logic [15:0]            counts_shadow
);

    logic request_sync;

    sync_2ff u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (status_request),
        .data_out (request_sync)
    );

    logic copy;
    logic copy_clk;
    logic shadow_clk;

    assign copy   = request_sync && !status_acknowledge;
    assign copied = copy;

    clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (copy || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (copy_clk)
    );

    clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (shadow_load || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (shadow_clk)
    );

    // Copy on the rising request; the core holds the data until acknowledged
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            status_acknowledge <= 1'b0;
            result_valid       <= 1'b0;
        end else begin
            status_acknowledge <= request_sync;
            if (copy)
                result_valid <= 1'b1;
        end

    always_ff @(posedge copy_clk or negedge rst_n)
        if (!rst_n)
            status <= '0;
        else
            status <= status_data;

    // QUAT0 read shadow: q1 to q3 and both counts
    always_ff @(posedge shadow_clk or negedge rst_n)
        if (!rst_n) begin
            quaternion_shadow <= 72'd0;
            counts_shadow     <= 16'd0;
        end else begin
            quaternion_shadow <= status[95:24];
            counts_shadow     <= status[127:112];
        end

endmodule
