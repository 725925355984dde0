# Hand-off views of the final routed block: GDS, LEF, Liberty of each mode
# and corner, SPEF, netlist, flat SDC of each mode and the scan chains

# Views of a level carry its name, while the cell inside them stays
# organza_psl, the RTL top, at every level.
HANDOFF_NAME := $(LEVEL)
# Lane count: the design file's define, else the RTL's default
HANDOFF_LANES := $(or $(patsubst PSL_LANES=%,%,$(filter PSL_LANES=%,$(RTL_DEFINES))),$(shell sed -n 's/^`define PSL_LANES //p' rtl/organza_psl.sv))

HANDOFF ?= $(LEVEL_BUILD)/handoff
HANDOFF_WORK ?= $(LEVEL_BUILD)/handoff_work
HANDOFF_SOURCE ?= $(LEVEL_BUILD)/handoff_src
HANDOFF_DB ?= $(HANDOFF_SOURCE)/10_eco.odb
HANDOFF_GDS ?= $(HANDOFF_SOURCE)/10_eco.gds
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift capture
HANDOFF_TYPICAL := $(HANDOFF)/$(HANDOFF_NAME).lef $(HANDOFF)/$(HANDOFF_NAME).v $(HANDOFF)/scan_chains.txt $(HANDOFF)/$(HANDOFF_NAME)_scan.def
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_NAME)_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(HANDOFF_NAME)_$(mode).sdc)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_NAME)_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(HANDOFF)/$(HANDOFF_NAME).gds $(HANDOFF_TYPICAL) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIBS)

HANDOFF_TARGETS := handoff handoff-source handoff-compare handoff-compare-negative handoff-check handoff-check-negative
.PHONY: $(HANDOFF_TARGETS) $(addsuffix -level,$(HANDOFF_TARGETS))

# Without a level the hand-off is that of this release: revision 5 of both
# lane counts and revision 6. A level given on the command line
# (LEVEL=organza_psl) is taken alone.
ifeq ($(origin LEVEL),file)
HANDOFF_LEVELS := $(REV5_LEVELS)
else
HANDOFF_LEVELS := $(LEVEL)
endif
$(HANDOFF_TARGETS):
	for level in $(HANDOFF_LEVELS); do $(MAKE) $@-level LEVEL=$$level || exit 1; done

handoff-level: $(HANDOFF)/README.txt

# Copy of the routed block
# The views read a copy, so that a back-end run that rewrites the back-end
# folder meanwhile can't mix two layouts. handoff-source takes a fresh copy.
# A GDS older than its database is left from an earlier layout and is refused.
HANDOFF_SOURCE_FILES := $(foreach kind,odb def gds v,$(HANDOFF_SOURCE)/10_eco.$(kind))
$(HANDOFF_SOURCE_FILES):
	mkdir -p $(HANDOFF_SOURCE)
	test -s $(BACK_END)/$(notdir $@) || { echo "$(BACK_END)/$(notdir $@) is missing: build the routed block first" >&2; exit 1; }
	if [ $(suffix $@) = .gds ] && [ $(BACK_END)/10_eco.odb -nt $(BACK_END)/10_eco.gds ]; then \
	  echo "$(BACK_END)/10_eco.gds is older than its database: run make eco-gds first" >&2; exit 1; fi
	cp $(BACK_END)/$(notdir $@) $@

handoff-source-level:
	rm -f $(HANDOFF_SOURCE_FILES)
	$(MAKE) $(HANDOFF_SOURCE_FILES)

# Layout sessions of the views, at the hand-off's own thread count
$(HANDOFF)/%: LAYOUT_THREADS = $(HANDOFF_THREADS)

# One layout session, with its log and run time: (variables, log name)
define run_handoff
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	start=$$(date +%s); HANDOFF_EXTRA_SDC="$(ECO_SDC)" HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_NAME=$(HANDOFF_NAME) \
	  HANDOFF_THREADS=$(HANDOFF_THREADS) $(1) $(LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(2).log | cut -c1-300; exit 1; }; \
	echo "$(2): $$(($$(date +%s) - start)) s" | tee -a $(HANDOFF_WORK)/$(2).log
	grep -E "^Handoff|^Scan chain" $(HANDOFF_WORK)/$(2).log
endef

# Parasitics, one session a corner; the typical one also writes the views
# that do not depend on the corner
$(HANDOFF)/$(HANDOFF_NAME)_%.spef: $(HANDOFF_DB) flow/handoff.tcl
	$(call run_handoff,HANDOFF_VIEW=parasitics HANDOFF_CORNER=$*,handoff_$*)

$(HANDOFF_TYPICAL): $(HANDOFF)/$(HANDOFF_NAME)_tt.spef
	test -s $@

# Stand-alone SDC, one session a mode on the typical parasitics
$(HANDOFF)/$(HANDOFF_NAME)_%.sdc: $(HANDOFF)/$(HANDOFF_NAME)_tt.spef flow/handoff.tcl $(SDC) $(ECO_SDC)
	$(call run_handoff,HANDOFF_VIEW=sdc HANDOFF_CORNER=tt HANDOFF_MODE=$*,handoff_sdc_$*)

.PRECIOUS: $(HANDOFF_WORK)/$(HANDOFF_NAME)_%_undriven.sdc
$(HANDOFF_WORK)/$(HANDOFF_NAME)_%_undriven.sdc: $(HANDOFF)/$(HANDOFF_NAME)_%.sdc
	grep -v '^set_driving_cell' $< > $@

# Timing models, one session for each mode and corner
define handoff_model
$(HANDOFF)/$(HANDOFF_NAME)_$(1)_$(2).lib: $(HANDOFF)/$(HANDOFF_NAME)_$(2).spef $(HANDOFF_WORK)/$(HANDOFF_NAME)_$(1)_undriven.sdc flow/handoff.tcl
	$$(call run_handoff,HANDOFF_VIEW=model HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2),handoff_$(1)_$(2))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

$(HANDOFF)/$(HANDOFF_NAME).gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF)
	cp $< $@

HANDOFF_ENTRY = printf '%-40s %s\n'
$(HANDOFF)/README.txt: $(HANDOFF_VIEWS)
	{ echo "Organza-PSL hand-off views of $(HANDOFF_NAME), $(HANDOFF_LANES) lanes, from $(HANDOFF_DB)"; \
	  echo "The block is the cell organza_psl in every view."; \
	  echo ""; \
	  $(HANDOFF_ENTRY) $(HANDOFF_NAME).gds "layout, the final GDS with the SRAM macros merged"; \
	  $(HANDOFF_ENTRY) $(HANDOFF_NAME).lef "abstract: outline, signal pins, VDD and VSS on M9, M1 to M8 blocked"; \
	  $(HANDOFF_ENTRY) $(HANDOFF_NAME).v "netlist, without fill, decap and tap cells"; \
	  $(HANDOFF_ENTRY) "$(HANDOFF_NAME)_{ss,tt,ff}.spef" "parasitics of the routed metal, one a corner"; \
	  $(HANDOFF_ENTRY) "$(HANDOFF_NAME)_{func,shift,capture}.sdc" "constraints of each mode, flat and stand-alone"; \
	  $(HANDOFF_ENTRY) "$(HANDOFF_NAME)_func_{ss,tt,ff}.lib" "timing model in the functional mode, one a corner"; \
	  $(HANDOFF_ENTRY) "$(HANDOFF_NAME)_shift_{ss,tt,ff}.lib" "timing model in scan shift, one a corner"; \
	  $(HANDOFF_ENTRY) "$(HANDOFF_NAME)_capture_{ss,tt,ff}.lib" "timing model in at-speed capture, one a corner"; \
	  $(HANDOFF_ENTRY) scan_chains.txt "scan chains: ports, order, clocks, lockup latches, polarity"; \
	  $(HANDOFF_ENTRY) $(HANDOFF_NAME)_scan.def "the same chains as a DEF SCANCHAINS section"; \
	  echo ""; \
	  echo "Corners: ss is SS at 0.63 V and 100 C, tt typical, ff FF. The SRAM views are typical-only."; \
	  echo "The kit has one set of extraction rules, so the three SPEF files hold the same values."; \
	  echo "Each timing model is written with only its own corner loaded, from its mode's SDC"; \
	  echo "without the set_driving_cell lines, so the top adds its own drivers."; \
	  echo "Each SDC gives its port budgets as plain numbers. The link ports count from link_clk at"; \
	  echo "its pin, and the other groups from a register clock pin (-reference_pin) at the mean"; \
	  echo "arrival of their clock, which holds at every corner. No helper script is needed."; \
	  echo ""; \
	  cd $(HANDOFF) && md5sum $(notdir $(HANDOFF_VIEWS)); } > $@
	cat $@

# Stand-alone SDC against the project's own
# Each mode is timed twice in a fresh session with the hand-off netlist and
# SPEF, once from the project's SDC and once from the hand-off SDC: setup at
# SS and hold at FF. The tables also show the level's last sign-off report
# where one exists.
HANDOFF_COMPARE := $(HANDOFF_WORK)/compare
HANDOFF_TIMER ?= sta -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_SIGNOFF ?= $(firstword $(wildcard build/signoff/$(LEVEL)/timing $(if $(filter organza_psl,$(LEVEL)),build/so/main_a/timing)))
COMPARE_SESSION = COMPARE_STEP=measure COMPARE_NETLIST=$(HANDOFF)/$(HANDOFF_NAME).v \
  COMPARE_SPEF=$(HANDOFF)/$(HANDOFF_NAME)_$(2).spef COMPARE_CORNER=$(2) COMPARE_SDC="$(3)" COMPARE_OUT=$(4) \
  $(HANDOFF_TIMER) scripts/handoff_compare.tcl > $(4:.tsv=.log) 2>&1 || { tail -20 $(4:.tsv=.log); exit 1; }

define handoff_compare_session
$(HANDOFF_COMPARE)/$(1)_own_$(2).tsv: $(HANDOFF)/$(HANDOFF_NAME).v $(HANDOFF)/$(HANDOFF_NAME)_$(2).spef scripts/handoff_compare.tcl $(SDC)
	mkdir -p $(HANDOFF_COMPARE)
	$$(call COMPARE_SESSION,$(1),$(2),constraints/$(1).sdc $(ECO_SDC),$(HANDOFF_COMPARE)/$(1)_own_$(2).tsv)

$(HANDOFF_COMPARE)/$(1)_handoff_$(2).tsv: $(HANDOFF)/$(HANDOFF_NAME).v $(HANDOFF)/$(HANDOFF_NAME)_$(2).spef scripts/handoff_compare.tcl $(HANDOFF)/$(HANDOFF_NAME)_$(1).sdc
	mkdir -p $(HANDOFF_COMPARE)
	$$(call COMPARE_SESSION,$(1),$(2),$(HANDOFF)/$(HANDOFF_NAME)_$(1).sdc,$(HANDOFF_COMPARE)/$(1)_handoff_$(2).tsv)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,$(eval $(call handoff_compare_session,$(mode),$(corner)))))

HANDOFF_COMPARE_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach kind,own handoff,$(foreach corner,ss ff,$(HANDOFF_COMPARE)/$(mode)_$(kind)_$(corner).tsv)))

handoff-compare-level: $(HANDOFF_COMPARE_RUNS)
	COMPARE_STEP=summary COMPARE_DIR=$(HANDOFF_COMPARE) COMPARE_MODES="$(HANDOFF_MODES)" \
	  COMPARE_SDCS="$(HANDOFF_SDC)" COMPARE_SIGNOFF=$(HANDOFF_SIGNOFF) COMPARE_TABLES=$(HANDOFF_WORK)/handoff_compare.rst \
	  tclsh scripts/handoff_compare.tcl

# The comparison must fail on a functional SDC whose TX budget is 842 ps in
# place of 832
HANDOFF_FAULT := $(HANDOFF_WORK)/compare_fault
handoff-compare-negative-level: $(HANDOFF_COMPARE)/func_own_ss.tsv $(HANDOFF)/$(HANDOFF_NAME)_func.sdc
	mkdir -p $(HANDOFF_FAULT)
	sed -E '/^set_output_delay 832\.0000 .*tx_data/s/^set_output_delay 832\.0000/set_output_delay 842.0000/' \
	  $(HANDOFF)/$(HANDOFF_NAME)_func.sdc > $(HANDOFF_FAULT)/$(HANDOFF_NAME)_func.sdc
	cp $(HANDOFF_COMPARE)/func_own_ss.tsv $(HANDOFF_FAULT)/
	$(call COMPARE_SESSION,func,ss,$(HANDOFF_FAULT)/$(HANDOFF_NAME)_func.sdc,$(HANDOFF_FAULT)/func_handoff_ss.tsv)
	if COMPARE_STEP=summary COMPARE_DIR=$(HANDOFF_FAULT) COMPARE_MODES=func COMPARE_CHECKS=setup \
	  COMPARE_SDCS=$(HANDOFF_FAULT)/$(HANDOFF_NAME)_func.sdc COMPARE_TABLES=$(HANDOFF_FAULT)/handoff_compare.rst \
	  tclsh scripts/handoff_compare.tcl > $(HANDOFF_FAULT)/summary.log 2>&1; then \
	  cat $(HANDOFF_FAULT)/summary.log; echo "handoff_compare passed an SDC with a changed TX budget" >&2; false; \
	else grep -E "^FAIL" $(HANDOFF_FAULT)/summary.log; fi

# A small top that sees only the hand-off LEF and Liberty: the functional
# model for the link, combiner and AHB-Lite paths, the shift model for test
HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_CHECK_RUN = HANDOFF_LEF=$(1) HANDOFF_LIB=$(2) CHECK_MODE=$(3) \
  $(OPENROAD) -threads $(HANDOFF_THREADS) tests/handoff/handoff_check.tcl > $(4) 2>&1
HANDOFF_CHECK_VIEWS := $(HANDOFF)/$(HANDOFF_NAME).lef $(HANDOFF)/$(HANDOFF_NAME)_func_ss.lib $(HANDOFF)/$(HANDOFF_NAME)_shift_ss.lib \
  tests/handoff/handoff_check.tcl tests/handoff/handoff_top.v

# The scan DEF, chain by chain and element by element, against the chains
# traced anew in the hand-off netlist
HANDOFF_SCAN_DEF := $(HANDOFF)/$(HANDOFF_NAME)_scan.def
HANDOFF_SCAN_CHECK = python3 tests/handoff/scan_def_check.py $(1) $(HANDOFF)/$(HANDOFF_NAME).v > $(2) 2>&1
HANDOFF_SCAN_VIEWS := $(HANDOFF_SCAN_DEF) $(HANDOFF)/$(HANDOFF_NAME).v tests/handoff/scan_def_check.py

handoff-check-level: $(HANDOFF_CHECK_VIEWS) $(HANDOFF_SCAN_VIEWS)
	mkdir -p $(HANDOFF_CHECK)
	status=0; \
	for mode in func shift; do \
	  $(call HANDOFF_CHECK_RUN,$(HANDOFF)/$(HANDOFF_NAME).lef,$(HANDOFF)/$(HANDOFF_NAME)_$${mode}_ss.lib,$$mode,$(HANDOFF_CHECK)/$$mode.log) || status=1; \
	  sed -n '/^Abstract/p; /^Hand-off check/,$$p' $(HANDOFF_CHECK)/$$mode.log; \
	done; \
	$(call HANDOFF_SCAN_CHECK,$(HANDOFF_SCAN_DEF),$(HANDOFF_CHECK)/scan_def.log) || status=1; \
	cat $(HANDOFF_CHECK)/scan_def.log; exit $$status

# The check must fail on a LEF with rx_data[0] moved to the north edge, on
# the shift model given as the functional one, and on a scan DEF with the
# second and third flop of chain 0 swapped. The moved pin takes the top edge
# from the LEF's SIZE line.
handoff-check-negative-level: $(HANDOFF_CHECK_VIEWS) $(HANDOFF_SCAN_VIEWS)
	mkdir -p $(HANDOFF_CHECK)
	awk '/^  SIZE /{top = $$4} /^  PIN rx_data\[0\]$$/{moved = 1} \
	  moved && /^ *RECT /{$$0 = sprintf("        RECT  20 %.3f 20.024 %.3f ;", top - 0.084, top); moved = 0} {print}' \
	  $(HANDOFF)/$(HANDOFF_NAME).lef > $(HANDOFF_CHECK)/pin_moved.lef
	if $(call HANDOFF_CHECK_RUN,$(HANDOFF_CHECK)/pin_moved.lef,$(HANDOFF)/$(HANDOFF_NAME)_func_ss.lib,func,$(HANDOFF_CHECK)/pin_moved.log); then \
	  echo "handoff_check passed a LEF with a moved pin" >&2; false; \
	else grep "^FAIL" $(HANDOFF_CHECK)/pin_moved.log; fi
	if $(call HANDOFF_CHECK_RUN,$(HANDOFF)/$(HANDOFF_NAME).lef,$(HANDOFF)/$(HANDOFF_NAME)_shift_ss.lib,func,$(HANDOFF_CHECK)/wrong_mode.log); then \
	  echo "handoff_check passed the shift model as the functional one" >&2; false; \
	else grep "^FAIL" $(HANDOFF_CHECK)/wrong_mode.log; fi
	awk 'NR == FNR { if (/^  - /) chain = $$2; if (chain == "chain_0" && /\( IN SI \)/ && ++flops <= 3) { row[flops] = FNR; text[flops] = $$0 } next } \
	  FNR == row[2] { print text[3]; next } FNR == row[3] { print text[2]; next } { print }' \
	  $(HANDOFF_SCAN_DEF) $(HANDOFF_SCAN_DEF) > $(HANDOFF_CHECK)/flops_swapped.def
	if cmp -s $(HANDOFF_SCAN_DEF) $(HANDOFF_CHECK)/flops_swapped.def; then \
	  echo "chain 0 of $(HANDOFF_SCAN_DEF) has no three flops to swap" >&2; false; fi
	if $(call HANDOFF_SCAN_CHECK,$(HANDOFF_CHECK)/flops_swapped.def,$(HANDOFF_CHECK)/flops_swapped.log); then \
	  echo "scan_def_check passed a scan DEF with two flops swapped" >&2; false; \
	else grep -E "^chain_0 .* FAIL element [0-9]+ is " $(HANDOFF_CHECK)/flops_swapped.log && grep "^FAIL" $(HANDOFF_CHECK)/flops_swapped.log; fi
