# metal-only ECO on the flow's routed layout: the patch of eco/ on spare cells
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_DIR ?= $(ECO_ROOT)/build/eco
ECO_THREADS ?= 3
ECO_START_FLOW ?= $(ECO_ROOT)/build/flow
ECO_START_DB = $(ECO_START_FLOW)/bellis_gmp_final.odb
ECO_START_DEF = $(ECO_START_FLOW)/bellis_gmp_final.def

# sources of the ECO: the release's RTL and tests with every patch of eco/ applied in name order
ECO_PATCHES ?= $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_SRC = $(ECO_DIR)/src
ECO_SOURCES = rtl tb macros tests design.json
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_RTL_FILES = $$(python3 -c "import json; print(' '.join('$(ECO_SRC)/' + f for f in json.load(open('$(ECO_SRC)/design.json'))['files']))")

# gate-level patch, its binding to layout pins, and the cells that the spare kinds and flops can serve
ECO_GATES ?= $(firstword $(wildcard $(ECO_ROOT)/eco/*.sv))
ECO_BIND ?= $(firstword $(wildcard $(ECO_ROOT)/eco/*.bind))
ECO_GATES_TOP ?= $(basename $(notdir $(ECO_GATES)))
ECO_CELLS = $(foreach cell,INVx2 BUFx4f NAND2x1 NOR2x1 AOI22x1 OAI22x1 AOI21x1 OAI21x1 TIELOx1 DFFHQNx1,$(cell)_ASAP7_75t_L)
# the setup goal (15 ps) and the delay that the mapping does not see, the spares' wires and their
# load on the flops' QN pins: a chain mapped at 62 ps took 130 ps in the layout
ECO_MAP_MARGIN ?= 90

ECO_RUN = $(ECO_DIR)/run
ECO_FLOW = $(ECO_DIR)/flow
ECO_LIBS = cd $(ECO_RUN) && \
	ROUTE_SLOW="$$($(ROUTE_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	ROUTE_FAST="$$($(ROUTE_ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')" \
	ROUTE_SDC=$(ROUTE_SDC) BELLIS_ROOT=$(ECO_ROOT) \
	ROUTE_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl ROUTE_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
ECO_TCL = $(ROUTE_EXE) -exit -no_init -threads $(ECO_THREADS)

.PHONY: eco eco-src eco-synth eco-bind eco-budget eco-map eco-edits eco-layout eco-final eco-timing eco-timing-reads eco-equivalence

eco: eco-synth eco-layout
	$(MAKE) --no-print-directory eco-final
	$(MAKE) --no-print-directory eco-report
	$(MAKE) --no-print-directory eco-timing

# the design file of the copy names its RTL and bench by their paths from the project's root
eco-src:
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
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
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(ECO_THREADS) RTL_FILES="$(ECO_RTL_FILES)"

# the binding one pin a line, with the loads that a net gives up listed from the start layout
eco-bind:
	test -s $(ECO_START_DB) || { echo "eco: no start layout at $(ECO_START_DB)"; exit 1; }
	mkdir -p $(ECO_RUN) $(ROUTE_DIR)
	python3 $(ECO_ROOT)/flow/eco_spares.py --bind $(ECO_BIND) --def $(ECO_START_DEF) --resolve $(ECO_RUN)/bind.txt

# arrival and required times of the patch's ports in the start layout
eco-budget: eco-bind
	$(SYNTHESIS) ports --top $(ECO_GATES_TOP) $(ECO_GATES) > $(ECO_RUN)/ports.json
	$(ECO_LIBS) ECO_DB=$(ECO_START_DB) ECO_BIND=$(ECO_RUN)/bind.txt ECO_BUDGET=$(ECO_RUN)/budget.sdc \
		ECO_MAP_MARGIN=$(ECO_MAP_MARGIN) \
		ECO_INPUTS="$$(python3 -c "import json; ports = json.load(open('$(ECO_RUN)/ports.json'))['modules']['$(ECO_GATES_TOP)']['ports']; \
			print(' '.join(name for name, port in ports.items() if port['direction'] == 'input'))")" \
		$(ECO_TCL) $(ECO_ROOT)/tools/eco_budget.tcl > $(ECO_RUN)/budget.log 2>&1 \
		|| { tail -20 $(ECO_RUN)/budget.log; exit 1; }

# the patch mapped onto the cells that spares serve, against those times
eco-map: eco-budget
	$(SYNTHESIS) --run-record $(ECO_RUN)/map.json $(ECO_ROOT)/tools/eco_map.tcl $(ECO_GATES_TOP) $(ECO_GATES) \
		$(ECO_RUN)/gates.v $(LIBERTY_DIR) "$(ECO_CELLS)" $(ECO_RUN)/budget.sdc > $(ECO_RUN)/map.log 2>&1 \
		|| { tail -20 $(ECO_RUN)/map.log; exit 1; }
	grep -E '_ASAP7_75t_L$$' $(ECO_RUN)/map.log

eco-edits: eco-map
	python3 $(ECO_ROOT)/flow/eco_spares.py --gates $(ECO_RUN)/gates.v --bind $(ECO_BIND) --def $(ECO_START_DEF) \
		--edits $(ECO_RUN)/edits.tcl --table $(ECO_RUN)/spares.tsv --through $(ECO_RUN)/through.txt \
		--reads $(ECO_RUN)/reads.txt --flops $(ECO_RUN)/flops.txt

# edits and routing of the touched nets in one router session; ECO_CLEARED names further nets whose
# wires are taken up, for a router that stops on pins it cannot reach (DRT-1231)
eco-layout: eco-edits
	mkdir -p $(ECO_FLOW)
	cd $(ECO_RUN) && ECO_DB=$(ECO_START_DB) ECO_OUT=$(ECO_FLOW)/bellis_gmp_eco.odb ECO_EDITS=$(ECO_RUN)/edits.tcl \
		ECO_REROUTED=$(ECO_RUN)/rerouted.txt ECO_DRC=$(ECO_RUN)/eco_drc.rpt ECO_CLEARED="$(ECO_CLEARED)" \
		BELLIS_ROOT=$(ECO_ROOT) \
		DETAILED_ROUTE_END_ITERATION="$$($(ROUTE_ORFS) print-DETAILED_ROUTE_END_ITERATION | sed -n 's/^DETAILED_ROUTE_END_ITERATION: //p')" \
		env $$($(ROUTE_ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MIN_CLK_ROUTING_LAYER | sed -n 's/^\([A-Z_]*\): /\1=/p') \
		$(ECO_TCL) $(ECO_ROOT)/flow/eco_spares.tcl > $(ECO_RUN)/layout.log 2>&1 \
		|| { tail -20 $(ECO_RUN)/layout.log; exit 1; }
	grep -E 'FLW-0337|DRT-1231|check_drc:' $(ECO_RUN)/layout.log
	cp $(ECO_START_FLOW)/bellis_gmp_final.sdc $(ECO_FLOW)/bellis_gmp_eco.sdc
	for report in eco_drc.rpt eco_drc.rpt.check; do \
		violations=$$(grep -c '^violation type' $(ECO_RUN)/$$report); \
		echo "router violations ($$report): $$violations"; test "$$violations" = 0 || exit 1; \
	done
	cp $(ECO_RUN)/eco_drc.rpt $(ECO_FLOW)/eco_drc.rpt

# the flow's final stage, with its folder moved to the ECO's
eco-final:
	$(MAKE) --no-print-directory flow-final ROUTE_PLACE_DIR=$(ECO_FLOW) ROUTE_THREADS=$(ECO_THREADS)

# setup at SS and hold at FF in both modes on extracted wires, through every pin that the ECO wired
eco-timing:
	test -s $(ECO_FLOW)/bellis_gmp_final.odb || { echo "eco: no ECO layout at $(ECO_FLOW)"; exit 1; }
	$(ECO_LIBS) ECO_DB=$(ECO_FLOW)/bellis_gmp_final.odb ECO_THROUGH=$(ECO_RUN)/through.txt \
		ECO_TIMING_PATHS=$(ECO_RUN)/timing_paths.txt ECO_FLOPS=$(ECO_RUN)/flops.txt \
		$(ECO_TCL) $(ECO_ROOT)/tools/eco_timing.tcl > $(ECO_RUN)/timing.log 2>&1; status=$$?; \
		grep -E '^(layout|eco) |FLW-034' $(ECO_RUN)/timing.log; exit $$status

# the ECO's netlist against the patched RTL
eco-equivalence:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(ECO_FLOW)/bellis_gmp_final.v \
		SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" EQCHECK_RUN=$$(realpath $(ECO_DIR))/equivalence \
		EQCHECK_THREADS=$(ECO_THREADS)

# paths through the pins that the patch reads, in the start layout and in the ECO's, for comparison
eco-timing-reads:
	for layout in start:$(ECO_START_DB) eco:$(ECO_FLOW)/bellis_gmp_final.odb; do \
		name=$${layout%%:*}; \
		$(ECO_LIBS) ECO_DB=$${layout#*:} ECO_THROUGH=$(ECO_RUN)/reads.txt ECO_JUDGE=0 \
			ECO_TIMING_PATHS=$(ECO_RUN)/reads_$${name}_paths.txt \
			$(ECO_TCL) $(ECO_ROOT)/tools/eco_timing.tcl > $(ECO_RUN)/reads_$$name.log 2>&1 \
			|| { tail -20 $(ECO_RUN)/reads_$$name.log; exit 1; }; \
		grep -E '^eco ' $(ECO_RUN)/reads_$$name.log | sed "s/^eco /$$name /"; \
	done
