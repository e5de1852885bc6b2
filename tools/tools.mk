# How synthesis (gatesyn), layout (laypnr), four-state simulation (Poppy) and equivalence (eqcheck) are called

# Every job runs on four threads, and make runs one job at a time.
THREADS := 4
export THREADS

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export PLATFORM_DIR

# Slow corner libraries, by flavor
asap7_libs = $(foreach vt,$(1),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib
ALL_LIBS := $(call asap7_libs,LVT SLVT RVT) $(MACRO_LIBS)

# Logs
# A failed step prints the end of its log.
run_logged = mkdir -p $(dir $(2)) && ($(1)) > $(2) 2>&1 || { tail -40 $(2); echo "failed, see $(2)"; exit 1; }

# Synthesis
# The first library sets the units, and the macros come last. RVT is left to recovery after routing.
SYNTH := gatesyn
SYNTH_EFFORT ?= medium
SYNTH_LIBS := $(call asap7_libs,LVT SLVT) $(MACRO_LIBS)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(STAMPS)/synth.sha256
	@rm -rf $(SYNTH_DIR)/stages
	@$(call run_logged, \
	    DESIGN_TOP=$(DESIGN_TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) SDC_DIR=/opt/signoff \
	    RTL_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEFS="$(SYNTH_LEFS)" TECH_LEF=$(TECH_LEF) \
	    $(SYNTH) tools/synth.tcl,$(SYNTH_DIR)/logs/synth.log)
	@grep -h "FLOW-040" $(SYNTH_DIR)/logs/synth.log

# Layout
# laypnr runs the OpenROAD scripts of flow/ as they stand. A constraint that matches nothing is only a warning
# to the timer (STA-0349 to STA-0366 for a name, STA-0471 and STA-0472 for an empty exception), so every log
# that reads an SDC is searched for those warnings and the step fails on any.
LAYOUT := laypnr -threads $(THREADS) -no_splash -exit
unmatched_constraints := \[WARNING STA-[0-9]+\] .*(not found|does nothing)
fail_on_unmatched = if grep -E "$(unmatched_constraints)" $(1); then echo "a constraint matches nothing, see $(1)"; exit 1; fi

$(PNR_DIR)/%.odb: $(STAMPS)/%.sha256
	@$(call run_logged,$(LAYOUT) flow/$*.tcl,$(PNR_DIR)/logs/$*.log)
	@$(call fail_on_unmatched,$(PNR_DIR)/logs/$*.log)

$(PNR_DIR)/reports/%_func.summary.txt: $(STAMPS)/%_report_func.sha256
	@$(call run_logged,REPORT_STAGE=$* REPORT_MODE=func $(LAYOUT) flow/report.tcl,$(PNR_DIR)/logs/$*_report_func.log)
	@$(call fail_on_unmatched,$(PNR_DIR)/logs/$*_report_func.log)
	@cat $@

$(PNR_DIR)/reports/%_shift.summary.txt: $(STAMPS)/%_report_shift.sha256
	@$(call run_logged,REPORT_STAGE=$* REPORT_MODE=shift $(LAYOUT) flow/report.tcl,$(PNR_DIR)/logs/$*_report_shift.log)
	@$(call fail_on_unmatched,$(PNR_DIR)/logs/$*_report_shift.log)
	@cat $@

# Equivalence
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build folder with
# its inputs in in/. The reference and a copy of the netlist lose scan_out, which stays tied low until the
# chains are stitched, and scan_en is held low by the job.
EQUIV := eqcheck
EQUIV_DIR = $(realpath $(BUILD))/equiv

$(BUILD)/equiv/in/ref.v: $(STAMPS)/synth.sha256
	@mkdir -p $(dir $@)
	@$(call run_logged, \
	    $(SYNTH) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(BUILD)/equiv/in/findings.txt -o $@ $(RTL_FILES),$(BUILD)/equiv/logs/ref.log)

# CI checks the placed netlist. EQUIV_NETLIST names another one, such as the final netlist.
EQUIV_NETLIST ?= $(PNR_DIR)/3_place.v

$(BUILD)/equiv/in/net.v: $(EQUIV_NETLIST) scripts/remove_ports.py FORCE
	@mkdir -p $(dir $@)
	python3 scripts/remove_ports.py scan_out < $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	rm -rf $(BUILD)/equiv/in/stages
	cp -r $(SYNTH_DIR)/stages $(BUILD)/equiv/in/stages

$(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb ;

$(BUILD)/equiv/report.json: $(BUILD)/equiv/in/ref.v $(BUILD)/equiv/in/net.v tools/eqcheck.yaml
	@$(call run_logged,cd $(EQUIV_DIR) && $(EQUIV) --config $(CURDIR)/tools/eqcheck.yaml,$(BUILD)/equiv/logs/eqcheck.log)
	@tail -5 $(BUILD)/equiv/logs/eqcheck.log

# Final netlist
# The final netlist is proven in links from the placed one, which the job above proves against the RTL. The
# copies are folded back into their registers for the first link, so that the repair after them is compared
# register by register. The last link, from the broadcast netlist to the final one, holds the copies on both
# sides. The link between the two, which holds only the copies, ends without an answer and stands apart as
# equiv-copies, with the structural check check-copies in its place.
EQUIV_FINAL_DIR = $(realpath $(BUILD))/equiv_final

$(BUILD)/equiv_final/in/6_final.v: $(PNR_DIR)/6_final.v $(PNR_DIR)/3_broadcast.v $(PNR_DIR)/3_place.v \
    $(BUILD)/equiv/in/ref.v scripts/remove_ports.py scripts/fold_copies.py tools/copy_hints.py
	@mkdir -p $(@D)
	cp $(BUILD)/equiv/in/ref.v.boxes $(@D)
	python3 scripts/remove_ports.py scan_out < $(PNR_DIR)/3_place.v > $(@D)/3_place.v
	python3 scripts/remove_ports.py scan_out < $(PNR_DIR)/3_broadcast.v > $(@D)/3_broadcast.v
	python3 scripts/fold_copies.py < $(@D)/3_broadcast.v > $(@D)/3_folded.v
	python3 tools/copy_hints.py < $(@D)/3_broadcast.v > $(@D)/copies.lec
	python3 scripts/remove_ports.py scan_out < $< > $@

$(BUILD)/equiv_final/%.json: $(BUILD)/equiv_final/in/6_final.v tools/eqcheck_%.yaml
	@$(call run_logged,cd $(EQUIV_FINAL_DIR) && $(EQUIV) --config $(CURDIR)/tools/eqcheck_$*.yaml, \
	    $(BUILD)/equiv_final/logs/$*.log)
	@tail -1 $(BUILD)/equiv_final/logs/$*.log

.PHONY: equiv-final equiv-copies
equiv-final: $(BUILD)/equiv/report.json $(BUILD)/equiv_final/fold.json $(BUILD)/equiv_final/final.json
equiv-copies: $(BUILD)/equiv_final/copies.json

# Four-state simulation
# Poppy compiles and runs in one call and starts every register at X.
FOURSTATE_SIM := poppy sim
export FOURSTATE_SIM
