// ============================================================================
// host_spot.sv : spot-list read handshake, fabric side
// ============================================================================

module host_spot (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        start,
    input  logic [9:0]  select,
    input  logic        core_in_reset,
    output logic        done,
    output logic        error,
    output logic [23:0] data,

    output logic        spot_request,
    output logic [9:0]  spot_select,
    input  logic        spot_acknowledge,
    input  logic [23:0] spot_data,
    input  logic        spot_error
);

    logic acknowledge_sync;
    logic waiting;

    // Reset high, so a request after a fabric reset waits for a real low acknowledge
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (spot_acknowledge),
        .data_out (acknowledge_sync)
    );


    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            waiting      <= 1'b0;
            spot_request <= 1'b0;
            done         <= 1'b0;
            error        <= 1'b0;
        end else begin
            done <= 1'b0;

            if (start)
                waiting <= 1'b1;

            if (waiting && !spot_request && !acknowledge_sync && !core_in_reset)
                spot_request <= 1'b1;

            // A core reset ends the access with ERROR; the request drops so
            // that the core starts clean after its release.
            if (waiting && core_in_reset) begin
                waiting      <= 1'b0;
                spot_request <= 1'b0;
                done         <= 1'b1;
                error        <= 1'b1;
            end else if (spot_request && acknowledge_sync) begin
                waiting      <= 1'b0;
                spot_request <= 1'b0;
                done         <= 1'b1;
                error        <= spot_error;
            end
        end

    always_ff @(posedge clk)
        if (start)
            spot_select <= select;

    logic data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (spot_request && acknowledge_sync),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk)
        data <= spot_data;

endmodule
