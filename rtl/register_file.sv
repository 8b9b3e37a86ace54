// ============================================================================
// register_file.sv : host register map and core crossings
// ============================================================================

module register_file
    import aru_pkg::*;
#(
    parameter int CONFIG_BITS = $bits(pixel_config_t) + $bits(registration_config_t),
    parameter int STATUS_BITS = 181
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,
    input  logic                   test_mode,
    input  logic                   core_reset_n,

    input  logic                   request,
    input  logic                   request_write,
    input  logic [11:0]            request_address,
    input  logic [31:0]            write_data,
    output logic                   response,
    output logic                   response_error,
    output logic [31:0]            read_data,

    input  logic                   config_request,
    output logic                   config_acknowledge,
    output logic [CONFIG_BITS:0]   config_snapshot,
    input  logic                   status_request,
    output logic                   status_acknowledge,
    input  logic [STATUS_BITS-1:0] status_data,
    output logic                   spot_request,
    output logic [9:0]             spot_select,
    input  logic                   spot_acknowledge,
    input  logic [23:0]            spot_data,
    input  logic                   spot_error,
    input  logic                   list_valid
);

    localparam logic [31:0] ID_VALUE = 32'h4152_5531;

    // ------------------------------------------------------------------------
    // Core levels
    // ------------------------------------------------------------------------

    logic core_in_reset;
    logic list_valid_sync;

    // Asserted at once, however short the core reset, and released after
    // two fabric_clk edges
    logic core_released;

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (core_reset_n),
        .test_mode (test_mode),
        .rst_n_out (core_released)
    );

    assign core_in_reset = !core_released;

    sync_2ff u_list_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (list_valid),
        .data_out (list_valid_sync)
    );

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    logic [9:0] word;
    logic       spot_window;
    logic       config_word;
    logic       readonly_word;
    logic       commit_word;
    logic       mapped;

    assign word          = request_address[11:2];
    assign spot_window   = request_address[11];
    assign commit_word   = (word == 10'd1);
    assign config_word   = (word >= 10'd2) && (word <= 10'd9);
    assign readonly_word = (word == 10'd0) || ((word >= 10'd16) && (word <= 10'd23));
    assign mapped        = spot_window || commit_word || config_word || readonly_word;

    // ------------------------------------------------------------------------
    // Configuration, status and spot reads
    // ------------------------------------------------------------------------

    logic                   config_write;
    logic                   commit_start;
    logic                   commit_wait;
    logic                   commit_done;
    pixel_config_t          pixel_registers;
    registration_config_t   registration_registers;
    logic                   snapshot_pending;
    logic                   shadow_load;
    logic                   result_valid;
    logic                   status_copied;
    logic                   list_current;
    logic [STATUS_BITS-1:0] status;
    logic [71:0]            quaternion_shadow;
    logic [15:0]            counts_shadow;
    logic                   spot_listed;
    logic                   spot_start;
    logic                   spot_done;
    logic                   spot_failed;
    logic [23:0]            spot_value;

    assign config_write = request && request_write && config_word;
    assign commit_start = request && request_write && commit_word && write_data[0];
    assign shadow_load  = request && !request_write && (word == 10'd20);
    // Entries at or above the spot count of the status copy read 0 without a core access
    assign spot_listed  = {1'b0, request_address[10:4]} < status[119:112];
    assign spot_start   = request && !request_write && spot_window && (request_address[3:2] != 2'd3) &&
                          spot_listed && !core_in_reset && list_current;

    // A core reset ends the spot list that the status copy describes. The
    // centroid unit's half count restarts with the core, so the next list
    // may use the same half; the core is asked again only once the status
    // of a registration after the reset has been copied.
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            list_current <= 1'b0;
        else if (core_in_reset)
            list_current <= 1'b0;
        else if (status_copied)
            list_current <= 1'b1;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            commit_wait <= 1'b0;
        else if (commit_start)
            commit_wait <= 1'b1;
        else if (commit_done)
            commit_wait <= 1'b0;

    host_config #(
        .CONFIG_BITS (CONFIG_BITS)
    ) u_config (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .test_enable            (test_enable),
        .write_enable           (config_write),
        .write_index            (3'(word - 10'd2)),
        .write_data             (write_data),
        .commit_wait            (commit_wait),
        .commit_done            (commit_done),
        .pixel_registers        (pixel_registers),
        .registration_registers (registration_registers),
        .snapshot_pending       (snapshot_pending),
        .config_request         (config_request),
        .config_acknowledge     (config_acknowledge),
        .config_snapshot        (config_snapshot)
    );

    host_status #(
        .STATUS_BITS (STATUS_BITS)
    ) u_status (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_enable        (test_enable),
        .status_request     (status_request),
        .status_acknowledge (status_acknowledge),
        .status_data        (status_data),
        .shadow_load        (shadow_load),
        .result_valid       (result_valid),
        .copied             (status_copied),
        .status             (status),
        .quaternion_shadow  (quaternion_shadow),
        .counts_shadow      (counts_shadow)
    );

    // The fabric asks for the half named by its own status copy
    host_spot u_spot (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (test_enable),
        .start            (spot_start),
        .select           ({status[180], request_address[10:2]}),
        .core_in_reset    (core_in_reset),
        .done             (spot_done),
        .error            (spot_failed),
        .data             (spot_value),
        .spot_request     (spot_request),
        .spot_select      (spot_select),
        .spot_acknowledge (spot_acknowledge),
        .spot_data        (spot_data),
        .spot_error       (spot_error)
    );

    // ------------------------------------------------------------------------
    // Read data and response
    // ------------------------------------------------------------------------

    logic [31:0] register_value;

    always_comb begin
        case (word)
            10'd0:   register_value = ID_VALUE;
            10'd2:   register_value = {4'd0, pixel_registers.height, 4'd0, pixel_registers.width};
            10'd3:   register_value = {4'd0, pixel_registers.background, 4'd0, pixel_registers.threshold};
            10'd4:   register_value = {12'd0, registration_registers.center_x};
            10'd5:   register_value = {12'd0, registration_registers.center_y};
            10'd6:   register_value = {10'd0, registration_registers.focal_length};
            10'd7:   register_value = {16'd0, registration_registers.angle_step};
            10'd8:   register_value = {26'd0, registration_registers.stars};
            10'd9:   register_value = {29'd0, registration_registers.head_id};
            10'd16:  register_value = {8'd0, status[131:128], snapshot_pending, core_in_reset,
                                       list_valid_sync && list_current, result_valid, status[111:96]};
            10'd17:  register_value = {16'd0, counts_shadow};
            10'd18:  register_value = status[179:148];
            10'd19:  register_value = {16'd0, status[147:132]};
            10'd20:  register_value = {{8{status[23]}}, status[23:0]};
            10'd21:  register_value = {{8{quaternion_shadow[23]}}, quaternion_shadow[23:0]};
            10'd22:  register_value = {{8{quaternion_shadow[47]}}, quaternion_shadow[47:24]};
            10'd23:  register_value = {{8{quaternion_shadow[71]}}, quaternion_shadow[71:48]};
            default: register_value = 32'd0;
        endcase
    end

    // Immediate answers, except spot reads and commits that wait for the core
    always_comb begin
        response       = 1'b0;
        response_error = 1'b0;
        read_data      = 32'd0;

        if (spot_done) begin
            response       = 1'b1;
            response_error = spot_failed;
            read_data      = spot_failed ? 32'd0 : {8'd0, spot_value};
        end else if (commit_wait) begin
            response = commit_done;
        end else if (request && !spot_start && !commit_start) begin
            response = 1'b1;
            if (!mapped || (request_write && (readonly_word || spot_window)))
                response_error = 1'b1;
            else if (spot_window && request_address[3:2] != 2'd3 &&
                     (core_in_reset || !result_valid || (spot_listed && !list_current)))
                response_error = 1'b1;
            else if (!request_write && !spot_window)
                read_data = register_value;
        end
    end

endmodule
