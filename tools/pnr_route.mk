# layout after placement, each stage restarting from the one saved before it
ROUTE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
ROUTE_EXE ?= /usr/local/bin/laypnr
ROUTE_PICTURE_EXE ?= /usr/local/bin/openroad
ROUTE_THREADS ?= 4
ROUTE_PLACE_DIR := $(ROUTE_ROOT)/build/flow
ROUTE_DIR := $(ROUTE_PLACE_DIR)/backend
ROUTE_RESULTS := $(ROUTE_DIR)/results/asap7/bellis_gmp/base
ROUTE_LOGS := $(ROUTE_DIR)/logs/asap7/bellis_gmp/base
ROUTE_REPORTS := $(ROUTE_DIR)/reports/asap7/bellis_gmp/base
ROUTE_NETLIST ?= $(ROUTE_ROOT)/build/synth/bellis_gmp.v
ROUTE_SDC ?= $(ROUTE_ROOT)/constraints/func.sdc
ROUTE_PLACED_SDC ?= $(ROUTE_PLACE_DIR)/results/asap7/bellis_gmp/base/3_place.sdc
ROUTE_PICTURE ?= $(ROUTE_ROOT)/runs/img/bellis_gmp_route.png
ROUTE_PICTURE_DEF ?= $(ROUTE_PLACE_DIR)/bellis_gmp_route.def

ROUTE_ORFS = $(MAKE) --no-print-directory -C $(ROUTE_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROUTE_ROOT)/flow/config.mk BELLIS_ROOT=$(ROUTE_ROOT) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ROUTE_DIR) \
	OPENROAD_EXE=$(ROUTE_EXE) SYNTH_NETLIST_FILES=$(ROUTE_NETLIST) SDC_FILE=$(ROUTE_SDC) NUM_CORES=$(ROUTE_THREADS)
ROUTE_TCL = $(ROUTE_EXE) -exit -no_init -threads $(ROUTE_THREADS)
ROUTE_LIBS = cd $(ROUTE_DIR) && \
	ROUTE_SLOW="$$($(ROUTE_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	ROUTE_FAST="$$($(ROUTE_ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')"
ROUTE_LEFS = $(shell $(ROUTE_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p')

# saves the stage's database, constraints and DEF under build/flow
define route_save
	cp $(ROUTE_RESULTS)/$(1).odb $(ROUTE_PLACE_DIR)/bellis_gmp_$(2).odb
	cp $(ROUTE_RESULTS)/$(1).sdc $(ROUTE_PLACE_DIR)/bellis_gmp_$(2).sdc
	cd $(ROUTE_DIR) && PNR_DB=$(ROUTE_RESULTS)/$(1).odb PNR_DEF=$(ROUTE_PLACE_DIR)/bellis_gmp_$(2).def \
		$(ROUTE_TCL) $(ROUTE_ROOT)/flow/write_def.tcl
endef

.PHONY: flow-cts flow-grt flow-route flow-eco flow-final flow-route-report flow-route-picture flow-route-check-bad

flow-cts:
	rm -rf $(ROUTE_RESULTS) $(ROUTE_LOGS) $(ROUTE_REPORTS)
	mkdir -p $(ROUTE_RESULTS)
	cp $(ROUTE_PLACE_DIR)/bellis_gmp_place.odb $(ROUTE_RESULTS)/3_place.odb
	cp $(ROUTE_PLACED_SDC) $(ROUTE_RESULTS)/3_place.sdc
	$(ROUTE_ORFS) do-cts
	$(call route_save,4_cts,cts)

# global route alone, to judge a tree or a setting before detailed routing
flow-grt:
	rm -f $(ROUTE_RESULTS)/5_* $(ROUTE_LOGS)/5_*
	mkdir -p $(ROUTE_RESULTS)
	cp $(ROUTE_PLACE_DIR)/bellis_gmp_cts.odb $(ROUTE_RESULTS)/4_cts.odb
	cp $(ROUTE_PLACE_DIR)/bellis_gmp_cts.sdc $(ROUTE_RESULTS)/4_cts.sdc
	$(ROUTE_ORFS) do-grt
	cp $(ROUTE_RESULTS)/5_1_grt.odb $(ROUTE_PLACE_DIR)/bellis_gmp_grt.odb
	cp $(ROUTE_RESULTS)/5_1_grt.sdc $(ROUTE_PLACE_DIR)/bellis_gmp_grt.sdc

flow-route:
	rm -f $(ROUTE_RESULTS)/5_* $(ROUTE_LOGS)/5_*
	mkdir -p $(ROUTE_RESULTS)
	cp $(ROUTE_PLACE_DIR)/bellis_gmp_cts.odb $(ROUTE_RESULTS)/4_cts.odb
	cp $(ROUTE_PLACE_DIR)/bellis_gmp_cts.sdc $(ROUTE_RESULTS)/4_cts.sdc
	$(ROUTE_ORFS) do-route
	$(call route_save,5_route,route)
	violations=$$(grep -c '^violation type' $(ROUTE_REPORTS)/5_route_drc.rpt); \
		echo "router violations: $$violations"; test "$$violations" = 0

# hold repair against the extracted wires of the routed layout, then routing again
flow-eco:
	$(ROUTE_LIBS) ECO_DB=$(ROUTE_PLACE_DIR)/bellis_gmp_route.odb ECO_OUT=$(ROUTE_PLACE_DIR)/bellis_gmp_eco.odb \
		ECO_DRC=$(ROUTE_REPORTS)/eco_drc.rpt ROUTE_SDC=$(ROUTE_SDC) BELLIS_ROOT=$(ROUTE_ROOT) \
		ROUTE_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl ROUTE_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		HOLD_SLACK_MARGIN="$$($(ROUTE_ORFS) print-ROUTE_HOLD_SLACK_MARGIN | sed -n 's/^ROUTE_HOLD_SLACK_MARGIN: //p')" \
		SETUP_SLACK_MARGIN="$$($(ROUTE_ORFS) print-ROUTE_SETUP_SLACK_MARGIN | sed -n 's/^ROUTE_SETUP_SLACK_MARGIN: //p')" \
		DETAILED_ROUTE_END_ITERATION="$$($(ROUTE_ORFS) print-DETAILED_ROUTE_END_ITERATION | sed -n 's/^DETAILED_ROUTE_END_ITERATION: //p')" \
		FILL_CELLS="$$($(ROUTE_ORFS) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
		env $$($(ROUTE_ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MIN_CLK_ROUTING_LAYER | sed -n 's/^\([A-Z_]*\): /\1=/p') \
		$(ROUTE_TCL) $(ROUTE_ROOT)/tools/eco_hold.tcl > $(ROUTE_PLACE_DIR)/eco.log 2>&1 \
		|| { tail -20 $(ROUTE_PLACE_DIR)/eco.log; exit 1; }
	grep -E '^(before|after) ' $(ROUTE_PLACE_DIR)/eco.log
	cp $(ROUTE_PLACE_DIR)/bellis_gmp_route.sdc $(ROUTE_PLACE_DIR)/bellis_gmp_eco.sdc
	violations=$$(grep -c '^violation type' $(ROUTE_REPORTS)/eco_drc.rpt); \
		echo "router violations after the repair: $$violations"; test "$$violations" = 0

flow-final:
	rm -f $(ROUTE_RESULTS)/6_* $(ROUTE_LOGS)/6_*
	mkdir -p $(ROUTE_RESULTS)
	cp $(ROUTE_PLACE_DIR)/bellis_gmp_eco.odb $(ROUTE_RESULTS)/5_route.odb
	cp $(ROUTE_PLACE_DIR)/bellis_gmp_eco.sdc $(ROUTE_RESULTS)/5_route.sdc
	$(ROUTE_ORFS) do-finish
	$(ROUTE_ORFS) do-gds
	cp $(ROUTE_RESULTS)/6_final.odb $(ROUTE_PLACE_DIR)/bellis_gmp_final.odb
	cp $(ROUTE_RESULTS)/6_final.sdc $(ROUTE_PLACE_DIR)/bellis_gmp_final.sdc
	cp $(ROUTE_RESULTS)/6_final.def $(ROUTE_PLACE_DIR)/bellis_gmp_final.def
	cp $(ROUTE_RESULTS)/6_final.gds $(ROUTE_PLACE_DIR)/bellis_gmp.gds
	cd $(ROUTE_DIR) && NETLIST_DB=$(ROUTE_RESULTS)/6_final.odb NETLIST_FILE=$(ROUTE_PLACE_DIR)/bellis_gmp_final.v \
		$(ROUTE_TCL) $(ROUTE_ROOT)/flow/write_netlist.tcl

# clock, area and timing figures of the routed design; ROUTE_STAGE=cts reads the tree instead
ROUTE_STAGE ?= route
flow-route-report:
	$(ROUTE_LIBS) ROUTE_DB=$(ROUTE_PLACE_DIR)/bellis_gmp_$(ROUTE_STAGE).odb ROUTE_SDC=$(ROUTE_SDC) \
		ROUTE_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl ROUTE_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		ROUTE_ARRIVALS=$(ROUTE_PLACE_DIR)/clock_arrivals_$(ROUTE_STAGE).tsv \
		$(ROUTE_TCL) $(ROUTE_ROOT)/flow/route_report.tcl > $(ROUTE_PLACE_DIR)/$(ROUTE_STAGE)_report.txt 2>&1 \
		|| { tail -20 $(ROUTE_PLACE_DIR)/$(ROUTE_STAGE)_report.txt; exit 1; }
	python3 $(ROUTE_ROOT)/scripts/clock_check.py $(ROUTE_PLACE_DIR)/clock_arrivals_$(ROUTE_STAGE).tsv \
		> $(ROUTE_PLACE_DIR)/$(ROUTE_STAGE)_clock.txt; clock=$$?; cat $(ROUTE_PLACE_DIR)/$(ROUTE_STAGE)_clock.txt; \
	python3 $(ROUTE_ROOT)/scripts/area_check.py --def $(ROUTE_PLACE_DIR)/bellis_gmp_$(ROUTE_STAGE).def \
		$(foreach lef,$(ROUTE_LEFS),--lef $(lef)) > $(ROUTE_PLACE_DIR)/$(ROUTE_STAGE)_area.txt; \
		area=$$?; cat $(ROUTE_PLACE_DIR)/$(ROUTE_STAGE)_area.txt; test $$clock = 0 && test $$area = 0

flow-route-picture:
	mkdir -p $(dir $(ROUTE_PICTURE))
	cd $(ROUTE_DIR) && QT_QPA_PLATFORM=offscreen PNR_DEF=$(ROUTE_PICTURE_DEF) \
		PNR_LEFS="$(ROUTE_LEFS)" PNR_PNG=$(ROUTE_PICTURE) \
		$(ROUTE_PICTURE_EXE) -exit -no_init $(ROUTE_ROOT)/flow/route_picture.tcl

# both checks must fail on the small bad inputs
flow-route-check-bad:
	! python3 $(ROUTE_ROOT)/scripts/clock_check.py $(ROUTE_ROOT)/tests/cases/clock_arrivals_bad.tsv
	! python3 $(ROUTE_ROOT)/scripts/area_check.py --def $(ROUTE_ROOT)/tests/cases/area_bad.def \
		--lef $(ROUTE_ROOT)/tests/cases/area_bad.lef
