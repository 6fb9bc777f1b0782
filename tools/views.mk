# hand-off views of the routed block, read from the final layout and never remade from it
VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
VIEWS_EXE ?= /usr/local/bin/laypnr
VIEWS_STA_EXE ?= /usr/local/bin/sta
VIEWS_THREADS ?= 4
VIEWS_DIR := $(VIEWS_ROOT)/build/views
# the flow's routed layout
VIEWS_FLOW_DIR ?= $(VIEWS_ROOT)/build/flow
VIEWS_TCL = $(VIEWS_EXE) -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_RC = $(FLOW_HOME)/platforms/asap7/setRC.tcl
VIEWS_RCX = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_FUNC_SDC = $(VIEWS_ROOT)/constraints/func.sdc
VIEWS_SHIFT_SDC = $(VIEWS_ROOT)/constraints/shift.sdc

# the final layout
VIEWS_FINAL = $(addprefix $(VIEWS_FLOW_DIR)/,bellis_gmp_final.odb bellis_gmp_final.def bellis_gmp.gds)

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,bellis_gmp.gds bellis_gmp.odb bellis_gmp.def bellis_gmp.lef \
	bellis_gmp.v bellis_gmp_physical.v bellis_gmp_func.sdc bellis_gmp_shift.sdc \
	bellis_gmp_ss.lib bellis_gmp_ss.spef bellis_gmp_ff.lib bellis_gmp_ff.spef)
VIEWS_CHECK_INPUTS = $(VIEWS_FILES) $(addprefix $(VIEWS_DIR)/,model_ss.txt model_ff.txt sta_ss.txt sta_ff.txt layout/report.txt)
VIEWS_CHECK = python3 $(VIEWS_ROOT)/scripts/check_views.py --views $(VIEWS_DIR) \
	--pin-order $(VIEWS_ROOT)/doc/pin_order.csv --interface $(VIEWS_ROOT)/doc/interface.rst \
	--layout-report $(VIEWS_DIR)/layout/report.txt --source-odb $(VIEWS_FLOW_DIR)/bellis_gmp_final.odb

.PHONY: views views-check views-check-bad views-clean

views: $(VIEWS_FINAL) $(VIEWS_CHECK_INPUTS)
	$(VIEWS_CHECK) > $(VIEWS_DIR)/check.txt; status=$$?; cat $(VIEWS_DIR)/check.txt; exit $$status

# the check alone, on views already built
views-check:
	$(VIEWS_CHECK) > $(VIEWS_DIR)/check.txt; status=$$?; cat $(VIEWS_DIR)/check.txt; exit $$status

# the libraries of each corner, as the flow lists them
$(VIEWS_DIR)/slow.libs $(VIEWS_DIR)/fast.libs &: $(VIEWS_ROOT)/flow/config.mk
	mkdir -p $(VIEWS_DIR)
	$(ROUTE_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p' > $(VIEWS_DIR)/slow.libs
	$(ROUTE_ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p' > $(VIEWS_DIR)/fast.libs
	test -s $(VIEWS_DIR)/slow.libs && test -s $(VIEWS_DIR)/fast.libs

# copies of the layout
$(VIEWS_DIR)/bellis_gmp.odb: $(VIEWS_FLOW_DIR)/bellis_gmp_final.odb
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/bellis_gmp.def: $(VIEWS_FLOW_DIR)/bellis_gmp_final.def
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/bellis_gmp.gds: $(VIEWS_FLOW_DIR)/bellis_gmp.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# constraints of the timing models
$(VIEWS_DIR)/func_model.sdc: $(VIEWS_FUNC_SDC)
	mkdir -p $(VIEWS_DIR)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

# netlists, both modes' constraints and the abstract
$(addprefix $(VIEWS_DIR)/,bellis_gmp.lef bellis_gmp.v bellis_gmp_physical.v bellis_gmp_func.sdc bellis_gmp_shift.sdc) &: \
		$(VIEWS_DIR)/bellis_gmp.odb $(VIEWS_DIR)/slow.libs $(VIEWS_DIR)/fast.libs $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) \
		$(VIEWS_ROOT)/flow/views_layout.tcl
	cd $(VIEWS_DIR) && VIEWS_SLOW="$$(cat slow.libs)" VIEWS_FAST="$$(cat fast.libs)" VIEWS_DB=bellis_gmp.odb \
		VIEWS_NETLIST=bellis_gmp.v VIEWS_PHYSICAL_NETLIST=bellis_gmp_physical.v \
		VIEWS_FUNC_SDC=$(VIEWS_FUNC_SDC) VIEWS_SHIFT_SDC=$(VIEWS_SHIFT_SDC) \
		VIEWS_FUNC_OUT=bellis_gmp_func.sdc VIEWS_SHIFT_OUT=bellis_gmp_shift.sdc VIEWS_LEF=bellis_gmp.lef \
		$(VIEWS_TCL) $(VIEWS_ROOT)/flow/views_layout.tcl > layout.log 2>&1 || { tail -20 layout.log; exit 1; }
	# the written driving cell names the slow library, which a fast session lacks; the source
	# constraints name the cell alone, so the library is taken out again
	sed -i 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $(VIEWS_DIR)/bellis_gmp_func.sdc $(VIEWS_DIR)/bellis_gmp_shift.sdc
	! grep -q -- '-library' $(VIEWS_DIR)/bellis_gmp_func.sdc $(VIEWS_DIR)/bellis_gmp_shift.sdc

# timing model and SPEF, one session a corner
define views_corner
$(VIEWS_DIR)/bellis_gmp_$(1).lib $(VIEWS_DIR)/bellis_gmp_$(1).spef $(VIEWS_DIR)/model_$(1).txt &: $(VIEWS_DIR)/bellis_gmp.odb $(VIEWS_DIR)/$(2).libs \
		$(VIEWS_DIR)/func_model.sdc $(VIEWS_ROOT)/flow/views.tcl
	cd $(VIEWS_DIR) && VIEWS_CORNER=$(1) VIEWS_LIBS="$$$$(cat $(2).libs)" VIEWS_DB=bellis_gmp.odb VIEWS_SDC=func_model.sdc \
		VIEWS_RC=$(VIEWS_RC) VIEWS_RCX=$(VIEWS_RCX) VIEWS_SPEF=bellis_gmp_$(1).spef VIEWS_LIB=bellis_gmp_$(1).lib VIEWS_ARRIVALS=model_$(1).txt \
		$(VIEWS_TCL) $(VIEWS_ROOT)/flow/views.tcl > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
	grep '^worst slack' $(VIEWS_DIR)/$(1).log

# the routed netlist with its SPEF, read back in the open timer
$(VIEWS_DIR)/sta_$(1).txt: $(VIEWS_DIR)/bellis_gmp.v $(VIEWS_DIR)/bellis_gmp_$(1).spef $(VIEWS_DIR)/bellis_gmp_func.sdc \
		$(VIEWS_DIR)/$(2).libs $(VIEWS_ROOT)/flow/views_sta.tcl
	rm -f $$@
	cd $(VIEWS_DIR) && VIEWS_LIBS="$$$$(cat $(2).libs)" VIEWS_NETLIST=bellis_gmp.v VIEWS_SDC=bellis_gmp_func.sdc \
		VIEWS_SPEF=bellis_gmp_$(1).spef VIEWS_STA_OUT=$$@ \
		$(VIEWS_STA_EXE) -no_init -exit $(VIEWS_ROOT)/flow/views_sta.tcl > sta_$(1).log 2>&1 || { tail -20 sta_$(1).log; exit 1; }
	test -s $$@
endef
$(eval $(call views_corner,ss,slow))
$(eval $(call views_corner,ff,fast))

# the layout's own figures, from the flow's report on the copied database; the report writes its
# SPEF beside the database, so it reads the copy through a link in a folder of its own
$(VIEWS_DIR)/layout/report.txt: $(VIEWS_DIR)/bellis_gmp.odb $(VIEWS_DIR)/slow.libs $(VIEWS_DIR)/fast.libs \
		$(VIEWS_FUNC_SDC) $(VIEWS_ROOT)/flow/route_report.tcl
	mkdir -p $(VIEWS_DIR)/layout
	ln -sf ../bellis_gmp.odb $(VIEWS_DIR)/layout/bellis_gmp.odb
	cd $(VIEWS_DIR)/layout && ROUTE_SLOW="$$(cat ../slow.libs)" ROUTE_FAST="$$(cat ../fast.libs)" \
		ROUTE_DB=$(VIEWS_DIR)/layout/bellis_gmp.odb ROUTE_SDC=$(VIEWS_FUNC_SDC) ROUTE_RC=$(VIEWS_RC) ROUTE_RCX=$(VIEWS_RCX) \
		ROUTE_ARRIVALS=$(VIEWS_DIR)/layout/clock_arrivals.tsv \
		$(VIEWS_TCL) $(VIEWS_ROOT)/flow/route_report.tcl > report.log 2>&1 || { tail -20 report.log; exit 1; }
	mv $(VIEWS_DIR)/layout/report.log $@

# the check must catch two swapped pins and an arc on the wrong clock (exit 1), and must not pass a
# cut-off timing model (exit 2)
VIEWS_BAD = $(VIEWS_DIR)/bad
views-check-bad: $(VIEWS_CHECK_INPUTS)
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	sed -e 's/ cfg_in_data\[0\]$$/ @swap@/' -e 's/ cfg_in_data\[1\]$$/ cfg_in_data[0]/' -e 's/ @swap@$$/ cfg_in_data[1]/' \
		$(VIEWS_DIR)/bellis_gmp.lef > $(VIEWS_BAD)/bellis_gmp.lef
	! cmp -s $(VIEWS_DIR)/bellis_gmp.lef $(VIEWS_BAD)/bellis_gmp.lef
	$(VIEWS_CHECK) --lef $(VIEWS_BAD)/bellis_gmp.lef > $(VIEWS_BAD)/swapped_pins.txt; status=$$?; \
		grep -E '^(FAIL|ERROR)' $(VIEWS_BAD)/swapped_pins.txt; echo "swapped pins: exit $$status"; test $$status = 1
	awk '/pin\("odu_req"\)/ { hit = 1 } hit && /related_pin/ { sub(/clk_core/, "clk_rx0"); hit = 0 } { print }' \
		$(VIEWS_DIR)/bellis_gmp_ff.lib > $(VIEWS_BAD)/bellis_gmp_ff.lib
	! cmp -s $(VIEWS_DIR)/bellis_gmp_ff.lib $(VIEWS_BAD)/bellis_gmp_ff.lib
	$(VIEWS_CHECK) --lib-ff $(VIEWS_BAD)/bellis_gmp_ff.lib > $(VIEWS_BAD)/moved_arc.txt; status=$$?; \
		grep -E '^(FAIL|ERROR)' $(VIEWS_BAD)/moved_arc.txt; echo "hold arc on the wrong clock: exit $$status"; test $$status = 1
	head -c 1000000 $(VIEWS_DIR)/bellis_gmp_ss.lib > $(VIEWS_BAD)/bellis_gmp_ss.lib
	$(VIEWS_CHECK) --lib-ss $(VIEWS_BAD)/bellis_gmp_ss.lib > $(VIEWS_BAD)/cut_liberty.txt; status=$$?; \
		grep -E '^(FAIL|ERROR)' $(VIEWS_BAD)/cut_liberty.txt; echo "cut-off liberty: exit $$status"; test $$status = 2
	$(VIEWS_CHECK) --cfg-input-setup 1000 > $(VIEWS_BAD)/cfg_input_setup.txt; status=$$?; \
		grep -E '^(FAIL|ERROR)' $(VIEWS_BAD)/cfg_input_setup.txt; echo "configuration inputs held to 1000 ps: exit $$status"; test $$status = 1

views-clean:
	rm -rf $(VIEWS_DIR)
