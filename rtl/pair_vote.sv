// ============================================================================
// pair_vote.sv : pair voting unit with angle-bin table and counters
// ============================================================================

module pair_vote
    import aru_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 registration_start,
    input  logic [5:0]           star_count,
    input  logic                 frame_parity,
    input  logic                 previous_valid,
    input  logic [5:0]           vectors_ready,
    input  registration_config_t registration_config,
    output logic                 uv_read_request,
    output logic [7:0]           uv_read_address,
    input  logic                 uv_read_grant,
    input  logic [63:0]          uv_read_data,
    output logic                 vote_done,
    input  logic                 cc_read_request,
    input  logic [8:0]           cc_read_address,
    output logic [31:0]          cc_read_data,
    input  logic                 scan_done,
    output logic                 busy
);

    typedef enum logic [1:0] {
        VOTE_CLEAR,
        VOTE_IDLE,
        VOTE_RUN,
        VOTE_DRAIN
    } vote_state_t;

    vote_state_t state;

    logic        start_pending;
    logic        scan_pending;
    logic        read_pending;
    logic [5:0]  count_held;
    logic [5:0]  stars_held;
    logic [15:0] step_held;
    logic        parity;
    logic        previous_held;
    logic        last_parity;
    logic [1:0]  clean;
    logic [1:0]  drain;
    logic        begin_pairs;

    logic [9:0]  clear_count;
    logic        clear_counters;
    logic        clear_both;
    logic        clear_half;
    logic        clear_last;
    logic        clear_table;

    logic        pair_valid;
    logic        pair_take;
    logic [5:0]  pair_i;
    logic [5:0]  pair_j;
    logic [10:0] base_i;
    logic [10:0] base_j;
    logic        pair_binned;
    logic [7:0]  pair_bin;
    logic        front_finished;
    logic        table_idle;

    logic        table_enable;
    logic        table_write;
    logic [8:0]  table_address;
    logic [63:0] table_write_data;
    logic [63:0] table_write_mask;

    logic        ht_enable;
    logic        ht_write;
    logic [8:0]  ht_address;
    logic [63:0] ht_write_data;
    logic [63:0] ht_write_mask;
    logic [63:0] ht_read_data;

    logic        vote_valid;
    logic [10:0] vote_index;
    logic        counter_read_enable;
    logic [8:0]  counter_read_address;
    logic        counter_write_enable;
    logic [8:0]  counter_write_address;
    logic [31:0] counter_write_data;

    logic        cc_read_enable;
    logic [8:0]  cc_address_read;
    logic        cc_write_enable;
    logic [8:0]  cc_write_address;
    logic [31:0] cc_write_data;

    // Registration parameters, held for the whole registration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_pending <= 1'b0;
            count_held    <= 6'd0;
            stars_held    <= 6'd0;
            step_held     <= 16'd0;
            parity        <= 1'b0;
            previous_held <= 1'b0;
        end else if (registration_start && !start_pending && (state == VOTE_IDLE || state == VOTE_CLEAR)) begin
            start_pending <= 1'b1;
            count_held    <= star_count;
            stars_held    <= registration_config.stars;
            step_held     <= registration_config.angle_step;
            parity        <= frame_parity;
            previous_held <= previous_valid;
        end else if (begin_pairs) begin
            start_pending <= 1'b0;
        end
    end

    // Unit sequence: clears, registration, drain
    assign clear_last  = clear_count == ((clear_counters || clear_both) ? 10'd511 : 10'd255);
    assign begin_pairs = state == VOTE_IDLE && !scan_pending && start_pending && clean[parity];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= VOTE_CLEAR;
            clear_count    <= 10'd0;
            clear_counters <= 1'b1;
            clear_both     <= 1'b1;
            clear_half     <= 1'b0;
            clean          <= 2'b00;
            last_parity    <= 1'b0;
            scan_pending   <= 1'b0;
            drain          <= 2'd0;
            vote_done      <= 1'b0;
        end else begin
            vote_done <= 1'b0;
            if (scan_done)
                scan_pending <= 1'b1;
            case (state)
                VOTE_CLEAR: begin
                    clear_count <= clear_count + 10'd1;
                    if (clear_last) begin
                        state <= VOTE_IDLE;
                        if (clear_both)
                            clean <= 2'b11;
                        else
                            clean[clear_half] <= 1'b1;
                    end
                end
                VOTE_IDLE: begin
                    clear_count <= 10'd0;
                    if (scan_pending) begin
                        state          <= VOTE_CLEAR;
                        scan_pending   <= 1'b0;
                        clear_counters <= 1'b1;
                        clear_both     <= 1'b0;
                        clear_half     <= ~last_parity;
                    end else if (start_pending && !clean[parity]) begin
                        state          <= VOTE_CLEAR;
                        clear_counters <= 1'b0;
                        clear_both     <= 1'b0;
                        clear_half     <= parity;
                    end else if (start_pending) begin
                        state          <= VOTE_RUN;
                        clean[parity]  <= 1'b0;
                        last_parity    <= parity;
                    end
                end
                VOTE_RUN: begin
                    if (front_finished && table_idle) begin
                        state <= VOTE_DRAIN;
                        drain <= 2'd3;
                    end
                end
                default: begin
                    drain <= drain - 2'd1;
                    if (drain == 2'd0) begin
                        state     <= VOTE_IDLE;
                        vote_done <= 1'b1;
                    end
                end
            endcase
        end
    end

    // The counter read port stays clocked until its data is registered
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_pending <= 1'b0;
        else
            read_pending <= cc_read_request;
    end

    assign busy = state != VOTE_IDLE || start_pending || scan_pending || read_pending || vote_done;

    // Pairs, cosine and bin
    vote_front u_front (
        .clk             (clk),
        .rst_n           (rst_n),
        .begin_pairs     (begin_pairs),
        .star_count      (count_held),
        .stars           (stars_held),
        .angle_step      (step_held),
        .parity          (parity),
        .vectors_ready   (vectors_ready),
        .uv_read_request (uv_read_request),
        .uv_read_address (uv_read_address),
        .uv_read_grant   (uv_read_grant),
        .uv_read_data    (uv_read_data),
        .pair_valid      (pair_valid),
        .pair_take       (pair_take),
        .pair_i          (pair_i),
        .pair_j          (pair_j),
        .base_i          (base_i),
        .base_j          (base_j),
        .pair_binned     (pair_binned),
        .pair_bin        (pair_bin),
        .finished        (front_finished)
    );

    // Candidates, votes and insertion
    vote_table u_table (
        .clk            (clk),
        .rst_n          (rst_n),
        .parity         (parity),
        .previous_valid (previous_held),
        .pair_valid     (pair_valid),
        .pair_take      (pair_take),
        .pair_i         (pair_i),
        .pair_j         (pair_j),
        .base_i         (base_i),
        .base_j         (base_j),
        .pair_binned    (pair_binned),
        .pair_bin       (pair_bin),
        .idle           (table_idle),
        .ht_enable      (table_enable),
        .ht_write       (table_write),
        .ht_address     (table_address),
        .ht_write_data  (table_write_data),
        .ht_write_mask  (table_write_mask),
        .ht_read_data   (ht_read_data),
        .vote_valid     (vote_valid),
        .vote_index     (vote_index)
    );

    vote_counters u_counters (
        .clk              (clk),
        .rst_n            (rst_n),
        .vote_valid       (vote_valid),
        .vote_index       (vote_index),
        .cc_read_enable   (counter_read_enable),
        .cc_read_address  (counter_read_address),
        .cc_read_data     (cc_read_data),
        .cc_write_enable  (counter_write_enable),
        .cc_write_address (counter_write_address),
        .cc_write_data    (counter_write_data)
    );

    // Angle-bin table port: clears or the pair stage
    assign clear_table = state == VOTE_CLEAR && (clear_both || clear_count[9:8] == 2'd0);

    always_comb begin
        if (state == VOTE_CLEAR) begin
            ht_enable     = clear_table;
            ht_write      = 1'b1;
            ht_address    = clear_both ? clear_count[8:0] : {clear_half, clear_count[7:0]};
            ht_write_data = 64'd0;
            ht_write_mask = {64{1'b1}};
        end else begin
            ht_enable     = table_enable;
            ht_write      = table_write;
            ht_address    = table_address;
            ht_write_data = table_write_data;
            ht_write_mask = table_write_mask;
        end
    end

    sram_512x64 u_ht (
        .clk        (clk),
        .enable     (ht_enable),
        .write      (ht_write),
        .address    (ht_address),
        .write_data (ht_write_data),
        .write_mask (ht_write_mask),
        .read_data  (ht_read_data)
    );

    // Counter ports: votes while a registration runs, else the fit's reads and the clears
    assign cc_read_enable  = (state == VOTE_RUN || state == VOTE_DRAIN) ? counter_read_enable : cc_read_request;
    assign cc_address_read = (state == VOTE_RUN || state == VOTE_DRAIN) ? counter_read_address : cc_read_address;

    assign cc_write_enable  = (state == VOTE_CLEAR) ? clear_counters : counter_write_enable;
    assign cc_write_address = (state == VOTE_CLEAR) ? clear_count[8:0] : counter_write_address;
    assign cc_write_data    = (state == VOTE_CLEAR) ? 32'd0 : counter_write_data;

    sram_dp_512x32 u_cc (
        .clk           (clk),
        .read_enable   (cc_read_enable),
        .read_address  (cc_address_read),
        .read_data     (cc_read_data),
        .write_enable  (cc_write_enable),
        .write_address (cc_write_address),
        .write_data    (cc_write_data),
        .write_mask    ({32{1'b1}})
    );

endmodule
