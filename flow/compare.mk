# Views against an earlier release's: the abstract pin by pin and the timing models arc by arc

.PHONY: compare-abstract compare-abstract-selftest compare-liberty compare-liberty-selftest
COMPARE_DIR ?= $(VIEWS_DIR)/compare

# Abstract
# A derivative in another outline keeps every signal pin's edge, layer, shape and order along the edge, and the
# coordinates move. Set ABSTRACT_RELEASE_NEW to a committed abstract to run both targets without a layout.
ABSTRACT_RELEASE_BASE ?= views/$(DESIGN_TOP).lef
ABSTRACT_RELEASE_NEW ?= $(VIEWS_DIR)/$(VIEW_NAME).lef
ABSTRACT_SELFTEST_DIR = $(COMPARE_DIR)/abstract_selftest
# Two neighbours on the south edge, and the pins that the self-test moves to another layer, leaves out and
# leaves without a rectangle
ABSTRACT_SELFTEST_PAIR := cov_data[12] cov_data[13]
ABSTRACT_SELFTEST_LAYER_PIN := cov_data[12]
ABSTRACT_SELFTEST_DROP_PIN := frag_data[100]
ABSTRACT_SELFTEST_BARE_PIN := clk

compare-abstract: $(ABSTRACT_RELEASE_BASE) $(ABSTRACT_RELEASE_NEW) scripts/compare_abstract.py
	@mkdir -p $(COMPARE_DIR)
	python3 scripts/compare_abstract.py $(ABSTRACT_RELEASE_BASE) $(ABSTRACT_RELEASE_NEW) --list $(COMPARE_DIR)/pins.txt

# Each damaged copy of the new abstract must fail on its own rule, and the copy with a bare pin must stop the
# script with exit status 2.
compare-abstract-selftest: $(ABSTRACT_RELEASE_BASE) $(ABSTRACT_RELEASE_NEW) scripts/compare_abstract.py
	@mkdir -p $(ABSTRACT_SELFTEST_DIR)
	@awk -v first='$(word 1,$(ABSTRACT_SELFTEST_PAIR))' -v second='$(word 2,$(ABSTRACT_SELFTEST_PAIR))' ' \
	    /^  PIN / { pin = $$2 } \
	    NR == FNR { if (/^ *RECT / && (pin == first || pin == second)) rect[pin] = $$0; next } \
	    /^ *RECT / && pin == first { $$0 = rect[second] } \
	    /^ *RECT / && pin == second { $$0 = rect[first] } \
	    { print }' $(ABSTRACT_RELEASE_NEW) $(ABSTRACT_RELEASE_NEW) > $(ABSTRACT_SELFTEST_DIR)/order.lef
	@awk -v name='$(ABSTRACT_SELFTEST_LAYER_PIN)' ' \
	    /^  PIN / { pin = $$2 } \
	    pin == name && /^ *LAYER / { $$0 = "      LAYER " ($$2 == "M4" ? "M5" : "M4") " ;" } \
	    { print }' $(ABSTRACT_RELEASE_NEW) > $(ABSTRACT_SELFTEST_DIR)/layers.lef
	@awk -v name='$(ABSTRACT_SELFTEST_DROP_PIN)' ' \
	    $$1 == "PIN" && $$2 == name { skip = 1 } \
	    !skip { print } \
	    $$1 == "END" && $$2 == name { skip = 0 }' $(ABSTRACT_RELEASE_NEW) > $(ABSTRACT_SELFTEST_DIR)/names.lef
	@awk -v name='$(ABSTRACT_SELFTEST_BARE_PIN)' ' \
	    /^  PIN / { pin = $$2 } \
	    !(pin == name && /^ *RECT /) { print }' $(ABSTRACT_RELEASE_NEW) > $(ABSTRACT_SELFTEST_DIR)/unread.lef
	@failed=0; \
	for copy in order layers names unread; do \
	    case $$copy in \
	        unread) expected=2; line='^FAIL cannot read:' ;; \
	        *) expected=1; line="^FAIL $$copy:" ;; \
	    esac; \
	    log=$(ABSTRACT_SELFTEST_DIR)/$$copy.log; \
	    python3 scripts/compare_abstract.py $(ABSTRACT_RELEASE_BASE) $(ABSTRACT_SELFTEST_DIR)/$$copy.lef > $$log; \
	    status=$$?; \
	    if [ $$status -eq $$expected ] && grep -q "$$line" $$log; then \
	        echo "$$copy.lef (exit $$status): $$(grep -m 1 "$$line" $$log)"; \
	    else \
	        echo "$$copy.lef: exit $$status without the line $$line, see $$log"; failed=1; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

# Timing models
# Each corner's model is compared with release 4.1's and held against the interface budgets of the integration
# notes. Set LIBERTY_NEW_DIR and LIBERTY_NEW_NAME to committed models to run both targets without a layout.
LIBERTY_BASE_RELEASE ?= 4.1
LIBERTY_BASE_DIR ?= views
LIBERTY_BASE_NAME ?= $(DESIGN_TOP)-$(LIBERTY_BASE_RELEASE)
LIBERTY_NEW_DIR ?= $(VIEWS_DIR)
LIBERTY_NEW_NAME ?= $(VIEW_NAME)

# Budgets, clocks, uncertainty and derate of the functional constraints, and the loads of the integration notes.
# Tables are read at 20 ps of slew, which the constraints' BUFx4 driver gives into a few fF at SS.
LIBERTY_BUDGETS := --period clk=909 --period fabric_clk=1250 --budget param=690 --budget cov=365 --budget frag=410 \
    --budget scan=40% --uncertainty 30 --hold-uncertainty 8 --derate 5 --load 4 --load param_ready=10 --slew 20

# Mean clock arrival at the registers of release 4.2's layout, sign-off's clock figures in run G2 (integration
# notes, Clocks). The script moves these by another model's change in insertion delay, so the base release is held
# to the same arrivals shifted to its own tree.
LIBERTY_ARRIVAL_DIR ?= views
LIBERTY_ARRIVAL_NAME ?= $(DESIGN_TOP)-4.2
LIBERTY_ARRIVAL_slow ?= clk=253.2 fabric_clk=128.1
LIBERTY_ARRIVAL_typical ?= clk=185.7 fabric_clk=93.8
LIBERTY_ARRIVAL_fast ?= clk=147.5 fabric_clk=74.2

# old model, new model, corner
compare_liberty = python3 scripts/compare_liberty.py $(1) $(2) $(LIBERTY_BUDGETS) \
    --arrival-model $(LIBERTY_ARRIVAL_DIR)/$(LIBERTY_ARRIVAL_NAME)_$(3).lib \
    $(addprefix --arrival ,$(LIBERTY_ARRIVAL_$(3)))
liberty_base = $(LIBERTY_BASE_DIR)/$(LIBERTY_BASE_NAME)_$(1).lib
liberty_new = $(LIBERTY_NEW_DIR)/$(LIBERTY_NEW_NAME)_$(1).lib

# One corner: its reports and verdict lines
compare_liberty_corner = report=$(COMPARE_DIR)/liberty_$(1); \
    $(call compare_liberty,$(call liberty_base,$(1)),$(call liberty_new,$(1)),$(1)) --rst $$report.rst > $$report.txt; \
    status=$$?; echo "$(1) ($$report.txt):"; grep -E '^(PASS|FAIL)' $$report.txt; [ $$status -eq 0 ]

compare-liberty: $(foreach corner,$(VIEW_CORNERS),$(call liberty_base,$(corner)) $(call liberty_new,$(corner))) \
    scripts/compare_liberty.py
	@mkdir -p $(COMPARE_DIR)
	@failed=0; \
	$(foreach corner,$(VIEW_CORNERS),$(call compare_liberty_corner,$(corner)) || failed=1; ) \
	[ $$failed -eq 0 ]

# The damaged copy of the new slow model loses frag_ready's hold arc, and frag_valid's late clock-to-output tables
# rise by 250 ps, more than that output's margin. It must fail on both.
LIBERTY_SELFTEST_DIR = $(COMPARE_DIR)/liberty_selftest
LIBERTY_SELFTEST_MODEL ?= $(call liberty_new,slow)

define LIBERTY_DAMAGE
function raised(line,    out) {
    out = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
        out = out substr(line, 1, RSTART - 1) (substr(line, RSTART, RLENGTH) + rise)
        line = substr(line, RSTART + RLENGTH)
    }
    return out line
}

/^ *pin\(/ { pin = $$0; sub(/^ *pin\("/, "", pin); sub(/"\).*/, "", pin) }

/^ *timing\(\) *\{/ { group = $$0 ORS; depth = 1; type = ""; early = 0; table = 0; next }

depth {
    if (/timing_type/) type = $$0
    if (/sdf_cond/) early = 1
    if (/^ *cell_(rise|fall)\(/) table = 1
    else if (table && pin == rise_pin && type ~ /rising_edge/ && !early) $$0 = raised($$0)
    group = group $$0 ORS
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 1) table = 0
    if (depth == 0 && !(pin == drop_pin && type ~ drop_type)) printf "%s", group
    next
}

{ print }
endef
export LIBERTY_DAMAGE

compare-liberty-selftest: $(call liberty_base,slow) $(LIBERTY_SELFTEST_MODEL) scripts/compare_liberty.py
	@mkdir -p $(LIBERTY_SELFTEST_DIR)
	@awk -v drop_pin=frag_ready -v drop_type=hold_rising -v rise_pin=frag_valid -v rise=250 "$$LIBERTY_DAMAGE" \
	    $(LIBERTY_SELFTEST_MODEL) > $(LIBERTY_SELFTEST_DIR)/damaged_slow.lib
	@log=$(LIBERTY_SELFTEST_DIR)/damaged_slow.txt; \
	$(call compare_liberty,$(call liberty_base,slow),$(LIBERTY_SELFTEST_DIR)/damaged_slow.lib,slow) > $$log; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "the damaged model gave exit status $$status, not 1, see $$log"; exit 1; fi; \
	for line in '^FAIL arcs:' '^FAIL budget frag_\* output setup on clk:'; do \
	    grep "$$line" $$log || { echo "no line $$line, see $$log"; exit 1; }; \
	done; \
	grep -m 1 'hold_rising: old model only' $$log

# Pin table for the integration notes
# Every signal pin's place in release 1.0's abstract, which releases 1.1 and 2.0 keep, and in the committed abstract
# of this release, written into the documents.
.PHONY: pin-table
PIN_TABLE := doc/pins-$(VIEW_RELEASE).rst

pin-table: $(ABSTRACT_RELEASE_BASE) views/$(VIEW_NAME).lef scripts/compare_abstract.py
	@mkdir -p $(COMPARE_DIR)
	python3 scripts/compare_abstract.py $(ABSTRACT_RELEASE_BASE) views/$(VIEW_NAME).lef --list $(COMPARE_DIR)/pin_table.txt
	@{ echo "Pins of release $(VIEW_RELEASE)"; echo "===================="; echo; \
	  echo "Generated by \`\`make pin-table\`\` (\`\`scripts/compare_abstract.py\`\`) from \`\`$(ABSTRACT_RELEASE_BASE)\`\`, whose pins"; \
	  echo "releases 1.0 to 2.0 share, and \`\`views/$(VIEW_NAME).lef\`\`. Centres are in um in the block's own frame."; \
	  echo; cat $(COMPARE_DIR)/pin_table.txt; } > $(PIN_TABLE)

# Timing model table for the release notes
# The committed models of this release against release 2.0's at each corner, worst figure by port group, with the
# clock pins' own arcs, written into the documents.
.PHONY: liberty-table
LIBERTY_TABLE := doc/liberty-$(VIEW_RELEASE).rst

liberty-table: $(foreach corner,$(VIEW_CORNERS),$(call liberty_base,$(corner)) views/$(VIEW_NAME)_$(corner).lib) \
    scripts/compare_liberty.py
	@mkdir -p $(COMPARE_DIR)
	@$(foreach corner,$(VIEW_CORNERS),$(call compare_liberty,$(call liberty_base,$(corner)),views/$(VIEW_NAME)_$(corner).lib,$(corner)) \
	    --rst $(COMPARE_DIR)/table_$(corner).rst > $(COMPARE_DIR)/table_$(corner).txt || exit 1;)
	@{ echo "Timing models of release $(VIEW_RELEASE) against release $(LIBERTY_BASE_RELEASE)"; \
	  echo "=========================================================="; echo; \
	  echo "Generated by \`\`make liberty-table\`\` (\`\`scripts/compare_liberty.py\`\`) from the committed models, one table for"; \
	  echo "each corner. Each passes the interface budgets at release $(VIEW_RELEASE)'s mean clock arrivals (flow/compare.mk)."; \
	  $(foreach corner,$(VIEW_CORNERS),echo; cat $(COMPARE_DIR)/table_$(corner).rst;) } > $(LIBERTY_TABLE)
