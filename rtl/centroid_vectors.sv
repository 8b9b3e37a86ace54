// ============================================================================
// centroid_vectors.sv : spot table, brightest-spot list, centroids and vectors
// ============================================================================

module centroid_vectors
    import aru_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 close_valid,
    output logic                 close_ready,
    input  logic [1:0]           close_kind,
    input  logic [7:0]           close_label,
    input  logic [23:0]          close_sum,

    output logic                 record_request,
    output logic [7:0]           record_label,
    input  logic                 record_grant,
    input  logic                 record_valid,
    input  logic [127:0]         record_data,
    output logic                 release_valid,
    output logic [7:0]           release_label,

    input  registration_config_t registration_config,
    input  logic                 registration_idle,
    output logic                 registration_start,
    output logic                 registration_skipped,
    output logic [5:0]           star_count,
    output logic [7:0]           spot_count,
    output logic                 frame_parity,
    output logic [5:0]           vectors_ready,
    output logic                 spot_dropped,
    output logic                 spots_complete,

    input  logic                 uv_read_request,
    input  logic [7:0]           uv_read_address,
    output logic                 uv_read_grant,
    output logic [63:0]          uv_read_data,

    input  logic                 spot_read_request,
    input  logic [7:0]           spot_read_address,
    output logic                 spot_read_grant,
    output logic [63:0]          spot_read_data,

    output logic                 busy
);

    localparam int DEPTH     = MAX_STARS;
    localparam int RANK_BITS = $clog2(DEPTH);

    localparam logic [1:0] KIND_CLUSTER   = 2'd0;
    localparam logic [1:0] KIND_FRAME_END = 2'd1;

    typedef enum logic [1:0] {
        CLOSE_IDLE,
        CLOSE_DECIDE,
        CLOSE_WAIT,
        CLOSE_COMMIT
    } close_state_t;

    typedef enum logic [1:0] {
        PHASE_NONE,
        PHASE_DIVIDE,
        PHASE_VECTOR
    } phase_t;

    typedef enum logic [4:0] {
        E_IDLE,
        E_LABEL_READ,
        E_LABEL_WAIT,
        E_LABEL_TAKE,
        E_RECORD_REQUEST,
        E_RECORD_WAIT,
        E_CENTROID_START,
        E_CENTROID_DIVIDE,
        E_CENTROID_WRITE,
        E_VECTOR_READ,
        E_VECTOR_WAIT,
        E_VECTOR_TAKE,
        E_VECTOR_DELTA,
        E_FOCAL_START,
        E_FOCAL_SQUARE,
        E_X_START,
        E_X_SQUARE,
        E_Y_START,
        E_Y_SQUARE,
        E_ROOT_START,
        E_ROOT,
        E_XY_START,
        E_XY_DIVIDE,
        E_Z_START,
        E_Z_DIVIDE,
        E_VECTOR_WRITE
    } engine_state_t;

    // ------------------------------------------------------------------------
    // Close queue
    // ------------------------------------------------------------------------

    logic        head_valid;
    logic        second_valid;
    logic [33:0] head_entry;
    logic [33:0] second_entry;
    logic [33:0] close_entry;
    logic        queue_push;
    logic        queue_pop;

    logic [1:0]  head_kind;
    logic [7:0]  head_label;
    logic [23:0] head_sum;

    // No port takes a transfer before the first cycle after reset
    logic out_of_reset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_of_reset <= 1'b0;
        else
            out_of_reset <= 1'b1;
    end

    assign close_ready = out_of_reset & ~second_valid;
    assign queue_push  = close_valid & close_ready;
    assign close_entry = {close_kind, close_label, close_sum};

    // The head sits in a fixed register, so no read pointer steers the list
    // comparison. A push and a pop never meet a second entry, because the
    // queue is not ready while it holds one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid   <= 1'b0;
            second_valid <= 1'b0;
        end else if (queue_pop) begin
            head_valid   <= second_valid | queue_push;
            second_valid <= 1'b0;
        end else if (queue_push) begin
            head_valid   <= 1'b1;
            second_valid <= head_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (queue_pop)
            head_entry <= second_valid ? second_entry : close_entry;
        else if (queue_push && !head_valid)
            head_entry <= close_entry;
        if (queue_push && head_valid && !queue_pop)
            second_entry <= close_entry;
    end

    assign {head_kind, head_label, head_sum} = head_entry;

    // ------------------------------------------------------------------------
    // Live frame: spot numbering and sorted list
    // ------------------------------------------------------------------------

    logic        live_parity;
    logic [7:0]  live_count;
    logic [7:0]  next_count;
    logic        count_up;
    logic        table_full;
    logic [6:0]  target_spot;
    logic [6:0]  next_last;
    logic [7:0]  target;
    logic [7:0]  close_target;
    logic [7:0]  entry_label;
    logic [23:0] entry_sum;
    logic        list_accepts;
    logic [6:0]  list_last_spot;
    logic [6:0]  list_next_last_spot;
    logic [6:0]  list_spots [DEPTH];
    logic        list_clear;
    logic        list_insert;
    logic        spot_enters;

    logic [255:0] pending;
    logic         pending_set;
    logic [7:0]   pending_set_address;
    logic         target_pending;
    logic         target_cleared;
    logic         close_target_cleared;

    close_state_t close_state;
    logic         evaluate;
    logic         decide;
    logic         entry_cluster;
    logic         entry_end;
    logic         entry_abort;
    logic         close_claim;
    logic         slow_read;
    logic         store;
    logic         drop;
    logic         frame_end;
    logic         frame_abort;
    logic         start_now;
    logic [7:0]   old_label;
    logic         release_old;

    logic         job_on_target;
    logic         job_committed;
    logic         job_abort;
    logic         job_cancel_now;
    logic [7:0]   job_spot;
    logic         pending_clear;

    // A full half hands the last list entry's address to a brighter spot
    assign table_full  = live_count[7];
    assign target      = {live_parity, target_spot};
    assign spot_enters = ~table_full | list_accepts;

    centroid_sorted_list #(
        .DEPTH (DEPTH)
    ) u_list (
        .clk               (clk),
        .rst_n             (rst_n),
        .clear             (list_clear),
        .evaluate          (evaluate),
        .insert            (list_insert),
        .key_brightness    (head_sum),
        .insert_brightness (entry_sum),
        .key_spot          (target_spot),
        .insert_spot       (close_target[6:0]),
        .accepts           (list_accepts),
        .last_spot         (list_last_spot),
        .next_last_spot    (list_next_last_spot),
        .spots             (list_spots)
    );

    // A queue head is handled in two steps: the first compares it with the
    // list, looks up the pending bit of its address and moves the entry into
    // the close stage, the second acts on the registered results. Only the
    // close stage itself changes the list, the live count and the pending
    // bits in between, and the engine's clears are tracked.
    assign evaluate = head_valid & (close_state == CLOSE_IDLE);
    assign decide   = (close_state == CLOSE_DECIDE);

    assign target_cleared       = pending_clear & (job_spot == target);
    assign close_target_cleared = pending_clear & (job_spot == close_target);

    always_ff @(posedge clk) begin
        if (evaluate) begin
            close_target  <= target;
            entry_label   <= head_label;
            entry_sum     <= head_sum;
            entry_cluster <= (head_kind == KIND_CLUSTER);
            entry_end     <= (head_kind == KIND_FRAME_END);
            entry_abort   <= head_kind[1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            target_pending <= 1'b0;
        else if (evaluate)
            target_pending <= (pending[target] & ~target_cleared) |
                              (pending_set & (pending_set_address == target));
        else if (close_target_cleared)
            target_pending <= 1'b0;
    end

    // Close stage. A cluster that reuses a pending address always enters,
    // so its writes in the fourth cycle are stores.
    assign slow_read   = decide & entry_cluster & spot_enters & target_pending;
    assign store       = (decide & entry_cluster & spot_enters & ~target_pending) |
                         (close_state == CLOSE_COMMIT);
    assign drop        = decide & entry_cluster & ~spot_enters;
    assign frame_end   = decide & entry_end;
    assign frame_abort = decide & entry_abort;
    assign list_clear  = frame_end | frame_abort;
    assign queue_pop   = evaluate;

    // The list and the live count move in the deciding cycle, also when the
    // writes wait for an earlier label, because nothing reads them before
    // the close ends. That keeps the pending bit off the list's enables.
    assign list_insert = decide & entry_cluster & list_accepts;
    assign count_up    = decide & entry_cluster & ~table_full;

    // The address of the next cluster is registered with the list
    assign next_count = list_clear ? 8'd0 : live_count + {7'd0, count_up};
    assign next_last  = list_insert ? list_next_last_spot : list_last_spot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            target_spot <= '0;
        else
            target_spot <= next_count[7] ? next_last : next_count[6:0];
    end

    // An earlier cluster still waiting at this address loses its division.
    // Its label goes back to the pool unless the engine has already read
    // its record, which returns the label by itself.
    assign old_label      = uv_read_data[{close_target[2:0], 3'b000} +: 8];
    assign release_old    = (close_state == CLOSE_COMMIT) & target_pending & ~(job_on_target & job_committed);
    assign job_abort      = (close_state == CLOSE_COMMIT) & job_on_target & ~job_committed;
    assign job_cancel_now = (close_state == CLOSE_COMMIT) & job_on_target & job_committed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_state <= CLOSE_IDLE;
            close_claim <= 1'b0;
        end else begin
            close_claim <= (evaluate & (head_kind == KIND_CLUSTER)) | (close_state == CLOSE_WAIT);
            case (close_state)
                CLOSE_IDLE:   if (evaluate) close_state <= CLOSE_DECIDE;
                CLOSE_DECIDE: close_state <= slow_read ? CLOSE_WAIT : CLOSE_IDLE;
                CLOSE_WAIT:   close_state <= CLOSE_COMMIT;
                CLOSE_COMMIT: close_state <= CLOSE_IDLE;
                default:      close_state <= CLOSE_IDLE;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_parity   <= 1'b0;
            live_count    <= '0;
            release_valid <= 1'b0;
            release_label <= '0;
            spot_dropped  <= 1'b0;
        end else begin
            release_valid <= drop | release_old;
            spot_dropped  <= drop;
            if (drop)
                release_label <= entry_label;
            else if (release_old)
                release_label <= old_label;

            live_count <= next_count;
            if (frame_end && start_now)
                live_parity <= ~live_parity;
        end
    end

    // ------------------------------------------------------------------------
    // Registration copy
    // ------------------------------------------------------------------------

    phase_t      phase;
    logic [5:0]  rank;
    logic [5:0]  next_rank;
    logic [6:0]  copy_spots [DEPTH];
    logic [19:0] center_x;
    logic [19:0] center_y;
    logic [21:0] focal_length;
    logic [5:0]  stars_limit;
    logic [7:0]  stars_wanted;

    assign start_now    = registration_idle & (phase == PHASE_NONE);
    assign stars_limit  = (registration_config.stars > 6'(DEPTH)) ? 6'(DEPTH) : registration_config.stars;
    assign stars_wanted = (live_count < {2'b0, stars_limit}) ? live_count : {2'b0, stars_limit};

    always_ff @(posedge clk) begin
        if (frame_end && start_now) begin
            for (int i = 0; i < DEPTH; i++)
                copy_spots[i] <= list_spots[i];
            center_x     <= registration_config.center_x;
            center_y     <= registration_config.center_y;
            focal_length <= registration_config.focal_length;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            registration_start   <= 1'b0;
            registration_skipped <= 1'b0;
            star_count           <= '0;
            spot_count           <= '0;
            frame_parity         <= 1'b0;
        end else begin
            registration_start   <= frame_end & start_now;
            registration_skipped <= frame_end & ~start_now;
            if (frame_end && start_now) begin
                star_count          <= stars_wanted[5:0];
                spot_count          <= live_count;
                frame_parity        <= live_parity;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Engine: divisions of spots and vectors of the registration's stars
    // ------------------------------------------------------------------------

    engine_state_t engine_state;
    engine_state_t engine_next;
    logic [7:0]    job_label;
    logic [5:0]    job_rank;
    logic          job_cancel;
    logic          job_is_centroid;

    logic [4:0]    scan_group;
    logic [4:0]    group_index;
    logic [7:0]    group_bits;
    logic [6:0]    rank_spot;
    logic          rank_pending;
    logic [2:0]    group_first;
    logic          any_pending;

    logic          engine_uv_want;
    logic          engine_sp_want;
    logic          engine_uv_go;
    logic          engine_sp_go;

    // Pending spots, read a group of eight at a time. The spot of the current
    // rank is looked up one cycle ahead to keep the copy off this path.
    assign group_index  = (phase == PHASE_DIVIDE) ? {frame_parity, rank_spot[6:3]} : scan_group;
    assign group_bits   = pending[{group_index, 3'b000} +: 8];
    assign rank_pending = group_bits[rank_spot[2:0]];
    assign any_pending  = |pending;

    always_comb begin
        group_first = 3'd0;
        for (int i = 7; i >= 0; i--)
            if (group_bits[i])
                group_first = 3'(i);
    end

    // A stored spot's pending bit is set one cycle after the store, which
    // keeps the store decision off the 256 enables. The close stage looks
    // past the delay, the engine does not need to.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pending_set <= 1'b0;
        else
            pending_set <= store;
    end

    always_ff @(posedge clk)
        if (store)
            pending_set_address <= close_target;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
        end else begin
            for (int i = 0; i < 256; i++) begin
                if (pending_set && pending_set_address == 8'(i))
                    pending[i] <= 1'b1;
                else if (pending_clear && job_spot == 8'(i))
                    pending[i] <= 1'b0;
            end
        end
    end

    assign job_is_centroid = (engine_state >= E_LABEL_READ) & (engine_state <= E_CENTROID_WRITE);

    // A cancelled job holds an older cluster's record, not the one in the table
    assign job_on_target   = job_is_centroid & ~job_cancel & (job_spot == close_target);
    assign job_committed   = ((engine_state == E_RECORD_REQUEST) & record_grant) |
                             (engine_state == E_RECORD_WAIT) |
                             (engine_state == E_CENTROID_START) |
                             (engine_state == E_CENTROID_DIVIDE) |
                             (engine_state == E_CENTROID_WRITE);

    assign engine_uv_want = (engine_state == E_LABEL_READ) | (engine_state == E_VECTOR_WRITE);
    assign engine_sp_want = ((engine_state == E_CENTROID_WRITE) & ~job_cancel) | (engine_state == E_VECTOR_READ);
    assign engine_uv_go   = engine_uv_want & ~close_claim;
    assign engine_sp_go   = engine_sp_want & ~close_claim;
    assign pending_clear  = (engine_state == E_CENTROID_WRITE) & ~job_cancel & engine_sp_go;

    assign record_request = (engine_state == E_RECORD_REQUEST);
    assign record_label   = job_label;

    // Divider operands: moments and sum of a record, or the offsets from the
    // optical centre and the norm of a star
    logic signed [35:0] operand_x;
    logic signed [35:0] operand_y;
    logic [23:0]        operand_low;
    logic [10:0]        origin_x;
    logic [10:0]        origin_y;
    logic [43:0]        focal_square;
    logic [45:0]        accumulator;
    logic               accumulator_carry;
    logic [20:0]        product_high;
    logic [22:0]        accumulator_upper;
    logic [45:0]        radicand;
    logic [18:0]        vector_x;
    logic [18:0]        vector_y;
    logic [19:0]        centroid_x;
    logic [19:0]        centroid_y;

    // Arithmetic units
    logic               record_wait;
    logic               vector_take;
    logic               vector_delta;
    logic               divide_start;
    logic               divide_record;
    logic               divide_focal;
    logic signed [46:0] dividend_x;
    logic signed [46:0] dividend_y;
    logic [24:0]        divisor;
    logic               divide_done;
    logic signed [21:0] quotient_x;
    logic signed [21:0] quotient_y;

    logic               square_start;
    logic               square_focal;
    logic               square_x;
    logic               sum_focal;
    logic               sum_upper;
    logic [21:0]        square_value;
    logic               square_done;
    logic [43:0]        square_product;

    logic               root_start;
    logic               root_done;
    logic [22:0]        root_value;

    logic signed [23:0] position_x;
    logic signed [23:0] position_y;
    logic [45:0]        accumulator_base;

    // The start strobes and operand selects of the arithmetic units are
    // registered, because each one drives a wide operand mux. Each equals a
    // decode of the engine state, as no abort can reach these states.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_wait   <= 1'b0;
            vector_take   <= 1'b0;
            vector_delta  <= 1'b0;
            divide_start  <= 1'b0;
            divide_record <= 1'b0;
            divide_focal  <= 1'b0;
            square_start  <= 1'b0;
            square_focal  <= 1'b0;
            square_x      <= 1'b0;
            root_start    <= 1'b0;
            sum_focal     <= 1'b0;
            sum_upper     <= 1'b0;
        end else begin
            record_wait   <= ((engine_state == E_RECORD_REQUEST) & record_grant) |
                             ((engine_state == E_RECORD_WAIT) & ~record_valid);
            vector_take   <= (engine_state == E_VECTOR_WAIT);
            vector_delta  <= (engine_state == E_VECTOR_TAKE);
            divide_start  <= ((engine_state == E_RECORD_WAIT) & record_valid) |
                             ((engine_state == E_ROOT) & root_done) |
                             ((engine_state == E_XY_DIVIDE) & divide_done);
            divide_record <= (engine_state == E_RECORD_WAIT) & record_valid;
            divide_focal  <= (engine_state == E_XY_DIVIDE) & divide_done;
            square_start  <= (engine_state == E_VECTOR_DELTA) |
                             ((engine_state == E_FOCAL_SQUARE) & square_done) |
                             ((engine_state == E_X_SQUARE) & square_done);
            square_focal  <= (engine_state == E_VECTOR_DELTA) & (job_rank == 6'd0);
            square_x      <= ((engine_state == E_VECTOR_DELTA) & (job_rank != 6'd0)) |
                             ((engine_state == E_FOCAL_SQUARE) & square_done);
            root_start    <= (engine_state == E_Y_SQUARE) & square_done;
            sum_focal     <= (engine_state == E_X_START) | ((engine_state == E_X_SQUARE) & ~square_done);
            sum_upper     <= ((engine_state == E_X_SQUARE) & square_done) |
                             ((engine_state == E_Y_SQUARE) & square_done);
        end
    end

    // Dividends 1024 * moment over 2 * sum, or 2^18 * offset over 2 * norm. The
    // divider adds half the divisor, which rounds the quotient.
    always_comb begin
        if (divide_record) begin
            dividend_x = 47'(operand_x) <<< 10;
            dividend_y = 47'(operand_y) <<< 10;
        end else if (divide_focal) begin
            dividend_x = 47'($signed({1'b0, focal_length})) <<< 18;
            dividend_y = '0;
        end else begin
            dividend_x = 47'(operand_x) <<< 18;
            dividend_y = 47'(operand_y) <<< 18;
        end
    end

    assign divisor = {operand_low, 1'b0};

    centroid_divider u_divider (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (divide_start),
        .dividend_x (dividend_x),
        .dividend_y (dividend_y),
        .divisor    (divisor),
        .done       (divide_done),
        .quotient_x (quotient_x),
        .quotient_y (quotient_y)
    );

    always_comb begin
        if (square_focal)
            square_value = focal_length;
        else if (square_x)
            square_value = {1'b0, operand_x[20] ? 21'(-operand_x[20:0]) : operand_x[20:0]};
        else
            square_value = {1'b0, operand_y[20] ? 21'(-operand_y[20:0]) : operand_y[20:0]};
    end

    centroid_square u_square (
        .clk     (clk),
        .rst_n   (rst_n),
        .start   (square_start),
        .value   (square_value),
        .done    (square_done),
        .product (square_product)
    );

    // The sum of squares is added in two halves. The upper half completes in
    // the cycle after the lower one, and in the root's start cycle it goes
    // straight into the root.
    assign accumulator_upper = accumulator[45:23] + {2'b0, product_high} + 23'(accumulator_carry);
    assign radicand          = {accumulator_upper, accumulator[22:0]};

    centroid_root u_root (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (root_start),
        .radicand (radicand),
        .done     (root_done),
        .root     (root_value)
    );

    // Centroid, clamped to the coordinate range
    assign position_x = 24'($signed({1'b0, origin_x, 9'd0})) + 24'(quotient_x);
    assign position_y = 24'($signed({1'b0, origin_y, 9'd0})) + 24'(quotient_y);

    always_comb begin
        if (position_x < 0)
            centroid_x = '0;
        else if (position_x > 24'sd1048575)
            centroid_x = '1;
        else
            centroid_x = position_x[19:0];
        if (position_y < 0)
            centroid_y = '0;
        else if (position_y > 24'sd1048575)
            centroid_y = '1;
        else
            centroid_y = position_y[19:0];
    end

    assign accumulator_base = sum_focal ? {2'b0, focal_square} : accumulator;

    // Engine sequence
    always_comb begin
        engine_next = engine_state;
        case (engine_state)
            E_IDLE: begin
                if (phase == PHASE_DIVIDE) begin
                    if (rank != star_count && rank_pending)
                        engine_next = E_LABEL_READ;
                end else if (phase == PHASE_VECTOR) begin
                    if (rank != star_count)
                        engine_next = E_VECTOR_READ;
                end else if (group_bits != 8'd0) begin
                    engine_next = E_LABEL_READ;
                end
            end

            // Division of one spot
            E_LABEL_READ:      if (engine_uv_go) engine_next = E_LABEL_WAIT;
            E_LABEL_WAIT:      engine_next = E_LABEL_TAKE;
            E_LABEL_TAKE:      engine_next = E_RECORD_REQUEST;
            E_RECORD_REQUEST:  if (record_grant) engine_next = E_RECORD_WAIT;
            E_RECORD_WAIT:     if (record_valid) engine_next = E_CENTROID_START;
            E_CENTROID_START:  engine_next = E_CENTROID_DIVIDE;
            E_CENTROID_DIVIDE: if (divide_done) engine_next = E_CENTROID_WRITE;
            E_CENTROID_WRITE:  if (job_cancel || engine_sp_go) engine_next = E_IDLE;

            // Vector of one star
            E_VECTOR_READ:     if (engine_sp_go) engine_next = E_VECTOR_WAIT;
            E_VECTOR_WAIT:     engine_next = E_VECTOR_TAKE;
            E_VECTOR_TAKE:     engine_next = E_VECTOR_DELTA;
            E_VECTOR_DELTA:    engine_next = (job_rank == 6'd0) ? E_FOCAL_START : E_X_START;
            E_FOCAL_START:     engine_next = E_FOCAL_SQUARE;
            E_FOCAL_SQUARE:    if (square_done) engine_next = E_X_START;
            E_X_START:         engine_next = E_X_SQUARE;
            E_X_SQUARE:        if (square_done) engine_next = E_Y_START;
            E_Y_START:         engine_next = E_Y_SQUARE;
            E_Y_SQUARE:        if (square_done) engine_next = E_ROOT_START;
            E_ROOT_START:      engine_next = E_ROOT;
            E_ROOT:            if (root_done) engine_next = E_XY_START;
            E_XY_START:        engine_next = E_XY_DIVIDE;
            E_XY_DIVIDE:       if (divide_done) engine_next = E_Z_START;
            E_Z_START:         engine_next = E_Z_DIVIDE;
            E_Z_DIVIDE:        if (divide_done) engine_next = E_VECTOR_WRITE;
            E_VECTOR_WRITE:    if (engine_uv_go) engine_next = E_IDLE;

            default:           engine_next = E_IDLE;
        endcase

        // A cluster that takes over this job's address before the record
        // read stops the job; the spot stays pending under its new label.
        if (job_abort)
            engine_next = E_IDLE;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_state  <= E_IDLE;
            phase         <= PHASE_NONE;
            rank          <= '0;
            next_rank     <= 6'd1;
            rank_spot     <= '0;
            scan_group    <= '0;
            job_spot      <= '0;
            job_rank      <= '0;
            job_cancel    <= 1'b0;
            vectors_ready <= '0;
        end else begin
            engine_state <= engine_next;

            if (frame_end && start_now) begin
                phase         <= PHASE_DIVIDE;
                rank          <= '0;
                next_rank     <= 6'd1;
                rank_spot     <= list_spots[0];
                vectors_ready <= '0;
            end

            if (job_cancel_now)
                job_cancel <= 1'b1;

            if (engine_state == E_IDLE) begin
                job_cancel <= 1'b0;
                if (phase == PHASE_DIVIDE) begin
                    if (rank == star_count) begin
                        phase     <= PHASE_VECTOR;
                        rank      <= '0;
                        next_rank <= 6'd1;
                        rank_spot <= copy_spots[0];
                    end else begin
                        rank      <= next_rank;
                        next_rank <= next_rank + 6'd1;
                        rank_spot <= copy_spots[RANK_BITS'(next_rank)];
                        if (rank_pending)
                            job_spot <= {frame_parity, rank_spot};
                    end
                end else if (phase == PHASE_VECTOR) begin
                    if (rank == star_count) begin
                        phase <= PHASE_NONE;
                    end else begin
                        rank      <= next_rank;
                        next_rank <= next_rank + 6'd1;
                        rank_spot <= copy_spots[RANK_BITS'(next_rank)];
                        job_rank  <= rank;
                        job_spot  <= {frame_parity, rank_spot};
                    end
                end else if (group_bits != 8'd0) begin
                    job_spot <= {scan_group, group_first};
                end else if (any_pending) begin
                    scan_group <= scan_group + 5'd1;
                end
            end

            if (engine_state == E_VECTOR_WRITE && engine_uv_go)
                vectors_ready <= job_rank + 6'd1;
        end
    end

    // Engine datapath
    always_ff @(posedge clk) begin
        if (engine_state == E_LABEL_TAKE)
            job_label <= uv_read_data[{job_spot[2:0], 3'b000} +: 8];

        // The record is taken in every waiting cycle, so record_valid only
        // steers the engine and not the 120 load enables
        if (record_wait) begin
            origin_x    <= record_data[10:0];
            origin_y    <= record_data[21:11];
            operand_low <= record_data[45:22];
            operand_x   <= record_data[81:46];
            operand_y   <= record_data[117:82];
        end

        if (vector_take) begin
            operand_x <= 36'(spot_read_data[19:0]);
            operand_y <= 36'(spot_read_data[39:20]);
        end
        if (vector_delta) begin
            operand_x <= 36'($signed(operand_x[20:0] - 21'(center_x)));
            operand_y <= 36'($signed(operand_y[20:0] - 21'(center_y)));
        end

        if (engine_state == E_FOCAL_SQUARE && square_done)
            focal_square <= square_product;
        if ((engine_state == E_X_SQUARE || engine_state == E_Y_SQUARE) && square_done) begin
            {accumulator_carry, accumulator[22:0]} <= {1'b0, accumulator_base[22:0]} + {1'b0, square_product[22:0]};
            accumulator[45:23] <= accumulator_base[45:23];
            product_high       <= square_product[43:23];
        end
        if (sum_upper)
            accumulator[45:23] <= accumulator_upper;
        if (engine_state == E_ROOT && root_done)
            operand_low <= 24'(root_value);

        if (engine_state == E_XY_DIVIDE && divide_done) begin
            vector_x <= quotient_x[18:0];
            vector_y <= quotient_y[18:0];
        end
    end

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    logic        sp_enable;
    logic        sp_write;
    logic [7:0]  sp_address;
    logic [63:0] sp_write_data;
    logic [63:0] sp_write_mask;
    logic [63:0] sp_read_data;

    logic        uv_enable;
    logic        uv_write;
    logic [7:0]  uv_address;
    logic [63:0] uv_write_data;
    logic [63:0] uv_write_mask;
    logic [63:0] uv_data;

    logic        read_in_flight;

    // The close stage owns both ports in the cycles in which a cluster
    // writes or reads, then the engine, then the read ports.
    assign spot_read_grant = out_of_reset & spot_read_request & ~close_claim & ~engine_sp_want;
    assign uv_read_grant   = out_of_reset & uv_read_request & ~close_claim & ~engine_uv_want;

    // The write masks pick the field, so the spot-table data needs no select
    assign sp_write_data = {entry_sum, centroid_y, centroid_x};

    always_comb begin
        if (close_claim) begin
            sp_enable     = store;
            sp_write      = 1'b1;
            sp_address    = close_target;
            sp_write_mask = {24'hFFFFFF, 40'd0};
        end else if (engine_sp_want) begin
            sp_enable     = 1'b1;
            sp_write      = (engine_state == E_CENTROID_WRITE);
            sp_address    = job_spot;
            sp_write_mask = {24'd0, 40'hFF_FFFF_FFFF};
        end else begin
            sp_enable     = spot_read_grant;
            sp_write      = 1'b0;
            sp_address    = spot_read_address;
            sp_write_mask = '0;
        end
    end

    // Label of spot s: byte s[2:0] of UV word {s[7], 1, 00, s[6:3]}
    always_comb begin
        if (close_claim) begin
            uv_enable     = store | slow_read;
            uv_write      = store;
            uv_address    = {close_target[7], 3'b100, close_target[6:3]};
            uv_write_data = {8{entry_label}};
            uv_write_mask = 64'hFF << {close_target[2:0], 3'b000};
        end else if (engine_uv_want) begin
            uv_enable     = 1'b1;
            uv_write      = (engine_state == E_VECTOR_WRITE);
            uv_address    = (engine_state == E_VECTOR_WRITE) ? {frame_parity, 1'b0, job_rank} :
                                                               {job_spot[7], 3'b100, job_spot[6:3]};
            uv_write_data = {7'd0, quotient_x[18:0], vector_y, vector_x};
            uv_write_mask = '1;
        end else begin
            uv_enable     = uv_read_grant;
            uv_write      = 1'b0;
            uv_address    = uv_read_address;
            uv_write_data = '0;
            uv_write_mask = '0;
        end
    end

    sram_256x64 u_sp (
        .clk        (clk),
        .enable     (sp_enable),
        .write      (sp_write),
        .address    (sp_address),
        .write_data (sp_write_data),
        .write_mask (sp_write_mask),
        .read_data  (sp_read_data)
    );

    sram_256x64 u_uv (
        .clk        (clk),
        .enable     (uv_enable),
        .write      (uv_write),
        .address    (uv_address),
        .write_data (uv_write_data),
        .write_mask (uv_write_mask),
        .read_data  (uv_data)
    );

    assign spot_read_data = sp_read_data;
    assign uv_read_data   = uv_data;

    // The wrapper's read register needs one more clock edge after a read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_in_flight <= 1'b0;
        else
            read_in_flight <= (sp_enable & ~sp_write) | (uv_enable & ~uv_write);
    end

    // Every spot of the last registered frame has its centroid
    assign spots_complete = (frame_parity ? ~|pending[255:128] : ~|pending[127:0]) &
                            ~(pending_set & (pending_set_address[7] == frame_parity));

    assign busy = ~out_of_reset | head_valid | (close_state != CLOSE_IDLE) | (engine_state != E_IDLE) |
                  (phase != PHASE_NONE) | any_pending | pending_set | read_in_flight | release_valid |
                  spot_dropped | registration_start | registration_skipped;

endmodule
