# Functional ECO on the released layout: the changed registers' cones from the new netlist go into the final
# database, and only the new cells are placed and only the touched nets routed. ECO_DIR, ECO_NETLIST and
# ECO_PNR_DIR come from the ECO's own make include.

.PHONY: eco-cones eco-layout eco-report eco-gds

ECO_EDITS := $(ECO_PNR_DIR)/eco_edits.tcl
ECO_CONES_REPORT := $(ECO_PNR_DIR)/reports/eco_cones.txt
ECO_MAX_CELLS := 100

# Registers that the RTL change is meant to reach, as globs (brackets as [[]). Left empty, the changed registers
# are those that random patterns show to differ, and a change that no pattern reaches is missed until the
# equivalence check. Set in eco/eco.mk, which the cones' stamp lists for that reason.
ECO_REGISTERS ?=

ECO_LAYOUT_ENV = RESULTS_DIR=$(ECO_PNR_DIR) REPORTS_DIR=$(ECO_PNR_DIR)/reports ECO_BASE_ODB=$(PNR_DIR)/6_final.odb \
    ECO_EDITS=$(ECO_EDITS)

eco-cones: $(ECO_EDITS)
eco-layout: $(ECO_PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/6_final.def $(ECO_PNR_DIR)/6_final.v
eco-report: $(foreach stage,release final,$(foreach mode,func shift,$(ECO_PNR_DIR)/reports/eco_$(stage)_$(mode).txt))
eco-gds: $(ECO_PNR_DIR)/6_final.gds

# Cones
# The new netlist is simulated against the final netlist of the release, and the patch stops at nets that a
# proof shows equal. A patch above the cell limit fails here, before any layout work.
$(STAMPS)/eco_cones.sha256: $(ECO_NETLIST) $(PNR_DIR)/6_final.v scripts/eco_cones.py eco/eco.mk
$(ECO_EDITS): $(STAMPS)/eco_cones.sha256
	@mkdir -p $(ECO_PNR_DIR)/reports
	@$(call run_logged,python3 scripts/eco_cones.py --new $(ECO_NETLIST) --final $(PNR_DIR)/6_final.v \
	    --liberty $(ALL_LIBS) --edits $@ --report $(ECO_CONES_REPORT) --max-cells $(ECO_MAX_CELLS) \
	    $(if $(ECO_REGISTERS),--registers $(foreach glob,$(ECO_REGISTERS),'$(glob)')),$(ECO_PNR_DIR)/logs/eco_cones.log)
	@cat $(ECO_PNR_DIR)/logs/eco_cones.log

$(ECO_CONES_REPORT): $(ECO_EDITS) ;

# Stages
$(STAMPS)/eco_place.sha256: $(PNR_DIR)/6_final.odb $(ECO_EDITS) $(FUNC_SDC) flow/common.tcl flow/corners.tcl \
    flow/eco/eco_place.tcl
$(STAMPS)/eco_final.sha256: $(ECO_PNR_DIR)/eco_place.odb $(FUNC_SDC) flow/common.tcl flow/corners.tcl \
    flow/eco/eco_final.tcl

$(ECO_PNR_DIR)/eco_place.odb: $(STAMPS)/eco_place.sha256
	@$(call run_logged,$(ECO_LAYOUT_ENV) $(LAYOUT) flow/eco/eco_place.tcl,$(ECO_PNR_DIR)/logs/eco_place.log)
	@$(call fail_on_unmatched,$(ECO_PNR_DIR)/logs/eco_place.log)
	@grep -E "^(new cells|dead gates removed|largest distance|nets to route again|release,|placed,)" \
	    $(ECO_PNR_DIR)/logs/eco_place.log

$(ECO_PNR_DIR)/6_final.odb: $(STAMPS)/eco_final.sha256
	@$(call run_logged,$(ECO_LAYOUT_ENV) $(LAYOUT) flow/eco/eco_final.tcl,$(ECO_PNR_DIR)/logs/eco_final.log)
	@$(call fail_on_unmatched,$(ECO_PNR_DIR)/logs/eco_final.log)
	@grep -E "^(antenna violations|router markers)" $(ECO_PNR_DIR)/logs/eco_final.log
	@cat $(ECO_PNR_DIR)/reports/6_final.summary.txt

$(ECO_PNR_DIR)/eco_place.nets $(ECO_PNR_DIR)/eco_place.removed: $(ECO_PNR_DIR)/eco_place.odb ;
$(ECO_PNR_DIR)/6_final.def $(ECO_PNR_DIR)/6_final.v: $(ECO_PNR_DIR)/6_final.odb ;

# Slack by mode
# Both modes on extracted wires, for the final database of the ECO and for the release it started from.
$(STAMPS)/eco_final_report_func.sha256: $(ECO_PNR_DIR)/6_final.odb $(FUNC_SDC) flow/common.tcl flow/corners.tcl \
    flow/eco/eco_report.tcl
$(STAMPS)/eco_final_report_shift.sha256: $(ECO_PNR_DIR)/6_final.odb $(SHIFT_SDC) flow/common.tcl flow/corners.tcl \
    flow/eco/eco_report.tcl
$(STAMPS)/eco_release_report_func.sha256: $(PNR_DIR)/6_final.odb $(FUNC_SDC) flow/common.tcl flow/corners.tcl \
    flow/eco/eco_report.tcl
$(STAMPS)/eco_release_report_shift.sha256: $(PNR_DIR)/6_final.odb $(SHIFT_SDC) flow/common.tcl flow/corners.tcl \
    flow/eco/eco_report.tcl

$(ECO_PNR_DIR)/reports/eco_final_%.txt: $(STAMPS)/eco_final_report_%.sha256
	@$(call run_logged,$(ECO_LAYOUT_ENV) ECO_REPORT_MODE=$* ECO_REPORT_DB=$(ECO_PNR_DIR)/6_final.odb \
	    ECO_REPORT_FILE=$@ $(LAYOUT) flow/eco/eco_report.tcl,$(ECO_PNR_DIR)/logs/eco_final_report_$*.log)
	@$(call fail_on_unmatched,$(ECO_PNR_DIR)/logs/eco_final_report_$*.log)
	@cat $@

$(ECO_PNR_DIR)/reports/eco_release_%.txt: $(STAMPS)/eco_release_report_%.sha256
	@$(call run_logged,$(ECO_LAYOUT_ENV) ECO_REPORT_MODE=$* ECO_REPORT_DB=$(PNR_DIR)/6_final.odb \
	    ECO_REPORT_FILE=$@ $(LAYOUT) flow/eco/eco_report.tcl,$(ECO_PNR_DIR)/logs/eco_release_report_$*.log)
	@$(call fail_on_unmatched,$(ECO_PNR_DIR)/logs/eco_release_report_$*.log)
	@cat $@

# GDS
# As for the release: KLayout streams the DEF with the cells' own layouts, and the technology file is written
# beside the DEF because it names the LEFs relative to the DEF's folder.
$(ECO_PNR_DIR)/klayout.lyt: $(KLAYOUT_TECH)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(ECO_PNR_DIR)

$(ECO_PNR_DIR)/6_final.gds: $(ECO_PNR_DIR)/6_final.def $(ECO_PNR_DIR)/klayout.lyt
	@$(call run_logged, \
	    GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$< \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_PNR_DIR)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(ECO_PNR_DIR)/logs/6_final_gds.log)
	@grep -E "ERROR" $(ECO_PNR_DIR)/logs/6_final_gds.log && exit 1 || true
