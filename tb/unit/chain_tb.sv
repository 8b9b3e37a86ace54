// ============================================================================
// chain_tb.sv : result_chain unit testbench, cycle-exact against the model
// ============================================================================

module chain_tb;

    localparam int MAX_CYCLES = 65536;

    // Stimulus word: {reset, request, valid, sync, record[39:0], time[31:0]}
    // Expected word: {valid, sync, packet_sent, record[39:0], time[31:0]}
    logic [79:0]  stimulus [MAX_CYCLES];
    logic [79:0]  expected [MAX_CYCLES];
    logic [191:0] fields   [1];

    logic        clk;
    logic        rst_n;
    logic        chain_in_valid;
    logic [39:0] chain_in_record;
    logic        chain_in_sync;
    logic [31:0] chain_in_time;
    logic        chain_out_valid;
    logic [39:0] chain_out_record;
    logic        chain_out_sync;
    logic [31:0] chain_out_time;
    logic [31:0] west_time;
    logic        packet_request;
    logic        packet_sent;

    result_chain dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (1'b0),
        .chain_in_valid   (chain_in_valid),
        .chain_in_record  (chain_in_record),
        .chain_in_sync    (chain_in_sync),
        .chain_in_time    (chain_in_time),
        .chain_out_valid  (chain_out_valid),
        .chain_out_record (chain_out_record),
        .chain_out_sync   (chain_out_sync),
        .chain_out_time   (chain_out_time),
        .west_time        (west_time),
        .packet_request   (packet_request),
        .packet_sent      (packet_sent),
        .head_id          (fields[0][182:180]),
        .frame_number     (fields[0][179:164]),
        .spot_count       (fields[0][163:156]),
        .match_count      (fields[0][155:148]),
        .result_code      (fields[0][147:144]),
        .cycles           (fields[0][143:128]),
        .time_code        (fields[0][127:96]),
        .quaternion       (fields[0][95:0])
    );

    int cycle_count;
    int errors;
    int cycle;
    logic request_held;
    logic sent;

    initial begin
        string stimulus_file;
        string expected_file;
        string fields_file;

        if (!$value$plusargs("stimulus=%s", stimulus_file))
            $fatal(1, "no +stimulus file");
        if (!$value$plusargs("expected=%s", expected_file))
            $fatal(1, "no +expected file");
        if (!$value$plusargs("fields=%s", fields_file))
            $fatal(1, "no +fields file");
        if (!$value$plusargs("cycles=%d", cycle_count))
            $fatal(1, "no +cycles count");
        $readmemh(stimulus_file, stimulus);
        $readmemh(expected_file, expected);
        $readmemh(fields_file, fields);

        clk          = 1'b0;
        errors       = 0;
        request_held = 1'b0;

        // Inputs change on the falling edge, outputs are checked before the rising one
        for (cycle = 0; cycle < cycle_count; cycle++) begin
            {rst_n, chain_in_valid, chain_in_sync, chain_in_record, chain_in_time} =
                {!stimulus[cycle][75], stimulus[cycle][73:0]};
            if (!rst_n)
                request_held = 1'b0;
            else if (stimulus[cycle][74])
                request_held = 1'b1;
            packet_request = request_held;
            #1;
            check(cycle);
            sent = packet_sent;
            #4 clk = 1'b1;
            if (sent)
                request_held = 1'b0;
            #5 clk = 1'b0;
        end

        if (errors != 0)
            $fatal(1, "chain_tb: %0d mismatches in %0d cycles", errors, cycle_count);
        $display("chain_tb: PASS, %0d cycles", cycle_count);
        $finish;
    end

    task automatic check(input int t);
        logic        want_valid;
        logic        want_sync;
        logic        want_sent;
        logic [39:0] want_record;
        logic [31:0] want_time;

        {want_valid, want_sync, want_sent, want_record, want_time} = expected[t][74:0];
        if (chain_out_valid !== want_valid || chain_out_sync !== want_sync || packet_sent !== want_sent ||
            (want_valid && chain_out_record !== want_record) || (t >= 3 && chain_out_time !== want_time)) begin
            errors++;
            if (errors <= 20)
                $display("cycle %0d: got valid %b sync %b sent %b record %010h time %08h, want %b %b %b %010h %08h",
                         t, chain_out_valid, chain_out_sync, packet_sent, chain_out_record, chain_out_time,
                         want_valid, want_sync, want_sent, want_record, want_time);
        end
    endtask

endmodule
