// ============================================================================
// ahb_master.sv : AHB-Lite master with protocol checks
// ============================================================================

module ahb_master (
    input  logic        hclk,
    input  logic        hresetn,
    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    input  logic [31:0] hrdata,
    input  logic        hreadyout,
    input  logic        hresp
);

    localparam int WAIT_LIMIT = 400;

    string  error;
    int     transfers;

    initial begin
        hsel      = 1'b0;
        haddr     = 12'd0;
        htrans    = 2'd0;
        hwrite    = 1'b0;
        hsize     = 3'd2;
        hwdata    = 32'd0;
        error     = "";
        transfers = 0;
    end

    function automatic void fail(input string text);
        if (error == "")
            error = text;
    endfunction

    task automatic drive_idle();
        hsel   = 1'b0;
        htrans = 2'd0;
        hwrite = 1'b0;
        haddr  = 12'hFFC;
        hsize  = 3'd0;
    endtask

    // One transfer. The master drives and samples at the falling edge, away
    // from the slave's sampling edge. With now set the caller is already at
    // the falling edge of the cycle that is to hold the address phase.
    // waits counts the data-phase cycles with hreadyout low.
    task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, input bit now, input bit in_reset, output logic [31:0] read_data,
                            output logic resp, output bit aborted, output int waits);
        logic previous_resp;
        logic previous_ready;

        aborted   = 1'b0;
        read_data = 32'd0;
        resp      = 1'b0;
        waits     = 0;
        if (!now)
            @(negedge hclk);

        hsel   = 1'b1;
        htrans = 2'd2;
        haddr  = address;
        hwrite = write;
        hsize  = size;
        if (hreadyout !== 1'b1)
            fail($sformatf("hreadyout low without a transfer before the address phase of 0x%03h", address));

        @(negedge hclk);
        if (!hresetn && !in_reset) begin
            drive_idle();
            aborted = 1'b1;
            return;
        end
        drive_idle();
        hwdata = write ? data : 32'hDEAD_BEEF;

        previous_resp  = 1'b0;
        previous_ready = 1'b1;
        while (hreadyout !== 1'b1) begin
            previous_resp  = hresp;
            previous_ready = hreadyout;
            waits++;
            if (waits > WAIT_LIMIT) begin
                fail($sformatf("no hreadyout within %0d cycles at address 0x%03h", WAIT_LIMIT, address));
                return;
            end
            @(negedge hclk);
            if (!hresetn && !in_reset) begin
                aborted = 1'b1;
                return;
            end
        end

        resp      = hresp;
        read_data = hrdata;
        transfers++;
        if (resp === 1'b1 && !(previous_resp === 1'b1 && previous_ready === 1'b0))
            fail($sformatf("ERROR at address 0x%03h without its first cycle (hresp high, hreadyout low)", address));
        if (resp === 1'b1 && read_data !== 32'd0)
            fail($sformatf("ERROR at address 0x%03h with hrdata 0x%08h", address, read_data));
        if (resp !== 1'b0 && resp !== 1'b1)
            fail($sformatf("hresp unknown at address 0x%03h", address));
        if (previous_resp === 1'b1 && previous_ready === 1'b0 && resp !== 1'b1)
            fail($sformatf("first ERROR cycle at address 0x%03h not followed by the second", address));
    endtask

    // Pipelined transfers: the address phase of each transfer overlaps the
    // last data-phase cycle of the one before. Address phases are presented
    // only in cycles with hreadyout high, so each is taken at once, and the
    // data of a write is driven in the first cycle of its data phase.
    task automatic pipeline(input bit write[$], input logic [11:0] address[$], input logic [31:0] data[$],
                            output logic [31:0] read_data[$], output logic resp[$]);
        int   issued;
        int   active;
        int   waits;
        bit   data_driven;
        logic previous_resp;
        logic previous_ready;

        issued         = 0;
        active         = -1;
        waits          = 0;
        data_driven    = 1'b1;
        previous_resp  = 1'b0;
        previous_ready = 1'b1;
        read_data      = {};
        resp           = {};
        while (resp.size() < address.size()) begin
            @(negedge hclk);
            if (active >= 0 && !data_driven) begin
                hwdata      = write[active] ? data[active] : 32'hDEAD_BEEF;
                data_driven = 1'b1;
            end
            if (hreadyout === 1'b1) begin
                if (active >= 0) begin
                    read_data.push_back(hrdata);
                    resp.push_back(hresp);
                    transfers++;
                    if (hresp === 1'b1 && !(previous_resp === 1'b1 && previous_ready === 1'b0))
                        fail($sformatf("ERROR at address 0x%03h without its first cycle", address[active]));
                end
                if (issued < address.size()) begin
                    hsel        = 1'b1;
                    htrans      = 2'd2;
                    haddr       = address[issued];
                    hwrite      = write[issued];
                    hsize       = 3'd2;
                    active      = issued;
                    data_driven = 1'b0;
                    issued++;
                end else begin
                    drive_idle();
                    active = -1;
                end
                waits = 0;
            end else begin
                drive_idle();
                waits++;
                if (waits > WAIT_LIMIT) begin
                    fail($sformatf("no hreadyout within %0d cycles in a pipelined sequence", WAIT_LIMIT));
                    return;
                end
            end
            previous_resp  = hresp;
            previous_ready = hreadyout;
        end
        drive_idle();
    endtask

endmodule
