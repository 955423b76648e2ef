# Hand-off views of the routed level: GDS, abstract LEF, netlist, SPEF and SDC,
# and Liberty timing models written one corner to a session
HANDOFF      := $(BUILD)/handoff
HANDOFF_ODB  ?= $(RESULTS)/6_final.odb
HANDOFF_GDS  ?= $(RESULTS)/6_final.gds
TYPICAL_LIBS := $(foreach vt,L R SL,$(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz) \
	$(foreach macro,$(MACROS),$(KIT_LIB)/$(macro).lib)
HANDOFF_LIBS_slow    := $(SLOW_LIBS)
HANDOFF_LIBS_typical := $(TYPICAL_LIBS)
HANDOFF_LIBS_fast    := $(FAST_LIBS)
HANDOFF_RUN := ODB=$(HANDOFF_ODB) OUT=$(HANDOFF) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 4

# $(1) log name, $(2) command
define handoff_step
	@start=$$(date +%s); \
	$(2) > $(HANDOFF)/logs/$(1).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1).log; echo "handoff: $(1) failed"; exit 1; }; \
	echo "handoff: $(1) $$(( $$(date +%s) - start )) s"

endef

.PHONY: handoff
handoff: views
	@for input in $(HANDOFF_ODB) $(HANDOFF_GDS); do \
		test -f $$input || { echo "handoff: $$input is missing"; exit 1; }; done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	cp $(HANDOFF_GDS) $(HANDOFF)/mrc.gds
	cp constraints/func.sdc constraints/shift.sdc constraints/scan_ports.sdc $(HANDOFF)/
	$(call handoff_step,abstract_netlist,$(HANDOFF_RUN) flow/handoff.tcl)
	$(foreach corner,slow typical fast,$(call handoff_step,spef_$(corner),CORNER=$(corner) $(HANDOFF_RUN) flow/handoff_spef.tcl))
	$(foreach corner,slow typical fast,$(foreach mode,func shift,$(call handoff_step,model_$(mode)_$(corner),\
		CORNER=$(corner) MODE=$(mode) LIB_FILES="$(HANDOFF_LIBS_$(corner))" $(HANDOFF_RUN) flow/handoff_model.tcl)))
	@ls $(HANDOFF)
