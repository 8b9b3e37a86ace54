// ============================================================================
// pixel_frontend.sv : threshold, run detection and run moments
// ============================================================================

module pixel_frontend
    import aru_pkg::*;
(
    input  logic          clk,
    input  logic          rst_n,

    input  logic          pix_valid,
    input  logic          pix_line_start,
    input  logic          pix_frame_start,
    input  logic [23:0]   pix_data,
    input  pixel_config_t pixel_config,

    output logic          token_valid,
    output logic [1:0]    token_kind,
    output logic [10:0]   run_row,
    output logic [10:0]   run_start_x,
    output logic [10:0]   run_end_x,
    output logic [23:0]   run_sum,
    output logic [33:0]   run_moment,

    output logic          frame_begin,
    output logic          last_pixel,
    output logic          busy
);

    localparam logic [1:0] KIND_RUN         = 2'd0;
    localparam logic [1:0] KIND_LINE_END    = 2'd1;
    localparam logic [1:0] KIND_FRAME_END   = 2'd2;
    localparam logic [1:0] KIND_FRAME_ABORT = 2'd3;

    // ------------------------------------------------------------------------
    // Stage A: input registers
    // ------------------------------------------------------------------------

    // The pair and its configuration are registered before any logic,
    // because both arrive over long wires from the top's input flops and
    // from the sequencer.
    logic          a_valid;
    logic          a_line_start;
    logic          a_frame_start;
    logic [23:0]   a_data;
    pixel_config_t a_config;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            a_valid <= 1'b0;
        else
            a_valid <= pix_valid;

    always_ff @(posedge clk) begin
        a_line_start  <= pix_line_start;
        a_frame_start <= pix_frame_start;
        a_data        <= pix_data;
        a_config      <= pixel_config;
    end

    // ------------------------------------------------------------------------
    // Frame and line position
    // ------------------------------------------------------------------------

    logic        active;
    logic        line_open;
    logic [10:0] column;
    logic [10:0] row;

    logic        start_frame;
    logic        line_abort;
    logic        frame_abort;
    logic        new_line;
    logic        in_line;
    logic [10:0] column_next;
    logic [10:0] row_next;
    logic [10:0] column_now;
    logic [10:0] row_now;
    logic [10:0] last_column;
    logic [10:0] last_row;
    logic        line_last;
    logic        frame_last;

    assign last_column = a_config.width[11:1] - 11'd1;
    assign last_row    = 11'(a_config.height - 12'd1);

    assign start_frame = a_valid & a_frame_start;
    assign line_abort  = a_valid & a_line_start & ~a_frame_start & active & line_open;
    assign frame_abort = (start_frame & active) | line_abort;
    assign new_line    = start_frame | (a_valid & a_line_start & active & ~line_open);
    assign in_line     = new_line | (a_valid & ~a_line_start & ~a_frame_start & active & line_open);

    // The end comparisons are made for every case from flops, and the pair's
    // strobes only pick one, to keep them off the increment and compare
    assign column_next = column + 11'd1;
    assign row_next    = row + 11'd1;
    assign column_now  = new_line ? 11'd0 : column_next;
    assign row_now     = start_frame ? 11'd0 : (new_line ? row_next : row);
    assign line_last   = new_line ? (last_column == 11'd0) : (column_next == last_column);
    assign frame_last  = line_last & (start_frame ? (last_row == 11'd0) :
                                      (new_line ? (row_next == last_row) : (row == last_row)));

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            active    <= 1'b0;
            line_open <= 1'b0;
            column    <= '0;
            row       <= '0;
        end else begin
            if (in_line) begin
                column    <= column_now;
                row       <= row_now;
                line_open <= ~line_last;
                active    <= ~frame_last;
            end else if (line_abort) begin
                line_open <= 1'b0;
                active    <= 1'b0;
            end
        end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            frame_begin <= 1'b0;
            last_pixel  <= 1'b0;
        end else begin
            frame_begin <= start_frame;
            last_pixel  <= in_line & frame_last;
        end

    // ------------------------------------------------------------------------
    // Stage B: background subtraction and threshold
    // ------------------------------------------------------------------------

    logic        b_valid;
    logic        b_abort;
    logic        b_first;
    logic        b_last;
    logic        b_frame_last;
    logic [10:0] b_x;
    logic [10:0] b_row;
    logic [11:0] b_value0;
    logic [11:0] b_value1;
    logic        b_lit0;
    logic        b_lit1;

    logic [12:0] difference0;
    logic [12:0] difference1;
    logic [11:0] value0;
    logic [11:0] value1;

    assign difference0 = {1'b0, a_data[11:0]} - {1'b0, a_config.background};
    assign difference1 = {1'b0, a_data[23:12]} - {1'b0, a_config.background};
    assign value0      = difference0[12] ? 12'd0 : difference0[11:0];
    assign value1      = difference1[12] ? 12'd0 : difference1[11:0];

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            b_valid <= 1'b0;
            b_abort <= 1'b0;
        end else begin
            b_valid <= in_line;
            b_abort <= frame_abort;
        end

    always_ff @(posedge clk) begin
        b_first      <= new_line;
        b_last       <= line_last;
        b_frame_last <= frame_last;
        b_x          <= {column_now[9:0], 1'b0};
        b_row        <= row_now;
        b_value0     <= value0;
        b_value1     <= value1;
        b_lit0       <= value0 > a_config.threshold;
        b_lit1       <= value1 > a_config.threshold;
    end

    // ------------------------------------------------------------------------
    // Stage C: run detection
    // ------------------------------------------------------------------------

    logic        running;
    logic [10:0] run_start;

    logic        running_in;
    logic        segment;
    logic        segment_new;
    logic [10:0] segment_start;
    logic        end_before;
    logic        end_after;

    assign running_in    = running & ~b_first;
    assign segment       = b_lit0 | b_lit1;
    assign segment_new   = b_lit0 ? ~running_in : b_lit1;
    assign segment_start = b_lit0 ? (running_in ? run_start : b_x) : b_x + 11'd1;
    assign end_before    = running_in & ~b_lit0;
    assign end_after     = (b_lit0 & ~b_lit1) | (b_lit1 & b_last);

    logic        c_valid;
    logic        c_segment;
    logic        c_segment_new;
    logic [10:0] c_segment_start;
    logic        c_end_before;
    logic        c_end_after;
    logic [10:0] c_before_x;
    logic [10:0] c_after_x;
    logic        c_last;
    logic        c_frame_last;
    logic [10:0] c_row;
    logic [12:0] c_add;
    logic [10:0] c_offset;
    logic        c_lit0;
    logic [11:0] c_extra;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            running <= 1'b0;
            c_valid <= 1'b0;
        end else begin
            if (b_valid)
                running <= b_lit1 & ~b_last;
            c_valid <= b_valid;
        end

    always_ff @(posedge clk) begin
        if (b_valid && segment)
            run_start <= segment_start;
        c_segment       <= segment;
        c_segment_new   <= segment_new;
        c_segment_start <= segment_start;
        c_end_before    <= end_before;
        c_end_after     <= end_after;
        c_before_x      <= b_x - 11'd1;
        c_after_x       <= b_lit1 ? b_x + 11'd1 : b_x;
        c_last          <= b_last;
        c_frame_last    <= b_frame_last;
        c_row           <= b_row;
        c_add           <= (b_lit0 ? {1'b0, b_value0} : 13'd0) + (b_lit1 ? {1'b0, b_value1} : 13'd0);
        c_offset        <= b_x;
        c_lit0          <= b_lit0;
        c_extra         <= b_lit1 ? b_value1 : 12'd0;
    end

    // ------------------------------------------------------------------------
    // Stage D: moment product
    // ------------------------------------------------------------------------

    logic        d_valid;
    logic        d_segment;
    logic        d_segment_new;
    logic [10:0] d_segment_start;
    logic        d_end_before;
    logic        d_end_after;
    logic [10:0] d_before_x;
    logic [10:0] d_after_x;
    logic        d_last;
    logic        d_frame_last;
    logic [10:0] d_row;
    logic [12:0] d_add;
    logic [24:0] d_product;

    logic [12:0] weight;

    assign weight = c_add;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            d_valid <= 1'b0;
        else
            d_valid <= c_valid & ~b_abort;

    always_ff @(posedge clk) begin
        d_segment       <= c_segment;
        d_segment_new   <= c_segment_new;
        d_segment_start <= c_segment_start;
        d_end_before    <= c_end_before;
        d_end_after     <= c_end_after;
        d_before_x      <= c_before_x;
        d_after_x       <= c_after_x;
        d_last          <= c_last;
        d_frame_last    <= c_frame_last;
        d_row           <= c_row;
        d_add           <= c_add;
        d_product       <= 25'(c_offset * weight) + 25'(c_extra);
    end

    // ------------------------------------------------------------------------
    // Stage E: run accumulation and token output
    // ------------------------------------------------------------------------

    logic [22:0] sum;
    logic [33:0] moment;
    logic [10:0] start;

    logic [22:0] sum_next;
    logic [33:0] moment_next;
    logic [10:0] start_next;

    assign sum_next    = d_segment_new ? 23'(d_add) : sum + 23'(d_add);
    assign moment_next = d_segment_new ? 34'(d_product) : moment + 34'(d_product);
    assign start_next  = d_segment_new ? d_segment_start : start;

    always_ff @(posedge clk)
        if (d_valid && d_segment) begin
            sum    <= sum_next;
            moment <= moment_next;
            start  <= start_next;
        end

    // A line's last pair can end two runs and adds the line and frame end
    // tokens. The first goes out at once, the rest wait in pending
    // registers, which drain within the required horizontal blanking.
    logic        pending_run;
    logic        pending_line;
    logic        pending_frame;
    logic [10:0] pending_row;
    logic [10:0] pending_start;
    logic [10:0] pending_end;
    logic [22:0] pending_sum;
    logic [33:0] pending_moment;

    logic        emit_before;
    logic        emit_after;
    logic        line_done;

    assign emit_before = d_valid & d_end_before;
    assign emit_after  = d_valid & d_end_after;
    assign line_done   = d_valid & d_last;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            token_valid   <= 1'b0;
            pending_run   <= 1'b0;
            pending_line  <= 1'b0;
            pending_frame <= 1'b0;
        end else begin
            token_valid <= 1'b0;
            if (b_abort) begin
                token_valid   <= 1'b1;
                pending_run   <= 1'b0;
                pending_line  <= 1'b0;
                pending_frame <= 1'b0;
            end else if (emit_before || emit_after || line_done) begin
                token_valid   <= 1'b1;
                pending_run   <= emit_before & emit_after;
                pending_line  <= line_done & (emit_before | emit_after);
                pending_frame <= line_done & d_frame_last;
            end else if (pending_run) begin
                token_valid <= 1'b1;
                pending_run <= 1'b0;
            end else if (pending_line) begin
                token_valid  <= 1'b1;
                pending_line <= 1'b0;
            end else if (pending_frame) begin
                token_valid   <= 1'b1;
                pending_frame <= 1'b0;
            end
        end

    always_ff @(posedge clk) begin
        if (b_abort)
            token_kind <= KIND_FRAME_ABORT;
        else if (emit_before || emit_after)
            token_kind <= KIND_RUN;
        else if (line_done)
            token_kind <= KIND_LINE_END;
        else if (pending_run)
            token_kind <= KIND_RUN;
        else if (pending_line)
            token_kind <= KIND_LINE_END;
        else if (pending_frame)
            token_kind <= KIND_FRAME_END;

        if (!b_abort && (emit_before || emit_after || line_done))
            run_row <= d_row;
        else if (!b_abort && (pending_run || pending_line))
            run_row <= pending_row;
    end

    // Run fields: the three sources are selected by parallel decodes of
    // flops, to keep the wide select trees off each other's paths
    logic take_before;
    logic take_after;
    logic take_pending;
    logic take_none;

    assign take_before  = ~b_abort & emit_before;
    assign take_after   = ~b_abort & ~emit_before & emit_after;
    assign take_pending = ~b_abort & ~emit_before & ~emit_after & ~line_done & pending_run;
    assign take_none    = ~(take_before | take_after | take_pending);

    always_ff @(posedge clk) begin
        run_start_x <= ({11{take_before}} & start) | ({11{take_after}} & start_next) |
                       ({11{take_pending}} & pending_start) | ({11{take_none}} & run_start_x);
        run_end_x   <= ({11{take_before}} & d_before_x) | ({11{take_after}} & d_after_x) |
                       ({11{take_pending}} & pending_end) | ({11{take_none}} & run_end_x);
        run_sum     <= {1'b0, ({23{take_before}} & sum) | ({23{take_after}} & sum_next) |
                              ({23{take_pending}} & pending_sum) | ({23{take_none}} & run_sum[22:0])};
        run_moment  <= ({34{take_before}} & moment) | ({34{take_after}} & moment_next) |
                       ({34{take_pending}} & pending_moment) | ({34{take_none}} & run_moment);
    end

    always_ff @(posedge clk) begin
        if (emit_before && emit_after) begin
            pending_start  <= start_next;
            pending_end    <= d_after_x;
            pending_sum    <= sum_next;
            pending_moment <= moment_next;
        end
        if (line_done)
            pending_row <= d_row;
    end

    assign busy = a_valid | b_valid | c_valid | d_valid | b_abort | token_valid | pending_run | pending_line |
                  pending_frame | frame_begin | last_pixel;

endmodule
