# ============================================================================
# eco.mk : release 1.2, the spot-count ECO on release 1.1
# ============================================================================

# Included by the top-level Makefile, which sets BUILD, FLOW_WORK, FINAL,
# ORFS and ORFS_BACKEND. Release 1.1 stays as its files give it: the patch
# goes to a copy of the sources, and the stage starts from a copy of the
# database that 'make eco' signs off.

ECO_PATCH   = eco/spot_count.patch
ECO_WORK   ?= $(BUILD)/release-1.2
ECO_SRC     = $(ECO_WORK)/src
ECO_VARIANT = spot_count
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/aru/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/aru/$(ECO_VARIANT)
ECO_RTL_COPY = $(ECO_SRC)/rtl/aru_pkg.sv $(filter-out $(ECO_SRC)/rtl/aru_pkg.sv,$(addprefix $(ECO_SRC)/,$(wildcard rtl/*.sv)))
ECO_STAGE_SCRIPTS = eco/cone_patch.py eco/functional_eco.tcl
ECO_FLOW    = $(ORFS_BACKEND) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco-src eco-synth eco-layout FORCE

FORCE:

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The copy is made again only when the patch or a source changes in
# content, so that a fresh checkout with an old build keeps its synthesis
ECO_INPUTS = $(ECO_PATCH) $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*))

$(ECO_WORK)/inputs.sha: FORCE
	@mkdir -p $(ECO_WORK)
	@cat $(ECO_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/patched: $(ECO_WORK)/inputs.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_SRC)/patched

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL with the settings of release 1.1
# ----------------------------------------------------------------------------

$(ECO_RESULTS)/1_synth.v: $(ECO_SRC)/patched
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) ARU_RTL="$(ECO_RTL_COPY)" synth

eco-synth: $(ECO_RESULTS)/1_synth.v

# ----------------------------------------------------------------------------
# Layout: patch, repair rounds where limits need them, names, GDS
# ----------------------------------------------------------------------------

ECO_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ECO_LIBERTY   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach macro,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))"),\
                $(ECO_SRAM_LIBS)/$(macro)_typ_1p20V_25C.lib)

# The start is the database that release 1.1 signs off
$(ECO_RESULTS)/6_released.odb: $(FINAL)/6_final.gds
	mkdir -p $(ECO_RESULTS)
	cp $(FINAL)/6_final.odb $@
	cp $(FINAL)/6_1_fill.sdc $(ECO_RESULTS)/6_released.sdc

$(ECO_RESULTS)/6_functional.odb: $(ECO_RESULTS)/6_released.odb $(ECO_RESULTS)/1_synth.v $(ECO_STAGE_SCRIPTS)
	ARU_ECO_OLD_NETLIST=$(RESULTS)/1_synth.v ARU_ECO_LIBERTY="$(ECO_LIBERTY)" \
	    $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/functional_eco.tcl RUN_LOG_NAME_STEM=6_eco_functional

# The repair rounds of release 1.1, unchanged. A round that finds setup,
# hold and the electrical limits met writes its input again, and the rounds
# stop there. Rounds are named f1 to f3 so that the first, which balances the
# clock tree in release 1.1, leaves the tree of this release as it is.
ECO_ROUNDS_MAX := 3

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_functional.odb $(ECO_SCRIPTS)
	cp $(ECO_RESULTS)/6_functional.odb $(ECO_RESULTS)/6_eco_in.odb
	cp $(ECO_RESULTS)/6_functional.sdc $(ECO_RESULTS)/6_eco_in.sdc
	for round in $$(seq 1 $(ECO_ROUNDS_MAX)); do \
	    if [ $$round -gt 1 ]; then \
	        cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_eco_in.odb && \
	        cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_eco_in.sdc || exit 1; \
	    fi; \
	    ARU_ECO_ROUND=f$$round $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
	        RUN_LOG_NAME_STEM=6_eco_extract_f$$round || exit 1; \
	    ARU_ECO_ROUND=f$$round $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	        RUN_LOG_NAME_STEM=6_eco_f$$round || exit 1; \
	    grep -q 'leaves the database unchanged' $(FLOW_WORK)/logs/ihp-sg13g2/aru/$(ECO_VARIANT)/6_eco_f$$round.log && break; \
	    if [ $$round -eq $(ECO_ROUNDS_MAX) ]; then echo "eco-layout: limits still missed after $$round rounds"; fi; \
	done
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_names.tcl RUN_LOG_NAME_STEM=6_eco_names
	$(ECO_FLOW) do-6_report do-gds

eco-layout: $(ECO_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Own checks and views of release 1.2
# ----------------------------------------------------------------------------

ECO_CHECK_VARS = FLOORPLAN_FINAL_DB=$(ECO_RESULTS)/6_final.odb \
                 XPROP_NETLIST=$(ECO_RESULTS)/6_final.v RESET_NETLIST=$(ECO_RESULTS)/1_synth.v \
                 SCAN_DB=$(ECO_RESULTS)/6_final.odb CLOCK_DB=$(ECO_RESULTS)/6_final.odb \
                 SIGNOFF_RUN=$(BUILD)/signoff/aru-eco CHECKS_WORK=$(ECO_WORK)/checks \
                 VIEWS_DB=$(ECO_RESULTS)/6_final.odb VIEWS_WORK=$(ECO_WORK)/views \
                 VIEWS_SCRATCH=$(ECO_WORK)/views-work VIEWS_CHECK=$(ECO_WORK)/views-check \
                 VIEWS_SPEF_DIR=$(BUILD)/signoff/aru-eco/parasitics

.PHONY: release-1.2-checks
release-1.2-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(ECO_CHECK_VARS)

# The added cells and the registers that they feed, reduced for runs/
.PHONY: eco-picture
eco-picture:
	env VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_PNG=$(ECO_WORK)/eco_cells.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit eco/eco_view.tcl
	convert $(ECO_WORK)/eco_cells.png -resize 600x -colors 16 runs/eco_cells.png

# The unit testbenches on the patched copy, which has its own host testbench
.PHONY: eco-unit
eco-unit: eco-src
	cd $(ECO_SRC) && for test in $(UNIT_TESTS); do python3 tb/unit/$$test.py || exit 1; done
