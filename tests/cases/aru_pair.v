// ============================================================================
// aru_pair.v : two abutted aru instances, chain west to east
// ============================================================================

module aru_pair (
    input  wire        core_clk,
    input  wire        chain_in_valid,
    input  wire [39:0] chain_in_record,
    input  wire        chain_in_sync,
    input  wire [31:0] chain_in_time,
    output wire        chain_out_valid,
    output wire [39:0] chain_out_record,
    output wire        chain_out_sync,
    output wire [31:0] chain_out_time
);

    wire        hop_valid;
    wire [39:0] hop_record;
    wire        hop_sync;
    wire [31:0] hop_time;

    aru u_west (
        .core_clk         (core_clk),
        .chain_in_valid   (chain_in_valid),
        .chain_in_record  (chain_in_record),
        .chain_in_sync    (chain_in_sync),
        .chain_in_time    (chain_in_time),
        .chain_out_valid  (hop_valid),
        .chain_out_record (hop_record),
        .chain_out_sync   (hop_sync),
        .chain_out_time   (hop_time)
    );

    aru u_east (
        .core_clk         (core_clk),
        .chain_in_valid   (hop_valid),
        .chain_in_record  (hop_record),
        .chain_in_sync    (hop_sync),
        .chain_in_time    (hop_time),
        .chain_out_valid  (chain_out_valid),
        .chain_out_record (chain_out_record),
        .chain_out_sync   (chain_out_sync),
        .chain_out_time   (chain_out_time)
    );

endmodule
