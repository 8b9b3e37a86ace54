// ============================================================================
// host_tb.sv : host interface, sequencer and chain unit testbench
// ============================================================================

`timescale 1ps / 1ps

module host_tb
    import aru_pkg::*;
;

    localparam int CONFIG_BITS = $bits(pixel_config_t) + $bits(registration_config_t);
    localparam int STATUS_BITS = 181;

    logic core_clk;
    logic fabric_clk;
    logic core_reset_n;
    logic fabric_reset_n;

    initial begin
        core_clk = 1'b0;
        forever #4167 core_clk = !core_clk;
    end

    // +phase=<ps> moves the fabric clock against the core clock
    initial begin
        int phase;
        if (!$value$plusargs("phase=%d", phase))
            phase = 3100;
        fabric_clk = 1'b0;
        #(phase);
        forever #10000 fabric_clk = !fabric_clk;
    end

    // ------------------------------------------------------------------------
    // Core-side stimulus
    // ------------------------------------------------------------------------

    logic                 pix_valid;
    logic                 pix_frame_start;
    logic                 frame_begin;
    logic                 last_pixel;
    pixel_config_t        pixel_config;
    registration_config_t registration_config;
    logic                 registration_idle;
    logic                 previous_valid;
    logic                 registration_start;
    logic                 registration_skipped;
    logic [5:0]           star_count;
    logic [7:0]           spot_count;
    logic                 frame_parity;
    logic                 spots_complete;
    logic [5:0]           registration_stars;
    logic                 registration_parity;
    logic                 fit_done;
    logic [95:0]          quaternion;
    logic [7:0]           match_count;
    logic [3:0]           result_code;
    logic                 runs_dropped;
    logic                 clusters_dropped;
    logic                 spot_dropped;
    logic [5:0]           vectors_ready;
    logic                 vote_busy;

    logic [31:0]          west_time;
    logic                 packet_request;
    logic                 packet_sent;
    logic [15:0]          result_frame;
    logic [7:0]           result_spots;
    logic [7:0]           result_matches;
    logic [3:0]           result_code_held;
    logic [15:0]          result_cycles;
    logic [31:0]          result_time;
    logic [95:0]          result_quaternion;

    logic                   config_request;
    logic                   config_acknowledge;
    logic [CONFIG_BITS:0]   config_snapshot;
    logic                   status_request;
    logic                   status_acknowledge;
    logic [STATUS_BITS-1:0] status_data;
    logic                   spot_request;
    logic [9:0]             spot_select;
    logic                   spot_acknowledge;
    logic [23:0]            spot_data;
    logic                   spot_error;
    logic                   list_valid;

    logic                 spot_read_request;
    logic [7:0]           spot_read_address;
    logic                 spot_read_grant;
    logic [63:0]          spot_read_data;

    logic                 chain_in_valid;
    logic [39:0]          chain_in_record;
    logic                 chain_in_sync;
    logic [31:0]          chain_in_time;
    logic                 chain_out_valid;
    logic [39:0]          chain_out_record;
    logic                 chain_out_sync;
    logic [31:0]          chain_out_time;

    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;

    logic        host_request;
    logic        host_write;
    logic [11:0] host_address;
    logic [31:0] host_write_data;
    logic        host_response;
    logic        host_error;
    logic [31:0] host_read_data;

    frame_sequencer u_sequencer (
        .clk                  (core_clk),
        .rst_n                (core_reset_n),
        .test_enable          (1'b0),
        .pix_valid            (pix_valid),
        .pix_frame_start      (pix_frame_start),
        .frame_begin          (frame_begin),
        .last_pixel           (last_pixel),
        .pixel_config         (pixel_config),
        .registration_config  (registration_config),
        .registration_idle    (registration_idle),
        .previous_valid       (previous_valid),
        .registration_start   (registration_start),
        .registration_skipped (registration_skipped),
        .star_count           (star_count),
        .spot_count           (spot_count),
        .frame_parity         (frame_parity),
        .spots_complete       (spots_complete),
        .vectors_ready        (vectors_ready),
        .vote_busy            (vote_busy),
        .registration_stars   (registration_stars),
        .registration_parity  (registration_parity),
        .fit_done             (fit_done),
        .quaternion           (quaternion),
        .match_count          (match_count),
        .result_code          (result_code),
        .runs_dropped         (runs_dropped),
        .clusters_dropped     (clusters_dropped),
        .spot_dropped         (spot_dropped),
        .west_time            (west_time),
        .packet_request       (packet_request),
        .packet_sent          (packet_sent),
        .result_frame         (result_frame),
        .result_spots         (result_spots),
        .result_matches       (result_matches),
        .result_code_held     (result_code_held),
        .result_cycles        (result_cycles),
        .result_time          (result_time),
        .result_quaternion    (result_quaternion),
        .config_request       (config_request),
        .config_acknowledge   (config_acknowledge),
        .config_snapshot      (config_snapshot),
        .status_request       (status_request),
        .status_acknowledge   (status_acknowledge),
        .status_data          (status_data),
        .spot_request         (spot_request),
        .spot_select          (spot_select),
        .spot_acknowledge     (spot_acknowledge),
        .spot_data            (spot_data),
        .spot_error           (spot_error),
        .list_valid           (list_valid),
        .spot_read_request    (spot_read_request),
        .spot_read_address    (spot_read_address),
        .spot_read_grant      (spot_read_grant),
        .spot_read_data       (spot_read_data)
    );

    result_chain u_chain (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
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
        .head_id          (registration_config.head_id),
        .frame_number     (result_frame),
        .spot_count       (result_spots),
        .match_count      (result_matches),
        .result_code      (result_code_held),
        .cycles           (result_cycles),
        .time_code        (result_time),
        .quaternion       (result_quaternion)
    );

    ahb_slave u_ahb (
        .clk             (fabric_clk),
        .rst_n           (fabric_reset_n),
        .test_enable     (1'b0),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hwdata          (hwdata),
        .hready          (hreadyout),
        .hrdata          (hrdata),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .request         (host_request),
        .request_write   (host_write),
        .request_address (host_address),
        .write_data      (host_write_data),
        .response        (host_response),
        .response_error  (host_error),
        .read_data       (host_read_data)
    );

    register_file u_registers (
        .clk                (fabric_clk),
        .rst_n              (fabric_reset_n),
        .test_enable        (1'b0),
        .test_mode          (1'b0),
        .core_reset_n       (core_reset_n),
        .request            (host_request),
        .request_write      (host_write),
        .request_address    (host_address),
        .write_data         (host_write_data),
        .response           (host_response),
        .response_error     (host_error),
        .read_data          (host_read_data),
        .config_request     (config_request),
        .config_acknowledge (config_acknowledge),
        .config_snapshot    (config_snapshot),
        .status_request     (status_request),
        .status_acknowledge (status_acknowledge),
        .status_data        (status_data),
        .spot_request       (spot_request),
        .spot_select        (spot_select),
        .spot_acknowledge   (spot_acknowledge),
        .spot_data          (spot_data),
        .spot_error         (spot_error),
        .list_valid         (list_valid)
    );

    // ------------------------------------------------------------------------
    // Spot-table port: granted at once, a word derived from the address
    // ------------------------------------------------------------------------

    logic [1:0] grant_delay;
    logic [7:0] grant_address [2];

    assign spot_read_grant = spot_read_request;

    function automatic logic [63:0] spot_word(input logic [7:0] address);
        return {24'(32'h0A0000 + 32'(address) * 3), 20'(32'h40000 + 32'(address) * 5), 20'(32'h1000 + 32'(address) * 7)};
    endfunction

    always_ff @(posedge core_clk) begin
        grant_delay      <= {grant_delay[0], spot_read_request && spot_read_grant};
        grant_address[0] <= spot_read_address;
        grant_address[1] <= grant_address[0];
        if (grant_delay[0])
            spot_read_data <= spot_word(grant_address[0]);
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int errors = 0;

    task automatic expect_value(input string what, input logic [95:0] got, input logic [95:0] want);
        if (got !== want) begin
            errors++;
            $display("FAIL %s: got %0h, want %0h", what, got, want);
        end
    endtask

    // One AHB transfer; waits counts the data-phase cycles with hreadyout low
    task automatic ahb(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                       output logic [31:0] read_value, output logic error, output int waits);
        logic first_error;
        @(posedge fabric_clk);
        #1;
        hsel   = 1'b1;
        htrans = 2'b10;
        hwrite = write;
        haddr  = address;
        hsize  = size;
        @(posedge fabric_clk);
        #1;
        hsel   = 1'b0;
        htrans = 2'b00;
        hwdata = data;
        waits       = 0;
        first_error = 1'b0;
        forever begin
            @(negedge fabric_clk);
            if (hreadyout)
                break;
            if (hresp)
                first_error = 1'b1;
            waits++;
        end
        read_value = hrdata;
        error      = hresp;
        if (hresp && !first_error) begin
            errors++;
            $display("FAIL ERROR response without its first cycle at %0h", address);
        end
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic want_error = 1'b0);
        logic [31:0] unused;
        logic        error;
        int          waits;
        ahb(1'b1, address, data, 3'd2, unused, error, waits);
        expect_value($sformatf("write %03h error", address), 96'(error), 96'(want_error));
    endtask

    task automatic read_register(input logic [11:0] address, input logic [31:0] want, input logic want_error = 1'b0,
                                 input int want_waits = -1);
        logic [31:0] value;
        logic        error;
        int          waits;
        ahb(1'b0, address, 32'd0, 3'd2, value, error, waits);
        expect_value($sformatf("read %03h error", address), 96'(error), 96'(want_error));
        if (!want_error)
            expect_value($sformatf("read %03h", address), 96'(value), 96'(want));
        if (want_waits >= 0)
            expect_value($sformatf("read %03h wait states", address), 96'(waits), 96'(want_waits));
    endtask

    typedef enum int {
        LAST_PIXEL,
        REGISTRATION_START,
        FIT_DONE
    } strobe_t;

    task automatic core_pulse(input strobe_t strobe);
        @(posedge core_clk);
        #1;
        case (strobe)
            LAST_PIXEL:         last_pixel = 1'b1;
            REGISTRATION_START: registration_start = 1'b1;
            default:            fit_done = 1'b1;
        endcase
        @(posedge core_clk);
        #1;
        {last_pixel, registration_start, fit_done} = '0;
    endtask

    task automatic skip_pulse();
        @(posedge core_clk);
        #1;
        registration_skipped = 1'b1;
        @(posedge core_clk);
        #1;
        registration_skipped = 1'b0;
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
        #1;
    endtask

    task automatic frame_start();
        @(posedge core_clk);
        #1;
        pix_valid       = 1'b1;
        pix_frame_start = 1'b1;
        @(posedge core_clk);
        #1;
        pix_valid       = 1'b0;
        pix_frame_start = 1'b0;
        frame_begin     = 1'b1;
        @(posedge core_clk);
        #1;
        frame_begin = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Own packet monitor
    // ------------------------------------------------------------------------

    logic [39:0] seen [$];

    always @(negedge core_clk)
        if (chain_out_valid)
            seen.push_back(chain_out_record);

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    localparam logic [95:0] QUATERNION = {24'hC00001, 24'h000123, 24'hFFF000, 24'h3FFFFF};

    initial begin
        int          start_cycle;
        int          cycles;
        logic [31:0] value;
        logic        error;
        int          waits;

        {hsel, haddr, htrans, hwrite, hsize, hwdata} = '0;
        {pix_valid, pix_frame_start, frame_begin, last_pixel, registration_start, registration_skipped} = '0;
        {fit_done, runs_dropped, clusters_dropped, spot_dropped} = '0;
        {chain_in_valid, chain_in_record, chain_in_sync} = '0;
        chain_in_time  = 32'h7000_0000;
        star_count     = 6'd20;
        spot_count     = 8'd45;
        frame_parity   = 1'b1;
        spots_complete = 1'b1;
        vectors_ready  = 6'd20;
        vote_busy      = 1'b0;
        quaternion     = QUATERNION;
        match_count    = 8'd17;
        result_code    = 4'd0;

        // Resets fall after time 0, so that two-state simulation sees an edge
        core_reset_n   = 1'b1;
        fabric_reset_n = 1'b1;
        #1000;
        core_reset_n   = 1'b0;
        fabric_reset_n = 1'b0;
        #50000;

        // Releases stay clear of the clock edges, as the reset timing checks demand
        @(posedge core_clk);
        #1;
        core_reset_n = 1'b1;
        @(posedge fabric_clk);
        #1;
        fabric_reset_n = 1'b1;

        // Register access and errors
        read_register(12'h000, 32'h4152_5531, 1'b0, 2);
        read_register(12'h008, 32'h0800_0800);
        read_register(12'h020, 32'(MAX_STARS));
        write_register(12'h008, 32'hF123_0457);
        read_register(12'h008, 32'h0123_0456);
        read_register(12'h030, 32'd0, 1'b1);
        write_register(12'h040, 32'd1, 1'b1);
        ahb(1'b0, 12'h008, 32'd0, 3'd1, value, error, waits);
        expect_value("halfword read error", 96'(error), 96'd1);
        expect_value("halfword read wait states", 96'(waits), 96'd2);
        read_register(12'h800, 32'd0, 1'b1);
        read_register(12'h80C, 32'd0);

        // Configuration: commit, fetch at a frame start, activation at the next
        write_register(12'h00C, 32'h0010_0200);
        write_register(12'h020, 32'd1);
        write_register(12'h024, 32'd6);
        write_register(12'h004, 32'd1);
        read_register(12'h040, 32'h0008_0000);
        frame_start();
        core_cycles(40);
        expect_value("configuration before activation", 96'(pixel_config.threshold), 96'hFFF);
        read_register(12'h040, 32'h0000_0000);
        @(posedge core_clk);
        #1;
        pix_valid       = 1'b1;
        pix_frame_start = 1'b1;
        #1;
        expect_value("threshold in the frame-start cycle", 96'(pixel_config.threshold), 96'h200);
        expect_value("width in the frame-start cycle", 96'(pixel_config.width), 96'h456);
        @(posedge core_clk);
        #1;
        {pix_valid, pix_frame_start} = '0;
        frame_begin = 1'b1;
        @(posedge core_clk);
        #1;
        frame_begin = 1'b0;
        expect_value("background active", 96'(pixel_config.background), 96'h010);
        read_register(12'h020, 32'd1);

        // Registration of frame 1
        core_pulse(LAST_PIXEL);
        start_cycle = 0;
        expect_value("registration idle", 96'(registration_idle), 96'd1);
        expect_value("stars clamped", 96'(registration_config.stars), 96'd3);
        expect_value("no previous frame", 96'(previous_valid), 96'd0);
        core_cycles(5);
        core_pulse(REGISTRATION_START);
        core_cycles(93);
        core_pulse(FIT_DONE);
        core_cycles(200);
        read_register(12'h040, 32'h0003_0001);
        read_register(12'h04C, 32'd102);
        read_register(12'h050, 32'h003F_FFFF);
        read_register(12'h054, 32'hFFFF_F000);
        read_register(12'h058, 32'h0000_0123);
        read_register(12'h05C, 32'hFFC0_0001);
        read_register(12'h044, 32'h0000_112D);

        // Own packet on the chain
        expect_value("own packet length", 96'(seen.size()), 96'd7);
        if (seen.size() == 7) begin
            expect_value("header", 96'(seen[0]), 96'({1'b0, 4'd1, 3'd6, 16'd1, 8'd45, 8'd17}));
            expect_value("status record", 96'(seen[1]), 96'({1'b0, 4'd2, 3'd6, 4'd0, 12'd0, 16'd102}));
            expect_value("q3 record", 96'(seen[6]), 96'({1'b1, 4'd7, 3'd6, 32'hFFC0_0001}));
        end

        // Spot list of the registered half, once every spot has its centroid
        spots_complete = 1'b0;
        core_cycles(2);
        read_register(12'h808, 32'd0, 1'b1);
        spots_complete = 1'b1;
        core_cycles(2);
        ahb(1'b0, 12'h800 + 12'd16 * 12'd5 + 12'd4, 32'd0, 3'd2, value, error, waits);
        expect_value("spot 5 y", 96'(value), 96'(spot_word(8'h85)) >> 20 & 96'hFFFFF);
        expect_value("spot read error", 96'(error), 96'd0);
        $display("spot read wait states: %0d", waits);
        read_register(12'h800 + 12'd16 * 12'd44 + 12'd8, 32'(spot_word(8'hAC) >> 40));

        // Entries at or above the count of 45 read 0 without a core access
        read_register(12'h800 + 12'd16 * 12'd45, 32'd0, 1'b0, 2);
        read_register(12'h800 + 12'd16 * 12'd127 + 12'd8, 32'd0, 1'b0, 2);
        write_register(12'h800, 32'd0, 1'b1);

        // A new registration start ends the list
        core_pulse(LAST_PIXEL);
        core_pulse(REGISTRATION_START);
        core_cycles(4);
        read_register(12'h800, 32'd0, 1'b1);
        read_register(12'h040, 32'h0001_0001);
        vote_busy     = 1'b1;
        vectors_ready = 6'd19;
        core_pulse(FIT_DONE);
        core_cycles(200);
        expect_value("own packet count", 96'(seen.size()), 96'd14);

        // Frames that end while the counters are cleared or a vector is missing are skipped
        core_pulse(LAST_PIXEL);
        expect_value("not idle during the clear", 96'(registration_idle), 96'd0);
        skip_pulse();
        vote_busy = 1'b0;
        core_cycles(2);
        core_pulse(LAST_PIXEL);
        expect_value("not idle without every vector", 96'(registration_idle), 96'd0);
        skip_pulse();
        vectors_ready = 6'd20;
        core_cycles(2);
        core_pulse(LAST_PIXEL);
        expect_value("idle once the clear has ended", 96'(registration_idle), 96'd1);
        skip_pulse();
        core_cycles(2);
        expect_value("skipped frame ends idle", 96'(registration_idle), 96'd0);

        // Core reset during a spot read
        fork
            begin
                ahb(1'b0, 12'h810, 32'd0, 3'd2, value, error, waits);
                expect_value("spot read across a core reset", 96'(error), 96'd1);
            end
            begin
                core_cycles(3);
                core_reset_n = 1'b0;
            end
        join
        read_register(12'h040, 32'h0005_0001);
        read_register(12'h024, 32'd6);
        core_cycles(10);
        core_reset_n = 1'b1;
        core_cycles(60);
        read_register(12'h040, 32'h0001_0001);
        read_register(12'h810, 32'd0, 1'b1);

        // Fabric reset: the core keeps its configuration, first-cycle write works
        frame_start();
        core_cycles(40);
        expect_value("configuration after core reset", 96'(pixel_config.threshold), 96'h200);
        @(posedge fabric_clk);
        #1;
        fabric_reset_n = 1'b0;
        repeat (3) @(posedge fabric_clk);
        #1;
        fabric_reset_n = 1'b1;
        hsel   = 1'b1;
        htrans = 2'b10;
        hwrite = 1'b1;
        haddr  = 12'h01C;
        hsize  = 3'd2;
        @(posedge fabric_clk);
        #1;
        {hsel, htrans} = '0;
        hwdata = 32'h0000_BEEF;
        while (!hreadyout)
            @(posedge fabric_clk);
        read_register(12'h01C, 32'h0000_BEEF);
        read_register(12'h040, 32'h0000_0000);
        frame_start();
        core_cycles(40);
        expect_value("configuration after fabric reset", 96'(pixel_config.threshold), 96'h200);

        // COMMIT while a fetch is open waits, and copies after it
        write_register(12'h00C, 32'h0020_0300);
        fork
            frame_start();
            begin
                ahb(1'b1, 12'h004, 32'd1, 3'd2, value, error, waits);
                expect_value("COMMIT error", 96'(error), 96'd0);
                if (waits <= 3) begin
                    errors++;
                    $display("FAIL COMMIT during a fetch took %0d wait states", waits);
                end
                $display("COMMIT during a fetch: %0d wait states", waits);
            end
        join
        core_cycles(40);
        read_register(12'h040, 32'h0008_0000);
        frame_start();
        core_cycles(40);
        expect_value("old set after the fetch that COMMIT met", 96'(pixel_config.threshold), 96'h200);
        read_register(12'h040, 32'h0000_0000);
        frame_start();
        expect_value("new set one frame later", 96'(pixel_config.threshold), 96'h300);

        if (errors != 0)
            $fatal(1, "host_tb: %0d failures", errors);
        $display("host_tb: PASS");
        $finish;
    end

endmodule
