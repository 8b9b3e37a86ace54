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

    // Saturation limits of a record: the sum in 24 bits, each moment in 35
    localparam logic [23:0] SUM_MAX    = 24'hFF_FFFF;
    localparam logic [34:0] MOMENT_MAX = 35'h7_FFFF_FFFF;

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
    // CM0: {5'b0, moment_x[58:24], sum[23:0]}
    // CM1: {forward label[63:56], forwarded[55], parity[54], 14'b0, rank[39:35], moment_y[34:0]}
    // Moments are taken about the frame's origin, so records add without a
    // translation. A merged label keeps only its forward pointer.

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

    // Record reads take the cycles in which the merge state cannot use CM, a
    // plain decode of the state, so the grant is not a long path.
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

    logic [23:0] cm_sum;
    logic [34:0] cm_moment_x;
    logic [34:0] cm_moment_y;
    logic [4:0]  cm_rank;
    logic        cm_parity;
    logic        cm_forwarded;
    logic [7:0]  cm_forward;

    assign cm_sum       = cm0_read_data[23:0];
    assign cm_moment_x  = cm0_read_data[58:24];
    assign cm_moment_y  = cm1_read_data[34:0];
    assign cm_rank      = cm1_read_data[39:35];
    assign cm_parity    = cm1_read_data[54];
    assign cm_forwarded = cm1_read_data[55];
    assign cm_forward   = cm1_read_data[63:56];

    // Record port: the origin fields are 0, since the moments are taken
    // about the frame's origin
    logic [1:0] record_stage;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            record_stage <= '0;
        else
            record_stage <= {record_stage[0], record_grant};

    assign record_valid = record_stage[1];
    assign record_data  = {10'd0, 1'b0, cm_moment_y, 1'b0, cm_moment_x, cm_sum, 22'd0};

    // ------------------------------------------------------------------------
    // Label pool
    // ------------------------------------------------------------------------

    logic       pool_allocate;
    logic       pool_free;
    logic [7:0] pool_free_label;
    logic       pool_mark;
    logic [7:0] pool_mark_label;
    logic       pool_line_free;
    logic       pool_abort_free;
    logic       pool_available;
    logic [7:0] pool_next;
    logic       pool_settling;

    merge_label_pool u_pool (
        .clk           (clk),
        .rst_n         (rst_n),
        .allocate      (pool_allocate),
        .free          (pool_free),
        .free_label    (pool_free_label),
        .mark          (pool_mark),
        .mark_label    (pool_mark_label),
        .line_free     (pool_line_free),
        .abort_free    (pool_abort_free),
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

    typedef enum logic [3:0] {
        IDLE,
        WALK,
        FINISH,
        SWEEP,
        SWEEP_END,
        ABORT_READ,
        ABORT_WAIT,
        ABORT_DATA,
        ABORT_END
    } merge_state_t;

    (* fsm_encoding = "one-hot" *)
    merge_state_t state;

    logic [10:0] row;
    logic [8:0]  previous_count;
    logic [8:0]  current_count;
    logic        frame_flag;
    logic        line_dropped;
    logic        overrun_flag;
    logic        abort_phase;
    logic [8:0]  abort_index;

    logic [10:0] run_start;
    logic [10:0] run_end;

    // ------------------------------------------------------------------------
    // Previous-line run list: a read a cycle into a queue of three entries
    // ------------------------------------------------------------------------

    // The walk and the sweep read the previous line's list in x order. A read
    // is issued while the queue, the reads in flight and this cycle's pop
    // leave room, and its word enters the queue two cycles later. Reads are
    // issued only in the walk and the sweep, so every run starts its walk
    // with the queue as the run before left it.
    logic [29:0] queue_entry [3];
    logic [1:0]  queue_count;
    logic [8:0]  list_index;
    logic        list_read;
    logic        list_flight_1;
    logic        list_flight_2;
    logic        list_restart;
    logic        queue_pop;
    logic        list_done;

    logic [10:0] entry_start;
    logic [10:0] entry_end;
    logic [7:0]  entry_label;
    logic        entry_valid;

    assign entry_start = queue_entry[0][10:0];
    assign entry_end   = queue_entry[0][21:11];
    assign entry_label = queue_entry[0][29:22];
    assign entry_valid = queue_count != 2'd0;

    assign list_read = ((state == WALK) || (state == SWEEP)) && (list_index != previous_count) &&
                       ({1'b0, queue_count} + 3'(list_flight_1) + 3'(list_flight_2) - 3'(queue_pop) < 3'd3);
    assign list_done = (queue_count == 2'd0) && (list_index == previous_count) && !list_flight_1 && !list_flight_2;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            queue_count   <= '0;
            list_index    <= '0;
            list_flight_1 <= 1'b0;
            list_flight_2 <= 1'b0;
        end else if (list_restart) begin
            queue_count   <= '0;
            list_index    <= '0;
            list_flight_1 <= 1'b0;
            list_flight_2 <= 1'b0;
        end else begin
            list_flight_1 <= list_read;
            list_flight_2 <= list_flight_1;
            if (list_read)
                list_index <= list_index + 9'd1;
            queue_count <= queue_count - 2'(queue_pop) + 2'(list_flight_2);
        end

    // Shift on a pop, and the arriving word goes behind the kept entries
    logic [1:0] queue_fill;

    assign queue_fill = queue_count - 2'(queue_pop);

    always_ff @(posedge clk) begin
        if (queue_pop) begin
            queue_entry[0] <= queue_entry[1];
            queue_entry[1] <= queue_entry[2];
        end
        if (list_flight_2)
            queue_entry[queue_fill] <= rl_previous_data[29:0];
    end

    // ------------------------------------------------------------------------
    // CM lookups: a read a cycle, two in flight, answered in order
    // ------------------------------------------------------------------------

    // A lookup's word arrives two cycles after its read. A forwarded word
    // sends a read of its pointer at once, and a lookup read in the cycle
    // before is then dropped and read again in the next free cycle, so the
    // words always arrive in the order of the run list. A merge or a close
    // writes CM in the cycle in which its word arrives, and a lookup read in
    // the cycle before that write sees the old word: a label written in the
    // cycle before is therefore compared with every arriving label.
    logic       lookup_1;
    logic       lookup_2;
    logic [7:0] lookup_label_1;
    logic [7:0] lookup_label_2;
    logic       replay;
    logic [7:0] replay_label;
    logic       wrote;
    logic [7:0] wrote_label;

    logic       lookup_read;
    logic [7:0] lookup_read_label;
    logic       chain_read;
    logic       arrival;
    logic       arrival_stale;

    assign arrival       = lookup_2;
    assign arrival_stale = wrote && (lookup_label_2 == wrote_label);
    assign chain_read    = arrival && (state == WALK) && cm_forwarded && !arrival_stale;

    // ------------------------------------------------------------------------
    // Walk
    // ------------------------------------------------------------------------

    // The survivor is the cluster of higher rank. On equal ranks the cluster
    // found first survives and its rank grows by one (union by rank). Ranks
    // grow strictly along a chain, and a root of rank r has taken at least
    // 2^r runs, so no chain in a frame is longer than 21 steps and the rank
    // never reaches its limit of 31.
    logic [7:0] survivor;
    logic       survivor_valid;
    logic [4:0] survivor_rank;
    logic       walk_done;

    logic       entry_passed;
    logic       entry_beyond;
    logic       entry_touches;
    logic       touch_read;

    assign entry_passed  = entry_valid && ({1'b0, entry_end} + 12'd1 < {1'b0, run_start});
    assign entry_beyond  = entry_valid && ({1'b0, entry_start} > {1'b0, run_end} + 12'd1);
    assign entry_touches = entry_valid && !entry_passed && !entry_beyond;

    // Decision on an arriving word that is not forwarded
    logic       found;
    logic       found_same;
    logic       found_first;
    logic       found_wins;
    logic       merge_write;
    logic [7:0] merge_loser;
    logic [7:0] merge_keeper;

    assign found        = arrival && (state == WALK) && (!cm_forwarded || arrival_stale);
    assign found_same   = arrival_stale || (survivor_valid && lookup_label_2 == survivor);
    assign found_first  = found && !found_same && !survivor_valid;
    assign found_wins   = cm_rank > survivor_rank;
    assign merge_write  = found && !found_same && survivor_valid;
    assign merge_loser  = found_wins ? survivor : lookup_label_2;
    assign merge_keeper = found_wins ? lookup_label_2 : survivor;

    // The record of a found cluster is copied out of the read register and
    // added in the next cycle, so no wide adder hangs on the wrapper's register
    logic        add_pending;
    logic [23:0] add_sum;
    logic [34:0] add_moment_x;
    logic [34:0] add_moment_y;

    logic [23:0] acc_sum;
    logic [34:0] acc_moment_x;
    logic [34:0] acc_moment_y;

    logic [24:0] total_sum;
    logic [35:0] total_x;
    logic [35:0] total_y;

    assign total_sum = {1'b0, acc_sum} + {1'b0, add_sum};
    assign total_x   = {1'b0, acc_moment_x} + {1'b0, add_moment_x};
    assign total_y   = {1'b0, acc_moment_y} + {1'b0, add_moment_y};

    // The run's own moment about the row axis
    logic [33:0] run_moment_y;

    assign run_moment_y = head_sum * row;

    // ------------------------------------------------------------------------
    // Sweep
    // ------------------------------------------------------------------------

    // A cluster is closed at the first run of the swept list that carries
    // its label. A label merged away is passed over: the last run of the
    // swept row that reached a cluster carries the cluster's label at the end
    // of that row, since a run's walk ends with the survivor of every cluster
    // it reached.
    logic sweep_close;

    assign sweep_close = arrival && (state == SWEEP) && !arrival_stale && !cm_forwarded && (cm_parity != row[0]);

    // Close entries wait in a queue of four. The sweep reads a word only
    // while the queue has room for it and for the words in flight.
    logic [33:0] close_entry [4];
    logic [2:0]  close_count;
    logic        close_push;
    logic [33:0] close_push_data;
    logic        close_pop;
    logic        close_room;

    assign close_valid = close_count != 3'd0;
    assign close_kind  = close_entry[0][33:32];
    assign close_label = close_entry[0][31:24];
    assign close_sum   = close_entry[0][23:0];
    assign close_pop   = close_valid & close_ready;
    assign close_room  = close_count + 3'(lookup_1) + 3'(lookup_2) < 3'd4;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            close_count <= '0;
        else
            close_count <= close_count + 3'(close_push) - 3'(close_pop);

    logic [2:0] close_fill;

    assign close_fill = close_count - 3'(close_pop);

    always_ff @(posedge clk) begin
        if (close_pop) begin
            close_entry[0] <= close_entry[1];
            close_entry[1] <= close_entry[2];
            close_entry[2] <= close_entry[3];
        end
        if (close_push)
            close_entry[close_fill[1:0]] <= close_push_data;
    end

    // ------------------------------------------------------------------------
    // Memory, queue and pool controls
    // ------------------------------------------------------------------------

    logic [7:0] finish_label;
    logic       finish_write;

    assign finish_label = survivor_valid ? survivor : pool_next;
    assign finish_write = survivor_valid || pool_available;

    always_comb begin
        fifo_pop              = 1'b0;
        queue_pop             = 1'b0;
        list_restart          = 1'b0;
        rl_previous_read      = list_read;
        rl_current_read       = 1'b0;
        rl_current_write      = 1'b0;
        rl_previous_address   = list_index[7:0];
        rl_current_address    = current_count[7:0];
        rl_current_write_data = {2'b00, finish_label, run_end, run_start};
        cm_access             = 1'b0;
        cm_write              = 1'b0;
        cm_address            = entry_label;
        cm0_write_data        = {5'd0, acc_moment_x, acc_sum};
        cm1_write_data        = {8'd0, 1'b0, row[0], 14'd0, survivor_valid ? survivor_rank : 5'd0, acc_moment_y};
        cm0_mask              = '1;
        cm1_mask              = '1;
        pool_allocate         = 1'b0;
        pool_free             = 1'b0;
        pool_free_label       = abort_phase ? rl_current_data[29:22] : rl_previous_data[29:22];
        pool_mark             = 1'b0;
        pool_mark_label       = merge_loser;
        pool_line_free        = 1'b0;
        pool_abort_free       = 1'b0;
        lookup_read           = 1'b0;
        lookup_read_label     = entry_label;
        touch_read            = 1'b0;
        close_push            = 1'b0;
        close_push_data       = {CLOSE_CLUSTER, lookup_label_2, cm_sum};

        case (state)
            IDLE: begin
                fifo_pop     = fifo_ready;
                list_restart = fifo_ready && head_kind != KIND_RUN;
            end

            WALK: begin
                // An arriving word takes the port for its pointer or its merge
                if (chain_read) begin
                    cm_access         = 1'b1;
                    cm_address        = cm_forward;
                    lookup_read       = 1'b1;
                    lookup_read_label = cm_forward;
                end else if (merge_write) begin
                    cm_access      = 1'b1;
                    cm_write       = 1'b1;
                    cm_address     = merge_loser;
                    cm0_mask       = '0;
                    cm1_mask       = {9'h1FF, 55'd0};
                    cm1_write_data = {merge_keeper, 1'b1, 55'd0};
                    pool_mark      = 1'b1;
                end else if (replay) begin
                    cm_access         = 1'b1;
                    cm_address        = replay_label;
                    lookup_read       = 1'b1;
                    lookup_read_label = replay_label;
                end else if (!walk_done && entry_touches) begin
                    cm_access   = 1'b1;
                    cm_address  = entry_label;
                    lookup_read = 1'b1;
                    touch_read  = 1'b1;
                    queue_pop   = entry_end <= run_end;
                end
                if (!walk_done && entry_passed)
                    queue_pop = 1'b1;
            end

            FINISH:
                if (finish_write) begin
                    cm_access        = 1'b1;
                    cm_write         = 1'b1;
                    cm_address       = finish_label;
                    rl_current_write = 1'b1;
                    pool_allocate    = ~survivor_valid;
                end

            SWEEP: begin
                if (sweep_close) begin
                    cm_access  = 1'b1;
                    cm_write   = 1'b1;
                    cm_address = lookup_label_2;
                    cm0_mask   = '0;
                    cm1_mask   = 64'd1 << 54;
                    close_push = 1'b1;
                end else if (entry_valid && close_room) begin
                    cm_access   = 1'b1;
                    cm_address  = entry_label;
                    lookup_read = 1'b1;
                    queue_pop   = 1'b1;
                end
            end

            SWEEP_END:
                if (!frame_flag || close_count != 3'd4) begin
                    list_restart    = 1'b1;
                    pool_line_free  = 1'b1;
                    close_push      = frame_flag;
                    close_push_data = {CLOSE_FRAME_END, 32'd0};
                end

            ABORT_READ: begin
                rl_previous_read    = ~abort_phase && abort_index != previous_count;
                rl_previous_address = abort_index[7:0];
                rl_current_read     = abort_phase && abort_index != current_count;
                rl_current_address  = abort_index[7:0];
            end

            ABORT_DATA:
                pool_free = 1'b1;

            ABORT_END:
                if (close_count != 3'd4) begin
                    list_restart    = 1'b1;
                    pool_abort_free = 1'b1;
                    close_push      = 1'b1;
                    close_push_data = {CLOSE_FRAME_ABORT, 32'd0};
                end

            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // Lookup pipeline
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            lookup_1    <= 1'b0;
            lookup_2    <= 1'b0;
            replay      <= 1'b0;
            wrote       <= 1'b0;
            add_pending <= 1'b0;
        end else begin
            // A pointer read drops the lookup read one cycle before it
            lookup_1    <= lookup_read;
            lookup_2    <= lookup_1 && !chain_read;
            wrote       <= cm_write && ((state == WALK) || (state == SWEEP));
            add_pending <= found && !found_same;
            if (chain_read && lookup_1)
                replay <= 1'b1;
            else if ((state == WALK) && !chain_read && !merge_write && replay)
                replay <= 1'b0;
        end

    always_ff @(posedge clk) begin
        lookup_label_1 <= lookup_read_label;
        lookup_label_2 <= lookup_label_1;
        wrote_label    <= cm_address;
        if (chain_read && lookup_1)
            replay_label <= lookup_label_1;
        add_sum      <= cm_sum;
        add_moment_x <= cm_moment_x;
        add_moment_y <= cm_moment_y;
    end

    // ------------------------------------------------------------------------
    // State machine
    // ------------------------------------------------------------------------

    // The walk ends when no run of the list is left for it and its last word
    // has arrived and been added
    logic walk_idle_next;

    assign walk_idle_next = !lookup_read && !(lookup_1 && !chain_read) && !(replay || (chain_read && lookup_1)) &&
                            !(found && !found_same);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state            <= IDLE;
            row              <= '0;
            previous_count   <= '0;
            current_count    <= '0;
            rl_select        <= 1'b0;
            frame_flag       <= 1'b0;
            line_dropped     <= 1'b0;
            overrun_flag     <= 1'b0;
            abort_phase      <= 1'b0;
            abort_index      <= '0;
            run_start        <= '0;
            run_end          <= '0;
            survivor         <= '0;
            survivor_valid   <= 1'b0;
            survivor_rank    <= '0;
            walk_done        <= 1'b0;
            runs_dropped     <= 1'b0;
            clusters_dropped <= 1'b0;
            line_overrun     <= 1'b0;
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
                                    run_start      <= head_start;
                                    run_end        <= head_end;
                                    survivor_valid <= 1'b0;
                                    survivor_rank  <= '0;
                                    walk_done      <= 1'b0;
                                    state          <= WALK;
                                end
                            KIND_LINE_END: begin
                                overrun_flag <= head_sum[0] | line_dropped;
                                frame_flag   <= 1'b0;
                                state        <= SWEEP;
                            end
                            KIND_FRAME_END: begin
                                overrun_flag <= 1'b0;
                                frame_flag   <= 1'b1;
                                state        <= SWEEP;
                            end
                            default: begin
                                abort_phase <= 1'b0;
                                abort_index <= '0;
                                state       <= ABORT_READ;
                            end
                        endcase
                    end

                WALK: begin
                    if (found_first) begin
                        survivor       <= lookup_label_2;
                        survivor_valid <= 1'b1;
                        survivor_rank  <= cm_rank;
                    end else if (merge_write) begin
                        survivor <= merge_keeper;
                        if (found_wins)
                            survivor_rank <= cm_rank;
                        else if (cm_rank == survivor_rank && survivor_rank != 5'd31)
                            survivor_rank <= survivor_rank + 5'd1;
                    end
                    if (!walk_done && !chain_read && !merge_write && !replay && entry_touches && entry_end > run_end)
                        walk_done <= 1'b1;
                    else if (!walk_done && (entry_beyond || list_done))
                        walk_done <= 1'b1;
                    if ((walk_done || entry_beyond || list_done) && walk_idle_next)
                        state <= FINISH;
                end

                FINISH: begin
                    if (finish_write)
                        current_count <= current_count + 9'd1;
                    else
                        clusters_dropped <= 1'b1;
                    state <= IDLE;
                end

                SWEEP:
                    if (list_done && !lookup_1 && !lookup_2)
                        state <= SWEEP_END;

                SWEEP_END:
                    if (!frame_flag || close_count != 3'd4) begin
                        rl_select      <= ~rl_select;
                        previous_count <= frame_flag ? 9'd0 : current_count;
                        current_count  <= '0;
                        row            <= frame_flag ? 11'd0 : row + 11'd1;
                        line_dropped   <= 1'b0;
                        line_overrun   <= overrun_flag;
                        state          <= IDLE;
                    end

                ABORT_READ:
                    if (abort_index == (abort_phase ? current_count : previous_count)) begin
                        abort_index <= '0;
                        if (!abort_phase)
                            abort_phase <= 1'b1;
                        else
                            state <= ABORT_END;
                    end else begin
                        state <= ABORT_WAIT;
                    end

                ABORT_WAIT:
                    state <= ABORT_DATA;

                ABORT_DATA: begin
                    abort_index <= abort_index + 9'd1;
                    state       <= ABORT_READ;
                end

                ABORT_END:
                    if (close_count != 3'd4) begin
                        row            <= '0;
                        previous_count <= '0;
                        current_count  <= '0;
                        line_dropped   <= 1'b0;
                        state          <= IDLE;
                    end

                default:
                    state <= IDLE;
            endcase
        end

    // ------------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------------

    // Every field saturates: the sums of non-negative parts are exact up to
    // the limit, so the order of the additions does not matter.
    always_ff @(posedge clk)
        if ((state == IDLE) && fifo_ready && head_kind == KIND_RUN) begin
            acc_sum      <= {1'b0, head_sum};
            acc_moment_x <= 35'(head_moment);
            acc_moment_y <= 35'(run_moment_y);
        end else if (add_pending) begin
            acc_sum      <= total_sum[24] ? SUM_MAX : total_sum[23:0];
            acc_moment_x <= total_x[35] ? MOMENT_MAX : total_x[34:0];
            acc_moment_y <= total_y[35] ? MOMENT_MAX : total_y[34:0];
        end

    assign cm_reserved = !((state == IDLE) || (state == ABORT_READ) || (state == ABORT_WAIT) ||
                           (state == ABORT_DATA));

    assign busy = (state != IDLE) | (fifo_count != 7'd0) | close_valid | (|record_stage) | pool_settling |
                  runs_dropped | clusters_dropped | line_overrun;

endmodule
