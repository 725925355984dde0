# Top testbench on the routed netlist of a level
NETLIST_BENCH_BUILD := $(LEVEL_BUILD)/netlist_bench
NETLIST_BENCH_NETLIST := $(NETLIST_BENCH_BUILD)/organza_psl.v
NETLIST_BENCH_TB ?= $(call design_field,print(" ".join(d["bench"]["files"])))
NETLIST_BENCH_CASES ?= +test=regs,irqdone
NETLIST_BENCH_FAULT_PORT ?= hrdata[16]
NETLIST_BENCH_RUN = tools/netlist_bench.sh $(addprefix -D ,$(RTL_DEFINES))

.PHONY: netlist-bench netlist-bench-negative netlist-bench-revision2

# Netlist of the level's final database
$(NETLIST_BENCH_NETLIST): LAYOUT_THREADS := 4
$(NETLIST_BENCH_NETLIST): $(BACK_END)/10_eco.odb scripts/scan_shift/write_netlist.tcl
	mkdir -p $(NETLIST_BENCH_BUILD)
	SCAN_DB=$< SCAN_NETLIST=$@ $(LAYOUT) scripts/scan_shift/write_netlist.tcl > $(NETLIST_BENCH_BUILD)/write_netlist.log 2>&1 \
	  || (tail -20 $(NETLIST_BENCH_BUILD)/write_netlist.log; rm -f $@; false)

$(NETLIST_BENCH_BUILD)/netlist.v: $(NETLIST_BENCH_NETLIST) tests/netlist_bench/prepare.py
	python3 tests/netlist_bench/prepare.py $< $@

netlist-bench: $(NETLIST_BENCH_BUILD)/netlist.v
	$(NETLIST_BENCH_RUN) $< $(NETLIST_BENCH_BUILD)/run "$(NETLIST_BENCH_TB)" "$(NETLIST_BENCH_CASES)"

# The register case must fail on the netlist with the input of one hrdata
# port buffer tied low.
netlist-bench-negative: $(NETLIST_BENCH_NETLIST) tests/netlist_bench/prepare.py
	python3 tests/netlist_bench/prepare.py --tie-port '$(NETLIST_BENCH_FAULT_PORT)' $< $(NETLIST_BENCH_BUILD)/fault.v
	if $(NETLIST_BENCH_RUN) $(NETLIST_BENCH_BUILD)/fault.v $(NETLIST_BENCH_BUILD)/fault "$(NETLIST_BENCH_TB)" "+test=regs" \
	    > $(NETLIST_BENCH_BUILD)/fault.log 2>&1; then \
	  echo "the netlist bench passed a netlist with $(NETLIST_BENCH_FAULT_PORT) tied low" >&2; false; fi
	grep "^BENCH ERROR" $(NETLIST_BENCH_BUILD)/fault.log | head -n 3
	grep "^+test=regs: BENCH FAIL, errors [1-9]" $(NETLIST_BENCH_BUILD)/fault.log

# Revision 3's bench on the routed netlist of revision 2 at the same lane
# count: the case of the transfers after hresetn must fail there.
REVISION2_LEVEL = $(patsubst %_eco2,%_eco1,$(LEVEL))
netlist-bench-revision2:
	mkdir -p $(NETLIST_BENCH_BUILD)
	if $(MAKE) netlist-bench LEVEL=$(REVISION2_LEVEL) NETLIST_BENCH_TB="$(NETLIST_BENCH_TB)" \
	    NETLIST_BENCH_CASES=+test=resetwindow > $(NETLIST_BENCH_BUILD)/revision2.log 2>&1; then \
	  echo "revision 3's bench passed on the routed netlist of $(REVISION2_LEVEL)" >&2; false; fi
	grep "^+test=resetwindow: BENCH FAIL, errors [1-9]" $(NETLIST_BENCH_BUILD)/revision2.log

# hreadyout across the release of hresetn, on the cone of the routed block
# with SS and FF delays, and with the gate of release 1.3 as the case that
# must fail
HREADYOUT_RELEASE_DIR := $(LEVEL_BUILD)/hreadyout_release
.PHONY: hreadyout-release
hreadyout-release: $(BACK_END)/10_eco.odb
	tools/release_sdf_sim.sh $(BACK_END) $(HREADYOUT_RELEASE_DIR)
