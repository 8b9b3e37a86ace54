// ============================================================================
// pixel_driver.sv : renders frames and streams pixel pairs
// ============================================================================

module pixel_driver
    import aru_tb_pkg::*;
(
    input  logic        clk,
    input  int          cycle,
    output logic        pix_valid,
    output logic        pix_line_start,
    output logic        pix_frame_start,
    output logic [23:0] pix_data
);

    logic [127:0] words[$];
    int           frame_times[$];
    int           frames_started;
    int           frames_finished;
    int           line;
    longint       valid_cycles;
    longint       pixels_sent;
    bit           busy;

    task automatic push_word(input logic [127:0] word);
        words.push_back(word);
    endtask

    function automatic bit idle();
        return !busy && words.size() == 0;
    endfunction

    // ------------------------------------------------------------------------
    // Rendering, as in the model's scene renderer
    // ------------------------------------------------------------------------

    task automatic render(input frame_word_t frame, input object_word_t objects[$], ref int sums[]);
        int width;
        int height;

        width  = int'(frame.width);
        height = int'(frame.height);
        sums   = new[width * height];
        foreach (sums[k])
            sums[k] = 0;

        foreach (objects[n]) begin
            object_word_t item;
            item = objects[n];
            if (int'(item.kind) == KIND_STAR) begin
                for (int j = 0; j < 6; j++) begin
                    int row;
                    row = int'(item.y) - 2 + j;
                    if (row < 0 || row >= height)
                        continue;
                    for (int i = 0; i < 6; i++) begin
                        int column;
                        int weight;
                        column = int'(item.x) - 2 + i;
                        if (column < 0 || column >= width)
                            continue;
                        weight = kernel_tap(int'(item.width), i) * kernel_tap(int'(item.height), j);
                        sums[row * width + column] += (int'(item.value) * weight) >>> 12;
                    end
                end
            end else begin
                for (int gy = 0; gy < int'(item.count_y); gy++)
                    for (int gx = 0; gx < int'(item.count_x); gx++) begin
                        int left;
                        int top;
                        left = int'(item.x) + gx * int'(item.pitch_x);
                        top  = int'(item.y) + gy * int'(item.pitch_y);
                        for (int row = top; row < top + int'(item.height) && row < height; row++)
                            for (int column = left; column < left + int'(item.width) && column < width; column++)
                                sums[row * width + column] += int'(item.value);
                    end
            end
        end
    endtask

    function automatic logic [11:0] pixel(input frame_word_t frame, input int sum, input logic [15:0] state);
        int value;
        int mask;
        mask  = (1 << int'(frame.noise_bits)) - 1;
        value = int'(frame.pedestal) + (int'(state) & mask) + sum;
        if (value > PIXEL_MAX)
            value = PIXEL_MAX;
        return 12'(value);
    endfunction

    // ------------------------------------------------------------------------
    // Streaming
    // ------------------------------------------------------------------------

    // Inputs change at the falling edge, away from the design's sampling edge
    task automatic drive_idle();
        pix_valid       = 1'b0;
        pix_line_start  = 1'b0;
        pix_frame_start = 1'b0;
        pix_data        = 24'd0;
    endtask

    task automatic stream_frame();
        frame_word_t  frame;
        object_word_t objects[$];
        int           sums[];
        int           width;
        logic [15:0]  state;

        frame = words.pop_front();
        for (int n = 0; n < int'(frame.count); n++)
            objects.push_back(words.pop_front());
        render(frame, objects, sums);
        width = int'(frame.width);

        repeat (int'(frame.gap_before)) begin
            @(negedge clk);
            drive_idle();
        end

        state = frame.seed;
        for (int y = 0; y < int'(frame.height); y++) begin
            line = y;
            for (int c = 0; c < width / 2; c++) begin
                logic [11:0] even;
                logic [11:0] odd;
                state = lfsr_step(state);
                even  = pixel(frame, sums[y * width + 2 * c], state);
                state = lfsr_step(state);
                odd   = pixel(frame, sums[y * width + 2 * c + 1], state);

                // Gaps in pix_valid inside the line: flags idle cycles (at
                // least one) before every pair_gap-th pair
                if (frame.pair_gap != 0 && c != 0 && c % int'(frame.pair_gap) == 0) begin
                    repeat (frame.flags == 0 ? 1 : int'(frame.flags)) begin
                        @(negedge clk);
                        drive_idle();
                    end
                end

                @(negedge clk);
                pix_valid       = 1'b1;
                pix_line_start  = (c == 0);
                pix_frame_start = (c == 0 && y == 0);
                pix_data        = {odd, even};
                valid_cycles++;
                pixels_sent += 2;
                if (c == 0 && y == 0) begin
                    frame_times.push_back(int'(TIME_BASE) + cycle);
                    frames_started++;
                end
            end

            repeat (int'(frame.line_blank)) begin
                @(negedge clk);
                drive_idle();
            end
        end

        @(negedge clk);
        drive_idle();
        frames_finished++;
    endtask

    initial begin
        busy            = 1'b0;
        frames_started  = 0;
        frames_finished = 0;
        line            = 0;
        valid_cycles    = 0;
        pixels_sent     = 0;
        pix_valid       = 1'b0;
        pix_line_start  = 1'b0;
        pix_frame_start = 1'b0;
        pix_data        = 24'd0;

        forever begin
            while (words.size() == 0)
                @(negedge clk);
            busy = 1'b1;
            stream_frame();
            busy = 1'b0;
        end
    end

endmodule
