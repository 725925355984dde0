# Revision 4: unit benches of the held macro read data, and the top
# testbench on a copy of the sources with one clock gate opened late
LP_DESIGN := eco/organza_psl_lp.json
comma := ,
LP_TEST_BUILD ?= build/lp
LP_FAULT := $(LP_TEST_BUILD)/fault
LP_FAULT_PATCH ?= eco/revision4_fault.patch
LP_HOLD_FAULT_LOG := $(LP_TEST_BUILD)/unit_hold_fault.log
lp_design_field = $(shell python3 -c 'import json; d = json.load(open("$(LP_DESIGN)")); $(1)')
LP_BENCH_CASES = $(call lp_design_field,print(" ".join(d["bench"]["plusargs"])))

.PHONY: lp-unit lp-unit-negative lp-fault

# Requantizer, RX FIFO with its deframer, TX FIFO with the port register,
# and alignment bank, each in Verilator and in the simulator, about a minute
# from a clean build folder
lp-unit: lp-sources
	BUILD_DIR=$(LP_TEST_BUILD) tests/unit/lp_hold/run.sh

# Macro models that lose their read data once their clock stops must fail
# every bench in both simulators.
lp-unit-negative: lp-sources
	mkdir -p $(LP_TEST_BUILD)
	if BUILD_DIR=$(LP_TEST_BUILD) tests/unit/lp_hold/run.sh --fault > $(LP_HOLD_FAULT_LOG) 2>&1; then \
	  cat $(LP_HOLD_FAULT_LOG); echo "the held-data benches passed with macros that do not hold their output" >&2; false; fi
	grep -E "^(requant|fifo|txfifo|align) (Verilator|simulator): BENCH" $(LP_HOLD_FAULT_LOG)
	test $$(grep -cE "^(requant|fifo|txfifo|align) (Verilator|simulator): BENCH FAIL$$" $(LP_HOLD_FAULT_LOG)) -eq 8

# Top testbench in the simulator, on the sources and on a copy patched with
# LP_FAULT_PATCH, in which the clock gate of lane 0's history SRAM opens one
# cycle after each access. The sources must pass. The copy must fail with
# errors in at least one run and end every run with a verdict. The RTL goes
# to the simulator as one file, as a netlist would.
lp-fault: lp-sources
	rm -rf $(LP_FAULT)
	mkdir -p $(LP_FAULT)
	cp -r build/lp/src $(LP_FAULT)/src
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(LP_FAULT)/src < $(LP_FAULT_PATCH)
	cat $(call lp_design_field,print(" ".join(d["files"]))) > $(LP_FAULT)/design.v
	cat $(call lp_design_field,print(" ".join(f.replace("build/lp/src/"$(comma) "$(LP_FAULT)/src/") for f in d["files"]))) \
	  > $(LP_FAULT)/fault.v
	tools/netlist_bench.sh $(LP_FAULT)/design.v $(LP_FAULT)/good "$(call lp_design_field,print(" ".join(d["bench"]["files"])))" \
	  "$(LP_BENCH_CASES)" > $(LP_FAULT)/good.log 2>&1 || { cat $(LP_FAULT)/good.log; echo "the top testbench failed on the sources" >&2; false; }
	if tools/netlist_bench.sh $(LP_FAULT)/fault.v $(LP_FAULT)/fault "$(LP_FAULT)/src/tb/psl_tb_pkg.sv $(LP_FAULT)/src/tb/organza_psl_tb.sv" \
	    "$(LP_BENCH_CASES)" > $(LP_FAULT)/fault.log 2>&1; then \
	  echo "the top testbench passed with a history clock gate opened one cycle late" >&2; false; fi
	grep -E "^\+test=.*: BENCH" $(LP_FAULT)/fault.log
	grep -m 3 "^BENCH ERROR" $(LP_FAULT)/fault.log
	! grep -E "^\+test=.*: no verdict" $(LP_FAULT)/fault.log
	grep -qE "^\+test=.*: BENCH FAIL, errors [1-9]" $(LP_FAULT)/fault.log
