# functional ECO on the routed layout of a released commit
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BASE_COMMIT ?= 57e735e
ECO_DIR ?= $(ECO_ROOT)/build/eco
ECO_BASE ?= $(ECO_ROOT)/build/eco/base
ECO_THREADS ?= 4
ECO_BASE_FLOW = $(ECO_BASE)/build/flow
ECO_BASE_DB = $(ECO_BASE_FLOW)/bellis_gmp_final.odb

# sources of the ECO: the release's RTL and tests with every patch of eco/ applied in name order
ECO_PATCHES ?= $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_SRC = $(ECO_DIR)/src
ECO_SOURCES = rtl tb macros tests design.json
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NEW_NETLIST ?= $(ECO_SYNTH_DIR)/bellis_gmp.v
ECO_OLD_NETLIST = $(ECO_BASE)/build/synth/bellis_gmp.v
ECO_RTL_FILES = $$(python3 -c "import json; print(' '.join('$(ECO_SRC)/' + f for f in json.load(open('$(ECO_SRC)/design.json'))['files']))")

# the patched layout; its final stage writes GDS, DEF and netlist here, apart from build/flow
ECO_FLOW ?= $(ECO_DIR)/flow
ECO_RUN ?= $(ECO_DIR)/run
ECO_PREFIX ?= eco
ECO_HOLD_MARGIN ?= 15
ECO_SETUP_MARGIN ?= 0
ECO_SPARE_CLUSTERS ?= 90
ECO_MAX_CELLS ?= 5000

# the [frozen] table of the ECO's sign-off configuration, with the cells that the patch removes
ECO_FROZEN ?= signoff/bellis_gmp_eco.frozen.toml
ECO_FROZEN_REASON = the cells of the old next-state logic of the 72 changed receive-unit registers (blocks_to_oh and state[0] of each unit), left without a load by the patch and removed

.PHONY: eco eco-base eco-src eco-synth eco-diff eco-patch eco-layout eco-final eco-report eco-equivalence \
	eco-scan-check eco-reset-check

eco: eco-layout
	$(MAKE) --no-print-directory eco-final
	$(MAKE) --no-print-directory eco-report

eco-base: $(ECO_BASE_DB)

# the released layout, rebuilt once by that commit's own flow in a folder of its own; the
# outer make's variables are kept from it, so it builds exactly as the commit would alone
$(ECO_BASE_DB):
	@cd $(ECO_ROOT) && git cat-file -e $(ECO_BASE_COMMIT)^{commit} 2>/dev/null || { \
		echo "eco: commit $(ECO_BASE_COMMIT) is not in this clone (shallow?): fetch it, or set ECO_BASE_COMMIT"; exit 1; }
	rm -rf $(ECO_BASE) && mkdir -p $(ECO_BASE)
	cd $(ECO_ROOT) && git archive $(ECO_BASE_COMMIT) | tar -x -C $(ECO_BASE)
	cd $(ECO_BASE) && env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS -u MAKELEVEL \
		make flow NUM_CORES=$(ECO_THREADS) ROUTE_THREADS=$(ECO_THREADS) > $(ECO_BASE)/flow.log 2>&1 \
		|| { tail -20 $(ECO_BASE)/flow.log; exit 1; }
	test -s $(ECO_BASE_FLOW)/bellis_gmp_final.def && test -s $(ECO_BASE_FLOW)/bellis_gmp_final.v
	grep -E '^(cells|worst slack)' $(ECO_BASE)/build/synth/cell_count.txt
	grep -E '^(before|after) ' $(ECO_BASE_FLOW)/eco.log

# the design file of the copy names its RTL and bench by their paths from the project's root
eco-src:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cd $(ECO_ROOT) && cp -r $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		echo "eco: $$patch"; patch -p1 --forward --batch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 -c "import json, os; \
		design = json.load(open('$(ECO_SRC)/design.json')); \
		prefix = os.path.relpath('$(ECO_SRC)', '$(ECO_ROOT)') + '/'; \
		design['files'] = [prefix + f for f in design['files']]; \
		design['inc'] = [prefix + f for f in design['inc']]; \
		bench = design['bench']; \
		bench.update({key: [prefix + f for f in bench[key]] for key in ('files', 'inc', 'data')}); \
		json.dump(design, open('$(ECO_DESIGN)', 'w'), indent=2)"

eco-synth: eco-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# every compare point is decided, so the list of differing registers is complete
eco-diff: $(ECO_BASE_DB)
	test -s $(ECO_NEW_NETLIST) || { echo "eco: no new netlist at $(ECO_NEW_NETLIST)"; exit 1; }
	rm -rf $(ECO_RUN)/diff && mkdir -p $(ECO_RUN)/diff/inputs
	python3 $(ECO_ROOT)/flow/eco_cones.py --old $(ECO_OLD_NETLIST) --new $(ECO_NEW_NETLIST) \
		--stand-ins $(ECO_RUN)/diff/inputs/old.v $(ECO_RUN)/diff/inputs/new.v
	printf '%s\n' \
		"input_paths: ['inputs/old.v', 'inputs/new.v']" \
		"verilog_design1_top: '$(TOP)'" \
		"verilog_design2_top: '$(TOP)'" \
		"liberty_files: $(call quoted,$(EQCHECK_LIBS))" \
		"registers: paired" \
		"clock: $(call quoted,$(EQCHECK_CLOCKS))" \
		"search: points" \
		"max_reported_differences: 100000" \
		"threads: $(EQCHECK_THREADS)" \
		"budget_wall_s: $(EQCHECK_WALL_S)" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" > $(ECO_RUN)/diff/job.yaml
	cd $$(realpath $(ECO_RUN)/diff) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
		status=$$?; echo "equivalence of the two netlists: exit $$status"; test $$status -le 2
	python3 $(ECO_ROOT)/tools/eco_points.py $(ECO_RUN)/diff/report.json $(ECO_RUN)/diff/run.log $(ECO_RUN)/changed.txt

eco-patch: eco-synth
	$(MAKE) --no-print-directory eco-diff
	python3 $(ECO_ROOT)/flow/eco_cones.py --old $(ECO_OLD_NETLIST) --new $(ECO_NEW_NETLIST) \
		--layout $(ECO_BASE_FLOW)/bellis_gmp_final.v --changed $(ECO_RUN)/changed.txt --prefix $(ECO_PREFIX) \
		--max-cells $(ECO_MAX_CELLS) --patch $(ECO_RUN)/patch.tcl --report $(ECO_RUN)/cones.txt

# patch, route and repair in one router session, with the hold margin of the ECO
eco-layout: eco-patch
	mkdir -p $(ROUTE_DIR) $(ECO_RUN)
	$(ROUTE_LIBS) ECO_DB=$(ECO_BASE_DB) ECO_OUT=$(ECO_RUN)/bellis_gmp_eco.odb ECO_PATCH=$(ECO_RUN)/patch.tcl \
		ECO_PREFIX=$(ECO_PREFIX) ECO_DRC=$(ECO_RUN)/eco_drc.rpt ECO_CELLS=$(ECO_RUN)/cells.txt \
		ECO_SPARES=$(if $(filter-out 0,$(ECO_SPARE_CLUSTERS)),$(ECO_ROOT)/flow/eco_spares.tcl) \
		ECO_SPARE_CLUSTERS=$(ECO_SPARE_CLUSTERS) \
		ECO_SCAN_ORDER_IN=$(ECO_BASE_FLOW)/scan_chain_order.csv ECO_SCAN_ORDER_OUT=$(ECO_RUN)/scan_chain_order.csv \
		ECO_SCAN_CHAINS_IN=$(ECO_BASE_FLOW)/scan_chains.csv ECO_SCAN_CHAINS_OUT=$(ECO_RUN)/scan_chains.csv \
		ROUTE_SDC=$(ROUTE_SDC) BELLIS_ROOT=$(ECO_ROOT) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) \
		ROUTE_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl ROUTE_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		DETAILED_ROUTE_END_ITERATION="$$($(ROUTE_ORFS) print-DETAILED_ROUTE_END_ITERATION | sed -n 's/^DETAILED_ROUTE_END_ITERATION: //p')" \
		FILL_CELLS="$$($(ROUTE_ORFS) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
		env $$($(ROUTE_ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MIN_CLK_ROUTING_LAYER | sed -n 's/^\([A-Z_]*\): /\1=/p') \
		$(ROUTE_EXE) -exit -no_init -threads $(ECO_THREADS) $(ECO_ROOT)/tools/eco_layout.tcl > $(ECO_RUN)/eco.log 2>&1 \
		|| { tail -20 $(ECO_RUN)/eco.log; exit 1; }
	grep -E '^(patch|after) |FLW-0308|FLW-0322' $(ECO_RUN)/eco.log
	for stage in patch final; do \
		report=$(ECO_RUN)/eco_drc.rpt; test $$stage = patch && report=$$report.patch; \
		violations=$$(grep -c '^violation type' $$report); echo "router violations, $$stage: $$violations"; \
		test "$$violations" = 0 || exit 1; \
	done
	mkdir -p $(ECO_FLOW)
	cp $(ECO_RUN)/bellis_gmp_eco.odb $(ECO_FLOW)/bellis_gmp_eco.odb
	cp $(ECO_BASE_FLOW)/bellis_gmp_eco.sdc $(ECO_FLOW)/bellis_gmp_eco.sdc
	cp $(ECO_RUN)/scan_chains.csv $(ECO_RUN)/scan_chain_order.csv $(ECO_FLOW)/

# the flow's final stage, with its folder moved to the ECO's
eco-final:
	$(MAKE) --no-print-directory flow-final ROUTE_PLACE_DIR=$(ECO_FLOW)

# what the ECO changed against the released layout
eco-report:
	python3 $(ECO_ROOT)/flow/eco_report.py --start $(ECO_BASE_FLOW)/bellis_gmp_final.def \
		--final $(ECO_FLOW)/bellis_gmp_final.def --out $(ECO_RUN)/eco_report.txt \
		--except-list $(ECO_RUN)/frozen_except.toml
	{ echo "# written by make eco-report from the ECO run (flow/eco_report.py); the run fails when its list differs"; \
		echo "[frozen]"; \
		echo 'start = "build/eco/base/build/flow/bellis_gmp_final.def"'; \
		echo 'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]'; \
		echo 'reason = "$(ECO_FROZEN_REASON)"'; \
		cat $(ECO_RUN)/frozen_except.toml; } > $(ECO_RUN)/frozen.toml
	diff -u $(ECO_ROOT)/$(ECO_FROZEN) $(ECO_RUN)/frozen.toml \
		|| { echo "eco: the cells that [frozen] excepts differ from $(ECO_FROZEN); copy $(ECO_RUN)/frozen.toml there"; exit 1; }

# the project's own checks on the ECO: equivalence of its netlist with the patched RTL, the scan
# shift through its chains, and the four-state reset of the patched RTL
eco-equivalence:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(ECO_FLOW)/bellis_gmp_final.v \
		SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" EQCHECK_RUN=$$(realpath $(ECO_DIR))/equivalence

eco-scan-check:
	$(MAKE) --no-print-directory scan-check SCAN_DB=$(ECO_FLOW)/bellis_gmp_final.odb DFT_DIR=$(ECO_DIR)/dft \
		SCAN_CHAINS=$(ECO_FLOW)/scan_chains.csv SCAN_ORDER=$(ECO_FLOW)/scan_chain_order.csv

eco-reset-check:
	$(MAKE) --no-print-directory reset-check DFT_DIR=$(ECO_DIR)/dft RESET_FILES="$(ECO_RTL_FILES) \
		$(addprefix $(ECO_SRC)/,macros/fakeregfile_128x64.sv tb/cell_models.sv tests/reset_x/icg_model.sv tests/reset_x/reset_x_tb.sv)"
