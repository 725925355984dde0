# Hand-off views of the final routed block: GDS, LEF, Liberty and SPEF at
# each corner, netlist, flat SDC of each mode and the scan chains

HANDOFF ?= build/handoff
HANDOFF_DB ?= $(or $(BACK_END),build/be)/10_eco.odb
HANDOFF_GDS ?= $(or $(BACK_END),build/be)/10_eco.gds
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift capture
HANDOFF_TYPICAL := $(HANDOFF)/organza_psl.lef $(HANDOFF)/organza_psl.v $(HANDOFF)/scan_chains.txt
HANDOFF_VIEWS := $(HANDOFF)/organza_psl.gds $(HANDOFF_TYPICAL) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/organza_psl_$(corner).lib $(HANDOFF)/organza_psl_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/organza_psl_$(mode).sdc)

.PHONY: handoff

handoff: $(HANDOFF)/README.txt

# One layout session, with its log and run time: (variables, log name)
define run_handoff
	mkdir -p $(HANDOFF)
	start=$$(date +%s); HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF) HANDOFF_THREADS=$(HANDOFF_THREADS) $(1) \
	  $(LAYOUT) flow/handoff.tcl > $(HANDOFF)/$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(2).log | cut -c1-300; exit 1; }; \
	echo "$(2): $$(($$(date +%s) - start)) s" | tee -a $(HANDOFF)/$(2).log
	grep -E "^Handoff|^Scan chain" $(HANDOFF)/$(2).log
endef

# One session a corner; the typical one also writes the views that do not
# depend on the corner
$(HANDOFF)/organza_psl_%.lib $(HANDOFF)/organza_psl_%.spef: $(HANDOFF_DB) flow/handoff.tcl $(SDC)
	$(call run_handoff,HANDOFF_CORNER=$*,handoff_$*)

$(HANDOFF_TYPICAL): $(HANDOFF)/organza_psl_tt.lib
	test -s $@

# One session a mode, on the typical parasitics
$(HANDOFF)/organza_psl_%.sdc: $(HANDOFF)/organza_psl_tt.spef flow/handoff.tcl $(SDC)
	$(call run_handoff,HANDOFF_CORNER=tt HANDOFF_MODE=$*,handoff_$*)

$(HANDOFF)/organza_psl.gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/README.txt: $(HANDOFF_VIEWS)
	{ echo "Organza-PSL hand-off views, from $(HANDOFF_DB)"; \
	  echo ""; \
	  echo "organza_psl.gds            layout, the final GDS"; \
	  echo "organza_psl.lef            abstract: outline, pins, blocked layers"; \
	  echo "organza_psl_{ss,tt,ff}.lib timing model in the functional mode, one a corner"; \
	  echo "organza_psl.v              netlist, without filler cells"; \
	  echo "organza_psl_{ss,tt,ff}.spef parasitics of the routed metal, one a corner"; \
	  echo "organza_psl_{func,shift,capture}.sdc constraints of each mode, flat"; \
	  echo "scan_chains.txt            scan chains: ports, order, lockup latches, inversions"; \
	  echo ""; \
	  echo "The timing models are written without input drivers, so the top adds its own."; \
	  echo "The kit has one set of extraction rules, so the three SPEF files differ in rounding only."; \
	  echo "Each SDC file is written by the layout tool after the mode's constraints are read on the"; \
	  echo "routed block at the typical corner, so the port budgets name their reference pins."; \
	  echo ""; \
	  cd $(HANDOFF) && md5sum $(notdir $(HANDOFF_VIEWS)); } > $@
	cat $@
