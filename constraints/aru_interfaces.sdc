# ============================================================================
# aru_interfaces.sdc : port budgets, environment and clock crossings
# ============================================================================

set core_period   [get_property [get_clocks core_clk] period]
set fabric_period [get_property [get_clocks fabric_clk] period]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# The receiver in the notch and the twin's output stage sit a few microns
# away, so a buf_4 drives them. The fabric and the clock roots are distant
# and get buf_8, the strongest driver that the fanout limit of 8 allows.
set pixel_inputs  [get_ports {pix_valid pix_line_start pix_frame_start pix_data[*]}]
set chain_inputs  [get_ports {chain_in_valid chain_in_record[*] chain_in_sync chain_in_time[*]}]
set chain_outputs [get_ports {chain_out_valid chain_out_record[*] chain_out_sync chain_out_time[*]}]
set host_inputs   [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set host_outputs  [get_ports {hrdata[*] hreadyout hresp}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $pixel_inputs $chain_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [concat $host_inputs [get_ports {core_rst_n fabric_rst_n}]]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk fabric_clk}]

# Twin's input buffer and a short wire on the chain, a long route to the fabric
set_load 0.010 $chain_outputs
set_load 0.010 [get_ports {scan_out[*]}]
set_load 0.050 $host_outputs

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk: pixels
# ----------------------------------------------------------------------------

set core [at_mean_arrival core_clk]

set_input_delay {*}$core -max 2.9 $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs

# ----------------------------------------------------------------------------
# core_clk: result chain and time code
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 3.3 $chain_inputs
set_input_delay  {*}$core -min 0.0 $chain_inputs
set_output_delay {*}$core -max 3.3 $chain_outputs
set_output_delay {*}$core -min 0.0 $chain_outputs

# ----------------------------------------------------------------------------
# core_clk: reset and scan
# ----------------------------------------------------------------------------

# core_rst_n is asserted asynchronously, so it is bounded rather than timed
# against core_clk: every reset pin sees it within one core period, and the
# release is retimed by the reset synchronizer.
set_input_delay {*}$core 0.0 [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

set scan_budget [expr {0.25 * $core_period}]
set_input_delay  {*}$core -max $scan_budget [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay  {*}$core -min 0.0          [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0.0          $core_scan_out

# ----------------------------------------------------------------------------
# fabric_clk: AHB-Lite, fabric reset and the fabric scan chain
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival fabric_clk]

# fabric_rst_n is released synchronously by the chip, so it is timed like
# an AHB input and gets recovery and removal checks.
set_input_delay  {*}$fabric -max 10.0 [concat $host_inputs [get_ports fabric_rst_n]]
set_input_delay  {*}$fabric -min 0.0  [concat $host_inputs [get_ports fabric_rst_n]]
set_output_delay {*}$fabric -max 10.0 $host_outputs
set_output_delay {*}$fabric -min 0.0  $host_outputs

set fabric_scan_budget [expr {0.25 * $fabric_period}]
set_input_delay  {*}$fabric -max $fabric_scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric -min 0.0                 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0                 [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and fabric_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Levels cross through sync_2ff and held data is
# sampled only after its synchronized handshake, two or more destination
# cycles later, so each crossing is bounded to one core period of wire and
# logic and has no hold relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
