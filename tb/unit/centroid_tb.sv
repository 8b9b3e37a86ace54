// ============================================================================
// centroid_tb.sv : unit testbench of centroid_vectors
// ============================================================================

module centroid_tb;

    import aru_pkg::*;

    localparam int RECORD_LATENCY = 2;
    localparam int SCRIPT_WORDS   = 65536;

    localparam logic [7:0] OP_END           = 8'h00;
    localparam logic [7:0] OP_CLOSE         = 8'h01;
    localparam logic [7:0] OP_WAIT_QUIET    = 8'h02;
    localparam logic [7:0] OP_EXPECT_SPOT   = 8'h03;
    localparam logic [7:0] OP_EXPECT_START  = 8'h04;
    localparam logic [7:0] OP_EXPECT_VECTOR = 8'h05;
    localparam logic [7:0] OP_EXPECT_RANK   = 8'h06;
    localparam logic [7:0] OP_SET_IDLE      = 8'h07;
    localparam logic [7:0] OP_CONFIG        = 8'h08;
    localparam logic [7:0] OP_WAIT_VECTORS  = 8'h09;
    localparam logic [7:0] OP_EXPECT_DROPS  = 8'h0A;
    localparam logic [7:0] OP_STRESS        = 8'h0B;
    localparam logic [7:0] OP_WAIT_COMPLETE = 8'h0C;
    localparam logic [7:0] OP_RESET         = 8'h0D;

    // ------------------------------------------------------------------------
    // Clock, reset, device under test
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    logic                 close_valid = 1'b0;
    logic                 close_ready;
    logic [1:0]           close_kind = '0;
    logic [7:0]           close_label = '0;
    logic [23:0]          close_sum = '0;
    logic                 record_request;
    logic [7:0]           record_label;
    logic                 record_grant;
    logic                 record_valid;
    logic [127:0]         record_data;
    logic                 release_valid;
    logic [7:0]           release_label;
    registration_config_t registration_config = '0;
    logic                 registration_idle = 1'b1;
    logic                 registration_start;
    logic                 registration_skipped;
    logic [5:0]           star_count;
    logic [7:0]           spot_count;
    logic                 frame_parity;
    logic [5:0]           vectors_ready;
    logic                 spot_dropped;
    logic                 spots_complete;
    logic                 uv_read_request = 1'b0;
    logic [7:0]           uv_read_address = '0;
    logic                 uv_read_grant;
    logic [63:0]          uv_read_data;
    logic                 spot_read_request = 1'b0;
    logic [7:0]           spot_read_address = '0;
    logic                 spot_read_grant;
    logic [63:0]          spot_read_data;
    logic                 busy;

    // Clock gate as at the top level: the unit runs while busy or strobed
    logic gate_enable;
    logic gate_latch = 1'b0;
    logic unit_clk;

    assign gate_enable = busy | close_valid | record_grant | record_valid | uv_read_request | spot_read_request;

    always @(clk or gate_enable)
        if (!clk)
            gate_latch <= gate_enable;

    assign unit_clk = clk & gate_latch;

    centroid_vectors u_dut (
        .clk                  (unit_clk),
        .rst_n                (rst_n),
        .close_valid          (close_valid),
        .close_ready          (close_ready),
        .close_kind           (close_kind),
        .close_label          (close_label),
        .close_sum            (close_sum),
        .record_request       (record_request),
        .record_label         (record_label),
        .record_grant         (record_grant),
        .record_valid         (record_valid),
        .record_data          (record_data),
        .release_valid        (release_valid),
        .release_label        (release_label),
        .registration_config  (registration_config),
        .registration_idle    (registration_idle),
        .registration_start   (registration_start),
        .registration_skipped (registration_skipped),
        .star_count           (star_count),
        .spot_count           (spot_count),
        .frame_parity         (frame_parity),
        .vectors_ready        (vectors_ready),
        .spot_dropped         (spot_dropped),
        .spots_complete       (spots_complete),
        .uv_read_request      (uv_read_request),
        .uv_read_address      (uv_read_address),
        .uv_read_grant        (uv_read_grant),
        .uv_read_data         (uv_read_data),
        .spot_read_request    (spot_read_request),
        .spot_read_address    (spot_read_address),
        .spot_read_grant      (spot_read_grant),
        .spot_read_data       (spot_read_data),
        .busy                 (busy)
    );

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------

    int          errors = 0;
    int          cycle = 0;
    int          start_cycle = 0;
    int          ready_cycle = 0;
    logic [5:0]  last_ready = '0;
    int          drops = 0;
    int          events = 0;
    logic [15:0] event_log [256];
    logic [6:0]  ranks [64];
    logic [31:0] random_state;
    logic        stress = 1'b0;
    logic        heavy = 1'b0;
    logic        checker_reading = 1'b0;
    logic        in_reset = 1'b0;

    int          stopped = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!gate_latch)
            stopped <= stopped + 1;
    end

    function automatic logic [31:0] next_random(logic [31:0] state);
        return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    endfunction

    always @(negedge clk)
        random_state <= next_random(random_state);

    // Registration events: {skipped, parity, star_count, spot_count}
    always @(posedge clk) begin
        if (registration_start || registration_skipped) begin
            event_log[events] <= {registration_skipped, frame_parity, star_count, spot_count};
            events <= events + 1;
            if (registration_start) begin
                start_cycle <= cycle;
                for (int i = 0; i < MAX_STARS; i++)
                    ranks[i] <= u_dut.copy_spots[i];
            end
        end
        if (spot_dropped)
            drops <= drops + 1;
        last_ready <= vectors_ready;
        if (vectors_ready != last_ready)
            ready_cycle <= cycle;
    end

    // ------------------------------------------------------------------------
    // Merge stand-in: label pool, records, close stream
    // ------------------------------------------------------------------------

    logic [127:0] record_memory [256];
    logic         label_held [256];
    logic         grant_allowed = 1'b1;
    logic [127:0] return_data [RECORD_LATENCY];
    logic         return_valid [RECORD_LATENCY];
    logic [130:0] close_queue [$];
    logic         close_ready_seen = 1'b0;

    initial begin
        for (int i = 0; i < 256; i++)
            label_held[i] = 1'b0;
        for (int i = 0; i < RECORD_LATENCY; i++)
            return_valid[i] = 1'b0;
    end

    assign record_grant = record_request & grant_allowed;
    assign record_valid = return_valid[RECORD_LATENCY-1];
    assign record_data  = return_data[RECORD_LATENCY-1];

    always @(negedge clk)
        grant_allowed <= ~stress | (heavy ? (random_state[3] & random_state[7] & random_state[9]) :
                                            (random_state[3] | random_state[7]));

    always @(posedge clk) begin
        for (int i = RECORD_LATENCY - 1; i > 0; i--) begin
            return_valid[i] <= return_valid[i-1];
            return_data[i]  <= return_data[i-1];
        end
        return_valid[0] <= record_request & record_grant;
        return_data[0]  <= record_memory[record_label];
        if (record_request && record_grant) begin
            if (!label_held[record_label]) begin
                $display("ERROR cycle %0d: record read of free label %0d", cycle, record_label);
                errors++;
            end
            label_held[record_label] <= 1'b0;
        end
        if (release_valid) begin
            if (!label_held[release_label]) begin
                $display("ERROR cycle %0d: release of free label %0d", cycle, release_label);
                errors++;
            end
            label_held[release_label] <= 1'b0;
        end
    end

    function automatic int free_label(logic [31:0] seed);
        for (int i = 0; i < 256; i++) begin
            int label;
            label = (i + int'(seed[7:0])) % 256;
            if (!label_held[label])
                return label;
        end
        return -1;
    endfunction

    always @(posedge clk)
        close_ready_seen <= close_valid & close_ready;

    // Closes are presented in order, each cluster with a free label
    initial begin
        forever begin
            @(negedge clk);
            if (close_valid && close_ready_seen)
                close_valid = 1'b0;
            if (!in_reset && !close_valid && close_queue.size() != 0 && !(stress && random_state[5] && random_state[9])) begin
                logic [130:0] entry;
                int           label;
                entry = close_queue[0];
                label = 0;
                if (entry[130]) begin
                    void'(close_queue.pop_front());
                    repeat (int'(entry[15:0])) @(negedge clk);
                    label = -1;
                end else if (entry[129:128] == 2'd0) begin
                    label = free_label(random_state);
                end
                if (label >= 0) begin
                    void'(close_queue.pop_front());
                    if (entry[129:128] == 2'd0) begin
                        record_memory[label] = entry[127:0];
                        label_held[label]    = 1'b1;
                    end
                    close_kind  = entry[129:128];
                    close_label = 8'(label);
                    close_sum   = entry[45:22];
                    close_valid = 1'b1;
                end
            end
        end
    end

    // Background reads on both read ports
    initial begin
        forever begin
            @(negedge clk);
            if (!checker_reading) begin
                uv_read_request   = stress & random_state[2] & random_state[11];
                uv_read_address   = random_state[19:12];
                spot_read_request = stress & random_state[4] & random_state[13];
                spot_read_address = random_state[27:20];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reads through the unit's read ports
    // ------------------------------------------------------------------------

    task automatic read_spot(input logic [7:0] address, output logic [63:0] data);
        checker_reading = 1'b1;
        @(negedge clk);
        spot_read_request = 1'b1;
        spot_read_address = address;
        uv_read_request   = 1'b0;
        forever begin
            @(posedge clk);
            if (spot_read_grant)
                break;
        end
        @(negedge clk);
        spot_read_request = 1'b0;
        @(negedge clk);
        data = spot_read_data;
        checker_reading = 1'b0;
    endtask

    task automatic read_vector(input logic [7:0] address, output logic [63:0] data);
        checker_reading = 1'b1;
        @(negedge clk);
        uv_read_request   = 1'b1;
        uv_read_address   = address;
        spot_read_request = 1'b0;
        forever begin
            @(posedge clk);
            if (uv_read_grant)
                break;
        end
        @(negedge clk);
        uv_read_request = 1'b0;
        @(negedge clk);
        data = uv_read_data;
        checker_reading = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Script
    // ------------------------------------------------------------------------

    logic [191:0] script [SCRIPT_WORDS];
    string        script_file;
    int           checks = 0;

    initial begin
        logic [7:0]   op;
        logic [55:0]  argument;
        logic [127:0] data;
        logic [63:0]  word;
        int           quiet;
        int           position;

        if (!$value$plusargs("lfsr=%h", random_state))
            random_state = 32'h1234_5678;
        if (!$value$plusargs("script=%s", script_file))
            script_file = "centroid_tb.hex";
        $readmemh(script_file, script);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        position = 0;
        forever begin
            {op, argument, data} = script[position];
            position++;
            case (op)
                OP_END: begin
                    for (int i = 0; i < 256; i++) begin
                        if (label_held[i]) begin
                            $display("ERROR: label %0d never returned", i);
                            errors++;
                        end
                    end
                    $display("centroid_tb: %0d checks, %0d errors, %0d cycles, unit clock stopped in %0d",
                             checks, errors, cycle, stopped);
                    if (errors == 0)
                        $display("PASS");
                    else
                        $display("FAIL");
                    $finish;
                end

                OP_CLOSE: close_queue.push_back({argument[8], argument[1:0], data});

                OP_WAIT_QUIET: begin
                    quiet = 0;
                    while (quiet < 8) begin
                        @(negedge clk);
                        if (close_queue.size() == 0 && !close_valid && !busy)
                            quiet++;
                        else
                            quiet = 0;
                    end
                end

                OP_EXPECT_SPOT: begin
                    read_spot(argument[7:0], word);
                    checks++;
                    if (word !== data[63:0]) begin
                        $display("ERROR spot %02x: read %016x, expected %016x", argument[7:0], word, data[63:0]);
                        errors++;
                    end
                end

                OP_EXPECT_START: begin
                    while (events <= int'(argument[7:0]))
                        @(negedge clk);
                    checks++;
                    if (event_log[argument[7:0]] !== data[15:0]) begin
                        $display("ERROR registration event %0d: %04x, expected %04x", argument[7:0],
                                 event_log[argument[7:0]], data[15:0]);
                        errors++;
                    end
                end

                OP_EXPECT_VECTOR: begin
                    while (vectors_ready <= argument[5:0])
                        @(negedge clk);
                    read_vector(argument[15:8], word);
                    checks++;
                    if (word !== data[63:0]) begin
                        $display("ERROR vector %02x: read %016x, expected %016x", argument[15:8], word, data[63:0]);
                        errors++;
                    end
                end

                OP_EXPECT_RANK: begin
                    checks++;
                    if (ranks[argument[5:0]] !== data[6:0]) begin
                        $display("ERROR rank %0d: spot %0d, expected %0d", argument[5:0],
                                 ranks[argument[5:0]], data[6:0]);
                        errors++;
                    end
                end

                OP_SET_IDLE: begin
                    @(negedge clk);
                    registration_idle = argument[0];
                end

                OP_CONFIG: registration_config = registration_config_t'(data[$bits(registration_config_t)-1:0]);

                OP_WAIT_VECTORS: begin
                    while (vectors_ready != argument[5:0] || last_ready != vectors_ready)
                        @(negedge clk);
                    $display("registration %0d: %0d vectors after %0d cycles", events - 1, argument[5:0],
                             ready_cycle - start_cycle);
                    if (data[31:0] != 0) begin
                        checks++;
                        if (data[63] ? (ready_cycle - start_cycle > int'(data[31:0])) :
                                       (ready_cycle - start_cycle != int'(data[31:0]))) begin
                            $display("ERROR cycles %0d, model %s %0d", ready_cycle - start_cycle,
                                     data[63] ? "at most" : "exactly", data[31:0]);
                            errors++;
                        end
                    end
                end

                OP_EXPECT_DROPS: begin
                    checks++;
                    if (drops != int'(data[31:0])) begin
                        $display("ERROR drops %0d, expected %0d", drops, data[31:0]);
                        errors++;
                    end
                end

                OP_WAIT_COMPLETE: begin
                    @(negedge clk);
                    while (!spots_complete)
                        @(negedge clk);
                end

                // Reset in mid-traffic: nothing is taken while it is asserted,
                // and the script's next close meets the first cycle after it
                OP_RESET: begin
                    repeat (int'(data[15:0])) @(negedge clk);
                    in_reset        = 1'b1;
                    checker_reading = 1'b1;
                    rst_n           = 1'b0;
                    close_queue.delete();
                    close_valid       = 1'b1;
                    close_kind        = 2'd0;
                    uv_read_request   = 1'b1;
                    spot_read_request = 1'b1;
                    repeat (4) begin
                        @(posedge clk);
                        checks++;
                        if (close_ready || uv_read_grant || spot_read_grant || record_request ||
                            release_valid || registration_start) begin
                            $display("ERROR cycle %0d: transfer during reset", cycle);
                            errors++;
                        end
                    end
                    @(negedge clk);
                    close_valid       = 1'b0;
                    uv_read_request   = 1'b0;
                    spot_read_request = 1'b0;
                    for (int i = 0; i < 256; i++)
                        label_held[i] = 1'b0;
                    for (int i = 0; i < RECORD_LATENCY; i++)
                        return_valid[i] = 1'b0;
                    rst_n           = 1'b1;
                    in_reset        = 1'b0;
                    checker_reading = 1'b0;
                end

                OP_STRESS: begin
                    stress = argument[0];
                    heavy  = argument[1];
                end

                default: begin
                    $display("ERROR: unknown script operation %02x", op);
                    errors++;
                end
            endcase
        end
    end

    // Time-out
    initial begin
        repeat (2_000_000) @(posedge clk);
        $display("ERROR: time-out");
        $display("FAIL");
        $finish;
    end

endmodule
