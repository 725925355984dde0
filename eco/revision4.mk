# Revision 4 (organza_psl_lp): clock gates at the macro clock pins, patched
# onto a copy of revision 3's sources
.PHONY: lp-sources
# The RTL patch and the patch of the new tests go onto one scratch copy, so
# that the copy in build/lp/src never holds one without the other.
LP_PATCHES := eco/revision4.patch eco/revision4_tests.patch
lp-sources: eco2-sources
	set -e; scratch=build/lp/src.new.$$$$; \
	rm -rf $$scratch; mkdir -p $$scratch build/lp/src; \
	cp -r $(addprefix build/eco2/src/,$(ECO_COPIED)) $$scratch/; \
	for patch in $(LP_PATCHES); do patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$scratch < $$patch; done; \
	rsync -rc --delete $$scratch/ build/lp/src/; \
	rm -rf $$scratch

ifeq ($(LEVEL),organza_psl_lp)
# Synthesis reads the patched copy
$(STAMPS)/synth.md5: lp-sources

# Every layout stage runs in flow/lp_stage.tcl, which adds revision 3's
# exception to each mode. Global placement is the first stage that times.
$(eval $(call content_stamp,lp_stage,$(STAGE_WRAPPER) eco/revision3.sdc))
$(BUILD)/4_global_place.odb: $(STAMPS)/lp_stage.md5
endif

# The routed netlist against the revision 4 sources, and the case that must
# fail: the inverter before tx_data[0] made a buffer
.PHONY: equivalence-routed equivalence-routed-negative
EQUIVALENCE_ROUTED_DIR := $(LEVEL_BUILD)/equivalence_routed
equivalence-routed: $(BACK_END)/10_eco.odb $(NETLIST)
	mkdir -p $(EQUIVALENCE_ROUTED_DIR)
	$(EQUIVALENCE_PLACED) $(BACK_END)/10_eco.odb $(BUILD)/synth $(EQUIVALENCE_ROUTED_DIR) $(RTL) \
	  > $(EQUIVALENCE_ROUTED_DIR)/routed.log 2>&1 || (tail -20 $(EQUIVALENCE_ROUTED_DIR)/routed.log; false)
	tail -1 $(EQUIVALENCE_ROUTED_DIR)/routed.log

equivalence-routed-negative: $(BACK_END)/10_eco.odb $(NETLIST)
	mkdir -p $(EQUIVALENCE_ROUTED_DIR)
	if $(EQUIVALENCE_PLACED) --fault $(BACK_END)/10_eco.odb $(BUILD)/synth $(EQUIVALENCE_ROUTED_DIR) $(RTL) \
	  > $(EQUIVALENCE_ROUTED_DIR)/fault.log 2>&1; then \
	  echo "the equivalence check passed $(LEVEL) without the inverter before tx_data[0]" >&2; false; \
	else grep "^Fault" $(EQUIVALENCE_ROUTED_DIR)/fault.log; grep "^Found" $(EQUIVALENCE_ROUTED_DIR)/fault.log; fi

include tests/unit/lp.mk

# Picture of revision 4 with the macro clock gates in red
.PHONY: lp-images
lp-images: $(BACK_END)/lp_layout.png
$(BACK_END)/lp_layout.png: $(BACK_END)/10_eco.odb eco/eco_picture.py
	awk '/^COMPONENTS/ { on = 1 } on && $$1 == "-" && $$2 ~ /(u_sram|u_history|u_regfile)\.u_[a-z]+_gate\.u_icg$$/ { print $$2 }' $(BACK_END)/10_eco.def \
	  > $(BACK_END)/lp_clock_gates.txt
	test $$(wc -l < $(BACK_END)/lp_clock_gates.txt) -eq 28
	python3 eco/eco_picture.py --def $(BACK_END)/10_eco.def --cells $(BACK_END)/lp_clock_gates.txt \
	  --layout $(BACK_END)/lp_layout.svg --close-up $(BACK_END)/lp_close_up.svg --margin 2 --ring 3
	convert $(BACK_END)/lp_close_up.svg $(BACK_END)/lp_close_up.png
	convert $(BACK_END)/lp_layout.svg $@
