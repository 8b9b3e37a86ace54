// ============================================================================
// aru_tb.sv : self-checking top-level testbench of the ARU macro
// ============================================================================

module aru_tb;

    import aru_tb_pkg::*;

    localparam int SCRIPT_WORDS = 65536;
    localparam real FABRIC_PERIOD = 20.0;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    real         core_period;
    logic        core_clk;
    logic        fabric_clk;
    logic        core_rst_n;
    logic        fabric_rst_n;
    int          cycle;
    int          fabric_cycle;
    longint      cycle_limit;
    bit          reset_seen;

    initial begin
        core_period = 8.333;
        if ($value$plusargs("period_ns=%f", core_period))
            $display("core clock period %0.3f ns", core_period);
        core_clk = 1'b0;
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    // Started off the core edges, so the two clocks never line up by construction
    initial begin
        fabric_clk = 1'b0;
        #3.1;
        forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
    end

    initial begin
        cycle        = 0;
        fabric_cycle = 0;
    end

    always @(posedge core_clk)
        cycle <= cycle + 1;

    always @(posedge fabric_clk)
        fabric_cycle <= fabric_cycle + 1;

    // ------------------------------------------------------------------------
    // Design and agents
    // ------------------------------------------------------------------------

    logic        pix_valid;
    logic        pix_line_start;
    logic        pix_frame_start;
    logic [23:0] pix_data;
    logic        chain_in_valid;
    logic [39:0] chain_in_record;
    logic        chain_in_sync;
    logic [31:0] chain_in_time;
    logic        chain_out_valid;
    logic [39:0] chain_out_record;
    logic        chain_out_sync;
    logic [31:0] chain_out_time;
    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic [7:0]  scan_out;
    logic        master_hsel;
    logic [1:0]  master_htrans;
    logic        hsel_idle;
    logic [1:0]  htrans_idle;

    // IDLE and BUSY transfers come from the interpreter, the others from the master
    initial begin
        hsel_idle   = 1'b0;
        htrans_idle = 2'd0;
    end

    assign hsel   = master_hsel | hsel_idle;
    assign htrans = hsel_idle ? htrans_idle : master_htrans;

    aru dut (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .fabric_clk       (fabric_clk),
        .fabric_rst_n     (fabric_rst_n),
        .pix_valid        (pix_valid),
        .pix_line_start   (pix_line_start),
        .pix_frame_start  (pix_frame_start),
        .pix_data         (pix_data),
        .chain_in_valid   (chain_in_valid),
        .chain_in_record  (chain_in_record),
        .chain_in_sync    (chain_in_sync),
        .chain_in_time    (chain_in_time),
        .chain_out_valid  (chain_out_valid),
        .chain_out_record (chain_out_record),
        .chain_out_sync   (chain_out_sync),
        .chain_out_time   (chain_out_time),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (hsize),
        .hwdata           (hwdata),
        .hready           (hreadyout),
        .hrdata           (hrdata),
        .hreadyout        (hreadyout),
        .hresp            (hresp),
        .scan_en          (1'b0),
        .test_mode        (1'b0),
        .scan_in          (8'd0),
        .scan_out         (scan_out)
    );

    pixel_driver u_pixels (
        .clk             (core_clk),
        .cycle           (cycle),
        .pix_valid       (pix_valid),
        .pix_line_start  (pix_line_start),
        .pix_frame_start (pix_frame_start),
        .pix_data        (pix_data)
    );

    chain_driver u_chain_in (
        .clk             (core_clk),
        .cycle           (cycle),
        .chain_in_valid  (chain_in_valid),
        .chain_in_record (chain_in_record),
        .chain_in_sync   (chain_in_sync),
        .chain_in_time   (chain_in_time)
    );

    chain_monitor u_chain_out (
        .clk              (core_clk),
        .active           (reset_seen),
        .core_rst_n       (core_rst_n),
        .cycle            (cycle),
        .chain_in_valid   (chain_in_valid),
        .chain_in_last    (chain_in_record[39]),
        .chain_in_sync    (chain_in_sync),
        .chain_in_time    (chain_in_time),
        .chain_out_valid  (chain_out_valid),
        .chain_out_record (chain_out_record),
        .chain_out_sync   (chain_out_sync),
        .chain_out_time   (chain_out_time)
    );

    ahb_master u_host (
        .hclk      (fabric_clk),
        .hresetn   (fabric_rst_n),
        .hsel      (master_hsel),
        .haddr     (haddr),
        .htrans    (master_htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hwdata    (hwdata),
        .hrdata    (hrdata),
        .hreadyout (hreadyout),
        .hresp     (hresp)
    );

    // ------------------------------------------------------------------------
    // Failure reporting
    // ------------------------------------------------------------------------

    string test_name;
    int    step;
    bit    failed;
    bit    done;

    task automatic fail(input string text);
        if (!failed) begin
            failed = 1'b1;
            done   = 1'b1;
            $display("BENCH FAIL %s step %0d cycle %0d: %s", test_name, step, cycle, text);
            $finish;
        end
    endtask

    always @(posedge core_clk) begin
        if (u_chain_out.error != "")
            fail(u_chain_out.error);
        if (u_host.error != "")
            fail(u_host.error);
        if (longint'(cycle) > cycle_limit)
            fail($sformatf("watchdog: %0d core cycles", cycle_limit));
    end

    // Frame start times for the time-code record of own packets
    always @(posedge core_clk)
        if (u_chain_out.frame_times.size() != u_pixels.frame_times.size())
            u_chain_out.frame_times = u_pixels.frame_times;

    always @(negedge fabric_clk) begin
        if (reset_seen && fabric_rst_n && $isunknown({hreadyout, hresp}))
            fail("hreadyout or hresp unknown");
        if (reset_seen && !fabric_rst_n && hreadyout !== 1'b1)
            fail("hreadyout not 1 during the fabric reset");
    end

    // hrdata is 0 from a fabric reset until the next address phase is taken
    bit hrdata_cleared;

    initial
        hrdata_cleared = 1'b0;

    always @(negedge fabric_rst_n)
        hrdata_cleared = 1'b1;

    always @(negedge fabric_clk)
        if (hrdata_cleared && hrdata !== 32'd0)
            fail($sformatf("hrdata 0x%08h after the fabric reset, before any transfer", hrdata));

    always @(posedge fabric_clk)
        if (fabric_rst_n && hsel && htrans[1] && hreadyout)
            hrdata_cleared = 1'b0;

    // ------------------------------------------------------------------------
    // Host accesses
    // ------------------------------------------------------------------------

    bit   access_now;
    bit   host_busy;
    logic background_resp;
    bit   background_done;

    int last_waits;

    task automatic host_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input logic [2:0] size, output logic [31:0] read_data, output logic resp,
                               input bit in_reset = 1'b0);
        bit aborted;
        while (host_busy)
            @(negedge fabric_clk);
        host_busy = 1'b1;
        u_host.transfer(write, address, data, size, access_now, in_reset, read_data, resp, aborted, last_waits);
        access_now = 1'b0;
        host_busy  = 1'b0;
        if (aborted)
            fail($sformatf("access to 0x%03h cut by a fabric reset", address));
    endtask

    // Wait states: d[15:8] exact plus one, d[23:16] least plus one, 0 unchecked
    task automatic check_waits(input command_t word);
        if (word.d[15:8] != 0 && last_waits != int'(word.d[15:8]) - 1)
            fail($sformatf("access to 0x%03h took %0d wait states, expected %0d", word.a[11:0], last_waits,
                           int'(word.d[15:8]) - 1));
        if (word.d[23:16] != 0 && last_waits < int'(word.d[23:16]) - 1)
            fail($sformatf("access to 0x%03h took %0d wait states, expected at least %0d", word.a[11:0],
                           last_waits, int'(word.d[23:16]) - 1));
    endtask

    // Wait states against [3:0] exact plus one and [7:4] least plus one, 0 unchecked
    function automatic bit waits_match(input logic [7:0] field);
        return (field[3:0] == 0 || last_waits == int'(field[3:0]) - 1)
            && (field[7:4] == 0 || last_waits >= int'(field[7:4]) - 1);
    endfunction

    // An access left in flight across a reset may end either way, but must end
    task automatic background_read(input logic [11:0] address);
        logic [31:0] read_data;
        bit          aborted;
        int          waits;
        host_busy       = 1'b1;
        background_done = 1'b0;
        u_host.transfer(1'b0, address, 32'd0, 3'd2, 1'b0, 1'b1, read_data, background_resp, aborted, waits);
        background_done = 1'b1;
        host_busy       = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Script interpreter
    // ------------------------------------------------------------------------

    logic [127:0] script [SCRIPT_WORDS];
    int           pc;
    longint       counted_pixels;

    task automatic fetch(output command_t word);
        word = script[pc];
        pc++;
    endtask

    function automatic logic [39:0] record_of(input command_t word);
        if (word.op != OP_RECORD)
            $display("BENCH FAIL %s: script word %0d is not a record", test_name, pc - 1);
        return {word.c[7:0], word.d};
    endfunction

    task automatic run_command(input command_t word);
        logic [31:0] read_data;
        logic        resp;

        case (word.op)

            OP_STEP: begin
                step = int'(word.a);
                $display("step %0d at core cycle %0d", step, cycle);
            end

            OP_WRITE: begin
                host_access(1'b1, word.a[11:0], word.b, word.c[2:0], read_data, resp, word.d[1]);
                if (word.d[1]) begin
                    if (resp !== 1'b0)
                        fail($sformatf("write to 0x%03h during the fabric reset answered ERROR", word.a[11:0]));
                end else if (resp !== word.d[0])
                    fail($sformatf("write 0x%08h to 0x%03h (size %0d) answered %s, expected %s",
                                   word.b, word.a[11:0], word.c[2:0], resp ? "ERROR" : "OKAY",
                                   word.d[0] ? "ERROR" : "OKAY"));
                check_waits(word);
            end

            OP_READ: begin
                host_access(1'b0, word.a[11:0], 32'd0, word.d[6:4], read_data, resp);
                if (resp !== word.d[0])
                    fail($sformatf("read of 0x%03h (size %0d) answered %s, expected %s",
                                   word.a[11:0], word.d[6:4], resp ? "ERROR" : "OKAY",
                                   word.d[0] ? "ERROR" : "OKAY"));
                else if (!word.d[0] && (read_data & word.c) !== (word.b & word.c))
                    fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)",
                                   word.a[11:0], read_data, word.b, word.c));
                check_waits(word);
            end

            OP_POLL: begin
                int tries;
                tries = 0;
                forever begin
                    host_access(1'b0, word.a[11:0], 32'd0, 3'd2, read_data, resp);
                    if (!resp && (read_data & word.c) == (word.b & word.c))
                        break;
                    tries++;
                    if (tries > int'(word.d))
                        fail($sformatf("poll of 0x%03h: 0x%08h after %0d reads, waiting for 0x%08h (mask 0x%08h)",
                                       word.a[11:0], read_data, tries, word.b, word.c));
                end
            end

            OP_READ_RANGE: begin
                host_access(1'b0, word.a[11:0], 32'd0, 3'd2, read_data, resp);
                $display("read 0x%03h = %0d (range %0d to %0d)", word.a[11:0], read_data & word.d, word.b, word.c);
                if (resp || (read_data & word.d) < word.b || (read_data & word.d) > word.c)
                    fail($sformatf("read of 0x%03h gave %0d, outside %0d to %0d", word.a[11:0],
                                   read_data & word.d, word.b, word.c));
            end

            OP_FRAME: begin
                u_pixels.push_word(word);
                for (int n = 0; n < int'(word.a[23:16]); n++) begin
                    command_t item;
                    fetch(item);
                    if (item.op != OP_OBJECT)
                        fail($sformatf("script word %0d is not an object", pc - 1));
                    u_pixels.push_word(item);
                end
            end

            OP_WAIT_PIXELS: begin
                while (!u_pixels.idle())
                    @(posedge core_clk);
            end

            OP_WAIT_LINE: begin
                while (u_pixels.frames_started - 1 < int'(word.a)
                       || (u_pixels.frames_started - 1 == int'(word.a) && u_pixels.line < int'(word.b)))
                    @(posedge core_clk);
            end

            OP_WAIT_CYCLES: begin
                repeat (int'(word.a))
                    @(posedge core_clk);
            end

            OP_WAIT_FABRIC: begin
                repeat (int'(word.a))
                    @(posedge fabric_clk);
            end

            OP_CORE_RESET: begin
                if (word.c[0]) begin
                    fork
                        background_read(word.c[27:16]);
                    join_none
                    repeat (3)
                        @(posedge fabric_clk);
                end
                @(posedge core_clk);
                #(real'(word.b) / 1000.0);
                core_rst_n = word.a[0];
                if (word.a[0] && word.d[0]) begin
                    @(negedge fabric_clk);
                    access_now = 1'b1;
                end
                if (word.c[0]) begin
                    repeat (400) begin
                        if (background_done)
                            break;
                        @(posedge fabric_clk);
                    end
                    if (!background_done)
                        fail("a host read in flight across a core reset never ended");
                end
            end

            OP_FABRIC_RESET: begin
                if (!word.a[0]) begin
                    if (word.c[0]) begin
                        fork
                            background_read(word.c[27:16]);
                        join_none
                        repeat (2)
                            @(posedge fabric_clk);
                    end
                    @(posedge fabric_clk);
                    #(real'(word.b) / 1000.0);
                    fabric_rst_n = 1'b0;
                    while (host_busy)
                        @(posedge fabric_clk);
                    // A pulse released at the next falling edge, so it
                    // covers no rising edge of fabric_clk
                    if (word.d[1]) begin
                        @(negedge fabric_clk);
                        fabric_rst_n = 1'b1;
                    end
                end else begin
                    // Released at the falling edge, so the slave sees it at
                    // the next rising edge together with an address phase
                    // driven in the same cycle.
                    @(negedge fabric_clk);
                    fabric_rst_n = 1'b1;
                    access_now   = word.d[0];
                end
            end

            OP_PACKET: begin
                logic [39:0] records[$];
                for (int k = 0; k < int'(word.a); k++) begin
                    command_t item;
                    fetch(item);
                    records.push_back(record_of(item));
                end
                u_chain_out.expect_upstream(records, word.c[0], int'(word.c[15:8]));
                u_chain_in.push_packet(int'(word.b), records);
            end

            // Generated upstream packets: groups of back-to-back packets with
            // idle cycles between the groups
            // Every d[31:24]-th packet ends without last, and the packet after
            // it then waits at least one idle cycle.
            OP_TRAFFIC: begin
                bit fragment;
                fragment = 1'b0;
                for (int n = 0; n < int'(word.a); n++) begin
                    logic [39:0] records[$];
                    int          length;
                    int          gap;
                    length = int'(word.b[7:0]) + (n % 3);
                    gap    = (word.b[15:8] != 0 && n % int'(word.b[15:8]) == 0) ? int'(word.b[23:16]) : 0;
                    if (fragment && gap == 0)
                        gap = 1;
                    fragment = word.d[31:24] != 0 && n % int'(word.d[31:24]) == int'(word.d[31:24]) - 1;
                    for (int k = 0; k < length; k++)
                        records.push_back({k == length - 1 && !fragment, 4'(8 + k % 8), word.d[2:0],
                                           word.c + 32'(n * 16 + k)});
                    u_chain_out.expect_upstream(records, word.d[8], int'(word.d[23:16]));
                    u_chain_in.push_packet(gap, records);
                end
            end

            // One upstream packet of a[23:0] records, numbered from c, which
            // holds valid from first to last and so leaves no packet boundary
            OP_LONG_PACKET: begin
                logic [39:0] records[$];
                for (int k = 0; k < int'(word.a); k++)
                    records.push_back({k == int'(word.a) - 1, 4'(8 + k % 8), word.d[2:0], word.c + 32'(k)});
                u_chain_out.expect_upstream(records, 1'b0, int'(word.d[15:8]));
                u_chain_in.push_packet(int'(word.b), records);
            end

            // STATUS and one spot word are read in turn until STATUS shows the
            // new frame. A read that reaches the core takes 3 or more wait
            // states, one decided by the count alone exactly 2, so each spot
            // read tells which count it was decided on. A decision on the new
            // count must follow the copy that a STATUS read sees, and precede
            // the next STATUS read.
            OP_SPOT_RACE: begin
                bit          falls;
                bit          listed;
                bit          decided_new;
                bit          status_new;
                bit          met;
                int          reads;
                logic [31:0] status_data;
                logic        status_resp;

                falls       = word.a[12];
                decided_new = 1'b0;
                met         = 1'b0;
                reads       = 0;
                forever begin
                    host_access(1'b0, 12'h040, 32'd0, 3'd2, status_data, status_resp);
                    status_new = !status_resp && status_data[16] && status_data[15:0] == word.c[15:0];
                    if (status_resp)
                        fail("STATUS answered ERROR during a spot race");
                    if (decided_new && !status_new)
                        fail($sformatf("spot read of 0x%03h decided on the new count before STATUS showed frame %0d",
                                       word.a[11:0], word.c[15:0]));

                    host_access(1'b0, word.a[11:0], 32'd0, 3'd2, read_data, resp);
                    reads++;
                    listed = last_waits >= 3;
                    if (!listed && (last_waits != 2 || resp !== 1'b0 || read_data !== 32'd0))
                        fail($sformatf("spot read of 0x%03h took %0d wait states and answered %s 0x%08h",
                                       word.a[11:0], last_waits, resp ? "ERROR" : "OKAY", read_data));
                    if (listed && falls && resp !== 1'b1)
                        fail($sformatf("spot read of 0x%03h from the old list answered OKAY 0x%08h",
                                       word.a[11:0], read_data));
                    if (listed && !falls && resp === 1'b0 && read_data !== word.b)
                        fail($sformatf("spot read of 0x%03h from the new list gave 0x%08h, expected 0x%08h",
                                       word.a[11:0], read_data, word.b));

                    decided_new = listed != falls;
                    if (status_new && !decided_new)
                        fail($sformatf("spot read of 0x%03h decided on the old count after STATUS showed frame %0d",
                                       word.a[11:0], word.c[15:0]));
                    if (decided_new && !status_new)
                        met = 1'b1;
                    if (status_new)
                        break;
                    if (reads > int'(word.d))
                        fail($sformatf("spot race at 0x%03h: no frame %0d after %0d reads", word.a[11:0],
                                       word.c[15:0], reads));
                end
                if (met)
                    $display("spot race at 0x%03h: %0d reads, one decided on the new count ahead of STATUS",
                             word.a[11:0], reads);
                else
                    $display("spot race at 0x%03h: %0d reads, none ahead of STATUS", word.a[11:0], reads);
            end

            // The read's address phase is driven at this falling edge, and
            // core_rst_n falls b ps after the rising edge that takes it
            OP_SPOT_RESET: begin
                @(negedge fabric_clk);
                fork
                    begin
                        @(posedge fabric_clk);
                        #(real'(word.b) / 1000.0);
                        core_rst_n = 1'b0;
                    end
                join_none
                access_now = 1'b1;
                host_access(1'b0, word.a[11:0], 32'd0, 3'd2, read_data, resp);
                if (resp !== word.d[0] || (!word.d[0] && read_data !== word.c))
                    fail({$sformatf("read of 0x%03h with a core reset %0.1f ns after its address phase",
                                    word.a[11:0], real'(word.b) / 1000.0),
                          $sformatf(" answered %s 0x%08h after %0d wait states, expected %s 0x%08h",
                                    resp ? "ERROR" : "OKAY", read_data, last_waits, word.d[0] ? "ERROR" : "OKAY",
                                    word.c)});
                wait (core_rst_n === 1'b0);
            end

            // One spot word is read back to back until every expected own
            // packet has left and a read has given the answer after the status
            // snapshot. Reads give the answer before the snapshot up to the
            // first answer after it, and only that one from then on.
            // d: [0] error before, [1] error after, [7:4] and [11:8] exact and
            // least wait states before plus one, [15:12] and [19:16] after,
            // [31:20] read limit
            OP_SPOT_SNAPSHOT: begin
                bit after_seen;
                bit is_before;
                bit is_after;
                int before_reads;
                int reads;

                after_seen   = 1'b0;
                before_reads = 0;
                reads        = 0;
                forever begin
                    host_access(1'b0, word.a[11:0], 32'd0, 3'd2, read_data, resp);
                    reads++;
                    is_before = resp === word.d[0] && read_data === word.c && waits_match(word.d[11:4]);
                    is_after  = resp === word.d[1] && read_data === word.b && waits_match(word.d[19:12]);
                    if (is_after)
                        after_seen = 1'b1;
                    else if (after_seen)
                        fail({$sformatf("spot read of 0x%03h answered %s 0x%08h after %0d wait states,", word.a[11:0],
                                        resp ? "ERROR" : "OKAY", read_data, last_waits),
                              " following the answer of the new snapshot"});
                    else if (!is_before)
                        fail({$sformatf("spot read of 0x%03h answered %s 0x%08h after %0d wait states,", word.a[11:0],
                                        resp ? "ERROR" : "OKAY", read_data, last_waits),
                              $sformatf(" expected %s 0x%08h or %s 0x%08h", word.d[0] ? "ERROR" : "OKAY", word.c,
                                        word.d[1] ? "ERROR" : "OKAY", word.b)});
                    else
                        before_reads++;
                    if (after_seen && u_chain_out.own.size() == 0)
                        break;
                    if (reads > int'(word.d[31:20]))
                        fail($sformatf("spot reads of 0x%03h: new snapshot or own packet missing after %0d reads",
                                       word.a[11:0], reads));
                end
                if (before_reads == 0)
                    fail($sformatf("spot reads of 0x%03h: none answered before the new snapshot", word.a[11:0]));
                $display("spot reads of 0x%03h: %0d before the new snapshot, %0d in all", word.a[11:0], before_reads,
                         reads);
            end

            OP_BURST: begin
                bit          writes[$];
                logic [11:0] addresses[$];
                logic [31:0] values[$];
                command_t    items[$];
                logic [31:0] results[$];
                logic        responses[$];
                for (int k = 0; k < int'(word.a); k++) begin
                    command_t item;
                    fetch(item);
                    items.push_back(item);
                    writes.push_back(item.op == OP_WRITE);
                    addresses.push_back(item.a[11:0]);
                    values.push_back(item.b);
                end
                while (host_busy)
                    @(negedge fabric_clk);
                host_busy = 1'b1;
                u_host.pipeline(writes, addresses, values, results, responses);
                host_busy = 1'b0;
                foreach (items[k]) begin
                    if (k >= responses.size())
                        break;
                    if (responses[k] !== items[k].d[0])
                        fail($sformatf("pipelined %s of 0x%03h answered %s, expected %s", writes[k] ? "write" : "read",
                                       addresses[k], responses[k] ? "ERROR" : "OKAY", items[k].d[0] ? "ERROR" : "OKAY"));
                    else if (!writes[k] && !items[k].d[0] && (results[k] & items[k].c) !== (items[k].b & items[k].c))
                        fail($sformatf("pipelined read of 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)",
                                       addresses[k], results[k], items[k].b, items[k].c));
                end
            end

            OP_IDLE_TRANSFER: begin
                @(negedge fabric_clk);
                hsel_idle   = 1'b1;
                htrans_idle = word.a[1:0];
                @(negedge fabric_clk);
                hsel_idle   = 1'b0;
                if (hreadyout !== 1'b1 || hresp !== 1'b0)
                    fail($sformatf("transfer type %0d answered hreadyout %b hresp %b", word.a[1:0], hreadyout, hresp));
                @(negedge fabric_clk);
                if (hreadyout !== 1'b1 || hresp !== 1'b0)
                    fail($sformatf("transfer type %0d answered hreadyout %b hresp %b", word.a[1:0], hreadyout, hresp));
            end

            OP_EXPECT_OWN: begin
                logic [39:0] records[$];
                for (int k = 0; k < int'(word.a); k++) begin
                    command_t item;
                    fetch(item);
                    records.push_back(record_of(item));
                end
                u_chain_out.expect_own(records, word.c[0], word.c[1], word.c[2], word.d[2:0], int'(word.b));
            end

            OP_WAIT_PACKETS: begin
                while (!u_chain_in.idle())
                    @(posedge core_clk);
            end

            OP_CHAIN_CHECK: begin
                int waited;
                waited = 0;
                while (u_chain_out.pending() || !u_chain_in.idle()) begin
                    @(posedge core_clk);
                    waited++;
                    if (waited > int'(word.a))
                        fail($sformatf("chain: %0d upstream and %0d own packets still expected after %0d cycles",
                                       u_chain_out.upstream.size(), u_chain_out.own.size(), waited));
                end
            end

            OP_FIGURE: begin
                case (int'(word.a))
                    FIGURE_CYCLES: begin
                        host_access(1'b0, word.b[11:0], 32'd0, 3'd2, read_data, resp);
                        $display("FIGURE registration_cycles %0d", read_data);
                    end
                    FIGURE_STARS:
                        $display("FIGURE stars %0d", word.b);
                    default: begin
                        // Lines that dropped a run do not count, and a frame with
                        // any drop is not counted at all.
                        host_access(1'b0, 12'h048, 32'd0, 3'd2, read_data, resp);
                        counted_pixels = (read_data[15:0] == 16'd0) ? u_pixels.pixels_sent : 0;
                        $display("FIGURE pixels_per_cycle %0.2f",
                                 real'(counted_pixels) / real'(u_pixels.valid_cycles));
                    end
                endcase
            end

            OP_END: begin
                if (u_chain_out.error != "")
                    fail(u_chain_out.error);
                $display("%0d host transfers, %0d chain packets (%0d own), %0d frames, %0d core cycles",
                         u_host.transfers, u_chain_out.packets_seen, u_chain_out.own_seen,
                         u_pixels.frames_finished, cycle);
                $display("BENCH PASS");
                done = 1'b1;
                $finish;
            end

            default:
                fail($sformatf("unknown script operation 0x%02h at word %0d", word.op, pc - 1));

        endcase
    endtask

    initial begin
        string folder;
        string path;

        failed          = 1'b0;
        done            = 1'b0;
        step            = 0;
        pc              = 0;
        access_now      = 1'b0;
        host_busy       = 1'b0;
        background_done = 1'b1;
        core_rst_n      = 1'b1;
        fabric_rst_n    = 1'b1;
        reset_seen      = 1'b0;
        cycle_limit     = 2_000_000;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        void'($value$plusargs("max_cycles=%d", cycle_limit));
        if (!$value$plusargs("cases=%s", folder))
            folder = "tests/cases";
        path = {folder, "/", test_name, ".mem"};
        foreach (script[k])
            script[k] = '0;
        $readmemh(path, script);
        if (script[0] == '0) begin
            $display("BENCH FAIL %s: no script in %s", test_name, path);
            done = 1'b1;
            $finish;
        end

        // Both resets start released and are asserted once the clocks run, so
        // that every asynchronous reset sees an edge, also behind the reset
        // synchronizer and the clock gates. The script releases them.
        repeat (4)
            @(posedge fabric_clk);
        #1.3;
        core_rst_n   = 1'b0;
        fabric_rst_n = 1'b0;
        reset_seen   = 1'b1;
        repeat (2)
            @(posedge fabric_clk);

        while (!done) begin
            command_t word;
            fetch(word);
            run_command(word);
        end
    end

endmodule
