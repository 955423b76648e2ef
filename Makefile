# mrc build: derived macro views, the ORFS flow through placement, and its checks

SHELL     := /bin/bash
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 12
NUM_SEQ   ?= 2

export TMPDIR := /tmp

BUILD   := build
VIEWS   := $(BUILD)/views
WORK    := $(CURDIR)/$(BUILD)/flow
RESULTS := $(WORK)/results/asap7/mrc/base
LOGS    := $(WORK)/logs/asap7/mrc/base
STAMPS  := $(WORK)/stamps
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS  := fakeregfile_128x64 fakeram7_128x64

# Slow corner for the project's own timing reports
SLOW_LIBS := $(foreach vt,L R SL,$(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
	$(foreach macro,$(MACROS),$(VIEWS)/$(macro)_slow.lib)

FAST_LIBS := $(foreach vt,L R SL,$(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz) \
	$(foreach macro,$(MACROS),$(VIEWS)/$(macro)_fast.lib)

# The platform's list is replaced on the command line, because the platform sets it
# with '='. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) \
	NUM_SEQ=$(NUM_SEQ) \
	DONT_USE_CELLS='$(DONT_USE)'

RTL         := $(sort $(wildcard rtl/*.sv))
SDC         := constraints/func.sdc constraints/shift.sdc constraints/scan_ports.sdc
VIEW_FILES  := $(foreach macro,$(MACROS),$(VIEWS)/$(macro)_slow.lib $(VIEWS)/$(macro)_fast.lib)
FLOW_CONFIG := flow/config.mk

SYNTH_INPUTS     := $(FLOW_CONFIG) flow/synth.tcl flow/synth_summary.py $(RTL) $(SDC) scripts/derive_macro_liberty.py
FLOORPLAN_INPUTS := flow/geometry.tcl flow/scan_swap.tcl flow/pins.tcl flow/macro_place.tcl flow/channel_blockages.tcl flow/pdn.tcl \
	flow/check_constraints.tcl flow/check_sdc.tcl flow/check_supply.tcl
PLACE_INPUTS     := flow/scan_stitch.tcl flow/scan_procs.tcl flow/check_place.tcl
CTS_INPUTS       := flow/backend.mk flow/clock_tree.tcl flow/clock_tree_repair.tcl flow/scan_order.tcl flow/scan_procs.tcl
ROUTE_INPUTS     := flow/check_global_route.tcl
FINAL_INPUTS     := flow/final_rc.tcl scripts/gds_fixed_time.py

# Content stamps
# A stage runs again only when the hash of its inputs' contents, the previous stage's
# stamp and the make settings differs from its stamp, whatever the files' dates or
# the checkout's folder.
# $(1) stage, $(2) inputs, $(3) output that must exist, $(4) recipe
define staged
	@mkdir -p $(STAMPS)
	@hash=$$( { echo "$(NUM_SEQ) $(DONT_USE)"; sha256sum $(2) | cut -c1-64; } | sha256sum | cut -c1-64 ); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged, $(3) kept"; \
	else \
		rm -f $(STAMPS)/$(1); \
		start=$$(date +%s); \
		$(4) || exit 1; \
		echo "$$hash" > $(STAMPS)/$(1); \
		echo "$(1): $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: all views synth floorplan place cts route eco-clock eco final signoff handoff clock-figures clock-figures-fails stage-figures check-floorplan check-floorplan-fails early timing clean-flow \
	function model four-state four-state-fails gated-flops gated-flops-fails vt-share vt-share-fails scan-shift scan-shift-fails targets ci

all: place check-floorplan

# Derived Liberty of the macros (estimates, never committed)
views:
	$(call staged,views,scripts/derive_macro_liberty.py $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeram7_128x64.lib,$(VIEWS)/ratios.txt,\
		$(PYTHON) scripts/derive_macro_liberty.py --kit $(KIT_LIB) --out $(VIEWS) $(MACROS))

synth: views
	$(call staged,synth,$(SYNTH_INPUTS) $(STAMPS)/views,$(RESULTS)/1_synth.odb,\
		$(ORFS) clean_synth && $(ORFS) synth && $(PYTHON) flow/synth_summary.py $(WORK)/reports/asap7/mrc/base/synth_stat.txt)

floorplan: synth
	$(call staged,floorplan,$(FLOORPLAN_INPUTS) $(STAMPS)/synth,$(RESULTS)/2_floorplan.odb,\
		$(ORFS) do-floorplan)

place: floorplan
	$(call staged,place,$(PLACE_INPUTS) $(STAMPS)/floorplan,$(RESULTS)/3_place.odb,\
		$(ORFS) do-place)

cts: place
	$(call staged,cts,$(CTS_INPUTS) $(STAMPS)/place,$(RESULTS)/4_cts.odb,\
		$(ORFS) do-cts && $(MAKE) --no-print-directory stage-figures STAGE=4_cts)

# Global route is judged by its own hook before the detailed router starts
route: cts
	$(call staged,route,$(ROUTE_INPUTS) $(STAMPS)/cts,$(RESULTS)/5_route.odb,\
		$(ORFS) do-grt && $(MAKE) --no-print-directory stage-figures STAGE=5_1_grt && \
		$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
		$(MAKE) --no-print-directory stage-figures STAGE=5_route)

# Clock ECO on the routed database (flow/eco_clock.tcl): clock slew at the register
# pins at TT, where sign-off judges it, and core_clk skew at SS. It reads the
# router's own result (5_3_fillcell.odb, which ORFS copies to 5_route.odb) and writes
# 5_3_clock.odb; its lists come from the extracted wires, one corner a session
# (flow/eco_clock_list.tcl). After the reroute, flow/eco_clock_check.tcl lists every
# register and SRAM clock pin over 60 ps at TT on the new extraction, with the ECO's
# prediction, and fails the stage on a register pin over 60 ps, after a second round
# (below) where the first leaves one.
ECO_CLOCK := $(WORK)/eco_clock
ECO_CLOCK_LIST = ODB=$(RESULTS)/5_3_fillcell.odb SPEF=$(ECO_CLOCK)/5_3_fillcell.spef MODE=func FLOW_HOME=$(FLOW_HOME) \
	CORNER=$(1) LIB_FILES="$(2)" OUT=$(ECO_CLOCK)/$(3).txt $(4) \
	openroad -exit -no_init -threads 2 flow/eco_clock_list.tcl > $(ECO_CLOCK)/$(3).log 2>&1 || { tail $(ECO_CLOCK)/$(3).log; false; }
# $(1) SPEF name, $(2) prediction list, $(3) report name
ECO_CLOCK_CHECK = ODB=$(RESULTS)/5_3_clock.odb SPEF=$(ECO_CLOCK)/$(1).spef MODE=func CORNER=typical FLOW_HOME=$(FLOW_HOME) \
	LIB_FILES="$(TYPICAL_LIBS)" PREDICTED=$(ECO_CLOCK)/$(2).txt OUT=$(ECO_CLOCK)/$(3).txt \
	openroad -exit -no_init -threads 2 flow/eco_clock_check.tcl 2>&1 | tee $(ECO_CLOCK)/$(3).log
# When the check finds a register clock pin over the limit, a second round gives
# each register pin over this floor (ps at TT, on the first round's extraction) a
# buffer of its own (the isolate edit), and the check runs again on its reroute.
ECO_CLOCK_SECOND_FLOOR := 57
ECO_CLOCK_INPUTS := flow/eco_clock.tcl flow/eco_clock_list.tcl flow/eco_clock_check.tcl flow/eco_session.tcl flow/eco_route.tcl \
	constraints/func.sdc
eco-clock: route
	$(call staged,eco_clock,$(ECO_CLOCK_INPUTS) $(STAMPS)/route $(RESULTS)/5_3_fillcell.odb,$(RESULTS)/5_3_clock.odb,\
		set -o pipefail && rm -rf $(ECO_CLOCK) && mkdir -p $(ECO_CLOCK) && \
		{ $(call ECO_CLOCK_LIST,typical,$(TYPICAL_LIBS),slew,SLEW_FLOOR=55); } && \
		{ $(call ECO_CLOCK_LIST,slow,$(SLOW_LIBS),arrival); } && \
		grep -h '^eco_clock_list' $(ECO_CLOCK)/*.log && \
		ECO_IN=$(RESULTS)/5_3_fillcell.odb ECO_OUT=$(RESULTS)/5_3_clock.odb PREDICTED_LIST=$(ECO_CLOCK)/predicted.txt \
			SLEW_LIST=$(ECO_CLOCK)/slew.txt ARRIVAL_LIST=$(ECO_CLOCK)/arrival.txt SLOW_LIB_FILES="$(SLOW_LIBS)" \
			openroad -exit -no_init -threads $(NUM_CORES) flow/eco_clock.tcl 2>&1 | tee $(LOGS)/5_3_eco_clock.log && \
		{ $(call ECO_CLOCK_CHECK,5_3_clock,predicted,check) || \
		  { grep -q 'register clock pins over' $(ECO_CLOCK)/check.log && \
		    echo "eco-clock: register clock pins over the limit after the first round; second round" && \
		    mv $(RESULTS)/5_3_clock.odb $(RESULTS)/5_3_clock_first.odb && \
		    ODB=$(RESULTS)/5_3_clock_first.odb SPEF=$(ECO_CLOCK)/5_3_clock.spef MODE=func FLOW_HOME=$(FLOW_HOME) \
			CORNER=typical LIB_FILES="$(TYPICAL_LIBS)" OUT=$(ECO_CLOCK)/slew_second.txt SLEW_FLOOR=$(ECO_CLOCK_SECOND_FLOOR) \
			openroad -exit -no_init -threads 2 flow/eco_clock_list.tcl > $(ECO_CLOCK)/slew_second.log 2>&1 && \
		    grep -h '^eco_clock_list' $(ECO_CLOCK)/slew_second.log && \
		    ECO_IN=$(RESULTS)/5_3_clock_first.odb ECO_OUT=$(RESULTS)/5_3_clock.odb ECO_CLOCK_EDITS=isolate \
			PREDICTED_LIST=$(ECO_CLOCK)/predicted_second.txt SLEW_LIST=$(ECO_CLOCK)/slew_second.txt \
			ARRIVAL_LIST=$(ECO_CLOCK)/arrival.txt SLOW_LIB_FILES="$(SLOW_LIBS)" \
			openroad -exit -no_init -threads $(NUM_CORES) flow/eco_clock.tcl 2>&1 | tee $(LOGS)/5_3_eco_clock_second.log && \
		    $(call ECO_CLOCK_CHECK,5_3_clock_second,predicted_second,check_second); }; })

# ECO on the routed database, for the last misses of sign-off. It reads the clock
# ECO's result (5_3_clock.odb) and writes 5_4_eco.odb; the edits are the script's
# default unless ECO_EDITS is set.
# Before the edits, the inputs short of hold are listed from the extracted wires,
# one corner and mode a session (flow/eco_hold_list.tcl); the session at SS in func
# also gives the setup slack of each listed data input.
ECO_HOLD := $(WORK)/eco_hold
ECO_HOLD_FILES = $(foreach c,fast slow,$(foreach m,func shift,$(ECO_HOLD)/$(c)_$(m).txt))
ECO_HOLD_LIST = ODB=$(RESULTS)/5_3_clock.odb SPEF=$(ECO_HOLD)/5_3_clock.spef MARGIN=8 FLOW_HOME=$(FLOW_HOME) \
	CORNER=$(1) MODE=$(2) LIB_FILES="$(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))" OUT=$(ECO_HOLD)/$(1)_$(2).txt $(3) \
	openroad -exit -no_init -threads 2 flow/eco_hold_list.tcl > $(ECO_HOLD)/$(1)_$(2).log 2>&1
eco: eco-clock
	$(call staged,eco,flow/eco.tcl flow/eco_hold_list.tcl flow/eco_session.tcl flow/eco_route.tcl $(SDC) $(STAMPS)/eco_clock $(RESULTS)/5_3_clock.odb,$(RESULTS)/5_4_eco.odb,\
		set -o pipefail && rm -rf $(ECO_HOLD) && mkdir -p $(ECO_HOLD) && \
		{ $(call ECO_HOLD_LIST,fast,func) || { tail $(ECO_HOLD)/fast_func.log; false; }; } && \
		{ $(call ECO_HOLD_LIST,fast,shift) & $(call ECO_HOLD_LIST,slow,shift) & \
		  failed=0; for job in 1 2; do wait -n || failed=1; done; test $$failed = 0 || { tail $(ECO_HOLD)/*.log; false; }; } && \
		{ $(call ECO_HOLD_LIST,slow,func,SETUP_FROM="$(ECO_HOLD_FILES)" SETUP_OUT=$(ECO_HOLD)/setup.txt) || \
		  { tail $(ECO_HOLD)/slow_func.log; false; }; } && \
		grep -h '^eco_hold_list' $(ECO_HOLD)/*.log && \
		ECO_IN=$(RESULTS)/5_3_clock.odb ECO_OUT=$(RESULTS)/5_4_eco.odb \
			ECO_HOLD_LISTS="$(foreach c,fast slow,$(foreach m,func shift,$(c):$(ECO_HOLD)/$(c)_$(m).txt))" \
			ECO_SETUP_LIST=$(ECO_HOLD)/setup.txt SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
			openroad -exit -no_init -threads $(NUM_CORES) flow/eco.tcl 2>&1 | tee $(LOGS)/5_4_eco.log)

# ORFS's finish stage reads 5_route.odb, so the ECO's result takes its place
final: eco
	$(call staged,final,$(FINAL_INPUTS) $(STAMPS)/eco,$(RESULTS)/6_final.gds,\
		cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb && $(ORFS) do-finish do-gds && \
		$(PYTHON) scripts/gds_fixed_time.py $(RESULTS)/6_final.gds && $(MAKE) --no-print-directory stage-figures STAGE=6_final)
	$(MAKE) --no-print-directory pictures

# The stream writer stamps the time of writing, so two builds of one database gave two
# files. The stamps are set to one date; the fixer must refuse a stream that was cut off.
.PHONY: gds-time-fails
gds-time-fails:
	@mkdir -p $(BUILD)/checks
	@head -c 4000 $(RESULTS)/6_final.gds > $(BUILD)/checks/gds_cut_off.gds
	@$(PYTHON) scripts/gds_fixed_time.py $(BUILD)/checks/gds_cut_off.gds > $(BUILD)/checks/gds_cut_off.log 2>&1; status=$$?; \
	cat $(BUILD)/checks/gds_cut_off.log; \
	if [ $$status -ne 0 ] && grep -q 'does not fit the stream\|record header cut off\|no ENDLIB record' $(BUILD)/checks/gds_cut_off.log; then \
		echo "gds-time-fails: the stream that was cut off was refused"; \
	else echo "gds-time-fails: expected a refusal of the cut-off stream, got status $$status"; exit 1; fi

# Timing at SS and FF, area and routing figures of one stage's database
stage-figures:
	@mkdir -p $(BUILD)/figures
	set -o pipefail; for corner in slow fast; do \
		STAGE=$(STAGE) CORNER=$$corner RESULTS=$(RESULTS) LOGS=$(LOGS) REPORTS=$(WORK)/reports/asap7/mrc/base \
			SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
			openroad -exit -no_init -threads $(NUM_CORES) scripts/stage_figures.tcl || exit 1; \
	done 2>&1 | tee $(BUILD)/figures/$(STAGE).log

# Clock figures of the routed design at SS against the specification's targets
CLOCK_ODB ?= $(RESULTS)/6_final.odb
clock-figures:
	@mkdir -p $(BUILD)/figures
	set -o pipefail; ODB=$(CLOCK_ODB) LIB_FILES="$(SLOW_LIBS)" \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/clock_figures.tcl 2>&1 | tee $(BUILD)/figures/clock.log

# The figures must fail on a lane whose capture flop, or whose data gate, is moved
# away from its pins
clock-figures-fails:
	@mkdir -p $(BUILD)/checks
	@for move in valid gate; do \
		MOVE=$$move ODB=$(CLOCK_ODB) OUT=$(BUILD)/checks/clock_bad_$$move.odb openroad -exit -no_init scripts/clock_figures_bad.tcl \
			> $(BUILD)/checks/clock_bad_$${move}_make.log 2>&1 || \
			{ cat $(BUILD)/checks/clock_bad_$${move}_make.log; echo "clock-figures-fails: the bad database ($$move) was not made"; exit 1; }; \
		ODB=$(BUILD)/checks/clock_bad_$$move.odb PARASITICS=placement LIB_FILES="$(SLOW_LIBS)" \
			openroad -exit -no_init -threads $(NUM_CORES) scripts/clock_figures.tcl > $(BUILD)/checks/clock_bad_$$move.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ] && grep -q '^FAIL capture_skew_lane0' $(BUILD)/checks/clock_bad_$$move.log; then \
			echo "clock-figures-fails: the moved capture $$move cell was caught"; \
		else cat $(BUILD)/checks/clock_bad_$$move.log; echo "clock-figures-fails: expected a failing lane 0 with the $$move cell moved, got status $$status"; exit 1; fi; \
	done

# Placed timing per mode at the slow corner
timing: place
	set -o pipefail; for mode in func shift; do \
		MODE=$$mode RESULTS=$(RESULTS) REPORTS=$(BUILD)/timing SLOW_LIB_FILES="$(SLOW_LIBS)" \
			openroad -exit -no_init -threads $(NUM_CORES) flow/report_timing.tcl || exit 1; \
	done 2>&1 | tee $(BUILD)/timing.log

check-floorplan: place
	openroad -exit -no_init -python scripts/check_floorplan.py \
		--config flow/config.mk --floorplan $(RESULTS)/2_1_floorplan.odb --placed $(RESULTS)/3_place.odb

# The checker must reject a floorplan that breaks its rules
# A crash is no catch, so the rejection must name the broken rules.
check-floorplan-fails:
	@mkdir -p $(BUILD)/checks
	@if openroad -exit -no_init -python scripts/check_floorplan.py \
		--config tests/cases/floorplan_bad/config.mk \
		--floorplan tests/cases/floorplan_bad/floorplan.def --placed tests/cases/floorplan_bad/floorplan.def \
		> $(BUILD)/checks/floorplan_bad.log 2>&1; then \
		echo "check-floorplan-fails: the bad case passed"; exit 1; \
	elif grep -q '^FAIL routing/layers' $(BUILD)/checks/floorplan_bad.log && grep -q '^check_floorplan: [0-9]* failed' $(BUILD)/checks/floorplan_bad.log; then \
		echo "check-floorplan-fails: the bad case was rejected, as it must be"; \
	else \
		cat $(BUILD)/checks/floorplan_bad.log; echo "check-floorplan-fails: the check did not run"; exit 1; \
	fi

early: place
	signoff run signoff/mrc.toml --early $(RESULTS)/3_place.odb

clean-flow:
	rm -rf $(WORK)

# Function: lock, design, bench, coverage and mutants by signoff
function:
	signoff run signoff/mrc.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/function

model:
	$(PYTHON) -m pytest model -q

# Own target checks
four-state:
	scripts/four_state_reset.sh

four-state-fails:
	@mkdir -p $(BUILD)/checks
	@scripts/four_state_reset.sh --patch tests/cases/four_state_no_rel_valid_reset.patch \
		--build $(BUILD)/checks/four_state_bad > $(BUILD)/checks/four_state_bad.log; \
	status=$$?; cat $(BUILD)/checks/four_state_bad.log; \
	if [ $$status -eq 1 ] && grep -q '^UNKNOWN rel[0-3]_valid' $(BUILD)/checks/four_state_bad.log; then \
		echo "four-state-fails: the missing reset was caught"; \
	else echo "four-state-fails: expected exit 1 with rel_valid unknown, got $$status"; exit 1; fi

# Shares of gated flops and SLVT cells, of the synthesized netlist unless NETLIST names another
NETLIST ?= $(RESULTS)/1_2_yosys.v
gated-flops: synth
	$(PYTHON) scripts/gated_flops.py $(NETLIST)

gated-flops-fails:
	@$(PYTHON) scripts/gated_flops.py tests/cases/gated_flops_mostly_ungated.v; status=$$?; \
	if [ $$status -eq 1 ]; then echo "gated-flops-fails: rejected"; else echo "gated-flops-fails: expected exit 1, got $$status"; exit 1; fi

vt-share: place
	$(PYTHON) scripts/vt_share.py $(NETLIST)

vt-share-fails:
	@$(PYTHON) scripts/vt_share.py tests/cases/vt_share_too_many_slvt.v; status=$$?; \
	if [ $$status -eq 1 ]; then echo "vt-share-fails: rejected"; else echo "vt-share-fails: expected exit 1, got $$status"; exit 1; fi

# CI runs the targets that need no layout beside the flow
RTL_TARGETS  := four-state four-state-fails two-state-reset two-state-reset-fails gate-lane gate-lane-fails \
                threshold-bench threshold-bench-fails
FLOW_TARGETS := gated-flops gated-flops-fails vt-share vt-share-fails scan-shift scan-shift-fails
targets: $(RTL_TARGETS) $(FLOW_TARGETS)

# Continuous integration: the function checks and the RTL targets run beside the flow through placement
ci:
	@mkdir -p $(BUILD)
	@( $(MAKE) --no-print-directory function $(RTL_TARGETS) > $(BUILD)/ci_function.log 2>&1; echo $$? > $(BUILD)/ci_function.status ) & \
	flow_status=0; \
	$(MAKE) --no-print-directory model place check-floorplan check-floorplan-fails early $(FLOW_TARGETS) || flow_status=$$?; \
	wait; cat $(BUILD)/ci_function.log; \
	function_status=$$(cat $(BUILD)/ci_function.status); \
	if [ $$flow_status -ne 0 ] || [ $$function_status -ne 0 ]; then \
		echo "CI: 0 passed, 1 failed"; exit 1; fi; \
	grep -q '^SIGNOFF PARTIAL' $(BUILD)/ci_function.log || { echo "CI: 0 passed, 1 failed"; exit 1; }; \
	echo "CI: function, model, flow through placement, early sign-off and the fourteen target checks passed"; \
	echo "CI: 20 passed, 0 failed"

# Scan shift through every chain of the stitched database
SCAN_ODB ?= $(RESULTS)/3_place.odb
scan-shift: place
	scripts/scan_shift.sh $(SCAN_ODB)

# The shift must reject a netlist with two chains swapped, a flop left out and a chain cut
scan-shift-fails: place
	@mkdir -p $(BUILD)/scan
	@scripts/scan_shift.sh --broken $(SCAN_ODB) > $(BUILD)/scan/broken.log 2>&1; status=$$?; \
	cat $(BUILD)/scan/broken.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL chain 3: scan_out\[3\] carries the pattern of scan_in\[5\]' $(BUILD)/scan/broken.log \
		&& grep -q '^FAIL chain 5: scan_out\[5\] carries the pattern of scan_in\[3\]' $(BUILD)/scan/broken.log \
		&& grep -q '^FAIL chain 9: shifted length [0-9]*, stitch report' $(BUILD)/scan/broken.log \
		&& grep -q '^FAIL chain 17: no pattern reached scan_out' $(BUILD)/scan/broken.log; then \
		echo "scan-shift-fails: the swapped, shortened and cut chains were caught"; \
	else echo "scan-shift-fails: expected exit 1 with chains 3, 5, 9 and 17 failing, got $$status"; exit 1; fi

# Feed points of the static IR drop: the chip's bump arrays over the final M9 straps
BUMPS_ODB ?= $(RESULTS)/6_final.odb
.PHONY: bumps bumps-fails
bumps:
	openroad -exit -no_init -python scripts/bump_sources.py --odb $(BUMPS_ODB) --out signoff/mrc_bumps.toml

# The generator must stop on a rail without M9 straps
bumps-fails:
	@mkdir -p $(BUILD)/checks && rm -f $(BUILD)/checks/bumps_bad.toml
	@openroad -exit -no_init -python scripts/bump_sources.py --odb tests/cases/bump_no_vss_strap.def \
		--out $(BUILD)/checks/bumps_bad.toml > $(BUILD)/checks/bumps_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^error: VSS has no M9 strap' $(BUILD)/checks/bumps_bad.log && [ ! -f $(BUILD)/checks/bumps_bad.toml ]; then \
		echo "bumps-fails: the rail without straps was refused"; \
	else cat $(BUILD)/checks/bumps_bad.log; echo "bumps-fails: expected a refusal of VSS, got status $$status"; exit 1; fi

# Whole sign-off of the routed level: the flow to GDS, the hand-off views, the own
# target scripts on the final database and the signoff command. Every step runs,
# and the summary names those that failed.
SIGNOFF_OUT := $(BUILD)/signoff/mrc
signoff: final
	@mkdir -p $(BUILD)/checks
	@failed=""; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	for target in handoff-phy handoff-check handoff-check-fails handoff-shift handoff-shift-fails handoff-lanes handoff-lanes-fails lane-report; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	for target in four-state four-state-fails two-state-reset two-state-reset-fails gated-flops gated-flops-fails vt-share vt-share-fails \
			scan-shift scan-shift-fails gate-lane gate-lane-fails clock-figures clock-figures-fails idle-power idle-power-fails \
			power-breakdown power-breakdown-fails gds-time-fails; do \
		$(MAKE) --no-print-directory $$target SCAN_ODB=$(RESULTS)/6_final.odb NETLIST=$(BUILD)/handoff/mrc.v \
			|| failed="$$failed $$target"; \
	done; \
	signoff run signoff/mrc.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD)/signoff.log; \
	verdict=$$(tail -1 $(BUILD)/signoff.log); \
	echo "signoff: $$verdict"; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="$$failed signoff-command";; esac; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every own script passed and the command signed the design off"

# Targets of the hand-off views, power and tests
include $(sort $(wildcard mk/*.mk))
