// ============================================================================
// xcheck_unreset_hresp.v : netlist whose hresp flop never resets
// ============================================================================

module aru (core_clk, core_rst_n, fabric_clk, fabric_rst_n, pix_valid, pix_line_start, pix_frame_start, pix_data,
            chain_in_valid, chain_in_record, chain_in_sync, chain_in_time, chain_out_valid, chain_out_record,
            chain_out_sync, chain_out_time, hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hrdata, hreadyout,
            hresp, scan_en, test_mode, scan_in, scan_out);
    input core_clk;
    input core_rst_n;
    input fabric_clk;
    input fabric_rst_n;
    input pix_valid;
    input pix_line_start;
    input pix_frame_start;
    input [23:0] pix_data;
    input chain_in_valid;
    input [39:0] chain_in_record;
    input chain_in_sync;
    input [31:0] chain_in_time;
    output chain_out_valid;
    output [39:0] chain_out_record;
    output chain_out_sync;
    output [31:0] chain_out_time;
    input hsel;
    input [11:0] haddr;
    input [1:0] htrans;
    input hwrite;
    input [2:0] hsize;
    input [31:0] hwdata;
    input hready;
    output [31:0] hrdata;
    output hreadyout;
    output hresp;
    input scan_en;
    input test_mode;
    input [7:0] scan_in;
    output [7:0] scan_out;

    wire zero;
    wire one;
    wire ready_next;

    sg13g2_tielo u_zero (.L_LO(zero));
    sg13g2_tiehi u_one (.L_HI(one));

    // Outputs held low
    assign chain_out_valid = zero;
    assign chain_out_record = {40{zero}};
    assign chain_out_sync = zero;
    assign chain_out_time = {32{zero}};
    assign hrdata = {32{zero}};
    assign scan_out = {8{zero}};

    // Ready flop with reset
    sg13g2_inv_1 u_ready_inv (.A(zero), .Y(ready_next));
    sg13g2_dfrbpq_1 u_ready (.CLK(fabric_clk), .D(ready_next), .RESET_B(fabric_rst_n), .Q(hreadyout));

    // Response flop without reset that only feeds itself
    sg13g2_dfrbpq_1 u_response (.CLK(fabric_clk), .D(hresp), .RESET_B(one), .Q(hresp));
endmodule
