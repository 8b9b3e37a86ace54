// ============================================================================
// merge_fifo.sv : run token queue ahead of the cluster merge
// ============================================================================

module merge_fifo #(
    parameter int DEPTH = 64,
    parameter int WIDTH = 81
) (
    input  logic                      clk,
    input  logic                      gate_clk,
    input  logic                      rst_n,
    input  logic                      test_enable,
    input  logic                      push,
    input  logic [WIDTH-1:0]          push_data,
    input  logic                      pop,
    output logic [WIDTH-1:0]          head,
    output logic                      head_valid,
    output logic [$clog2(DEPTH):0]    count
);

    localparam int LEVELS = $clog2(DEPTH);

    // The queue is a chain of slots that only ever load from the slot behind
    // them, so it needs neither a write nor a read multiplexer. Tokens enter
    // at the last slot and move one slot a cycle towards slot 0, the head,
    // while any slot ahead of them is empty. A token that enters an empty
    // queue therefore reaches the head DEPTH - 1 cycles later.
    logic [WIDTH-1:0] slots [DEPTH];
    logic [DEPTH-1:0] valid;
    logic [DEPTH-1:0] free;

    // Slot k hands its token on, or is empty, when the head pops or any slot
    // up to k is empty: a prefix OR in LEVELS steps
    logic [DEPTH-1:0] prefix [LEVELS+1];

    assign prefix[0] = ~valid | DEPTH'(pop);

    // Each step is kept, because synthesis for area otherwise folds the OR
    // into a chain of DEPTH gates, 5.6 ns at the slow corner
    for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
        (* keep *) logic [DEPTH-1:0] step;

        assign step            = prefix[level] | (prefix[level] << (1 << level));
        assign prefix[level+1] = step;
    end

    assign free = prefix[LEVELS];

    // Occupancy
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            valid <= '0;
            count <= '0;
        end else begin
            for (int k = 0; k < DEPTH - 1; k++)
                if (free[k])
                    valid[k] <= valid[k+1];
            if (free[DEPTH-1])
                valid[DEPTH-1] <= push;

            if (push && !pop)
                count <= count + 1'b1;
            else if (pop && !push)
                count <= count - 1'b1;
        end

    // Slots, one clock gate each in place of load multiplexers. The gates
    // take the ungated core clock, as every gate of the design does; tokens
    // move only while the unit's own gate is open.
    for (genvar k = 0; k < DEPTH; k++) begin : g_slot
        logic             slot_clk;
        logic             load;
        logic [WIDTH-1:0] slot;

        if (k == DEPTH - 1) begin : g_last
            assign load = push;
        end else begin : g_inner
            assign load = free[k] && valid[k+1];
        end

        clock_gate u_gate (
            .clk         (gate_clk),
            .enable      (load),
            .test_enable (test_enable),
            .gated_clk   (slot_clk)
        );

        if (k == DEPTH - 1) begin : g_tail
            always_ff @(posedge slot_clk)
                slot <= push_data;
        end else begin : g_chain
            always_ff @(posedge slot_clk)
                slot <= slots[k+1];
        end

        assign slots[k] = slot;
    end

    assign head       = slots[0];
    assign head_valid = valid[0];

endmodule
