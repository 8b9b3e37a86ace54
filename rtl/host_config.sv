// ============================================================================
// host_config.sv : configuration registers and core snapshot
// ============================================================================

module host_config
    import aru_pkg::*;
#(
    parameter int CONFIG_BITS = $bits(pixel_config_t) + $bits(registration_config_t)
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,

    input  logic                 write_enable,
    input  logic [2:0]           write_index,
    input  logic [31:0]          write_data,
    input  logic                 commit_wait,
    output logic                 commit_done,
    output pixel_config_t        pixel_registers,
    output registration_config_t registration_registers,
    output logic                 snapshot_pending,

    input  logic                 config_request,
    output logic                 config_acknowledge,
    output logic [CONFIG_BITS:0] config_snapshot
);

    // ------------------------------------------------------------------------
    // Registers, each behind its own clock gate
    // ------------------------------------------------------------------------

    // The gates also open during reset, as in the sequencer

    logic [7:0]  register_clk;
    logic [11:0] width;
    logic [11:0] height;
    logic [11:0] threshold;
    logic [11:0] background;
    logic [19:0] center_x;
    logic [19:0] center_y;
    logic [21:0] focal_length;
    logic [15:0] angle_step;
    logic [5:0]  stars;
    logic [2:0]  head_id;

    for (genvar k = 0; k < 8; k++) begin : g_register_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      ((write_enable && write_index == 3'(k)) || !rst_n),
            .test_enable (test_enable),
            .gated_clk   (register_clk[k])
        );
    end

    always_ff @(posedge register_clk[0] or negedge rst_n)
        if (!rst_n) begin
            width  <= 12'h800;
            height <= 12'h800;
        end else begin
            width  <= {write_data[11:1], 1'b0};
            height <= write_data[27:16];
        end

    always_ff @(posedge register_clk[1] or negedge rst_n)
        if (!rst_n) begin
            threshold  <= 12'hFFF;
            background <= 12'h000;
        end else begin
            threshold  <= write_data[11:0];
            background <= write_data[27:16];
        end

    always_ff @(posedge register_clk[2] or negedge rst_n)
        if (!rst_n)
            center_x <= 20'h80000;
        else
            center_x <= write_data[19:0];

    always_ff @(posedge register_clk[3] or negedge rst_n)
        if (!rst_n)
            center_y <= 20'h80000;
        else
            center_y <= write_data[19:0];

    always_ff @(posedge register_clk[4] or negedge rst_n)
        if (!rst_n)
            focal_length <= 22'h200000;
        else
            focal_length <= write_data[21:0];

    always_ff @(posedge register_clk[5] or negedge rst_n)
        if (!rst_n)
            angle_step <= 16'h0020;
        else
            angle_step <= write_data[15:0];

    always_ff @(posedge register_clk[6] or negedge rst_n)
        if (!rst_n)
            stars <= 6'(MAX_STARS);
        else
            stars <= write_data[5:0];

    always_ff @(posedge register_clk[7] or negedge rst_n)
        if (!rst_n)
            head_id <= 3'd0;
        else
            head_id <= write_data[2:0];

    assign pixel_registers        = {width, height, threshold, background};
    assign registration_registers = {center_x, center_y, focal_length, angle_step, stars, head_id};

    // ------------------------------------------------------------------------
    // Snapshot and handshake
    // ------------------------------------------------------------------------

    logic                 request_sync;
    logic                 frozen;
    logic                 snapshot_valid;
    pixel_config_t        snapshot_pixel;
    registration_config_t snapshot_registration;
    logic [5:0]           stars_clamped;

    sync_2ff u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (config_request),
        .data_out (request_sync)
    );

    // The core samples the snapshot while its request is open, so a commit
    // waits until the handshake has returned to idle.
    assign frozen      = request_sync || config_acknowledge;
    assign commit_done = commit_wait && !frozen;

    always_comb begin
        if (stars < 6'd3)
            stars_clamped = 6'd3;
        else if (stars > 6'(MAX_STARS))
            stars_clamped = 6'(MAX_STARS);
        else
            stars_clamped = stars;
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            config_acknowledge <= 1'b0;
            snapshot_valid     <= 1'b0;
            snapshot_pending   <= 1'b0;
        end else begin
            config_acknowledge <= request_sync;
            if (commit_done) begin
                snapshot_valid   <= 1'b1;
                snapshot_pending <= 1'b1;
            end else if (request_sync && !config_acknowledge && snapshot_valid)
                snapshot_pending <= 1'b0;
        end

    // Snapshot data has no reset: a fabric reset clears only the valid bit, so
    // a core fetch in flight sees either the complete old set or no set.
    logic snapshot_clk;

    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (commit_done),
        .test_enable (test_enable),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        snapshot_pixel              <= pixel_registers;
        snapshot_registration       <= registration_registers;
        snapshot_registration.stars <= stars_clamped;
    end

    assign config_snapshot = {snapshot_valid, snapshot_registration, snapshot_pixel};

endmodule
