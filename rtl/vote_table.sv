// ============================================================================
// vote_table.sv : candidate reads, vote generation, pair insertion
// ============================================================================

module vote_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        parity,
    input  logic        previous_valid,
    input  logic        pair_valid,
    output logic        pair_take,
    input  logic [5:0]  pair_i,
    input  logic [5:0]  pair_j,
    input  logic [10:0] base_i,
    input  logic [10:0] base_j,
    input  logic        pair_binned,
    input  logic [7:0]  pair_bin,
    output logic        idle,
    output logic        ht_enable,
    output logic        ht_write,
    output logic [8:0]  ht_address,
    output logic [63:0] ht_write_data,
    output logic [63:0] ht_write_mask,
    input  logic [63:0] ht_read_data,
    output logic        vote_valid,
    output logic [10:0] vote_index
);

    logic        running;
    logic [2:0]  step;
    logic [5:0]  star_i;
    logic [5:0]  star_j;
    logic [10:0] offset_i;
    logic [10:0] offset_j;
    logic [7:0]  bin;
    logic [2:0]  read_slot;
    logic [2:0]  current_count;

    logic [59:0] candidates [3];
    logic [2:0]  counts [3];

    logic [1:0]  word;
    logic [2:0]  slot;
    logic [1:0]  phase;

    logic [2:0]  count_now;
    logic [11:0] candidate;
    logic [5:0]  star_previous;
    logic [10:0] offset;
    logic        emit;

    // Pair hand-over
    assign idle      = !running || (step == 3'd7 && word == 2'd3);
    assign pair_take = pair_valid && idle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step    <= 3'd0;
        end else if (pair_take) begin
            running <= pair_binned;
            step    <= 3'd1;
        end else if (idle) begin
            running <= 1'b0;
        end else if (step != 3'd7) begin
            step <= step + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (pair_take) begin
            star_i    <= pair_i;
            star_j    <= pair_j;
            offset_i  <= base_i;
            offset_j  <= base_j;
            bin       <= pair_bin;
            read_slot <= {previous_valid && pair_bin != 8'd255, previous_valid, previous_valid && pair_bin != 8'd0};
        end
    end

    // Table port: bins b-1, b, b+1 of the previous half, then bin b of the current half
    always_comb begin
        ht_enable     = 1'b0;
        ht_write      = 1'b0;
        ht_address    = {~parity, bin};
        ht_write_data = {1'b0, current_count + 3'd1, {5{star_j, star_i}}};
        case (current_count)
            3'd0:    ht_write_mask = {4'b0111, 48'd0, 12'hFFF};
            3'd1:    ht_write_mask = {4'b0111, 36'd0, 12'hFFF, 12'd0};
            3'd2:    ht_write_mask = {4'b0111, 24'd0, 12'hFFF, 24'd0};
            3'd3:    ht_write_mask = {4'b0111, 12'd0, 12'hFFF, 36'd0};
            default: ht_write_mask = {4'b0111, 12'hFFF, 48'd0};
        endcase
        if (pair_take) begin
            ht_enable  = pair_binned && previous_valid && pair_bin != 8'd0;
            ht_address = {~parity, pair_bin - 8'd1};
        end else if (running) begin
            case (step)
                3'd1: begin
                    ht_enable  = read_slot[1];
                end
                3'd2: begin
                    ht_enable  = read_slot[2];
                    ht_address = {~parity, bin + 8'd1};
                end
                3'd3: begin
                    ht_enable  = 1'b1;
                    ht_address = {parity, bin};
                end
                3'd6: begin
                    ht_enable  = current_count < 3'd5;
                    ht_write   = 1'b1;
                    ht_address = {parity, bin};
                end
                default: ;
            endcase
        end
    end

    // Read data capture, two cycles after each read
    always_ff @(posedge clk) begin
        if (pair_take) begin
            counts[0] <= 3'd0;
            counts[1] <= 3'd0;
            counts[2] <= 3'd0;
        end else if (running) begin
            for (int k = 0; k < 3; k++) begin
                if (step == 3'(k + 2) && read_slot[k]) begin
                    candidates[k] <= ht_read_data[59:0];
                    counts[k]     <= ht_read_data[62:60];
                end
            end
            if (step == 3'd5)
                current_count <= ht_read_data[62:60];
        end
    end

    // Vote generation from c3: four votes a candidate, one cycle for an empty bin
    assign count_now     = counts[word];
    assign candidate     = candidates[word][12 * slot +: 12];
    assign emit          = running && step >= 3'd3 && word != 2'd3 && count_now != 3'd0;
    assign star_previous = (phase == 2'd0 || phase == 2'd3) ? candidate[5:0] : candidate[11:6];
    assign offset        = phase[0] ? offset_j : offset_i;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word  <= 2'd3;
            slot  <= 3'd0;
            phase <= 2'd0;
        end else if (pair_take) begin
            word  <= 2'd0;
            slot  <= 3'd0;
            phase <= 2'd0;
        end else if (running && step >= 3'd3 && word != 2'd3) begin
            if (count_now == 3'd0) begin
                word <= word + 2'd1;
            end else if (phase == 2'd3) begin
                phase <= 2'd0;
                if (slot + 3'd1 == count_now) begin
                    slot <= 3'd0;
                    word <= word + 2'd1;
                end else begin
                    slot <= slot + 3'd1;
                end
            end else begin
                phase <= phase + 2'd1;
            end
        end
    end

    // The candidate selection and the index add take a cycle each, because
    // the selects of the candidate multiplexers fan out widely
    logic        star_valid;
    logic [5:0]  star_held;
    logic [10:0] offset_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            star_valid <= 1'b0;
            vote_valid <= 1'b0;
        end else begin
            star_valid <= emit;
            vote_valid <= star_valid;
        end
    end

    always_ff @(posedge clk) begin
        star_held   <= star_previous;
        offset_held <= offset;
        vote_index  <= offset_held + 11'(star_held);
    end

endmodule
