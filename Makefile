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

# release 1.0's routed layout, rebuilt from its commit, holds the footprint that later releases keep
BASE_COMMIT ?= 57e735e
BASE_DIR = $(BUILD)/base
BASE_DEF = $(BASE_DIR)/build/flow/$(TOP)_final.def
BASE_THREADS ?= 4

# the last netlist of the flow is the routed one
FLOW_NETLIST ?= $(BUILD)/flow/$(TOP)_final.v
EQUIVALENCE_NETLIST = $(FLOW_NETLIST)

include tools/tools.mk

# mutants run with the bench checks since the testbench passes (make ci MUTANTS=0 leaves them out),
# and coverage since the RTL freeze
MUTANTS ?= 1
BENCH_CHECKS = lock,design,bench,coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)

# release 3.1 is a new synthesis, placement, clock tree and routing inside the released footprint, so CI
# judges the RTL, builds the layout and judges it against release 1.0's layout, which make base rebuilds
CI_STEPS = bench synth flow base early layout-check flow-check footprint-check power-sources-check equivalence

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

# the routed layout: the footprint of the released layout kept, legal macros, connected supplies, no
# router marker, open or short, and slack at both corners; a miss passes only where signoff/pending
# lists it
LAYOUT_CHECKS = frozen,placement,macros,grid,routing,antenna,slack
layout-check: $(BASE_DEF)
	test -f $(FLOW_FINAL_DEF) || { echo "no routed layout at $(FLOW_FINAL_DEF)"; exit 1; }
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(LAYOUT_VARS) --only $(LAYOUT_CHECKS) --out $(SIGNOFF_DIR)/layout

# release 1.0's routed layout, rebuilt once by its commit's own flow in a folder of its own, is the
# start of [frozen] in the sign-off configuration, since release 2.0 keeps its die, pins and pin
# order. The outer make's variables are kept from it, so it builds exactly as the commit would alone
.PHONY: base footprint-check footprint-check-bad
base: $(BASE_DEF)

$(BASE_DEF):
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { \
		echo "base: commit $(BASE_COMMIT) is not in this clone (shallow?): fetch it, or set BASE_COMMIT"; exit 1; }
	rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)
	cd $(BASE_DIR) && env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS -u MAKELEVEL \
		make flow NUM_CORES=$(BASE_THREADS) ROUTE_THREADS=$(BASE_THREADS) > flow.log 2>&1 \
		|| { tail -20 $(BASE_DIR)/flow.log; exit 1; }
	test -s $@

# macro places and orientation, and the power grid's wiring, as in the released layout
footprint-check: $(BASE_DEF)
	python3 scripts/footprint_check.py --start $(BASE_DEF) --final $(FLOW_FINAL_DEF)

# a moved macro, a turned macro and a cut grid strap must each fail the check
footprint-check-bad: $(BASE_DEF)
	python3 scripts/footprint_check.py --start $(BASE_DEF) --final $(FLOW_FINAL_DEF) --bad $(BUILD)/footprint_bad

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

# the whole sign-off run and the project's own scripts, outside CI; earlier releases sign off from their
# own commits. SIGNOFF_RUN_ARGS=--record writes the run's figures
OWN_CHECKS = flow-route-report flow-check scan-check reset-check reset-runs calendar-switch power-sources-check \
	skew-report footprint-check marker-gaps restart-skew core-reset-phase reset-together realign-window full-macro \
	short-skew mutant-proof
signoff: flow $(BASE_DEF)
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(LAYOUT_VARS) $(SIGNOFF_RUN_ARGS) --out $(SIGNOFF_DIR)/$(TOP) || status=1; \
	for check in $(OWN_CHECKS); do \
		echo "signoff: $$check"; \
		$(MAKE) --no-print-directory $$check ROUTE_STAGE=final SCAN_DB=$(BUILD)/flow/$(TOP)_final.odb \
			|| { status=1; echo "signoff: $$check FAILED"; }; \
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

# places of the spare cells and flops in the routed layout, and its picture with them marked
PYTHON_EXE ?= python3
SPARE_PICTURE = runs/img/$(TOP)_spares.png
# the spares in use are read from the ECO's layout where one has been built
SPARE_ECO_DEF ?= $(BUILD)/eco/flow/$(TOP)_final.def
.PHONY: spare-places
spare-places:
	$(PYTHON_EXE) scripts/spare_places.py --def $(FLOW_FINAL_DEF) \
		--macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --png $(SPARE_PICTURE) \
		--csv doc/spare_places.csv $(if $(wildcard $(SPARE_ECO_DEF)),--eco-def $(SPARE_ECO_DEF))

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

# the metal-only ECO stage for a later change: the patches of eco/ on spare cells of the flow's routed
# layout, judged by their own sign-off configuration
include tools/eco.mk

ECO_SIGNOFF_CONFIG = signoff/$(TOP)_eco.toml
.PHONY: eco-report eco-report-bad eco-check eco-picture
eco-report:
	python3 flow/eco_report.py --start $(ECO_START_DEF) --final $(ECO_FLOW)/$(TOP)_final.def \
		--spares $(ECO_RUN)/spares.tsv --out $(ECO_RUN)/eco_report.txt

# the ECO's layout, from its own configuration: only metal changed against the flow's layout,
# equivalent to the patched RTL's netlist, and legal, routed and timed as layout-check judges it
ECO_CHECKS = frozen,equiv,placement,macros,grid,routing,antenna,slack
eco-check:
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only $(ECO_CHECKS) --out $(SIGNOFF_DIR)/eco

ECO_PICTURE ?= runs/img/$(TOP)_eco_layout.png
eco-picture:
	$(PYTHON_EXE) flow/eco_picture.py --start $(ECO_START_DEF) --final $(ECO_FLOW)/$(TOP)_final.def \
		--macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --png $(ECO_PICTURE)

# the stage on its one-register trial patch from the flow's layout, in a folder of its own: no cell
# added, removed, resized or moved, one spare flop in use, and each bad layout fails the report. The
# bind names gates of release 3.0's netlist, so the trial runs at a commit that builds that layout
ECO_TRIAL_DIR = $(abspath $(BUILD))/eco_trial
ECO_TRIAL = ECO_DIR=$(ECO_TRIAL_DIR) ECO_PATCHES=$(abspath tests/eco_trial/1_core_reset_stage3.patch) \
	ECO_GATES=$(abspath tests/eco_trial/core_reset_stage3.sv) ECO_BIND=$(abspath tests/eco_trial/core_reset_stage3.bind)
.PHONY: eco-trial
eco-trial:
	$(MAKE) --no-print-directory eco $(ECO_TRIAL)
	grep -q '^flops_used 1$$' $(ECO_TRIAL_DIR)/run/eco_report.txt
	$(MAKE) --no-print-directory eco-report-bad $(ECO_TRIAL)

# a moved filler, a resized spare and a resized spare flop must each fail the report
eco-report-bad:
	sed -e '0,/^\(    - FILLER_.* PLACED ( \)\([0-9]*\) /s//\11\2 /' $(ECO_FLOW)/$(TOP)_final.def \
		> $(ECO_RUN)/bad_moved.def
	! python3 flow/eco_report.py --start $(ECO_START_DEF) --final $(ECO_RUN)/bad_moved.def \
		--spares $(ECO_RUN)/spares.tsv --out $(ECO_RUN)/bad_moved.txt
	grep -q '^cells_moved 1$$' $(ECO_RUN)/bad_moved.txt
	sed -e 's/^\(    - spare0_0 \)INVx2_ASAP7_75t_L/\1INVx3_ASAP7_75t_L/' $(ECO_FLOW)/$(TOP)_final.def > $(ECO_RUN)/bad_resized.def
	! python3 flow/eco_report.py --start $(ECO_START_DEF) --final $(ECO_RUN)/bad_resized.def \
		--spares $(ECO_RUN)/spares.tsv --out $(ECO_RUN)/bad_resized.txt
	grep -q '^cells_resized 1$$' $(ECO_RUN)/bad_resized.txt
	sed -e 's/^\(    - spare_flop_core_0 \)DFFHQNx1_ASAP7_75t_L/\1DFFHQNx2_ASAP7_75t_L/' $(ECO_FLOW)/$(TOP)_final.def \
		> $(ECO_RUN)/bad_resized_flop.def
	! python3 flow/eco_report.py --start $(ECO_START_DEF) --final $(ECO_RUN)/bad_resized_flop.def \
		--spares $(ECO_RUN)/spares.tsv --out $(ECO_RUN)/bad_resized_flop.txt
	grep -q '^cells_resized 1$$' $(ECO_RUN)/bad_resized_flop.txt

# the bench checks and the project's own scripts on the patched RTL and the ECO's layout
ECO_BENCH_FILES = $(ECO_RTL_FILES) $(addprefix $(ECO_SRC)/,macros/fakeregfile_128x64.sv tests/reset_x/icg_model.sv \
	tb/cell_models.sv tb/bellis_gmp_tb.sv)
ECO_BENCH_RUNS = BENCH_RUNS_FILES="$(ECO_BENCH_FILES)" BENCH_RUNS_DIR=$(ECO_DIR)/bench_runs
ECO_SCAN = SCAN_DB=$(ECO_FLOW)/$(TOP)_final.odb DFT_DIR=$(ECO_DIR)/dft \
	SCAN_CHAINS=$(ECO_START_FLOW)/scan_chains.csv SCAN_ORDER=$(ECO_START_FLOW)/scan_chain_order.csv

.PHONY: eco-bench eco-route-report eco-scan-check eco-reset-check eco-reset-runs eco-calendar-switch \
	eco-marker-gaps eco-restart-skew eco-restart-skew-bad eco-core-reset-phase eco-reset-together eco-skew-report

eco-bench: eco-src
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(SIGNOFF_DIR)/ci_eco_bench

eco-route-report:
	$(MAKE) --no-print-directory flow-route-report ROUTE_PLACE_DIR=$(ECO_FLOW) ROUTE_STAGE=final

eco-scan-check:
	$(MAKE) --no-print-directory scan-check $(ECO_SCAN)

eco-reset-check:
	$(MAKE) --no-print-directory reset-check RTL_FILES="$(ECO_RTL_FILES)" DFT_DIR=$(ECO_DIR)/dft

eco-reset-runs eco-calendar-switch eco-marker-gaps eco-restart-skew eco-restart-skew-bad eco-core-reset-phase \
	eco-reset-together:
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(ECO_BENCH_RUNS)

eco-skew-report:
	$(MAKE) --no-print-directory skew-report SKEW_DB=$(ECO_FLOW)/$(TOP)_final.odb
