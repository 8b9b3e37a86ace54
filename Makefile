# ============================================================================
# Makefile : build, flow and checks of the aru macro
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export PDK_ROOT

# Runs repeat exactly only at a fixed thread count: four up to placement,
# as in CI, and eight from the clock tree on
NUM_CORES      := 4
BACKEND_CORES  := 8

BUILD     ?= $(CURDIR)/build
FLOW_WORK ?= $(BUILD)/flow
RESULTS    = $(FLOW_WORK)/results/ihp-sg13g2/aru/base
PLACED     = $(RESULTS)/3_place.odb

# The routed database after the repair ECO, which sign-off reads
FINAL      = $(FLOW_WORK)/results/ihp-sg13g2/aru/eco

ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(NUM_CORES) $(FLOW_ARGS)
ORFS_BACKEND = $(subst NUM_CORES=$(NUM_CORES),NUM_CORES=$(BACKEND_CORES),$(ORFS))


.PHONY: synth floorplan place cts route gds eco signoff signoff-current signoff-released pictures place-report check-floorplan check-floorplan-final unit \
        assertions assertions-bad check-floorplan-bad ci-flow ci clean-flow

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts: place
	$(ORFS_BACKEND) cts

route: cts
	$(ORFS_BACKEND) route

gds: route
	$(ORFS_BACKEND) finish

# Repair on the routed database, with its own extraction, in the variant eco
ECO_SCRIPTS = flow/eco_extract.tcl flow/eco.tcl flow/clock_balance.tcl flow/eco_names.tcl

eco: gds
	$(MAKE) --no-print-directory $(FINAL)/6_final.gds

# Each round extracts the previous round's database and repairs it again.
# Runs 19 to 22 took failing setup endpoints from 83 to 7, 17 and 3 in
# rounds two to five, and slew and capacitance pins from 78 to 1.
ECO_ROUNDS := 5

$(FINAL)/6_final.gds: $(RESULTS)/6_final.odb $(ECO_SCRIPTS)
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.odb $(FINAL)/6_eco_in.odb
	cp $(RESULTS)/6_final.sdc $(FINAL)/6_eco_in.sdc
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    if [ $$round -gt 1 ]; then \
	        cp $(FINAL)/6_1_fill.odb $(FINAL)/6_eco_in.odb && cp $(FINAL)/6_1_fill.sdc $(FINAL)/6_eco_in.sdc || exit 1; \
	    fi; \
	    ARU_ECO_ROUND=$$round $(ORFS_BACKEND) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
	        RUN_LOG_NAME_STEM=6_eco_extract_$$round || exit 1; \
	    ARU_ECO_ROUND=$$round $(ORFS_BACKEND) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	        RUN_LOG_NAME_STEM=6_eco_$$round || exit 1; \
	done
	$(ORFS_BACKEND) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_names.tcl RUN_LOG_NAME_STEM=6_eco_names
	$(ORFS_BACKEND) FLOW_VARIANT=eco do-6_report do-gds

# The pictures of runs/: cells coloured by unit on the placed database, and
# the clock nets of the final database without fill, reduced by ImageMagick
pictures:
	env VIEW_DB=$(PLACED) VIEW_KIND=placed VIEW_PNG=$(BUILD)/layout_placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit scripts/layout_views.tcl
	env VIEW_DB=$(FINAL)/6_final.odb VIEW_KIND=routed VIEW_PNG=$(BUILD)/layout_routed.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit scripts/layout_views.tcl
	convert $(BUILD)/layout_placed.png -resize 600x -colors 16 runs/layout_placed.png
	convert $(BUILD)/layout_routed.png -resize 600x -colors 16 runs/layout_routed.png

place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=place_timing

clean-flow:
	rm -rf $(FLOW_WORK)

# ----------------------------------------------------------------------------
# Sign-off: every check of the command, then the project's own checks
# ----------------------------------------------------------------------------

# Every own check runs even when the command or another check fails. Those
# that read the final database alone run beside the command; those that read
# its parasitics (check-clock, the views and their checks) or its IR solver's
# currents (check-em, check-own-bad) run once the command has ended, since it
# writes them while it runs.
OWN_CHECKS_BESIDE = check-floorplan-final check-xprop check-reset check-scan
OWN_CHECKS_AFTER  = check-clock check-em check-own-bad views check-views check-pair check-views-bad

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_ARGS ?=

# make signoff signs off the current design, then every earlier release that
# is still delivered, each from its own commit with its own Makefile and
# sign-off configuration: release 1.1 at commit f403b09 and release 1.3 at
# commit bf0b936. RELEASED= leaves them out.
RELEASED ?= f403b09 bf0b936

signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-current || status=1; \
	for commit in $(RELEASED); do \
	    $(MAKE) --no-print-directory signoff-released RELEASE_COMMIT=$$commit || status=1; \
	done; \
	exit $$status

# A release's files are taken from git into build/released/COMMIT, where its
# own build/ lies. git archive dates every file at the commit, so a second
# run continues from the stages that the first one finished.
RELEASE_COMMIT ?=
RELEASE_DIR     = $(BUILD)/released/$(RELEASE_COMMIT)

signoff-released:
	@test -n "$(RELEASE_COMMIT)" || { echo "signoff-released: RELEASE_COMMIT is not set"; exit 1; }
	@mkdir -p $(RELEASE_DIR)
	git archive --format=tar $(RELEASE_COMMIT) | tar -x -C $(RELEASE_DIR)
	$(MAKE) --no-print-directory -C $(RELEASE_DIR) signoff RELEASED= > $(RELEASE_DIR).log 2>&1; \
	status=$$?; tail -40 $(RELEASE_DIR).log; \
	echo "signoff-released $(RELEASE_COMMIT): exit $$status, log $(RELEASE_DIR).log"; \
	exit $$status

signoff-current: eco
	@mkdir -p $(BUILD)/signoff
	status=0; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_BESIDE) > $(BUILD)/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/aru.toml -j 10 $(SIGNOFF_ARGS) --out build/signoff/aru > $(BUILD)/signoff/aru.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS_AFTER) > $(BUILD)/checks-after.log 2>&1 || status=1; \
	wait $$checks || status=1; \
	cat $(BUILD)/signoff/aru.log $(BUILD)/checks.log $(BUILD)/checks-after.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------

UNIT_TESTS = cluster_tb centroid_tb vote_tb fit_tb chain_check host_check

unit:
	for test in $(UNIT_TESTS); do python3 tb/unit/$$test.py || exit 1; done

# ----------------------------------------------------------------------------
# Bench runs with the assertions bound into the RTL
# ----------------------------------------------------------------------------

assertions:
	python3 tb/assertions.py --work $(BUILD)/assertions

# One copy of the RTL for each assertion, with a fault that it must report
assertions-bad:
	python3 tb/assertions.py --bad --work $(BUILD)/assertions-bad

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

include scripts/checks.mk
include scripts/views.mk

check-floorplan: place
	openroad -exit -no_init -python scripts/check_floorplan.py $(PLACED) flow/config.mk

FLOORPLAN_FINAL_DB ?= $(FINAL)/6_final.odb

check-floorplan-final:
	openroad -exit -no_init -python scripts/check_floorplan.py $(PLACED) flow/config.mk
	openroad -exit -no_init -python scripts/check_floorplan.py $(FLOORPLAN_FINAL_DB) flow/config.mk routed

# A copy of the placed database with HT turned pins up, chain_out_sync moved
# one track off its west partner and a flop dropped into the notch must fail
BAD = $(FLOW_WORK)/floorplan-bad
check-floorplan-bad: place
	mkdir -p $(BAD)
	printf '%s\n' \
	    'read_db $(PLACED)' \
	    'set block [ord::get_db_block]' \
	    'foreach inst [$$block getInsts] {' \
	    '    if {[string match u_vote?u_ht?u_macro [$$inst getName]]} { $$inst setPlacementStatus PLACED; $$inst setOrient MX; $$inst setPlacementStatus FIRM }' \
	    '}' \
	    'foreach bpin [[$$block findBTerm chain_out_sync] getBPins] {' \
	    '    set box [lindex [$$bpin getBoxes] 0]' \
	    '    place_pin -pin_name chain_out_sync -layer Metal3 -pin_size {1.0 0.3} -location [list \' \
	    '        [ord::dbu_to_microns [expr {([$$box xMin] + [$$box xMax]) / 2}]] \' \
	    '        [ord::dbu_to_microns [expr {([$$box yMin] + [$$box yMax]) / 2 + 960}]]]' \
	    '}' \
	    'foreach inst [$$block getInsts] {' \
	    '    if {[string match sg13g2_sdf* [[$$inst getMaster] getName]]} { $$inst setLocation 20000 20000; break }' \
	    '}' \
	    'write_db $(BAD)/3_place.odb' > $(BAD)/damage.tcl
	openroad -exit -no_init $(BAD)/damage.tcl
	! openroad -exit -no_init -python scripts/check_floorplan.py $(BAD)/3_place.odb flow/config.mk \
	    > $(BAD)/check.log 2>&1
	grep -q 'u_vote/u_ht is MX' $(BAD)/check.log
	grep -q 'chain_out_sync is not on the east edge' $(BAD)/check.log
	grep -q 'lie in the notch' $(BAD)/check.log
	@echo "check_floorplan.py rejects the damaged database"

# The flow itself stops on an illegal macro (flow/macros.tcl) and on an
# unconnected supply (flow/check_grid.tcl). These runs stop it on a
# constraint that matches nothing and on an unconstrained endpoint.
ci-flow: place
	for mode in flow func shift; do \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl \
	        RUN_LOG_NAME_STEM=check_$$mode ARU_CHECK_SDC=constraints/aru_$$mode.sdc || exit 1; \
	done

ci:
	signoff run signoff/aru.toml --only lock,design,bench,coverage,mutants -j 12 --out build/signoff-ci-function
	$(MAKE) unit
	$(MAKE) assertions
	$(MAKE) ci-flow
	$(MAKE) check-reset check-reset-bad
	signoff run signoff/aru.toml --early $(PLACED) --out build/signoff-ci-early
	openroad -exit -no_init -python scripts/check_floorplan.py $(PLACED) flow/config.mk
