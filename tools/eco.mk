# Synthesis of the ECO's patched copy with gatesyn, with release 1.0's script, libraries and settings

$(STAMPS)/eco_synth.sha256: $(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk tools/eco.mk

$(ECO_NETLIST): $(STAMPS)/eco_synth.sha256
	@rm -rf $(ECO_DIR)/synth/stages
	@$(call run_logged, \
	    DESIGN_TOP=$(DESIGN_TOP) SYNTH_DIR=$(ECO_DIR)/synth SYNTH_SDC=$(FUNC_SDC) SDC_DIR=/opt/signoff \
	    RTL_FILES="$(ECO_RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEFS="$(SYNTH_LEFS)" \
	    TECH_LEF=$(TECH_LEF) $(SYNTH) tools/synth.tcl,$(ECO_DIR)/synth/logs/synth.log)
	@grep -h "FLOW-040" $(ECO_DIR)/synth/logs/synth.log
