# attr_interp: synthesis, layout and the checks that CI runs

DESIGN_TOP := attr_interp
BUILD := build
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
STAMPS := $(BUILD)/stamps

RTL_FILES := $(sort $(wildcard rtl/*.v))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP).toml

# Installed flow scripts and the Python that has KLayout's module, where the environment does not name them
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE

# Settings that the layout scripts read
export DESIGN_TOP FUNC_SDC SHIFT_SDC
export NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
export RESULTS_DIR := $(PNR_DIR)
export REPORTS_DIR := $(PNR_DIR)/reports

.NOTPARALLEL:
.DELETE_ON_ERROR:
.DEFAULT_GOAL := flow-ci
.PHONY: synth floorplan place report flow-ci equiv early check-floorplan check-floorplan-selftest \
    check-floorplan-final-selftest stage-spread picture clean FORCE

include tools/tools.mk
include flow/layout.mk
include flow/compare.mk
include eco/eco.mk
include tools/eco.mk
-include flow/eco/layout.mk
include tb/checks.mk
include tb/netlist_xcheck.mk
-include model/model.mk

synth: $(NETLIST) $(SYNTH_DIR)/reports/cells.txt
floorplan: $(PNR_DIR)/2_floorplan.odb
place: $(PNR_DIR)/3_place.odb
report: $(SYNTH_DIR)/reports/cells.txt $(PNR_DIR)/reports/2_floorplan.utilization.txt \
    $(PNR_DIR)/reports/3_place_func.summary.txt $(PNR_DIR)/reports/3_place_shift.summary.txt \
    $(PNR_DIR)/reports/3_place_cells.txt

# CI runs synthesis through placement, the reports and the floorplan check here, then the equivalence check and early.
flow-ci: place report check-floorplan

equiv: $(BUILD)/equiv/report.json

early: $(PNR_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out $(BUILD)/signoff/early

check-floorplan: $(PNR_DIR)/3_place.def
	CHECK_DEF=$< openroad -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/logs/check_floorplan.log 2>&1 || { cat $(PNR_DIR)/logs/check_floorplan.log; exit 1; }
	@grep -E "^(PASS|FAIL|NOT CHECKED)" $(PNR_DIR)/logs/check_floorplan.log

# The floorplan check must fail on a copy of the placed DEF with a vertex bank turned R90 and a fragment pin
# moved to the west edge, and name both faults.
SELFTEST_DIR := $(PNR_DIR)/selftest

check-floorplan-selftest: $(PNR_DIR)/3_place.def scripts/damage_def.py scripts/check_floorplan.tcl
	@mkdir -p $(SELFTEST_DIR)
	python3 scripts/damage_def.py $< $(SELFTEST_DIR)/damaged.def \
	    --turn u_vertex_store.u_bank_0.u_ram --move-to-west frag_valid
	@if CHECK_DEF=$(SELFTEST_DIR)/damaged.def openroad -no_splash -exit -threads $(THREADS) \
	    scripts/check_floorplan.tcl > $(SELFTEST_DIR)/check_floorplan.log 2>&1; then \
	    echo "the floorplan check passed a damaged layout"; exit 1; fi
	@grep -E "^FAIL macros: .*u_vertex_store.u_bank_0.u_ram turned R90" $(SELFTEST_DIR)/check_floorplan.log \
	    || { echo "the floorplan check missed the turned macro"; exit 1; }
	@grep -E "^FAIL pins: 1 off their edge or layer: frag_valid " $(SELFTEST_DIR)/check_floorplan.log \
	    || { echo "the floorplan check missed the misplaced pin"; exit 1; }
	@rm $(SELFTEST_DIR)/damaged.def

# On a copy of the final DEF with a cell, a wire segment, a via, a patch and a grid strap put into the notch,
# the floorplan check must fail on the notch alone and name every one of them.
NOTCH_FAULTS := cell u_interp_ctrl._12438_, grid VDD, wire u_interp_ctrl._05190_, wire u_interp_ctrl._05191_, \
    wire u_interp_ctrl._05192_

check-floorplan-final-selftest: $(PNR_DIR)/6_final.def scripts/damage_def.py scripts/check_floorplan.tcl
	@mkdir -p $(SELFTEST_DIR)
	python3 scripts/damage_def.py $< $(SELFTEST_DIR)/damaged_final.def \
	    --cell-into-notch u_interp_ctrl._12438_ --wire-into-notch u_interp_ctrl._05190_ \
	    --via-into-notch u_interp_ctrl._05191_ --patch-into-notch u_interp_ctrl._05192_ --strap-into-notch VDD
	@if CHECK_DEF=$(SELFTEST_DIR)/damaged_final.def openroad -no_splash -exit -threads $(THREADS) \
	    scripts/check_floorplan.tcl > $(SELFTEST_DIR)/check_floorplan_final.log 2>&1; then \
	    echo "the floorplan check passed a final layout with shapes in the notch"; exit 1; fi
	@grep -Fx "FAIL notch_empty: 5 shapes inside: $(NOTCH_FAULTS)" $(SELFTEST_DIR)/check_floorplan_final.log \
	    || { echo "the floorplan check missed a shape in the notch"; exit 1; }
	@grep -Fx "FAIL 1 rules" $(SELFTEST_DIR)/check_floorplan_final.log \
	    || { echo "the floorplan check failed on more than the notch"; exit 1; }
	@rm $(SELFTEST_DIR)/damaged_final.def

$(PNR_DIR)/3_place.def: $(PNR_DIR)/3_place.odb ;
$(PNR_DIR)/reports/2_floorplan.utilization.txt: $(PNR_DIR)/2_floorplan.odb
	@cat $@

# Cells by module and flavor
$(SYNTH_DIR)/reports/cells.txt: $(NETLIST) scripts/cell_report.py
	python3 scripts/cell_report.py $< $(ALL_LIBS) > $@
	@tail -4 $@

$(PNR_DIR)/reports/3_place_cells.txt: $(PNR_DIR)/3_place.v scripts/cell_report.py
	python3 scripts/cell_report.py $< $(ALL_LIBS) > $@
	@tail -4 $@

# Stamps
# A stage reruns when the content of its inputs changes, not their dates. A stamp holds the checksums of its
# inputs and is rewritten only when they differ, so a stage that is rebuilt into the same bytes stops the chain.
$(STAMPS)/%.sha256: FORCE
	@test -n "$(filter-out FORCE,$^)" || { echo "$@ has no inputs listed"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(STAMPS)/synth.sha256: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
$(STAMPS)/2_floorplan.sha256: $(NETLIST) $(FUNC_SDC) views/$(DESIGN_TOP).lef flow/common.tcl flow/2_floorplan.tcl \
    flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
$(STAMPS)/3_place.sha256: $(PNR_DIR)/2_floorplan.odb $(FUNC_SDC) flow/common.tcl flow/3_place.tcl flow/spares.tcl
$(STAMPS)/3_place_report_func.sha256: $(PNR_DIR)/3_place.odb $(FUNC_SDC) flow/common.tcl flow/report.tcl
$(STAMPS)/3_place_report_shift.sha256: $(PNR_DIR)/3_place.odb $(SHIFT_SDC) flow/common.tcl flow/report.tcl

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(STAMPS) $(BUILD)/equiv $(BUILD)/signoff/early

# Layout picture for the README, from the latest placed layout
picture: $(PNR_DIR)/3_place.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/images/attr_interp_placed.jpg \
	    openroad -no_splash -exit scripts/layout_picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1

# Picture of the ECO's new cells for the README, highlighted on the ECO's final layout
.PHONY: eco-picture
eco-picture: $(ECO_PNR_DIR)/6_final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/images/attr_interp_eco.jpg PICTURE_HIGHLIGHT='eco_*' \
	    openroad -gui -no_splash -exit scripts/layout_picture.tcl > $(ECO_PNR_DIR)/logs/picture.log 2>&1

# Stage spread of the interpolator on the placed database: worst register-to-register path into each cycle's
# registers, SRAM pins and ports aside. It fails above 15% of the period, which the specification sets for the
# routed database; on the placed one it is an estimate.
stage-spread: $(PNR_DIR)/3_place.odb scripts/stage_spread.tcl
	@SPREAD_STAGE=3_place SPREAD_REPORT=$(PNR_DIR)/reports/3_place_spread.txt $(LAYOUT) scripts/stage_spread.tcl \
	    > $(PNR_DIR)/logs/3_place_spread.log 2>&1; status=$$?; \
	    cat $(PNR_DIR)/reports/3_place_spread.txt 2>/dev/null || tail -20 $(PNR_DIR)/logs/3_place_spread.log; \
	    exit $$status
