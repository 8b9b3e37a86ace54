// ============================================================================
// fit_multiplier.sv : three-stage 31 x 19 signed multiplier
// ============================================================================

module fit_multiplier (
    input  logic               clk,
    input  logic signed [30:0] a,
    input  logic signed [18:0] b,
    output logic signed [49:0] product
);

    localparam int WIDTH = 50;
    localparam int ROWS  = 20;
    localparam int SPLIT = 25;

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Row i is b[i] * a with its sign bit inverted, which stands for the signed
    // row minus 2^30. The sign row of b is taken as ~a plus one at bit 18. The
    // constant of all inverted sign bits, 2^49 + 2^30 modulo 2^50, shares the
    // last row with that one.
    logic [ROWS-1:0][WIDTH-1:0] rows;

    always_comb begin
        logic [30:0] row;
        for (int i = 0; i < 19; i++) begin
            if (i == 18) begin
                row = b[18] ? ~a : 31'd0;
            end else begin
                row = b[i] ? a : 31'd0;
            end
            row[30]  = ~row[30];
            rows[i]  = WIDTH'(row) << i;
        end
        rows[19]     = '0;
        rows[19][49] = 1'b1;
        rows[19][30] = 1'b1;
        rows[19][18] = b[18];
    end

    // ------------------------------------------------------------------------
    // Carry-save reduction, 20 rows to 2
    // ------------------------------------------------------------------------

    function automatic logic [1:0][WIDTH-1:0] compress(input logic [WIDTH-1:0] x,
                                                       input logic [WIDTH-1:0] y,
                                                       input logic [WIDTH-1:0] z);
        compress[0] = x ^ y ^ z;
        compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    logic [13:0][WIDTH-1:0] level1;
    logic [9:0][WIDTH-1:0]  level2;
    logic [6:0][WIDTH-1:0]  level3;
    logic [4:0][WIDTH-1:0]  level4;
    logic [3:0][WIDTH-1:0]  level5;
    logic [2:0][WIDTH-1:0]  level6;
    logic [1:0][WIDTH-1:0]  level7;

    always_comb begin
        for (int g = 0; g < 6; g++) begin
            level1[2 * g +: 2] = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
        end
        level1[12] = rows[18];
        level1[13] = rows[19];

        for (int g = 0; g < 4; g++) begin
            level2[2 * g +: 2] = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
        end
        level2[8] = level1[12];
        level2[9] = level1[13];

        for (int g = 0; g < 3; g++) begin
            level3[2 * g +: 2] = compress(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
        end
        level3[6] = level2[9];

        for (int g = 0; g < 2; g++) begin
            level4[2 * g +: 2] = compress(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
        end
        level4[4] = level3[6];

        level5[1:0] = compress(level4[0], level4[1], level4[2]);
        level5[2]   = level4[3];
        level5[3]   = level4[4];

        level6[1:0] = compress(level5[0], level5[1], level5[2]);
        level6[2]   = level5[3];

        level7 = compress(level6[0], level6[1], level6[2]);
    end

    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;

    always_ff @(posedge clk) begin
        sum   <= level7[0];
        carry <= level7[1];
    end

    // ------------------------------------------------------------------------
    // Final addition over two cycles, low half first
    // ------------------------------------------------------------------------

    logic [SPLIT:0]           low_sum;
    logic [SPLIT-1:0]         low_half;
    logic                     low_carry;
    logic [WIDTH-SPLIT-1:0]   high_sum;
    logic [WIDTH-SPLIT-1:0]   high_carry;

    assign low_sum = {1'b0, sum[SPLIT-1:0]} + {1'b0, carry[SPLIT-1:0]};

    always_ff @(posedge clk) begin
        low_half   <= low_sum[SPLIT-1:0];
        low_carry  <= low_sum[SPLIT];
        high_sum   <= sum[WIDTH-1:SPLIT];
        high_carry <= carry[WIDTH-1:SPLIT];
    end

    always_ff @(posedge clk)
        product <= {high_sum + high_carry + (WIDTH-SPLIT)'(low_carry), low_half};

endmodule
