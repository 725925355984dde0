# Organza-PSL build: synthesis, layout and sign-off
include tools/tools.mk

# Level: the 6-lane block organza_psl (the default) or the 8-lane derivative
# organza_psl_x8, each from its own design file and in its own build folder.
# The design file's defines (PSL_LANES) reach synthesis and equivalence.
#
# Revision 2 of each level (organza_psl_eco1, organza_psl_x8_eco1) is the
# interrupt change, made as an ECO on that level's routed database (ECO_BASE
# names the level's build folder) from a patched copy of the sources.
LEVEL ?= organza_psl
LEVELS := organza_psl organza_psl_x8
ECO_LEVELS := organza_psl_eco1 organza_psl_x8_eco1
SPARE_LEVELS := organza_psl_spare organza_psl_x8_spare
ECO2_LEVELS := organza_psl_eco2 organza_psl_x8_eco2
LP_LEVELS := organza_psl_lp
REV5_LEVELS := organza_psl_rev5 organza_psl_x8_rev5 organza_psl_lp_rev6

# Each later layout starts from the final database of the one before it
# (ECO_BASE, the build folder of that level), under the name ECO_FROM, and
# runs one stage script on it.
ifeq ($(LEVEL),organza_psl)
DESIGN_FILE := design.json
LEVEL_BUILD := build
else ifeq ($(LEVEL),organza_psl_eco1)
ECO_BASE := build
else ifeq ($(LEVEL),organza_psl_x8_eco1)
ECO_BASE := build/organza_psl_x8
else ifeq ($(LEVEL),organza_psl_spare)
ECO_BASE := build/organza_psl_eco1
else ifeq ($(LEVEL),organza_psl_x8_spare)
ECO_BASE := build/organza_psl_x8_eco1
else ifeq ($(LEVEL),organza_psl_eco2)
ECO_BASE := build/organza_psl_spare
else ifeq ($(LEVEL),organza_psl_x8_eco2)
ECO_BASE := build/organza_psl_x8_spare
else ifeq ($(LEVEL),organza_psl_lp)
DESIGN_FILE := eco/organza_psl_lp.json
LEVEL_BUILD := build/organza_psl_lp
FLOORPLAN_SCRIPT := flow/floorplan_kept.tcl
CTS_SCRIPT := flow/cts_gated.tcl
STAGE_WRAPPER := flow/lp_stage.tcl
ECO_SDC := eco/revision3.sdc
else ifneq ($(filter $(LEVEL),$(REV5_LEVELS)),)
# Revisions 5 and 6 are laid out from synthesis on the outline and pins of
# the released layout of their lane count, each stage with revision 3's
# exception
DESIGN_FILE := eco/$(LEVEL).json
FLOORPLAN_SCRIPT := flow/floorplan_kept.tcl
STAGE_WRAPPER := flow/lp_stage.tcl
ECO_SDC := eco/revision3.sdc
export FLOORPLAN_REFERENCE := $(if $(filter organza_psl_x8_rev5,$(LEVEL)),build/organza_psl_x8/be/10_eco.def,build/be/10_eco.def)
ifeq ($(LEVEL),organza_psl_lp_rev6)
CTS_SCRIPT := flow/cts_gated.tcl
endif
else
DESIGN_FILE := designs/$(LEVEL).json
endif
LEVEL_BUILD ?= build/$(LEVEL)
ifneq ($(filter $(LEVEL),$(ECO_LEVELS)),)
DESIGN_FILE := eco/$(LEVEL).json
ECO_FROM := rev1
ECO_SCRIPT := eco/functional.tcl
else ifneq ($(filter $(LEVEL),$(SPARE_LEVELS)),)
DESIGN_FILE := eco/$(LEVEL:_spare=_eco1).json
ECO_FROM := rev2
ECO_SCRIPT := eco/spares.tcl
else ifneq ($(filter $(LEVEL),$(ECO2_LEVELS)),)
DESIGN_FILE := eco/$(LEVEL).json
ECO_FROM := spare
ECO_SCRIPT := eco/revision3.tcl
ECO_SDC := eco/revision3.sdc
ECO_STAGE_INPUTS := $(ECO_SDC)
endif
# Stage scripts that a level may replace, and the wrapper (STAGE_WRAPPER)
# that a level may run every layout stage in, given the stage's own script
# as STAGE_SCRIPT
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
CTS_SCRIPT ?= flow/cts.tcl
layout_stage = $(if $(STAGE_WRAPPER),STAGE_SCRIPT=$(1) $(LAYOUT) $(STAGE_WRAPPER),$(LAYOUT) $(1))

design_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)")); $(1)')
RTL := $(call design_field,print(" ".join(d["files"])))
export RTL_DEFINES := $(call design_field,print(" ".join("%s=%s" % item for item in (d.get("defines") or {}).items())))

BUILD := $(LEVEL_BUILD)/flow
# The layout scripts take their folders from the environment
export FLOW_BUILD = $(BUILD)
export BACK_END_BUILD = $(BACK_END)
SDC := $(wildcard constraints/*.sdc)
NETLIST := $(BUILD)/synth/organza_psl.v

.PHONY: model synth floorplan pdn place ci-flow check-floorplan check-floorplan-negative equivalence equivalence-placed equivalence-placed-negative layout-image bumps occ-sdf signoff-level signoff ci clean FORCE

# A stage is redone when the content of its inputs changes, not their dates:
# each stage depends on a stamp that is rewritten only when the checksums of
# its source files change.
STAMPS := $(BUILD)/stamps
define content_stamp
$(STAMPS)/$(1).md5: FORCE
	@mkdir -p $(STAMPS)
	@new=$$@.new.$$$$$$$$; md5sum $(2) > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

model:
	$(MAKE) -C model model

# Synthesis
$(eval $(call content_stamp,synth,$(DESIGN_FILE) $(RTL) $(SDC) tools/synth.tcl tools/tools.mk))
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.md5
	mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $(BUILD)/synth constraints/func.sdc $(RTL) > $(BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(BUILD)/synth/synth.log; false)
	grep -E "^cells|^registers|^area" $(BUILD)/synth/synth.log

equivalence: $(NETLIST)
	$(EQUIVALENCE) $(BUILD)/synth $(RTL) > $(BUILD)/synth/equivalence.log 2>&1 \
	  || (tail -20 $(BUILD)/synth/equivalence.log; false)
	tail -3 $(BUILD)/synth/equivalence.log

# The last netlist of the CI flow against the RTL, with scan_en at 0 and the
# scan outputs left out
equivalence-placed: $(BUILD)/6_detail_place.odb
	mkdir -p $(EQUIVALENCE_PLACED_DIR)
	$(EQUIVALENCE_PLACED) $(BUILD)/6_detail_place.odb $(BUILD)/synth $(EQUIVALENCE_PLACED_DIR) $(RTL) \
	  > $(EQUIVALENCE_PLACED_DIR)/placed.log 2>&1 || (tail -20 $(EQUIVALENCE_PLACED_DIR)/placed.log; false)
	tail -1 $(EQUIVALENCE_PLACED_DIR)/placed.log

# The check must fail on the placed netlist without the inverter before tx_data[0]
equivalence-placed-negative: $(BUILD)/6_detail_place.odb
	mkdir -p $(EQUIVALENCE_PLACED_DIR)
	if $(EQUIVALENCE_PLACED) --fault $(BUILD)/6_detail_place.odb $(BUILD)/synth $(EQUIVALENCE_PLACED_DIR) $(RTL) \
	  > $(EQUIVALENCE_PLACED_DIR)/fault.log 2>&1; then \
	  echo "the equivalence check passed a netlist without the inverter before tx_data[0]" >&2; false; \
	else grep "^Fault" $(EQUIVALENCE_PLACED_DIR)/fault.log; grep "^Found" $(EQUIVALENCE_PLACED_DIR)/fault.log; fi

# Layout stages, each from the database of the one before
STAGE_SCRIPTS := flow/setup.tcl flow/read_stage.tcl $(SDC)
$(eval $(call content_stamp,floorplan,$(sort $(FLOORPLAN_SCRIPT) flow/floorplan.tcl) $(STAGE_SCRIPTS)))
$(eval $(call content_stamp,pdn,flow/pdn.tcl))
$(eval $(call content_stamp,scan_swap,flow/scan_swap.tcl))
$(eval $(call content_stamp,global_place,flow/global_place.tcl))
$(eval $(call content_stamp,scan_stitch,flow/scan_stitch.tcl))
$(eval $(call content_stamp,detail_place,flow/detail_place.tcl flow/corners.tcl flow/report_timing.tcl))

$(BUILD)/1_floorplan.odb: $(NETLIST) $(STAMPS)/floorplan.md5
	SYNTH_NETLIST=$(NETLIST) $(call layout_stage,$(FLOORPLAN_SCRIPT)) > $(BUILD)/1_floorplan.log 2>&1 \
	  || (tail -20 $(BUILD)/1_floorplan.log; false)
	grep -E "^Floorplan|^Macros" $(BUILD)/1_floorplan.log

$(BUILD)/2_pdn.odb: $(BUILD)/1_floorplan.odb $(STAMPS)/pdn.md5
	$(call layout_stage,flow/pdn.tcl) > $(BUILD)/2_pdn.log 2>&1 || (tail -20 $(BUILD)/2_pdn.log; false)

$(BUILD)/3_scan_swap.odb: $(BUILD)/2_pdn.odb $(STAMPS)/scan_swap.md5
	$(call layout_stage,flow/scan_swap.tcl) > $(BUILD)/3_scan_swap.log 2>&1 || (tail -20 $(BUILD)/3_scan_swap.log; false)
	grep "^Scan flops" $(BUILD)/3_scan_swap.log

$(BUILD)/4_global_place.odb: $(BUILD)/3_scan_swap.odb $(STAMPS)/global_place.md5
	$(call layout_stage,flow/global_place.tcl) > $(BUILD)/4_global_place.log 2>&1 || (tail -20 $(BUILD)/4_global_place.log; false)
	grep -E "^worst|^tns" $(BUILD)/4_global_place.log

$(BUILD)/5_scan_stitch.odb: $(BUILD)/4_global_place.odb $(STAMPS)/scan_stitch.md5
	$(call layout_stage,flow/scan_stitch.tcl) > $(BUILD)/5_scan_stitch.log 2>&1 || (tail -20 $(BUILD)/5_scan_stitch.log; false)
	grep "^Scan chains" $(BUILD)/5_scan_stitch.log

$(BUILD)/6_detail_place.def: $(BUILD)/6_detail_place.odb

$(BUILD)/6_detail_place.odb: $(BUILD)/5_scan_stitch.odb $(STAMPS)/detail_place.md5
	$(call layout_stage,flow/detail_place.tcl) > $(BUILD)/6_detail_place.log 2>&1 || (tail -20 $(BUILD)/6_detail_place.log; false)
	grep "^Timing" $(BUILD)/6_detail_place.log

floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
place: $(BUILD)/6_detail_place.odb check-floorplan

# CI runs the flow through global placement, legalizes it so that the halos
# and pins can be judged, and holds the placed design to the floorplan
ci-flow: $(BUILD)/6_detail_place.odb
	CHECK_DEF=$(BUILD)/6_detail_place.def CHECK_CHAINS=$(BUILD)/scan_chains.txt $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/6_detail_place.odb
	CHECK_DEF=$(BUILD)/6_detail_place.def CHECK_CHAINS=$(BUILD)/scan_chains.txt $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a layout with one RX pin moved to the north edge
check-floorplan-negative: $(BUILD)/6_detail_place.def
	awk '/^DIEAREA/{top=$$8} /^    - rx_data\[0\] /{moved=1} moved && /PLACED/{sub(/PLACED \( [0-9]+ [0-9]+ \) N/, "PLACED ( 12396 " top " ) S"); moved=0} {print}' \
	  $(BUILD)/6_detail_place.def > $(BUILD)/fault_pin_moved.def
	if CHECK_DEF=$(BUILD)/fault_pin_moved.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/fault_pin_moved.log 2>&1; then \
	  echo "check_floorplan passed a layout with a moved pin" >&2; false; \
	else grep "^FAIL" $(BUILD)/fault_pin_moved.log; fi

# Drawn large enough for the cells to show, then scaled down
include flow/back_end.mk
include eco/eco.mk
include eco/revision4.mk
include eco/revision5.mk
include scripts/checks.mk
include scripts/netlist_bench.mk
include tests/netlist_bench/flush.mk
include flow/handoff.mk

# The README's picture: the routed layout, drawn large enough for the cells
# to show, then scaled down
layout-image: $(BACK_END)/routed.png
	convert $(BACK_END)/routed.png -resize 800x -colors 64 doc/layout.png

# Sign-off of one level rebuilds it to GDS, runs the sign-off command on the
# final layout and then our own checks; every step runs, and the target fails
# if any of them failed.
# The feed points follow the M9 straps of the final layout, so they are
# written again from its DEF before every sign-off run.
bumps: $(BACK_END)/10_eco.odb
	python3 scripts/bump_sources.py $(BACK_END)/10_eco.def signoff/$(LEVEL).bumps.toml

# The clock controllers with SS and FF delays, on the routed block
occ-sdf: $(BACK_END)/10_eco.odb
	OCC_SDF_DIR=$(CURDIR)/$(LEVEL_BUILD)/occ_sdf tools/occ_sdf_sim.sh

# Every later layout starts from the routed database of the one before. The
# revisions add the proof of their netlist against the patched RTL, with
# its fault case, and revision 3 its mask list.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 8
ifneq ($(filter $(LEVEL),$(ECO2_LEVELS)),)
SIGNOFF_BUILD := $(NETLIST) $(BACK_END)/10_eco.gds eco2-images
SIGNOFF_EXTRA := equivalence-eco equivalence-eco-negative mask-list mask-list-negative netlist-bench netlist-bench-revision2 hreadyout-release rtl-bench rtl-bench-1-3
NETLIST_BENCH_CASES := +test=resetwindow +test=regs,irqdone
else ifneq ($(filter $(LEVEL),$(LP_LEVELS)),)
SIGNOFF_BUILD := place back-end bumps
SIGNOFF_EXTRA := equivalence-routed equivalence-routed-negative check-floorplan
else ifneq ($(filter $(LEVEL),$(REV5_LEVELS)),)
SIGNOFF_BUILD := place back-end bumps
SIGNOFF_EXTRA := equivalence-routed equivalence-routed-negative check-floorplan flush-sweep flush-sweep-released
else ifneq ($(filter $(LEVEL),$(SPARE_LEVELS)),)
SIGNOFF_BUILD := $(NETLIST) $(BACK_END)/10_eco.gds spare-images
SIGNOFF_EXTRA := equivalence-eco equivalence-eco-negative
else ifdef ECO_BASE
SIGNOFF_BUILD := $(NETLIST) $(BACK_END)/10_eco.gds eco-images
SIGNOFF_EXTRA := equivalence-eco equivalence-eco-negative
else
SIGNOFF_BUILD := place back-end bumps
SIGNOFF_EXTRA :=
endif
# The sign-off of a level rebuilds it unless SIGNOFF_BUILT is set, as it is
# once make signoff has built every layout.
signoff-level: $(if $(SIGNOFF_BUILT),,$(SIGNOFF_BUILD))
	status=0; \
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) targets TARGETS_PLACED=$(BACK_END)/10_eco.def || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(BACK_END)/10_eco.odb CHECK_BUILD=$(LEVEL_BUILD)/dft/final || status=1; \
	$(MAKE) occ-sdf || status=1; \
	for check in $(SIGNOFF_EXTRA); do $(MAKE) $$check || status=1; done; \
	exit $$status

build-level: $(SIGNOFF_BUILD)

# Every level, in three steps. First the patched sources of revisions 2 to
# 6, one after another: the chains of revisions 5 and 6 would otherwise
# write the shared copies of revisions 2 and 3 while the other chain reads
# them. Once they are written, a chain that makes them again finds them
# equal and writes nothing. Then the layouts, three side by side:
# revision 1 of each lane count, then revisions 5 and 6, which take the
# outline and pins of revision 1 of their lane count. Each final DEF is held
# to its checksum. Then the sign-off run and own checks of all five levels,
# SIGNOFF_PARALLEL at a time. Each level logs to build/signoff_logs, and make
# signoff fails if anything failed.
# One sign-off run takes up to about 25 GB, so two side by side need more
# memory and swap together than 80 GB; with less they run one at a time. Its
# timing audits run one thread each, and ten threads a run let all of them
# start together.
SIGNOFF_PARALLEL ?= $(shell awk '/^(MemTotal|SwapTotal):/ { kb += $$2 } END { print (kb > 80e6) ? 2 : 1 }' /proc/meminfo)
SIGNOFF_PARALLEL_THREADS ?= 10
SIGNOFF_LOGS := build/signoff_logs
ALL_LEVELS := $(LEVELS) $(REV5_LEVELS)
CHAINS := $(ALL_LEVELS)
.PHONY: build-level $(addprefix build-chain-,$(CHAINS)) $(addprefix signoff-run-,$(ALL_LEVELS))
signoff:
	status=0; \
	$(MAKE) rev5-sources rev6-sources || status=1; \
	$(MAKE) -k -j 3 $(addprefix build-chain-,$(CHAINS)) || status=1; \
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) $(addprefix signoff-run-,$(ALL_LEVELS)) || status=1; \
	echo "make signoff: $$([ $$status -eq 0 ] && echo every level passed || echo FAILED)"; \
	exit $$status

$(addprefix build-chain-,$(CHAINS)): build-chain-%:
	@mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); status=0; log=$(SIGNOFF_LOGS)/build_$*.log; \
	$(MAKE) build-level LEVEL=$* > $$log 2>&1 || status=1; \
	$(MAKE) check-release-defs RELEASE_LEVELS=$* >> $$log 2>&1 || status=1; \
	grep ": OK$$\|FAILED\|no checksum" $$log; \
	echo "Layout of $*: $$([ $$status -eq 0 ] && echo built || echo FAILED) in $$((($$(date +%s) - start) / 60)) min, log $$log"; \
	exit $$status

# Revisions 5 and 6 keep the floorplan and pins of the final DEF of
# revision 1, so each waits for that layout. Side by side, from an empty
# build folder, its floorplan would find no DEF to read.
build-chain-organza_psl_rev5 build-chain-organza_psl_lp_rev6: build-chain-organza_psl
build-chain-organza_psl_x8_rev5: build-chain-organza_psl_x8

$(addprefix signoff-run-,$(ALL_LEVELS)): signoff-run-%:
	@mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); status=0; log=$(SIGNOFF_LOGS)/$*.log; \
	$(MAKE) signoff-level LEVEL=$* SIGNOFF_BUILT=1 SIGNOFF_THREADS=$(SIGNOFF_PARALLEL_THREADS) > $$log 2>&1 || status=1; \
	grep "^SIGNOFF " $$log || echo "$*: no verdict of the sign-off command"; \
	echo "Sign-off of $*: $$([ $$status -eq 0 ] && echo passed || echo FAILED) in $$((($$(date +%s) - start) / 60)) min, log $$log"; \
	exit $$status

# The checks that CI runs, with a closing count
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)
