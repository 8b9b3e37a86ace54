// ============================================================================
// sg13g2_slgcp_1.sv : clock-gate cell model for unit simulation
// ============================================================================

module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable;

    // Transparent while the clock is low
    always_latch
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
