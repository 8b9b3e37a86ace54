// ============================================================================
// aru.sv : attitude registration unit, macro top level
// ============================================================================

module aru
    import aru_pkg::*;
(
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,

    input  logic        pix_valid,
    input  logic        pix_line_start,
    input  logic        pix_frame_start,
    input  logic [23:0] pix_data,

    input  logic        chain_in_valid,
    input  logic [39:0] chain_in_record,
    input  logic        chain_in_sync,
    input  logic [31:0] chain_in_time,
    output logic        chain_out_valid,
    output logic [39:0] chain_out_record,
    output logic        chain_out_sync,
    output logic [31:0] chain_out_time,

    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int CONFIG_BITS = $bits(pixel_config_t) + $bits(registration_config_t);
    localparam int STATUS_BITS = 181;

    // ------------------------------------------------------------------------
    // Resets and pixel input registers
    // ------------------------------------------------------------------------

    logic core_reset_n;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    logic pixel_reset_n;

    reset_release u_pixel_release (
        .clk       (core_clk),
        .rst_n_in  (core_reset_n),
        .test_mode (test_mode),
        .rst_n_out (pixel_reset_n)
    );

    logic        pixel_valid;
    logic        pixel_line_start;
    logic        pixel_frame_start;
    logic [23:0] pixel_data;

    always_ff @(posedge core_clk or negedge pixel_reset_n)
        if (!pixel_reset_n) begin
            pixel_valid       <= 1'b0;
            pixel_line_start  <= 1'b0;
            pixel_frame_start <= 1'b0;
        end else begin
            pixel_valid       <= pix_valid;
            pixel_line_start  <= pix_line_start;
            pixel_frame_start <= pix_frame_start;
        end

    always_ff @(posedge core_clk)
        pixel_data <= pix_data;

    // The flow stitches the scan chains
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Signals between units
    // ------------------------------------------------------------------------

    pixel_config_t        pixel_config;
    registration_config_t registration_config;

    // Front-end to merge and sequencer
    logic        token_valid;
    logic [1:0]  token_kind;
    logic [10:0] run_row;
    logic [10:0] run_start_x;
    logic [10:0] run_end_x;
    logic [23:0] run_sum;
    logic [33:0] run_moment;
    logic        frame_begin;
    logic        last_pixel;
    logic        frontend_busy;

    // Merge to centroid
    logic         close_valid;
    logic         close_ready;
    logic [1:0]   close_kind;
    logic [7:0]   close_label;
    logic [23:0]  close_sum;
    logic         record_request;
    logic [7:0]   record_label;
    logic         record_grant;
    logic         record_valid;
    logic [127:0] record_data;
    logic         release_valid;
    logic [7:0]   release_label;
    logic         runs_dropped;
    logic         clusters_dropped;
    logic         line_overrun;
    logic         merge_busy;

    // Centroid to vote, fit and sequencer
    logic        registration_idle;
    logic        registration_start;
    logic        registration_skipped;
    logic [5:0]  star_count;
    logic [7:0]  spot_count;
    logic        frame_parity;
    logic [5:0]  vectors_ready;
    logic        spot_dropped;
    logic        spots_complete;
    logic        centroid_busy;
    logic        uv_read_request;
    logic [7:0]  uv_read_address;
    logic        uv_read_grant;
    logic [63:0] uv_read_data;
    logic        spot_read_request;
    logic [7:0]  spot_read_address;
    logic        spot_read_grant;
    logic [63:0] spot_read_data;

    // Vote and fit
    logic        previous_valid;
    logic        vote_done;
    logic        vote_busy;
    logic        vote_uv_request;
    logic [7:0]  vote_uv_address;
    logic        cc_read_request;
    logic [8:0]  cc_read_address;
    logic [31:0] cc_read_data;
    logic        scan_done;
    logic        fit_done;
    logic [95:0] quaternion;
    logic [7:0]  match_count;
    logic [3:0]  result_code;
    logic        fit_busy;
    logic        fit_uv_request;
    logic [7:0]  fit_uv_address;
    logic [5:0]  registration_stars;
    logic        registration_parity;

    // Sequencer to chain
    logic [31:0] west_time;
    logic        packet_request;
    logic        packet_sent;
    logic [15:0] result_frame;
    logic [7:0]  result_spots;
    logic [7:0]  result_matches;
    logic [3:0]  result_code_held;
    logic [15:0] result_cycles;
    logic [31:0] result_time;
    logic [95:0] result_quaternion;

    // Crossings between core and fabric
    logic                  config_request;
    logic                  config_acknowledge;
    logic [CONFIG_BITS:0]  config_snapshot;
    logic                  status_request;
    logic                  status_acknowledge;
    logic [STATUS_BITS-1:0] status_data;
    logic                  spot_request;
    logic [9:0]            spot_select;
    logic                  spot_acknowledge;
    logic [23:0]           spot_data;
    logic                  spot_error;
    logic                  list_valid;

    // Host access from the slave to the register file
    logic        host_request;
    logic        host_write;
    logic [11:0] host_address;
    logic [31:0] host_write_data;
    logic        host_response;
    logic        host_error;
    logic [31:0] host_read_data;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic frontend_clk;
    logic merge_clk;
    logic centroid_clk;
    logic vote_clk;
    logic fit_clk;

    logic frontend_enable;
    logic merge_enable;
    logic centroid_enable;
    logic vote_enable;
    logic fit_enable;

    logic frontend_reset_n;
    logic merge_reset_n;
    logic centroid_reset_n;
    logic vote_reset_n;
    logic fit_reset_n;

    // Each gate stays open until its unit's stage has released, so the stage
    // gets the edge after the synchronizer's. A two-state simulation should
    // see the reset fall after time zero: a stage that starts released behind
    // a closed gate is otherwise never cleared.
    assign frontend_enable = frontend_busy | pixel_valid | ~frontend_reset_n;
    assign merge_enable    = merge_busy | token_valid | record_request | release_valid | ~merge_reset_n;
    assign centroid_enable = centroid_busy | close_valid | record_grant | record_valid | uv_read_request |
                             spot_read_request | ~centroid_reset_n;
    assign vote_enable     = vote_busy | registration_start | scan_done | cc_read_request | uv_read_grant |
                             ~vote_reset_n;
    assign fit_enable      = fit_busy | vote_done | uv_read_grant | ~fit_reset_n;

    clock_gate u_frontend_gate (
        .clk         (core_clk),
        .enable      (frontend_enable),
        .test_enable (scan_en),
        .gated_clk   (frontend_clk)
    );

    clock_gate u_merge_gate (
        .clk         (core_clk),
        .enable      (merge_enable),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    clock_gate u_centroid_gate (
        .clk         (core_clk),
        .enable      (centroid_enable),
        .test_enable (scan_en),
        .gated_clk   (centroid_clk)
    );

    clock_gate u_vote_gate (
        .clk         (core_clk),
        .enable      (vote_enable),
        .test_enable (scan_en),
        .gated_clk   (vote_clk)
    );

    clock_gate u_fit_gate (
        .clk         (core_clk),
        .enable      (fit_enable),
        .test_enable (scan_en),
        .gated_clk   (fit_clk)
    );

    // ------------------------------------------------------------------------
    // Release stages
    // ------------------------------------------------------------------------

    // A stage is placed in its unit's region, so the synchronizer drives nine
    // flops across the die and each stage's wide fanout stays local. A stage
    // on a gated clock sits at the depth of its loads, for removal at the
    // fast corner. Every stage releases one edge after the synchronizer.
    reset_release u_frontend_release (
        .clk       (frontend_clk),
        .rst_n_in  (core_reset_n),
        .test_mode (test_mode),
        .rst_n_out (frontend_reset_n)
    );

    reset_release u_merge_release (
        .clk       (merge_clk),
        .rst_n_in  (core_reset_n),
        .test_mode (test_mode),
        .rst_n_out (merge_reset_n)
    );

    reset_release u_centroid_release (
        .clk       (centroid_clk),
        .rst_n_in  (core_reset_n),
        .test_mode (test_mode),
        .rst_n_out (centroid_reset_n)
    );

    reset_release u_vote_release (
        .clk       (vote_clk),
        .rst_n_in  (core_reset_n),
        .test_mode (test_mode),
        .rst_n_out (vote_reset_n)
    );

    reset_release u_fit_release (
        .clk       (fit_clk),
        .rst_n_in  (core_reset_n),
        .test_mode (test_mode),
        .rst_n_out (fit_reset_n)
    );

    logic sequencer_reset_n;
    logic chain_reset_n;
    logic registers_reset_n;

    reset_release u_sequencer_release (
        .clk       (core_clk),
        .rst_n_in  (core_reset_n),
        .test_mode (test_mode),
        .rst_n_out (sequencer_reset_n)
    );

    reset_release u_chain_release (
        .clk       (core_clk),
        .rst_n_in  (core_reset_n),
        .test_mode (test_mode),
        .rst_n_out (chain_reset_n)
    );

    // The register file only synchronizes this level into the fabric domain
    reset_release u_registers_release (
        .clk       (core_clk),
        .rst_n_in  (core_reset_n),
        .test_mode (test_mode),
        .rst_n_out (registers_reset_n)
    );

    // ------------------------------------------------------------------------
    // Pixel side
    // ------------------------------------------------------------------------

    pixel_frontend u_frontend (
        .clk             (frontend_clk),
        .rst_n           (frontend_reset_n),
        .pix_valid       (pixel_valid),
        .pix_line_start  (pixel_line_start),
        .pix_frame_start (pixel_frame_start),
        .pix_data        (pixel_data),
        .pixel_config    (pixel_config),
        .token_valid     (token_valid),
        .token_kind      (token_kind),
        .run_row         (run_row),
        .run_start_x     (run_start_x),
        .run_end_x       (run_end_x),
        .run_sum         (run_sum),
        .run_moment      (run_moment),
        .frame_begin     (frame_begin),
        .last_pixel      (last_pixel),
        .busy            (frontend_busy)
    );

    cluster_merge u_merge (
        .clk              (merge_clk),
        .core_clk         (core_clk),
        .rst_n            (merge_reset_n),
        .test_enable      (scan_en),
        .token_valid      (token_valid),
        .token_kind       (token_kind),
        .run_row          (run_row),
        .run_start_x      (run_start_x),
        .run_end_x        (run_end_x),
        .run_sum          (run_sum),
        .run_moment       (run_moment),
        .close_valid      (close_valid),
        .close_ready      (close_ready),
        .close_kind       (close_kind),
        .close_label      (close_label),
        .close_sum        (close_sum),
        .record_request   (record_request),
        .record_label     (record_label),
        .record_grant     (record_grant),
        .record_valid     (record_valid),
        .record_data      (record_data),
        .release_valid    (release_valid),
        .release_label    (release_label),
        .runs_dropped     (runs_dropped),
        .clusters_dropped (clusters_dropped),
        .line_overrun     (line_overrun),
        .busy             (merge_busy)
    );

    // ------------------------------------------------------------------------
    // Registration
    // ------------------------------------------------------------------------

    // Vote and fit never read vectors at the same time
    assign uv_read_request = vote_uv_request | fit_uv_request;
    assign uv_read_address = vote_uv_request ? vote_uv_address : fit_uv_address;

    centroid_vectors u_centroid (
        .clk                  (centroid_clk),
        .rst_n                (centroid_reset_n),
        .close_valid          (close_valid),
        .close_ready          (close_ready),
        .close_kind           (close_kind),
        .close_label          (close_label),
        .close_sum            (close_sum),
        .record_request       (record_request),
        .record_label         (record_label),
        .record_grant         (record_grant),
        .record_valid         (record_valid),
        .record_data          (record_data),
        .release_valid        (release_valid),
        .release_label        (release_label),
        .registration_config  (registration_config),
        .registration_idle    (registration_idle),
        .registration_start   (registration_start),
        .registration_skipped (registration_skipped),
        .star_count           (star_count),
        .spot_count           (spot_count),
        .frame_parity         (frame_parity),
        .vectors_ready        (vectors_ready),
        .spot_dropped         (spot_dropped),
        .spots_complete       (spots_complete),
        .uv_read_request      (uv_read_request),
        .uv_read_address      (uv_read_address),
        .uv_read_grant        (uv_read_grant),
        .uv_read_data         (uv_read_data),
        .spot_read_request    (spot_read_request),
        .spot_read_address    (spot_read_address),
        .spot_read_grant      (spot_read_grant),
        .spot_read_data       (spot_read_data),
        .busy                 (centroid_busy)
    );

    pair_vote u_vote (
        .clk                 (vote_clk),
        .rst_n               (vote_reset_n),
        .registration_start  (registration_start),
        .star_count          (star_count),
        .frame_parity        (frame_parity),
        .previous_valid      (previous_valid),
        .vectors_ready       (vectors_ready),
        .registration_config (registration_config),
        .uv_read_request     (vote_uv_request),
        .uv_read_address     (vote_uv_address),
        .uv_read_grant       (uv_read_grant),
        .uv_read_data        (uv_read_data),
        .cc_read_request     (cc_read_request),
        .cc_read_address     (cc_read_address),
        .cc_read_data        (cc_read_data),
        .scan_done           (scan_done),
        .vote_done           (vote_done),
        .busy                (vote_busy)
    );

    attitude_fit u_fit (
        .clk                 (fit_clk),
        .rst_n               (fit_reset_n),
        .vote_done           (vote_done),
        .star_count          (registration_stars),
        .frame_parity        (registration_parity),
        .previous_valid      (previous_valid),
        .registration_config (registration_config),
        .cc_read_request     (cc_read_request),
        .cc_read_address     (cc_read_address),
        .cc_read_data        (cc_read_data),
        .uv_read_request     (fit_uv_request),
        .uv_read_address     (fit_uv_address),
        .uv_read_grant       (uv_read_grant),
        .uv_read_data        (uv_read_data),
        .scan_done           (scan_done),
        .fit_done            (fit_done),
        .quaternion          (quaternion),
        .match_count         (match_count),
        .result_code         (result_code),
        .busy                (fit_busy)
    );

    // ------------------------------------------------------------------------
    // Control and result chain
    // ------------------------------------------------------------------------

    frame_sequencer u_sequencer (
        .clk                  (core_clk),
        .rst_n                (sequencer_reset_n),
        .test_enable          (scan_en),
        .pix_valid            (pixel_valid),
        .pix_frame_start      (pixel_frame_start),
        .frame_begin          (frame_begin),
        .last_pixel           (last_pixel),
        .pixel_config         (pixel_config),
        .registration_config  (registration_config),
        .registration_idle    (registration_idle),
        .previous_valid       (previous_valid),
        .registration_start   (registration_start),
        .registration_skipped (registration_skipped),
        .star_count           (star_count),
        .spot_count           (spot_count),
        .frame_parity         (frame_parity),
        .spots_complete       (spots_complete),
        .vectors_ready        (vectors_ready),
        .vote_busy            (vote_busy),
        .registration_stars   (registration_stars),
        .registration_parity  (registration_parity),
        .fit_done             (fit_done),
        .quaternion           (quaternion),
        .match_count          (match_count),
        .result_code          (result_code),
        .runs_dropped         (runs_dropped),
        .clusters_dropped     (clusters_dropped),
        .spot_dropped         (spot_dropped),
        .west_time            (west_time),
        .packet_request       (packet_request),
        .packet_sent          (packet_sent),
        .result_frame         (result_frame),
        .result_spots         (result_spots),
        .result_matches       (result_matches),
        .result_code_held     (result_code_held),
        .result_cycles        (result_cycles),
        .result_time          (result_time),
        .result_quaternion    (result_quaternion),
        .config_request       (config_request),
        .config_acknowledge   (config_acknowledge),
        .config_snapshot      (config_snapshot),
        .status_request       (status_request),
        .status_acknowledge   (status_acknowledge),
        .status_data          (status_data),
        .spot_request         (spot_request),
        .spot_select          (spot_select),
        .spot_acknowledge     (spot_acknowledge),
        .spot_data            (spot_data),
        .spot_error           (spot_error),
        .list_valid           (list_valid),
        .spot_read_request    (spot_read_request),
        .spot_read_address    (spot_read_address),
        .spot_read_grant      (spot_read_grant),
        .spot_read_data       (spot_read_data)
    );

    result_chain u_chain (
        .clk               (core_clk),
        .rst_n             (chain_reset_n),
        .test_enable       (scan_en),
        .chain_in_valid    (chain_in_valid),
        .chain_in_record   (chain_in_record),
        .chain_in_sync     (chain_in_sync),
        .chain_in_time     (chain_in_time),
        .chain_out_valid   (chain_out_valid),
        .chain_out_record  (chain_out_record),
        .chain_out_sync    (chain_out_sync),
        .chain_out_time    (chain_out_time),
        .west_time         (west_time),
        .packet_request    (packet_request),
        .packet_sent       (packet_sent),
        .head_id           (registration_config.head_id),
        .frame_number      (result_frame),
        .spot_count        (result_spots),
        .match_count       (result_matches),
        .result_code       (result_code_held),
        .cycles            (result_cycles),
        .time_code         (result_time),
        .quaternion        (result_quaternion)
    );

    // ------------------------------------------------------------------------
    // Host interface
    // ------------------------------------------------------------------------

    ahb_slave u_ahb (
        .clk             (fabric_clk),
        .rst_n           (fabric_rst_n),
        .test_enable     (scan_en),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hwdata          (hwdata),
        .hready          (hready),
        .hrdata          (hrdata),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .request         (host_request),
        .request_write   (host_write),
        .request_address (host_address),
        .write_data      (host_write_data),
        .response        (host_response),
        .response_error  (host_error),
        .read_data       (host_read_data)
    );

    register_file u_registers (
        .clk                (fabric_clk),
        .rst_n              (fabric_rst_n),
        .test_enable        (scan_en),
        .test_mode          (test_mode),
        .core_reset_n       (registers_reset_n),
        .request            (host_request),
        .request_write      (host_write),
        .request_address    (host_address),
        .write_data         (host_write_data),
        .response           (host_response),
        .response_error     (host_error),
        .read_data          (host_read_data),
        .config_request     (config_request),
        .config_acknowledge (config_acknowledge),
        .config_snapshot    (config_snapshot),
        .status_request     (status_request),
        .status_acknowledge (status_acknowledge),
        .status_data        (status_data),
        .spot_request       (spot_request),
        .spot_select        (spot_select),
        .spot_acknowledge   (spot_acknowledge),
        .spot_data          (spot_data),
        .spot_error         (spot_error),
        .list_valid         (list_valid)
    );

endmodule
