# ============================================================================
# config.mk : OpenROAD-flow-scripts settings for the aru macro
# ============================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = aru
export DESIGN_NICKNAME = aru

export ARU_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export ARU_FLOW := $(ARU_ROOT)/flow
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIB   = $(PLATFORM_DIR)/lib

# The kit's SRAMs, all with their views from the kit itself because the
# platform folder lacks the 256x32 and the two-port 512x32
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_256x64_c2_bm_bist \
        RM_IHPSG13_1P_512x64_c2_bm_bist \
        RM_IHPSG13_2P_512x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# The kit characterizes its SRAMs fast at -55 C and its cells fast at -40 C.
# The fast corner takes both as they are, so its SRAM arcs stand 15 C colder.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

ARU_RTL ?= $(ARU_ROOT)/rtl/aru_pkg.sv $(filter-out %/aru_pkg.sv,$(wildcard $(ARU_ROOT)/rtl/*.sv))

# MAX_STARS is set in rtl/aru_pkg.sv, so the RTL and its bench see one size
export VERILOG_FILES      = $(ARU_RTL)
export SYNTH_HDL_FRONTEND = slang

# Register arrays stay registers. As inferred memories, Yosys widened the
# sorted list, the fit matrix and the scan tables into fewer, wider words,
# whose flops no longer carry the RTL's names, and the proof against the
# RTL could not pair 2,000 of them.
export SYNTH_SLANG_ARGS   = --no-implicit-memories
export SDC_FILE           = $(ARU_ROOT)/constraints/aru_flow.sdc

# ABC's area script maps to faster logic on this kit than its delay script
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
export POST_SYNTH_TCL     = $(ARU_FLOW)/post_synth.tcl

# ----------------------------------------------------------------------------
# Floorplan, macros, pins and grid
# ----------------------------------------------------------------------------

# Box height of the L from RTL freeze (53% starting utilization). The
# placed design of the pipelined merge fills 72.4% of the L (CI placement of
# commit 8b58137) and run 44 routed it without overflow or violation, and
# check_floorplan.py holds the placed figure between the two values.
export ARU_BOX_HEIGHT        = 1598.94
export ARU_UTILIZATION       = 0.53
export ARU_UTILIZATION_MAX   = 0.74
export PRE_FLOORPLAN_TCL   = $(ARU_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL  = $(ARU_FLOW)/scan_replace.tcl
export IO_CONSTRAINTS      = $(ARU_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(ARU_FLOW)/macros.tcl
export PDN_TCL             = $(ARU_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(ARU_FLOW)/check_grid.tcl
export MAKE_TRACKS         = $(ARU_FLOW)/tracks.tcl
export FASTROUTE_TCL       = $(ARU_FLOW)/fastroute.tcl
export MACRO_PLACE_HALO    = 20 20

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export ARU_SCAN_CHAINS        = 8
export POST_GLOBAL_PLACE_TCL  = $(ARU_FLOW)/post_global_place.tcl

# Clock gate copies after global placement: at most 8 registers (the kit's
# fanout limit) within 100 um, the reach of the gate cell's weak output
export ARU_GATE_LEAF_SIZE     = 8
export ARU_GATE_LEAF_EXTENT   = 100
export POST_DETAIL_PLACE_TCL  = $(ARU_FLOW)/post_place.tcl

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

# Signals stay on Metal1 to Metal5, TopMetal1 carries the grid
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export ARU_SDC = $(SDC_FILE)
include $(ARU_FLOW)/backend.mk
