# Own checks on the placed layout: scan shift and the remaining targets
# A later database can stand in for the placed one (SCAN_DB=build/be/9_final.odb).
CHECK_LAYOUT ?= $(BUILD)
CHECK_BUILD ?= $(LEVEL_BUILD)/dft
SCAN_STAGE ?= 6_detail_place
SCAN_DB ?= $(CHECK_LAYOUT)/$(SCAN_STAGE).odb
SCAN_NETLIST := $(CHECK_BUILD)/organza_psl_scan.v
SCAN_CHAINS := $(CHECK_BUILD)/scan_chains.txt

.PHONY: scan-shift scan-shift-negative targets targets-negative ir-split

# The chain list is copied with the netlist, so that a later layout run
# cannot pair the netlist with another run's chains.
$(SCAN_NETLIST): $(SCAN_DB) $(CHECK_LAYOUT)/scan_chains.txt scripts/scan_shift/write_netlist.tcl
	mkdir -p $(CHECK_BUILD)
	cp $(CHECK_LAYOUT)/scan_chains.txt $(SCAN_CHAINS)
	SCAN_DB=$< SCAN_NETLIST=$@ $(LAYOUT) scripts/scan_shift/write_netlist.tcl > $(CHECK_BUILD)/write_netlist.log 2>&1 \
	  || (tail -20 $(CHECK_BUILD)/write_netlist.log; false)
	test $(CHECK_LAYOUT)/scan_chains.txt -ot $(SCAN_DB) \
	  || (echo "the chain list is newer than $(SCAN_DB)" >&2; rm -f $@; false)

# Shift through all 16 chains, under a minute
scan-shift: $(SCAN_NETLIST)
	scripts/scan_shift/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECK_BUILD)/shift

# The simulation must fail with one scan input cut and with two swapped.
# Both faulty netlists run at once.
scan-shift-negative: $(SCAN_NETLIST)
	for fault in cut swap; do \
	  python3 scripts/scan_shift/scan_shift.py fault $$fault $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECK_BUILD)/fault_$$fault.v || exit 1; \
	  scripts/scan_shift/run.sh $(CHECK_BUILD)/fault_$$fault.v $(SCAN_CHAINS) $(CHECK_BUILD)/fault_$$fault > $(CHECK_BUILD)/fault_$$fault.log 2>&1 & \
	done; \
	wait; \
	status=0; \
	for fault in cut swap; do \
	  if tail -n 1 $(CHECK_BUILD)/fault_$$fault.log | grep -qx FAIL; then grep -E "^ +[0-9]+ .*FAIL" $(CHECK_BUILD)/fault_$$fault.log; \
	  else echo "scan shift passed a netlist with a $$fault fault" >&2; status=1; fi; \
	done; \
	exit $$status

# Sign-off counts the routed database (TARGETS_PLACED=build/be/10_eco.def).
TARGETS_PLACED ?= $(CHECK_LAYOUT)/$(SCAN_STAGE).def
targets: $(TARGETS_PLACED)
	python3 scripts/targets.py --level $(LEVEL) --floorplan $(CHECK_LAYOUT)/1_floorplan.def \
	  --placed $(TARGETS_PLACED) --chains $(CHECK_LAYOUT)/scan_chains.txt

# The targets must fail on a chain list short of one chain and on a layout
# whose cells are all SLVT
targets-negative: $(CHECK_LAYOUT)/$(SCAN_STAGE).def
	mkdir -p $(CHECK_BUILD)
	awk '$$1 == "chain" { keep = $$2 != 15 } keep' $(CHECK_LAYOUT)/scan_chains.txt > $(CHECK_BUILD)/fault_chains.txt
	sed -E '/^ +- /s/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(CHECK_LAYOUT)/$(SCAN_STAGE).def > $(CHECK_BUILD)/fault_slvt.def
	if python3 scripts/targets.py --level $(LEVEL) --floorplan $(CHECK_LAYOUT)/1_floorplan.def --placed $(CHECK_LAYOUT)/$(SCAN_STAGE).def \
	    --chains $(CHECK_BUILD)/fault_chains.txt > $(CHECK_BUILD)/fault_chains.log; \
	  then echo "targets passed a list of 15 chains" >&2; false; fi
	grep "^FAIL scan chains " $(CHECK_BUILD)/fault_chains.log
	if python3 scripts/targets.py --level $(LEVEL) --floorplan $(CHECK_LAYOUT)/1_floorplan.def --placed $(CHECK_BUILD)/fault_slvt.def \
	    --chains $(CHECK_LAYOUT)/scan_chains.txt > $(CHECK_BUILD)/fault_slvt.log; \
	  then echo "targets passed a layout of SLVT cells" >&2; false; fi
	grep "^FAIL SLVT share" $(CHECK_BUILD)/fault_slvt.log

# Split of the static IR drop by part of the grid, from the whole sign-off
# run's power report, for each rail in the background
IR_POWER ?= build/signoff/organza_psl/power/instances.tsv
ir-split: $(BACK_END)/10_eco.odb
	mkdir -p build/ir_split
	for net in VDD VSS; do \
	  IR_DEF=$(BACK_END)/10_eco.def IR_POWER=$(IR_POWER) IR_SOURCES=signoff/organza_psl.bumps.toml IR_NET=$$net \
	    IR_OUT=build/ir_split/$$net.txt $(OPENROAD) scripts/ir_split.tcl > build/ir_split/$$net.log 2>&1 & \
	done; \
	wait; cat build/ir_split/VDD.txt build/ir_split/VSS.txt

# Workload power of a level's sign-off run by macro kind, macro clock pin and
# logic, with each macro clock's enable rate. The later revisions of a lane
# count read the limits of its first level.
POWER_RUN ?= build/signoff/$(LEVEL)
POWER_LIMITS ?= $(firstword $(wildcard signoff/$(LEVEL).limits.toml) \
  $(shell grep -o 'signoff/[a-z0-9_]*\.limits\.toml' signoff/$(LEVEL).toml 2>/dev/null))
.PHONY: power-split power-split-negative
power-split:
	test -n "$(POWER_LIMITS)" || (echo "no limits file for $(LEVEL)" >&2; false)
	mkdir -p $(LEVEL_BUILD)
	python3 scripts/power_split.py $(POWER_RUN) --limits $(POWER_LIMITS) --out $(LEVEL_BUILD)/power_split.txt

# The split must fail on an instance table cut short, on a run without its
# activity and on macro estimates that miss the sign-off's total by 1.2 mW.
# The faulty runs are links to the real one in a scratch folder.
power-split-negative:
	scratch=$$(mktemp -d); status=0; \
	for case in cut missing total; do \
	  mkdir -p $$scratch/$$case/power; \
	  ln -s $(CURDIR)/$(POWER_RUN)/report.json $$scratch/$$case/report.json; \
	  for file in $(CURDIR)/$(POWER_RUN)/power/power.tcl $(CURDIR)/$(POWER_RUN)/power/macro*.lib; do \
	    ln -s $$file $$scratch/$$case/power/; \
	  done; \
	done; \
	head -n 1000 $(POWER_RUN)/power/instances.tsv | head -c -20 > $$scratch/cut/power/instances.tsv; \
	ln -s $(CURDIR)/$(POWER_RUN)/activity $$scratch/cut/activity; \
	ln -s $(CURDIR)/$(POWER_RUN)/power/instances.tsv $$scratch/missing/power/instances.tsv; \
	ln -s $(CURDIR)/$(POWER_RUN)/power/instances.tsv $$scratch/total/power/instances.tsv; \
	ln -s $(CURDIR)/$(POWER_RUN)/activity $$scratch/total/activity; \
	sed -E 's/^(macro_mw\.fakeram_256x64 = ).*/\10.7/' $(POWER_LIMITS) > $$scratch/total.toml; \
	for case in cut missing total; do \
	  limits=$(POWER_LIMITS); \
	  if [ $$case = total ]; then limits=$$scratch/total.toml; fi; \
	  if python3 scripts/power_split.py $$scratch/$$case --limits $$limits > $$scratch/$$case.log 2>&1; \
	    then echo "power split passed the $$case case" >&2; status=1; \
	    else grep "^FAIL" $$scratch/$$case.log; fi; \
	done; \
	rm -rf $$scratch; \
	exit $$status
