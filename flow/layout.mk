# Layout after placement: broadcast copies, clock trees, routing, the timing ECO, recovery, finishing and the GDS,
# then sign-off, the project's own checks on the final layout and the views that the shader-core integrator takes

.PHONY: broadcast cts route eco recover final gds signoff signoff-run stage-spread-final stage-spread-broadcast slvt-share scan-shift views
.PHONY: picture-routed reset-xcheck check-floorplan-final check-copies

broadcast: $(PNR_DIR)/3_broadcast.odb
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
eco: $(PNR_DIR)/5_eco.odb
recover: $(PNR_DIR)/5_recover.odb
final: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v
gds: $(PNR_DIR)/6_final.gds

# Stages
$(STAMPS)/3_broadcast.sha256: $(PNR_DIR)/3_place.odb $(FUNC_SDC) flow/common.tcl flow/3_broadcast.tcl
$(STAMPS)/4_cts.sha256: $(PNR_DIR)/3_broadcast.odb $(FUNC_SDC) flow/common.tcl flow/corners.tcl \
    flow/scan_stitch.tcl flow/4_cts.tcl
$(STAMPS)/5_route.sha256: $(PNR_DIR)/4_cts.odb $(FUNC_SDC) flow/common.tcl flow/corners.tcl flow/5_route.tcl
$(STAMPS)/5_eco.sha256: $(PNR_DIR)/5_route.odb $(FUNC_SDC) flow/common.tcl flow/corners.tcl flow/5_eco.tcl \
    tools/routed_repair.tcl tools/routed_setup_repair.tcl
$(STAMPS)/5_recover.sha256: $(PNR_DIR)/5_eco.odb $(FUNC_SDC) flow/common.tcl flow/corners.tcl flow/5_recover.tcl
$(STAMPS)/6_final.sha256: $(PNR_DIR)/5_recover.odb $(FUNC_SDC) flow/common.tcl flow/corners.tcl flow/6_final.tcl

# Files that a stage writes beside its database. Without the empty recipe, make keeps their old dates once
# the database is rebuilt, and the GDS and the checks behind them stay stale.
$(PNR_DIR)/3_broadcast.v: $(PNR_DIR)/3_broadcast.odb ;
$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v: $(PNR_DIR)/6_final.odb ;

# GDS
# KLayout streams the DEF with the cells' own layouts, as the platform's flow does. The technology file
# names the LEFs relative to the DEF's folder, so it is written there. The fakerams have no layout and stay
# empty cells, which sign-off reads as black boxes.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PNR_DIR)/klayout.lyt: $(KLAYOUT_TECH)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(PNR_DIR)

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.def $(PNR_DIR)/klayout.lyt
	@$(call run_logged, \
	    GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$< \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(PNR_DIR)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(PNR_DIR)/logs/6_final_gds.log)
	@grep -E "ERROR" $(PNR_DIR)/logs/6_final_gds.log && exit 1 || true

# Sign-off
# One whole run on the final layout, then the project's own scripts on the routed database. The command's
# verdict is kept until the scripts have run, and make -k signoff goes on past a script that fails. The run
# writes its figures to runs/signoff.csv, which the record check of later runs compares against, and holds
# the committed abstract and timing models in views/ against the ones built from this layout.
SIGNOFF_JOBS := 8
SIGNOFF_STATUS := $(BUILD)/signoff/full.status
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typical fast
# The abstract and timing models are named after the release that the sources make, so that those of releases 1.0
# (views/attr_interp.lef, views/attr_interp_*.lib), 1.1 (views/attr_interp-1.1_*.lib), 2.0
# (views/attr_interp-2.0.lef, views/attr_interp-2.0_*.lib), 3.0 (views/attr_interp-3.0.lef,
# views/attr_interp-3.0_*.lib), 4.0 (views/attr_interp-4.0.lef, views/attr_interp-4.0_*.lib) and 4.1
# (views/attr_interp-4.1.lef, views/attr_interp-4.1_*.lib) stay beside them.
VIEW_RELEASE := 4.2
VIEW_NAME := $(DESIGN_TOP)-$(VIEW_RELEASE)
COMMITTED_VIEWS := $(VIEWS_DIR)/$(VIEW_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_NAME)_$(corner).lib)

# make signoff signs off the layout of the sources as they stand. Releases 1.0 and 1.1 are built by make signoff
# at their own commits (README).
signoff: signoff-run stage-spread-final slvt-share scan-shift reset-xcheck check-floorplan-final check-copies \
    equiv-final equiv-copies-abc abstract-check compare-abstract compare-liberty check-spares slack-classes \
    power-breakdown netlist-xcheck netlist-xcheck-strict netlist-xcheck-selftest netlist-benches
	@test "$$(cat $(SIGNOFF_STATUS))" = 0 || { echo "sign-off failed, see $(BUILD)/signoff/full"; exit 1; }

signoff-run: $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds $(COMMITTED_VIEWS)
	@mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) -D layout=$(PNR_DIR)/6_final -D synth=$(NETLIST) -D views=$(VIEWS_DIR) \
	    -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/full; echo $$? > $(SIGNOFF_STATUS)

stage-spread-final: $(PNR_DIR)/6_final.odb scripts/stage_spread.tcl
	@$(call run_logged,SPREAD_STAGE=6_final SPREAD_REPORT=$(PNR_DIR)/reports/6_final_spread.txt \
	    $(LAYOUT) scripts/stage_spread.tcl,$(PNR_DIR)/logs/6_final_spread.log)
	@cat $(PNR_DIR)/reports/6_final_spread.txt

# The same estimate after the broadcast copies, the last database before the clock tree. It is not part of
# make signoff, and it fails on the signed-off layout (signoff/pending, stage_spread_broadcast).
stage-spread-broadcast: $(PNR_DIR)/3_broadcast.odb scripts/stage_spread.tcl
	@$(call run_logged,SPREAD_STAGE=3_broadcast SPREAD_REPORT=$(PNR_DIR)/reports/3_broadcast_spread.txt \
	    $(LAYOUT) scripts/stage_spread.tcl,$(PNR_DIR)/logs/3_broadcast_spread.log)
	@cat $(PNR_DIR)/reports/3_broadcast_spread.txt

# Spare cells on the final layout: every window of the packet parser's size with half its area in rows holds the
# metal-only set, every spare input is tied and every output open; their groups and places go to
# reports/spares.txt. The self-test leaves out one group in the south arm, which must leave windows short. CI
# checks the placed DEF (SPARES_DEF), where the groups already stand fixed.
.PHONY: check-spares check-spares-selftest
SPARES_DEF ?= $(PNR_DIR)/6_final.def

check-spares: $(SPARES_DEF) scripts/check_spares.py
	python3 scripts/check_spares.py $< --list $(PNR_DIR)/reports/spares.txt

check-spares-selftest: $(SPARES_DEF) scripts/check_spares.py
	@if python3 scripts/check_spares.py $< --drop-group spare_06_01 > $(PNR_DIR)/logs/check_spares_selftest.log; then \
	    echo "the spare check passed a layout without group spare_06_01"; exit 1; fi
	@grep "^FAIL spare windows" $(PNR_DIR)/logs/check_spares_selftest.log

# The next two read the last sign-off run of BUILD and have no sign-off run among their prerequisites, so that
# they never start one; make signoff runs them after it.
# Setup and hold by kind of path, from sign-off's endpoint tables: register and macro paths keep 10 ps of setup at
# SS in the functional mode, port paths release 1.1's 1.3 ps, shift setup stays met, and every path keeps 6 ps of
# hold at FF in both modes for the chip's flat timing.
.PHONY: slack-classes power-breakdown
SLACK_FLOORS := internal:func:SS:setup=10 ports:func:SS:setup=1.3 internal:shift:SS:setup=0 ports:shift:SS:setup=0 \
    internal:func:FF:hold=6 ports:func:FF:hold=6 internal:shift:FF:hold=6 ports:shift:FF:hold=6

slack-classes: scripts/slack_classes.py
	python3 scripts/slack_classes.py $(BUILD)/signoff/full $(addprefix --floor ,$(SLACK_FLOORS))

# Power by group on the workload, from sign-off's instance table, with the registers split into their clock pins
# and their data by a second estimate in which the registers' data stand still (scripts/power_estimate.tcl).
POWER_DIR := $(BUILD)/power
POWER_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(POWER_DIR)/clock_only.tsv: $(PNR_DIR)/6_final.odb scripts/power_estimate.tcl
	@$(call run_logged,POWER_CLOCK_ONLY=1 POWER_DB=$(PNR_DIR)/6_final.odb \
	    POWER_WIRES=$(BUILD)/signoff/full/parasitics/TT.spef POWER_ACTIVITY=$(BUILD)/signoff/full/activity/activity.tcl \
	    POWER_TABLE=$@ $(LAYOUT) scripts/power_estimate.tcl,$(POWER_DIR)/clock_only.log)

power-breakdown: $(POWER_DIR)/clock_only.tsv scripts/power_breakdown.py
	python3 scripts/power_breakdown.py $(BUILD)/signoff/full/power/instances.tsv --synth $(NETLIST) \
	    --lef $(POWER_LEFS) --clock-only $< | tee $(POWER_DIR)/breakdown.txt

# Floorplan check on the final layout, where the scan chains are stitched and checked in full
check-floorplan-final: $(PNR_DIR)/6_final.def scripts/check_floorplan.tcl
	@$(call run_logged,CHECK_DEF=$< openroad -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl, \
	    $(PNR_DIR)/logs/check_floorplan_final.log)
	@grep -E "^(PASS|FAIL|NOT CHECKED)" $(PNR_DIR)/logs/check_floorplan_final.log
	@! grep -q "^NOT CHECKED" $(PNR_DIR)/logs/check_floorplan_final.log

# Broadcast copies
# Each copy must have its register's cell, clock, data and scan enable, so that it loads the register's value
# at every edge. The check must also fail once the first two copies trade their data nets, and once the first
# copy's scan enable is inverted.
check-copies: $(PNR_DIR)/3_broadcast.v scripts/check_copies.py
	python3 scripts/check_copies.py $<
	@if python3 scripts/check_copies.py $< --swap-data > /dev/null; then \
	    echo "the copy check passed two copies with swapped data"; exit 1; fi
	@if python3 scripts/check_copies.py $< --invert-enable > /dev/null; then \
	    echo "the copy check passed a copy with an inverted scan enable"; exit 1; fi

# Copy link in ABC
# Yosys writes an AIGER of the folded and of the broadcast netlist, with scan enable low, the fakerams cut out
# and every latch at 0, and ABC's register correspondence pairs each copy with its register. A clock input is
# high in the steps that hold its rising edge, so the two clocks tick freely and the clock gates act as enables.
# The self-test gives one copy the data of another bit, which must end in a counterexample, and clocks one copy
# from a data net, which the clock check must refuse.
.PHONY: equiv-copies-abc equiv-copies-abc-selftest
COPIES_ABC_DIR := $(BUILD)/equiv_copies_abc
COPIES_ABC := python3 scripts/equiv_copies_abc.py $(COPIES_ABC_DIR)/3_folded.v $(COPIES_ABC_DIR)/3_broadcast.v \
    --liberty $(ALL_LIBS) --time-limit 1800
COPIES_ABC_FILES := $(COPIES_ABC_DIR)/3_folded.v scripts/equiv_copies_abc.py scripts/equiv_tick_cells.v \
    scripts/equiv_tick_map.v

$(COPIES_ABC_DIR)/3_broadcast.v: $(PNR_DIR)/3_broadcast.v scripts/remove_ports.py
	@mkdir -p $(@D)
	python3 scripts/remove_ports.py scan_out < $< > $@

$(COPIES_ABC_DIR)/3_folded.v: $(COPIES_ABC_DIR)/3_broadcast.v scripts/fold_copies.py
	python3 scripts/fold_copies.py < $< > $@

equiv-copies-abc: $(COPIES_ABC_FILES)
	$(COPIES_ABC) --work $(COPIES_ABC_DIR)/proof

equiv-copies-abc-selftest: $(COPIES_ABC_FILES)
	@mkdir -p $(COPIES_ABC_DIR)
	@$(COPIES_ABC) --work $(COPIES_ABC_DIR)/copy_data --damage copy-data > $(COPIES_ABC_DIR)/copy_data.log || true
	@cat $(COPIES_ABC_DIR)/copy_data.log
	@grep -q "^COPY LINK FAIL: ABC found a counterexample" $(COPIES_ABC_DIR)/copy_data.log || \
	    { echo "no counterexample for a copy with another bit's data"; exit 1; }
	@$(COPIES_ABC) --work $(COPIES_ABC_DIR)/clock --damage clock > $(COPIES_ABC_DIR)/clock.log || true
	@cat $(COPIES_ABC_DIR)/clock.log
	@grep -q "^COPY LINK NOT PROVEN: .* clock faults" $(COPIES_ABC_DIR)/clock.log || \
	    { echo "the clock check passed a copy clocked by a data net"; exit 1; }

# SLVT is capped at 25% of all cells, counted in the final netlist without taps and fillers.
slvt-share: $(PNR_DIR)/6_final.v scripts/cell_report.py
	python3 scripts/cell_report.py $< $(ALL_LIBS) > $(PNR_DIR)/reports/6_final_cells.txt
	@awk '$$1 == "SLVT" { found = 1; share = $$3 + 0; print "SLVT share " $$3 " of all cells, limit 25%" } \
	    END { exit !(found && share <= 25) }' $(PNR_DIR)/reports/6_final_cells.txt

# Four-state reset check of the RTL: no control output is unknown after either reset
reset-xcheck:
	$(MAKE) -f tb/bench.mk xcheck BENCH_DIR=$(BUILD)/bench

# Scan shift
# The final netlist shifts a random pattern through every chain in the four-state simulator, with cell models
# that Yosys writes from the slow libraries. Those leave out the clock gates, which have models of their own,
# and the fakerams come from the testbench's models. Chain lengths are taken from the stitching in the clock
# tree stage's log.
SCAN_DIR := $(BUILD)/scan_shift

$(SCAN_DIR)/cells.v: $(ALL_LIBS)
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(filter-out %fakeram_256x64.lib %fakeram_256x128.lib,$(ALL_LIBS)),\
	    read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) write_verilog -noattr $@"

$(SCAN_DIR)/lengths.txt: $(PNR_DIR)/4_cts.odb
	@mkdir -p $(@D)
	awk '/^scan chain/ { printf "+length%d=%d\n", $$3, $$6 }' $(PNR_DIR)/logs/4_cts.log > $@
	@test $$(wc -l < $@) -eq 16 || { echo "the stitching log names $$(wc -l < $@) chains, not 16"; exit 1; }

scan-shift: $(PNR_DIR)/6_final.v $(SCAN_DIR)/cells.v $(SCAN_DIR)/lengths.txt scripts/scan_shift_icg.v \
    scripts/scan_shift_tb.sv
	@$(call run_logged,$(FOURSTATE_SIM) --top scan_shift_tb --timescale 1ns/1ps --threads $(THREADS) \
	    --build-threads $(THREADS) $(SCAN_DIR)/cells.v scripts/scan_shift_icg.v \
	    $(wildcard tb/models/fakeram_*.v) $(PNR_DIR)/6_final.v scripts/scan_shift_tb.sv $$(cat $(SCAN_DIR)/lengths.txt),$(SCAN_DIR)/scan_shift.log)
	@grep -E "^scan chain|^SCAN" $(SCAN_DIR)/scan_shift.log
	@grep -q "^SCAN PASS" $(SCAN_DIR)/scan_shift.log

# Views for the integrator
# The Liberty models are written one corner to a session, from constraints without the driving cells of the
# slow library, because a model counts the clock port's driver into every arc.
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP), .gds .v .spef _func.sdc _shift.sdc) $(COMMITTED_VIEWS)

views: $(VIEW_FILES)

# The abstract and the models name the last commit that changed the sources they are built from, so that a
# rebuild at a later commit with the same sources gives the same files.
VIEW_SOURCES := rtl constraints flow/*.tcl tools/synth.tcl tools/tools.mk tools/routed_repair.tcl \
    tools/routed_setup_repair.tcl scripts/write_views.tcl
VIEW_COMMIT := $(or $(shell git log -1 --format=%h -- $(VIEW_SOURCES) 2>/dev/null),unknown)
VIEW_HEADER = make views, from the final layout of the sources at commit $(VIEW_COMMIT)

$(VIEWS_DIR)/%_views.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(PNR_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP).v: $(PNR_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: $(PNR_DIR)/6_final.odb constraints/%.sdc scripts/write_views.tcl
	@$(call run_logged,VIEW=sdc VIEW_MODE=$* VIEW_SDC=constraints/$*.sdc VIEW_FILE=$@ \
	    $(LAYOUT) scripts/write_views.tcl,$(VIEWS_DIR)/logs/sdc_$*.log)

$(VIEWS_DIR)/$(VIEW_NAME)_%.lib: $(PNR_DIR)/6_final.odb $(VIEWS_DIR)/func_views.sdc scripts/write_views.tcl
	@$(call run_logged,VIEW=liberty VIEW_CORNER=$* VIEW_SDC=$(VIEWS_DIR)/func_views.sdc VIEW_FILE=$@ VIEW_HEADER="$(VIEW_HEADER)" \
	    $(LAYOUT) scripts/write_views.tcl,$(VIEWS_DIR)/logs/liberty_$*.log)

$(VIEWS_DIR)/$(DESIGN_TOP).%: $(PNR_DIR)/6_final.odb $(VIEWS_DIR)/func_views.sdc scripts/write_views.tcl
	@$(call run_logged,VIEW=$* VIEW_SDC=$(VIEWS_DIR)/func_views.sdc VIEW_FILE=$@ VIEW_HEADER="$(VIEW_HEADER)" \
	    $(LAYOUT) scripts/write_views.tcl,$(VIEWS_DIR)/logs/$*.log)

$(VIEWS_DIR)/$(VIEW_NAME).lef: $(PNR_DIR)/6_final.odb $(VIEWS_DIR)/func_views.sdc scripts/write_views.tcl
	@$(call run_logged,VIEW=lef VIEW_SDC=$(VIEWS_DIR)/func_views.sdc VIEW_FILE=$@ VIEW_HEADER="$(VIEW_HEADER)" \
	    $(LAYOUT) scripts/write_views.tcl,$(VIEWS_DIR)/logs/lef.log)

# Abstract against release 3.0's
# Release 3.0's smaller outline moved every pin, so its abstract is the base that later releases are held to: the
# abstract must equal views/attr_interp-3.0.lef below its first line, which names the make target and commit.
# make compare-abstract holds the pins' names, directions, layers, sides and order to release 2.0's, which are
# release 1.0's. The self-test moves one pin by one grid step in a copy, which must fail.
.PHONY: abstract-check abstract-check-selftest
ABSTRACT_BASE := views/$(DESIGN_TOP)-3.0.lef

abstract-check: $(VIEWS_DIR)/$(VIEW_NAME).lef $(ABSTRACT_BASE)
	@tail -n +2 $< > $(VIEWS_DIR)/lef_body.txt
	@if tail -n +2 $(ABSTRACT_BASE) | cmp -s - $(VIEWS_DIR)/lef_body.txt; then \
	    echo "PASS the abstract equals release 3.0's below its first line"; \
	else echo "FAIL the abstract differs from release 3.0's:"; \
	    tail -n +2 $(ABSTRACT_BASE) | diff - $(VIEWS_DIR)/lef_body.txt | head -20; exit 1; fi

abstract-check-selftest: $(VIEWS_DIR)/$(VIEW_NAME).lef
	@mkdir -p $(VIEWS_DIR)/selftest
	@awk '!done && /^ *RECT/ { sub(/RECT +[0-9.]+/, "&1"); done = 1 } { print }' $< > $(VIEWS_DIR)/selftest/$(VIEW_NAME).lef
	@if $(MAKE) --no-print-directory -o $(VIEWS_DIR)/selftest/$(VIEW_NAME).lef abstract-check \
	    VIEWS_DIR=$(VIEWS_DIR)/selftest > $(VIEWS_DIR)/selftest/abstract_check.log 2>&1; then \
	    echo "the abstract check passed a moved pin"; exit 1; fi
	@grep -q "^FAIL the abstract differs" $(VIEWS_DIR)/selftest/abstract_check.log || \
	    { cat $(VIEWS_DIR)/selftest/abstract_check.log; exit 1; }
	@echo "the abstract check fails on a moved pin, as it must"

# Models against sign-off
# A table of the three Liberty models beside sign-off's timing of the same boundary paths, from the views and
# the last sign-off run of BUILD, in three single-threaded timing sessions. It has no prerequisites, so that it
# never rebuilds the views of a signed-off build, and the script stops where a view or report is missing.
.PHONY: model-table
MODEL_TABLE_DIR ?= $(VIEWS_DIR)/model_table

model-table:
	python3 scripts/model_timing_table.py $(BUILD) $(MODEL_TABLE_DIR) --model-name $(VIEW_NAME) $(MODEL_TABLE_ARGS)

# Picture of the routed layout for the README
picture-routed: $(PNR_DIR)/6_final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/images/attr_interp_$(VIEW_RELEASE)_routed.jpg \
	    openroad -no_splash -exit scripts/layout_picture.tcl > $(PNR_DIR)/logs/picture_routed.log 2>&1

# Picture of the final layout with the spare cells highlighted, for the README and the release notes
.PHONY: picture-spares
picture-spares: $(PNR_DIR)/6_final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/images/attr_interp_$(VIEW_RELEASE)_spares.jpg PICTURE_HIGHLIGHT='spare_*' \
	    PICTURE_RESOLUTION=0.15 \
	    openroad -gui -no_splash -exit scripts/layout_picture.tcl > $(PNR_DIR)/logs/picture_spares.log 2>&1

# Density by region and heat maps
# Placed density of the L core, of each arm and of the band above the coefficient macros, and pictures of the
# placement density and of the congestion of OpenROAD's own global route, for the run records. DENSITY_DEF names
# the layout, the placed one by default.
.PHONY: region-density heatmaps
DENSITY_DEF ?= $(PNR_DIR)/3_place.def
HEATMAP_DIR ?= $(PNR_DIR)/reports

region-density: $(DENSITY_DEF) scripts/region_density.tcl
	@REGION_DEF=$< openroad -no_splash -exit -threads $(THREADS) scripts/region_density.tcl \
	    > $(PNR_DIR)/logs/region_density.log 2>&1 || { tail -20 $(PNR_DIR)/logs/region_density.log; exit 1; }
	@sed -n '/^region /,$$p' $(PNR_DIR)/logs/region_density.log

heatmaps: $(DENSITY_DEF) scripts/heatmap_picture.tcl
	@for map in density congestion; do \
	    QT_QPA_PLATFORM=offscreen HEATMAP=$$map HEATMAP_DEF=$< HEATMAP_PNG=$(HEATMAP_DIR)/$(basename $(notdir $<))_$$map.jpg \
	        openroad -gui -no_splash -exit -threads $(THREADS) scripts/heatmap_picture.tcl \
	        > $(PNR_DIR)/logs/heatmap_$$map.log 2>&1 || { tail -20 $(PNR_DIR)/logs/heatmap_$$map.log; exit 1; }; \
	    test -s $(HEATMAP_DIR)/$(basename $(notdir $<))_$$map.jpg || { echo "no $$map picture"; exit 1; }; \
	done
