// ============================================================================
// aru_tb_pkg.sv : testbench script format and shared helpers
// ============================================================================

package aru_tb_pkg;

    // ------------------------------------------------------------------------
    // Script operations (one 128-bit word each, from model/cases.py)
    // ------------------------------------------------------------------------

    localparam logic [7:0] OP_END          = 8'h00;
    localparam logic [7:0] OP_WRITE        = 8'h01;
    localparam logic [7:0] OP_READ         = 8'h02;
    localparam logic [7:0] OP_POLL         = 8'h03;
    localparam logic [7:0] OP_FRAME        = 8'h04;
    localparam logic [7:0] OP_OBJECT       = 8'h05;
    localparam logic [7:0] OP_WAIT_PIXELS  = 8'h06;
    localparam logic [7:0] OP_WAIT_CYCLES  = 8'h07;
    localparam logic [7:0] OP_CORE_RESET   = 8'h08;
    localparam logic [7:0] OP_FABRIC_RESET = 8'h09;
    localparam logic [7:0] OP_PACKET       = 8'h0A;
    localparam logic [7:0] OP_RECORD       = 8'h0B;
    localparam logic [7:0] OP_EXPECT_OWN   = 8'h0C;
    localparam logic [7:0] OP_WAIT_LINE    = 8'h0D;
    localparam logic [7:0] OP_FIGURE       = 8'h0E;
    localparam logic [7:0] OP_READ_RANGE   = 8'h0F;
    localparam logic [7:0] OP_CHAIN_CHECK  = 8'h11;
    localparam logic [7:0] OP_STEP         = 8'h12;
    localparam logic [7:0] OP_WAIT_FABRIC  = 8'h13;
    localparam logic [7:0] OP_WAIT_PACKETS = 8'h14;
    localparam logic [7:0] OP_TRAFFIC      = 8'h15;
    localparam logic [7:0] OP_IDLE_TRANSFER = 8'h16;
    localparam logic [7:0] OP_BURST        = 8'h17;
    localparam logic [7:0] OP_LONG_PACKET  = 8'h18;
    localparam logic [7:0] OP_SPOT_RACE    = 8'h19;
    localparam logic [7:0] OP_SPOT_RESET   = 8'h1A;
    localparam logic [7:0] OP_SPOT_SNAPSHOT = 8'h1B;

    // Figures
    localparam int FIGURE_CYCLES = 0;
    localparam int FIGURE_STARS  = 1;
    localparam int FIGURE_PIXELS = 2;

    // Object kinds
    localparam int KIND_STAR  = 1;
    localparam int KIND_BOXES = 2;

    localparam int PIXEL_MAX  = 4095;

    // Time code on the chain input is this plus the core cycle count
    localparam logic [31:0] TIME_BASE = 32'h1000_0000;
    localparam logic [15:0] LFSR_TAPS = 16'hB400;

    // ------------------------------------------------------------------------
    // Word layouts
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [7:0]  op;
        logic [23:0] a;
        logic [31:0] b;
        logic [31:0] c;
        logic [31:0] d;
    } command_t;

    typedef struct packed {
        logic [7:0]  op;
        logic [7:0]  count;
        logic [11:0] width;
        logic [11:0] height;
        logic [11:0] pedestal;
        logic [3:0]  noise_bits;
        logic [15:0] seed;
        logic [15:0] line_blank;
        logic [15:0] gap_before;
        logic [7:0]  flags;
        logic [15:0] pair_gap;
    } frame_word_t;

    typedef struct packed {
        logic [7:0]  op;
        logic [3:0]  kind;
        logic [11:0] x;
        logic [11:0] y;
        logic [11:0] width;
        logic [11:0] height;
        logic [11:0] count_x;
        logic [11:0] count_y;
        logic [11:0] pitch_x;
        logic [11:0] pitch_y;
        logic [15:0] value;
        logic [3:0]  spare;
    } object_word_t;

    // ------------------------------------------------------------------------
    // Star image kernel
    // ------------------------------------------------------------------------

    function automatic int binomial(input int i);
        case (i)
            0:       return 1;
            1:       return 4;
            2:       return 6;
            3:       return 4;
            4:       return 1;
            default: return 0;
        endcase
    endfunction

    function automatic int kernel_tap(input int phase, input int i);
        return (4 - phase) * binomial(i) + phase * binomial(i - 1);
    endfunction

    function automatic logic [15:0] lfsr_step(input logic [15:0] state);
        if (state[0])
            return (state >> 1) ^ LFSR_TAPS;
        return state >> 1;
    endfunction

endpackage
