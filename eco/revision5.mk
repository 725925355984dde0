# Revisions 5 and 6: the FIFO flush, the HEAD switch, the overflow cut and
# the interrupt events, on copies of the sources of revisions 3 and 4
.PHONY: rev5-sources rev6-sources

# The RTL change and its tests go onto both copies, then the ID of each
# revision. Each copy is patched in a scratch folder, as for revision 4.
REV5_PATCHES := eco/revision5.patch eco/revision5_tests.patch
define revision_copy
	set -e; scratch=$(2).new.$$$$; \
	rm -rf $$scratch; mkdir -p $$scratch $(2); \
	cp -r $(addprefix $(1)/,$(ECO_COPIED)) $$scratch/; \
	for patch in $(REV5_PATCHES) $(3); do patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$scratch < $$patch; done; \
	rsync -rc --delete $$scratch/ $(2)/; \
	rm -rf $$scratch
endef

rev5-sources: eco2-sources
	$(call revision_copy,build/eco2/src,build/rev5/src,eco/revision5_id.patch)

rev6-sources: lp-sources
	$(call revision_copy,build/lp/src,build/rev6/src,eco/revision6_id.patch)

ifneq ($(filter $(LEVEL),$(REV5_LEVELS)),)
# Synthesis reads the patched copy
$(STAMPS)/synth.md5: $(if $(filter organza_psl_lp_rev6,$(LEVEL)),rev6-sources,rev5-sources)

# Every layout stage runs in flow/lp_stage.tcl, which adds revision 3's
# exception to each mode.
$(eval $(call content_stamp,lp_stage,$(STAGE_WRAPPER) eco/revision3.sdc))
$(BUILD)/4_global_place.odb: $(STAMPS)/lp_stage.md5
endif

# Unit benches of the register block and the link on the revision 5
# sources. The register bench runs from the patched tests through a tree of
# links, as for revision 3, because its script takes the bench and tools
# from the folders above it.
REV5_UNIT := build/rev5/unit
.PHONY: rev5-unit
rev5-unit: rev5-sources
	mkdir -p $(REV5_UNIT)/tree
	ln -sfn $(CURDIR)/build/rev5/src/tests $(REV5_UNIT)/tree/tests
	ln -sfn $(CURDIR)/tools $(REV5_UNIT)/tree/tools
	RTL_DIR=$(CURDIR)/build/rev5/src/rtl BUILD_DIR=$(CURDIR)/$(REV5_UNIT) $(REV5_UNIT)/tree/tests/unit/regs/run.sh
	build/rev5/src/tests/unit/link/run.sh $(CURDIR)/$(REV5_UNIT)/link $(CURDIR)/build/rev5/src/rtl
