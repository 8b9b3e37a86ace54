# ============================================================================
# aru.toml : sign-off configuration of the ARU macro
# ============================================================================

include = "signoff/aru.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/aru/base/1_synth.v"
odb   = "build/flow/results/ihp-sg13g2/aru/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/aru/base/6_final.gds"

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
