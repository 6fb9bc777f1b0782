TOP = bellis_gmp
LANES ?= 4
BUILD = build

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC = constraints/func.sdc
LINT_DIR = $(BUILD)/lint

SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/$(TOP).toml
SIGNOFF_DIR = $(BUILD)/signoff

# layout stages in order, and the layouts that later steps read
FLOW_STAGES ?= flow-floorplan flow-place flow-cts flow-route flow-eco flow-final
FLOW_PLACED_DEF ?= $(BUILD)/flow/$(TOP)_place.def
FLOW_FINAL_DEF ?= $(BUILD)/flow/$(TOP)_final.def
FLOW_GDS ?= $(BUILD)/flow/$(TOP).gds
LAYOUT_VARS = -D layout_def=$(FLOW_FINAL_DEF) -D layout_gds=$(FLOW_GDS)

# the last netlist of the flow is the routed one
FLOW_NETLIST ?= $(BUILD)/flow/$(TOP)_final.v
EQUIVALENCE_NETLIST = $(FLOW_NETLIST)

include tools/tools.mk

# mutants run with the bench checks since the testbench passes (make ci MUTANTS=0 leaves them out),
# and coverage since the RTL freeze
MUTANTS ?= 1
BENCH_CHECKS = lock,design,bench,coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)

# release 1.1 is the ECO of eco/ on the routed layout of release 1.0 (tools/eco.mk), so CI builds
# that layout from its commit, patches it and judges the patched RTL and layout
CI_STEPS = eco-bench eco-synth eco eco-check eco-flow-check eco-power-sources-check eco-equivalence

.PHONY: all synth lint bench flow early early-synth layout-check ci signoff clean

all: synth

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cell_count.txt

lint: lint-rtl

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(SIGNOFF_DIR)/ci_bench

# the routing stages may stop only on a miss that signoff/pending lists
FLOW_ROUTING_STAGES = flow-route flow-eco flow-final
FLOW_ROUTING_PENDING = bellis_gmp:routing

# stops at the first stage that fails, so CI shows how far the layout goes
flow: synth
	@for stage in $(FLOW_STAGES); do \
		echo "flow: $$stage"; \
		if ! $(MAKE) --no-print-directory $$stage; then \
			echo "flow: stopped at $$stage"; \
			case " $(FLOW_ROUTING_STAGES) " in \
			*" $$stage "*) \
				if grep -q '^$(FLOW_ROUTING_PENDING)[ 	]' signoff/pending; then \
					echo "flow: routing is open and listed in signoff/pending:"; \
					grep '^$(FLOW_ROUTING_PENDING)[ 	]' signoff/pending; \
					exit 0; \
				fi;; \
			esac; \
			exit 1; \
		fi; \
	done

# constraints and taps on the placed layout
early:
	test -f $(FLOW_PLACED_DEF) || { echo "no placed layout at $(FLOW_PLACED_DEF)"; exit 1; }
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(LAYOUT_VARS) --early $(FLOW_PLACED_DEF) --out $(SIGNOFF_DIR)/early

# the routed layout: legal macros, connected supplies, no router marker, open or short, and
# slack at both corners; a miss passes only where signoff/pending lists it
LAYOUT_CHECKS = placement,macros,grid,routing,antenna,slack
layout-check:
	test -f $(FLOW_FINAL_DEF) || { echo "no routed layout at $(FLOW_FINAL_DEF)"; exit 1; }
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(LAYOUT_VARS) --only $(LAYOUT_CHECKS) --out $(SIGNOFF_DIR)/layout

# the ECO's layout, from its own configuration: unchanged against the release it started from,
# equivalent to the patched RTL's netlist, and legal, routed and timed as layout-check judges it
ECO_SIGNOFF_CONFIG = signoff/$(TOP)_eco.toml
ECO_CHECKS = frozen,equiv,$(LAYOUT_CHECKS)
.PHONY: eco-check
eco-check:
	test -f $(ECO_SIGNOFF_CONFIG) || { echo "no ECO configuration at $(ECO_SIGNOFF_CONFIG)"; exit 1; }
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only $(ECO_CHECKS) --out $(SIGNOFF_DIR)/eco

# the same checks on the synthesized netlist, before any layout
early-synth: synth
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(LAYOUT_VARS) --early $(SYNTH_NETLIST) --out $(SIGNOFF_DIR)/early_synth


ci: tools-present
	@start=$$(date +%s); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "ci: $$step passed"; \
		else \
			failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
		fi; \
	done; \
	echo "ci: $$(( ($$(date +%s) - start) / 60 )) min"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the whole sign-off run of release 1.1 and the project's own scripts, outside CI; release 1.0
# signs off from its own commit. SIGNOFF_RUN_ARGS=--record writes the run's figures
OWN_CHECKS = eco-route-report eco-flow-check eco-scan-check eco-reset-check eco-reset-runs eco-calendar-switch \
	eco-power-sources-check eco-skew-report mutant-proof
signoff: eco
	@status=0; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_RUN_ARGS) --out $(SIGNOFF_DIR)/$(TOP) || status=1; \
	for check in $(OWN_CHECKS); do \
		echo "signoff: $$check"; \
		$(MAKE) --no-print-directory $$check || { status=1; echo "signoff: $$check FAILED"; }; \
	done; \
	exit $$status

# model check of the sign-off mutant with read_clear stuck at 0 in the clear of round_gray_hold (mutant 22
# of release 1.1, 21 of release 2.0) beside the deskew buffer. round_count must match in every cycle
# under the clock relation, and without it the check must find a difference
MUTANT_PROOF_DIR = $(BUILD)/mutant_proof
MUTANT_PROOF_SBY = tests/mutant_proof/mutant_proof.sby
MUTANT_PROOF_RTL = $(MUTANT_PROOF_DIR)/deskew_buffer_mutant.sv

.PHONY: mutant-proof mutant-proof-bad

$(MUTANT_PROOF_RTL): rtl/deskew_buffer.sv tests/mutant_proof/mutate.py
	mkdir -p $(MUTANT_PROOF_DIR)
	python3 tests/mutant_proof/mutate.py $< $@

mutant-proof: $(MUTANT_PROOF_RTL)
	MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR) sby -f -d $(MUTANT_PROOF_DIR)/prove $(MUTANT_PROOF_SBY) prove

# sby returns 2 for a counterexample, and other codes for an error or an undecided check
mutant-proof-bad: $(MUTANT_PROOF_RTL)
	MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR) sby -f -d $(MUTANT_PROOF_DIR)/free $(MUTANT_PROOF_SBY) free; \
	status=$$?; \
	test $$status -eq 2 || { echo "mutant-proof-bad: no counterexample without the clock relation (sby returned $$status)"; exit 1; }
	grep -q '^FAIL' $(MUTANT_PROOF_DIR)/free/status

# the bench checks and the project's own scripts on the patched RTL and the ECO's layout
ECO_BENCH_FILES = $(ECO_RTL_FILES) $(addprefix $(ECO_SRC)/,macros/fakeregfile_128x64.sv tests/reset_x/icg_model.sv \
	tb/cell_models.sv tb/bellis_gmp_tb.sv)

.PHONY: eco-bench eco-route-report eco-flow-check eco-reset-runs eco-calendar-switch eco-power-sources-check \
	eco-skew-report

eco-bench: eco-src
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(SIGNOFF_DIR)/ci_eco_bench

eco-route-report:
	$(MAKE) --no-print-directory flow-route-report ROUTE_PLACE_DIR=$(ECO_FLOW) ROUTE_STAGE=final

# utilization is judged on the placement that the ECO started from, the rest on the ECO's layout
eco-flow-check:
	python3 tests/check_floorplan.py --def $(ECO_BASE_FLOW)/$(TOP)_place.def --params $(ECO_BASE_FLOW)/floorplan.tcl \
		--config flow/config.mk --checks outline
	python3 tests/check_floorplan.py --def $(ECO_FLOW)/$(TOP)_final.def --params $(ECO_BASE_FLOW)/floorplan.tcl \
		--config flow/config.mk --checks macros,channels,pins,layers,scan

eco-reset-runs:
	$(MAKE) --no-print-directory reset-runs BENCH_RUNS_FILES="$(ECO_BENCH_FILES)" BENCH_RUNS_DIR=$(ECO_DIR)/bench_runs

eco-calendar-switch:
	$(MAKE) --no-print-directory calendar-switch BENCH_RUNS_FILES="$(ECO_BENCH_FILES)" BENCH_RUNS_DIR=$(ECO_DIR)/bench_runs

eco-power-sources-check:
	$(MAKE) --no-print-directory power-sources-check FLOW_FLOORPLAN_DEF=$(ECO_BASE_FLOW)/$(TOP)_floorplan.def

eco-skew-report:
	$(MAKE) --no-print-directory skew-report SKEW_DB=$(ECO_FLOW)/$(TOP)_final.odb

# the ECO's layout with its added cells marked, for the run record
PYTHON_EXE ?= python3
ECO_PICTURE = runs/img/$(TOP)_eco.png
.PHONY: eco-picture
eco-picture:
	$(PYTHON_EXE) flow/eco_picture.py --start $(ECO_BASE_FLOW)/$(TOP)_final.def --final $(ECO_FLOW)/$(TOP)_final.def \
		--macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --png $(ECO_PICTURE)

# IR drop sources of the bumps, generated from the floorplan's M9 straps
FLOW_FLOORPLAN_DEF ?= $(BUILD)/flow/$(TOP)_floorplan.def
POWER_SOURCES = signoff/$(TOP).power.toml

.PHONY: power-sources power-sources-check
power-sources:
	python3 scripts/bump_sources.py --def $(FLOW_FLOORPLAN_DEF) --out $(POWER_SOURCES)

# the committed sources must match the floorplan that the flow builds
power-sources-check:
	python3 scripts/bump_sources.py --def $(FLOW_FLOORPLAN_DEF) --out $(BUILD)/power_sources.toml
	diff -u $(POWER_SOURCES) $(BUILD)/power_sources.toml

clean:
	rm -rf $(SYNTH_DIR) $(LINT_DIR) $(SIGNOFF_DIR) $(BUILD)/equivalence
