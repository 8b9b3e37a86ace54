// ============================================================================
// RM_IHPSG13_2P_512x32_c2_bm_bist.sv : two-port SRAM stand-in, corrupts collisions
// ============================================================================

// Unlike the kit's behavioural model, a read of the address that the other port
// writes in the same cycle returns a corrupted word, so that any use of such a read
// shows up as a counter error.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [8:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [8:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    logic [31:0] memory [512];
    int          collisions = 0;

    always @(posedge A_CLK) begin
        if (A_MEN && A_REN) begin
            if (B_MEN && B_WEN && B_ADDR == A_ADDR) begin
                A_DOUT     <= memory[A_ADDR] ^ 32'hA5C3_3C5A;
                collisions <= collisions + 1;
            end else begin
                A_DOUT <= memory[A_ADDR];
            end
        end
        if (B_MEN && B_WEN)
            memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
    end

    assign B_DOUT = 32'd0;

endmodule
