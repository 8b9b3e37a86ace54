// ============================================================================
// frame_sequencer.sv : frame phases, configuration and status crossings
// ============================================================================

module frame_sequencer
    import aru_pkg::*;
#(
    parameter int CONFIG_BITS = $bits(pixel_config_t) + $bits(registration_config_t),
    parameter int STATUS_BITS = 181
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,

    input  logic                 pix_valid,
    input  logic                 pix_frame_start,
    input  logic                 frame_begin,
    input  logic                 last_pixel,
    output pixel_config_t        pixel_config,
    output registration_config_t registration_config,

    output logic                 registration_idle,
    output logic                 previous_valid,
    input  logic                 registration_start,
    input  logic                 registration_skipped,
    input  logic [5:0]           star_count,
    input  logic [7:0]           spot_count,
    input  logic                 frame_parity,
    input  logic                 spots_complete,
    input  logic [5:0]           vectors_ready,
    input  logic                 vote_busy,
    output logic [5:0]           registration_stars,
    output logic                 registration_parity,
    input  logic                 fit_done,
    input  logic [95:0]          quaternion,
    input  logic [7:0]           match_count,
    input  logic [3:0]           result_code,
    input  logic                 runs_dropped,
    input  logic                 clusters_dropped,
    input  logic                 spot_dropped,

    input  logic [31:0]          west_time,
    output logic                 packet_request,
    input  logic                 packet_sent,
    output logic [15:0]          result_frame,
    output logic [7:0]           result_spots,
    output logic [7:0]           result_matches,
    output logic [3:0]           result_code_held,
    output logic [15:0]          result_cycles,
    output logic [31:0]          result_time,
    output logic [95:0]          result_quaternion,

    output logic                 config_request,
    input  logic                 config_acknowledge,
    input  logic [CONFIG_BITS:0] config_snapshot,
    output logic                 status_request,
    input  logic                 status_acknowledge,
    output logic [STATUS_BITS-1:0] status_data,
    input  logic                 spot_request,
    input  logic [9:0]           spot_select,
    output logic                 spot_acknowledge,
    output logic [23:0]          spot_data,
    output logic                 spot_error,
    output logic                 list_valid,

    output logic                 spot_read_request,
    output logic [7:0]           spot_read_address,
    input  logic                 spot_read_grant,
    input  logic [63:0]          spot_read_data
);

    localparam int PIXEL_BITS = $bits(pixel_config_t);

    // Reset values of the register map, fields in declaration order
    localparam pixel_config_t PIXEL_RESET = {12'h800, 12'h800, 12'hFFF, 12'h000};

    localparam registration_config_t REGISTRATION_RESET = {20'h80000, 20'h80000, 22'h200000, 16'h0020,
                                                           6'(MAX_STARS), 3'd0};

    // ------------------------------------------------------------------------
    // Configuration fetch
    // ------------------------------------------------------------------------

    logic                 config_acknowledge_sync;
    logic                 fetch_wanted;
    logic                 frame_start;
    logic                 staged;
    pixel_config_t        staged_pixel;
    registration_config_t staged_registration;
    pixel_config_t        active_pixel;
    registration_config_t active_registration;

    // Reset high, so a request after a core reset waits for a real low acknowledge
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_config_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (config_acknowledge),
        .data_out (config_acknowledge_sync)
    );

    assign frame_start = pix_valid && pix_frame_start;

    // A fabric reset clears the snapshot's valid bit at any time, so the bit
    // is sampled once, into fetch_load, and the banks and staged follow that
    // one flop. The request stays open for the cycle after the sample, and
    // the fabric holds the snapshot data while it is open.
    logic fetch_sample;
    logic fetch_closing;
    logic fetch_load;

    assign fetch_sample = config_request && config_acknowledge_sync && !fetch_closing;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            fetch_wanted   <= 1'b1;
            config_request <= 1'b0;
            fetch_closing  <= 1'b0;
            fetch_load     <= 1'b0;
            staged         <= 1'b0;
        end else begin
            if (frame_start || last_pixel)
                fetch_wanted <= 1'b1;
            else if (!config_request && !config_acknowledge_sync)
                fetch_wanted <= 1'b0;

            if (!config_request && !config_acknowledge_sync && fetch_wanted)
                config_request <= 1'b1;
            else if (fetch_closing)
                config_request <= 1'b0;

            fetch_closing <= fetch_sample;
            fetch_load    <= fetch_sample && config_snapshot[CONFIG_BITS];

            if (fetch_load)
                staged <= 1'b1;
            else if (frame_start)
                staged <= 1'b0;
        end

    // Register banks sit behind clock gates instead of enable multiplexers. The
    // gates of banks with reset values also open during reset, so the reset is
    // applied at clock edges too and two-state simulation needs no reset edge.
    logic staged_clk;
    logic active_clk;

    clock_gate u_staged_gate (
        .clk         (clk),
        .enable      (fetch_load),
        .test_enable (test_enable),
        .gated_clk   (staged_clk)
    );

    clock_gate u_active_gate (
        .clk         (clk),
        .enable      ((frame_start && staged) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (active_clk)
    );

    // The snapshot is held by the fabric side while the request is open
    always_ff @(posedge staged_clk) begin
        staged_pixel        <= config_snapshot[PIXEL_BITS-1:0];
        staged_registration <= config_snapshot[CONFIG_BITS-1:PIXEL_BITS];
    end

    // Activation
    always_ff @(posedge active_clk or negedge rst_n)
        if (!rst_n) begin
            active_pixel        <= PIXEL_RESET;
            active_registration <= REGISTRATION_RESET;
        end else begin
            active_pixel        <= staged_pixel;
            active_registration <= staged_registration;
        end

    // The front-end sees the new set in the cycle of the frame start itself
    assign pixel_config = (frame_start && staged) ? staged_pixel : active_pixel;

    // ------------------------------------------------------------------------
    // Frame number and time code
    // ------------------------------------------------------------------------

    logic [15:0] frame_number;
    logic [15:0] frame_number_now;
    logic [31:0] frame_time;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            frame_number <= 16'hFFFF;
        else if (frame_begin)
            frame_number <= frame_number + 1'b1;

    // A frame of one pair has its frame_begin and last_pixel in one cycle,
    // so the frame's number is the counted-up one in that cycle
    assign frame_number_now = frame_begin ? frame_number + 1'b1 : frame_number;

    logic time_clk;

    clock_gate u_time_gate (
        .clk         (clk),
        .enable      (frame_start),
        .test_enable (test_enable),
        .gated_clk   (time_clk)
    );

    always_ff @(posedge time_clk)
        frame_time <= west_time;

    // ------------------------------------------------------------------------
    // Registration tracking
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        IDLE,
        PENDING,
        ACTIVE,
        FINISHING
    } phase_t;

    phase_t      phase;
    logic [2:0]  skips_expected;
    logic        eligible;
    logic        status_busy;
    logic        status_acknowledge_sync;
    logic        registered_before;
    logic [15:0] last_registered_frame;

    assign status_busy = status_request || status_acknowledge_sync;

    // A frame end is registered only when nothing of the previous registration
    // is still in flight: its vectors, its counter clears after the scan, its
    // status and its packet. Otherwise the centroid unit will skip it.
    assign eligible = (phase == IDLE) && (skips_expected == 3'd0) && !status_busy && !packet_request;

    assign registration_idle = (phase == PENDING);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            phase          <= IDLE;
            skips_expected <= 3'd0;
            previous_valid <= 1'b0;
        end else begin
            if (last_pixel && eligible) begin
                phase          <= PENDING;
                previous_valid <= registered_before && (frame_number_now == last_registered_frame + 1'b1);
            end else if (registration_start && phase == PENDING)
                phase <= ACTIVE;
            else if (registration_skipped && skips_expected == 3'd0 && phase == PENDING)
                phase <= IDLE;
            else if (fit_done && phase == ACTIVE)
                phase <= FINISHING;
            else if (phase == FINISHING && !vote_busy && vectors_ready == star_count)
                phase <= IDLE;

            if (last_pixel && !eligible && !(registration_skipped && skips_expected != 3'd0)) begin
                if (skips_expected != 3'd7)
                    skips_expected <= skips_expected + 1'b1;
            end else if (registration_skipped && skips_expected != 3'd0 && !(last_pixel && !eligible))
                skips_expected <= skips_expected - 1'b1;
        end

    logic registration_clk;
    logic copy_clk;
    logic start_clk;

    clock_gate u_registration_gate (
        .clk         (clk),
        .enable      ((last_pixel && eligible) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (registration_clk)
    );

    clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (last_pixel && eligible),
        .test_enable (test_enable),
        .gated_clk   (copy_clk)
    );

    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (registration_start),
        .test_enable (test_enable),
        .gated_clk   (start_clk)
    );

    always_ff @(posedge registration_clk or negedge rst_n)
        if (!rst_n)
            registration_config <= REGISTRATION_RESET;
        else
            registration_config <= active_registration;

    // The frame's result fields, the cycle count included, change only at an
    // eligible last pixel, after the previous result has been fully consumed.
    // They have no reset, so a core reset never changes data the fabric copies.
    always_ff @(posedge copy_clk) begin
        result_frame <= frame_number_now;
        result_time  <= frame_time;
    end

    always_ff @(posedge clk)
        if (last_pixel && eligible)
            result_cycles <= 16'd1;
        else if ((phase == PENDING || (phase == ACTIVE && !fit_done)) && result_cycles != 16'hFFFF)
            result_cycles <= result_cycles + 1'b1;

    always_ff @(posedge start_clk) begin
        result_spots        <= spot_count;
        registration_stars  <= star_count;
        registration_parity <= frame_parity;
    end

    // ------------------------------------------------------------------------
    // Result and status publication
    // ------------------------------------------------------------------------

    logic        publish;
    logic [15:0] runs_dropped_count;
    logic [15:0] clusters_dropped_count;
    logic [15:0] runs_dropped_held;
    logic [15:0] clusters_dropped_held;
    logic        list_parity;

    assign publish = fit_done && (phase == ACTIVE);

    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_status_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (status_acknowledge),
        .data_out (status_acknowledge_sync)
    );

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            runs_dropped_count     <= 16'd0;
            clusters_dropped_count <= 16'd0;
        end else begin
            if (runs_dropped && runs_dropped_count != 16'hFFFF)
                runs_dropped_count <= runs_dropped_count + 1'b1;
            if (clusters_dropped_count > 16'hFFFF - 16'(clusters_dropped) - 16'(spot_dropped))
                clusters_dropped_count <= 16'hFFFF;
            else
                clusters_dropped_count <= clusters_dropped_count + 16'(clusters_dropped) + 16'(spot_dropped);
        end

    // Held result, not reset, for the same reason
    logic publish_clk;

    clock_gate u_publish_gate (
        .clk         (clk),
        .enable      (publish),
        .test_enable (test_enable),
        .gated_clk   (publish_clk)
    );

    always_ff @(posedge publish_clk) begin
        result_matches        <= match_count;
        result_code_held      <= result_code;
        result_quaternion     <= quaternion;
        runs_dropped_held     <= runs_dropped_count;
        clusters_dropped_held <= clusters_dropped_count;
        list_parity           <= registration_parity;
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            status_request        <= 1'b0;
            packet_request        <= 1'b0;
            registered_before     <= 1'b0;
            last_registered_frame <= 16'd0;
        end else begin
            if (publish)
                status_request <= 1'b1;
            else if (status_acknowledge_sync)
                status_request <= 1'b0;

            if (publish)
                packet_request <= 1'b1;
            else if (packet_sent)
                packet_request <= 1'b0;

            if (publish) begin
                registered_before     <= 1'b1;
                last_registered_frame <= result_frame;
            end
        end

    assign status_data = {list_parity, clusters_dropped_held, runs_dropped_held, result_cycles,
                          result_code_held, result_matches, result_spots, result_frame, result_quaternion};

    // ------------------------------------------------------------------------
    // Spot list
    // ------------------------------------------------------------------------

    // The centroid unit swaps spot-table halves when a registration starts,
    // so the published half stays intact until the next registration starts.
    // Spots outside the registered stars may still wait for their centroids.
    logic list_published;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            list_published <= 1'b0;
            list_valid     <= 1'b0;
        end else begin
            if (publish)
                list_published <= 1'b1;
            else if (registration_start)
                list_published <= 1'b0;
            list_valid <= list_published && !registration_start && spots_complete;
        end

    // ------------------------------------------------------------------------
    // Spot-list reads for the host
    // ------------------------------------------------------------------------

    logic       spot_request_sync;
    logic       spot_busy;
    logic [1:0] spot_delay;
    logic       spot_half;

    sync_2ff u_spot_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (spot_request),
        .data_out (spot_request_sync)
    );

    assign spot_half         = spot_select[9];
    assign spot_read_address = {spot_half, spot_select[8:2]};

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            spot_busy         <= 1'b0;
            spot_read_request <= 1'b0;
            spot_delay        <= 2'd0;
            spot_acknowledge  <= 1'b0;
        end else begin
            spot_delay <= {spot_delay[0], spot_read_request && spot_read_grant};

            if (spot_request_sync && !spot_busy && !spot_acknowledge) begin
                spot_busy         <= 1'b1;
                spot_read_request <= 1'b1;
            end else if (spot_read_request && spot_read_grant)
                spot_read_request <= 1'b0;

            if (spot_delay[1]) begin
                spot_busy        <= 1'b0;
                spot_acknowledge <= 1'b1;
            end else if (!spot_request_sync)
                spot_acknowledge <= 1'b0;
        end

    logic spot_clk;

    clock_gate u_spot_gate (
        .clk         (clk),
        .enable      (spot_delay[1]),
        .test_enable (test_enable),
        .gated_clk   (spot_clk)
    );

    // The answer has no reset: a core reset clears the acknowledge, and an
    // acknowledge already on its way to the fabric must still find the
    // answer that went with it
    always_ff @(posedge spot_clk)
        spot_error <= !list_valid || (spot_half != list_parity);

    always_ff @(posedge spot_clk)
        case (spot_select[1:0])
            2'd0:    spot_data <= {4'd0, spot_read_data[19:0]};
            2'd1:    spot_data <= {4'd0, spot_read_data[39:20]};
            default: spot_data <= spot_read_data[63:40];
        endcase

endmodule
