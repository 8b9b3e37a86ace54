// ============================================================================
// merge_label_pool.sv : free map of the 256 cluster labels
// ============================================================================

module merge_label_pool (
    input  logic       clk,
    input  logic       rst_n,

    // Merge sequencer: allocate or free, never both in one cycle
    input  logic       allocate,
    input  logic       free,
    input  logic [7:0] free_label,

    // Labels merged away: marked by the line that merges them, returned
    // together at the end of the line after it, or at an abort
    input  logic       mark,
    input  logic [7:0] mark_label,
    input  logic       line_free,
    input  logic       abort_free,

    // Centroid side: record read and release
    input  logic       read_free,
    input  logic [7:0] read_label,
    input  logic       release_free,
    input  logic [7:0] release_label,
    output logic       read_hold,

    output logic       available,
    output logic [7:0] next_label,
    output logic       settling
);

    logic [255:0] free_map;
    logic [255:0] merged_now;
    logic [255:0] merged_previous;

    // A release that meets a record read waits one cycle in a holding
    // register, and record reads are refused while it is full.
    logic       held;
    logic [7:0] held_label;
    logic       outer_free;
    logic [7:0] outer_label;

    assign read_hold   = held;
    assign outer_free  = held | read_free | release_free;
    assign outer_label = held ? held_label : (read_free ? read_label : release_label);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            held <= 1'b0;
        else
            held <= release_free & (held | read_free);

    always_ff @(posedge clk)
        if (release_free)
            held_label <= release_label;

    // Map update, one inner and one outer port. Both requests are registered
    // first, so the 256-way decode starts at a flop and the map changes one
    // cycle after the request.
    logic [7:0] inner_label;
    logic       allocate_held;
    logic       free_held;
    logic       outer_held;
    logic [7:0] inner_held_label;
    logic [7:0] outer_held_label;
    logic       mark_held;
    logic [7:0] mark_held_label;
    logic       line_free_held;
    logic       abort_free_held;

    assign inner_label = allocate ? next_label : free_label;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            allocate_held   <= 1'b0;
            free_held       <= 1'b0;
            outer_held      <= 1'b0;
            mark_held       <= 1'b0;
            line_free_held  <= 1'b0;
            abort_free_held <= 1'b0;
        end else begin
            allocate_held   <= allocate;
            free_held       <= free;
            outer_held      <= outer_free;
            mark_held       <= mark;
            line_free_held  <= line_free;
            abort_free_held <= abort_free;
        end

    always_ff @(posedge clk) begin
        inner_held_label <= inner_label;
        outer_held_label <= outer_label;
        mark_held_label  <= mark_label;
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            free_map        <= '1;
            merged_now      <= '0;
            merged_previous <= '0;
        end else
            for (int i = 0; i < 256; i++) begin
                if ((outer_held && outer_held_label == 8'(i)) || (free_held && inner_held_label == 8'(i)) ||
                    (line_free_held && merged_previous[i]) ||
                    (abort_free_held && (merged_previous[i] || merged_now[i])))
                    free_map[i] <= 1'b1;
                else if (allocate_held && inner_held_label == 8'(i))
                    free_map[i] <= 1'b0;

                if (line_free_held || abort_free_held)
                    merged_now[i] <= 1'b0;
                else if (mark_held && mark_held_label == 8'(i))
                    merged_now[i] <= 1'b1;

                if (abort_free_held)
                    merged_previous[i] <= 1'b0;
                else if (line_free_held)
                    merged_previous[i] <= merged_now[i];
            end

    // Lowest free label, two levels of sixteen
    logic [15:0] group_free;
    logic [3:0]  group_index [16];
    logic [3:0]  first_group;
    logic        any_free;

    always_comb begin
        for (int g = 0; g < 16; g++) begin
            group_free[g]  = |free_map[16*g +: 16];
            group_index[g] = 4'd0;
            for (int i = 15; i >= 0; i--)
                if (free_map[16*g + i])
                    group_index[g] = 4'(i);
        end
        first_group = 4'd0;
        for (int g = 15; g >= 0; g--)
            if (group_free[g])
                first_group = 4'(g);
        any_free = |group_free;
    end

    // The encoder output is registered and the map changes a cycle after the
    // allocation, so a label allocated in one cycle is not offered again
    // before the third cycle after it.
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            available  <= 1'b0;
            next_label <= '0;
            settling   <= 1'b1;
        end else begin
            available  <= any_free & ~allocate & ~allocate_held;
            next_label <= {first_group, group_index[first_group]};
            settling   <= allocate | free | outer_free | allocate_held | free_held | outer_held |
                          line_free | abort_free | line_free_held | abort_free_held;
        end

endmodule
