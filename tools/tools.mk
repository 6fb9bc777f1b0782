# synthesis, lint and equivalence with the team's tools; the layout flow is in pnr.mk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR = $(PLATFORM_DIR)/lib/NLDM
MACRO_LIB = $(LIBERTY_DIR)/fakeregfile_128x64.lib
TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# layout stages and scan, where present
-include $(wildcard $(TOOLS_DIR)pnr.mk $(TOOLS_DIR)pnr_route.mk $(TOOLS_DIR)dft.mk $(TOOLS_DIR)skew.mk $(TOOLS_DIR)views.mk $(TOOLS_DIR)bench_runs.mk)

SYNTHESIS = gatesyn
EQUIVALENCE = eqcheck
SYNTH_THREADS = 4
EQCHECK_THREADS = 4
EQCHECK_WALL_S = 1800

TOOL_COMMANDS = $(SYNTHESIS) $(EQUIVALENCE) laypnr poppy

# synthesis
$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) $(TOOLS_DIR)synth.tcl $(SYNTH_DIR)/lanes.$(LANES)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json $(TOOLS_DIR)synth.tcl $(TOP) $(LANES) $(SYNTH_DIR) \
		$(SYNTH_THREADS) $(SYNTH_SDC) $(LIBERTY_DIR) $(MACRO_LIB) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(SYNTH_DIR)/synth.log || true

$(SYNTH_DIR)/lanes.$(LANES):
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/lanes.*
	touch $@

# cells by threshold voltage from the flat cell report; SLVT is held to 25% of cells
$(SYNTH_DIR)/cell_count.txt: $(SYNTH_NETLIST)
	awk -v lanes=$(LANES) '$$NF ~ /_ASAP7_75t_/ { n = $$1; total += n; \
			if ($$NF ~ /_SL$$/) slvt += n; else if ($$NF ~ /_L$$/) lvt += n; else if ($$NF ~ /_R$$/) rvt += n; \
			if ($$NF ~ /^(DFF|SDF)/) flops += n; if ($$NF ~ /^ICG/) gates += n } \
		$$NF == "fakeregfile_128x64" { macros += $$1 } \
		/ cells$$/ { area = $$2 } \
		END { printf "lanes %d\ncells %d\nmacros %d\nflops %d\nclock_gates %d\nlvt %d\nslvt %d\nrvt %d\nslvt_pct %.1f\narea_um2 %.1f\n", \
			lanes, total, macros, flops, gates, lvt, slvt, rvt, 100 * slvt / total, area }' $(SYNTH_DIR)/cells.txt > $@
	grep -E '^worst slack|^total negative' $(SYNTH_DIR)/results.txt >> $@
	cat $@
	awk '$$1 == "slvt_pct" && $$2 > 25 { print "SLVT share above 25% of cells"; exit 1 }' $@

# lint; library cells are declared by their ports only
$(LINT_DIR)/library_cells.sv:
	mkdir -p $(LINT_DIR)
	printf '%s\n' 'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);' 'endmodule' \
		'module INVx1_ASAP7_75t_L (input A, output Y);' 'endmodule' \
		'module AO22x1_ASAP7_75t_L (input A1, input A2, input B1, input B2, output Y);' 'endmodule' \
		'module fakeregfile_128x64 (input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in,' \
		'  input [63:0] wmask_in, input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out);' \
		'endmodule' > $@

lint-rtl: $(LINT_DIR)/library_cells.sv
	$(SYNTHESIS) lint --top $(TOP) -G LANES=$(LANES) --rules chip --ours $(LINT_DIR)/library_cells.sv \
		--empty-blackboxes $(RTL_FILES) > $(LINT_DIR)/lint.log 2>&1; status=$$?; cat $(LINT_DIR)/lint.log; exit $$status

# equivalence of the flow's last netlist with the RTL; eqcheck refuses paths through a link and
# inputs in its own folder, so it runs in the resolved folder with its inputs one level down
EQCHECK_RUN = $(realpath $(BUILD))/equivalence
EQCHECK_CLOCKS = clk_core clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_test
EQCHECK_RESETS = rst_core_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n
EQCHECK_RESET_CYCLES = 16
# the layout may take cells of every threshold voltage
EQCHECK_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
	$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) $(MACRO_LIB)
comma := ,
space := $(empty) $(empty)
quoted = [$(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))]

equivalence: $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_RUN) && mkdir -p $(EQCHECK_RUN)/inputs
	$(SYNTHESIS) ref --top $(TOP) -G LANES=$(LANES) $(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(EQCHECK_RUN)/inputs/findings.txt -o $(EQCHECK_RUN)/inputs/reference.v $(RTL_FILES) \
		> $(EQCHECK_RUN)/reference.log 2>&1 || { tail -20 $(EQCHECK_RUN)/reference.log; exit 1; }
	python3 $(TOOLS_DIR)drop_output.py scan_out $(EQUIVALENCE_NETLIST) $(EQCHECK_RUN)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_RUN)/inputs/stages
	# an x in the reference (an index past the end of a table) may take any value in the netlist
	if grep -q '^x ' $(EQCHECK_RUN)/inputs/findings.txt; then golden_x=dont_care; else golden_x=free; fi; \
	printf '%s\n' \
		"input_paths:" \
		"  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
		"  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
		"verilog_design1_top: '$(TOP)'" \
		"verilog_design2_top: '$(TOP)'" \
		"liberty_files: $(call quoted,$(EQCHECK_LIBS))" \
		"mode: replace" \
		"golden_x: $$golden_x" \
		"coarse_cells: true" \
		"clock: $(call quoted,$(EQCHECK_CLOCKS))" \
		"control_rule: off" \
		"reset: {$(subst @,$(space),$(subst $(space),$(comma)$(space),$(foreach port,$(EQCHECK_RESETS),$(port):@0)))}" \
		"reset_cycles: $(EQCHECK_RESET_CYCLES)" \
		"constants: {scan_en: 0, test_mode: 0}" \
		"hints: ['inputs/stages']" \
		"threads: $(EQCHECK_THREADS)" \
		"budget_wall_s: $(EQCHECK_WALL_S)" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" > $(EQCHECK_RUN)/job.yaml
	cd $(EQCHECK_RUN) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -15 $(EQCHECK_RUN)/run.log; \
		echo "equivalence exit $$status (only 0 is a pass)"; exit $$status

# the same proof on a copy of the netlist whose odu_valid buffer is an inverter must end with a
# counterexample; a pass, or a run without an answer, fails this target
EQUIVALENCE_BAD_PORT = odu_valid
EQUIVALENCE_BAD_DIR = $(realpath $(BUILD))/equivalence_bad
equivalence-bad: $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIVALENCE_BAD_DIR) && mkdir -p $(EQUIVALENCE_BAD_DIR)
	python3 $(TOOLS_DIR)invert_output.py $(EQUIVALENCE_BAD_PORT) $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_BAD_DIR)/netlist.v
	if $(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(EQUIVALENCE_BAD_DIR)/netlist.v \
		EQCHECK_RUN=$(EQUIVALENCE_BAD_DIR)/run; then echo "equivalence-bad: the inverted output passed"; exit 1; fi
	python3 -c "import json, sys; report = json.load(open('$(EQUIVALENCE_BAD_DIR)/run/report.json')); \
		print('equivalence-bad: verdict', report['verdict'], 'exit', report['exit_code']); \
		sys.exit(report['verdict'] != 'NOT-EQUIVALENT' or report['exit_code'] != 1)"

# every tool must be on the path; a missing one fails the run
tools-present:
	@for tool in $(TOOL_COMMANDS); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

tools-versions:
	@$(SYNTHESIS) --version; $(EQUIVALENCE) --version; laypnr -version 2>&1 | head -1; poppy --version 2>&1 | head -1

