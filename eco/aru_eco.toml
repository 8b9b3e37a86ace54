# ============================================================================
# aru_eco.toml : sign-off configuration of release 1.2, the spot-count ECO
# ============================================================================

include  = ["signoff/aru.limits.toml", "signoff/aru.common.toml"]
name     = "aru-eco"
design   = "eco/design.json"
patience = 3

# The patched RTL and testbench are the copy that 'make eco-src' writes, the
# netlist is the patched RTL synthesized with the settings of release 1.1,
# and the layout is release 1.1's signed-off database after the ECO stage.
# A check of the stage before its repair rounds can name
# -D database=.../spot_count/6_functional.odb.
[vars]
database = "build/flow/results/ihp-sg13g2/aru/spot_count/6_final.odb"
layout   = "build/flow/results/ihp-sg13g2/aru/spot_count/6_final.gds"

[files]
synth = "build/flow/results/ihp-sg13g2/aru/spot_count/1_synth.v"
odb   = "$database"
gds   = "$layout"

# ----------------------------------------------------------------------------
# What the ECO keeps of release 1.1
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/ihp-sg13g2/aru/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "an all-layer ECO, whose new cones replace these cells of the released cones"

# The cells that eco/functional_eco.tcl removed because they drove only the
# released cones of the 46 changed register inputs (eco_removed.txt of its
# reports, antenna diodes aside): 243 logic cells of synthesis and 11 fanout
# buffers of the repair. Each one is removed for that reason.
except = [
          "_116295_", "_116397_", "_116399_", "_157446_", "_157448_", "_186354_", "_186356_",
          "_186358_", "_186390_", "_186434_", "_186437_", "_186438_", "_186444_", "_186445_",
          "_186486_", "_186489_", "_187338_", "_187339_", "_187347_", "_187348_", "_187352_",
          "_187353_", "_187357_", "_187358_", "_187362_", "_187363_", "_187365_", "_187366_",
          "_187368_", "_187369_", "_187371_", "_187372_", "_187374_", "_187375_", "_187404_",
          "_187405_", "_187415_", "_187420_", "_187422_", "_187425_", "_187427_", "_187428_",
          "_187431_", "_187433_", "_187434_", "_187438_", "_187460_", "_187462_", "_187464_",
          "_187468_", "_187469_", "_187473_", "_187475_", "_187478_", "_187479_", "_187482_",
          "_187483_", "_187486_", "_187489_", "_187491_", "_187494_", "_187495_", "_187500_",
          "_187503_", "_187504_", "_187508_", "_187509_", "_187532_", "_187533_", "_187566_",
          "_187567_", "_187610_", "_187611_", "_187657_", "_187659_", "_187708_", "_187710_",
          "_187752_", "_187754_", "_187759_", "_187765_", "_187770_", "_187774_", "_187777_",
          "_187780_", "_187781_", "_187783_", "_187786_", "_187789_", "_187792_", "_187796_",
          "_187798_", "_187800_", "_187804_", "_187806_", "_187811_", "_187816_", "_187818_",
          "_187823_", "_187825_", "_187829_", "_187832_", "_187834_", "_187836_", "_187840_",
          "_187843_", "_187844_", "_187853_", "_187863_", "_187865_", "_187867_", "_187872_",
          "_187884_", "_187888_", "_187890_", "_187892_", "_187895_", "_187897_", "_187902_",
          "_187906_", "_187909_", "_187915_", "_187918_", "_187920_", "_187922_", "_187924_",
          "_187928_", "_187932_", "_187934_", "_187936_", "_187941_", "_187943_", "_187998_",
          "_188000_", "_188038_", "_188040_", "_188084_", "_188086_", "_188127_", "_188129_",
          "_188135_", "_188139_", "_188141_", "_188143_", "_188146_", "_188151_", "_188153_",
          "_188155_", "_188159_", "_188163_", "_188165_", "_188167_", "_188170_", "_188172_",
          "_188212_", "_188214_", "_188218_", "_188221_", "_188224_", "_188227_", "_188230_",
          "_188232_", "_188234_", "_188237_", "_188242_", "_188244_", "_188245_", "_188247_",
          "_188250_", "_188252_", "_188254_", "_188258_", "_188260_", "_188265_", "_188268_",
          "_188271_", "_188273_", "_188275_", "_188277_", "_188278_", "_188280_", "_188283_",
          "_188288_", "_188292_", "_188294_", "_188298_", "_188300_", "_188302_", "_188305_",
          "_188307_", "_188354_", "_188356_", "_188397_", "_188399_", "_188404_", "_188406_",
          "_188409_", "_188413_", "_188415_", "_188419_", "_188423_", "_188425_", "_188427_",
          "_188430_", "_188433_", "_188436_", "_188438_", "_188440_", "_188443_", "_188444_",
          "_188449_", "_188453_", "_188457_", "_188461_", "_188463_", "_188469_", "_188471_",
          "_188473_", "_188476_", "_188482_", "_188484_", "_188486_", "_188489_", "_188490_",
          "_188493_", "_188495_", "_188497_", "_188502_", "_188504_", "_188506_", "_188507_",
          "_188510_", "_188513_", "_188515_", "_188519_", "_188522_", "_188527_", "_188529_",
          "_188531_", "_188533_", "_188534_", "_188577_", "_188578_", "fanout10196", "fanout10197",
          "fanout10198", "fanout10199", "fanout10200", "fanout10201", "fanout10227", "fanout10228",
          "fanout10229", "fanout10230", "fanout11678"
]

# ----------------------------------------------------------------------------
# Size of the ECO
# ----------------------------------------------------------------------------

# From eco/cone_patch.py on the two synthesized netlists, before any layout:
# 312 cells in the patched cones of the 46 changed register inputs and about
# 38 buffers for the fanout limit, 428 cells of the released netlist that
# only those inputs used, and 1,450 nets that the edit touches. The added
# cells get a tenth more, since the fanout estimate does not see the loads
# that register outputs already have in the database.
[[goal]]
figure = "cells_added"
max    = 385

[[goal]]
figure = "cells_removed"
max    = 428

[[goal]]
figure = "nets_rerouted"
max    = 1450
