# link_rst_n alone in mid-frame, on the routed block with SS and FF delays
FLUSH_SWEEP_DIR = $(LEVEL_BUILD)/flush_sweep
FLUSH_SWEEP_ARGS ?=
FLUSH_SWEEP_RUN = tools/flush_sdf_sim.sh $(addprefix -D ,$(RTL_DEFINES))

# Revisions 5 and 6 mend the flush. Revision 1 of their lane count, which
# make signoff builds, carries it as every revision up to 4. Any other
# level stands for itself.
flush_released = $(patsubst %_lp_rev6,%,$(patsubst %_rev5,%,$(1)))
FLUSH_RELEASED_LEVEL = $(call flush_released,$(LEVEL))
FLUSH_RELEASED_LOG = $(FLUSH_SWEEP_DIR)/released_$(FLUSH_RELEASED_LEVEL).log

.PHONY: flush-sweep flush-sweep-released

flush-sweep:
	@test -s $(BACK_END)/10_eco.odb || { echo "no routed database $(BACK_END)/10_eco.odb"; echo "BENCH FAIL"; false; }
	$(FLUSH_SWEEP_RUN) $(BACK_END) $(FLUSH_SWEEP_DIR) $(FLUSH_SWEEP_ARGS)

# The sweep must fail on the released level at the ports alone: no
# annotation problem, no missing verdict, no error besides failed flushes,
# and at least one failed flush.
flush-sweep-released:
	mkdir -p $(FLUSH_SWEEP_DIR)
	if $(MAKE) --no-print-directory flush-sweep LEVEL=$(FLUSH_RELEASED_LEVEL) FLUSH_SWEEP_ARGS="$(FLUSH_SWEEP_ARGS)" \
	    > $(FLUSH_RELEASED_LOG) 2>&1; then \
	  echo "the flush sweep passed on the released level $(FLUSH_RELEASED_LEVEL)" >&2; false; fi
	! grep -E "annotation incomplete|no verdict|[1-9][0-9]* other errors" $(FLUSH_RELEASED_LOG)
	grep -E "^(ss|ff): BENCH FAIL, [1-9][0-9]* of [0-9]+ flushes failed, 0 other errors$$" $(FLUSH_RELEASED_LOG)
