# ============================================================================
# checks.mk : reset, four-state, scan, clock-tree and current-density checks
# ============================================================================

# Included by the top-level Makefile, which sets BUILD, PLACED and FINAL

CHECKS_WORK ?= $(BUILD)/checks
SIGNOFF_RUN ?= $(BUILD)/signoff/aru

# The final netlist, because scan_out is driven by the chains only after stitching
XPROP_NETLIST ?= $(FINAL)/6_final.v
RESET_NETLIST ?= $(RESULTS)/1_synth.v
SCAN_DB       ?= $(FINAL)/6_final.odb
CLOCK_DB      ?= $(FINAL)/6_final.odb
CLOCK_SDC     ?= constraints/aru_func.sdc
CLOCK_CORNERS ?= slow typ fast
CLOCK_NAMES   ?= core_clk fabric_clk
EM_DB         ?= $(SIGNOFF_RUN)/layout/final.odb
EM_IR         ?= $(SIGNOFF_RUN)/ir
TECH_LEF      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# Parasitics of the sign-off run, one file a corner. Empty, the wires are
# estimated from placement (for a database before routing).
CLOCK_SPEF_DIR ?= $(SIGNOFF_RUN)/parasitics

# The specification's clock-tree limits, at every corner
CLOCK_MAX_INSERTION_NS := 2.7
CLOCK_MAX_SKEW_NS      := 0.6

.PHONY: check-reset check-xprop check-scan check-clock check-em check-reset-bad check-own-bad

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-reset:
	python3 scripts/reset_release/reset_release.py $(RESET_NETLIST) --work $(CHECKS_WORK)/reset

check-xprop:
	python3 scripts/xcheck/xcheck.py $(XPROP_NETLIST) --work $(CHECKS_WORK)/xprop

check-scan:
	python3 scripts/scan_flush/scan_flush.py $(SCAN_DB) --work $(CHECKS_WORK)/scan

# One session a corner; every corner is reported before the target fails.
# Then the core clock trunk, root buffer to branch buffers, must be routed on
# its rule clock_trunk (scripts/clock_trunk.py).
check-clock:
	@mkdir -p $(CHECKS_WORK)/clock
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    log=$(CHECKS_WORK)/clock/$$corner.log; \
	    spef=""; \
	    case $$corner in \
	        slow) name=slow_1p08V_125C ;; \
	        typ)  name=typ_1p20V_25C ;; \
	        fast) name=fast_1p32V_m40C ;; \
	    esac; \
	    [ -z "$(CLOCK_SPEF_DIR)" ] || spef=$(CLOCK_SPEF_DIR)/$$name.spef; \
	    env PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	        CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$$spef \
	        CLOCK_CORNER=$$corner CLOCK_NAMES="$(CLOCK_NAMES)" \
	        CLOCK_MAX_INSERTION_NS=$(CLOCK_MAX_INSERTION_NS) CLOCK_MAX_SKEW_NS=$(CLOCK_MAX_SKEW_NS) \
	        openroad -exit -no_init -threads 2 scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(check-clock|    )' $$log || echo "check-clock FAIL: no result at the $$corner corner, see $$log"; \
	    grep -q '^check-clock PASS' $$log || status=1; \
	done; \
	openroad -exit -no_init -python scripts/clock_trunk.py $(CLOCK_DB) > $(CHECKS_WORK)/clock/trunk.log 2>&1 || status=1; \
	grep -E '^check-clock' $(CHECKS_WORK)/clock/trunk.log \
	    || { echo "check-clock FAIL: trunk: no result, see $(CHECKS_WORK)/clock/trunk.log"; status=1; }; \
	exit $$status

check-em:
	openroad -exit -no_init -python scripts/current_density.py $(EM_DB) $(TECH_LEF) $(EM_IR)

# ----------------------------------------------------------------------------
# Each check fails once on a bad input
# ----------------------------------------------------------------------------

BAD_WORK = $(CHECKS_WORK)/bad

# The frontend gate closed again at the synchronizer's release
check-reset-bad:
	@mkdir -p $(BAD_WORK)/reset
	sed 's/pixel_valid | ~frontend_reset_n/pixel_valid | ~core_reset_n/' rtl/aru.sv > $(BAD_WORK)/reset/aru.sv
	! cmp -s rtl/aru.sv $(BAD_WORK)/reset/aru.sv
	! python3 scripts/reset_release/reset_release.py $(RESET_NETLIST) --work $(BAD_WORK)/reset \
	    --aru $(BAD_WORK)/reset/aru.sv > $(BAD_WORK)/reset.log 2>&1
	grep -q 'frontend stage released at edge 0, not 3' $(BAD_WORK)/reset.log
	@echo "check-reset-bad PASS: check-reset failed on a frontend gate closed at the release"

check-own-bad: check-reset-bad
	@mkdir -p $(BAD_WORK)

	# hresp from a flop that never resets
	! python3 scripts/xcheck/xcheck.py tests/cases/xcheck_unreset_hresp.v --work $(BAD_WORK)/xprop \
	    > $(BAD_WORK)/xprop.log 2>&1
	grep -q 'hresp .* unknown in' $(BAD_WORK)/xprop.log

	# one scan flop with its scan enable tied low
	env SCAN_DB=$(SCAN_DB) SCAN_BAD_DB=$(BAD_WORK)/scan.odb \
	    openroad -exit -no_init tests/cases/scan_enable_cut.tcl > $(BAD_WORK)/scan_cut.log 2>&1
	! python3 scripts/scan_flush/scan_flush.py $(BAD_WORK)/scan.odb --work $(BAD_WORK)/scan \
	    > $(BAD_WORK)/scan.log 2>&1
	grep -q 'check-scan FAIL: chain [0-9]* gave' $(BAD_WORK)/scan.log

	# the placed database, which has no clock tree yet
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock CLOCK_DB=$(PLACED) CLOCK_SPEF_DIR= CLOCK_CORNERS=slow \
	    CHECKS_WORK=$(BAD_WORK) > $(BAD_WORK)/clock.log 2>&1
	grep -q 'check-clock FAIL: core_clk' $(BAD_WORK)/clock.log

	# the final database with the rule taken off one net of the trunk
	openroad -exit -no_init -python scripts/clock_trunk.py $(CLOCK_DB) $(BAD_WORK)/trunk.odb > $(BAD_WORK)/trunk_cut.log 2>&1
	! openroad -exit -no_init -python scripts/clock_trunk.py $(BAD_WORK)/trunk.odb > $(BAD_WORK)/trunk.log 2>&1
	grep -q 'check-clock FAIL: trunk: 1 of [0-9]* trunk nets without rule clock_trunk' $(BAD_WORK)/trunk.log

	# the solver's currents scaled by a thousand
	mkdir -p $(BAD_WORK)/ir
	for file in $(EM_IR)/*.current.csv; do \
	    awk -F, -v OFS=, 'NR > 1 { $$7 = $$7 * 1000 } { print }' $$file > $(BAD_WORK)/ir/$$(basename $$file) || exit 1; \
	done
	! openroad -exit -no_init -python scripts/current_density.py $(EM_DB) $(TECH_LEF) $(BAD_WORK)/ir \
	    > $(BAD_WORK)/em.log 2>&1
	grep -q 'check-em FAIL: worst' $(BAD_WORK)/em.log

	@echo "check-own-bad PASS: each own check failed on its bad input"
