// ============================================================================
// vote_front.sv : pair order, vector reads, cosine and bin
// ============================================================================

module vote_front (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        begin_pairs,
    input  logic [5:0]  star_count,
    input  logic [5:0]  stars,
    input  logic [15:0] angle_step,
    input  logic        parity,
    input  logic [5:0]  vectors_ready,
    output logic        uv_read_request,
    output logic [7:0]  uv_read_address,
    input  logic        uv_read_grant,
    input  logic [63:0] uv_read_data,
    output logic        pair_valid,
    input  logic        pair_take,
    output logic [5:0]  pair_i,
    output logic [5:0]  pair_j,
    output logic [10:0] base_i,
    output logic [10:0] base_j,
    output logic        pair_binned,
    output logic [7:0]  pair_bin,
    output logic        finished
);

    typedef enum logic [2:0] {
        FRONT_IDLE,
        FRONT_FETCH_J,
        FRONT_FETCH_I,
        FRONT_COMPUTE,
        FRONT_READY,
        FRONT_END
    } front_state_t;

    front_state_t state;

    logic [1:0]  grant_j;
    logic [2:0]  grant_i;
    logic [56:0] vector_i;
    logic [56:0] vector_j;

    logic [18:0] distance;
    logic        distance_valid;
    logic        last_step;

    // Pair order
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state  <= FRONT_IDLE;
            pair_i <= 6'd0;
            pair_j <= 6'd0;
            base_i <= 11'd0;
            base_j <= 11'd0;
        end else if (begin_pairs) begin
            pair_i <= 6'd0;
            pair_j <= 6'd1;
            base_i <= 11'd0;
            base_j <= 11'(stars);
            if (star_count >= 6'd2)
                state <= FRONT_FETCH_J;
            else
                state <= FRONT_END;
        end else begin
            case (state)
                FRONT_FETCH_J: begin
                    if (uv_read_request && uv_read_grant)
                        state <= FRONT_FETCH_I;
                end
                FRONT_FETCH_I: begin
                    if (uv_read_grant)
                        state <= FRONT_COMPUTE;
                end
                FRONT_COMPUTE: begin
                    if (last_step)
                        state <= FRONT_READY;
                end
                FRONT_READY: begin
                    if (pair_take) begin
                        if (pair_i + 6'd1 == pair_j) begin
                            pair_i <= 6'd0;
                            base_i <= 11'd0;
                            pair_j <= pair_j + 6'd1;
                            base_j <= base_j + 11'(stars);
                            if (pair_j + 6'd1 == star_count)
                                state <= FRONT_END;
                            else
                                state <= FRONT_FETCH_J;
                        end else begin
                            pair_i <= pair_i + 6'd1;
                            base_i <= base_i + 11'(stars);
                            state  <= FRONT_FETCH_I;
                        end
                    end
                end
                default: ;
            endcase
        end
    end

    assign pair_valid = state == FRONT_READY;
    assign finished   = state == FRONT_END;

    // Vector reads: rank j once for every j, rank i for every pair
    always_comb begin
        uv_read_request = 1'b0;
        uv_read_address = {parity, 1'b0, pair_i};
        if (state == FRONT_FETCH_J) begin
            uv_read_request = pair_j < vectors_ready;
            uv_read_address = {parity, 1'b0, pair_j};
        end else if (state == FRONT_FETCH_I) begin
            uv_read_request = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_j <= 2'd0;
            grant_i <= 3'd0;
        end else begin
            grant_j <= {grant_j[0], state == FRONT_FETCH_J && uv_read_request && uv_read_grant};
            grant_i <= {grant_i[1:0], state == FRONT_FETCH_I && uv_read_grant};
        end
    end

    always_ff @(posedge clk) begin
        if (grant_j[1])
            vector_j <= uv_read_data[56:0];
        if (grant_i[1])
            vector_i <= uv_read_data[56:0];
    end

    // Cosine, distance and bin
    vote_dot u_dot (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (grant_i[2]),
        .vector_a       (vector_j),
        .vector_b       (vector_i),
        .distance       (distance),
        .distance_valid (distance_valid)
    );

    vote_divide u_divide (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (distance_valid),
        .distance   (distance),
        .angle_step (angle_step),
        .last_step  (last_step),
        .bin        (pair_bin),
        .binned     (pair_binned)
    );

endmodule
