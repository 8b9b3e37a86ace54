// ============================================================================
// fit_tb.sv : unit testbench of attitude_fit against the model
// ============================================================================

module fit_tb;

    import aru_pkg::*;

    localparam int CASE_WORDS = 800;
    localparam int MAX_CASES  = 32;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4 clk = ~clk;

    logic                 vote_done;
    logic [5:0]           star_count;
    logic                 frame_parity;
    logic                 previous_valid;
    registration_config_t registration_config;
    logic                 cc_read_request;
    logic [8:0]           cc_read_address;
    logic [31:0]          cc_read_data;
    logic                 uv_read_request;
    logic [7:0]           uv_read_address;
    logic                 uv_read_grant;
    logic [63:0]          uv_read_data;
    logic                 scan_done;
    logic                 fit_done;
    logic [95:0]          quaternion;
    logic [7:0]           match_count;
    logic [3:0]           result_code;
    logic                 busy;

    attitude_fit dut (.*);

    // ------------------------------------------------------------------------
    // Counter and vector memories, read data two cycles after the request
    // ------------------------------------------------------------------------

    logic [31:0] cc_memory [512];
    logic [63:0] uv_memory [256];
    logic [31:0] cc_stage;
    logic [63:0] uv_stage;
    logic        deny;
    logic [2:0]  deny_count;
    logic        stalls;

    always_ff @(posedge clk) begin
        cc_stage     <= cc_read_request ? cc_memory[cc_read_address] : 32'hDEAD_BEEF;
        cc_read_data <= cc_stage;
        uv_stage     <= (uv_read_request && uv_read_grant) ? uv_memory[uv_read_address] : 64'hX;
        uv_read_data <= uv_stage;
        deny_count   <= deny_count + 3'd1;
    end

    assign deny          = stalls && deny_count[1:0] == 2'b01;
    assign uv_read_grant = uv_read_request && !deny;

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    logic [63:0] image [CASE_WORDS * MAX_CASES];
    int          cases;
    int          failures;
    int          cycle;
    int          start_cycle;
    int          scan_cycle;
    string       path;

    always_ff @(posedge clk)
        cycle <= cycle + 1;

    initial begin
        cycle = 0;
        deny_count = '0;
        failures = 0;
        stalls = 1'b0;
        vote_done = 1'b0;
        star_count = '0;
        frame_parity = 1'b0;
        previous_valid = 1'b0;
        registration_config = '0;
        if (!$value$plusargs("cases=%s", path)) begin
            $fatal(1, "no +cases= file");
        end
        $readmemh(path, image);
        cases = int'(image[0]);
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);

        for (int c = 0; c < cases; c++) begin
            automatic int base = 1 + c * CASE_WORDS;
            automatic logic [63:0] head = image[base];
            automatic logic [95:0] expect_quaternion;
            automatic int expect_count = int'(image[base + 773]);
            automatic int expect_code = int'(image[base + 774]);
            automatic int expect_cycles = int'(image[base + 775]);
            automatic int took;
            automatic bit scanned = 0;

            expect_quaternion = {image[base + 772][23:0], image[base + 771][23:0],
                                 image[base + 770][23:0], image[base + 769][23:0]};
            for (int w = 0; w < 512; w++) begin
                cc_memory[w] = image[base + 1 + w][31:0];
            end
            for (int w = 0; w < 256; w++) begin
                uv_memory[w] = image[base + 513 + w];
            end
            stalls = head[40];

            @(negedge clk);
            star_count = head[5:0];
            registration_config.stars = head[11:6];
            frame_parity = head[12];
            previous_valid = head[13];
            registration_config.angle_step = head[31:16];
            vote_done = 1'b1;
            @(posedge clk);
            start_cycle = cycle;
            @(negedge clk);
            vote_done = 1'b0;
            star_count = 'x;
            frame_parity = 1'bx;

            while (!fit_done) begin
                @(posedge clk);
                if (cycle - start_cycle > 20000) begin
                    $display("case %0d FAIL: no fit_done", c);
                    $finish;
                end
                if (scan_done) begin
                    scanned = 1;
                    scan_cycle = cycle;
                end
                #1;
            end
            took = cycle - start_cycle;

            if (quaternion !== expect_quaternion || match_count !== 8'(expect_count) ||
                result_code !== 4'(expect_code) || !scanned ||
                (!stalls && took != expect_cycles)) begin
                failures++;
                $display("case %0d FAIL: q %h m %0d code %0d cycles %0d scan %0d, expected q %h m %0d code %0d cycles %0d",
                         c, quaternion, match_count, result_code, took, scanned,
                         expect_quaternion, expect_count, expect_code, expect_cycles);
            end else begin
                $display("case %0d pass: q %h m %0d code %0d cycles %0d scan_done %0d", c,
                         quaternion, match_count, result_code, took, scan_cycle - start_cycle);
            end
            @(posedge clk);
            @(posedge clk);
            if (busy) begin
                failures++;
                $display("case %0d FAIL: busy after fit_done", c);
            end
        end

        if (failures == 0) begin
            $display("fit_tb PASS %0d cases", cases);
        end else begin
            $display("fit_tb FAIL %0d of %0d cases", failures, cases);
        end
        $finish;
    end

endmodule
