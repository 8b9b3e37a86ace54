// ============================================================================
// chain_driver.sv : upstream result-chain packets, sync and time code
// ============================================================================

module chain_driver
    import aru_tb_pkg::*;
(
    input  logic        clk,
    input  int          cycle,
    output logic        chain_in_valid,
    output logic [39:0] chain_in_record,
    output logic        chain_in_sync,
    output logic [31:0] chain_in_time
);

    localparam int SYNC_PERIOD = 97;

    // Each packet is queued as a header {gap, record count} and its records
    logic [63:0] words[$];
    bit          busy;

    task automatic push_packet(input int gap, input logic [39:0] records[$]);
        words.push_back({32'(gap), 32'(records.size())});
        foreach (records[k])
            words.push_back(64'(records[k]));
    endtask

    function automatic bit idle();
        return !busy && words.size() == 0;
    endfunction

    // Time code and frame sync run freely; every input changes at the
    // falling edge, away from the design's sampling edge.
    always @(negedge clk) begin
        chain_in_time = TIME_BASE + 32'(cycle);
        chain_in_sync = (cycle % SYNC_PERIOD) == 0;
    end

    initial begin
        busy            = 1'b0;
        chain_in_valid  = 1'b0;
        chain_in_record = 40'd0;
        chain_in_sync   = 1'b0;
        chain_in_time   = TIME_BASE;

        forever begin
            logic [63:0] header;
            int          gap;
            int          count;

            while (words.size() == 0) begin
                @(negedge clk);
                chain_in_valid  = 1'b0;
                chain_in_record = 40'h55_5555_5555;
            end

            busy   = 1'b1;
            header = words.pop_front();
            gap    = int'(header[63:32]);
            count  = int'(header[31:0]);
            repeat (gap) begin
                @(negedge clk);
                chain_in_valid  = 1'b0;
                chain_in_record = 40'h55_5555_5555;
            end
            for (int k = 0; k < count; k++) begin
                @(negedge clk);
                chain_in_valid  = 1'b1;
                chain_in_record = words.pop_front()[39:0];
            end
            busy = 1'b0;
        end
    end

endmodule
