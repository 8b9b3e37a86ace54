# ============================================================================
# aru.toml : sign-off configuration of the ARU macro
# ============================================================================

include = ["signoff/aru.limits.toml", "signoff/aru.common.toml"]
design  = "design.json"
patience = 3

# The routed database and GDS after the repair ECO. A proof of the RTL alone
# can name the synthesized database (-D database=.../base/1_synth.odb), and a
# deck run the layout before the ECO.
[vars]
database = "build/flow/results/ihp-sg13g2/aru/eco/6_final.odb"
layout   = "build/flow/results/ihp-sg13g2/aru/eco/6_final.gds"

[files]
synth = "build/flow/results/ihp-sg13g2/aru/base/1_synth.v"
odb   = "$database"
gds   = "$layout"
