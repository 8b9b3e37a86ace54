// ============================================================================
// ahb_slave.sv : AHB-Lite slave with registered pins
// ============================================================================

module ahb_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    output logic        request,
    output logic        request_write,
    output logic [11:0] request_address,
    output logic [31:0] write_data,
    input  logic        response,
    input  logic        response_error,
    input  logic [31:0] read_data
);

    typedef enum logic [2:0] {
        IDLE,
        DATA,
        ISSUE,
        WAIT,
        ERROR
    } state_t;

    state_t     state;
    logic       transfer;
    logic [2:0] address_size;

    // This decode of the pins feeds the hreadyout flop directly, so that every
    // transfer opens with a wait state while its registered address is decoded.
    assign transfer = hsel && htrans[1] && hready;

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk)
        if (hready) begin
            request_address <= haddr;
            request_write   <= hwrite;
            address_size    <= hsize;
        end

    logic data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (state == DATA),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk)
        write_data <= hwdata;

    // ------------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------------

    assign request = (state == ISSUE);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state     <= IDLE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    hresp <= 1'b0;
                    if (transfer) begin
                        state     <= DATA;
                        hreadyout <= 1'b0;
                    end else
                        hreadyout <= 1'b1;
                end

                DATA: begin
                    if (address_size != 3'd2 || request_address[1:0] != 2'd0) begin
                        state <= ERROR;
                        hresp <= 1'b1;
                    end else
                        state <= ISSUE;
                end

                ISSUE, WAIT: begin
                    if (response) begin
                        if (response_error) begin
                            state <= ERROR;
                            hresp <= 1'b1;
                        end else begin
                            state     <= IDLE;
                            hreadyout <= 1'b1;
                        end
                    end else
                        state <= WAIT;
                end

                default: begin
                    state     <= IDLE;
                    hreadyout <= 1'b1;
                end
            endcase
        end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            hrdata <= 32'd0;
        else if (state == DATA)
            hrdata <= 32'd0;
        else if ((state == ISSUE || state == WAIT) && response)
            hrdata <= response_error ? 32'd0 : read_data;

endmodule
