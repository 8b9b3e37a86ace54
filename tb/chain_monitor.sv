// ============================================================================
// chain_monitor.sv : downstream result-chain packet checker
// ============================================================================

module chain_monitor (
    input  logic        clk,
    input  logic        active,
    input  logic        core_rst_n,
    input  int          cycle,
    input  logic        chain_in_valid,
    input  logic        chain_in_last,
    input  logic        chain_in_sync,
    input  logic [31:0] chain_in_time,
    input  logic        chain_out_valid,
    input  logic [39:0] chain_out_record,
    input  logic        chain_out_sync,
    input  logic [31:0] chain_out_time
);

    localparam int LATENCY = 3;

    // Records of a packet around a core reset may be lost, so packets driven
    // from this many cycles before the reset to this many after its release
    // may arrive cut short or not at all.
    localparam int RESET_MARGIN = 4;

    typedef struct {
        logic [39:0] records[$];
        bit          may_drop;
        bit          own;
        bit          any_cycles;
        bit          either_head;
        logic [2:0]  other_head;
        int          frame;
        int          order;
        int          latency_limit;
    } packet_t;

    packet_t     upstream[$];
    packet_t     own[$];
    logic [39:0] current[$];
    int          current_first;
    int          packets_seen;
    int          own_seen;
    int          frame_times[$];
    int          input_starts[$];
    int          upstream_count;
    bit          input_open;
    int          settled;
    string       error;

    logic        sync_history[LATENCY + 1];
    logic [31:0] time_history[LATENCY + 1];

    initial begin
        error          = "";
        packets_seen   = 0;
        own_seen       = 0;
        upstream_count = 0;
        input_open     = 1'b0;
        settled        = 0;
    end

    function automatic void fail(input string text);
        if (error == "")
            error = text;
    endfunction

    task automatic expect_upstream(input logic [39:0] records[$], input bit may_drop, input int latency_limit);
        packet_t packet;
        packet.records       = records;
        packet.may_drop      = may_drop;
        packet.own           = 1'b0;
        packet.any_cycles    = 1'b0;
        packet.either_head   = 1'b0;
        packet.other_head    = 3'd0;
        packet.frame         = -1;
        packet.order         = upstream_count;
        packet.latency_limit = latency_limit;
        upstream.push_back(packet);
        upstream_count++;
    endtask

    task automatic expect_own(input logic [39:0] records[$], input bit may_drop, input bit any_cycles,
                              input bit either_head, input logic [2:0] other_head, input int frame);
        packet_t packet;
        packet.records       = records;
        packet.may_drop      = may_drop;
        packet.own           = 1'b1;
        packet.any_cycles    = any_cycles;
        packet.either_head   = either_head;
        packet.other_head    = other_head;
        packet.frame         = frame;
        packet.order         = -1;
        packet.latency_limit = 0;
        own.push_back(packet);
    endtask

    function automatic bit pending();
        foreach (upstream[k])
            if (!upstream[k].may_drop)
                return 1'b1;
        foreach (own[k])
            if (!own[k].may_drop)
                return 1'b1;
        return current.size() != 0;
    endfunction

    function automatic string describe(input logic [39:0] records[$]);
        string text;
        text = "";
        foreach (records[k])
            text = {text, $sformatf(" %010h", records[k])};
        return text;
    endfunction

    // The time-code record of an own packet carries the time of its frame's
    // start, and the cycle count of the status record is checked elsewhere
    // when the model gives only its bounds.
    function automatic logic [39:0] resolve(input packet_t packet, input logic [39:0] seen, input int k);
        logic [39:0] record;
        record = packet.records[k];
        if (packet.own && packet.any_cycles && record[38:35] == 4'd2)
            record[15:0] = seen[15:0];
        if (packet.own && record[38:35] == 4'd3 && packet.frame >= 0 && packet.frame < frame_times.size())
            record[31:0] = 32'(frame_times[packet.frame]);
        if (packet.own && packet.either_head && seen[34:32] == packet.other_head)
            record[34:32] = packet.other_head;
        return record;
    endfunction

    function automatic bit packet_matches(input logic [39:0] seen[$], input bit complete, input packet_t packet);
        if (complete && seen.size() != packet.records.size())
            return 1'b0;
        // A packet that ends without last ends with an idle cycle
        if (!complete && !(packet.may_drop && seen.size() < packet.records.size())
            && !(seen.size() == packet.records.size() && !packet.records[packet.records.size() - 1][39]))
            return 1'b0;
        foreach (seen[k])
            if (seen[k] !== resolve(packet, seen[k], k))
                return 1'b0;
        if (packet.own && packet.either_head)
            foreach (seen[k])
                if (seen[k][34:32] != seen[0][34:32])
                    return 1'b0;
        return 1'b1;
    endfunction

    function automatic void close_packet(input bit complete);
        packets_seen++;
        forever begin
            if (upstream.size() != 0 && packet_matches(current, complete, upstream[0])) begin
                if (upstream[0].latency_limit > 0 && upstream[0].order < input_starts.size()) begin
                    int latency;
                    latency = current_first - input_starts[upstream[0].order];
                    if (latency > upstream[0].latency_limit)
                        fail($sformatf("upstream packet took %0d cycles (limit %0d)",
                                       latency, upstream[0].latency_limit));
                end
                void'(upstream.pop_front());
                break;
            end
            if (own.size() != 0 && packet_matches(current, complete, own[0])) begin
                own_seen++;
                void'(own.pop_front());
                break;
            end
            if (upstream.size() != 0 && upstream[0].may_drop) begin
                void'(upstream.pop_front());
                continue;
            end
            if (own.size() != 0 && own[0].may_drop) begin
                void'(own.pop_front());
                continue;
            end
            fail($sformatf("chain packet%s%s at cycle %0d; next upstream%s; next own%s",
                           complete ? "" : " fragment", describe(current), current_first,
                           upstream.size() != 0 ? describe(upstream[0].records) : " none",
                           own.size() != 0 ? describe(own[0].records) : " none"));
            break;
        end
        current.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: what is in flight may be lost
    // ------------------------------------------------------------------------

    always @(negedge core_rst_n) begin
        foreach (upstream[k])
            if (upstream[k].order < input_starts.size() + 1)
                upstream[k].may_drop = 1'b1;
        foreach (own[k])
            own[k].may_drop = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Upstream packet starts, for the pass-through latency and the reset
    // ------------------------------------------------------------------------

    // Inputs and outputs are sampled after the falling edge, when the
    // testbench's drivers have settled and the design's outputs are stable.
    always @(negedge clk) begin
        #1;
        settled = (core_rst_n && active) ? settled + 1 : 0;
        if (chain_in_valid) begin
            if (!input_open)
                input_starts.push_back(cycle);
            input_open = !chain_in_last;
            if (settled <= RESET_MARGIN)
                foreach (upstream[k])
                    if (upstream[k].order == input_starts.size() - 1)
                        upstream[k].may_drop = 1'b1;
        end else begin
            input_open = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Packets: last ends one, and so does a cycle without valid
    // ------------------------------------------------------------------------

    // Nothing is judged before the first reset has acted
    always @(negedge clk) begin
        #1;
        if (!active) begin
            current.delete();
        end else if (chain_out_valid === 1'b1) begin
            if (current.size() == 0)
                current_first = cycle;
            current.push_back(chain_out_record);
            if (chain_out_record[39])
                close_packet(1'b1);
        end else if (chain_out_valid !== 1'b0 && core_rst_n) begin
            fail($sformatf("chain_out_valid unknown at cycle %0d", cycle));
        end else if (current.size() != 0) begin
            close_packet(1'b0);
        end
        if (!core_rst_n && chain_out_valid === 1'b1)
            fail($sformatf("chain_out_valid high during the core reset at cycle %0d", cycle));
    end

    // ------------------------------------------------------------------------
    // Sync and time code pass through with the records' latency
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        #1;
        for (int k = LATENCY; k > 0; k--) begin
            sync_history[k] = sync_history[k - 1];
            time_history[k] = time_history[k - 1];
        end
        sync_history[0] = chain_in_sync;
        time_history[0] = chain_in_time;

        // The time code passes also during a core reset
        if (active && cycle > 20 && chain_out_time !== time_history[LATENCY])
            fail($sformatf("chain_out_time %08h, expected %08h at cycle %0d",
                           chain_out_time, time_history[LATENCY], cycle));
        // settled is counted by another block in this time step and can still
        // hold its count from before a reset asserted since the last sample, so
        // the reset pin is read here as well
        if (core_rst_n && settled > 2 * LATENCY + 4 && chain_out_sync !== sync_history[LATENCY])
            fail($sformatf("chain_out_sync %b, expected %b at cycle %0d",
                           chain_out_sync, sync_history[LATENCY], cycle));
    end

endmodule
