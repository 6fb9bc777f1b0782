# the project's own testbench runs beyond the sign-off set; each passes only when its failing cases
# are exactly those that signoff/pending lists under its key
BENCH_RUNS_DIR = $(BUILD)/bench_runs
BENCH_RUNS_SIM = poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps -D BENCH_PROBES
BENCH_RUNS_FILES = $(RTL_FILES) macros/fakeregfile_128x64.sv tests/reset_x/icg_model.sv tb/cell_models.sv \
	tb/bellis_gmp_tb.sv
BENCH_RUNS_JOBS = 4
BENCH_RUNS_WALL_S = 900
TB_PENDING ?= signoff/pending

.PHONY: calendar-switch calendar-switch-check calendar-switch-bad

# calendar switch sweep, one run per frame length, seed, first step and step count
CALENDAR_DIR = $(BENCH_RUNS_DIR)/calendar_switch
CALENDAR_RUNS = L36926_5_1_2 L478_1_1_39 L478_2_40_39 L478_3_79_38 L478_4_117_38
CALENDAR_LOGS = $(foreach run,$(CALENDAR_RUNS),$(CALENDAR_DIR)/$(run).log)
calendar_run = $(subst _, ,$(patsubst L%,%,$(1)))
calendar_args = +frame=$(word 1,$(1)) +seed=$(word 2,$(1)) +first=$(word 3,$(1)) +count=$(word 4,$(1))

$(CALENDAR_DIR)/%.log:
	timeout $(BENCH_RUNS_WALL_S) $(BENCH_RUNS_SIM) -f $(CALENDAR_DIR)/files.f --top bellis_gmp_tb +test=cswitch \
		$(call calendar_args,$(call calendar_run,$*)) > $@.tmp 2>&1; echo $$? > $(basename $@).rc; mv $@.tmp $@

calendar-switch:
	rm -rf $(CALENDAR_DIR) && mkdir -p $(CALENDAR_DIR)
	printf '%s\n' $(BENCH_RUNS_FILES) > $(CALENDAR_DIR)/files.f
	@start=$$(date +%s); \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_RUNS_JOBS) $(CALENDAR_LOGS); \
		echo "calendar-switch: runs took $$(( $$(date +%s) - start )) s"
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) calendar-switch-check

calendar-switch-check:
	python3 tb/check_cases.py --key calendar_switch --pending $(TB_PENDING) --summary $(CALENDAR_DIR)/summary.txt \
		$(CALENDAR_LOGS)

# the logs of the last sweep against two wrong rows, a listed failure taken out and a passing case
# put in; each must fail the check
calendar-switch-bad:
	mkdir -p $(CALENDAR_DIR)/bad
	python3 tb/check_cases.py --key calendar_switch --pending $(TB_PENDING) --summary $(CALENDAR_DIR)/bad/summary.txt \
		--bad $(CALENDAR_DIR)/bad $(CALENDAR_LOGS)

.PHONY: reset-runs reset-runs-check reset-runs-bad

# reset runs from a random start of registers and macro contents, one run per test, seed and kind
RESET_DIR = $(BENCH_RUNS_DIR)/reset_runs
RESET_RUNS = $(foreach seed,1 2 3 4,rmin_$(seed) racc_$(seed)) \
	$(foreach seed,1 2 3,$(foreach kind,settings status pointer,rcross_$(seed)_$(kind)))
RESET_LOGS = $(foreach run,$(RESET_RUNS),$(RESET_DIR)/$(run).log)
reset_args = +test=$(word 1,$(1)) +seed=$(word 2,$(1)) --two-state=random:$(word 2,$(1)) \
	--two-state-module $(TOP) $(if $(word 3,$(1)),+kind=$(word 3,$(1)))

$(RESET_DIR)/%.log:
	timeout $(BENCH_RUNS_WALL_S) $(BENCH_RUNS_SIM) -f $(RESET_DIR)/files.f --top bellis_gmp_tb \
		$(call reset_args,$(subst _, ,$*)) > $@.tmp 2>&1; echo $$? > $(basename $@).rc; mv $@.tmp $@

reset-runs:
	rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	printf '%s\n' $(BENCH_RUNS_FILES) > $(RESET_DIR)/files.f
	@start=$$(date +%s); \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_RUNS_JOBS) $(RESET_LOGS); \
		echo "reset-runs: runs took $$(( $$(date +%s) - start )) s"
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-runs-check

reset-runs-check:
	python3 tb/check_cases.py --key reset_runs --pending $(TB_PENDING) --summary $(RESET_DIR)/summary.txt $(RESET_LOGS)

# each run with a bad input must fail the check on its own: every reset at 1 ns, stale expectations
# after a reset in a settings and a status transfer, and accesses expected to be taken at edge 2
RESET_BAD_RUNS = rmin_1 rcross_1_settings rcross_1_status racc_1
reset_bad_input = $(if $(filter rmin%,$(1)),+rst_ns=1,$(if $(filter racc%,$(1)),+edge=2,+bad=stale))

$(RESET_DIR)/bad/%.log:
	timeout $(BENCH_RUNS_WALL_S) $(BENCH_RUNS_SIM) -f $(RESET_DIR)/bad/files.f --top bellis_gmp_tb \
		$(call reset_args,$(subst _, ,$*)) $(call reset_bad_input,$*) > $@.tmp 2>&1; echo $$? > $(basename $@).rc; \
		mv $@.tmp $@

reset-runs-bad:
	rm -rf $(RESET_DIR)/bad && mkdir -p $(RESET_DIR)/bad
	printf '%s\n' $(BENCH_RUNS_FILES) > $(RESET_DIR)/bad/files.f
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_RUNS_JOBS) \
		$(foreach run,$(RESET_BAD_RUNS),$(RESET_DIR)/bad/$(run).log)
	@for run in $(RESET_BAD_RUNS); do \
		if python3 tb/check_cases.py --key reset_runs --pending $(TB_PENDING) \
			--summary $(RESET_DIR)/bad/$$run.summary $(RESET_DIR)/bad/$$run.log > $(RESET_DIR)/bad/$$run.check 2>&1; then \
			echo "reset-runs-bad: $$run passed with a bad input"; exit 1; fi; \
		echo "reset-runs-bad: $$run failed as it must:"; grep -E 'not listed|exit status' $(RESET_DIR)/bad/$$run.check | head -3; \
	done

.PHONY: marker-gaps marker-gaps-check marker-gaps-bad

# alignment-marker gaps at the specified marker and overhead spacing, one run per overhead spacing
# and seed, with the latest phy at the testbench's skew limit behind a fully equipped one
MARKER_GAPS_DIR = $(BENCH_RUNS_DIR)/marker_gaps
MARKER_GAPS_RUNS = S20461_1 S20461_2 S20461_3 S20461_4 S1001_1 S1001_2
MARKER_GAPS_LOGS = $(foreach run,$(MARKER_GAPS_RUNS),$(MARKER_GAPS_DIR)/$(run).log)
marker_gaps_args = +test=mgaps +spacing=$(patsubst S%,%,$(word 1,$(1))) +seed=$(word 2,$(1))

$(MARKER_GAPS_DIR)/%.log:
	timeout $(BENCH_RUNS_WALL_S) $(BENCH_RUNS_SIM) -f $(MARKER_GAPS_DIR)/files.f --top bellis_gmp_tb \
		$(call marker_gaps_args,$(subst _, ,$*)) > $@.tmp 2>&1; echo $$? > $(basename $@).rc; mv $@.tmp $@

marker-gaps:
	rm -rf $(MARKER_GAPS_DIR) && mkdir -p $(MARKER_GAPS_DIR)
	printf '%s\n' $(BENCH_RUNS_FILES) > $(MARKER_GAPS_DIR)/files.f
	@start=$$(date +%s); \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_RUNS_JOBS) $(MARKER_GAPS_LOGS); \
		echo "marker-gaps: runs took $$(( $$(date +%s) - start )) s"
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) marker-gaps-check

marker-gaps-check:
	python3 tb/check_cases.py --key elastic_underflow --pending $(TB_PENDING) --summary $(MARKER_GAPS_DIR)/summary.txt \
		$(MARKER_GAPS_LOGS)

# the gaps of the skew sweep, one in every overhead frame of 1,001 blocks, must fail the check
MARKER_GAPS_BAD_RUN = S1001F_1

$(MARKER_GAPS_DIR)/bad/S1001F_1.log:
	timeout $(BENCH_RUNS_WALL_S) $(BENCH_RUNS_SIM) -f $(MARKER_GAPS_DIR)/bad/files.f --top bellis_gmp_tb \
		+test=mgaps +spacing=1001 +gap_frames=1 +periods=1 +seed=1 > $@.tmp 2>&1; echo $$? > $(basename $@).rc; \
		mv $@.tmp $@

marker-gaps-bad:
	rm -rf $(MARKER_GAPS_DIR)/bad && mkdir -p $(MARKER_GAPS_DIR)/bad
	printf '%s\n' $(BENCH_RUNS_FILES) > $(MARKER_GAPS_DIR)/bad/files.f
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(MARKER_GAPS_DIR)/bad/$(MARKER_GAPS_BAD_RUN).log
	@if python3 tb/check_cases.py --key elastic_underflow --pending $(TB_PENDING) \
		--summary $(MARKER_GAPS_DIR)/bad/summary.txt $(MARKER_GAPS_DIR)/bad/$(MARKER_GAPS_BAD_RUN).log \
		> $(MARKER_GAPS_DIR)/bad/check.txt 2>&1; then \
		echo "marker-gaps-bad: the gaps of every frame passed"; exit 1; fi; \
	echo "marker-gaps-bad: failed as it must:"; grep -E 'not listed|exit status' $(MARKER_GAPS_DIR)/bad/check.txt | head -3

.PHONY: restart-skew restart-skew-check restart-skew-bad

# restarted searches at the specified overhead spacing, one run per case, each from a group that
# aligned from reset at 400 blocks (gap 420, slow1 300) and was raised to the case's skew while
# aligned. late20 and late17 restart by a receive reset of a middle phy with the latest phy at 20
# or 17 slots, per offset (p0, up, down) and clock phase; gap restarts by a change of the phy map
# after the earliest phy's marker gap; slow1 has the earliest phy at one slot; phase restarts by the
# phy map 0 to 40 core periods after the earliest phy's mark; ahead one row before that mark;
# lategap in a marker gap of the latest phy just before its mark; twice changes the map 100 periods
# before the earliest mark and back 2 to 32 periods after it
RESTART_DIR = $(BENCH_RUNS_DIR)/restart_skew
RESTART_SKEWS = 400 404 408 412 416 420 424 428
RESTART_PHASES = ph1 ph2 ph3
RESTART_RUNS = $(foreach ppm,p0 up down,$(foreach phase,$(RESTART_PHASES),$(foreach skew,$(RESTART_SKEWS),\
	late20_$(ppm)_$(phase)_$(skew)))) \
	$(foreach ppm,p0 up down,$(foreach skew,$(RESTART_SKEWS),late17_$(ppm)_ph2_$(skew))) \
	$(foreach at,16 28 40,$(foreach skew,440 443 446 449 452 455,gap_at$(at)_$(skew))) \
	$(foreach at,100 200 300,slow1_at$(at)_600) \
	$(foreach at,0 4 8 12 16 20 24 28 32 36 40,$(foreach phase,$(RESTART_PHASES),\
	$(foreach skew,300 400 426 427 428,phase_at$(at)_$(phase)_$(skew)))) \
	$(foreach phase,$(RESTART_PHASES),$(foreach skew,300 400 428,ahead_$(phase)_$(skew))) \
	$(foreach phase,$(RESTART_PHASES),$(foreach skew,300 400 428,lategap_$(phase)_$(skew))) \
	$(foreach at,2 16 32,$(foreach skew,300 400 428,twice_at$(at)_ph2_$(skew)))
RESTART_LOGS = $(foreach run,$(RESTART_RUNS),$(RESTART_DIR)/$(run).log)
restart_phase = $(if $(filter ph1,$(1)),-0.96,$(if $(filter ph3,$(1)),1.60,0.32))
restart_ppm = $(if $(filter up,$(1)),100,$(if $(filter down,$(1)),-100,0))
restart_at = $(patsubst at%,%,$(1))
restart_clock_args = +skew_phase=$(call restart_phase,$(1)) +seed=$(patsubst ph%,%,$(1))
restart_group = $(patsubst late2%,late,$(patsubst late1%,late,$(word 1,$(1))))
restart_args = +test=restart_skew +group=$(subst $() ,/,$(filter-out $(lastword $(1)),$(1))) \
	+skew_blocks=$(lastword $(1)) $(call restart_$(call restart_group,$(1))_args,$(1))

# arguments of each group, from the words of the case name
restart_late_args = +late_slots=$(patsubst late%,%,$(word 1,$(1))) +start_blocks=400 \
	+ppm=$(call restart_ppm,$(word 2,$(1))) $(call restart_clock_args,$(word 3,$(1)))
restart_gap_args = +restart=map +late_slots=17 +start_blocks=420 +early_gap=1 \
	+restart_at=$(call restart_at,$(word 2,$(1))) +seed=2
restart_slow1_args = +restart=map +early_slots=1 +start_blocks=300 +spread=100 \
	+restart_at=$(call restart_at,$(word 2,$(1))) +seed=3
restart_phase_args = +restart=map +late_slots=17 +start_blocks=400 \
	+restart_at=$(call restart_at,$(word 2,$(1))) $(call restart_clock_args,$(word 3,$(1)))
restart_ahead_args = +restart=map +start_blocks=400 +restart_at=-14 +restart_near=-4 \
	$(call restart_clock_args,$(word 2,$(1)))
restart_lategap_args = +restart=map +start_blocks=400 +late_gap=12 $(call restart_clock_args,$(word 2,$(1)))
restart_twice_args = +restart=map +start_blocks=400 +restart_at=-100 \
	+restart_second=$(call restart_at,$(word 2,$(1))) $(call restart_clock_args,$(word 3,$(1)))

$(RESTART_DIR)/%.log:
	timeout $(BENCH_RUNS_WALL_S) $(BENCH_RUNS_SIM) -f $(RESTART_DIR)/files.f --top bellis_gmp_tb \
		$(call restart_args,$(subst _, ,$*)) > $@.tmp 2>&1; echo $$? > $(basename $@).rc; mv $@.tmp $@

restart-skew:
	rm -rf $(RESTART_DIR) && mkdir -p $(RESTART_DIR)
	printf '%s\n' $(BENCH_RUNS_FILES) > $(RESTART_DIR)/files.f
	@start=$$(date +%s); \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_RUNS_JOBS) $(RESTART_LOGS); \
		echo "restart-skew: runs took $$(( $$(date +%s) - start )) s"
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) restart-skew-check

restart-skew-check:
	python3 tb/check_cases.py --key restart_skew --pending $(TB_PENDING) --summary $(RESTART_DIR)/summary.txt \
		$(RESTART_LOGS)

# three runs with a bad input, each of which must fail the check against no listed case with its
# own reason: a group that never aligned before the restart (the case starts at its skew, above 428
# at this phase), a case that makes no restart, and a mapper that prepares Cm in the frame in which
# the group aligned, which commits a value instead of 0 after a realignment inside one frame. then
# the logs of the last run against two wrong rows, each of which must fail the check
RESTART_BAD_RUNS = late20_p0_ph1_428 phase_at0_ph2_400 lategap_ph3_428
RESTART_BAD_MAPPER = $(filter %gmp_mapper.sv,$(BENCH_RUNS_FILES))
restart_bad_input = $(if $(filter late2%,$(1)),+bad=unaligned,$(if $(filter phase%,$(1)),+bad=norestart))
restart_bad_files = $(if $(filter lategap%,$(1)),files_mapper.f,files.f)
restart_bad_reason = $(if $(filter late2%,$(1)),not aligned at the restart,$(call restart_bad_other_reason,$(1)))
restart_bad_other_reason = $(if $(filter phase%,$(1)),no search restarted,committed .* after a realignment)

$(RESTART_DIR)/bad/%.log:
	timeout $(BENCH_RUNS_WALL_S) $(BENCH_RUNS_SIM) -f $(RESTART_DIR)/bad/$(call restart_bad_files,$*) \
		--top bellis_gmp_tb $(call restart_args,$(subst _, ,$*)) $(call restart_bad_input,$*) > $@.tmp 2>&1; \
		echo $$? > $(basename $@).rc; mv $@.tmp $@

restart-skew-bad:
	rm -rf $(RESTART_DIR)/bad && mkdir -p $(RESTART_DIR)/bad
	printf '%s\n' $(BENCH_RUNS_FILES) > $(RESTART_DIR)/bad/files.f
	test -f "$(RESTART_BAD_MAPPER)"
	sed 's/sample_known    <= length_known & aligned_frame;/sample_known    <= length_known \& aligned;/' \
		$(RESTART_BAD_MAPPER) > $(RESTART_DIR)/bad/gmp_mapper.sv
	! cmp -s $(RESTART_BAD_MAPPER) $(RESTART_DIR)/bad/gmp_mapper.sv
	printf '%s\n' $(patsubst $(RESTART_BAD_MAPPER),$(RESTART_DIR)/bad/gmp_mapper.sv,$(BENCH_RUNS_FILES)) \
		> $(RESTART_DIR)/bad/files_mapper.f
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_RUNS_JOBS) \
		$(foreach run,$(RESTART_BAD_RUNS),$(RESTART_DIR)/bad/$(run).log)
	: > $(RESTART_DIR)/bad/pending_none
	@$(foreach run,$(RESTART_BAD_RUNS),\
		if python3 tb/check_cases.py --key restart_skew --pending $(RESTART_DIR)/bad/pending_none \
			--summary $(RESTART_DIR)/bad/$(run).summary $(RESTART_DIR)/bad/$(run).log \
			> $(RESTART_DIR)/bad/$(run).check 2>&1; then \
			echo "restart-skew-bad: $(run) passed with a bad input"; exit 1; fi; \
		if ! grep -q 'not listed.*$(call restart_bad_reason,$(run))' $(RESTART_DIR)/bad/$(run).check; then \
			echo "restart-skew-bad: $(run) failed without the reason '$(call restart_bad_reason,$(run))'"; \
			exit 1; fi; \
		echo "restart-skew-bad: $(run) failed as it must:"; \
		grep 'not listed' $(RESTART_DIR)/bad/$(run).check | cut -c1-160;)
	python3 tb/check_cases.py --key restart_skew --pending $(TB_PENDING) --summary $(RESTART_DIR)/bad/summary.txt \
		--bad $(RESTART_DIR)/bad $(RESTART_LOGS)

.PHONY: core-reset-phase core-reset-phase-check

# a core reset at 16 phases of each receive clock, counting the read step rule of the write sides
CORE_RESET_DIR = $(BENCH_RUNS_DIR)/core_reset
CORE_RESET_LOGS = $(foreach phy,0 1 2 3,$(CORE_RESET_DIR)/phy$(phy).log)

$(CORE_RESET_DIR)/phy%.log:
	timeout $(BENCH_RUNS_WALL_S) $(BENCH_RUNS_SIM) -f $(CORE_RESET_DIR)/files.f --top bellis_gmp_tb \
		+test=core_reset +phy=$* +seed=$$(( $* + 1 )) +steps=16 > $@.tmp 2>&1; echo $$? > $(basename $@).rc; mv $@.tmp $@

core-reset-phase:
	rm -rf $(CORE_RESET_DIR) && mkdir -p $(CORE_RESET_DIR)
	printf '%s\n' $(BENCH_RUNS_FILES) > $(CORE_RESET_DIR)/files.f
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_RUNS_JOBS) $(CORE_RESET_LOGS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) core-reset-phase-check

core-reset-phase-check:
	python3 tb/check_cases.py --key core_reset_step --pending $(TB_PENDING) --summary $(CORE_RESET_DIR)/summary.txt \
		$(CORE_RESET_LOGS)

.PHONY: reset-together reset-together-check reset-together-bad

# the core reset with one receive reset (phy0 to phy3) or all four, asserted together for 41 ns and
# released at every offset from 32 core periods (8 receive cycles) with the receive side first to 32
# with the core first, one run per case from random register and macro contents. the seed of a case
# is 100 per target (phy0 first) plus the offset plus 33, and draws its ppm end, receive clock phases
# and start
RESET_TOGETHER_DIR = $(BENCH_RUNS_DIR)/reset_together
RESET_TOGETHER_TARGETS = phy0 phy1 phy2 phy3 all
RESET_TOGETHER_OFFSETS = $(shell seq -32 32)
RESET_TOGETHER_RUNS = $(foreach target,$(RESET_TOGETHER_TARGETS),\
	$(foreach offset,$(RESET_TOGETHER_OFFSETS),$(target)_$(offset)))
RESET_TOGETHER_LOGS = $(foreach run,$(RESET_TOGETHER_RUNS),$(RESET_TOGETHER_DIR)/$(run).log)
reset_together_index = $(if $(filter all,$(1)),5,$(patsubst phy%,%,$(1)) + 1)
reset_together_seed = $$(( 100 * ($(call reset_together_index,$(word 1,$(1)))) + $(word 2,$(1)) + 33 ))
reset_together_args = +test=reset_together +target=$(word 1,$(1)) +offset=$(word 2,$(1)) \
	+seed=$(call reset_together_seed,$(1)) --two-state=random:$(call reset_together_seed,$(1)) \
	--two-state-module $(TOP)

$(RESET_TOGETHER_DIR)/%.log:
	timeout $(BENCH_RUNS_WALL_S) $(BENCH_RUNS_SIM) -f $(dir $@)files.f --top bellis_gmp_tb \
		$(call reset_together_args,$(subst _, ,$(notdir $*))) > $@.tmp 2>&1; echo $$? > $(basename $@).rc; \
		mv $@.tmp $@

reset-together:
	rm -rf $(RESET_TOGETHER_DIR) && mkdir -p $(RESET_TOGETHER_DIR)
	printf '%s\n' $(BENCH_RUNS_FILES) > $(RESET_TOGETHER_DIR)/files.f
	@start=$$(date +%s); \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_RUNS_JOBS) $(RESET_TOGETHER_LOGS); \
		echo "reset-together: runs took $$(( $$(date +%s) - start )) s"
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-together-check

reset-together-check:
	python3 tb/check_cases.py --key reset_together --pending $(TB_PENDING) \
		--summary $(RESET_TOGETHER_DIR)/summary.txt $(RESET_TOGETHER_LOGS)

# a copy of the deskew buffer whose write side the core reset no longer clears, so that a read side
# leaves the core reset while the write side of a phy whose own receive reset was not asserted still
# holds its pointers. each run draws a start in traffic and must fail the check against no listed
# case with the row check's reason. then the logs of the last run against a wrong row, which must fail
RESET_TOGETHER_BAD_RUNS = phy0_-1 phy1_-30 phy2_2 phy3_9
RESET_TOGETHER_BAD_BUFFER = $(filter %deskew_buffer.sv,$(BENCH_RUNS_FILES))

reset-together-bad:
	rm -rf $(RESET_TOGETHER_DIR)/bad && mkdir -p $(RESET_TOGETHER_DIR)/bad
	test -f "$(RESET_TOGETHER_BAD_BUFFER)"
	sed 's/assign write_clear = !rst_write_n || core_in_reset;/assign write_clear = !rst_write_n;/' \
		$(RESET_TOGETHER_BAD_BUFFER) > $(RESET_TOGETHER_DIR)/bad/deskew_buffer.sv
	! cmp -s $(RESET_TOGETHER_BAD_BUFFER) $(RESET_TOGETHER_DIR)/bad/deskew_buffer.sv
	printf '%s\n' $(patsubst $(RESET_TOGETHER_BAD_BUFFER),$(RESET_TOGETHER_DIR)/bad/deskew_buffer.sv,$(BENCH_RUNS_FILES)) \
		> $(RESET_TOGETHER_DIR)/bad/files.f
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_RUNS_JOBS) \
		$(foreach run,$(RESET_TOGETHER_BAD_RUNS),$(RESET_TOGETHER_DIR)/bad/$(run).log)
	: > $(RESET_TOGETHER_DIR)/bad/pending_none
	@for run in $(RESET_TOGETHER_BAD_RUNS); do \
		if python3 tb/check_cases.py --key reset_together --pending $(RESET_TOGETHER_DIR)/bad/pending_none \
			--summary $(RESET_TOGETHER_DIR)/bad/$$run.summary $(RESET_TOGETHER_DIR)/bad/$$run.log \
			> $(RESET_TOGETHER_DIR)/bad/$$run.check 2>&1; then \
			echo "reset-together-bad: $$run passed with a bad input"; exit 1; fi; \
		if ! grep -q 'not listed.*rule 2: .* before it was written' $(RESET_TOGETHER_DIR)/bad/$$run.check; then \
			echo "reset-together-bad: $$run failed without the row check's reason"; exit 1; fi; \
		echo "reset-together-bad: $$run failed as it must:"; \
		grep 'not listed' $(RESET_TOGETHER_DIR)/bad/$$run.check | cut -c1-240; \
	done
	python3 tb/check_cases.py --key reset_together --pending $(TB_PENDING) \
		--summary $(RESET_TOGETHER_DIR)/bad/summary.txt --bad $(RESET_TOGETHER_DIR)/bad $(RESET_TOGETHER_LOGS)

.PHONY: realign-window realign-window-check realign-window-bad

# a change of the phy map whose realign falls 40 core cycles before to 45 after the reference edge
# of the latest phy's overhead (the first core clock rise after its port samples the word holding
# it), past the point where the earliest mark's wait runs out, one run per skew and cycle, from a group aligned at 400 blocks with the latest phy at 20
# slots. each run draws its clock phase and ppm from its own seed, skew x 100 + cycle + 50. the
# periodic marker gaps are left out, because they move the skew by up to 20 blocks from frame to
# frame and the case's skew would then not be the skew of the frame at the restart
WINDOW_DIR = $(BENCH_RUNS_DIR)/realign_window
WINDOW_SKEWS = 408 410 412 414 416 418 420 422 424 426 428
WINDOW_CYCLES = $(shell seq -40 45)
WINDOW_LOGS = $(foreach skew,$(WINDOW_SKEWS),$(foreach cycle,$(WINDOW_CYCLES),$(WINDOW_DIR)/s$(skew)_c$(cycle).log))
window_skew = $(patsubst s%,%,$(word 1,$(1)))
window_cycle = $(patsubst c%,%,$(word 2,$(1)))
window_args = +test=restart_skew +group=window/$(call window_skew,$(1)) +skew_blocks=$(call window_skew,$(1)) \
	+restart=map +start_blocks=400 +gaps=0 +restart_cycle=$(call window_cycle,$(1)) +clock_draw \
	+seed=$$(( $(call window_skew,$(1)) * 100 + $(call window_cycle,$(1)) + 50 ))

$(WINDOW_DIR)/%.log:
	timeout $(BENCH_RUNS_WALL_S) $(BENCH_RUNS_SIM) -f $(dir $@)files.f --top bellis_gmp_tb \
		$(call window_args,$(subst _, ,$(notdir $*))) $(if $(filter bad,$(notdir $(@D))),+bad=$(call window_bad_input,$(notdir $*))) \
		> $@.tmp 2>&1; echo $$? > $(basename $@).rc; mv $@.tmp $@

realign-window:
	rm -rf $(WINDOW_DIR) && mkdir -p $(WINDOW_DIR)
	printf '%s\n' $(BENCH_RUNS_FILES) > $(WINDOW_DIR)/files.f
	@start=$$(date +%s); \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_RUNS_JOBS) $(WINDOW_LOGS); \
		echo "realign-window: runs took $$(( $$(date +%s) - start )) s"
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) realign-window-check

realign-window-check:
	python3 tb/window_table.py --skews $(WINDOW_SKEWS) --cycles $(firstword $(WINDOW_CYCLES)) $(lastword $(WINDOW_CYCLES)) \
		--table $(WINDOW_DIR)/table.txt $(WINDOW_LOGS)
	python3 tb/check_cases.py --key realign_window --pending $(TB_PENDING) --summary $(WINDOW_DIR)/summary.txt \
		$(WINDOW_LOGS)

# two runs with a bad input, each of which must fail the check against no listed case with its own
# reason: a case that makes no restart, and a map write started a cycle late, whose realign misses
# its cycle. then the logs of the last run against two wrong rows, each of which must fail the check
WINDOW_BAD_RUNS = s418_c-10 s428_c-3
window_bad_input = $(if $(filter s418_c-10,$(1)),norestart,offcycle)
window_bad_reason = $(if $(filter s418_c-10,$(1)),no search restarted,restart not at cycle)

realign-window-bad:
	rm -rf $(WINDOW_DIR)/bad && mkdir -p $(WINDOW_DIR)/bad
	printf '%s\n' $(BENCH_RUNS_FILES) > $(WINDOW_DIR)/bad/files.f
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_RUNS_JOBS) \
		$(foreach run,$(WINDOW_BAD_RUNS),$(WINDOW_DIR)/bad/$(run).log)
	: > $(WINDOW_DIR)/bad/pending_none
	@$(foreach run,$(WINDOW_BAD_RUNS),\
		if python3 tb/check_cases.py --key realign_window --pending $(WINDOW_DIR)/bad/pending_none \
			--summary $(WINDOW_DIR)/bad/$(run).summary $(WINDOW_DIR)/bad/$(run).log \
			> $(WINDOW_DIR)/bad/$(run).check 2>&1; then \
			echo "realign-window-bad: $(run) passed with a bad input"; exit 1; fi; \
		if ! grep -q 'not listed.*$(call window_bad_reason,$(run))' $(WINDOW_DIR)/bad/$(run).check; then \
			echo "realign-window-bad: $(run) failed without the reason '$(call window_bad_reason,$(run))'"; \
			exit 1; fi; \
		echo "realign-window-bad: $(run) failed as it must:"; \
		grep 'not listed' $(WINDOW_DIR)/bad/$(run).check | cut -c1-160;)
	python3 tb/check_cases.py --key realign_window --pending $(TB_PENDING) --summary $(WINDOW_DIR)/bad/summary.txt \
		--bad $(WINDOW_DIR)/bad $(WINDOW_LOGS)

.PHONY: full-macro

# the lock run with the probes, whose full-macro step must see the write beside an unread row of
# another tag, so that the sign-off bench's step still builds the case that it was written for
FULL_MACRO_DIR = $(BENCH_RUNS_DIR)/full_macro

full-macro:
	rm -rf $(FULL_MACRO_DIR) && mkdir -p $(FULL_MACRO_DIR)
	printf '%s\n' $(BENCH_RUNS_FILES) > $(FULL_MACRO_DIR)/files.f
	timeout $(BENCH_RUNS_WALL_S) $(BENCH_RUNS_SIM) -f $(FULL_MACRO_DIR)/files.f --top bellis_gmp_tb +test=lock +seed=1 \
		> $(FULL_MACRO_DIR)/lock.log 2>&1 || { tail -5 $(FULL_MACRO_DIR)/lock.log; exit 1; }
	grep '^full macro:' $(FULL_MACRO_DIR)/lock.log
	grep -q '^full macro: .*overwrite seen by the probe 1' $(FULL_MACRO_DIR)/lock.log
	tail -1 $(FULL_MACRO_DIR)/lock.log | grep -qx 'BENCH PASS'

.PHONY: short-skew short-skew-check short-skew-bad

# group skew at short overhead spacings, one run per spacing, skew and seed, each aligning from
# power-up and after a receive reset of the fully equipped phy. a run is S<spacing>_<blocks>_<phase>_<seed>,
# with the late phy's offset in blocks and +skew_phase in ns. one skew is the multiple of 4 blocks
# nearest a quarter of the spacing, the other the largest multiple of 4 below half of it, widened by the
# phase to 0.47 core periods under half. seeds 1 to 4 make ports 0, 3, 2 and 1 late
SHORT_SKEW_DIR = $(BENCH_RUNS_DIR)/short_skew
SHORT_SKEW_QUARTER = 81_20_0 101_24_0 141_36_0 201_52_0 241_60_0 401_100_0 601_152_0 841_212_0
SHORT_SKEW_HALF = 81_40_-0.30 101_48_-1.58 141_68_-1.58 201_100_-0.30 241_120_-0.30 401_200_-0.30 601_300_-0.30 \
	841_420_-0.30
SHORT_SKEW_RUNS = $(foreach point,$(SHORT_SKEW_QUARTER),$(foreach seed,1 2,S$(point)_$(seed))) \
	$(foreach point,$(SHORT_SKEW_HALF),$(foreach seed,3 4,S$(point)_$(seed)))
short_skew_args = +test=short_skew +spacing=$(patsubst S%,%,$(word 1,$(1))) +skew_blocks=$(word 2,$(1)) \
	+skew_phase=$(word 3,$(1)) +seed=$(word 4,$(1))

$(SHORT_SKEW_DIR)/%.log:
	start=$$(date +%s.%N); \
	timeout $(BENCH_RUNS_WALL_S) $(BENCH_RUNS_SIM) -f $(dir $@)files.f --top bellis_gmp_tb \
		$(call short_skew_args,$(subst _, ,$(notdir $*))) > $@.tmp 2>&1; echo $$? > $(basename $@).rc; \
		echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f\n", $$2 - $$1 }' > $(basename $@).wall; mv $@.tmp $@

short-skew:
	rm -rf $(SHORT_SKEW_DIR) && mkdir -p $(SHORT_SKEW_DIR)
	printf '%s\n' $(BENCH_RUNS_FILES) > $(SHORT_SKEW_DIR)/files.f
	@start=$$(date +%s); \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_RUNS_JOBS) \
			$(foreach run,$(SHORT_SKEW_RUNS),$(SHORT_SKEW_DIR)/$(run).log); \
		echo "short-skew: runs took $$(( $$(date +%s) - start )) s"
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) short-skew-check

# a run passes with exit status 0, BENCH PASS and exactly one summary line, which must name the run's
# spacing, a skew below half of it, and say aligned and data ok. a missing log fails
SHORT_SKEW_CHECK_DIR = $(SHORT_SKEW_DIR)
SHORT_SKEW_CHECK_RUNS = $(SHORT_SKEW_RUNS)

short-skew-check:
	@failed=0; table=$(SHORT_SKEW_CHECK_DIR)/table.txt; \
	printf '%-20s %7s %8s  %-28s %7s\n' run spacing skew result wall | tee $$table; \
	for run in $(SHORT_SKEW_CHECK_RUNS); do \
		log=$(SHORT_SKEW_CHECK_DIR)/$$run.log; spacing=$${run#S}; spacing=$${spacing%%_*}; \
		if [ ! -f $$log ]; then printf '%-20s FAIL, no log\n' $$run | tee -a $$table; failed=1; continue; fi; \
		row=$$(awk -v run=$$run -v spacing=$$spacing \
			-v rc="$$(cat $(SHORT_SKEW_CHECK_DIR)/$$run.rc 2>/dev/null || echo missing)" \
			-v wall="$$(cat $(SHORT_SKEW_CHECK_DIR)/$$run.wall 2>/dev/null || echo -)" ' \
			/^BENCH PASS$$/ { passed = 1 } \
			/^short_skew: spacing / { lines++; summary = $$0 } \
			END { \
				skew = "-"; result = "unparsed"; \
				if (rc != "0") reason = reason ", exit status " rc; \
				if (!passed) reason = reason ", no BENCH PASS"; \
				if (lines != 1 || summary !~ /^short_skew: spacing [0-9]+ skew [0-9]+\.[0-9]+ core periods: (not )?aligned, data (ok|error)$$/) \
					reason = reason ", " lines + 0 " summary lines, none parsed"; \
				else { \
					split(summary, word, " "); skew = word[5]; result = substr(summary, index(summary, "periods: ") + 9); \
					if (word[3] != spacing) reason = reason ", spacing " word[3]; \
					if (skew + 0 >= spacing / 2) reason = reason ", skew not below half the spacing"; \
					if (result != "aligned, data ok") reason = reason ", " result; \
				} \
				printf "%-20s %7s %8s  %-28s %5s s  %s\n", run, spacing, skew, result, wall, \
					reason == "" ? "PASS" : "FAIL" reason; \
				exit reason != ""; \
			}' $$log) || failed=1; \
		echo "$$row" | tee -a $$table; \
	done; \
	if [ $$failed != 0 ]; then echo "short-skew: FAIL"; exit 1; fi; \
	echo "short-skew: every run aligned and delivered its data"

# a copy of the deskew reader that takes any mark as the head, not only its phy's newest, and keeps a
# waiting head past its phy's next mark, which pairs marks four frames apart after the receive reset at
# 81 blocks, must fail the check with a data error at a skew below half the spacing, and a list that
# names a run without a log must fail it too
SHORT_SKEW_BAD_READER = $(filter %deskew_reader.sv,$(BENCH_RUNS_FILES))
short_skew_comma := ,
short_skew_bad_case = if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) short-skew-check \
		SHORT_SKEW_CHECK_DIR=$(SHORT_SKEW_DIR)/bad SHORT_SKEW_CHECK_RUNS=$(1) > $(SHORT_SKEW_DIR)/bad/$(1).check 2>&1; then \
		echo "short-skew-bad: the check passed on $(1)"; exit 1; fi; \
	if ! grep -q '^$(1) .*$(2)' $(SHORT_SKEW_DIR)/bad/$(1).check; then \
		echo "short-skew-bad: the check failed on $(1) without the reason '$(2)'"; exit 1; fi; \
	echo "short-skew-bad: the check failed on $(1) as it must:"; grep 'FAIL' $(SHORT_SKEW_DIR)/bad/$(1).check

short-skew-bad:
	rm -rf $(SHORT_SKEW_DIR)/bad && mkdir -p $(SHORT_SKEW_DIR)/bad
	test -f "$(SHORT_SKEW_BAD_READER)"
	sed -e 's/window_newest\[k\]\[m\] = !newest_distance\[7\];/window_newest[k][m] = 1'"'"'b1;/' \
		-e 's/head_older\[k\] = head_distance\[7\];/head_older[k] = 1'"'"'b0;/' \
		$(SHORT_SKEW_BAD_READER) > $(SHORT_SKEW_DIR)/bad/deskew_reader.sv
	test $$(diff $(SHORT_SKEW_BAD_READER) $(SHORT_SKEW_DIR)/bad/deskew_reader.sv | grep -c '^>') -eq 2
	! cmp -s $(SHORT_SKEW_BAD_READER) $(SHORT_SKEW_DIR)/bad/deskew_reader.sv
	printf '%s\n' $(patsubst $(SHORT_SKEW_BAD_READER),$(SHORT_SKEW_DIR)/bad/deskew_reader.sv,$(BENCH_RUNS_FILES)) \
		> $(SHORT_SKEW_DIR)/bad/files.f
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(SHORT_SKEW_DIR)/bad/S81_40_-0.30_3.log
	@$(call short_skew_bad_case,S81_40_-0.30_3,  FAIL$(short_skew_comma) exit status 1$(short_skew_comma) no BENCH PASS$(short_skew_comma) aligned$(short_skew_comma) data error$$)
	@$(call short_skew_bad_case,S81_40_-0.30_4,no log)

.PHONY: short-skew-limits short-skew-limits-table

# group skews at and beyond one spacing at short overhead spacings, where the specification states its
# known limits. the runs are measured, not judged: the table needs exactly one parsed summary line from
# every run, and a missing or unparsed one fails it
SHORT_SKEW_LIMITS_DIR = $(BENCH_RUNS_DIR)/short_skew_limits
SHORT_SKEW_LIMITS_RUNS = S201_148_0_1 S201_184_0_1 S201_192_0_1 S201_196_0_1 S201_200_0_1 S201_212_0_1 \
	S101_72_0_1 S101_108_0_1 S81_160_0_1 S81_316_0_1 S81_320_0_1 S101_400_0_1
SHORT_SKEW_LIMITS_TABLE_DIR = $(SHORT_SKEW_LIMITS_DIR)

$(SHORT_SKEW_LIMITS_DIR)/%.log:
	timeout $(BENCH_RUNS_WALL_S) $(BENCH_RUNS_SIM) -f $(dir $@)files.f --top bellis_gmp_tb \
		$(call short_skew_args,$(subst _, ,$(notdir $*))) > $@.tmp 2>&1; echo $$? > $(basename $@).rc; mv $@.tmp $@

short-skew-limits:
	rm -rf $(SHORT_SKEW_LIMITS_DIR) && mkdir -p $(SHORT_SKEW_LIMITS_DIR)
	printf '%s\n' $(BENCH_RUNS_FILES) > $(SHORT_SKEW_LIMITS_DIR)/files.f
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_RUNS_JOBS) \
		$(foreach run,$(SHORT_SKEW_LIMITS_RUNS),$(SHORT_SKEW_LIMITS_DIR)/$(run).log)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) short-skew-limits-table

short-skew-limits-table:
	@failed=0; table=$(SHORT_SKEW_LIMITS_TABLE_DIR)/table.txt; : > $$table; \
	for run in $(SHORT_SKEW_LIMITS_RUNS); do \
		log=$(SHORT_SKEW_LIMITS_TABLE_DIR)/$$run.log; \
		lines=$$(grep -sc '^short_skew: spacing [0-9]* skew [0-9.]* core periods: \(not \)\?aligned, data \(ok\|error\)$$' $$log); \
		if [ "$$lines" != 1 ]; then echo "$$run: $${lines:-no log,} summary lines, none parsed" | tee -a $$table; failed=1; continue; fi; \
		events=$$(grep -o 'events [01]*' $$log | sort -u | tr '\n' ' '); \
		printf '%-16s %s; %s\n' $$run "$$(grep '^short_skew: spacing' $$log | cut -d' ' -f2-)" "$${events:-no event read}" \
			| tee -a $$table; \
	done; \
	test $$failed -eq 0
