// ============================================================================
// merge_fifo.sv : run token queue ahead of the cluster merge
// ============================================================================

module merge_fifo #(
    parameter int DEPTH = 8,
    parameter int WIDTH = 81
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      push,
    input  logic [WIDTH-1:0]          push_data,
    input  logic                      pop,
    output logic [WIDTH-1:0]          head,
    output logic [$clog2(DEPTH):0]    count
);

    localparam int POINTER_BITS = $clog2(DEPTH);

    logic [WIDTH-1:0]        entries [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] read_after;
    logic [DEPTH-1:0]        after_select;

    // Pointers
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            after_select  <= DEPTH'(2);
            count         <= '0;
        end else begin
            if (push)
                write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            if (pop) begin
                read_pointer <= read_after;
                after_select <= {after_select[DEPTH-2:0], after_select[DEPTH-1]};
            end
            if (push && !pop)
                count <= count + 1'b1;
            else if (pop && !push)
                count <= count - 1'b1;
        end

    // Storage, one register per entry, so that synthesis does not fold the
    // head register into a memory read port
    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
        always_ff @(posedge clk)
            if (push && write_pointer == POINTER_BITS'(k))
                entries[k] <= push_data;
    end

    // The head is a register, so the merge decodes a token straight from a
    // flop. The entry after the head is selected by a one-hot register, and
    // the pop picks between it and the held head as the last step. While the
    // queue is empty, or holds one entry, the input stands in for the missing
    // entry whether it is pushed or not, to keep the push decode off the
    // selects.
    logic [WIDTH-1:0]        head_stay;
    logic [WIDTH-1:0]        head_advance;
    logic [WIDTH-1:0]        entry_after;

    always_comb begin
        entry_after = '0;
        for (int k = 0; k < DEPTH; k++)
            entry_after = entry_after | ({WIDTH{after_select[k]}} & entries[k]);
    end

    assign read_after   = (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    assign head_stay    = (count == '0) ? push_data : head;
    assign head_advance = (count == 1) ? push_data : entry_after;

    always_ff @(posedge clk)
        head <= pop ? head_advance : head_stay;

endmodule
