// ============================================================================
// chain_fifo.sv : bypass FIFO for upstream chain records
// ============================================================================

module chain_fifo #(
    parameter int DEPTH = 7,
    parameter int WIDTH = 41
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] head,
    output logic             empty
);

    localparam int POINTER_BITS = $clog2(DEPTH);

    logic [WIDTH-1:0]        entries [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [DEPTH-1:0]        read_mark;
    logic [DEPTH-1:0]        read_select;
    logic [POINTER_BITS:0]   count;

    // Pointers
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_pointer <= '0;
            read_mark     <= '0;
            count         <= '0;
        end else begin
            if (push)
                write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            if (pop)
                read_mark <= {read_select[DEPTH-2:0], read_select[DEPTH-1]} ^ DEPTH'(1);
            if (push && !pop)
                count <= count + 1'b1;
            else if (pop && !push)
                count <= count - 1'b1;
        end

    // Storage, one clock gate per entry in place of write-enable multiplexers
    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] entry;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push && write_pointer == POINTER_BITS'(k)),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk)
            entry <= push_data;

        assign entries[k] = entry;
    end

    // The read side is one-hot, so each entry's select is a flop. Bit 0 is
    // stored inverted, so that the reset state is all zeros like the rest.
    assign read_select = read_mark ^ DEPTH'(1);

    always_comb begin
        head = '0;
        for (int k = 0; k < DEPTH; k++)
            head = head | ({WIDTH{read_select[k]}} & entries[k]);
    end

    assign empty = (count == '0);

endmodule
