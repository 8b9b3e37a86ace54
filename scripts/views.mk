# ============================================================================
# views.mk : hand-off views and the checks of the models
# ============================================================================

# Included by the top-level Makefile, which sets BUILD, FINAL, FLOW_HOME
# and PDK_ROOT

VIEWS_WORK       ?= $(BUILD)/views
VIEWS_SCRATCH    ?= $(BUILD)/views-work
VIEWS_CHECK      ?= $(BUILD)/views-check
VIEWS_DB         ?= $(FINAL)/6_final.odb
VIEWS_SPEF_DIR   ?= $(BUILD)/signoff/aru/parasitics
VIEWS_CORNERS    ?= slow typ fast
VIEWS_SDC_CORNER ?= slow
VIEWS_FUNC_SDC   ?= constraints/aru_func.sdc
VIEWS_CELL_LIBS  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_SRAM_LIBS  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
PAIR_NETLIST     ?= tests/cases/aru_pair.v
PAIR_SDC         ?= tests/cases/aru_pair.sdc

# Corner and the name of its parasitics from the sign-off run
VIEWS_CORNER_NAMES := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
views_spef = $(VIEWS_SPEF_DIR)/$(patsubst $(1):%,%,$(filter $(1):%,$(VIEWS_CORNER_NAMES))).spef

VIEWS_LIBS     = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/aru_$(corner).lib)
VIEWS_RTL      = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
VIEWS_MACROS   = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")
VIEWS_ENV      = env PDK_ROOT=$(PDK_ROOT) VIEWS_DB=$(VIEWS_DB) VIEWS_CELL_LIBS=$(VIEWS_CELL_LIBS) \
                 VIEWS_SRAM_LIBS=$(VIEWS_SRAM_LIBS)
VIEWS_OPENROAD = openroad -exit -no_init -no_splash -threads 2
VIEWS_STA      = sta -no_init -no_splash -exit -threads 2

.PHONY: views check-views check-pair check-views-bad

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The views' ports against the RTL top's, read with the kit's cells and
# SRAMs as black boxes
views: $(VIEWS_WORK)/aru.lef $(VIEWS_LIBS) $(VIEWS_WORK)/aru_func.sdc $(VIEWS_WORK)/aru_shift.sdc
	$(foreach corner,$(VIEWS_CORNERS),cp $(call views_spef,$(corner)) $(VIEWS_WORK)/aru_$(corner).spef &&) true
	yosys -q -p "read_liberty -lib $(VIEWS_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    $(foreach macro,$(VIEWS_MACROS),read_liberty -lib $(VIEWS_SRAM_LIBS)/$(macro)_typ_1p20V_25C.lib;) \
	    read_slang $(VIEWS_RTL) --top aru; tee -q -o $(VIEWS_SCRATCH)/rtl_ports.txt portlist aru"
	python3 scripts/views/ports.py $(VIEWS_SCRATCH)/rtl_ports.txt $(VIEWS_LIBS) \
	    $(VIEWS_WORK)/aru.lef $(VIEWS_WORK)/aru.v $(VIEWS_WORK)/aru_pins.csv
	@echo "views: written to $(VIEWS_WORK)"

# The abstract's session writes the netlist and the pin order too
$(VIEWS_WORK)/aru.lef: $(VIEWS_DB) scripts/views/abstract.py
	@mkdir -p $(VIEWS_WORK) $(VIEWS_SCRATCH)
	$(VIEWS_OPENROAD) -python scripts/views/abstract.py $(VIEWS_DB) $(VIEWS_WORK) > $(VIEWS_SCRATCH)/abstract.log 2>&1 \
	    || { tail -20 $(VIEWS_SCRATCH)/abstract.log; exit 1; }
	grep '^abstract.py' $(VIEWS_SCRATCH)/abstract.log

# One session a corner, with that corner's parasitics only
$(VIEWS_WORK)/aru_%.lib: $(VIEWS_DB) scripts/views/liberty.tcl scripts/views/liberty.py \
                         scripts/views/boundary.tcl scripts/views/corner.tcl
	@mkdir -p $(VIEWS_WORK) $(VIEWS_SCRATCH)
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_SPEF=$(call views_spef,$*) VIEWS_SDC=$(VIEWS_FUNC_SDC) \
	    VIEWS_SCRATCH=$(VIEWS_SCRATCH) VIEWS_LIB=$@ \
	    $(VIEWS_OPENROAD) scripts/views/liberty.tcl > $(VIEWS_SCRATCH)/aru_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_SCRATCH)/aru_$*.log; exit 1; }
	grep '^liberty.py' $(VIEWS_SCRATCH)/aru_$*.log

$(foreach corner,$(VIEWS_CORNERS),$(eval $(VIEWS_WORK)/aru_$(corner).lib: $(call views_spef,$(corner))))

$(VIEWS_WORK)/aru_%.sdc: $(VIEWS_DB) constraints/aru_%.sdc constraints/aru_interfaces.sdc scripts/views/sdc.tcl
	@mkdir -p $(VIEWS_WORK) $(VIEWS_SCRATCH)
	$(VIEWS_ENV) VIEWS_CORNER=$(VIEWS_SDC_CORNER) VIEWS_SPEF=$(call views_spef,$(VIEWS_SDC_CORNER)) \
	    VIEWS_SDC=constraints/aru_$*.sdc VIEWS_OUT=$@ \
	    $(VIEWS_OPENROAD) scripts/views/sdc.tcl > $(VIEWS_SCRATCH)/sdc_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_SCRATCH)/sdc_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Models against the routed macro, and the abutted pair
# ----------------------------------------------------------------------------

# Every corner is reported before the target fails
check-views: $(VIEWS_LIBS)
	@mkdir -p $(VIEWS_CHECK)
	@status=0; \
	for pair in $(filter $(addsuffix :%,$(VIEWS_CORNERS)),$(VIEWS_CORNER_NAMES)); do \
	    corner=$${pair%%:*}; \
	    stem=$(VIEWS_CHECK)/$$corner; \
	    $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$${pair#*:}.spef \
	        VIEWS_SDC=$(VIEWS_FUNC_SDC) VIEWS_ARCS=$${stem}_routed.tsv \
	        $(VIEWS_OPENROAD) scripts/views/routed.tcl > $${stem}_routed.log 2>&1 \
	        || { echo "check-views FAIL $$corner: routed session failed, see $${stem}_routed.log"; status=1; continue; }; \
	    python3 scripts/views/wrapper.py $(VIEWS_WORK)/aru_$$corner.lib $${stem}_model.v > /dev/null \
	        && env VIEWS_LIB=$(VIEWS_WORK)/aru_$$corner.lib VIEWS_WRAPPER=$${stem}_model.v \
	            VIEWS_SDC=$(VIEWS_FUNC_SDC) VIEWS_ARCS=$${stem}_model.tsv \
	            $(VIEWS_STA) scripts/views/model.tcl > $${stem}_model.log 2>&1 \
	        || { echo "check-views FAIL $$corner: model session failed, see $${stem}_model.log"; status=1; continue; }; \
	    python3 scripts/views/compare.py $$corner $${stem}_routed.tsv $${stem}_model.tsv > $${stem}.log; \
	    result=$$?; \
	    cat $${stem}.log; \
	    test $$result -eq 0 || status=1; \
	done; \
	exit $$status

check-pair: $(VIEWS_LIBS)
	@mkdir -p $(VIEWS_CHECK)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	    env VIEWS_LIB=$(VIEWS_WORK)/aru_$$corner.lib PAIR_NETLIST=$(PAIR_NETLIST) PAIR_SDC=$(PAIR_SDC) \
	        PAIR_CORNER=$$corner $(VIEWS_STA) scripts/views/pair.tcl > $(VIEWS_CHECK)/pair_$$corner.log 2>&1 || status=1; \
	    grep '^check-pair' $(VIEWS_CHECK)/pair_$$corner.log \
	        || { echo "check-pair FAIL $$corner: no result, see $(VIEWS_CHECK)/pair_$$corner.log"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Each check fails once on a bad input
# ----------------------------------------------------------------------------

VIEWS_BAD = $(VIEWS_CHECK)/bad

$(VIEWS_CHECK)/slow_routed.tsv: $(VIEWS_DB)
	@mkdir -p $(VIEWS_CHECK)
	$(VIEWS_ENV) VIEWS_CORNER=slow VIEWS_SPEF=$(call views_spef,slow) VIEWS_SDC=$(VIEWS_FUNC_SDC) VIEWS_ARCS=$@ \
	    $(VIEWS_OPENROAD) scripts/views/routed.tcl > $(VIEWS_CHECK)/slow_routed.log 2>&1

check-views-bad: $(VIEWS_WORK)/aru_slow.lib $(VIEWS_CHECK)/slow_routed.tsv
	@mkdir -p $(VIEWS_BAD)

	# the setup arc of chain_in_valid at the slow corner scaled by 1.1
	awk 'index($$0, "pin(\"chain_in_valid\")") { state = 1 } \
	     state == 1 && /timing_type : setup_rising/ { state = 2 } \
	     state == 2 && /values\(/ { match($$0, /"[^"]*"/); \
	         value = substr($$0, RSTART + 1, RLENGTH - 2); \
	         sub(/"[^"]*"/, sprintf("\"%.5f\"", value * 1.1)); state = 3 } \
	     { print }' $(VIEWS_WORK)/aru_slow.lib > $(VIEWS_BAD)/aru_slow.lib
	! cmp -s $(VIEWS_WORK)/aru_slow.lib $(VIEWS_BAD)/aru_slow.lib
	python3 scripts/views/wrapper.py $(VIEWS_BAD)/aru_slow.lib $(VIEWS_BAD)/aru_model.v > /dev/null
	env VIEWS_LIB=$(VIEWS_BAD)/aru_slow.lib VIEWS_WRAPPER=$(VIEWS_BAD)/aru_model.v VIEWS_SDC=$(VIEWS_FUNC_SDC) \
	    VIEWS_ARCS=$(VIEWS_BAD)/slow_model.tsv $(VIEWS_STA) scripts/views/model.tcl > $(VIEWS_BAD)/model.log 2>&1
	! python3 scripts/views/compare.py slow $(VIEWS_CHECK)/slow_routed.tsv $(VIEWS_BAD)/slow_model.tsv \
	    > $(VIEWS_BAD)/views.log 2>&1
	grep -q 'check-views FAIL slow: setup chain_in_valid core_clk rise' $(VIEWS_BAD)/views.log

	# the pair's clock at 1 ns
	sed 's/-period 8.333/-period 1.0/' $(PAIR_SDC) > $(VIEWS_BAD)/aru_pair.sdc
	! cmp -s $(PAIR_SDC) $(VIEWS_BAD)/aru_pair.sdc
	! env VIEWS_LIB=$(VIEWS_WORK)/aru_slow.lib PAIR_NETLIST=$(PAIR_NETLIST) PAIR_SDC=$(VIEWS_BAD)/aru_pair.sdc \
	    PAIR_CORNER=slow $(VIEWS_STA) scripts/views/pair.tcl > $(VIEWS_BAD)/pair.log 2>&1
	grep -q 'check-pair FAIL slow: setup slack' $(VIEWS_BAD)/pair.log

	@echo "check-views-bad PASS: check-views and check-pair failed on their bad inputs"
