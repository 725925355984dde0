# Revision 2: the patched sources, and the ECO on a level's routed database

ECO_PATCH := eco/revision2.patch
ECO_SOURCE := build/eco1/src
ECO_COPIED := rtl tb tests

.PHONY: eco-sources release-checksums check-release-defs

# Patched copy of the frozen sources
# The copy is patched in a scratch folder, and only files whose content
# changed are written into build/eco1/src, so that later stages keep their
# content stamps. A patch that does not apply exactly stops the build.
eco-sources:
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE).new/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE).new < $(ECO_PATCH)
	rsync -rc --delete $(ECO_SOURCE).new/ $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE).new

# Revision 1 final DEFs against their releases
# release-checksums writes eco/release_defs.md5 from the DEFs of releases 1.0
# and 1.1; check-release-defs holds the rebuilt DEFs to it.
RELEASE_DEFS := build/be/10_eco.def build/organza_psl_x8/be/10_eco.def
release-checksums:
	{ echo "# Final DEFs of releases 1.0 (organza_psl) and 1.1 (organza_psl_x8), written by make release-checksums"; \
	  md5sum $(RELEASE_DEFS); } > eco/release_defs.md5

check-release-defs:
	grep -v '^#' eco/release_defs.md5 | md5sum --check --strict

ifdef ECO_BASE
ECO_BASE_FLOW := $(ECO_BASE)/flow
ECO_BASE_BACK_END := $(ECO_BASE)/be

# Synthesis reads the patched copy
$(STAMPS)/synth.md5: eco-sources

$(eval $(call content_stamp,rev1,$(ECO_BASE_BACK_END)/10_eco.def $(ECO_BASE_FLOW)/scan_chains.txt $(ECO_BASE_FLOW)/1_floorplan.def))
$(eval $(call content_stamp,eco1,eco/functional.tcl flow/corners.tcl $(SDC)))

# Revision 1: the level's final routed database, its chains and floorplan
$(BACK_END)/rev1.odb: $(STAMPS)/rev1.md5
	mkdir -p $(BACK_END) $(BUILD)
	cp $(ECO_BASE_BACK_END)/10_eco.odb $@
	cp $(ECO_BASE_BACK_END)/10_eco.def $(BACK_END)/rev1.def
	cp $(ECO_BASE_FLOW)/scan_chains.txt $(BUILD)/rev1_scan_chains.txt
	cp $(ECO_BASE_FLOW)/1_floorplan.def $(BUILD)/1_floorplan.def

# The functional change, repaired, routed and filled, is the final database
# of the level, and its GDS follows as for revision 1. The ECO round of
# revision 1 is not run again: on a routed database that meets hold it still
# pads endpoints with little margin, which would reroute nets that the change
# does not touch.
$(BACK_END)/10_eco.odb: $(BACK_END)/rev1.odb $(STAMPS)/eco1.md5
	$(call run_stage,eco/functional.tcl,10_eco)
	grep -E "^ECO|^Timing|^Scan" $(BACK_END)/10_eco.log

# Pictures of the whole layout and of the ECO region, new cells in red
.PHONY: eco-images
eco-images: $(BACK_END)/eco_layout.png
$(BACK_END)/eco_layout.png: $(BACK_END)/10_eco.odb eco/eco_picture.py
	python3 eco/eco_picture.py --def $(BACK_END)/10_eco.def --cells $(BACK_END)/eco1_cells.txt \
	  --layout $(BACK_END)/eco_layout.svg --close-up $(BACK_END)/eco_close_up.svg
	convert $(BACK_END)/eco_close_up.svg $(BACK_END)/eco_close_up.png
	convert $(BACK_END)/eco_layout.svg $@

# The routed revision 2 against the patched RTL, with scan_en at 0 and the
# scan outputs left out, and the same netlist with one ECO gate changed,
# which must fail
EQUIVALENCE_ECO_DIR := $(LEVEL_BUILD)/equivalence_eco
.PHONY: equivalence-eco equivalence-eco-negative
equivalence-eco: $(BACK_END)/10_eco.odb $(NETLIST)
	mkdir -p $(EQUIVALENCE_ECO_DIR)
	$(EQUIVALENCE_PLACED) $(BACK_END)/10_eco.odb $(BUILD)/synth $(EQUIVALENCE_ECO_DIR) $(RTL) \
	  > $(EQUIVALENCE_ECO_DIR)/placed.log 2>&1 || (tail -20 $(EQUIVALENCE_ECO_DIR)/placed.log; false)
	tail -1 $(EQUIVALENCE_ECO_DIR)/placed.log

equivalence-eco-negative: $(BACK_END)/10_eco.odb $(NETLIST)
	mkdir -p $(EQUIVALENCE_ECO_DIR)
	if $(EQUIVALENCE_PLACED) --eco-fault $(BACK_END)/10_eco.odb $(BUILD)/synth $(EQUIVALENCE_ECO_DIR) $(RTL) \
	  > $(EQUIVALENCE_ECO_DIR)/fault.log 2>&1; then \
	  echo "the equivalence check passed revision 2 with the ID gate changed" >&2; false; \
	else grep "^Fault" $(EQUIVALENCE_ECO_DIR)/fault.log; grep "^Found" $(EQUIVALENCE_ECO_DIR)/fault.log; fi
endif
