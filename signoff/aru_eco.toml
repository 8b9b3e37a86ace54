# ============================================================================
# aru_eco.toml : sign-off configuration of release 1.2, the spot-count ECO
# ============================================================================

include  = ["signoff/aru.limits.toml", "signoff/aru.common.toml"]
name     = "aru-eco"
design   = "eco/design.json"
patience = 3

# The patched RTL and testbench are the copy that 'make eco-src' writes, the
# netlist is the patched RTL synthesized with the settings of release 1.1,
# and the layout is release 1.1's signed-off database after the ECO stage
[files]
synth = "build/flow/results/ihp-sg13g2/aru/spot_count/1_synth.v"
odb   = "build/flow/results/ihp-sg13g2/aru/spot_count/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/aru/spot_count/6_final.gds"

# ----------------------------------------------------------------------------
# What the ECO keeps of release 1.1
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/ihp-sg13g2/aru/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "an all-layer ECO: the cells that the patched cones no longer use are removed"
