// ============================================================================
// cluster_merge.sv : 8-connected run merge, cluster records, close stream
// ============================================================================

module cluster_merge
    import aru_pkg::*;
(
    input  logic          clk,
    input  logic          core_clk,
    input  logic          rst_n,
    input  logic          test_enable,

    input  logic          token_valid,
    input  logic [1:0]    token_kind,
    input  logic [10:0]   run_row,
    input  logic [10:0]   run_start_x,
    input  logic [10:0]   run_end_x,
    input  logic [23:0]   run_sum,
    input  logic [33:0]   run_moment,

    output logic          close_valid,
    input  logic          close_ready,
    output logic [1:0]    close_kind,
    output logic [7:0]    close_label,
    output logic [23:0]   close_sum,

    input  logic          record_request,
    input  logic [7:0]    record_label,
    output logic          record_grant,
    output logic          record_valid,
    output logic [127:0]  record_data,

    input  logic          release_valid,
    input  logic [7:0]    release_label,

    output logic          runs_dropped,
    output logic          clusters_dropped,
    output logic          line_overrun,
    output logic          busy
);

    localparam logic [1:0] KIND_RUN       = 2'd0;
    localparam logic [1:0] KIND_LINE_END  = 2'd1;
    localparam logic [1:0] KIND_FRAME_END = 2'd2;

    localparam logic [1:0] CLOSE_CLUSTER     = 2'd0;
    localparam logic [1:0] CLOSE_FRAME_END   = 2'd1;
    localparam logic [1:0] CLOSE_FRAME_ABORT = 2'd2;

    localparam int FIFO_DEPTH   = 64;
    localparam int RUN_RESERVE  = 2;
    localparam int TOKEN_BITS   = 81;

    // ------------------------------------------------------------------------
    // Input queue
    // ------------------------------------------------------------------------

    logic                  fifo_push;
    logic                  fifo_pop;
    logic [TOKEN_BITS-1:0] fifo_push_data;
    logic [TOKEN_BITS-1:0] fifo_head;
    logic                  fifo_ready;
    logic [6:0]            fifo_count;
    logic                  token_is_run;
    logic                  run_rejected;
    logic                  input_dropped;

    assign token_is_run = token_kind == KIND_RUN;
    assign fifo_push    = token_valid & (token_is_run ? fifo_count < 7'(FIFO_DEPTH - RUN_RESERVE)
                                                      : fifo_count < 7'(FIFO_DEPTH));
    assign run_rejected = token_valid & token_is_run & ~fifo_push;

    // A line end carries the input drop flag of its line in the sum field
    assign fifo_push_data = {token_kind, run_start_x, run_end_x,
                             token_is_run ? run_sum[22:0] : {22'd0, input_dropped}, run_moment};

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            input_dropped <= 1'b0;
        else if (run_rejected)
            input_dropped <= 1'b1;
        else if (fifo_push && !token_is_run)
            input_dropped <= 1'b0;

    merge_fifo #(
        .DEPTH (FIFO_DEPTH),
        .WIDTH (TOKEN_BITS)
    ) u_fifo (
        .clk         (clk),
        .gate_clk    (core_clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push        (fifo_push),
        .push_data   (fifo_push_data),
        .pop         (fifo_pop),
        .head        (fifo_head),
        .head_valid  (fifo_ready),
        .count       (fifo_count)
    );

    logic [1:0]  head_kind;
    logic [10:0] head_start;
    logic [10:0] head_end;
    logic [22:0] head_sum;
    logic [33:0] head_moment;

    assign head_kind   = fifo_head[80:79];
    assign head_start  = fifo_head[78:68];
    assign head_end    = fifo_head[67:57];
    assign head_sum    = fifo_head[56:34];
    assign head_moment = fifo_head[33:0];

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    // RL word: {2'b0, label[29:22], end_x[21:11], start_x[10:0]}
    // CM0: {moment_x[17:0], sum, origin_y, origin_x}
    // CM1: {forward label[63:56], forwarded[55], parity[54], moment_y[53:18], moment_x[35:18]}
    // A merged label keeps only its forward pointer and, in CM0[8:0], the
    // next entry of the merged list of its line.

    logic        rl_select;
    logic        rl_previous_read;
    logic        rl_current_read;
    logic        rl_current_write;
    logic [7:0]  rl_previous_address;
    logic [7:0]  rl_current_address;
    logic [31:0] rl_current_write_data;
    logic [31:0] rl0_read_data;
    logic [31:0] rl1_read_data;
    logic [31:0] rl_previous_data;
    logic [31:0] rl_current_data;

    logic        rl0_enable;
    logic        rl1_enable;
    logic        rl0_write;
    logic        rl1_write;
    logic [7:0]  rl0_address;
    logic [7:0]  rl1_address;

    assign rl0_enable  = rl_select ? (rl_current_read | rl_current_write) : rl_previous_read;
    assign rl1_enable  = rl_select ? rl_previous_read : (rl_current_read | rl_current_write);
    assign rl0_write   = rl_select & rl_current_write;
    assign rl1_write   = ~rl_select & rl_current_write;
    assign rl0_address = rl_select ? rl_current_address : rl_previous_address;
    assign rl1_address = rl_select ? rl_previous_address : rl_current_address;

    assign rl_previous_data = rl_select ? rl1_read_data : rl0_read_data;
    assign rl_current_data  = rl_select ? rl0_read_data : rl1_read_data;

    sram_256x32 u_rl0 (
        .clk        (clk),
        .enable     (rl0_enable),
        .write      (rl0_write),
        .address    (rl0_address),
        .write_data (rl_current_write_data),
        .write_mask ('1),
        .read_data  (rl0_read_data)
    );

    sram_256x32 u_rl1 (
        .clk        (clk),
        .enable     (rl1_enable),
        .write      (rl1_write),
        .address    (rl1_address),
        .write_data (rl_current_write_data),
        .write_mask ('1),
        .read_data  (rl1_read_data)
    );

    logic        cm_access;
    logic        cm_write;
    logic [7:0]  cm_address;
    logic [63:0] cm0_write_data;
    logic [63:0] cm1_write_data;
    logic [63:0] cm0_mask;
    logic [63:0] cm1_mask;
    logic [63:0] cm0_read_data;
    logic [63:0] cm1_read_data;

    // Record reads take the cycles in which the merge state cannot use
    // CM, a plain decode of the state, so the grant is not a long path.
    logic read_hold;
    logic cm_reserved;

    assign record_grant = record_request & ~cm_reserved & ~read_hold;

    sram_256x64 u_cm0 (
        .clk        (clk),
        .enable     (cm_access | record_grant),
        .write      (cm_write),
        .address    (cm_access ? cm_address : record_label),
        .write_data (cm0_write_data),
        .write_mask (cm0_mask),
        .read_data  (cm0_read_data)
    );

    sram_256x64 u_cm1 (
        .clk        (clk),
        .enable     (cm_access | record_grant),
        .write      (cm_write),
        .address    (cm_access ? cm_address : record_label),
        .write_data (cm1_write_data),
        .write_mask (cm1_mask),
        .read_data  (cm1_read_data)
    );

    logic [10:0] cm_origin_x;
    logic [10:0] cm_origin_y;
    logic [23:0] cm_sum;
    logic [35:0] cm_moment_x;
    logic [35:0] cm_moment_y;
    logic        cm_parity;
    logic        cm_forwarded;
    logic [7:0]  cm_forward;
    logic [8:0]  cm_next;

    assign cm_origin_x  = cm0_read_data[10:0];
    assign cm_origin_y  = cm0_read_data[21:11];
    assign cm_sum       = cm0_read_data[45:22];
    assign cm_moment_x  = {cm1_read_data[17:0], cm0_read_data[63:46]};
    assign cm_moment_y  = cm1_read_data[53:18];
    assign cm_parity    = cm1_read_data[54];
    assign cm_forwarded = cm1_read_data[55];
    assign cm_forward   = cm1_read_data[63:56];
    assign cm_next      = cm0_read_data[8:0];

    // Record port
    logic [1:0] record_stage;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            record_stage <= '0;
        else
            record_stage <= {record_stage[0], record_grant};

    assign record_valid = record_stage[1];
    assign record_data  = {10'd0, cm1_read_data[53:0], cm0_read_data};

    // ------------------------------------------------------------------------
    // Label pool
    // ------------------------------------------------------------------------

    logic       pool_allocate;
    logic       pool_free;
    logic [7:0] pool_free_label;
    logic       pool_available;
    logic [7:0] pool_next;
    logic       pool_settling;

    merge_label_pool u_pool (
        .clk          (clk),
        .rst_n        (rst_n),
        .allocate      (pool_allocate),
        .free          (pool_free),
        .free_label    (pool_free_label),
        .read_free     (record_grant),
        .read_label    (record_label),
        .release_free  (release_valid),
        .release_label (release_label),
        .read_hold     (read_hold),
        .available     (pool_available),
        .next_label    (pool_next),
        .settling      (pool_settling)
    );

    // ------------------------------------------------------------------------
    // Merge state
    // ------------------------------------------------------------------------

    typedef enum logic [4:0] {
        IDLE,
        RUN_CHECK,
        RUN_RL_WAIT,
        RUN_RL_DATA,
        RUN_CM_WAIT,
        RUN_RESOLVE,
        COMBINE_ORIGIN,
        COMBINE_X_LOW,
        COMBINE_X_HIGH,
        COMBINE_Y_LOW,
        COMBINE_Y_HIGH,
        COMBINE_DONE,
        RUN_NEXT,
        RUN_FINISH,
        SWEEP_READ,
        SWEEP_WAIT,
        SWEEP_LABEL,
        SWEEP_CM_WAIT,
        SWEEP_CHECK,
        SWEEP_CLOSE,
        FREE_READ,
        FREE_WAIT,
        FREE_DATA,
        SWAP,
        FRAME_CLOSE,
        ABORT_READ,
        ABORT_WAIT,
        ABORT_DATA
    } merge_state_t;

    (* fsm_encoding = "one-hot" *)
    merge_state_t state;

    logic [10:0] row;
    logic [8:0]  previous_count;
    logic [8:0]  current_count;
    logic [8:0]  previous_index;
    logic        previous_loaded;
    logic [10:0] previous_start;
    logic [10:0] previous_end;
    logic [7:0]  previous_label;

    logic [10:0] run_start;
    logic [10:0] run_end;
    logic [7:0]  lookup_label;
    logic [7:0]  survivor;
    logic        survivor_valid;
    logic        survivor_continued;
    logic        lookup_continued;
    logic        survivor_switch;
    logic        prefetched;

    logic [8:0]  head_now;
    logic [8:0]  head_previous;
    logic [8:0]  free_head;
    logic        walk_second;
    logic        abort_phase;
    logic        aborting;
    logic        frame_flag;
    logic        line_dropped;
    logic        overrun_flag;

    // Close sweep: the record of run j is checked while run j + 1's record
    // is read. A cluster closed at run j can come back at run j + 1 with its
    // mark not yet written, so the last closed label is compared as well.
    logic [8:0]  sweep_index_1;
    logic [8:0]  sweep_index_2;
    logic [7:0]  last_closed;
    logic        last_closed_valid;
    logic        sweep_close;

    assign sweep_index_1 = previous_index + 9'd1;
    assign sweep_index_2 = previous_index + 9'd2;
    assign sweep_close   = !cm_forwarded && (cm_parity != row[0]) &&
                           !(last_closed_valid && lookup_label == last_closed);

    // A cluster that a run of this row already continued keeps its label
    // when a run joins it to one that no run of this row has reached yet.
    // Its label may already hold forward pointers from this row's merges,
    // and merging it away would lengthen those chains.
    assign survivor_switch = lookup_continued & ~survivor_continued;

    // The sweep passes over every label that has been merged away. The root
    // of its cluster at the end of the swept row is the label of the last run
    // of that row that reached the cluster, since that run's walk ends with the
    // cluster's survivor, so the decision is taken at that run's entry.

    // Cluster accumulator. The moments are two bits wider than the record
    // so that a merge sums exactly and saturates once at the end.
    logic [10:0]        acc_origin_x;
    logic [10:0]        acc_origin_y;
    logic [23:0]        acc_sum;
    logic signed [37:0] acc_moment_x;
    logic signed [37:0] acc_moment_y;

    // Translation of the later record: sum times origin offset, six bits of
    // the offset a cycle. Every sum is exact in 38 bits and saturates to 36
    // bits once, in a cycle of its own.
    logic [23:0]        late_sum;
    logic signed [5:0]  delta_x_high;
    logic signed [11:0] delta_y;

    logic               late_is_acc;
    logic               origin_step;
    logic               product_high;
    logic               product_low;
    logic               resolve_step;
    logic [24:0]        sum_total;
    logic signed [6:0]  multiplier_digit;
    logic [37:0]        product_sum;
    logic [37:0]        product_carry;
    logic [37:0]        addend_x;
    logic [37:0]        addend_y;
    logic [37:0]        addend_carry;
    logic signed [37:0] total_x;
    logic signed [37:0] total_y;

    // The sum is exact in 38 bits, and its top three bits tell an overflow of 36
    function automatic logic signed [37:0] saturate_moment(input logic signed [37:0] value);
        if (!value[37] && value[36:35] != 2'b00)
            return 38'sh07_FFFF_FFFF;
        else if (value[37] && value[36:35] != 2'b11)
            return -38'sh08_0000_0000;
        else
            return value;
    endfunction

    // The record to combine is copied out of the CM read register in the
    // resolve cycle, with the order of the two origins, and combined in the
    // next one, so no wide select hangs on the wrapper's register.
    logic [10:0]        record_origin_x;
    logic [10:0]        record_origin_y;
    logic [23:0]        record_sum;

    always_ff @(posedge clk) begin
        record_origin_x <= cm_origin_x;
        record_origin_y <= cm_origin_y;
        record_sum      <= cm_sum;
        late_is_acc     <= (acc_origin_y > cm_origin_y) ||
                           ((acc_origin_y == cm_origin_y) && (acc_origin_x > cm_origin_x));
    end

    always_ff @(posedge clk)
        if (state == RUN_RESOLVE)
            lookup_continued <= cm_parity == row[0];

    assign sum_total = {1'b0, acc_sum} + {1'b0, record_sum};

    // The offset digit for the next cycle's multiply is registered, so the
    // multiplier starts at a flop
    logic signed [11:0] delta_x_next;
    logic signed [11:0] delta_y_next;
    logic signed [6:0]  digit_next;

    assign delta_x_next = late_is_acc ? $signed({1'b0, acc_origin_x} - {1'b0, record_origin_x})
                                      : $signed({1'b0, record_origin_x} - {1'b0, acc_origin_x});
    assign delta_y_next = late_is_acc ? $signed({1'b0, acc_origin_y} - {1'b0, record_origin_y})
                                      : $signed({1'b0, record_origin_y} - {1'b0, acc_origin_y});

    always_comb
        case (state)
            COMBINE_ORIGIN: digit_next = $signed({1'b0, delta_x_next[5:0]});
            COMBINE_X_LOW:  digit_next = 7'(delta_x_high);
            COMBINE_X_HIGH: digit_next = $signed({1'b0, delta_y[5:0]});
            default:        digit_next = 7'($signed(delta_y[11:6]));
        endcase

    always_ff @(posedge clk)
        multiplier_digit <= digit_next;

    // Full-adder row: three vectors to a sum and a carry vector, modulo 2^38
    function automatic logic [75:0] compress(input logic [37:0] a, input logic [37:0] b, input logic [37:0] c);
        return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
    endfunction

    // The product is kept in carry-save form, so the multiply is only the
    // partial products and four full-adder rows, and its carries are
    // resolved by the accumulator's adder in the next cycle. The digit's
    // sign bit weighs -64, taken as the complement of the shifted sum plus
    // one, and that one sits in bit 0 of the second partial product.
    logic [37:0] partial [7];
    logic [75:0] row_1;
    logic [75:0] row_2;
    logic [75:0] row_3;
    logic [75:0] row_4;
    logic [75:0] row_5;

    always_comb begin
        for (int i = 0; i < 6; i++)
            partial[i] = multiplier_digit[i] ? 38'(late_sum) << i : 38'd0;
        partial[1][0] = multiplier_digit[6];
        partial[6]    = multiplier_digit[6] ? ~(38'(late_sum) << 6) : 38'd0;
    end

    assign row_1         = compress(partial[0], partial[1], partial[2]);
    assign row_2         = compress(partial[3], partial[4], partial[5]);
    assign row_3         = compress(row_1[37:0], row_1[75:38], row_2[37:0]);
    assign row_4         = compress(row_2[75:38], partial[6], row_3[37:0]);
    assign row_5         = compress(row_3[75:38], row_4[37:0], row_4[75:38]);
    assign product_sum   = row_5[37:0];
    assign product_carry = row_5[75:38];

    // Accumulation: one more full-adder row, then the carry-propagate add
    logic [75:0] gather_x;
    logic [75:0] gather_y;

    assign gather_x = compress(acc_moment_x, addend_x, addend_carry);
    assign gather_y = compress(acc_moment_y, addend_y, addend_carry);
    assign total_x  = gather_x[37:0] + gather_x[75:38];
    assign total_y  = gather_y[37:0] + gather_y[75:38];

    // ------------------------------------------------------------------------
    // Memory and pool controls
    // ------------------------------------------------------------------------

    logic [7:0] finish_label;

    assign finish_label = survivor_valid ? survivor : pool_next;

    always_comb begin
        fifo_pop              = 1'b0;
        rl_previous_read      = 1'b0;
        rl_current_read       = 1'b0;
        rl_current_write      = 1'b0;
        rl_previous_address   = previous_index[7:0];
        rl_current_address    = previous_index[7:0];
        rl_current_write_data = {2'b00, finish_label, run_end, run_start};
        cm_access             = 1'b0;
        cm_write              = 1'b0;
        cm_address            = lookup_label;
        cm0_write_data        = {acc_moment_x[17:0], acc_sum, acc_origin_y, acc_origin_x};
        cm1_write_data        = {8'd0, 1'b0, row[0], acc_moment_y[35:0], acc_moment_x[35:18]};
        cm0_mask              = '1;
        cm1_mask              = '1;
        pool_allocate         = 1'b0;
        pool_free             = 1'b0;
        pool_free_label       = cm_next[7:0];

        case (state)
            IDLE:
                fifo_pop = fifo_ready;

            RUN_CHECK:
                if (!previous_loaded) begin
                    rl_previous_read = previous_index != previous_count;
                end else if (!({1'b0, previous_end} + 12'd1 < {1'b0, run_start}) &&
                             !({1'b0, previous_start} > {1'b0, run_end} + 12'd1)) begin
                    cm_access  = 1'b1;
                    cm_address = previous_label;
                end

            // The previous line's next run is read while a cluster is
            // combined, when the run list will advance past this one
            RUN_CM_WAIT:
                if (!prefetched && previous_end <= run_end && sweep_index_1 != previous_count) begin
                    rl_previous_read    = 1'b1;
                    rl_previous_address = sweep_index_1[7:0];
                end

            RUN_RESOLVE:
                if (cm_forwarded) begin
                    cm_access  = 1'b1;
                    cm_address = cm_forward;
                end

            // The next run's record is read while this one is decided
            SWEEP_CHECK:
                if (sweep_index_1 != previous_count) begin
                    cm_access           = 1'b1;
                    cm_address          = rl_previous_data[29:22];
                    rl_previous_read    = sweep_index_2 != previous_count;
                    rl_previous_address = sweep_index_2[7:0];
                end

            COMBINE_DONE:
                if (survivor_valid) begin
                    cm_access      = 1'b1;
                    cm_write       = 1'b1;
                    cm_address     = survivor_switch ? survivor : lookup_label;
                    cm0_write_data = {55'd0, head_now};
                    cm1_write_data = {survivor_switch ? lookup_label : survivor, 1'b1, 55'd0};
                end

            RUN_FINISH:
                if (survivor_valid || pool_available) begin
                    cm_access          = 1'b1;
                    cm_write           = 1'b1;
                    cm_address         = finish_label;
                    rl_current_write   = 1'b1;
                    rl_current_address = current_count[7:0];
                    pool_allocate      = ~survivor_valid;
                end

            SWEEP_READ:
                rl_previous_read = previous_index != previous_count;

            SWEEP_LABEL: begin
                cm_access           = 1'b1;
                cm_address          = rl_previous_data[29:22];
                rl_previous_read    = sweep_index_1 != previous_count;
                rl_previous_address = sweep_index_1[7:0];
            end

            SWEEP_CLOSE:
                if (close_ready) begin
                    cm_access  = 1'b1;
                    cm_write   = 1'b1;
                    cm_address = close_label;
                    cm0_mask   = '0;
                    cm1_mask   = 64'd1 << 54;
                end

            FREE_READ:
                if (free_head[8]) begin
                    cm_access  = 1'b1;
                    cm_address = free_head[7:0];
                end

            FREE_DATA: begin
                pool_free       = 1'b1;
                pool_free_label = free_head[7:0];
            end

            ABORT_READ:
                if (previous_index != (abort_phase ? current_count : previous_count)) begin
                    rl_previous_read = ~abort_phase;
                    rl_current_read  = abort_phase;
                end

            ABORT_DATA: begin
                pool_free       = 1'b1;
                pool_free_label = abort_phase ? rl_current_data[29:22] : rl_previous_data[29:22];
            end

            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state              <= IDLE;
            row                <= '0;
            rl_select          <= 1'b0;
            previous_count     <= '0;
            current_count      <= '0;
            previous_index     <= '0;
            previous_loaded    <= 1'b0;
            survivor_valid     <= 1'b0;
            head_now           <= '0;
            head_previous      <= '0;
            free_head          <= '0;
            walk_second        <= 1'b0;
            abort_phase        <= 1'b0;
            aborting           <= 1'b0;
            frame_flag         <= 1'b0;
            line_dropped       <= 1'b0;
            overrun_flag       <= 1'b0;
            last_closed_valid  <= 1'b0;
            prefetched         <= 1'b0;
            close_valid        <= 1'b0;
            close_kind         <= '0;
            close_label        <= '0;
            close_sum          <= '0;
            last_closed        <= '0;
            lookup_label       <= '0;
            survivor           <= '0;
            survivor_continued <= 1'b0;
            runs_dropped       <= 1'b0;
            clusters_dropped   <= 1'b0;
            line_overrun       <= 1'b0;
        end else begin
            runs_dropped     <= run_rejected;
            clusters_dropped <= 1'b0;
            line_overrun     <= 1'b0;

            case (state)
                IDLE:
                    if (fifo_ready) begin
                        case (head_kind)
                            KIND_RUN:
                                if (current_count[8]) begin
                                    runs_dropped <= 1'b1;
                                    line_dropped <= 1'b1;
                                end else begin
                                    survivor_valid <= 1'b0;
                                    state          <= RUN_CHECK;
                                end
                            KIND_LINE_END: begin
                                overrun_flag   <= head_sum[0] | line_dropped;
                                frame_flag     <= 1'b0;
                                previous_index <= '0;
                                state          <= SWEEP_READ;
                            end
                            KIND_FRAME_END: begin
                                overrun_flag   <= 1'b0;
                                frame_flag     <= 1'b1;
                                previous_index <= '0;
                                state          <= SWEEP_READ;
                            end
                            default: begin
                                abort_phase    <= 1'b0;
                                previous_index <= '0;
                                state          <= ABORT_READ;
                            end
                        endcase
                    end

                RUN_CHECK:
                    if (!previous_loaded) begin
                        state <= (previous_index == previous_count) ? RUN_FINISH : RUN_RL_WAIT;
                    end else if ({1'b0, previous_end} + 12'd1 < {1'b0, run_start}) begin
                        previous_loaded <= 1'b0;
                        previous_index  <= previous_index + 9'd1;
                    end else if ({1'b0, previous_start} > {1'b0, run_end} + 12'd1) begin
                        state <= RUN_FINISH;
                    end else begin
                        lookup_label <= previous_label;
                        state        <= RUN_CM_WAIT;
                    end

                RUN_RL_WAIT:
                    state <= RUN_RL_DATA;

                RUN_RL_DATA: begin
                    previous_loaded <= 1'b1;
                    state           <= RUN_CHECK;
                end

                RUN_CM_WAIT: begin
                    if (previous_end <= run_end && sweep_index_1 != previous_count)
                        prefetched <= 1'b1;
                    state <= RUN_RESOLVE;
                end

                RUN_RESOLVE:
                    if (cm_forwarded) begin
                        lookup_label <= cm_forward;
                        state        <= RUN_CM_WAIT;
                    end else if (survivor_valid && lookup_label == survivor) begin
                        state <= RUN_NEXT;
                    end else begin
                        state <= COMBINE_ORIGIN;
                    end

                COMBINE_ORIGIN:
                    state <= COMBINE_X_LOW;

                COMBINE_X_LOW:
                    state <= COMBINE_X_HIGH;

                COMBINE_X_HIGH:
                    state <= COMBINE_Y_LOW;

                COMBINE_Y_LOW:
                    state <= COMBINE_Y_HIGH;

                COMBINE_Y_HIGH:
                    state <= COMBINE_DONE;

                COMBINE_DONE: begin
                    if (!survivor_valid) begin
                        survivor           <= lookup_label;
                        survivor_valid     <= 1'b1;
                        survivor_continued <= lookup_continued;
                    end else if (survivor_switch) begin
                        head_now           <= {1'b1, survivor};
                        survivor           <= lookup_label;
                        survivor_continued <= 1'b1;
                    end else begin
                        head_now <= {1'b1, lookup_label};
                    end
                    state <= RUN_NEXT;
                end

                RUN_NEXT: begin
                    prefetched <= 1'b0;
                    if (previous_end <= run_end) begin
                        previous_loaded <= prefetched;
                        previous_index  <= sweep_index_1;
                        state           <= RUN_CHECK;
                    end else begin
                        state <= RUN_FINISH;
                    end
                end

                RUN_FINISH: begin
                    if (survivor_valid || pool_available)
                        current_count <= current_count + 9'd1;
                    else
                        clusters_dropped <= 1'b1;
                    state <= IDLE;
                end

                SWEEP_READ: begin
                    free_head         <= head_previous;
                    walk_second       <= 1'b0;
                    last_closed_valid <= 1'b0;
                    state             <= (previous_index == previous_count) ? FREE_READ : SWEEP_WAIT;
                end

                SWEEP_WAIT:
                    state <= SWEEP_LABEL;

                SWEEP_LABEL: begin
                    lookup_label <= rl_previous_data[29:22];
                    state        <= SWEEP_CM_WAIT;
                end

                SWEEP_CM_WAIT:
                    state <= SWEEP_CHECK;

                SWEEP_CHECK: begin
                    if (sweep_close) begin
                        close_valid       <= 1'b1;
                        close_kind        <= CLOSE_CLUSTER;
                        close_label       <= lookup_label;
                        close_sum         <= cm_sum;
                        last_closed       <= lookup_label;
                        last_closed_valid <= 1'b1;
                    end
                    lookup_label   <= rl_previous_data[29:22];
                    previous_index <= sweep_index_1;
                    if (sweep_close)
                        state <= SWEEP_CLOSE;
                    else if (sweep_index_1 != previous_count)
                        state <= SWEEP_CM_WAIT;
                    else
                        state <= FREE_READ;
                end

                SWEEP_CLOSE:
                    if (close_ready) begin
                        close_valid <= 1'b0;
                        state       <= (previous_index != previous_count) ? SWEEP_CHECK : FREE_READ;
                    end

                FREE_READ:
                    if (free_head[8]) begin
                        state <= FREE_WAIT;
                    end else if (aborting && !walk_second) begin
                        free_head   <= head_now;
                        walk_second <= 1'b1;
                    end else if (aborting) begin
                        close_valid <= 1'b1;
                        close_kind  <= CLOSE_FRAME_ABORT;
                        state       <= FRAME_CLOSE;
                    end else begin
                        state <= SWAP;
                    end

                FREE_WAIT:
                    state <= FREE_DATA;

                FREE_DATA: begin
                    free_head <= cm_next;
                    state     <= FREE_READ;
                end

                SWAP: begin
                    rl_select       <= ~rl_select;
                    previous_count  <= current_count;
                    current_count   <= '0;
                    head_previous   <= head_now;
                    head_now        <= '0;
                    previous_index  <= '0;
                    previous_loaded <= 1'b0;
                    row             <= row + 11'd1;
                    line_dropped    <= 1'b0;
                    line_overrun    <= overrun_flag;
                    if (frame_flag) begin
                        close_valid <= 1'b1;
                        close_kind  <= CLOSE_FRAME_END;
                        state       <= FRAME_CLOSE;
                    end else begin
                        state <= IDLE;
                    end
                end

                FRAME_CLOSE:
                    if (close_ready) begin
                        close_valid     <= 1'b0;
                        row             <= '0;
                        previous_count  <= '0;
                        current_count   <= '0;
                        previous_index  <= '0;
                        previous_loaded <= 1'b0;
                        head_previous   <= '0;
                        head_now        <= '0;
                        aborting        <= 1'b0;
                        line_dropped    <= 1'b0;
                        state           <= IDLE;
                    end

                ABORT_READ:
                    if (previous_index == (abort_phase ? current_count : previous_count)) begin
                        previous_index <= '0;
                        if (!abort_phase) begin
                            abort_phase <= 1'b1;
                        end else begin
                            free_head   <= head_previous;
                            walk_second <= 1'b0;
                            aborting    <= 1'b1;
                            state       <= FREE_READ;
                        end
                    end else begin
                        state <= ABORT_WAIT;
                    end

                ABORT_WAIT:
                    state <= ABORT_DATA;

                ABORT_DATA: begin
                    previous_index <= previous_index + 9'd1;
                    state          <= ABORT_READ;
                end

                default:
                    state <= IDLE;
            endcase
        end

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------

    // The accumulator takes its source from flags registered one cycle
    // ahead, because a decode of the state in front of the wide multiplexers
    // is too slow once their select trees are built.
    logic combine_begin;
    logic take_head;
    logic add_x;
    logic add_y;
    logic saturate_x;
    logic saturate_y;
    logic hold_x;
    logic hold_y;

    assign combine_begin = (state == RUN_RESOLVE) && !cm_forwarded && !(survivor_valid && lookup_label == survivor);
    assign take_head     = (state == IDLE) && fifo_ready && head_kind == KIND_RUN;
    assign hold_x        = !(take_head || add_x || saturate_x);
    assign hold_y        = !(take_head || add_y || saturate_y);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            origin_step  <= 1'b0;
            add_x        <= 1'b0;
            add_y        <= 1'b0;
            saturate_x   <= 1'b0;
            saturate_y   <= 1'b0;
            product_high <= 1'b0;
            resolve_step <= 1'b0;
        end else begin
            origin_step  <= combine_begin;
            add_x        <= combine_begin || (state == COMBINE_X_LOW) || (state == COMBINE_X_HIGH);
            add_y        <= combine_begin || (state == COMBINE_Y_LOW) || (state == COMBINE_Y_HIGH);
            saturate_x   <= state == COMBINE_Y_LOW;
            saturate_y   <= (state == COMBINE_DONE) ||
                            ((state == RUN_RESOLVE) && !cm_forwarded && survivor_valid && lookup_label == survivor);
            product_high <= (state == COMBINE_X_LOW) || (state == COMBINE_Y_LOW);
            resolve_step <= state == RUN_CM_WAIT;
        end

    assign product_low = !product_high && !resolve_step;

    always_ff @(posedge clk) begin
        if (take_head) begin
            run_start    <= head_start;
            run_end      <= head_end;
            acc_origin_x <= head_start;
            acc_origin_y <= row;
            acc_sum      <= {1'b0, head_sum};
        end else if (origin_step) begin
            acc_origin_x <= late_is_acc ? record_origin_x : acc_origin_x;
            acc_origin_y <= late_is_acc ? record_origin_y : acc_origin_y;
            acc_sum      <= sum_total[24] ? 24'hFF_FFFF : sum_total[23:0];
        end

        // The later origin is translated onto the earlier one
        if (origin_step) begin
            late_sum     <= late_is_acc ? acc_sum : record_sum;
            delta_x_high <= delta_x_next[11:6];
            delta_y      <= delta_y_next;
        end

        // The sources are exclusive, so an AND-OR keeps their selects parallel
        acc_moment_x <= ({38{take_head}} & {4'd0, head_moment}) | ({38{add_x}} & total_x) |
                        ({38{saturate_x}} & saturate_moment(acc_moment_x)) | ({38{hold_x}} & acc_moment_x);
        acc_moment_y <= ({38{add_y}} & total_y) | ({38{saturate_y}} & saturate_moment(acc_moment_y)) |
                        ({38{hold_y}} & acc_moment_y);

        // Each adder takes a register: the record's moments in the origin
        // step, else the product of the cycle before, shifted for a high digit
        addend_x     <= ({38{resolve_step}} & 38'($signed(cm_moment_x))) |
                        ({38{product_high}} & (product_sum << 6)) | ({38{product_low}} & product_sum);
        addend_y     <= ({38{resolve_step}} & 38'($signed(cm_moment_y))) |
                        ({38{product_high}} & (product_sum << 6)) | ({38{product_low}} & product_sum);
        addend_carry <= ({38{product_high}} & (product_carry << 6)) | ({38{product_low}} & product_carry);

        if (state == RUN_RL_DATA || (state == RUN_NEXT && prefetched && previous_end <= run_end)) begin
            previous_start <= rl_previous_data[10:0];
            previous_end   <= rl_previous_data[21:11];
            previous_label <= rl_previous_data[29:22];
        end
    end

    assign cm_reserved = (state == RUN_CHECK) || (state == RUN_RESOLVE) || (state == COMBINE_DONE) ||
                         (state == RUN_FINISH) || (state == SWEEP_LABEL) || (state == SWEEP_CHECK) ||
                         (state == SWEEP_CLOSE) || (state == FREE_READ);

    assign busy = (state != IDLE) | (fifo_count != 7'd0) | close_valid | (|record_stage) | pool_settling |
                  runs_dropped | clusters_dropped | line_overrun;

endmodule
