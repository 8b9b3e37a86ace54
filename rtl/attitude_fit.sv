// ============================================================================
// attitude_fit.sv : correspondences, triangle check and quaternion solver
// ============================================================================

module attitude_fit
    import aru_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 vote_done,
    input  logic [5:0]           star_count,
    input  logic                 frame_parity,
    input  logic                 previous_valid,
    input  registration_config_t registration_config,

    output logic                 cc_read_request,
    output logic [8:0]           cc_read_address,
    input  logic [31:0]          cc_read_data,

    output logic                 uv_read_request,
    output logic [7:0]           uv_read_address,
    input  logic                 uv_read_grant,
    input  logic [63:0]          uv_read_data,

    output logic                 scan_done,
    output logic                 fit_done,
    output logic [95:0]          quaternion,
    output logic [7:0]           match_count,
    output logic [3:0]           result_code,
    output logic                 busy
);

    localparam int ITERATIONS  = 24;
    localparam int MATRIX_BITS = 29;

    typedef enum logic [2:0] {
        IDLE,
        SCAN,
        TRIANGLE,
        ACCUMULATE,
        FORM,
        ITERATE,
        SOLVE,
        FINISH
    } state_t;

    typedef enum logic [2:0] {
        KIND_COSINE_CURRENT,
        KIND_COSINE_PREVIOUS,
        KIND_PROFILE,
        KIND_MAGNITUDE,
        KIND_NORMALIZE,
        KIND_SQUARE,
        KIND_SUM
    } kind_t;

    typedef enum logic [1:0] {
        OPERAND_FULL,
        OPERAND_LOW,
        OPERAND_HIGH
    } operand_t;

    typedef struct packed {
        logic       valid;
        logic       high;
        logic       first;
        logic       last;
        logic       preload;
        logic       term;
        logic       weight;
        logic [3:0] term_select;
        logic       term_negate;
        logic [3:0] destination;
        kind_t      kind;
    } tag_t;

    // ------------------------------------------------------------------------
    // Entry tables of the symmetric 4 x 4 matrices
    // ------------------------------------------------------------------------

    function automatic logic [3:0] entry_of(input logic [1:0] i, input logic [1:0] j);
        logic [1:0] low;
        logic [1:0] high;
        low  = (i < j) ? i : j;
        high = (i < j) ? j : i;
        case ({low, high})
            4'b00_00: return 4'd0;
            4'b00_01: return 4'd1;
            4'b00_10: return 4'd2;
            4'b00_11: return 4'd3;
            4'b01_01: return 4'd4;
            4'b01_10: return 4'd5;
            4'b01_11: return 4'd6;
            4'b10_10: return 4'd7;
            4'b10_11: return 4'd8;
            default:  return 4'd9;
        endcase
    endfunction

    function automatic logic [3:0] row_of(input logic [3:0] e);
        case (e)
            4'd0, 4'd1, 4'd2, 4'd3: return 4'd0;
            4'd4, 4'd5, 4'd6:       return 4'd1;
            4'd7, 4'd8:             return 4'd2;
            default:                return 4'd3;
        endcase
    endfunction

    function automatic logic [3:0] column_of(input logic [3:0] e);
        case (e)
            4'd0:             return 4'd0;
            4'd1, 4'd4:       return 4'd1;
            4'd2, 4'd5, 4'd7: return 4'd2;
            default:          return 4'd3;
        endcase
    endfunction

    // Terms of K + W I from the profile matrix, {destination, select, negate,
    // first, last}. Select 9 is the weight sum, select 3x+y is B(x, y).
    function automatic logic [10:0] form_term(input logic [4:0] p);
        case (p)
            5'd0:    return {4'd0, 4'd0, 1'b0, 1'b1, 1'b0};
            5'd1:    return {4'd0, 4'd4, 1'b0, 1'b0, 1'b0};
            5'd2:    return {4'd0, 4'd8, 1'b0, 1'b0, 1'b0};
            5'd3:    return {4'd0, 4'd9, 1'b0, 1'b0, 1'b1};
            5'd4:    return {4'd1, 4'd5, 1'b0, 1'b1, 1'b0};
            5'd5:    return {4'd1, 4'd7, 1'b1, 1'b0, 1'b1};
            5'd6:    return {4'd2, 4'd6, 1'b0, 1'b1, 1'b0};
            5'd7:    return {4'd2, 4'd2, 1'b1, 1'b0, 1'b1};
            5'd8:    return {4'd3, 4'd1, 1'b0, 1'b1, 1'b0};
            5'd9:    return {4'd3, 4'd3, 1'b1, 1'b0, 1'b1};
            5'd10:   return {4'd4, 4'd0, 1'b0, 1'b1, 1'b0};
            5'd11:   return {4'd4, 4'd4, 1'b1, 1'b0, 1'b0};
            5'd12:   return {4'd4, 4'd8, 1'b1, 1'b0, 1'b0};
            5'd13:   return {4'd4, 4'd9, 1'b0, 1'b0, 1'b1};
            5'd14:   return {4'd5, 4'd1, 1'b0, 1'b1, 1'b0};
            5'd15:   return {4'd5, 4'd3, 1'b0, 1'b0, 1'b1};
            5'd16:   return {4'd6, 4'd2, 1'b0, 1'b1, 1'b0};
            5'd17:   return {4'd6, 4'd6, 1'b0, 1'b0, 1'b1};
            5'd18:   return {4'd7, 4'd0, 1'b1, 1'b1, 1'b0};
            5'd19:   return {4'd7, 4'd4, 1'b0, 1'b0, 1'b0};
            5'd20:   return {4'd7, 4'd8, 1'b1, 1'b0, 1'b0};
            5'd21:   return {4'd7, 4'd9, 1'b0, 1'b0, 1'b1};
            5'd22:   return {4'd8, 4'd5, 1'b0, 1'b1, 1'b0};
            5'd23:   return {4'd8, 4'd7, 1'b0, 1'b0, 1'b1};
            5'd24:   return {4'd9, 4'd0, 1'b1, 1'b1, 1'b0};
            5'd25:   return {4'd9, 4'd4, 1'b1, 1'b0, 1'b0};
            5'd26:   return {4'd9, 4'd8, 1'b0, 1'b0, 1'b0};
            default: return {4'd9, 4'd9, 1'b0, 1'b0, 1'b1};
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Registration inputs and state
    // ------------------------------------------------------------------------

    state_t      state;
    logic [6:0]  step;
    logic [4:0]  iteration;
    logic [5:0]  stars;
    logic [5:0]  count;
    logic        parity;
    logic [16:0] tolerance;
    logic        failed;

    always_ff @(posedge clk) begin
        if (state == IDLE && vote_done) begin
            stars     <= registration_config.stars;
            count     <= star_count;
            parity    <= frame_parity;
            tolerance <= {registration_config.angle_step, 1'b0};
        end
    end

    // ------------------------------------------------------------------------
    // Counter scan and correspondence list
    // ------------------------------------------------------------------------

    logic            scan_start;
    logic            reads_done;
    logic            collect_done;
    logic [5:0]      accepted;
    logic [2:0][5:0] top_current;
    logic [2:0][5:0] top_previous;
    logic            list_valid;
    logic [5:0]      list_current;
    logic [5:0]      list_previous;
    logic            list_next;

    fit_scan u_scan (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (scan_start),
        .star_count      (count),
        .stars           (stars),
        .cc_read_request (cc_read_request),
        .cc_read_address (cc_read_address),
        .cc_read_data    (cc_read_data),
        .reads_done      (reads_done),
        .collect_done    (collect_done),
        .match_count     (accepted),
        .top_current     (top_current),
        .top_previous    (top_previous),
        .list_valid      (list_valid),
        .list_current    (list_current),
        .list_previous   (list_previous),
        .list_next       (list_next)
    );

    // ------------------------------------------------------------------------
    // Vector reads
    // ------------------------------------------------------------------------

    logic       read_request;
    logic       read_previous;
    logic [5:0] read_star;
    logic [3:0] read_destination;
    logic       stall;

    logic       return_valid [2];
    logic [3:0] return_destination [2];

    assign uv_read_request = read_request;
    assign uv_read_address = {read_previous ? ~parity : parity, 1'b0, read_star};
    assign stall           = read_request && !uv_read_grant;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_valid[0] <= 1'b0;
            return_valid[1] <= 1'b0;
        end else begin
            return_valid[0] <= read_request && uv_read_grant;
            return_valid[1] <= return_valid[0];
        end
    end

    always_ff @(posedge clk) begin
        return_destination[0] <= read_destination;
        return_destination[1] <= return_destination[0];
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    tag_t       issue;
    operand_t   operand_mode;
    logic [3:0] operand_a;
    logic [3:0] operand_b;
    logic [1:0] column;
    logic [1:0] solve_index;
    logic [1:0] numerator_index;
    logic       division_started;
    logic       root_start;
    logic       root_done;
    logic       divide_start;
    logic       divide_done;
    logic       clear_wide;
    logic       latch_shift;

    logic [3:0] iterate_entry;
    logic [1:0] iterate_inner;
    logic [4:0] form_index;
    logic [10:0] form_entry;
    logic [4:0] triangle_index;
    logic [1:0] triangle_pair;
    logic [1:0] triangle_axis;
    logic [3:0] accumulate_index;
    logic [1:0] accumulate_row;
    logic [1:0] accumulate_column;
    logic [2:0] solve_issue;

    assign iterate_entry  = step[6:3];
    assign iterate_inner  = step[2:1];
    assign form_index     = (step < 7'd32) ? step[4:0] : 5'(step - 7'd32);
    assign form_entry     = form_term(form_index);
    assign triangle_index = (step < 7'd19) ? 5'(step - 7'd5) : 5'(step - 7'd19);
    assign triangle_pair  = 2'(triangle_index / 5'd3);
    assign triangle_axis  = 2'(triangle_index % 5'd3);
    assign accumulate_index  = 4'(step - 7'd4);
    assign accumulate_row    = 2'(accumulate_index / 4'd3);
    assign accumulate_column = 2'(accumulate_index % 4'd3);
    assign solve_issue       = 3'(step - 7'd2);
    assign numerator_index   = division_started ? solve_index + 2'd1 : 2'd0;

    always_comb begin
        issue            = '0;
        operand_mode     = OPERAND_FULL;
        operand_a        = '0;
        operand_b        = '0;
        read_request     = 1'b0;
        read_previous    = 1'b0;
        read_star        = '0;
        read_destination = '0;
        list_next        = 1'b0;
        clear_wide       = 1'b0;
        latch_shift      = 1'b0;

        case (state)
            TRIANGLE: begin
                if (step < 7'd3 || (step >= 7'd14 && step < 7'd17)) begin
                    read_request     = 1'b1;
                    read_previous    = step >= 7'd14;
                    read_star        = (step >= 7'd14) ? top_previous[2'(step - 7'd14)]
                                                       : top_current[2'(step)];
                    read_destination = (step >= 7'd14) ? 4'(7'd3 * (step - 7'd14))
                                                       : 4'(7'd3 * step);
                end
                if ((step >= 7'd5 && step < 7'd14) || (step >= 7'd19 && step < 7'd28)) begin
                    issue.valid       = 1'b1;
                    issue.first       = triangle_axis == 2'd0;
                    issue.last        = triangle_axis == 2'd2;
                    issue.destination = {2'b00, triangle_pair};
                    issue.kind        = (step < 7'd14) ? KIND_COSINE_CURRENT : KIND_COSINE_PREVIOUS;
                    operand_a         = (triangle_pair == 2'd2) ? 4'(3 + triangle_axis)
                                                                : 4'(triangle_axis);
                    operand_b         = (triangle_pair == 2'd0) ? 4'(3 + triangle_axis)
                                                                : 4'(6 + triangle_axis);
                end
                clear_wide = step == 7'd39 && !failed;
            end

            ACCUMULATE: begin
                if (step < 7'd2) begin
                    read_request     = 1'b1;
                    read_previous    = step == 7'd1;
                    read_star        = (step == 7'd1) ? list_previous : list_current;
                    read_destination = (step == 7'd1) ? 4'd3 : 4'd0;
                    list_next        = step == 7'd1 && uv_read_grant;
                end
                if (step >= 7'd4 && step < 7'd13) begin
                    issue.valid       = 1'b1;
                    issue.first       = 1'b1;
                    issue.last        = 1'b1;
                    issue.preload     = 1'b1;
                    issue.destination = accumulate_index;
                    issue.kind        = KIND_PROFILE;
                    operand_a         = 4'(accumulate_row);
                    operand_b         = 4'(3 + accumulate_column);
                end
            end

            FORM: begin
                if (step < 7'd28 || (step >= 7'd32 && step < 7'd60)) begin
                    issue.valid       = 1'b1;
                    issue.term        = 1'b1;
                    issue.weight      = form_entry[6:3] == 4'd9;
                    issue.destination = form_entry[10:7];
                    issue.term_select = form_entry[6:3];
                    issue.term_negate = form_entry[2];
                    issue.first       = form_entry[1];
                    issue.last        = form_entry[0];
                    issue.kind        = (step < 7'd28) ? KIND_MAGNITUDE : KIND_NORMALIZE;
                end
                latch_shift = step == 7'd37;
            end

            ITERATE: begin
                if (step < 7'd80) begin
                    issue.valid       = 1'b1;
                    issue.high        = step[0];
                    issue.first       = iterate_inner == 2'd0 && !step[0];
                    issue.last        = iterate_inner == 2'd3 && step[0];
                    issue.destination = iterate_entry;
                    issue.kind        = KIND_SQUARE;
                    operand_mode      = step[0] ? OPERAND_HIGH : OPERAND_LOW;
                    operand_a         = entry_of(2'(row_of(iterate_entry)), iterate_inner);
                    operand_b         = entry_of(iterate_inner, 2'(column_of(iterate_entry)));
                end
                if (step >= 7'd84 && step < 7'd94) begin
                    issue.valid       = 1'b1;
                    issue.term        = 1'b1;
                    issue.first       = 1'b1;
                    issue.last        = 1'b1;
                    issue.term_select = 4'(step - 7'd84);
                    issue.destination = 4'(step - 7'd84);
                    issue.kind        = KIND_NORMALIZE;
                end
                latch_shift = step == 7'd89;
            end

            SOLVE: begin
                operand_a = entry_of(numerator_index, column);
                if (step >= 7'd2 && step < 7'd10) begin
                    issue.valid       = 1'b1;
                    issue.high        = solve_issue[0];
                    issue.first       = solve_issue == 3'd0;
                    issue.last        = solve_issue == 3'd7;
                    issue.kind        = KIND_SUM;
                    operand_mode      = solve_issue[0] ? OPERAND_HIGH : OPERAND_LOW;
                    operand_a         = entry_of(solve_issue[2:1], column);
                    operand_b         = entry_of(solve_issue[2:1], column);
                end
            end

            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Registers of the 4 x 4 matrix (31 bits) and wide accumulators (41 bits).
    // During the triangle check and the accumulation the matrix entries hold
    // vector components, and the wide entries the cosines and then B.
    // ------------------------------------------------------------------------

    logic signed [30:0] matrix [10];
    logic signed [40:0] wide   [10];

    // ------------------------------------------------------------------------
    // Issue register
    // ------------------------------------------------------------------------

    // The decoded operation is registered with one-hot operand selects, so
    // the matrix muxes start from flip-flops
    tag_t       tag_issue;
    operand_t   mode_issue;
    logic [9:0] select_a;
    logic [9:0] select_b;

    always_ff @(posedge clk) begin
        mode_issue <= operand_mode;
        for (int e = 0; e < 10; e++) begin
            select_a[e] <= operand_a == 4'(e);
            select_b[e] <= operand_b == 4'(e);
        end
    end

    // ------------------------------------------------------------------------
    // Multiply and accumulate pipeline
    // ------------------------------------------------------------------------

    logic signed [30:0] multiplier_a;
    logic signed [18:0] multiplier_b;
    logic signed [30:0] selected_a;
    logic signed [30:0] selected_b;
    logic signed [49:0] product;
    logic signed [40:0] wide_read;
    logic [9:0]         read_select;
    logic signed [63:0] addend;
    logic               addend_carry;
    logic signed [40:0] preset;
    tag_t               tag_operand;
    tag_t               tag_partial;
    tag_t               tag_low;
    tag_t               tag_product;
    tag_t               tag_addend;
    tag_t               tag_accumulate;
    tag_t               tag_total;
    tag_t               tag_sum;

    always_comb begin
        selected_a = '0;
        selected_b = '0;
        for (int e = 0; e < 10; e++) begin
            selected_a = selected_a | (select_a[e] ? matrix[e] : 31'sd0);
            selected_b = selected_b | (select_b[e] ? matrix[e] : 31'sd0);
        end
    end

    always_ff @(posedge clk) begin
        multiplier_a <= selected_a;
        case (mode_issue)
            OPERAND_LOW:  multiplier_b <= {1'b0, selected_b[17:0]};
            OPERAND_HIGH: multiplier_b <= 19'(signed'(selected_b[30:18]));
            default:      multiplier_b <= selected_b[18:0];
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_issue      <= '0;
            tag_operand    <= '0;
            tag_partial    <= '0;
            tag_low        <= '0;
            tag_product    <= '0;
            tag_addend     <= '0;
            tag_accumulate <= '0;
            tag_total      <= '0;
            tag_sum        <= '0;
        end else begin
            tag_issue      <= issue;
            tag_operand    <= tag_issue;
            tag_partial    <= tag_operand;
            tag_low        <= tag_partial;
            tag_product    <= tag_low;
            tag_addend     <= tag_product;
            tag_accumulate <= tag_addend;
            tag_total      <= tag_accumulate;
            tag_sum        <= tag_total;
        end
    end

    fit_multiplier u_multiplier (
        .clk     (clk),
        .a       (multiplier_a),
        .b       (multiplier_b),
        .product (product)
    );

    // One wide read a cycle, the term of K + W I, the B entry that a product
    // adds to or the T entry being rounded. Its select is decoded a cycle ahead.
    always_ff @(posedge clk) begin
        for (int e = 0; e < 10; e++) begin
            read_select[e] <= (tag_low.term ? tag_low.term_select : tag_low.destination) == 4'(e);
        end
    end

    always_comb begin
        wide_read = '0;
        for (int e = 0; e < 10; e++) begin
            wide_read = wide_read | (read_select[e] ? wide[e] : 41'sd0);
        end
    end

    // A negative term is registered as its complement and added with a carry in
    always_ff @(posedge clk) begin
        logic signed [63:0] value;
        if (tag_product.weight) begin
            value = 64'(accepted) <<< 34;
        end else if (tag_product.term) begin
            value = 64'(wide_read);
        end else if (tag_product.high) begin
            value = 64'(product) <<< 18;
        end else begin
            value = 64'(product);
        end
        preset       <= wide_read;
        addend       <= tag_product.term_negate ? ~value : value;
        addend_carry <= tag_product.term_negate;
    end

    // The 64-bit accumulation takes three cycles of 21, 21 and 22 bits, the
    // low part first. A sum starts from zero, from a wide entry (B) or from a
    // rounding constant, so the cosine and the normalized entries only need a
    // shift at write-back.
    logic [15:0]        round_constant;
    logic signed [63:0] start;
    logic [20:0]        base_low;
    logic [21:0]        low_sum;
    logic [20:0]        accumulator_low;
    logic               carry_low;
    logic [42:0]        upper_addend;
    logic [21:0]        upper_start;
    logic [20:0]        base_middle;
    logic [21:0]        middle_sum;
    logic [20:0]        accumulator_middle;
    logic               carry_middle;
    logic [21:0]        top_addend;
    logic               top_start;
    logic [21:0]        base_top;
    logic [21:0]        accumulator_top;
    logic [20:0]        low_delayed [2];
    logic [20:0]        middle_delayed;
    logic signed [63:0] accumulator;

    // The start value's kind is decoded a cycle ahead from the product's
    // tag, because the decode sat ahead of the low carry chain. Each flag
    // is the decode of tag_addend in every cycle.
    logic start_preset;
    logic start_cosine;
    logic start_round;

    always_ff @(posedge clk) begin
        start_preset <= tag_product.preload;
        start_cosine <= !tag_product.preload && (tag_product.kind == KIND_COSINE_CURRENT ||
                                                 tag_product.kind == KIND_COSINE_PREVIOUS);
        start_round  <= !tag_product.preload && tag_product.kind == KIND_NORMALIZE;
    end

    always_comb begin
        if (start_preset) begin
            start = 64'(preset);
        end else if (start_cosine) begin
            start = 64'sd65536;
        end else if (start_round) begin
            start = 64'(round_constant);
        end else begin
            start = '0;
        end
        base_low = tag_addend.first ? start[20:0] : accumulator_low;
        low_sum  = {1'b0, base_low} + {1'b0, addend[20:0]} + 22'(addend_carry);
    end

    // Above bit 41 a start value is all copies of its sign
    always_ff @(posedge clk) begin
        if (tag_addend.valid) begin
            accumulator_low <= low_sum[20:0];
            carry_low       <= low_sum[21];
        end
        upper_addend <= addend[63:21];
        upper_start  <= start[42:21];
    end

    assign base_middle = tag_accumulate.first ? upper_start[20:0] : accumulator_middle;
    assign middle_sum  = {1'b0, base_middle} + {1'b0, upper_addend[20:0]} + 22'(carry_low);

    always_ff @(posedge clk) begin
        if (tag_accumulate.valid) begin
            accumulator_middle <= middle_sum[20:0];
            carry_middle       <= middle_sum[21];
        end
        top_addend <= upper_addend[42:21];
        top_start  <= upper_start[21];
    end

    assign base_top = tag_total.first ? {22{top_start}} : accumulator_top;

    always_ff @(posedge clk) begin
        if (tag_total.valid) begin
            accumulator_top <= base_top + top_addend + 22'(carry_middle);
        end
        low_delayed[0] <= accumulator_low;
        low_delayed[1] <= low_delayed[0];
        middle_delayed <= accumulator_middle;
    end

    assign accumulator = {accumulator_top, middle_delayed, low_delayed[1]};

    // ------------------------------------------------------------------------
    // Write-back
    // ------------------------------------------------------------------------

    logic signed [63:0] stored;
    logic signed [46:0] cosine_wide;
    logic signed [19:0] cosine;
    logic               compare_valid;
    logic               change_valid;
    logic signed [19:0] previous_cosine;
    logic [1:0]         compare_side;
    logic signed [20:0] cosine_change;
    logic signed [21:0] change_wide;
    logic signed [21:0] limit;
    logic               too_far;
    logic signed [44:0] magnitude_in;
    logic [44:0]        complement;
    logic               power_of_two;
    logic [43:0]        magnitude_bits;
    logic [43:0]        magnitude;
    logic [4:0]         shift;
    logic [4:0]         next_shift;
    logic signed [30:0] shifted;
    logic               writeback;

    assign writeback   = tag_sum.valid && tag_sum.last;
    assign stored      = accumulator >>> 27;
    assign cosine_wide = 47'(accumulator >>> 17);

    always_comb begin
        cosine = 20'(cosine_wide);
        if (cosine_wide > 47'sd131072) begin
            cosine = 20'sd131072;
        end else if (cosine_wide < -47'sd131072) begin
            cosine = -20'sd131072;
        end
    end

    // The previous-frame cosine and its difference to the current one are
    // registered, so the rounding, the difference and the compare take a
    // cycle each
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
            change_valid  <= 1'b0;
        end else begin
            compare_valid <= writeback && tag_sum.kind == KIND_COSINE_PREVIOUS;
            change_valid  <= compare_valid;
        end
    end

    always_ff @(posedge clk) begin
        previous_cosine <= cosine;
        compare_side    <= tag_sum.destination[1:0];
        cosine_change   <= 21'(previous_cosine) - 21'(wide[compare_side]);
    end

    assign change_wide = 22'(cosine_change);
    assign limit       = {5'b00000, tolerance};
    assign too_far     = change_wide > limit || change_wide < -limit;

    // Bit length of a magnitude without a negation: a negative value has the
    // length of its complement, one more when it is a power of two
    assign magnitude_in = (tag_sum.kind == KIND_SQUARE) ? 45'(stored) : 45'(accumulator);
    assign complement   = ~magnitude_in;
    assign power_of_two = ~|(complement[44:1] & ~complement[43:0]);

    always_comb begin
        if (!magnitude_in[44]) begin
            magnitude_bits = magnitude_in[43:0];
        end else if (power_of_two) begin
            magnitude_bits = {complement[42:0], 1'b1};
        end else begin
            magnitude_bits = complement[43:0];
        end
    end

    // Shift to 29 magnitude bits, max(L - 29, 0)
    always_comb begin
        next_shift = '0;
        for (int b = MATRIX_BITS; b < 44; b++) begin
            if (magnitude[b]) begin
                next_shift = 5'(b + 1 - MATRIX_BITS);
            end
        end
    end

    assign shifted = 31'(accumulator >>> shift);

    // Write enables of the wide and matrix registers are decoded a cycle
    // ahead, and the wide registers are cleared a cycle after the triangle
    // check, when no write is in flight
    logic       wide_clear;
    logic [9:0] wide_write;
    logic       wide_cosine;
    logic       wide_square;
    logic [9:0] matrix_write;
    logic [9:0] vector_write;
    logic       last_total;

    assign last_total = tag_total.valid && tag_total.last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wide_clear   <= 1'b0;
            wide_write   <= '0;
            matrix_write <= '0;
            vector_write <= '0;
        end else begin
            wide_clear <= clear_wide;
            for (int e = 0; e < 10; e++) begin
                wide_write[e]   <= last_total && tag_total.destination == 4'(e) &&
                                   (tag_total.kind == KIND_COSINE_CURRENT ||
                                    tag_total.kind == KIND_PROFILE ||
                                    tag_total.kind == KIND_SQUARE);
                matrix_write[e] <= last_total && tag_total.destination == 4'(e) &&
                                   tag_total.kind == KIND_NORMALIZE;
                vector_write[e] <= return_valid[0] && 4'(e) >= return_destination[0] &&
                                   4'(e) <= return_destination[0] + 4'd2;
            end
        end
    end

    always_ff @(posedge clk) begin
        wide_cosine <= tag_total.kind == KIND_COSINE_CURRENT;
        wide_square <= tag_total.kind == KIND_SQUARE;
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 10; e++) begin
            if (wide_clear) begin
                wide[e] <= '0;
            end else if (wide_write[e]) begin
                if (wide_cosine) begin
                    wide[e] <= 41'(cosine);
                end else if (wide_square) begin
                    wide[e] <= stored[40:0];
                end else begin
                    wide[e] <= accumulator[40:0];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (latch_shift) begin
            magnitude      <= '0;
            shift          <= next_shift;
            round_constant <= (next_shift == 5'd0) ? 16'd0 : 16'd1 << (next_shift - 5'd1);
        end else if (state == IDLE) begin
            magnitude <= '0;
        end else if (writeback && (tag_sum.kind == KIND_MAGNITUDE || tag_sum.kind == KIND_SQUARE)) begin
            magnitude <= magnitude | magnitude_bits;
        end
    end

    // A vector goes to entries 3j to 3j + 2, so entry e always takes
    // component e mod 3
    always_ff @(posedge clk) begin
        for (int e = 0; e < 10; e++) begin
            if (vector_write[e]) begin
                case (e % 3)
                    0:       matrix[e] <= 31'(signed'(uv_read_data[18:0]));
                    1:       matrix[e] <= 31'(signed'(uv_read_data[37:19]));
                    default: matrix[e] <= 31'(signed'(uv_read_data[56:38]));
                endcase
            end else if (matrix_write[e]) begin
                matrix[e] <= shifted;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (state == TRIANGLE && step == 7'd0) begin
            failed <= 1'b0;
        end else if (change_valid && too_far) begin
            failed <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Square root, division and sign
    // ------------------------------------------------------------------------

    logic [30:0]        root;
    logic [23:0]        quotient;
    logic [30:0]        numerator;
    logic               numerator_negative;
    logic               divide_negative;
    logic signed [23:0] result [4];
    logic signed [23:0] rounded_quotient;
    logic               sign_known;
    logic               column_negative;

    assign root_start   = writeback && tag_sum.kind == KIND_SUM;
    assign divide_start = root_done || divide_done && solve_index != 2'd3;

    // The numerator of the next division comes through the operand register,
    // selected long before its start
    always_ff @(posedge clk) begin
        numerator          <= multiplier_a[30] ? 31'(-multiplier_a) : 31'(multiplier_a);
        numerator_negative <= multiplier_a[30];
    end

    // The column is negated when its first nonzero entry is negative, found
    // while the squares pass the operand register in the order q0 to q3
    always_ff @(posedge clk) begin
        if (state == SOLVE && step == 7'd0) begin
            sign_known      <= 1'b0;
            column_negative <= 1'b0;
        end else if (tag_operand.valid && tag_operand.kind == KIND_SUM && !tag_operand.high &&
                     !sign_known && multiplier_a != 31'sd0) begin
            sign_known      <= 1'b1;
            column_negative <= multiplier_a[30];
        end
        if (divide_start) begin
            divide_negative <= numerator_negative ^ column_negative;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            division_started <= 1'b0;
        end else if (state == SOLVE && step == 7'd0) begin
            division_started <= 1'b0;
        end else if (root_done) begin
            division_started <= 1'b1;
        end
    end

    fit_root u_root (
        .clk   (clk),
        .rst_n (rst_n),
        .start (root_start),
        .value (accumulator[61:0]),
        .root  (root),
        .done  (root_done)
    );

    fit_divider u_divider (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (divide_start),
        .numerator (numerator),
        .divisor   (root),
        .quotient  (quotient),
        .done      (divide_done)
    );

    // Rounding and sign in one addition, -((x + 1) >> 1) = ~(x >> 1) + !x[0]
    assign rounded_quotient = ({24{divide_negative}} ^ {1'b0, quotient[23:1]}) +
                              24'(quotient[0] ^ divide_negative);

    always_ff @(posedge clk) begin
        if (divide_done) begin
            result[solve_index] <= rounded_quotient;
        end
    end

    // Column of the largest diagonal entry, ties to the lower index, as two
    // compares in the first cycle of the solve and one in the second
    logic pick_low;
    logic pick_high;
    logic signed [30:0] best_low;
    logic signed [30:0] best_high;

    assign best_low  = pick_low ? matrix[4] : matrix[0];
    assign best_high = pick_high ? matrix[9] : matrix[7];

    always_ff @(posedge clk) begin
        pick_low  <= matrix[4] > matrix[0];
        pick_high <= matrix[9] > matrix[7];
    end

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    logic [3:0] code;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_start <= 1'b0;
        end else begin
            scan_start <= state == IDLE && vote_done && previous_valid;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            step        <= '0;
            iteration   <= '0;
            code        <= '0;
            column      <= '0;
            solve_index <= '0;
        end else begin
            case (state)
                IDLE: begin
                    step <= '0;
                    if (vote_done) begin
                        state <= previous_valid ? SCAN : FINISH;
                        code  <= 4'd3;
                    end
                end

                SCAN: begin
                    if (collect_done) begin
                        if (accepted < 6'd3) begin
                            state <= FINISH;
                            code  <= 4'd1;
                        end else begin
                            state <= TRIANGLE;
                        end
                    end
                end

                TRIANGLE: begin
                    if (!stall) begin
                        step <= step + 7'd1;
                    end
                    if (step == 7'd39) begin
                        step <= '0;
                        if (failed) begin
                            state <= FINISH;
                            code  <= 4'd2;
                        end else begin
                            state <= ACCUMULATE;
                        end
                    end
                end

                ACCUMULATE: begin
                    if (!stall) begin
                        step <= step + 7'd1;
                    end
                    if (step == 7'd12 && list_valid) begin
                        step <= '0;
                    end else if (step == 7'd21) begin
                        step  <= '0;
                        state <= FORM;
                    end
                end

                FORM: begin
                    step <= step + 7'd1;
                    if (step == 7'd68) begin
                        step      <= '0;
                        iteration <= '0;
                        state     <= ITERATE;
                    end
                end

                ITERATE: begin
                    step <= step + 7'd1;
                    if (step == 7'd102) begin
                        step      <= '0;
                        iteration <= iteration + 5'd1;
                        if (iteration == 5'(ITERATIONS - 1)) begin
                            state <= SOLVE;
                        end
                    end
                end

                SOLVE: begin
                    if (step == 7'd1) begin
                        column <= ((best_high > best_low) ? {1'b1, pick_high} : {1'b0, pick_low});
                    end
                    if (step == 7'd0) begin
                        solve_index <= '0;
                    end
                    if (step < 7'd10) begin
                        step <= step + 7'd1;
                    end else if (divide_done) begin
                        solve_index <= solve_index + 2'd1;
                        if (solve_index == 2'd3) begin
                            state <= FINISH;
                            code  <= 4'd0;
                        end
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_done   <= 1'b0;
            fit_done    <= 1'b0;
            quaternion  <= '0;
            match_count <= '0;
            result_code <= '0;
        end else begin
            scan_done <= reads_done || state == IDLE && vote_done && !previous_valid;
            fit_done  <= state == FINISH;
            if (state == FINISH) begin
                quaternion  <= (code == 4'd0) ? {result[3], result[2], result[1], result[0]} : '0;
                match_count <= (code == 4'd3) ? 8'd0 : 8'(accepted);
                result_code <= code;
            end
        end
    end

    assign busy = state != IDLE || scan_done || fit_done;

endmodule
