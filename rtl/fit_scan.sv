// ============================================================================
// fit_scan.sv : counter scan, owner table and correspondence list
// ============================================================================

module fit_scan
    import aru_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 start,
    input  logic [5:0]           star_count,
    input  logic [5:0]           stars,

    output logic                 cc_read_request,
    output logic [8:0]           cc_read_address,
    input  logic [31:0]          cc_read_data,

    output logic                 reads_done,
    output logic                 collect_done,
    output logic [5:0]           match_count,
    output logic [2:0][5:0]      top_current,
    output logic [2:0][5:0]      top_previous,

    output logic                 list_valid,
    output logic [5:0]           list_current,
    output logic [5:0]           list_previous,
    input  logic                 list_next
);

    localparam logic [7:0] MIN_VOTES = 8'd2;

    // ------------------------------------------------------------------------
    // Read sequence, one counter word a cycle, row by row
    // ------------------------------------------------------------------------

    logic        reading;
    logic [5:0]  row;
    logic [10:0] base;
    logic [8:0]  word;
    logic [8:0]  last_word;
    logic        first_of_row;

    logic [10:0] next_base;
    logic [10:0] next_end;
    logic        row_end;
    logic [10:0] word_start;
    logic [3:0]  lane_mask;
    logic [6:0]  lane_offset;

    assign next_base  = base + 11'(stars);
    assign next_end   = next_base + 11'(stars) - 11'd1;
    assign row_end    = word == last_word;
    assign word_start = {word, 2'b00};
    assign lane_offset = 7'(word_start - base);

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_mask[lane] = (word_start + 11'(lane) >= base) &&
                              (word_start + 11'(lane) < next_base);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
        end else if (start) begin
            reading <= star_count != 6'd0;
        end else if (reading && row_end && row == star_count - 6'd1) begin
            reading <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            row          <= '0;
            base         <= '0;
            word         <= '0;
            last_word    <= 9'((11'(stars) - 11'd1) >> 2);
            first_of_row <= 1'b1;
        end else if (reading) begin
            first_of_row <= row_end;
            if (row_end) begin
                row       <= row + 6'd1;
                base      <= next_base;
                word      <= 9'(next_base >> 2);
                last_word <= 9'(next_end >> 2);
            end else begin
                word <= word + 9'd1;
            end
        end
    end

    assign cc_read_request = reading;
    assign cc_read_address = word;

    // ------------------------------------------------------------------------
    // Read tags, aligned with the registered read data
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic       valid;
        logic       first;
        logic       last;
        logic       final_row;
        logic [3:0] mask;
        logic [6:0] offset;
        logic [5:0] row;
    } tag_t;

    tag_t        issued;
    tag_t [2:0]  tags;
    logic [31:0] data;

    assign issued.valid     = reading;
    assign issued.first     = first_of_row;
    assign issued.last      = row_end;
    assign issued.final_row = row == star_count - 6'd1;
    assign issued.mask      = lane_mask;
    assign issued.offset    = lane_offset;
    assign issued.row       = row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tags <= '0;
        end else begin
            tags <= {tags[1:0], issued};
        end
    end

    // The read data comes straight from the macro register, so it is registered
    // again before any compare.
    always_ff @(posedge clk)
        data <= cc_read_data;

    // ------------------------------------------------------------------------
    // Best counter of the row, ties to the lower previous star
    // ------------------------------------------------------------------------

    logic [7:0] row_count;
    logic [5:0] row_previous;

    logic [7:0] lane_count [4];
    logic [7:0] pair_count [2];
    logic [6:0] pair_offset [2];
    logic [7:0] word_count;
    logic [6:0] word_offset;
    logic [7:0] merged_count;
    logic [5:0] merged_previous;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_count[lane] = tags[2].mask[lane] ? data[8 * lane +: 8] : 8'd0;
        end
        for (int half = 0; half < 2; half++) begin
            if (lane_count[2 * half + 1] > lane_count[2 * half]) begin
                pair_count[half]  = lane_count[2 * half + 1];
                pair_offset[half] = 7'(2 * half + 1);
            end else begin
                pair_count[half]  = lane_count[2 * half];
                pair_offset[half] = 7'(2 * half);
            end
        end
        if (pair_count[1] > pair_count[0]) begin
            word_count  = pair_count[1];
            word_offset = pair_offset[1];
        end else begin
            word_count  = pair_count[0];
            word_offset = pair_offset[0];
        end
        if (tags[2].first || word_count > row_count) begin
            merged_count    = word_count;
            merged_previous = 6'(tags[2].offset + word_offset);
        end else begin
            merged_count    = row_count;
            merged_previous = row_previous;
        end
    end

    always_ff @(posedge clk) begin
        if (tags[2].valid) begin
            row_count    <= merged_count;
            row_previous <= merged_previous;
        end
    end

    // ------------------------------------------------------------------------
    // Owner table: each previous star keeps the current star with the most votes
    // ------------------------------------------------------------------------

    logic       claim_valid;
    logic       claim_final;
    logic [7:0] claim_count;
    logic [5:0] claim_current;

    logic [7:0] owner_count   [MAX_STARS];
    logic [7:0] owner_votes   [MAX_STARS];
    logic [MAX_STARS-1:0] owner_valid;
    logic [5:0] owner_current [MAX_STARS];

    logic       collecting;
    logic [5:0] position;
    logic [$clog2(MAX_STARS)-1:0] table_index;
    logic [7:0] entry_count;
    logic [5:0] entry_current;
    logic       claim_wins;
    logic       head_valid;
    logic [5:0] head;

    // The table select is the claimed entry while scanning and the collection
    // position after it. It is registered one-hot from the next claim and the
    // next collection state, so the table mux starts from flip-flops. The list
    // head has a read port of its own.
    logic                 next_collecting;
    logic [5:0]           next_position;
    logic [MAX_STARS-1:0] table_select;

    always_comb begin
        next_collecting = collecting;
        if (start && star_count == 6'd0 || claim_final) begin
            next_collecting = 1'b1;
        end else if (collecting && position == stars - 6'd1) begin
            next_collecting = 1'b0;
        end
        next_position = position;
        if (start) begin
            next_position = '0;
        end else if (collecting) begin
            next_position = position + 6'd1;
        end
    end

    assign table_index = $bits(table_index)'(next_collecting ? next_position : merged_previous);

    always_ff @(posedge clk) begin
        for (int k = 0; k < MAX_STARS; k++) begin
            table_select[k] <= table_index == $bits(table_index)'(k);
        end
    end

    always_comb begin
        entry_count   = '0;
        entry_current = '0;
        for (int k = 0; k < MAX_STARS; k++) begin
            entry_count   = entry_count | (table_select[k] ? owner_votes[k] : 8'd0);
            entry_current = entry_current | (table_select[k] ? owner_current[k] : 6'd0);
        end
    end

    assign claim_wins = claim_valid && claim_count >= MIN_VOTES && claim_count > entry_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            claim_valid <= 1'b0;
            claim_final <= 1'b0;
        end else begin
            claim_valid <= tags[2].valid && tags[2].last;
            claim_final <= tags[2].valid && tags[2].last && tags[2].final_row;
        end
    end

    always_ff @(posedge clk) begin
        claim_count    <= merged_count;
        claim_current  <= tags[2].row;
    end

    // A start clears only the valid bits, so it drives 32 flip-flops and not
    // the whole table
    always_comb begin
        for (int k = 0; k < MAX_STARS; k++) begin
            owner_votes[k] = owner_valid[k] ? owner_count[k] : 8'd0;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < MAX_STARS; k++) begin
            if (start) begin
                owner_valid[k] <= 1'b0;
            end else if (claim_wins && table_select[k]) begin
                owner_valid[k]   <= 1'b1;
                owner_count[k]   <= claim_count;
                owner_current[k] <= claim_current;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Collection: match count and the top three (most votes, then lower current star)
    // ------------------------------------------------------------------------

    logic [7:0] top_count [3];
    logic [2:0] beats;

    // The table entry is registered before it is ranked
    logic       candidate_valid;
    logic       candidate_last;
    logic [7:0] candidate_count;
    logic [5:0] candidate_current;
    logic [5:0] candidate_previous;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate_last  <= 1'b0;
        end else begin
            candidate_valid <= collecting;
            candidate_last  <= collecting && position == stars - 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        candidate_count    <= entry_count;
        candidate_current  <= entry_current;
        candidate_previous <= position;
    end

    always_comb begin
        for (int s = 0; s < 3; s++) begin
            beats[s] = candidate_count > top_count[s] ||
                       (candidate_count == top_count[s] && candidate_current < top_current[s]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collecting   <= 1'b0;
            collect_done <= 1'b0;
            reads_done   <= 1'b0;
        end else begin
            collect_done <= candidate_valid && candidate_last;
            reads_done   <= start && star_count == 6'd0 ||
                            tags[2].valid && tags[2].last && tags[2].final_row;
            collecting <= next_collecting;
        end
    end

    always_ff @(posedge clk) begin
        position <= next_position;
        if (start) begin
            match_count <= '0;
            for (int s = 0; s < 3; s++) begin
                top_count[s] <= '0;
            end
        end else if (candidate_valid) begin
            if (candidate_count != 8'd0) begin
                match_count <= match_count + 6'd1;
                if (beats[0]) begin
                    top_count[2]    <= top_count[1];
                    top_current[2]  <= top_current[1];
                    top_previous[2] <= top_previous[1];
                    top_count[1]    <= top_count[0];
                    top_current[1]  <= top_current[0];
                    top_previous[1] <= top_previous[0];
                    top_count[0]    <= candidate_count;
                    top_current[0]  <= candidate_current;
                    top_previous[0] <= candidate_previous;
                end else if (beats[1]) begin
                    top_count[2]    <= top_count[1];
                    top_current[2]  <= top_current[1];
                    top_previous[2] <= top_previous[1];
                    top_count[1]    <= candidate_count;
                    top_current[1]  <= candidate_current;
                    top_previous[1] <= candidate_previous;
                end else if (beats[2]) begin
                    top_count[2]    <= candidate_count;
                    top_current[2]  <= candidate_current;
                    top_previous[2] <= candidate_previous;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Correspondence list in previous-star order
    // ------------------------------------------------------------------------

    logic [MAX_STARS-1:0] remaining;

    always_ff @(posedge clk) begin
        for (int k = 0; k < MAX_STARS; k++) begin
            if (candidate_valid && candidate_previous == 6'(k)) begin
                remaining[k] <= candidate_count != 8'd0;
            end else if (start || list_next && list_previous == 6'(k)) begin
                remaining[k] <= 1'b0;
            end
        end
    end

    always_comb begin
        head_valid = 1'b0;
        head       = '0;
        for (int k = MAX_STARS - 1; k >= 0; k--) begin
            if (remaining[k]) begin
                head_valid = 1'b1;
                head       = 6'(k);
            end
        end
    end

    // The head is registered one cycle after the list changes, so the vector
    // read address leaves the unit from flip-flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_valid <= 1'b0;
        end else begin
            list_valid <= head_valid;
        end
    end

    always_ff @(posedge clk) begin
        list_previous <= head;
        list_current  <= owner_current[$bits(table_index)'(head)];
    end

endmodule
