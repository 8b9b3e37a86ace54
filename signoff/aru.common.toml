# ============================================================================
# aru.common.toml : modes, ports, crossings and structure
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/aru_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aru_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Port environment and the ports that the specification leaves to the project
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "pix_*"            # receiver in the notch
modes     = ["shift"]
input_ns  = [0.0, 2.9]

[[timing.port]]
name      = "chain_*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "h*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "fabric_rst_n"     # released synchronously by the chip, timed like AHB
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = "scan_*"           # a quarter of the clock period each way
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "test_mode"
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "pix_*"
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "chain_*"
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "test_mode"
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "h*"
driver    = "sg13g2_buf_8"
load_ff   = 50

[[timing.port]]
name      = "*_rst_n"
driver    = "sg13g2_buf_8"

[[timing.port]]
name      = "*_clk"
driver    = "sg13g2_buf_8"

# ----------------------------------------------------------------------------
# Crossings between core_clk and fabric_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_config.config_acknowledge", "u_registers.u_spot.spot_request",
          "u_registers.u_status.status_acknowledge", "u_sequencer.config_request",
          "u_sequencer.list_valid", "u_sequencer.spot_acknowledge", "u_sequencer.status_request"]
reason = "four-phase request and acknowledge levels and held status levels, each through sync_2ff"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
reason = "outside pin, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_registers_release.released"]
reason = "the register file's release stage of the core reset tells the fabric domain that the core is in reset, through reset_sync: asserted at once, released after two fabric_clk edges"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_config.config_snapshot", "u_registers.u_config.snapshot_valid"]
reason = "configuration snapshot, held while the core's request is open; the core samples its valid bit into one flop after the synchronized acknowledge and loads the data one cycle later from that flop"

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.clusters_dropped_held", "u_sequencer.list_parity", "u_sequencer.result_code_held",
          "u_sequencer.result_cycles", "u_sequencer.result_frame", "u_sequencer.result_matches",
          "u_sequencer.result_quaternion", "u_sequencer.result_spots", "u_sequencer.runs_dropped_held"]
reason = "status snapshot, held until the fabric's synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.spot_error", "u_sequencer.spot_data", "u_registers.u_spot.spot_select"]
reason = "spot-list read: address held by the fabric while its request is open, answer and data held by the core without a reset until the next read, so also across a core reset, and taken after the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "AHB-Lite: SEQ and NONSEQ transfers are served alike, and no register has writable bits 31 to 28"
