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

    // Pointers
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (push)
                write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            if (pop)
                read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            if (push && !pop)
                count <= count + 1'b1;
            else if (pop && !push)
                count <= count - 1'b1;
        end

    // Storage
    always_ff @(posedge clk)
        if (push)
            entries[write_pointer] <= push_data;

    assign head = entries[read_pointer];

endmodule
