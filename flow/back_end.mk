# Back end: clock tree, routing, fill, GDS and the ECO round, each stage from
# the database of the one before, in build/be

BACK_END := $(LEVEL_BUILD)/be
PLACED_DB ?= $(BUILD)/6_detail_place.odb
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

.PHONY: cts route finish gds eco eco-gds back-end clock-report clock-report-negative routed-image

$(eval $(call content_stamp,cts,$(CTS_SCRIPT) flow/corners.tcl $(SDC)))
$(eval $(call content_stamp,route,flow/route.tcl flow/corners.tcl $(SDC)))
$(eval $(call content_stamp,finish,flow/finish.tcl flow/corners.tcl))
$(eval $(call content_stamp,gds,flow/gds.py))
$(eval $(call content_stamp,eco,flow/eco.tcl flow/corners.tcl $(SDC)))

# Each stage logs its run time beside its slack lines
define run_stage
	start=$$(date +%s); $(call layout_stage,$(1)) > $(BACK_END)/$(2).log 2>&1 \
	  || { tail -20 $(BACK_END)/$(2).log | cut -c1-300; exit 1; }; \
	echo "$(2): $$(($$(date +%s) - start)) s" | tee -a $(BACK_END)/$(2).log
endef

# Revision 2 takes its routed database from eco/eco.mk
ifndef ECO_BASE
$(BACK_END)/6_detail_place.odb: $(PLACED_DB)
	mkdir -p $(BACK_END)
	cp $(PLACED_DB) $(BACK_END)/6_detail_place.odb
	cp $(PLACED_DB:.odb=.def) $(BACK_END)/6_detail_place.def

$(BACK_END)/7_cts.odb: $(BACK_END)/6_detail_place.odb $(STAMPS)/cts.md5
	$(call run_stage,$(CTS_SCRIPT),7_cts)
	grep -E "^Timing|^Instances|^SRAM|^TX" $(BACK_END)/7_cts.log

$(BACK_END)/8_route.odb: $(BACK_END)/7_cts.odb $(STAMPS)/route.md5
	$(call run_stage,flow/route.tcl,8_route)
	grep -E "^Timing|^Instances|^Antenna|GRT-9010|GRT-9011|DRT-9910|DRT-9916" $(BACK_END)/8_route.log

$(BACK_END)/9_final.odb: $(BACK_END)/8_route.odb $(STAMPS)/finish.md5
	$(call run_stage,flow/finish.tcl,9_final)
	grep -E "^Instances|^Violations|DRT-0199" $(BACK_END)/9_final.log

$(BACK_END)/9_final.gds: $(BACK_END)/9_final.odb $(STAMPS)/gds.md5
	start=$$(date +%s); $(KLAYOUT_PYTHON) flow/gds.py $(BACK_END)/9_final.def $@ > $(BACK_END)/9_final_gds.log 2>&1 \
	  || { tail -20 $(BACK_END)/9_final_gds.log; exit 1; }; \
	echo "9_final_gds: $$(($$(date +%s) - start)) s" | tee -a $(BACK_END)/9_final_gds.log
	grep "^gds:" $(BACK_END)/9_final_gds.log

# The ECO round works on the filled, routed database and fills it again
$(BACK_END)/10_eco.odb: $(BACK_END)/9_final.odb $(STAMPS)/eco.md5
	$(call run_stage,flow/eco.tcl,10_eco)
	grep -E "^Timing|^ECO" $(BACK_END)/10_eco.log
endif

$(BACK_END)/10_eco.gds: $(BACK_END)/10_eco.odb $(STAMPS)/gds.md5
	start=$$(date +%s); $(KLAYOUT_PYTHON) flow/gds.py $(BACK_END)/10_eco.def $@ > $(BACK_END)/10_eco_gds.log 2>&1 \
	  || { tail -20 $(BACK_END)/10_eco_gds.log; exit 1; }; \
	echo "10_eco_gds: $$(($$(date +%s) - start)) s" | tee -a $(BACK_END)/10_eco_gds.log
	grep "^gds:" $(BACK_END)/10_eco_gds.log

cts: $(BACK_END)/7_cts.odb
route: $(BACK_END)/8_route.odb
finish: $(BACK_END)/9_final.odb
gds: $(BACK_END)/9_final.gds
eco: $(BACK_END)/10_eco.odb
eco-gds: $(BACK_END)/10_eco.gds
back-end: gds eco-gds clock-report routed-image

# Insertion delay and skew of the routed trees
clock-report: $(BACK_END)/10_eco.odb scripts/clock_report.tcl
	CLOCK_DB=$(BACK_END)/10_eco.odb $(LAYOUT) scripts/clock_report.tcl > $(BACK_END)/clock_report.log 2>&1; \
	  status=$$?; sed -n '/^Clock report of/,$$p' $(BACK_END)/clock_report.log; exit $$status

# The report must fail on the placed database, whose clocks have no tree
clock-report-negative: $(BACK_END)/6_detail_place.odb scripts/clock_report.tcl
	if CLOCK_DB=$(BACK_END)/6_detail_place.odb $(LAYOUT) scripts/clock_report.tcl > $(BACK_END)/clock_report_placed.log 2>&1; then \
	  echo "clock_report passed a database without clock trees" >&2; false; \
	else grep -E "FAIL" $(BACK_END)/clock_report_placed.log; fi

routed-image: $(BACK_END)/routed.png
$(BACK_END)/routed.png: $(BACK_END)/8_route.odb scripts/layout_image.tcl
	LAYOUT_DEF=$(BACK_END)/8_route.def LAYOUT_IMAGE=$@ $(OPENROAD) scripts/layout_image.tcl > $(BACK_END)/routed_image.log 2>&1 \
	  || (tail -20 $(BACK_END)/routed_image.log; false)
