// ============================================================================
// vote_tb.sv : pair_vote unit testbench against the reference model
// ============================================================================

module vote_tb;

    import aru_pkg::*;

    logic                 clk = 1'b0;
    logic                 rst_n = 1'b0;
    logic                 registration_start = 1'b0;
    logic [5:0]           star_count = 6'd0;
    logic                 frame_parity = 1'b0;
    logic                 previous_valid = 1'b0;
    logic [5:0]           vectors_ready = 6'd0;
    registration_config_t registration_config = '0;
    logic                 uv_read_request;
    logic [7:0]           uv_read_address;
    logic                 uv_read_grant;
    logic [63:0]          uv_read_data;
    logic                 vote_done;
    logic                 cc_read_request = 1'b0;
    logic [8:0]           cc_read_address = 9'd0;
    logic [31:0]          cc_read_data;
    logic                 scan_done = 1'b0;
    logic                 busy;

    always #5 clk = ~clk;

    pair_vote dut (.*);

    // ------------------------------------------------------------------------
    // Unit-vector memory stand-in: grant at once, data only in the cycle two
    // after the grant, a changing pattern in every other cycle
    // ------------------------------------------------------------------------

    logic [63:0] uv_memory [256];
    logic [1:0]  granted;
    logic [7:0]  granted_address [2];
    logic [63:0] noise = 64'h0123_4567_89AB_CDEF;

    assign uv_read_grant = uv_read_request;

    always_ff @(posedge clk) begin
        granted            <= {granted[0], uv_read_request && uv_read_grant};
        granted_address[0] <= uv_read_address;
        granted_address[1] <= granted_address[0];
        noise              <= {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]};
    end

    assign uv_read_data = granted[1] ? uv_memory[granted_address[1]] : noise;

    // ------------------------------------------------------------------------
    // Command interpreter
    // ------------------------------------------------------------------------

    int          file;
    string       command;
    int          errors = 0;
    int          checks = 0;
    int          cycle;
    int          period;
    int          expected_cycle;
    int          value;
    int          stars;
    int          parity;
    int          previous;
    int          step;
    logic [63:0] word;
    logic [63:0] expected;
    int          address;
    string       path;

    task automatic next_cycle();
        @(posedge clk);
        #1;
    endtask

    task automatic fail(string what);
        errors++;
        if (errors <= 20)
            $display("vote_tb: MISMATCH %s", what);
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", path))
            path = "vote_cases.txt";
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("vote_tb: FAIL cannot open %s", path);
            $finish;
        end

        while ($fscanf(file, "%s", command) == 1) begin
            if (command == "reset") begin
                rst_n = 1'b0;
                repeat (3) next_cycle();
                rst_n = 1'b1;
                next_cycle();
            end else if (command == "idle") begin
                while (busy)
                    next_cycle();
                next_cycle();
            end else if (command == "vector") begin
                void'($fscanf(file, "%h %h", address, word));
                uv_memory[address] = word;
            end else if (command == "start") begin
                void'($fscanf(file, "%d %d %d %d %h %d %d", value, stars, parity, previous,
                              step, period, expected_cycle));
                star_count                     = 6'(value);
                registration_config.stars      = 6'(stars);
                registration_config.angle_step = 16'(step);
                frame_parity                   = parity[0];
                previous_valid                 = previous[0];
                registration_start = 1'b1;
                vectors_ready      = (period == 0) ? 6'(value) : 6'd0;
                cycle              = 0;
                do begin
                    next_cycle();
                    registration_start = 1'b0;
                    cycle++;
                    if (period != 0)
                        vectors_ready = 6'((cycle / period < value) ? cycle / period : value);
                end while (!vote_done && cycle < 200000);
                checks++;
                if (cycle != expected_cycle)
                    fail($sformatf("vote_done in cycle %0d, model %0d", cycle, expected_cycle));
                $display("vote_tb: registration n=%0d N=%0d vote_done in cycle %0d (model %0d)",
                         value, registration_config.stars, cycle, expected_cycle);
            end else if (command == "scan") begin
                scan_done = 1'b1;
                next_cycle();
                scan_done = 1'b0;
            end else if (command == "cc") begin
                void'($fscanf(file, "%h %h", address, expected));
                cc_read_request = 1'b1;
                cc_read_address = 9'(address);
                next_cycle();
                cc_read_request = 1'b0;
                next_cycle();
                checks++;
                if (cc_read_data !== expected[31:0])
                    fail($sformatf("counter word %0d = %h, model %h", address, cc_read_data, expected[31:0]));
            end else if (command == "ht") begin
                void'($fscanf(file, "%h %h", address, expected));
                word = dut.u_ht.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
                checks++;
                if (word !== expected)
                    fail($sformatf("bin word %h = %h, model %h", address, word, expected));
            end else if (command == "note") begin
                void'($fgets(command, file));
                $write("vote_tb: %s", command);
            end else begin
                fail($sformatf("unknown command %s", command));
            end
        end

        $display("vote_tb: %0d checks, %0d errors, %0d same-cycle counter collisions",
                 checks, errors, dut.u_cc.u_macro.collisions);
        if (errors == 0 && checks > 0)
            $display("vote_tb: PASS");
        else
            $display("vote_tb: FAIL");
        $finish;
    end

endmodule
