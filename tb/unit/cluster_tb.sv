// ============================================================================
// cluster_tb.sv : unit bench of pixel_frontend and cluster_merge
// ============================================================================

`timescale 1ns / 1ps

module cluster_tb;

    import aru_pkg::*;

    localparam int MAX_FRAMES = 256;
    localparam int MAX_PAIRS  = 1 << 21;
    localparam int MAX_CLOSES = 1 << 16;

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #4.166 clk = ~clk;

    // ------------------------------------------------------------------------
    // Units behind behavioural clock gates
    // ------------------------------------------------------------------------

    logic          pix_valid = 1'b0;
    logic          pix_line_start = 1'b0;
    logic          pix_frame_start = 1'b0;
    logic [23:0]   pix_data = '0;
    pixel_config_t pixel_config;

    logic          token_valid;
    logic [1:0]    token_kind;
    logic [10:0]   run_row;
    logic [10:0]   run_start_x;
    logic [10:0]   run_end_x;
    logic [23:0]   run_sum;
    logic [33:0]   run_moment;
    logic          frame_begin;
    logic          last_pixel;
    logic          frontend_busy;

    logic          close_valid;
    logic          close_ready = 1'b0;
    logic [1:0]    close_kind;
    logic [7:0]    close_label;
    logic [23:0]   close_sum;
    logic          record_request = 1'b0;
    logic [7:0]    record_label = '0;
    logic          record_grant;
    logic          record_valid;
    logic [127:0]  record_data;
    logic          release_valid = 1'b0;
    logic [7:0]    release_label = '0;
    logic          runs_dropped;
    logic          clusters_dropped;
    logic          line_overrun;
    logic          merge_busy;

    logic frontend_enable;
    logic merge_enable;
    logic frontend_latch;
    logic merge_latch;
    logic frontend_clk;
    logic merge_clk;

    assign frontend_enable = frontend_busy | pix_valid;
    assign merge_enable    = merge_busy | token_valid | record_request | release_valid;

    always @(negedge clk) begin
        frontend_latch <= frontend_enable;
        merge_latch    <= merge_enable;
    end

    assign frontend_clk = clk & frontend_latch;
    assign merge_clk    = clk & merge_latch;

    pixel_frontend u_frontend (
        .clk             (frontend_clk),
        .rst_n           (rst_n),
        .pix_valid       (pix_valid),
        .pix_line_start  (pix_line_start),
        .pix_frame_start (pix_frame_start),
        .pix_data        (pix_data),
        .pixel_config    (pixel_config),
        .token_valid     (token_valid),
        .token_kind      (token_kind),
        .run_row         (run_row),
        .run_start_x     (run_start_x),
        .run_end_x       (run_end_x),
        .run_sum         (run_sum),
        .run_moment      (run_moment),
        .frame_begin     (frame_begin),
        .last_pixel      (last_pixel),
        .busy            (frontend_busy)
    );

    cluster_merge u_merge (
        .clk              (merge_clk),
        .core_clk         (clk),
        .rst_n            (rst_n),
        .test_enable      (1'b0),
        .token_valid      (token_valid),
        .token_kind       (token_kind),
        .run_row          (run_row),
        .run_start_x      (run_start_x),
        .run_end_x        (run_end_x),
        .run_sum          (run_sum),
        .run_moment       (run_moment),
        .close_valid      (close_valid),
        .close_ready      (close_ready),
        .close_kind       (close_kind),
        .close_label      (close_label),
        .close_sum        (close_sum),
        .record_request   (record_request),
        .record_label     (record_label),
        .record_grant     (record_grant),
        .record_valid     (record_valid),
        .record_data      (record_data),
        .release_valid    (release_valid),
        .release_label    (release_label),
        .runs_dropped     (runs_dropped),
        .clusters_dropped (clusters_dropped),
        .line_overrun     (line_overrun),
        .busy             (merge_busy)
    );

    // ------------------------------------------------------------------------
    // Stimulus and expected results
    // ------------------------------------------------------------------------

    logic [79:0]  frames [MAX_FRAMES];
    logic [23:0]  pairs  [MAX_PAIRS];
    logic [159:0] closes [MAX_CLOSES];

    int    token_log = 0;
    string directory;
    int    frame_count;
    int    close_count;
    int    seed;
    int    errors = 0;
    int    cycle = 0;
    int    frame_begins = 0;
    int    last_pixels = 0;
    int    expected_last_pixels = 0;
    bit    stimulus_done = 1'b0;
    bit    throttle = 1'b1;
    int    fixed_blank;
    bit    stress = 1'b0;
    int    drops = 0;
    int    run_drops = 0;
    int    overruns = 0;
    int    expected_run_drops = 0;
    int    expected_overruns = 0;
    int    label_drops = 0;
    int    frame_closes = 0;
    int    expected_work;
    bit    cost_check = 1'b0;

    always @(posedge clk)
        cycle <= cycle + 1;

    initial begin
        if (!$value$plusargs("dir=%s", directory))
            directory = ".";
        if (!$value$plusargs("frames=%d", frame_count))
            frame_count = 0;
        if (!$value$plusargs("closes=%d", close_count))
            close_count = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        // Stress run: no pixel throttling and slow record reads, so runs and
        // labels are dropped. Only the frame entries, the consistency of
        // records with their close entries and the label count are checked.
        stress   = $test$plusargs("stress");
        // Cycle check: close_ready stays high, as the model's cycle counts assume
        cost_check = $test$plusargs("cost=");
        // Fixed blanking: pixels at full rate, the merge must keep up alone
        if (!$value$plusargs("blank=%d", fixed_blank))
            fixed_blank = 0;
        throttle = !stress && fixed_blank == 0;
        if ($test$plusargs("tokens"))
            token_log = $fopen({directory, "/tokens.txt"}, "w");
        $readmemh({directory, "/frames.hex"}, frames);
        $readmemh({directory, "/pairs.hex"}, pairs);
        $readmemh({directory, "/closes.hex"}, closes);
    end

    function automatic int random_range(int low, int high);
        return low + int'($urandom_range(high - low));
    endfunction

    // Inputs change on the falling edge, away from the units' sampling edge
    // Gaps in pix_valid hold the merge queue below its run limit, so that the
    // close stream can be compared exactly. The drop test runs without them.
    task automatic send_pair(input logic [23:0] data, input bit line_start, input bit frame_start, input bit gaps);
        if (gaps) begin
            while ($urandom_range(9) < 3)
                @(negedge clk);
        end
        while (throttle && 32'(u_merge.fifo_count) + 32'(u_frontend.b_valid) + 32'(u_frontend.c_valid) +
                             32'(u_frontend.d_valid) + 32'(token_valid) > 2)
            @(negedge clk);
        pix_valid       = 1'b1;
        pix_line_start  = line_start;
        pix_frame_start = frame_start;
        pix_data        = data;
        @(negedge clk);
        pix_valid       = 1'b0;
        pix_line_start  = 1'b0;
        pix_frame_start = 1'b0;
    endtask

    // Horizontal blanking: the minimum, then until the merge queue has room
    task automatic blank();
        if (fixed_blank != 0) begin
            repeat (fixed_blank)
                @(negedge clk);
        end else begin
            repeat (random_range(4, 12))
                @(negedge clk);
            while (u_merge.fifo_count > 1)
                @(negedge clk);
        end
    endtask

    initial begin : driver
        int pair_index;
        int width;
        int height;
        int abort_line;
        int partial;
        bit gaps;

        void'($urandom(seed));
        pixel_config = '0;
        @(negedge clk);
        rst_n = 1'b0;
        repeat (5)
            @(negedge clk);
        rst_n = 1'b1;
        repeat (5)
            @(negedge clk);

        pair_index = 0;
        for (int f = 0; f < frame_count; f++) begin
            width      = int'(frames[f][11:0]);
            height     = int'(frames[f][23:12]);
            abort_line = int'(frames[f][59:48]);
            gaps       = frames[f][60];
            partial    = int'(frames[f][75:64]);
            pixel_config.width      = 12'(width);
            pixel_config.height     = 12'(height);
            pixel_config.threshold  = frames[f][35:24];
            pixel_config.background = frames[f][47:36];
            for (int y = 0; y < height; y++) begin
                if (abort_line != 0 && y == abort_line) begin
                    for (int c = 0; c < partial; c++)
                        send_pair(pairs[pair_index + y * width / 2 + c], c == 0, 1'b0, gaps);
                    // A line start inside the line also aborts the frame
                    if (frames[f][61])
                        send_pair(pairs[pair_index], 1'b1, 1'b0, gaps);
                    if (partial == 0 || frames[f][61])
                        blank();
                    break;
                end
                for (int c = 0; c < width / 2; c++)
                    send_pair(pairs[pair_index + y * width / 2 + c], c == 0, y == 0 && c == 0, gaps);
                if (abort_line == 0 || y + 1 < abort_line)
                    blank();
            end
            if (abort_line == 0)
                expected_last_pixels++;
            pair_index += width * height / 2;
        end
        stimulus_done = 1'b1;
    end

    int merges = 0;
    int hops = 0;
    int work = 0;

    // Merge cycles as the specification counts them: every cycle out of
    // IDLE and every IDLE cycle that takes a token. They are compared with
    // the model's only in the cycle check, where close_ready stays high.
    always @(posedge merge_clk) begin
        if (u_merge.state != u_merge.IDLE || u_merge.fifo_ready)
            work <= work + 1;
        if (u_merge.merge_write)
            merges <= merges + 1;
        if (u_merge.chain_read)
            hops <= hops + 1;
    end

    always @(posedge frontend_clk) begin
        if (token_log != 0 && token_valid)
            $fdisplay(token_log, "%0d %0d %0d %0d %0d %0d", token_kind, run_row, run_start_x, run_end_x, run_sum,
                      run_moment);
        if (frame_begin)
            frame_begins <= frame_begins + 1;
        if (last_pixel)
            last_pixels <= last_pixels + 1;
    end

    // ------------------------------------------------------------------------
    // Centroid side: close stream, record reads, label release
    // ------------------------------------------------------------------------

    int          close_index = 0;
    int          records_checked = 0;
    int          releases = 0;
    int          clusters_seen = 0;
    logic [7:0]  pending_label [$];
    int          pending_index [$];
    int          pending_time  [$];
    int          read_index [2];
    bit          read_stage [2];

    always @(posedge clk) begin
        close_ready <= cost_check || $urandom_range(3) != 0;

        if (close_valid && close_ready && stress) begin
            if (close_kind == 2'd0) begin
                clusters_seen++;
                pending_label.push_back(close_label);
                pending_index.push_back(int'(close_sum));
                pending_time.push_back(cycle + random_range(20000, 60000));
            end else begin
                while (frame_closes < close_count && closes[frame_closes][153:152] == 2'd0)
                    frame_closes++;
                if (frame_closes >= close_count || close_kind != closes[frame_closes][153:152]) begin
                    $display("ERROR frame entry kind %0d out of order", close_kind);
                    errors++;
                end
                frame_closes++;
            end
            close_index++;
        end else if (close_valid && close_ready) begin
            if (close_index >= close_count) begin
                $display("ERROR close %0d beyond the expected stream", close_index);
                errors++;
            end else if (close_kind != closes[close_index][153:152]) begin
                $display("ERROR close %0d kind %0d, expected %0d", close_index, close_kind,
                         closes[close_index][153:152]);
                errors++;
            end else if (close_kind == 2'd0) begin
                clusters_seen++;
                if (close_sum != closes[close_index][151:128]) begin
                    $display("ERROR close %0d sum %0d, expected %0d", close_index, close_sum,
                             closes[close_index][151:128]);
                    errors++;
                end
                pending_label.push_back(close_label);
                pending_index.push_back(close_index);
                pending_time.push_back(cycle + random_range(3, 60));
            end
            close_index++;
        end

        // A cancelled spot: the second waiting label is released instead of read,
        // sometimes in the cycle in which the first one is granted
        release_valid <= 1'b0;
        if (!stress && pending_label.size() > 1 && pending_time[1] <= cycle && $urandom_range(7) == 0) begin
            release_valid <= 1'b1;
            release_label <= pending_label[1];
            pending_label.delete(1);
            pending_index.delete(1);
            pending_time.delete(1);
            releases++;
        end

        read_stage[1] <= read_stage[0];
        read_index[1] <= read_index[0];
        read_stage[0] <= 1'b0;
        if (record_request && record_grant) begin
            read_stage[0] <= 1'b1;
            read_index[0] <= pending_index.pop_front();
            void'(pending_label.pop_front());
            void'(pending_time.pop_front());
            record_request <= 1'b0;
        end else if (stress && !record_request && !release_valid && pending_label.size() != 0 &&
                     pending_time[0] <= cycle && $urandom_range(7) == 0) begin
            release_valid <= 1'b1;
            release_label <= pending_label.pop_front();
            void'(pending_index.pop_front());
            void'(pending_time.pop_front());
            releases++;
        end else if (!record_request && pending_label.size() != 0 && pending_time[0] <= cycle) begin
            record_request <= 1'b1;
            record_label   <= pending_label[0];
        end

        if (record_valid) begin
            if (!read_stage[1]) begin
                $display("ERROR record_valid without a request two cycles before");
                errors++;
            end else if (stress && record_data[45:22] != 24'(read_index[1])) begin
                $display("ERROR record sum %0d differs from its close entry %0d", record_data[45:22], read_index[1]);
                errors++;
            end else if (!stress && record_data != closes[read_index[1]][127:0]) begin
                $display("ERROR record of close %0d: %h, expected %h", read_index[1], record_data,
                         closes[read_index[1]][127:0]);
                errors++;
            end
            records_checked++;
        end else if (read_stage[1]) begin
            $display("ERROR record_valid missing two cycles after the grant");
            errors++;
        end

        if (stress) begin
            drops       <= drops + int'(runs_dropped) + int'(clusters_dropped);
            label_drops <= label_drops + int'(clusters_dropped);
        end else begin
            run_drops <= run_drops + int'(runs_dropped);
            overruns  <= overruns + int'(line_overrun);
            if (clusters_dropped) begin
                $display("ERROR label drop reported at cycle %0d", cycle);
                errors++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // End of test
    // ------------------------------------------------------------------------

    initial begin : finish
        wait (stimulus_done);
        while ((stress ? frame_closes < close_count : close_index < close_count) || pending_label.size() != 0 ||
               merge_busy || frontend_busy)
            @(posedge clk);
        repeat (10)
            @(posedge clk);
        if (u_merge.u_pool.free_map != '1) begin
            $display("ERROR labels not returned to the pool: %h", u_merge.u_pool.free_map);
            errors++;
        end
        void'($value$plusargs("runs_dropped=%d", expected_run_drops));
        void'($value$plusargs("line_overruns=%d", expected_overruns));
        if (!stress && (run_drops != expected_run_drops || overruns != expected_overruns)) begin
            $display("ERROR %0d runs dropped and %0d line overruns, model %0d and %0d", run_drops, overruns,
                     expected_run_drops, expected_overruns);
            errors++;
        end
        if (stress)
            $display("stress: %0d runs dropped, %0d of them for want of a label", drops, label_drops);
        if (stress && drops == 0) begin
            $display("ERROR stress run dropped nothing");
            errors++;
        end
        if ($value$plusargs("cost=%d", expected_work) && work != expected_work) begin
            $display("ERROR merge cycles %0d, model %0d", work, expected_work);
            errors++;
        end
        if (frame_begins != frame_count || last_pixels != expected_last_pixels) begin
            $display("ERROR frame_begin %0d (expected %0d), last_pixel %0d (expected %0d)", frame_begins,
                     frame_count, last_pixels, expected_last_pixels);
            errors++;
        end
        $display("cluster_tb: %0d frames, %0d closes, %0d clusters, %0d records checked, %0d released, %0d merges, %0d forward hops, %0d merge cycles, %0d cycles",
                 frame_count, close_index, clusters_seen, records_checked, releases, merges, hops, work, cycle);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    end

    initial begin : watchdog
        #(64'd400_000_000);
        $display("FAIL: timeout");
        $finish;
    end

endmodule
