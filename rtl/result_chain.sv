// ============================================================================
// result_chain.sv : result chain stages and own packet insertion
// ============================================================================

module result_chain (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        chain_in_valid,
    input  logic [39:0] chain_in_record,
    input  logic        chain_in_sync,
    input  logic [31:0] chain_in_time,
    output logic        chain_out_valid,
    output logic [39:0] chain_out_record,
    output logic        chain_out_sync,
    output logic [31:0] chain_out_time,

    output logic [31:0] west_time,

    input  logic        packet_request,
    output logic        packet_sent,
    input  logic [2:0]  head_id,
    input  logic [15:0] frame_number,
    input  logic [7:0]  spot_count,
    input  logic [7:0]  match_count,
    input  logic [3:0]  result_code,
    input  logic [15:0] cycles,
    input  logic [31:0] time_code,
    input  logic [95:0] quaternion
);

    localparam int PACKET_RECORDS = 7;

    // ------------------------------------------------------------------------
    // West stage, right behind the pins
    // ------------------------------------------------------------------------

    logic        west_valid;
    logic [39:0] west_record;
    logic        west_sync;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            west_valid <= 1'b0;
            west_sync  <= 1'b0;
        end else begin
            west_valid <= chain_in_valid;
            west_sync  <= chain_in_sync;
        end

    always_ff @(posedge clk) begin
        west_record <= chain_in_record;
        west_time   <= chain_in_time;
    end

    // ------------------------------------------------------------------------
    // Upstream framing after reset
    // ------------------------------------------------------------------------

    // The west stage holds its reset value in the first cycle after release,
    // which is not an idle cycle seen on the pins, so it must not end the drop.
    logic west_loaded;
    logic dropping;
    logic west_accept;
    logic west_open;
    logic west_marker;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            west_loaded <= 1'b0;
            dropping    <= 1'b1;
            west_open   <= 1'b0;
        end else begin
            west_loaded <= 1'b1;
            if (west_loaded && (!west_valid || west_record[39]))
                dropping <= 1'b0;
            west_open <= west_accept && !west_record[39];
        end

    assign west_accept = west_valid && !dropping;

    // An upstream packet that ends without last keeps its idle cycle as a marker
    assign west_marker = !west_accept && west_open;

    // ------------------------------------------------------------------------
    // Own packet
    // ------------------------------------------------------------------------

    logic        own_active;
    logic [2:0]  own_index;
    logic        own_start;
    logic [39:0] own_record;
    logic [3:0]  own_type;
    logic [31:0] own_data;

    // The record after the current one is prepared a cycle ahead, so only the
    // header record comes straight from the sequencer's result registers.
    // Those registers hold still from the first cycle of the request until
    // the packet is sent.
    logic [2:0]  ahead_index;
    logic [31:0] ahead_data;
    logic [39:0] own_ahead;

    assign ahead_index = own_index + 3'd1;

    always_comb begin
        case (ahead_index)
            3'd1:    ahead_data = {result_code, 12'd0, cycles};
            3'd2:    ahead_data = time_code;
            3'd3:    ahead_data = {{8{quaternion[23]}}, quaternion[23:0]};
            3'd4:    ahead_data = {{8{quaternion[47]}}, quaternion[47:24]};
            3'd5:    ahead_data = {{8{quaternion[71]}}, quaternion[71:48]};
            default: ahead_data = {{8{quaternion[95]}}, quaternion[95:72]};
        endcase
    end

    always_ff @(posedge clk)
        own_ahead <= {ahead_index == 3'(PACKET_RECORDS - 1), {1'b0, ahead_index} + 4'd1, head_id, ahead_data};

    assign own_data   = {frame_number, spot_count, match_count};
    assign own_type   = 4'd1;
    assign own_record = own_active ? own_ahead : {1'b0, own_type, head_id, own_data};

    // ------------------------------------------------------------------------
    // Middle stage source
    // ------------------------------------------------------------------------

    logic        middle_valid;
    logic [39:0] middle_record;
    logic        middle_sync;
    logic [31:0] middle_time;
    logic        boundary;
    logic        fifo_empty;
    logic        fifo_push;
    logic        fifo_pop;
    logic [40:0] fifo_head;
    logic        next_valid;
    logic [39:0] next_record;

    // Own packets start at a packet boundary with the FIFO empty, so the FIFO
    // never holds more than one packet length of upstream records.
    assign boundary  = !middle_valid || middle_record[39];
    assign own_start = packet_request && !own_active && fifo_empty && boundary;

    assign fifo_pop  = !fifo_empty && !own_active && !own_start;
    assign fifo_push = (west_accept || west_marker) && (own_active || own_start || !fifo_empty);

    always_comb begin
        if (own_active || own_start) begin
            next_valid  = 1'b1;
            next_record = own_record;
        end else if (!fifo_empty) begin
            next_valid  = fifo_head[40];
            next_record = fifo_head[39:0];
        end else begin
            next_valid  = west_accept;
            next_record = west_record;
        end
    end

    chain_fifo #(
        .DEPTH (PACKET_RECORDS),
        .WIDTH (41)
    ) u_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push        (fifo_push),
        .push_data   ({west_accept, west_record}),
        .pop         (fifo_pop),
        .head        (fifo_head),
        .empty       (fifo_empty)
    );

    // The sequencer drops its request at the edge that loads the last record
    assign packet_sent = own_active && (own_index == 3'(PACKET_RECORDS - 1));

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            own_active <= 1'b0;
            own_index  <= 3'd0;
        end else begin
            if (own_start || own_active) begin
                if (own_index == 3'(PACKET_RECORDS - 1)) begin
                    own_active <= 1'b0;
                    own_index  <= 3'd0;
                end else begin
                    own_active <= 1'b1;
                    own_index  <= own_index + 1'b1;
                end
            end
        end

    // ------------------------------------------------------------------------
    // Middle and east stages
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            middle_valid    <= 1'b0;
            middle_sync     <= 1'b0;
            chain_out_valid <= 1'b0;
            chain_out_sync  <= 1'b0;
        end else begin
            middle_valid    <= next_valid;
            middle_sync     <= west_sync;
            chain_out_valid <= middle_valid;
            chain_out_sync  <= middle_sync;
        end

    always_ff @(posedge clk) begin
        middle_record    <= next_record;
        middle_time      <= west_time;
        chain_out_record <= middle_record;
        chain_out_time   <= middle_time;
    end

endmodule
