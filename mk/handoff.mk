# Hand-off views of the routed level: GDS, abstract LEF, netlist, SPEF and SDC,
# and Liberty timing models written one corner and mode to a session
HANDOFF          ?= $(BUILD)/handoff
HANDOFF_ODB      ?= $(RESULTS)/6_final.odb
HANDOFF_GDS      ?= $(RESULTS)/6_final.gds
# Name of the flow run that made the database, for the manifest and the reports.
# Without one, the database's own hash names it. make handoff keeps the name in
# its folder, and the targets that read the folder take it from there.
HANDOFF_RUN_NAME ?=
HANDOFF_LABEL = $(or $(HANDOFF_RUN_NAME),database $(shell sha256sum $(HANDOFF_ODB) | cut -c1-16))
HANDOFF_NAMED = $(shell cat $(HANDOFF)/run_name 2>/dev/null)
TYPICAL_LIBS := $(foreach vt,L R SL,$(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz) \
	$(foreach macro,$(MACROS),$(KIT_LIB)/$(macro).lib)
HANDOFF_LIBS_slow    := $(SLOW_LIBS)
HANDOFF_LIBS_typical := $(TYPICAL_LIBS)
HANDOFF_LIBS_fast    := $(FAST_LIBS)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_THREADS ?= 2
HANDOFF_RUN := ODB=$(HANDOFF_ODB) OUT=$(HANDOFF) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(HANDOFF_THREADS)

# $(1) log name, $(2) command
define handoff_step
	@start=$$(date +%s); \
	{ $(2); } > $(HANDOFF)/logs/$(1).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1).log; echo "handoff: $(1) failed"; exit 1; }; \
	echo "handoff: $(1) $$(( $$(date +%s) - start )) s"

endef

.PHONY: handoff-named handoff handoff-check handoff-check-fails handoff-shift handoff-shift-fails handoff-phy handoff-lanes \
	handoff-lanes-fails lane-report
handoff: views
	@for input in $(HANDOFF_ODB) $(HANDOFF_GDS); do \
		test -f $$input || { echo "handoff: $$input is missing"; exit 1; }; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	echo "$(HANDOFF_LABEL)" > $(HANDOFF)/run_name
	cp $(HANDOFF_GDS) $(HANDOFF)/mrc.gds
	cp constraints/func.sdc constraints/shift.sdc constraints/shift_flat.sdc constraints/scan_ports.sdc $(HANDOFF)/
	$(call handoff_step,abstract_netlist,$(HANDOFF_RUN) flow/handoff.tcl)
	$(call handoff_step,spef,$(HANDOFF_RUN) flow/handoff_spef.tcl)
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_step,model_$(mode)_$(corner),\
		CORNER=$(corner) MODE=$(mode) LIB_FILES="$(HANDOFF_LIBS_$(corner))" RAW=$(HANDOFF)/logs/mrc_$(mode)_$(corner).raw.lib \
		$(HANDOFF_RUN) flow/handoff_model.tcl && \
		$(PYTHON) scripts/handoff_model_arcs.py --raw $(HANDOFF)/logs/mrc_$(mode)_$(corner).raw.lib \
			--out $(HANDOFF)/mrc_$(mode)_$(corner).lib --source "$(HANDOFF_ODB) of run $$(cat $(HANDOFF)/run_name)")))
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --odb $(HANDOFF_ODB) --gds $(HANDOFF_GDS) --run "$$(cat $(HANDOFF)/run_name)"

# Each model against the block's own port timing at its corner and mode: setup and
# hold exactly, clock-to-output at 5 fF within the tolerance, every port present
HANDOFF_CHECK     ?= $(BUILD)/handoff_check
# The writer leaves out what a load adds along the block's own net, 13 ps at most
# on the unbuffered scan outputs in run r13.
HANDOFF_TOLERANCE := 15

# $(1) mode, $(2) corner
define handoff_block_timing
	ODB=$(HANDOFF_ODB) SPEF=$(HANDOFF)/mrc_$(2).spef MODE=$(1) LIB_FILES="$(HANDOFF_LIBS_$(2))" FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_check_block.tcl > $(HANDOFF_CHECK)/block_$(1)_$(2).txt 2>&1
endef

define handoff_check_one
	@$(call handoff_block_timing,$(1),$(2)) || { tail -5 $(HANDOFF_CHECK)/block_$(1)_$(2).txt; \
		echo "handoff-check: block timing $(1) $(2) failed"; echo 1 > $(HANDOFF_CHECK)/status; }
	@$(PYTHON) scripts/handoff_check.py --block $(HANDOFF_CHECK)/block_$(1)_$(2).txt \
		--model $(HANDOFF)/mrc_$(1)_$(2).lib --tolerance $(HANDOFF_TOLERANCE) > $(HANDOFF_CHECK)/check_$(1)_$(2).log 2>&1 \
		|| echo 1 > $(HANDOFF_CHECK)/status; \
	grep -m 20 '^FAIL' $(HANDOFF_CHECK)/check_$(1)_$(2).log; tail -1 $(HANDOFF_CHECK)/check_$(1)_$(2).log

endef

handoff-check:
	@mkdir -p $(HANDOFF_CHECK) && echo 0 > $(HANDOFF_CHECK)/status
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_check_one,$(mode),$(corner))))
	@test "$$(cat $(HANDOFF_CHECK)/status)" = 0 || { echo "handoff-check: failed"; exit 1; }
	@echo "handoff-check: every model agrees with the block"

# The check must reject a model that lacks a port
handoff-check-fails:
	@mkdir -p $(HANDOFF_CHECK)
	@test -f $(HANDOFF_CHECK)/block_func_slow.txt || $(call handoff_block_timing,func,slow) || \
		{ tail -5 $(HANDOFF_CHECK)/block_func_slow.txt; echo "handoff-check-fails: block timing failed"; exit 1; }
	@sed -f tests/cases/handoff_model_no_upd_valid2.sed $(HANDOFF)/mrc_func_slow.lib > $(HANDOFF_CHECK)/bad_model.lib
	@$(PYTHON) scripts/handoff_check.py --block $(HANDOFF_CHECK)/block_func_slow.txt --model $(HANDOFF_CHECK)/bad_model.lib \
		--tolerance $(HANDOFF_TOLERANCE) > $(HANDOFF_CHECK)/bad_model.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL upd_valid2: missing from the model' $(HANDOFF_CHECK)/bad_model.log; then \
		echo "handoff-check-fails: the model without upd_valid2 was rejected"; \
	else cat $(HANDOFF_CHECK)/bad_model.log; echo "handoff-check-fails: expected exit 1 naming upd_valid2, got $$status"; exit 1; fi

# Chain inputs timed in shift from the hand-off's flat shift constraints with the
# kit's Liberty: every scan input of the stitch report needs a setup check at SS and
# a hold check at FF, one corner a session
HANDOFF_SHIFT          ?= $(BUILD)/handoff_shift
HANDOFF_SHIFT_ODB      ?= $(HANDOFF_ODB)
HANDOFF_SHIFT_SDC      ?= constraints/shift_flat.sdc
# Empty for the placement estimate, on a database without routes
HANDOFF_SHIFT_SPEF_DIR ?= $(HANDOFF)
# The tree stage orders the chains again (flow/scan_order.tcl)
HANDOFF_SHIFT_CHAINS   ?= $(WORK)/reports/asap7/mrc/base/$(if $(filter 3_%,$(notdir $(HANDOFF_SHIFT_ODB))),,4_cts_)scan_chains.txt

# $(1) run name, $(2) constraints
handoff_shift_run = mkdir -p $(HANDOFF_SHIFT) && \
	for input in $(HANDOFF_SHIFT_ODB) $(2) $(HANDOFF_SHIFT_CHAINS); do \
		test -f $$input || { echo "handoff-shift: $$input is missing"; exit 1; }; done && \
	for check in setup hold; do \
		if [ $$check = setup ]; then corner=slow; libs="$(SLOW_LIBS)"; else corner=fast; libs="$(FAST_LIBS)"; fi; \
		ODB=$(HANDOFF_SHIFT_ODB) SDC=$(2) CHECK=$$check LIB_FILES="$$libs" OUT=$(HANDOFF_SHIFT)/$(1)_$$check.txt \
			SPEF="$(if $(HANDOFF_SHIFT_SPEF_DIR),$(HANDOFF_SHIFT_SPEF_DIR)/mrc_$$corner.spef)" FLOW_HOME=$(FLOW_HOME) \
			openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_shift_inputs.tcl \
			> $(HANDOFF_SHIFT)/$(1)_$$check.log 2>&1 && grep '^handoff_shift' $(HANDOFF_SHIFT)/$(1)_$$check.log || \
			{ tail -5 $(HANDOFF_SHIFT)/$(1)_$$check.log; echo "handoff-shift: the $$check session failed"; exit 1; }; \
	done && \
	$(PYTHON) scripts/handoff_shift.py --report $(HANDOFF_SHIFT_CHAINS) \
		--setup $(HANDOFF_SHIFT)/$(1)_setup.txt --hold $(HANDOFF_SHIFT)/$(1)_hold.txt

handoff-shift:
	@$(call handoff_shift_run,flat,$(HANDOFF_SHIFT_SDC))

# The check must fail on the sign-off shift constraints, whose scan_en held at 1
# leaves every gated chain flop without a clock
handoff-shift-fails:
	@mkdir -p $(HANDOFF_SHIFT)
	@( $(call handoff_shift_run,held,constraints/shift.sdc) ) > $(HANDOFF_SHIFT)/held.log 2>&1; status=$$?; \
	cat $(HANDOFF_SHIFT)/held.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL handoff_shift: [1-9][0-9]* of [0-9]* chain inputs' $(HANDOFF_SHIFT)/held.log; then \
		echo "handoff-shift-fails: the chain inputs left untimed with scan_en held at 1 were caught"; \
	else echo "handoff-shift-fails: expected exit 1 with fewer chain inputs timed than stitched, got $$status"; exit 1; fi

# The run name that make handoff kept with the views
handoff-named:
	@test -s $(HANDOFF)/run_name || { echo "handoff: $(HANDOFF)/run_name is missing, run make handoff"; exit 1; }

# Black-box views of a PHY slice against the block's east edge pins
handoff-phy: handoff-named
	$(PYTHON) scripts/handoff_phy_views.py --lef $(HANDOFF)/mrc.lef --run "$(HANDOFF_NAMED)" --out phy

# Flat timing of the four lanes from the func models and the PHY views, at every corner
PHY_LANES_OUT ?= doc/phy_lane_timing.txt
PHY_VIEWS     ?= phy
handoff-lanes: handoff-named
	@mkdir -p $(dir $(PHY_LANES_OUT))
	@{ echo "Generated by make handoff-lanes (scripts/handoff_phy_lanes.tcl); do not edit."; \
		echo "Func models of run $(HANDOFF_NAMED) in $(HANDOFF), PHY views in $(PHY_VIEWS), checkout $$(git rev-parse --short HEAD)."; \
		echo "Slack in ps, with the views' own windows and the block's arcs derated by 5%."; echo; } > $(PHY_LANES_OUT).part
	@for corner in $(HANDOFF_CORNERS); do \
		CORNER=$$corner MODEL=$(HANDOFF)/mrc_func_$$corner.lib PHY=$(PHY_VIEWS) \
			sta -no_init -no_splash -exit scripts/handoff_phy_lanes.tcl >> $(PHY_LANES_OUT).part 2>&1 || \
			{ tail -20 $(PHY_LANES_OUT).part; echo "handoff-lanes: $$corner failed"; exit 1; }; \
	done
	@echo >> $(PHY_LANES_OUT).part
	@CORNER=slow MODEL=$(HANDOFF)/mrc_func_slow.lib PHY=$(PHY_VIEWS) PATHS=1 \
		sta -no_init -no_splash -exit scripts/handoff_phy_lanes.tcl >> $(PHY_LANES_OUT).part 2>&1
	@mv $(PHY_LANES_OUT).part $(PHY_LANES_OUT)
	@grep -E '^(slow|typical|fast) ' $(PHY_LANES_OUT)

# The flat run must stop on a PHY view whose update checks name no clock pin
handoff-lanes-fails:
	@mkdir -p $(BUILD)/checks/phy_bad
	@cp $(PHY_VIEWS)/mrc_with_phy.v $(PHY_VIEWS)/mrc_with_phy.sdc $(BUILD)/checks/phy_bad/
	@for view in early late; do \
		sed -f tests/cases/phy_slice_checks_unbound.sed $(PHY_VIEWS)/phy_slice_$$view.lib > $(BUILD)/checks/phy_bad/phy_slice_$$view.lib; done
	@CORNER=slow MODEL=$(HANDOFF)/mrc_func_slow.lib PHY=$(BUILD)/checks/phy_bad \
		sta -no_init -no_splash -exit scripts/handoff_phy_lanes.tcl > $(BUILD)/checks/phy_bad.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^slow *0 *update *untimed *untimed' $(BUILD)/checks/phy_bad.log; then \
		echo "handoff-lanes-fails: the untimed update lanes were caught"; \
	else cat $(BUILD)/checks/phy_bad.log; echo "handoff-lanes-fails: expected exit 1 with untimed update lanes, got $$status"; exit 1; fi

# Timing report per lane from the final database at every corner, in both modes
LANE_REPORT     ?= $(BUILD)/lane_report
LANE_REPORT_OUT ?= doc/lane_timing.txt

# $(1) corner. clock_figures.tcl exits 1 on any of its own misses; the report
# takes only its lane figures and fails when one is missing.
define lane_clock_figures
	@ODB=$(HANDOFF_ODB) LIB_FILES="$(HANDOFF_LIBS_$(1))" SPEF=$(HANDOFF)/mrc_$(1).spef FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/clock_figures.tcl > $(LANE_REPORT)/clock_$(1).log 2>&1; \
	echo "lane-report: clock figures $(1)"

endef

# $(1) mode, $(2) corner
define lane_windows
	@ODB=$(HANDOFF_ODB) SPEF=$(HANDOFF)/mrc_$(2).spef MODE=$(1) LIB_FILES="$(HANDOFF_LIBS_$(2))" FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/lane_report.tcl > $(LANE_REPORT)/lanes_$(1)_$(2).txt 2>&1; \
	echo "lane-report: windows $(1) $(2)"

endef

lane-report: handoff-named
	@mkdir -p $(LANE_REPORT)
	@for corner in $(HANDOFF_CORNERS); do test -f $(HANDOFF)/mrc_$$corner.spef || \
		{ echo "lane-report: $(HANDOFF)/mrc_$$corner.spef is missing, run make handoff"; exit 1; }; done
	$(foreach corner,$(HANDOFF_CORNERS),$(call lane_clock_figures,$(corner)))
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call lane_windows,$(mode),$(corner))))
	$(PYTHON) scripts/lane_report.py --folder $(LANE_REPORT) --odb $(HANDOFF_ODB) --run "$(HANDOFF_NAMED)" --out $(LANE_REPORT_OUT)
