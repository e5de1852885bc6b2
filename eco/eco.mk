# Functional ECO on a released layout
# A change after release goes in as patches in eco/, which are applied to a copy of the sources in the build
# folder. The ECO's synthesis, testbench and sign-off read that copy, and the released sources stay as they are.
# The layout in $(PNR_DIR) is the release that the ECO starts from. Release 1.1's configuration check was made
# this way on release 1.0 (its commit holds its patches) and is now part of the sources, so eco/ holds no patch
# and the ECO's targets stop at once; none of them is part of make signoff or CI.

.PHONY: eco-src eco-synth eco-bench

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE := rtl tb model tests tools constraints scripts design.json
ECO_TREE_FILES := $(shell find $(ECO_TREE) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' 2>/dev/null | sort)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST := $(ECO_DIR)/synth/$(DESIGN_TOP).v
ECO_PNR_DIR := $(ECO_DIR)/pnr

# Registers whose next state the change is meant to reach, as globs (brackets as [[]). Their cones are patched even
# where no random pattern reaches the change, and a difference anywhere else stops the ECO. A change sets them.
ECO_REGISTERS :=

eco-src: $(ECO_SRC)/.patched
eco-synth: $(ECO_NETLIST)

# Patched copy
# The cases are generated again from the patched model, so that the ECO's testbench reads cases that the new
# model wrote.
$(STAMPS)/eco_src.sha256: $(ECO_TREE_FILES) $(ECO_PATCHES) eco/eco.mk

$(ECO_SRC)/.patched: $(STAMPS)/eco_src.sha256
	@test -n "$(ECO_PATCHES)" || { echo "eco/ holds no patch: the ECO flow has no change to make"; exit 1; }
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_TREE) | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	    echo "patch $$patch"; patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f model/cases.mk cases > $(ECO_DIR)/cases.log
	@touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/.patched ;

# Testbench of the patched copy, every run in Verilator
eco-bench: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk bench BENCH_DIR=$(CURDIR)/$(ECO_DIR)/bench

# Sign-off of the ECO
# One whole run of the ECO's configuration on its final layout, then the project's own scripts on the same
# database, as for the release. The frozen check compares the layout with the release's final DEF.
.PHONY: eco-signoff eco-signoff-run eco-stage-spread eco-slvt-share eco-scan-shift eco-reset-xcheck \
    eco-check-floorplan eco-views eco-lef-check eco-lef-check-selftest

ECO_SIGNOFF_CONFIG := signoff/$(DESIGN_TOP)_eco.toml
ECO_SIGNOFF_STATUS := $(BUILD)/signoff/eco.status
ECO_VIEWS_DIR := $(ECO_DIR)/views
# The release that the ECO makes, which names its timing models
ECO_RELEASE ?= next
ECO_COMMITTED_VIEWS := $(ECO_VIEWS_DIR)/$(DESIGN_TOP).lef \
    $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(DESIGN_TOP)-$(ECO_RELEASE)_$(corner).lib)

eco-signoff: eco-signoff-run eco-stage-spread eco-slvt-share eco-scan-shift eco-reset-xcheck eco-check-floorplan \
    eco-lef-check
	@test "$$(cat $(ECO_SIGNOFF_STATUS))" = 0 || { echo "the ECO's sign-off failed, see $(BUILD)/signoff/eco"; exit 1; }

eco-signoff-run: $(ECO_PNR_DIR)/6_final.def $(ECO_PNR_DIR)/6_final.gds $(ECO_COMMITTED_VIEWS) $(PNR_DIR)/6_final.def \
    $(ECO_SRC)/.patched
	@mkdir -p $(BUILD)/signoff
	signoff run $(ECO_SIGNOFF_CONFIG) -D layout=$(ECO_PNR_DIR)/6_final -D synth=$(ECO_NETLIST) -D views=$(ECO_VIEWS_DIR) \
	    -D start=$(PNR_DIR)/6_final -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/eco; echo $$? > $(ECO_SIGNOFF_STATUS)

# The project's own scripts on the ECO's database
eco-stage-spread: $(ECO_PNR_DIR)/6_final.odb scripts/stage_spread.tcl
	@$(call run_logged,RESULTS_DIR=$(ECO_PNR_DIR) REPORTS_DIR=$(ECO_PNR_DIR)/reports SPREAD_STAGE=6_final \
	    SPREAD_REPORT=$(ECO_PNR_DIR)/reports/6_final_spread.txt $(LAYOUT) scripts/stage_spread.tcl, \
	    $(ECO_PNR_DIR)/logs/6_final_spread.log)
	@cat $(ECO_PNR_DIR)/reports/6_final_spread.txt

eco-slvt-share: $(ECO_PNR_DIR)/6_final.v scripts/cell_report.py
	python3 scripts/cell_report.py $< $(ALL_LIBS) > $(ECO_PNR_DIR)/reports/6_final_cells.txt
	@awk '$$1 == "SLVT" { found = 1; share = $$3 + 0; print "SLVT share " $$3 " of all cells, limit 25%" } \
	    END { exit !(found && share <= 25) }' $(ECO_PNR_DIR)/reports/6_final_cells.txt

# The chains are the release's, so their lengths come from its stitching log.
eco-scan-shift: $(ECO_PNR_DIR)/6_final.v $(SCAN_DIR)/cells.v $(SCAN_DIR)/lengths.txt scripts/scan_shift_icg.v \
    scripts/scan_shift_tb.sv
	@$(call run_logged,$(FOURSTATE_SIM) --top scan_shift_tb --timescale 1ns/1ps --threads $(THREADS) \
	    --build-threads $(THREADS) $(SCAN_DIR)/cells.v scripts/scan_shift_icg.v \
	    $(wildcard tb/models/fakeram_*.v) $(ECO_PNR_DIR)/6_final.v scripts/scan_shift_tb.sv \
	    $$(cat $(SCAN_DIR)/lengths.txt),$(ECO_DIR)/scan_shift/scan_shift.log)
	@grep -E "^scan chain|^SCAN" $(ECO_DIR)/scan_shift/scan_shift.log
	@grep -q "^SCAN PASS" $(ECO_DIR)/scan_shift/scan_shift.log

eco-reset-xcheck: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk xcheck BENCH_DIR=$(CURDIR)/$(ECO_DIR)/bench

eco-check-floorplan: $(ECO_PNR_DIR)/6_final.def scripts/check_floorplan.tcl
	@$(call run_logged,CHECK_DEF=$< openroad -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl, \
	    $(ECO_PNR_DIR)/logs/check_floorplan_final.log)
	@grep -E "^(PASS|FAIL|NOT CHECKED)" $(ECO_PNR_DIR)/logs/check_floorplan_final.log
	@! grep -q "^NOT CHECKED" $(ECO_PNR_DIR)/logs/check_floorplan_final.log

# Views of the ECO's release
# The timing models are written as the release's, from the ECO's final layout, and named after the new release,
# with a hyphen so that release 1.0's views/attr_interp_*.lib do not match them. The abstract must equal release
# 1.0's below its first line, which names the make target and commit.
ECO_VIEW_COMMIT := $(or $(shell git log -1 --format=%h -- $(VIEW_SOURCES) eco flow/eco scripts/eco_cones.py \
    tools/eco.mk 2>/dev/null),unknown)
ECO_VIEW_HEADER = make eco-views, from the ECO's final layout of the sources at commit $(ECO_VIEW_COMMIT)
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS_DIR)/$(DESIGN_TOP), .gds .lef .v .spef _func.sdc _shift.sdc) \
    $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/$(DESIGN_TOP)-$(ECO_RELEASE)_$(corner).lib)

eco-views: $(ECO_VIEW_FILES)

$(ECO_VIEWS_DIR)/%_views.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

$(ECO_VIEWS_DIR)/$(DESIGN_TOP).gds: $(ECO_PNR_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_DIR)/$(DESIGN_TOP).v: $(ECO_PNR_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: $(ECO_PNR_DIR)/6_final.odb constraints/%.sdc scripts/write_views.tcl
	@$(call run_logged,RESULTS_DIR=$(ECO_PNR_DIR) VIEW=sdc VIEW_MODE=$* VIEW_SDC=constraints/$*.sdc VIEW_FILE=$@ \
	    $(LAYOUT) scripts/write_views.tcl,$(ECO_VIEWS_DIR)/logs/sdc_$*.log)

$(ECO_VIEWS_DIR)/$(DESIGN_TOP)-$(ECO_RELEASE)_%.lib: $(ECO_PNR_DIR)/6_final.odb $(ECO_VIEWS_DIR)/func_views.sdc \
    scripts/write_views.tcl
	@$(call run_logged,RESULTS_DIR=$(ECO_PNR_DIR) VIEW=liberty VIEW_CORNER=$* VIEW_SDC=$(ECO_VIEWS_DIR)/func_views.sdc \
	    VIEW_FILE=$@ VIEW_HEADER="$(ECO_VIEW_HEADER)" $(LAYOUT) scripts/write_views.tcl,$(ECO_VIEWS_DIR)/logs/liberty_$*.log)

$(ECO_VIEWS_DIR)/$(DESIGN_TOP).%: $(ECO_PNR_DIR)/6_final.odb $(ECO_VIEWS_DIR)/func_views.sdc scripts/write_views.tcl
	@$(call run_logged,RESULTS_DIR=$(ECO_PNR_DIR) VIEW=$* VIEW_SDC=$(ECO_VIEWS_DIR)/func_views.sdc VIEW_FILE=$@ \
	    VIEW_HEADER="$(ECO_VIEW_HEADER)" $(LAYOUT) scripts/write_views.tcl,$(ECO_VIEWS_DIR)/logs/$*.log)

eco-lef-check: $(ECO_VIEWS_DIR)/$(DESIGN_TOP).lef views/$(DESIGN_TOP).lef
	@tail -n +2 $< > $(ECO_VIEWS_DIR)/lef_body.txt
	@if tail -n +2 views/$(DESIGN_TOP).lef | cmp -s - $(ECO_VIEWS_DIR)/lef_body.txt; then \
	    echo "PASS the ECO's abstract equals release 1.0's below its first line"; \
	else echo "FAIL the ECO's abstract differs from release 1.0's:"; \
	    tail -n +2 views/$(DESIGN_TOP).lef | diff - $(ECO_VIEWS_DIR)/lef_body.txt | head -20; exit 1; fi

# The abstract check must fail once a pin of the ECO's abstract is moved by one grid step.
eco-lef-check-selftest: $(ECO_VIEWS_DIR)/$(DESIGN_TOP).lef
	@mkdir -p $(ECO_DIR)/selftest
	@awk '!done && /^ *RECT/ { sub(/RECT +[0-9.]+/, "&1"); done = 1 } { print }' $< > $(ECO_DIR)/selftest/$(DESIGN_TOP).lef
	@if $(MAKE) --no-print-directory -o $(ECO_DIR)/selftest/$(DESIGN_TOP).lef eco-lef-check ECO_VIEWS_DIR=$(ECO_DIR)/selftest \
	    > $(ECO_DIR)/selftest/lef_check.log 2>&1; then echo "the abstract check passed a moved pin"; exit 1; fi
	@grep -q "^FAIL the ECO's abstract differs" $(ECO_DIR)/selftest/lef_check.log || \
	    { cat $(ECO_DIR)/selftest/lef_check.log; exit 1; }
	@echo "the abstract check fails on a moved pin, as it must"
