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
VIEWS_MODES      ?= func shift
VIEWS_CORNERS    ?= slow typ fast
VIEWS_SDC_CORNER ?= slow
VIEWS_FUNC_SDC   ?= constraints/aru_func.sdc
VIEWS_SHIFT_SDC  ?= constraints/aru_shift.sdc
VIEWS_CELL_LIBS  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_SRAM_LIBS  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
PAIR_NETLIST     ?= tests/cases/aru_pair.v
PAIR_SDC         ?= tests/cases/aru_pair.sdc

# Model comparisons, and the output load and input slew between table points
VIEWS_COMPARISONS ?= sdc twin load slew
VIEWS_MID_LOAD    ?= 0.035
VIEWS_MID_SLEW    ?= 0.05

# The SDC's load on the chain outputs (constraints/aru_interfaces.sdc)
VIEWS_CHAIN_LOAD  ?= 0.010

# Corner and the name of its parasitics from the sign-off run, which is
# also the name of the kit's cell library
VIEWS_CORNER_NAMES := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
views_corner_name = $(patsubst $(1):%,%,$(filter $(1):%,$(VIEWS_CORNER_NAMES)))
views_spef        = $(VIEWS_SPEF_DIR)/$(call views_corner_name,$(1)).spef

# A model is named by mode and corner (aru_shift_fast.lib)
views_mode   = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))
views_sdc    = $(if $(filter func,$(1)),$(VIEWS_FUNC_SDC),$(if $(filter shift,$(1)),$(VIEWS_SHIFT_SDC),\
               $(error views.mk: no constraints for mode $(1))))

VIEWS_LIBS     = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/aru_$(mode)_$(corner).lib))
VIEWS_FUNC_LIB = $(VIEWS_WORK)/aru_func_$(1).lib
VIEWS_RTL      = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
VIEWS_MACROS   = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")
VIEWS_ENV      = env PDK_ROOT=$(PDK_ROOT) VIEWS_DB=$(VIEWS_DB) VIEWS_CELL_LIBS=$(VIEWS_CELL_LIBS) \
                 VIEWS_SRAM_LIBS=$(VIEWS_SRAM_LIBS)
VIEWS_OPENROAD = openroad -exit -no_init -no_splash -threads 2
VIEWS_STA      = sta -no_init -no_splash -exit -threads 2

# Loads and slews of a comparison other than sdc, from the model's own pins
# and table axis: views_points KIND MODE CORNER OUT [VALUE]
views_point_value = $(if $(filter load,$(1)),$(VIEWS_MID_LOAD),$(if $(filter slew,$(1)),$(VIEWS_MID_SLEW)))
views_points      = python3 scripts/views/points.py $(1) $(VIEWS_WORK)/aru_$(2)_$(3).lib \
                    $(VIEWS_CELL_LIBS)/sg13g2_stdcell_$(call views_corner_name,$(3)).lib $(4) \
                    $(if $(5),$(5),$(call views_point_value,$(1)))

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

# One session a mode and corner, with that corner's parasitics only
$(VIEWS_WORK)/aru_%.lib: $(VIEWS_DB) scripts/views/liberty.tcl scripts/views/liberty.py \
                         scripts/views/boundary.tcl scripts/views/corner.tcl constraints/aru_interfaces.sdc
	@mkdir -p $(VIEWS_WORK) $(VIEWS_SCRATCH)
	$(VIEWS_ENV) VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) \
	    VIEWS_SPEF=$(call views_spef,$(call views_corner,$*)) VIEWS_SDC=$(call views_sdc,$(call views_mode,$*)) \
	    VIEWS_SCRATCH=$(VIEWS_SCRATCH) VIEWS_LIB=$@ \
	    $(VIEWS_OPENROAD) scripts/views/liberty.tcl > $(VIEWS_SCRATCH)/aru_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_SCRATCH)/aru_$*.log; exit 1; }
	grep '^liberty.py' $(VIEWS_SCRATCH)/aru_$*.log

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval \
    $(VIEWS_WORK)/aru_$(mode)_$(corner).lib: $(call views_spef,$(corner)) $(call views_sdc,$(mode)))))

$(VIEWS_WORK)/aru_%.sdc: $(VIEWS_DB) constraints/aru_%.sdc constraints/aru_interfaces.sdc scripts/views/sdc.tcl
	@mkdir -p $(VIEWS_WORK) $(VIEWS_SCRATCH)
	$(VIEWS_ENV) VIEWS_CORNER=$(VIEWS_SDC_CORNER) VIEWS_SPEF=$(call views_spef,$(VIEWS_SDC_CORNER)) \
	    VIEWS_SDC=constraints/aru_$*.sdc VIEWS_OUT=$@ \
	    $(VIEWS_OPENROAD) scripts/views/sdc.tcl > $(VIEWS_SCRATCH)/sdc_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_SCRATCH)/sdc_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Models against the routed macro, and the abutted pair
# ----------------------------------------------------------------------------

# Every mode, corner and comparison is reported before the target fails.
# The checks read the views as they are and fail on a missing one. They do
# not depend on them, because make would write a released view again when a
# script is newer than it.
VIEWS_SUMMARY = $(VIEWS_CHECK)/check-views.log

check-views:
	@mkdir -p $(VIEWS_CHECK)
	@status=0; \
	{ echo "check-views: worst error of each comparison, $(VIEWS_DB)"; \
	  echo "    sdc   output loads of the SDC, ideal input edges"; \
	  echo "    twin  chain_out_* at the capacitance of the twin's chain_in_* pin in the model, SDC loads elsewhere"; \
	  echo "    load  $(VIEWS_MID_LOAD) pF on every output"; \
	  echo "    slew  $(VIEWS_MID_SLEW) ns on every input, SDC loads"; \
	  printf '    %-6s %-6s %-6s %-6s %8s  %s\n' mode corner kind result error "worst arc"; } > $(VIEWS_SUMMARY); \
	for entry in $(foreach mode,$(VIEWS_MODES),$(mode):$(call views_sdc,$(mode))); do \
	    mode=$${entry%%:*}; \
	    sdc=$${entry#*:}; \
	    for pair in $(filter $(addsuffix :%,$(VIEWS_CORNERS)),$(VIEWS_CORNER_NAMES)); do \
	        corner=$${pair%%:*}; \
	        lib=$(VIEWS_WORK)/aru_$${mode}_$$corner.lib; \
	        wrapper=$(VIEWS_CHECK)/$${mode}_$${corner}_model.v; \
	        for comparison in $(foreach kind,$(VIEWS_COMPARISONS),$(kind):$(call views_point_value,$(kind))); do \
	            kind=$${comparison%%:*}; \
	            stem=$(VIEWS_CHECK)/$${mode}_$$corner; \
	            label="$$mode $$corner"; \
	            points=; \
	            if [ $$kind != sdc ]; then \
	                stem=$${stem}_$$kind; \
	                label="$$label $$kind"; \
	                points=$$stem.points; \
	            fi; \
	            result=FAIL; \
	            rm -f $$stem.log; \
	            if [ ! -f $$lib ]; then \
	                echo "check-views FAIL $$label: $$lib is missing"; \
	            elif [ -n "$$points" ] && ! python3 scripts/views/points.py $$kind $$lib \
	                    $(VIEWS_CELL_LIBS)/sg13g2_stdcell_$${pair#*:}.lib $$points $${comparison#*:} > $${stem}_points.log 2>&1; then \
	                echo "check-views FAIL $$label: no loads or slews, see $${stem}_points.log"; \
	            elif ! $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$${pair#*:}.spef \
	                    VIEWS_SDC=$$sdc VIEWS_POINTS=$$points VIEWS_ARCS=$${stem}_routed.tsv \
	                    $(VIEWS_OPENROAD) scripts/views/routed.tcl > $${stem}_routed.log 2>&1; then \
	                echo "check-views FAIL $$label: routed session failed, see $${stem}_routed.log"; \
	            elif ! { python3 scripts/views/wrapper.py $$lib $$wrapper > /dev/null \
	                    && env VIEWS_LIB=$$lib VIEWS_WRAPPER=$$wrapper VIEWS_SDC=$$sdc VIEWS_POINTS=$$points \
	                        VIEWS_ARCS=$${stem}_model.tsv $(VIEWS_STA) scripts/views/model.tcl > $${stem}_model.log 2>&1; }; then \
	                echo "check-views FAIL $$label: model session failed, see $${stem}_model.log"; \
	            elif python3 scripts/views/compare.py $$label $${stem}_routed.tsv $${stem}_model.tsv > $$stem.log; then \
	                result=PASS; \
	            fi; \
	            test -z "$$points" || grep -hs '^points.py' $${stem}_points.log; \
	            test ! -f $$stem.log || cat $$stem.log; \
	            worst=$$(sed -n "s/^check-views worst $$label: \(.*\), routed.*/\1/p" $$stem.log 2>/dev/null); \
	            test -n "$$worst" || { result=FAIL; worst="- no result"; }; \
	            test $$result = PASS || status=1; \
	            printf '    %-6s %-6s %-6s %-6s %8s  %s\n' $$mode $$corner $$kind $$result "$${worst%% *}" "$${worst#* }" \
	                >> $(VIEWS_SUMMARY); \
	        done; \
	    done; \
	done; \
	cat $(VIEWS_SUMMARY); \
	exit $$status

# The hop is timed in the functional mode only
check-pair:
	@mkdir -p $(VIEWS_CHECK)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	    env VIEWS_LIB=$(VIEWS_WORK)/aru_func_$$corner.lib PAIR_NETLIST=$(PAIR_NETLIST) PAIR_SDC=$(PAIR_SDC) \
	        PAIR_CORNER=$$corner $(VIEWS_STA) scripts/views/pair.tcl > $(VIEWS_CHECK)/pair_$$corner.log 2>&1 || status=1; \
	    grep '^check-pair' $(VIEWS_CHECK)/pair_$$corner.log \
	        || { echo "check-pair FAIL $$corner: no result, see $(VIEWS_CHECK)/pair_$$corner.log"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Each check fails once on a bad input
# ----------------------------------------------------------------------------

VIEWS_BAD    = $(VIEWS_CHECK)/bad
VIEWS_SAMPLE = $(VIEWS_CHECK)/sample

# Routed arcs of a stem MODE_CORNER or MODE_CORNER_KIND, as check-views
# writes them
views_kind = $(word 3,$(subst _, ,$(1)))

$(VIEWS_CHECK)/%_routed.tsv: $(VIEWS_DB) scripts/views/routed.tcl scripts/views/boundary.tcl scripts/views/corner.tcl \
                             scripts/views/points.tcl scripts/views/points.py
	@mkdir -p $(VIEWS_CHECK)
	$(if $(call views_kind,$*),$(call views_points,$(call views_kind,$*),$(call views_mode,$*),$(call views_corner,$*),\
	    $(VIEWS_CHECK)/$*.points))
	$(VIEWS_ENV) VIEWS_CORNER=$(call views_corner,$*) VIEWS_SPEF=$(call views_spef,$(call views_corner,$*)) \
	    VIEWS_SDC=$(call views_sdc,$(call views_mode,$*)) VIEWS_ARCS=$@ \
	    VIEWS_POINTS=$(if $(call views_kind,$*),$(VIEWS_CHECK)/$*.points) \
	    $(VIEWS_OPENROAD) scripts/views/routed.tcl > $(VIEWS_CHECK)/$*_routed.log 2>&1

# A model's arcs from the model session: views_model_arcs LIB SDC STEM POINTS
define views_model_arcs
	python3 scripts/views/wrapper.py $(1) $(3)_model.v > /dev/null
	env VIEWS_LIB=$(1) VIEWS_WRAPPER=$(3)_model.v VIEWS_SDC=$(2) VIEWS_POINTS=$(4) VIEWS_ARCS=$(3)_model.tsv \
	    $(VIEWS_STA) scripts/views/model.tcl > $(3)_model.log 2>&1
endef

# A model's arcs, then the comparison, which must fail:
# views_bad_model LIB SDC ROUTED STEM MODE CORNER [KIND]
define views_bad_model
	$(call views_model_arcs,$(1),$(2),$(4),$(if $(7),$(VIEWS_CHECK)/$(5)_$(6)_$(7).points))
	! python3 scripts/views/compare.py $(5) $(6) $(7) $(3) $(4)_model.tsv > $(4).log 2>&1
endef

# The same model against the routed arcs at the SDC's loads, which must pass
# because the changed point lies off them: views_sdc_model LIB SDC STEM MODE CORNER
define views_sdc_model
	$(call views_model_arcs,$(1),$(2),$(3),)
	python3 scripts/views/compare.py $(4) $(5) $(VIEWS_CHECK)/$(4)_$(5)_routed.tsv $(3)_model.tsv > $(3).log 2>&1
	grep -q '^check-views PASS $(4) $(5):' $(3).log
endef

# The setup arc of the input port at the pin("...") line of a Liberty file,
# for rising data, every point raised by a tenth of its size and 0.1 ns
VIEWS_RAISE_SETUP = awk -v port='pin("$(1)")' \
    'index($$0, port) { state = 1 } \
     state == 1 && /timing_type : setup_rising/ { state = 2 } \
     state == 2 && /values\(/ { state = 3 } \
     state == 3 && match($$0, /"[^"]*"/) { \
         count = split(substr($$0, RSTART + 1, RLENGTH - 2), values, ", "); text = ""; \
         for (i = 1; i <= count; i++) { value = values[i] + 0; \
             text = text (i > 1 ? ", " : "") sprintf("%.5f", value + 0.1 * (value < 0 ? -value : value) + 0.1) } \
         sub(/"[^"]*"/, "\"" text "\""); if (/\);/) state = 4 } \
     { print }'

# The value at one point of the axis in a delay table of an output, raised
# by 1 ns: VIEWS_RAISE_POINT PORT GROUP POINT
VIEWS_RAISE_POINT = awk -v port='pin("$(1)")' -v group='$(2)(' -v point=$(3) \
    'index($$0, port) { state = 1 } \
     state == 1 && index($$0, group) { state = 2 } \
     state == 2 && /values\(/ { match($$0, /"[^"]*"/); \
         count = split(substr($$0, RSTART + 1, RLENGTH - 2), values, ", "); \
         values[point] = sprintf("%.5f", values[point] + 1.0); text = values[1]; \
         for (i = 2; i <= count; i++) text = text ", " values[i]; \
         sub(/"[^"]*"/, "\"" text "\""); state = 3 } \
     { print }'

check-views-bad: $(VIEWS_CHECK)/func_slow_routed.tsv $(VIEWS_CHECK)/shift_slow_routed.tsv \
                 $(foreach kind,twin load slew,$(VIEWS_CHECK)/func_slow_$(kind)_routed.tsv)
	@mkdir -p $(VIEWS_BAD) $(VIEWS_SAMPLE)

	# functional model, setup of chain_in_valid changed
	$(call VIEWS_RAISE_SETUP,chain_in_valid) $(VIEWS_WORK)/aru_func_slow.lib > $(VIEWS_BAD)/func_slow.lib
	! cmp -s $(VIEWS_WORK)/aru_func_slow.lib $(VIEWS_BAD)/func_slow.lib
	$(call views_bad_model,$(VIEWS_BAD)/func_slow.lib,$(VIEWS_FUNC_SDC),$(VIEWS_CHECK)/func_slow_routed.tsv,$(VIEWS_BAD)/func_slow,func,slow)
	grep -q 'check-views FAIL func slow: setup chain_in_valid core_clk rise: model' $(VIEWS_BAD)/func_slow.log

	# shift model, recovery of core_rst_n through the test_mode bypass changed
	$(call VIEWS_RAISE_SETUP,core_rst_n) $(VIEWS_WORK)/aru_shift_slow.lib > $(VIEWS_BAD)/shift_slow.lib
	! cmp -s $(VIEWS_WORK)/aru_shift_slow.lib $(VIEWS_BAD)/shift_slow.lib
	$(call views_bad_model,$(VIEWS_BAD)/shift_slow.lib,$(VIEWS_SHIFT_SDC),$(VIEWS_CHECK)/shift_slow_routed.tsv,$(VIEWS_BAD)/shift_slow,shift,slow)
	grep -q 'check-views FAIL shift slow: setup core_rst_n core_clk rise: model' $(VIEWS_BAD)/shift_slow.log

	# shift model without the hold arc of scan_in[0]
	awk 'index($$0, "pin(\"scan_in[0]\")") { inside = 1 } \
	     inside && /timing\(\) \{/ { held = $$0; depth = 1; next } \
	     depth > 0 { held = held "\n" $$0; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	         if (depth == 0 && held ~ /hold_rising/) inside = 0; else if (depth == 0) print held; next } \
	     { print }' $(VIEWS_WORK)/aru_shift_slow.lib > $(VIEWS_BAD)/shift_slow_hold.lib
	! cmp -s $(VIEWS_WORK)/aru_shift_slow.lib $(VIEWS_BAD)/shift_slow_hold.lib
	$(call views_bad_model,$(VIEWS_BAD)/shift_slow_hold.lib,$(VIEWS_SHIFT_SDC),$(VIEWS_CHECK)/shift_slow_routed.tsv,$(VIEWS_BAD)/shift_slow_hold,shift,slow)
	grep -q 'check-views FAIL shift slow: hold scan_in\[0\] core_clk rise is in the routed macro but not in the model' \
	    $(VIEWS_BAD)/shift_slow_hold.log

	# functional model, chain_out_valid at the point of the load axis next to
	# the twin's pin capacitance raised, on the side away from the SDC's load
	# (twin_point.py), so that the twin comparison fails and the sdc one passes
	point=$$(python3 scripts/views/twin_point.py $(VIEWS_WORK)/aru_func_slow.lib \
	    $(VIEWS_CHECK)/func_slow_twin.points chain_out_valid $(VIEWS_CHAIN_LOAD)) || { echo "$$point"; exit 1; }; \
	$(call VIEWS_RAISE_POINT,chain_out_valid,cell_rise,$$point) $(VIEWS_WORK)/aru_func_slow.lib > $(VIEWS_BAD)/func_slow_twin.lib
	! cmp -s $(VIEWS_WORK)/aru_func_slow.lib $(VIEWS_BAD)/func_slow_twin.lib
	$(call views_sdc_model,$(VIEWS_BAD)/func_slow_twin.lib,$(VIEWS_FUNC_SDC),$(VIEWS_BAD)/func_slow_twin_sdc,func,slow)
	$(call views_bad_model,$(VIEWS_BAD)/func_slow_twin.lib,$(VIEWS_FUNC_SDC),$(VIEWS_CHECK)/func_slow_twin_routed.tsv,$(VIEWS_BAD)/func_slow_twin,func,slow,twin)
	grep -q 'check-views FAIL func slow twin: clock_to_output_max chain_out_valid core_clk rise: model' $(VIEWS_BAD)/func_slow_twin.log

	# functional model, hrdata[0] at the 0.020 pF point raised: the mid load
	# lies between 0.020 and 0.050 pF, the SDC's load on the point above
	$(call VIEWS_RAISE_POINT,hrdata[0],cell_fall,4) $(VIEWS_WORK)/aru_func_slow.lib > $(VIEWS_BAD)/func_slow_load.lib
	! cmp -s $(VIEWS_WORK)/aru_func_slow.lib $(VIEWS_BAD)/func_slow_load.lib
	$(call views_sdc_model,$(VIEWS_BAD)/func_slow_load.lib,$(VIEWS_FUNC_SDC),$(VIEWS_BAD)/func_slow_load_sdc,func,slow)
	$(call views_bad_model,$(VIEWS_BAD)/func_slow_load.lib,$(VIEWS_FUNC_SDC),$(VIEWS_CHECK)/func_slow_load_routed.tsv,$(VIEWS_BAD)/func_slow_load,func,slow,load)
	grep -q 'check-views FAIL func slow load: clock_to_output_max hrdata\[0\] fabric_clk fall: model' $(VIEWS_BAD)/func_slow_load.log

	# functional model with the changed setup of chain_in_valid, at the slew
	$(call views_bad_model,$(VIEWS_BAD)/func_slow.lib,$(VIEWS_FUNC_SDC),$(VIEWS_CHECK)/func_slow_slew_routed.tsv,$(VIEWS_BAD)/func_slow_slew,func,slow,slew)
	grep -q 'check-views FAIL func slow slew: setup chain_in_valid core_clk rise: model' $(VIEWS_BAD)/func_slow_slew.log

	# a load on a point of the model's axis and a slew on a point of the kit's
	! $(call views_points,load,func,slow,$(VIEWS_BAD)/on_point.points,0.050) > $(VIEWS_BAD)/load_on_point.log 2>&1
	grep -q 'points.py FAIL: a load of 0.05 pF lies on a point' $(VIEWS_BAD)/load_on_point.log
	! $(call views_points,slew,func,slow,$(VIEWS_BAD)/on_point.points,0.0966) > $(VIEWS_BAD)/slew_on_point.log 2>&1
	grep -q 'points.py FAIL: a slew of 0.0966 ns lies on a point' $(VIEWS_BAD)/slew_on_point.log

	# sample netlist with port-to-port paths: its model passes, and fails
	# with the arc from through_in to through_out changed
	env PDK_ROOT=$(PDK_ROOT) VIEWS_SAMPLE=tests/cases/views_sample.v VIEWS_CELL_LIBS=$(VIEWS_CELL_LIBS) \
	    VIEWS_DB=$(VIEWS_SAMPLE)/sample.odb VIEWS_SPEF=$(VIEWS_SAMPLE)/sample.spef \
	    $(VIEWS_OPENROAD) scripts/views/sample.tcl > $(VIEWS_SAMPLE)/sample.log 2>&1
	env PDK_ROOT=$(PDK_ROOT) VIEWS_DB=$(VIEWS_SAMPLE)/sample.odb VIEWS_CELL_LIBS=$(VIEWS_CELL_LIBS) \
	    VIEWS_SRAM_LIBS=$(VIEWS_SRAM_LIBS) VIEWS_CORNER=slow VIEWS_SPEF=$(VIEWS_SAMPLE)/sample.spef \
	    VIEWS_SDC=tests/cases/views_sample.sdc VIEWS_MODE=sample VIEWS_SCRATCH=$(VIEWS_SAMPLE) \
	    VIEWS_LIB=$(VIEWS_SAMPLE)/sample.lib VIEWS_ARCS=$(VIEWS_SAMPLE)/routed.tsv \
	    sh -c '$(VIEWS_OPENROAD) scripts/views/liberty.tcl > $(VIEWS_SAMPLE)/liberty.log 2>&1 && \
	           $(VIEWS_OPENROAD) scripts/views/routed.tcl > $(VIEWS_SAMPLE)/routed.log 2>&1'
	python3 scripts/views/wrapper.py $(VIEWS_SAMPLE)/sample.lib $(VIEWS_SAMPLE)/model.v > /dev/null
	env VIEWS_LIB=$(VIEWS_SAMPLE)/sample.lib VIEWS_WRAPPER=$(VIEWS_SAMPLE)/model.v VIEWS_SDC=tests/cases/views_sample.sdc \
	    VIEWS_ARCS=$(VIEWS_SAMPLE)/model.tsv $(VIEWS_STA) scripts/views/model.tcl > $(VIEWS_SAMPLE)/model.log 2>&1
	python3 scripts/views/compare.py sample slow $(VIEWS_SAMPLE)/routed.tsv $(VIEWS_SAMPLE)/model.tsv \
	    > $(VIEWS_SAMPLE)/sample.log
	grep -q '^check-views PASS sample slow' $(VIEWS_SAMPLE)/sample.log
	grep -q 'combinational_max 6' $(VIEWS_SAMPLE)/sample.log
	awk 'index($$0, "pin(\"through_out\")") { state = 1 } \
	     state == 1 && /related_pin : "through_in"/ { state = 2 } \
	     state == 2 && /values\(/ { gsub(/[0-9]+\.[0-9]+/, "9.00000"); state = 3 } \
	     { print }' $(VIEWS_SAMPLE)/sample.lib > $(VIEWS_SAMPLE)/bad.lib
	! cmp -s $(VIEWS_SAMPLE)/sample.lib $(VIEWS_SAMPLE)/bad.lib
	$(call views_bad_model,$(VIEWS_SAMPLE)/bad.lib,tests/cases/views_sample.sdc,$(VIEWS_SAMPLE)/routed.tsv,$(VIEWS_SAMPLE)/bad,sample,slow)
	grep -q 'check-views FAIL sample slow: combinational_max through_in through_out rise: model' $(VIEWS_SAMPLE)/bad.log

	# the pair's clock at 1 ns
	sed 's/-period 8.333/-period 1.0/' $(PAIR_SDC) > $(VIEWS_BAD)/aru_pair.sdc
	! cmp -s $(PAIR_SDC) $(VIEWS_BAD)/aru_pair.sdc
	! env VIEWS_LIB=$(VIEWS_WORK)/aru_func_slow.lib PAIR_NETLIST=$(PAIR_NETLIST) PAIR_SDC=$(VIEWS_BAD)/aru_pair.sdc \
	    PAIR_CORNER=slow $(VIEWS_STA) scripts/views/pair.tcl > $(VIEWS_BAD)/pair.log 2>&1
	grep -q 'check-pair FAIL slow: setup slack' $(VIEWS_BAD)/pair.log

	@echo "check-views-bad PASS: check-views failed on a changed functional arc, a changed shift arc, a missing"
	@echo "    shift arc, a changed port-to-port arc, a table point changed under the twin load and under the"
	@echo "    mid load, a changed arc at the slew, and a load and a slew on table points, and check-pair on"
	@echo "    a clock of 1 ns"
