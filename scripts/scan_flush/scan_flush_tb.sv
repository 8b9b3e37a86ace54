// ============================================================================
// scan_flush_tb.sv : pattern shift through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

    localparam int  CHAINS = 8;
    localparam real SHIFT_HALF = 20.0;

    logic              shift_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    logic [39:0] chain_out_record;
    logic [31:0] chain_out_time;
    logic [31:0] hrdata;
    logic        chain_out_valid;
    logic        chain_out_sync;
    logic        hreadyout;
    logic        hresp;

    always #(SHIFT_HALF) shift_clk = ~shift_clk;

    // ------------------------------------------------------------------------
    // Macro in shift mode, resets released
    // ------------------------------------------------------------------------

    aru dut (
        .core_clk         (shift_clk),
        .core_rst_n       (1'b1),
        .fabric_clk       (shift_clk),
        .fabric_rst_n     (1'b1),
        .pix_valid        (1'b0),
        .pix_line_start   (1'b0),
        .pix_frame_start  (1'b0),
        .pix_data         (24'd0),
        .chain_in_valid   (1'b0),
        .chain_in_record  (40'd0),
        .chain_in_sync    (1'b0),
        .chain_in_time    (32'd0),
        .chain_out_valid  (chain_out_valid),
        .chain_out_record (chain_out_record),
        .chain_out_sync   (chain_out_sync),
        .chain_out_time   (chain_out_time),
        .hsel             (1'b0),
        .haddr            (12'd0),
        .htrans           (2'd0),
        .hwrite           (1'b0),
        .hsize            (3'd2),
        .hwdata           (32'd0),
        .hready           (1'b1),
        .hrdata           (hrdata),
        .hreadyout        (hreadyout),
        .hresp            (hresp),
        .scan_en          (1'b1),
        .test_mode        (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // ------------------------------------------------------------------------
    // Chain lengths from the traced database
    // ------------------------------------------------------------------------

    int lengths [CHAINS];
    int inverted [CHAINS];
    int longest = 0;

    initial begin
        int value;
        for (int c = 0; c < CHAINS; c++) begin
            value = 0;
            void'($value$plusargs($sformatf("length%0d=%%d", c), value));
            lengths[c] = value;
            value = 0;
            void'($value$plusargs($sformatf("inverted%0d=%%d", c), value));
            inverted[c] = value;
            if (lengths[c] > longest)
                longest = lengths[c];
        end
    end

    // ------------------------------------------------------------------------
    // Patterns, one 16-bit LFSR a chain
    // ------------------------------------------------------------------------

    // Every chain is filled once with its pattern and then emptied, so each
    // flop passes every bit and the last bit in must leave the chain too. A
    // second register of the same seed runs L cycles behind to give the
    // expected bit.
    logic [15:0] lfsr [CHAINS];
    logic [15:0] expected [CHAINS];
    int          compared [CHAINS];
    int          mismatches [CHAINS];
    int          first_bad [CHAINS];

    function automatic logic [15:0] step(logic [15:0] value);
        return {value[0] ^ value[2] ^ value[3] ^ value[5], value[15:1]};
    endfunction

    initial begin
        for (int c = 0; c < CHAINS; c++) begin
            lfsr[c] = 16'hace1 ^ (16'h1357 * (c + 1));
            expected[c] = lfsr[c];
            compared[c] = 0;
            mismatches[c] = 0;
            first_bad[c] = -1;
        end

        #1;
        if (longest == 0) begin
            $display("SCAN no chain lengths given");
            $finish;
        end

        // Bit n goes in ahead of rising edge n, and a chain of L flops shows
        // it after rising edge n + L - 1, so it is read at falling edge n + L
        for (int k = 0; k < 2 * longest; k++) begin
            @(negedge shift_clk);
            for (int c = 0; c < CHAINS; c++) begin
                if (k >= lengths[c] && k < 2 * lengths[c]) begin
                    compared[c]++;
                    if (scan_out[c] !== (expected[c][0] ^ inverted[c][0])) begin
                        mismatches[c]++;
                        if (first_bad[c] < 0)
                            first_bad[c] = k - 1;
                    end
                    expected[c] = step(expected[c]);
                end
                scan_in[c] = lfsr[c][0];
                lfsr[c] = step(lfsr[c]);
            end
        end

        for (int c = 0; c < CHAINS; c++)
            $display("SCAN chain %0d length %0d compared %0d mismatches %0d first_edge %0d",
                     c, lengths[c], compared[c], mismatches[c], first_bad[c]);
        $display("SCAN END");
        $finish;
    end

endmodule
