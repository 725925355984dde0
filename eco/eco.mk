# Revisions 2 and 3: the patched sources, and the later layouts, each a
# stage on the final routed database of the one before

ECO_COPIED := rtl tb tests

.PHONY: eco-sources eco2-sources release-checksums check-release-defs

# Patched copies of the frozen sources
# Revision 2's patch makes build/eco1/src, and revision 3's patch, on top of
# it, makes build/eco2/src. Each copy is patched in a scratch folder, and
# only files whose content changed are written into it, so that later stages
# keep their content stamps. A patch that does not apply exactly stops the
# build.
define patched_copy
	set -e; scratch=$(2).new.$$$$; \
	rm -rf $$scratch; mkdir -p $$scratch $(2); \
	cp -r $(1) $$scratch/; \
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$scratch < $(3); \
	rsync -rc --delete $$scratch/ $(2)/; \
	rm -rf $$scratch
endef
eco-sources:
	$(call patched_copy,$(ECO_COPIED),build/eco1/src,eco/revision2.patch)

eco2-sources: eco-sources
	$(call patched_copy,$(addprefix build/eco1/src/,$(ECO_COPIED)),build/eco2/src,eco/revision3.patch)

# Released DEFs against their checksums
# release-checksums writes eco/release_defs.md5 from the final DEFs of the
# levels that make signoff builds: releases 1.0 and 1.1 (revision 1) and
# release 1.5 (revisions 5 and 6). check-release-defs holds the rebuilt DEFs
# of RELEASE_LEVELS (all of them by default) to it, and fails on a level
# that has no checksum.
RELEASED_LEVELS := $(LEVELS) $(REV5_LEVELS)
RELEASE_LEVELS ?= $(RELEASED_LEVELS)
level_def = $(if $(filter organza_psl,$(1)),build/be/10_eco.def,build/$(1)/be/10_eco.def)
release-checksums:
	{ echo "# Final DEFs of releases 1.0 and 1.1 (revision 1) and 1.5 (revisions 5 and 6), written by make release-checksums"; \
	  md5sum $(foreach level,$(RELEASED_LEVELS),$(call level_def,$(level))); } > eco/release_defs.md5

check-release-defs:
	for level in $(RELEASE_LEVELS); do \
	  def=$$(if [ $$level = organza_psl ]; then echo build/be/10_eco.def; else echo build/$$level/be/10_eco.def; fi); \
	  grep -q "  $$def$$" eco/release_defs.md5 || { echo "$$level: no checksum of $$def" >&2; exit 1; }; \
	  grep "  $$def$$" eco/release_defs.md5 | md5sum --check --strict || exit 1; \
	done

ifdef ECO_BASE
ECO_BASE_FLOW := $(ECO_BASE)/flow
ECO_BASE_BACK_END := $(ECO_BASE)/be
# Revision 2's stage keeps its stamp's name
ECO_STAMP := $(if $(filter $(ECO_FROM),rev1),eco1,stage)

# Synthesis reads the patched copy
$(STAMPS)/synth.md5: $(if $(filter $(LEVEL),$(ECO2_LEVELS)),eco2-sources,eco-sources)

$(eval $(call content_stamp,$(ECO_FROM),$(ECO_BASE_BACK_END)/10_eco.def $(ECO_BASE_FLOW)/scan_chains.txt $(ECO_BASE_FLOW)/1_floorplan.def))
$(eval $(call content_stamp,$(ECO_STAMP),$(ECO_SCRIPT) flow/corners.tcl $(SDC) $(ECO_STAGE_INPUTS)))

# The final routed database of the layout before, its chains and floorplan
$(BACK_END)/$(ECO_FROM).odb: $(STAMPS)/$(ECO_FROM).md5
	mkdir -p $(BACK_END) $(BUILD)
	cp $(ECO_BASE_BACK_END)/10_eco.odb $@
	cp $(ECO_BASE_BACK_END)/10_eco.def $(BACK_END)/$(ECO_FROM).def
	cp $(ECO_BASE_FLOW)/scan_chains.txt $(BUILD)/$(ECO_FROM)_scan_chains.txt
	cp $(ECO_BASE_FLOW)/1_floorplan.def $(BUILD)/1_floorplan.def

# The stage's database is the final one of the level, and its GDS follows as
# for revision 1. The ECO round of revision 1 is not run again: on a routed
# database that meets hold it still pads endpoints with little margin, which
# would reroute nets that the change does not touch.
$(BACK_END)/10_eco.odb: $(BACK_END)/$(ECO_FROM).odb $(STAMPS)/$(ECO_STAMP).md5
	$(call run_stage,$(ECO_SCRIPT),10_eco)
	grep -E "^ECO|^Timing|^Scan|^Spare" $(BACK_END)/10_eco.log

# Pictures of the whole layout and of the ECO region, new cells in red
.PHONY: eco-images
eco-images: $(BACK_END)/eco_layout.png
$(BACK_END)/eco_layout.png: $(BACK_END)/10_eco.odb eco/eco_picture.py
	python3 eco/eco_picture.py --def $(BACK_END)/10_eco.def --cells $(BACK_END)/eco1_cells.txt \
	  --layout $(BACK_END)/eco_layout.svg --close-up $(BACK_END)/eco_close_up.svg
	convert $(BACK_END)/eco_close_up.svg $(BACK_END)/eco_close_up.png
	convert $(BACK_END)/eco_layout.svg $@

# Spare-cell layout: the spares over the whole layout
.PHONY: spare-images
spare-images: $(BACK_END)/spare_layout.png
$(BACK_END)/spare_layout.png: $(BACK_END)/10_eco.odb eco/spare_picture.py
	python3 eco/spare_picture.py --def $(BACK_END)/10_eco.def --cells $(BACK_END)/spare_cells.txt \
	  --clusters $(BACK_END)/spare_clusters.txt --layout $(BACK_END)/spare_layout.svg
	convert $(BACK_END)/spare_layout.svg $@

# Revision 3: the whole layout and a close-up of the rewired spares
.PHONY: eco2-images
eco2-images: $(BACK_END)/eco2_layout.png
$(BACK_END)/eco2_layout.png: $(BACK_END)/10_eco.odb eco/eco_picture.py
	python3 eco/eco_picture.py --def $(BACK_END)/10_eco.def --cells $(BACK_END)/eco2_cells.txt \
	  --layout $(BACK_END)/eco2_layout.svg --close-up $(BACK_END)/eco2_close_up.svg
	convert $(BACK_END)/eco2_close_up.svg $(BACK_END)/eco2_close_up.png
	convert $(BACK_END)/eco2_layout.svg $@

# The routed layout against its patched RTL, with scan_en at 0 and the scan
# outputs left out, and the same netlist with one ECO gate changed, which
# must fail
EQUIVALENCE_ECO_DIR := $(LEVEL_BUILD)/equivalence_eco
.PHONY: equivalence-eco equivalence-eco-negative
# Revision 3 holds two registers under other names than synthesis gives
# them, the pending flop on a spare and the ready flop, and its stage lists
# them for the proof.
ECO_REGISTERS := $(if $(filter $(LEVEL),$(ECO2_LEVELS)),--registers $(BACK_END)/eco2_registers.txt)
equivalence-eco: $(BACK_END)/10_eco.odb $(NETLIST)
	mkdir -p $(EQUIVALENCE_ECO_DIR)
	$(EQUIVALENCE_PLACED) $(ECO_REGISTERS) $(BACK_END)/10_eco.odb $(BUILD)/synth $(EQUIVALENCE_ECO_DIR) $(RTL) \
	  > $(EQUIVALENCE_ECO_DIR)/placed.log 2>&1 || (tail -20 $(EQUIVALENCE_ECO_DIR)/placed.log; false)
	tail -1 $(EQUIVALENCE_ECO_DIR)/placed.log

# Revision 2 and the spare-cell layout change the ID gate of revision 2,
# revision 3 the spare that drives hreadyout.
ECO_FAULT := $(if $(filter $(LEVEL),$(ECO2_LEVELS)),--eco2-fault,--eco-fault)
equivalence-eco-negative: $(BACK_END)/10_eco.odb $(NETLIST)
	mkdir -p $(EQUIVALENCE_ECO_DIR)
	if $(EQUIVALENCE_PLACED) $(ECO_FAULT) $(ECO_REGISTERS) $(BACK_END)/10_eco.odb $(BUILD)/synth $(EQUIVALENCE_ECO_DIR) $(RTL) \
	  > $(EQUIVALENCE_ECO_DIR)/fault.log 2>&1; then \
	  echo "the equivalence check passed $(LEVEL) with an ECO gate changed" >&2; false; \
	else grep "^Fault" $(EQUIVALENCE_ECO_DIR)/fault.log; grep "^Found" $(EQUIVALENCE_ECO_DIR)/fault.log; fi
endif

# Revision 3's bench on RTL
# The cases of the reset window run in Verilator and the simulator on the
# patched RTL, and on the RTL of release 1.3, which is revision 2's copy with
# eco/revision3_1_3_rtl.patch. They must pass on the first and fail on the
# second in both simulators.
ifneq ($(filter $(LEVEL),$(ECO2_LEVELS)),)
RTL_BENCH_DIR := $(LEVEL_BUILD)/rtl_bench
RTL_BENCH_CASES ?= +test=resetwindow
RTL_BENCH_RUN = tools/rtl_bench.sh $(addprefix -D ,$(RTL_DEFINES))
RTL_1_3_SRC := build/eco2/src_1_3
# The unit bench of the register block runs from the patched tests through a
# tree of links, because its script takes the bench and tools from the
# folders above it and the RTL from RTL_DIR.
UNIT_TREE := $(RTL_BENCH_DIR)/unit_tree
unit_regs = mkdir -p $(UNIT_TREE) && ln -sfn $(CURDIR)/build/eco2/src/tests $(UNIT_TREE)/tests \
  && ln -sfn $(CURDIR)/tools $(UNIT_TREE)/tools \
  && RTL_DIR=$(CURDIR)/$(1) BUILD_DIR=$(CURDIR)/$(RTL_BENCH_DIR)/$(2) $(UNIT_TREE)/tests/unit/regs/run.sh
.PHONY: rtl-bench rtl-bench-1-3
rtl-bench: eco2-sources
	$(RTL_BENCH_RUN) $(RTL_BENCH_DIR)/revision3 "$(RTL)" "$(NETLIST_BENCH_TB)" "$(RTL_BENCH_CASES)"
	$(call unit_regs,build/eco2/src/rtl,unit_revision3)

rtl-bench-1-3: eco2-sources
	$(call patched_copy,build/eco1/src/rtl,$(RTL_1_3_SRC),eco/revision3_1_3_rtl.patch)
	mkdir -p $(RTL_BENCH_DIR)
	if $(RTL_BENCH_RUN) $(RTL_BENCH_DIR)/release_1_3 "$(subst build/eco2/src/,$(RTL_1_3_SRC)/,$(RTL))" \
	    "$(NETLIST_BENCH_TB)" "$(RTL_BENCH_CASES)" > $(RTL_BENCH_DIR)/release_1_3.log 2>&1; then \
	  echo "revision 3's bench passed on the RTL of release 1.3" >&2; false; fi
	grep "^BENCH ERROR" $(RTL_BENCH_DIR)/release_1_3.log | head -n 3
	grep "Verilator: BENCH FAIL, errors [1-9]" $(RTL_BENCH_DIR)/release_1_3.log
	grep "simulator: BENCH FAIL, errors [1-9]" $(RTL_BENCH_DIR)/release_1_3.log
	if $(call unit_regs,$(RTL_1_3_SRC)/rtl,unit_release_1_3) > $(RTL_BENCH_DIR)/unit_release_1_3.log 2>&1; then \
	  echo "the unit bench of revision 3 passed on the RTL of release 1.3" >&2; false; fi
	grep -c "^ERROR.*hreadyout low in reset with nothing pending" $(RTL_BENCH_DIR)/unit_release_1_3/unit_regs/verilator.log
endif

# Mask list of a later layout
# Every GDS layer on which the level's layout differs from the one it was
# made from, with its kind. Revision 3 is made by rewiring the spare layout,
# so any layer below the metal stack that differs fails the target. The list
# is kept even then, to show which layers they are.
.PHONY: mask-list mask-list-negative
mask-list: $(ECO_BASE)/be/10_eco.gds $(BACK_END)/10_eco.gds
	$(KLAYOUT_PYTHON) eco/mask_list.py $(ECO_BASE)/be/10_eco.gds $(BACK_END)/10_eco.gds \
	  > $(BACK_END)/mask_list.txt || { cat $(BACK_END)/mask_list.txt; false; }
	cat $(BACK_END)/mask_list.txt

# The same comparison on a copy of the layout with one standard cell moved by
# a site must fail with base layers named. Only exit 1 with that verdict
# counts, because a crash of the script can end with 1 as well. The copy is
# as large as the layout, so it is removed after the check.
mask-list-negative: $(BACK_END)/10_eco.gds
	$(KLAYOUT_PYTHON) eco/mask_fault.py $(BACK_END)/10_eco.gds $(BACK_END)/mask_fault.gds
	status=0; $(KLAYOUT_PYTHON) eco/mask_list.py $(BACK_END)/10_eco.gds $(BACK_END)/mask_fault.gds \
	  > $(BACK_END)/mask_fault.txt || status=$$?; rm -f $(BACK_END)/mask_fault.gds; \
	if [ $$status -ne 1 ] || ! grep "^verdict: FAIL, base layers differ" $(BACK_END)/mask_fault.txt; then \
	  echo "the mask list did not fail $(LEVEL) with a standard cell moved (exit $$status)" >&2; false; fi
